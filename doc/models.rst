Protocol models
===============

The exchange protocol and the pointer update pipeline are checked with two Murphi models before their
RTL is final. Each model is explored completely by the rumur model checker at the smallest size at
which requests collide. A message that a state does not expect, a broken property or a state in which
nothing can move is an error. ``make model`` runs both models and, for every design rule that a model
relies on, a copy of the model with that rule removed, which must fail. The models are in
``model/murphi`` and their runs in ``build/model``.

Exchange model
--------------

``exchange.m`` follows each exchange from the host's command IU to its response. The hosts send
command IUs and, after a transfer-ready, write data frames into one in-order receive stream per port.
The top commits a command with any free tag or rejects it with an immediate response when no tag is
free, sends transfer-ready requests and responses through one transmit queue per port, and admits each
data frame at its first beat by tag in use, port, OX_ID, S_ID, write flag and orphan flag. A frame ends
at its last beat, either good, so the DMA engine commits it, or with a bad CRC, which marks its tag
failed. The back-end completes a write once its data is committed, its tag is failed or orphaned, or,
once per run, early with an error status, so late data frames occur. The response builder sends the
response (none for an orphaned tag) and frees the tag once no port forwards a frame with it. A port
reset drops the port's receive stream and its command in the top's staging register, marks the port's
tags failed and orphaned, sends an abort closing beat for each open write, flushes the port's transmit
queue, and ends the port's exchanges at the host, which sees the link drop.

A ghost identity (port, host slot and incarnation) travels with every command, frame and transmit
request and is stored with each tag, so the checks compare what actually belongs together.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - no exchange holds two tags; a tag is freed only after its back-end completion and never while a
       port forwards a frame with it
   * - data
     - a frame committed by the DMA engine belongs to the exchange that owns its tag, its tag is in
       use, and no abort closing beat has been sent for that exchange
   * - order
     - data of one exchange is committed in offset order; response sequence numbers are queued in
       increasing order
   * - messages
     - a host receives a transfer-ready only for an open write that waits for it, and a response only
       for an exchange it has open in the same incarnation
   * - deadlock
     - no reachable state has no move left (rumur ``--deadlock-detection stuck``)

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - ports
     - 2
   * - host exchange slots per port
     - 2, at most 3 open over both ports
   * - tags
     - 2, so the third open exchange meets tag exhaustion
   * - S_ID and OX_ID
     - 2 values each, three pairs used: (0, 0), (0, 1), (1, 0)
   * - data frames per write
     - 1
   * - receive stream, transmit queue
     - 1 entry each per port, plus the top's staging register per port
   * - port resets, early back-end completions
     - 1 each per run
   * - queues
     - 1

Pointer model
-------------

``pointer.m`` models the pointer update pipeline one core clock edge at a time. In each cycle U0 grants
one request, or none, and the queue is registered onto ``raddr``. The macro reads that row at the edge
and returns the old data when it writes the same row at that edge. U1 selects its base row from the
result register (the row U2 writes in this cycle), then from the row written at the edge that started
the cycle, then from the read data, and computes the new row. U2 drives the write port. An abstract
table applies every request at once in grant order, and the base row seen in U1 must equal the
abstract row just before that request, for every request including register reads. When no request
for a queue is in flight, the macro row must equal the abstract row.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - queues
     - 2, of size 2 and 3, with ratios 1 and 2
   * - tail and head
     - 0 to 2, with the wrap select at size minus 1
   * - ratio count, response sequence number
     - 1 bit each
   * - requests
     - arrival, completion (normal or forced extended), register read, register write of the pointers
       (tail and head 0 or 1, phase 0) or of the sequence number (0 or 1), on either queue, or none

Results
-------

``make model`` was run twice with 4 threads. Each run has a limit of 5 minutes, and the whole target
took about 4 minutes 10 seconds. A mutant stops at its first error, and the states it explores before
that vary from run to run with the thread schedule.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Time
   * - ``exchange``
     - no error
     - 10,149,754
     - 91 to 94 s
   * - ``pointer``
     - no error
     - 1,914,688
     - 30 s
   * - each mutant below
     - error found
     - 136 to 139,614 over both runs
     - 1 s or less

Decisions
---------

The models rest on these rules. Those marked as missing are not stated in the interface specification
at the time of writing and must be added to it.

#. A host reuses an S_ID and OX_ID pair only after it has the exchange's response or after the link
   drops, sends write data only after a transfer-ready, and treats a port reset as a link drop that
   ends every exchange on the port. These are Fibre Channel rules, and the admission check relies on
   them.
#. A port's command IUs and write data leave the classifier as one stream. A data frame behind a
   command therefore waits until the top has committed or rejected that command. This is why the
   arbiter must never wait for a tag.
#. The back-end may complete a write before all its data has arrived. The admission check then drops
   the write's later frames, because the tag is free or belongs to another exchange. (missing)
#. A command IU that is already in the top's staging register when its port's reset starts is dropped
   without a tag or a response, or is committed as failed and orphaned. Otherwise its transfer-ready
   reaches the host after the link returns. (missing)
