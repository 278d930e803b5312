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

For release 1.6 the model adds the host's abort. A host that has its write's transfer-ready may send an
ABTS, and a second one before the first is answered. The ABTS travels to the top on its own, so it can
overtake the host's data frame that is still waiting for admission, but a command IU sent after it stays
behind it. The host may also send an ABTS that names its own tag with one field of another exchange:
another S_ID (a second host using the same OX_ID), another OX_ID, or the other port. The top takes one
abort at a time, holds the command IUs of that port until the abort is decided, and decides by tag in
use, port, S_ID and OX_ID. Every exchange of the model is a write, so a match always replies BA_ACC. It
marks the tag failed and orphaned, unless it is already orphaned, and queues an abort closing beat,
which waits until no port forwards a frame of the tag. Any other row gets a BA_RJT. The reply enters the port's
transmit queue in the deciding step, or is dropped while the port is down. A port reset while an abort
is in the top marks it stale, and the host drops a reply that belongs to none of its open aborts. The
host ends an aborted exchange when all of its ABTS are answered.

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
   * - abort
     - an abort orphans only the exchange that it names and that is not orphaned yet, and never a free
       tag; a host gets no response after a BA_ACC, no BA_ACC after the response, and no BA_RJT while
       the target still holds its write; an abort closing beat goes out for the exchange that it was
       queued for, before its tag is freed
   * - deadlock
     - no reachable state has no move left (rumur ``--deadlock-detection stuck``)

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - ports
     - 2
   * - host exchange slots per port
     - 2, at most 2 open over both ports
   * - tags
     - 1, so the second open exchange meets tag exhaustion
   * - S_ID and OX_ID
     - 2 values each, three pairs used: (0, 0), (0, 1), (1, 0)
   * - data frames per write
     - 1
   * - receive stream, transmit queue
     - 1 entry each per port, plus the top's staging register per port
   * - port resets, early back-end completions
     - 1 each per run
   * - ABTS
     - 1 per run, for an exchange or with a field of another one, and a second ABTS for the same
       exchange
   * - queues
     - 1

The release 1.5 model ran with 2 tags and 3 open exchanges. With aborts that size did not finish within
the limit of a run, so the release 1.6 model runs at the size above, at which an abort still meets a
completion, a data frame, a port reset, a second abort and the command of another exchange. The release 1.5 size is kept as a configuration: with ``abts_budget`` 0,
``tag_count`` 2 and ``exchange_limit`` 3 the model explores exactly the states of release 1.5.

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

``make model`` was run with 2 threads (``MODEL_THREADS=2``). Each run has a limit of 5 minutes, and the
whole target, with the compilation of every copy, took 6 minutes 7 seconds. A mutant stops at its first
error, and the states it explores before that vary from run to run with the thread schedule. The copy
without ``check_write`` and the release 1.5 size are not in the target's list. They were run with the
same commands and options outside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Time
   * - ``exchange``
     - no error
     - 3,092,577
     - 58 s
   * - ``pointer``
     - no error
     - 1,914,688
     - 48 s
   * - each mutant of the rules of release 1.5
     - error found
     - 238 to 189,777
     - 3 s or less
   * - ``exchange`` without ``check_orphan``
     - DMA engine commits data after the abort closing beat
     - 19,140
     - below 1 s
   * - ``exchange`` without ``abort_check_tag``
     - abort accepted for a free tag
     - 9,852
     - below 1 s
   * - ``exchange`` without ``abort_check_port``, ``abort_check_oxid`` or ``abort_check_sid``
     - abort ends an exchange it does not name
     - 596 to 1,266
     - below 1 s
   * - ``exchange`` without ``abort_waits_for_builder``
     - a response reaches the host after the BA_ACC ended its exchange (frame for an exchange the host
       does not have open)
     - 88,672
     - 1 s
   * - ``exchange`` without ``abort_holds_port_commands``
     - abort ends an exchange it does not name
     - 314,587
     - 5 s
   * - ``exchange`` without ``closing_after_frame``
     - DMA engine commits data after the abort closing beat
     - 14,064
     - below 1 s
   * - ``exchange`` without ``free_after_closing``
     - abort closing beat for a free tag
     - 8,911
     - below 1 s
   * - ``exchange`` without ``check_write``, outside the target
     - no error, as reads are left out
     - 3,092,577
     - 60 s
   * - ``exchange`` at the release 1.5 size, without aborts, outside the target
     - no error
     - 10,149,754
     - 205 s

Decisions
---------

The models rest on these rules.

#. A host reuses an S_ID and OX_ID pair only after it has the exchange's response or after the link
   drops, sends write data only after a transfer-ready, and treats a port reset as a link drop that
   ends every exchange on the port. These are Fibre Channel rules, and the admission check relies on
   them.
#. A port's command IUs and write data leave the classifier as one stream. A data frame behind a
   command therefore waits until the top has committed or rejected that command. This is why the
   arbiter must never wait for a tag.
#. The back-end may complete a write before all its data has arrived. The admission check then drops
   the write's later frames, because the tag is free or belongs to another exchange.
#. A command IU that is already in the top's staging register when its port's reset starts is dropped
   without a tag or a response, or is committed as failed and orphaned. Otherwise its transfer-ready
   reaches the host after the link returns.
#. Every transmit request that was queued for a port before its reset is dropped, however long the
   reset is. The whole queue is flushed when ``sts_link_up`` falls, since a queue that drained only
   while the link is down could hold more requests than the minimum reset length drains (144 core
   cycles against up to 256 transfer-ready requests and responses) and deliver old requests to a host
   whose exchanges have ended.
#. A response, a reject's included, enters its port's transmit queue in the order in which its
   completion update was granted in the pointer pipeline.
#. The tag is freed after the response is queued and only when no port forwards a frame with it, as
   specified.
#. A failed tag that is not orphaned still admits later frames of its write, as specified. With one
   frame per write the model does not exercise this.
#. A host that has sent an ABTS sends no further frame of the exchange, and keeps its S_ID and OX_ID
   pair until every ABTS is answered or the link drops, also for an ABTS it sent by mistake. These are
   Fibre Channel rules.
#. An abort does not read the tracker while the response builder holds its tag, from the builder's read
   of the tag's completion until the tag is freed. Otherwise the builder can send a response that it
   decided on before the abort, and the host receives both it and a BA_ACC. (added for release 1.6)
#. While an abort is undecided, the arbiter takes no last beat of a command IU from the abort's port.
   Otherwise an abort that waits, for the response builder or across a port reset, can be decided after
   the host has reused the pair on a new command, which can hold the same tag, and it ends that command.
   The specification holds the last beats of every port, which includes this rule. (added for release
   1.6)
#. An abort closing beat leaves after the last beat of every frame of its tag admitted before the
   abort, as the merge already does for a port reset.
#. Only a write is ended by an abort. A matching read or command without data gets a BA_RJT and its
   response still leaves, because the top cannot stop read data. The model sends no reads, so this rule
   is taken from the specification unchecked. (added for release 1.6)
#. A tag is not freed while its abort closing beat waits. Otherwise a closing beat held back by
   ``dma_tready`` reaches the DMA engine after the tag has been committed again. This holds for the
   closing beats of a port reset as well, which the model sends at once. (added for release 1.6)