#. Every transmit request that was queued for a port before its reset is dropped, however long the
   reset is. The specification now drops requests only as they reach the head of the queue while
   ``sts_link_up`` is 0. A queue that holds more requests than the minimum reset length drains (144 core
   cycles against up to 256 transfer-ready requests and responses) then delivers old requests to a host
   whose exchanges have ended. Either the whole queue is flushed when the reset starts, or
   ``sts_link_up`` stays 0 until the queue is empty. (specification to change)
#. A response, a reject's included, enters its port's transmit queue in the order in which its
   completion update was granted in the pointer pipeline. The specification says how builder responses
   and transfer-ready requests are ordered, but not where a reject's response joins the queue. (missing)
#. The tag is freed after the response is queued and only when no port forwards a frame with it, as
   specified.
#. A failed tag that is not orphaned still admits later frames of its write, as specified. With one
   frame per write the model does not exercise this.

The model allows any free tag to be taken, which covers the specified lowest free tag, and lets the
response builder take completed tags in any order, which covers the completion buffer's order.

Counterexamples as testbench cases
----------------------------------

Each case below is the error that a model finds when one rule is removed, restated at full size. A
command on a port uses that port's link, ``P`` is a port and ``T`` a tag.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Rule removed
     - Stimulus
     - Expected outcome
   * - tag-in-use check
     - A write on port P gets tag T and its transfer-ready. The host sends its data frame, but the
       back-end completes T with an error status before the frame reaches the top, and the response is
       queued, which frees T.
     - The frame is dropped and DATA_DROPS counts it. No ``dma_`` beat has ``dma_tid`` T.
   * - port check
     - As above on port 1, then a write with the same S_ID and OX_ID on port 0 takes the freed T before
       port 1's frame arrives.
     - Port 1's frame is dropped. Port 0's own frames for T are committed normally.
   * - OX_ID check
     - As above, both writes on one port from one S_ID, with OX_IDs 1 and 0.
     - The OX_ID 1 frame is dropped, and the OX_ID 0 write completes with good status.
   * - S_ID check
     - As above, both writes on one port with one OX_ID, from S_IDs 1 and 0.
     - The late frame is dropped, and the other write completes with good status.
   * - wait for forwarding
     - The back-end completion for T arrives while a data frame for T is between ``wrd_first`` and
       ``wrd_last``. Hold ``dma_tready`` low to lengthen the frame.
     - No response for T is queued and TAGS_IN_USE does not fall until the frame's last beat has left
       on ``dma_``.
   * - reset drops the staged command
     - A write command IU of port P reaches the top's staging register in the cycle before ``rst_pN_n``
       is asserted.
     - After the reset no transfer-ready or response for that OX_ID leaves ``pN_tx_``, and TAGS_IN_USE
       returns to its earlier value once the back-end has completed any tag that was taken.
   * - reset drops every queued request
     - Hold ``pN_tx_ready`` low, commit writes on port P until its transmit queue holds more than 144
       requests, assert ``rst_pN_n`` for the minimum length and release ``pN_tx_ready``.
     - No frame that was queued before the reset leaves ``pN_tx_`` after it.
   * - response queued in grant order
     - With every tag in use, a command IU on queue Q is rejected in the same cycles in which the
       response builder completes a tag of queue Q with an extended response, both on one port.
     - The extended responses for Q leave the port with response sequence numbers that rise by one in
       the order sent.
   * - reject without waiting
     - All 256 tags are held by writes whose transfer-ready has been sent, and command IU 257 is followed
       on the same port by those writes' data frames.
     - Command 257 gets an extended response with Command Interrupted at once, REJECTS counts it, the
       data frames are admitted and all 256 writes complete.
   * - pointer forward from U2
     - Two arrivals on one queue in back-to-back cycles.
     - The tail advances by two.
   * - pointer forward of the written row
     - Two arrivals on one queue with one idle cycle between them.
     - The tail advances by two.

The models found no error in the specified rules beyond the missing and changed ones above.

Limits of the models
--------------------

The exchange model leaves out reads, since a read differs from a write only in having no transfer-ready
and no data. So the write-flag check is not exercised, and removing it is not caught. It also leaves out
a second data frame per write, since frames of one exchange share one port stream, deeper FIFOs, more
than one queue and the pointer updates themselves, which the pointer model covers. Core and register
resets, stray back-end completions, aborts by the host (ABTS), the order of an abort closing beat
against the cut end of a frame in flight, and more than one port reset or early completion per run are
not modelled either. The orphan check cannot be seen to matter: after a port reset the host has ended
its exchanges and the receive stream is flushed, so no frame can name an orphaned tag, and removing the
check is not caught. It is kept for a host that keeps sending after a short reset. Deadlock is checked
as a state with no move. A cycle of moves that never finishes an exchange is not checked, because
rumur's liveness check did not finish within the time limit at these sizes. Two tags need four open
exchanges to deadlock without the reject, so that case is run with one tag.

The pointer model does not check the priority among arrivals, completions and register accesses, since
any request may be granted in any cycle, which covers every order that the priority produces. It also
leaves out the queue-almost-full condition for an extended response and QUEUE_CFG writes, and it uses
the reduced widths above. The response's phase as read and new head come from the checked rows and are
not compared separately.