The model checks each rule marked as added with a switch of its own, as it does the earlier rules. It
leaves the builder's read and its queueing as one step when the abort waits for the builder, because no
abort can fall between them, and splits them only in the copy without that rule.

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
   * - abort tag-in-use check
     - The back-end completes write T on port P and its response is queued, which frees T. An ABTS
       with the write's S_ID, OX_ID and RX_ID T then arrives on port P.
     - BA_RJT. TAGS_IN_USE does not change, and no abort closing beat for T appears.
   * - abort port check
     - Write T on port 1 holds T after its transfer-ready. An ABTS with its S_ID, OX_ID and RX_ID T
       arrives on port 0.
     - BA_RJT on port 0. The write completes with its response on port 1, and no closing beat for T
       appears.
   * - abort OX_ID check
     - As above, with the ABTS on port 1 carrying the write's S_ID and another OX_ID.
     - BA_RJT. The write completes normally.
   * - abort S_ID check
     - As above, with the ABTS on port 1 carrying the write's OX_ID and another host's S_ID.
     - BA_RJT. The write completes normally.
   * - abort waits for the builder
     - The back-end completes write T, and an ABTS for T reaches the top while the response builder is
       between its read of T and the queueing of the response. Hold ``pN_tx_ready`` low to stretch the
       window, and move the ABTS over about 20 core cycles around it.
     - Either a BA_ACC and no response, or the response followed by a BA_RJT. Never both a response and
       a BA_ACC.
   * - abort holds the commands
     - As above, so that the abort waits in the top, then ``rst_pN_n`` is pulsed and the host sends a
       write with the same S_ID and OX_ID on port P while T is freed.
     - The new write gets its transfer-ready and completes with its response, whatever tag it is given.
       No BA_ACC leaves port P after the reset.
   * - closing beat after the frame
     - Write T has a data frame between its first and last beat on ``dma_`` (``dma_tready`` held low)
       when its ABTS is decided.
     - Every frame of T sent before the ABTS leaves whole or is dropped whole and counted, and forwarded
       and dropped frames add up to the frames sent. The abort closing beat follows the last beat of
       every forwarded frame, and no beat with ``dma_tid`` T follows it before T is committed again.
   * - free after the closing beat
     - Write T is aborted with ``dma_tready`` held low, so that its closing beat waits, and the back-end
       then completes T. A further command IU arrives on any port.
     - TAGS_IN_USE counts T until the closing beat has been taken, and the command is not given T
       before that.
   * - orphan check
     - A data frame of T reaches admission after the ABTS for T has been decided (sent after the ABTS).
     - The frame is dropped and DATA_DROPS counts it. No beat with ``dma_tid`` T follows the closing
       beat.
   * - pointer forward from U2
     - Two arrivals on one queue in back-to-back cycles.
     - The tail advances by two.
   * - pointer forward of the written row
     - Two arrivals on one queue with one idle cycle between them.
     - The tail advances by two.

The models found no error in the specified rules beyond the missing, changed and added ones above.

Limits of the models
--------------------

The exchange model leaves out reads, since a read differs from a write only in having no transfer-ready
and no data. So the write-flag check is not exercised, and removing it is not caught. It also leaves out
a second data frame per write, since frames of one exchange share one port stream, deeper FIFOs, more
than one queue and the pointer updates themselves, which the pointer model covers. Core and register
resets, stray back-end completions, the order of an abort closing beat against the cut end of a frame
in flight after a port reset, and more than one port reset or early completion per run are not modelled
either. The orphan check is now exercised by a data frame that reaches admission after its ABTS.
Deadlock is checked as a state with no move. A cycle of moves that never finishes an exchange is not
checked, because rumur's liveness check did not finish within the time limit at these sizes. At one
tag two open exchanges are enough to deadlock without the reject, which at two tags needs four.

Aborts are checked only at one tag and two open exchanges, so an abort never meets a second tag in use.
Of the abort, the model also leaves out every ABTS that the top answers without reading the tracker (RX_ID
0xFFFF or 256 and more) or drops (bad CRC, wrong length, cut), an ABTS before the transfer-ready, aborts
of two exchanges in one run, and the order of a reply against a reject's response. It sends no reads,
so the BA_RJT for a matching read or command without data is not checked, and it does not tell the two
BA_RJT reasons apart. It queues the reply in the step that decides the abort, so it does not model the
wait for the register that replies share with transfer-readys. It keeps one closing-beat request per
tag, so the wait of an abort for the closing-beat path that aborts and the sweep share is not modelled
either. A port reset closes its writes at once, so the wait of a port reset's closing beat
before a free is checked only through the same rule for an abort. The host drops a reply of an abort
that a port reset overtook without checking it, as a real host drops a reply that matches none of its
ABTS.

The pointer model does not check the priority among arrivals, completions and register accesses, since
any request may be granted in any cycle, which covers every order that the priority produces. It also
leaves out the queue-almost-full condition for an extended response and QUEUE_CFG writes, and it uses
the reduced widths above. The response's phase as read and new head come from the checked rows and are
not compared separately.
