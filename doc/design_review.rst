Design review
=============

The plan was reviewed against the requirements before any design work, by reading it for ordinary
operation, for limits, errors and mode changes, and for its budgets. A second reading of the plan added
the cases R2-1 to R2-5. Each row gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. Every bench run named in the rows from DR-1 to R2-5 passes on the RTL
at the commit of the partition's second sign-off run, except those of R2-4. The runs of R2-4, like those
of rows A-1 to A-9, are held by the combined ``test=abort`` run, which passes on the sources at the
last commit (bench check of S48 and S49).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - Four ports receive 2,048-byte data frames at line rate. A merge that grants one port a whole
       frame takes about 1,000 core cycles a round, and the other ports' FIFOs fill, so the accepted
       rate is about 26 to 28% of line rate.
     - critical
     - Each port packs its words into a 256-bit beat register, and the merge arbitrates per beat. Beats
       carry tag, offset and ``tlast`` of their own frame, and tags interleave on the DMA stream.
     - bench run ``test=workload``, mixed phase: ``line_rate_pct`` 100.0; ``make sim-depth``: 100.0 at
       depths 6, 8 and 12
   * - DR-2
     - A bit error turns RX_ID 17 into 21, and the data lands in another command's buffer with good
       status. A data frame's CRC result exists only at its last word, after most of it has left.
     - critical
     - The last ``wrd_`` beat carries the check result and ``dma_tuser`` an error bit with ``tlast``. The
       top checks tag, port, OX_ID and S_ID at each frame's first beat and drops a mismatch. A bad frame
       marks its tag failed and the command ends with an error status.
     - bench run ``test=errors``
   * - DR-3
     - With all 256 tags in use the next command IU waits for a tag, the data that would free tags is
       stuck behind it in the shared FIFO, and all four ports stop.
     - critical
     - The arbiter never waits for a tag. With none free it rejects the command with an extended
       response, status Command Interrupted and DNR clear.
     - bench run ``test=tags``, exchange model
   * - DR-4
     - At the first estimate the partitions left 52 um east of them, and the macro columns with their
       channel and strips need 58.4 um.
     - critical
     - Partitions reshaped to about 121.7 x 53 um and the die to about 184.5 x 262 um, with a 13.4 um
       channel. The derivation is in the plan.
     - top layout T2 at 207.1 x 290.0 um (1.40 to 1), with the plan's 13.4 um channel
   * - DR-5
     - ``rst_p0_n`` alone in mid-frame leaves the core side waiting for words, stalls the merge, the
       arbiter and the response builder on all four ports, and takes the next frame as the rest of the
       old one.
     - high
     - The side that stays up ends the frame in flight (``cmd_error``, ``wrd_error``, inverted CRC on
       transmit, drop to the next ``sop``), and the top orphans the port's tags and drops its transmit
       requests while its link is down.
     - bench runs ``test=reset_port``, ``test=reset_core``, ``test=reset_min``
   * - DR-6
     - A host connects with a response ratio of 8. Connect and Property Get completions have status 0
       and nonzero DW0 and DW1, but go out as short responses, which the host rebuilds with DW0 and DW1
       zero.
     - high
     - An extended response is also sent for nonzero DW0 or DW1, Fabrics and fused commands, a
       transferred length that differs from the command's, and a queue at least 90% full.
     - bench run ``test=responses``
   * - DR-7
     - Two initiators on port 0: the interface had no S_ID, so the partition had no D_ID for the second
       initiator's frames, and an extended response had no source for its transferred length.
     - high
     - S_ID is kept per tag and sent on ``txr_`` as D_ID. The transferred length comes from the
       back-end's completion (see R2-5).
     - bench run ``test=responses``
   * - DR-8
     - Tail, head and size at 10 bits, phase, a 32-bit sequence number and a ratio count need 66 to 79
       bits, and the row has 64.
     - high
     - The row holds tail, head, phase, ratio count and sequence number (63 bits). Size and ratio sit in
       a flop table written over the register port.
     - bench run ``test=pointer``, pointer-pipeline model
   * - DR-9
     - About 1,950 partition interface nets cross the west macro column on M6 alone, about half of its
       tracks before straps.
     - medium
     - ``txr_`` narrowed to two 128-bit beats, the top's M6 straps kept off the west column, partition
       pins spread over each east edge, and the slice strip used for layer changes.
     - the top's global-route congestion report (T3): 1 of 88 congested gcell edges lies over the west
       column, and detailed routing ends with no violation
   * - R2-1
     - A write on port 0 holds tag 5 with its entry at the back-end. ``rst_p0_n`` frees tag 5, port 1's
       next command reuses it, and the back-end's late completion answers port 1's exchange. Early
       frees also admit more than 256 entries into the submission buffer.
     - critical
     - A tag is freed only at the back-end's completion. A port reset marks the port's tags failed and
       orphaned, sends an abort closing beat for each write, and their responses are dropped.
     - bench run ``test=reset_port``, exchange model
   * - R2-2
     - Two hosts behind a switch use OX_ID 0x0010 on port 0. A late data frame of host A matches tag,
       port and OX_ID of host B's new write and is committed to B's buffer.
     - high
     - The frame's S_ID travels on ``wrd_`` and is compared with the S_ID in the tracker.
     - bench run ``test=errors``
   * - R2-3
     - A frame for tag 5 passes the check at its first beat. The back-end completes tag 5 during the
       frame, the tag is freed and reused, and the rest of the frame reaches the DMA engine under the
       new command.
     - high
     - The top keeps the tag of each port's frame in progress and frees no tag that one of them holds.
       The response builder waits for that frame to end.
     - bench run ``test=tags``, exchange model
   * - R2-4
     - A write whose data frame is lost (RX_ID corrupted, or the port reset after its transfer-ready
       left) never ends. The host aborts with ABTS, which the plan does not handle, and the tag is lost.
     - high
     - For a port reset, the abort of R2-1 ends every open write. Release 1.6 adds ABTS handling by the
       exchange abort rules: a matching write is orphaned and gets its abort closing beat and a BA_ACC,
       and its tag is freed at the back-end's completion.
     - bench run ``test=abort_lost_frame`` and the other abort runs of A-1 to A-8
   * - R2-5
     - The tracker row has no room for a transferred length next to the command's, and read data does
       not pass through the block, so a good read would report 0 bytes.
     - high
     - The back-end reports the transferred length of reads and writes in its completion, in the field
       that the top replaces with SQ head and SQ identifier. The tracker keeps only the command's data
       length.
     - bench run ``test=responses``

Release 1.6 abort
-----------------

The abort specification of release 1.6 was read once more before the RTL was changed, by a reader who
had not written it, looking for faults across the abort cases and the units that an abort crosses
(tracker, arbiter, response builder, merge, transmit request queue and both partition paths). The
specification and the RTL of release 1.6 follow the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A-1
     - A write is aborted while ``dma_tready`` is low, so its closing beat waits, and the back-end then
       completes it. The tag is freed because no frame of it is forwarded, the next command takes it,
       and the old closing beat ends the new command's data.
     - high
     - A tag is freed only once no port forwards a frame of it and its abort closing beat, if one is
       pending, has been taken on ``dma_``. The merge's free check waits on that beat, which also
       closes the same hole after a port reset's sweep, open in release 1.5.
     - bench run ``test=abort_free``, assertion that no command is committed with a tag whose closing
       beat is pending, exchange model
   * - A-2
     - The decision gave BA_ACC to any matching tag, a read's included. Read data does not pass through
       the top and the back-end is not told, so the host frees the OX_ID while the read's data can
       still arrive with it.
     - high
     - BA_ACC only for a matching write. A matching read or command without data gets BA_RJT (0x09,
       0x00), is not orphaned, and its response still leaves.
     - bench run ``test=abort_read``
   * - A-3
     - An abort waits on the response builder's hold of its tag. Meanwhile the host, having the
       response, reuses the OX_ID for a new command, which is committed with the freed tag, and the
       abort then orphans it and replies BA_ACC.
     - high
     - While an abort is undecided, the arbiter takes no last beat of a command IU of any port, so an
       abort reads the tracker before any command IU taken after it is committed.
     - bench run ``test=abort_commit_hold``, assertion that no command is committed while an abort is
       undecided
   * - A-4
     - The case of a frame in flight asked for the closing beat straight after that frame. A short later
       frame of the tag, admitted before the abort, is forwarded in between, and which frames sent before
       the ABTS are forwarded depends on timing that the bench cannot see.
     - medium
     - Every frame sent before the ABTS is forwarded or dropped whole and counted, the two add up to the
       frames sent, the closing beat follows every forwarded frame, and no beat of the tag follows it
       before the tag's next commit.
     - bench run ``test=abort_partial``, assertion in the DMA checker that no beat of a tag follows its
       closing beat before the tag's next commit
   * - A-5
     - Nothing required the back-end to complete a write whose data ended with a closing beat, which can
       come before the entry. A back-end that waits for the data never completes the tag, and after 256
       such aborts every command is rejected until ``rst_core_n``.
     - medium
     - The back-end completes every entry it takes. For a write the closing beat ends the command's data
       with an error, and it may come before the entry reaches the back-end.
     - bench run ``test=abort_many``: more than 256 write aborts, some with ``be_sq_ready`` held low,
       with a back-end that completes a write only after its data or its closing beat has been seen on
       ``dma_``
   * - A-6
     - An ABTS with RX_ID 0xFFFF for a read in progress got BA_RJT with logical error and invalid
       OX_ID-RX_ID combination, which tells the host that no such exchange exists. A host that then
       reuses the OX_ID takes the read's later response for its new command.
     - medium
     - BA_RJT has two reasons: 0x09, 0x00 (unable to perform command request) for RX_ID 0xFFFF and for a
       matching row that is not a write, and 0x03, 0x03 for RX_ID 256 to 0xFFFE and for a row that does
       not match. Bit 59 of the first ``txr_`` beat selects the first.
     - bench runs ``test=abort_queued`` and ``test=abort_other``, reason bytes of every BA_RJT
   * - A-7
     - Two write aborts meet one closing-beat register, shared with the sweep, while ``dma_tready``
       stalls the first beat. The second abort either waits, against "BA_ACC at once", or overwrites the
       first request, and a closing beat is lost.
     - low
     - An abort that orphans a write waits until the closing-beat path is free, and its reply waits with
       it. The BA_ACC is sent without waiting for the back-end's completion. An abort with RX_ID below
       256 reads the tracker only once no closing beat waits to be placed on ``dma_``, and one with RX_ID
       256 or more does not wait.
     - bench run ``test=abort_twice``, assertion that the closing-beat request is never loaded while it
       is valid and not taken
   * - A-8
     - The specification promised one reply to every good abort beat, while the reset cases drop or lose
       it. A bench written from the first rule fails a correct design under ``rst_pN_n``.
     - low
     - One reply for every abort beat with ``cmd_error`` 0, unless its port counts as down when the
       reply is queued, or ``rst_core_n`` comes first.
     - bench run ``test=abort_reset``
   * - A-9
     - Row R2-4 still listed ABTS handling as not built, with no test.
     - low
     - R2-4 names the abort handling of release 1.6 and its runs.
     - row R2-4

Command path and response builder
---------------------------------

The mends of the top's defects changed the architecture of the command path (a staging register per
port, beat buses shared by port pairs, a request register per port for transfer-readies and replies,
the reject register) and of the response builder (two slots, the read of the next completion's row,
the reservation in the transmit queue and the set-aside path). The plan and the specification of these
parts were read again against the requirements, without the RTL, by a reader who had not written them,
working cases of rate, port stalls, resets, aborts and tag exhaustion through them. The rows below are
the faults that this reading showed. The cases worked without a fault were the four ports at line rate
with command IUs alone (commit bound 45% used, each beat bus 56%, the response builder 89%), the
transmit load at line rate, the latency of 20 core cycles, tag exhaustion, a full completion buffer
behind a stalled MAC, a port reset in each phase of a command's and a reject's life, an abort against
a set-aside completion, the builder's read of the next row and the sweep, and the order of responses
and sequence numbers per port.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C-1
     - Port 2's MAC takes no transmit words and its queue holds four transfer-readies. An ABTS for one
       of those writes finds port 2's request register empty, is taken, and its BA_ACC waits in the
       register. Read as "undecided until the reply is queued", the abort stays undecided, no port's
       last beat is taken, and the receive FIFOs of ports 0, 1 and 3 fill within 14 to 27 core cycles.
     - high
     - The abort is decided when its reply enters the port's request register, and the arbiter takes
       an ABTS only while that register is empty, so the reply holds only its own port. The
       specification (Exchange abort, Transmit request order) states both.
     - bench run ``test=abort_stall`` (in the ``abort`` run): a second ABTS on the stalled port and
       18 commands of the other ports answered within 1,500 core cycles
   * - C-2
     - A write W's transfer-ready waits in its port's request register behind a full queue, and the
       back-end completes W at once with an error. When one place frees, the register and the
       response builder, with W's completion taken up again, both want it, and W's response could be
       queued ahead of its transfer-ready.
     - medium
     - The queue gives a freed place to the request in the register before the builder can reserve
       it, since the builder's room counts a waiting request, so a transfer-ready always leaves ahead
       of its response. The specification (Transmit request order) states it.
     - bench runs ``test=last_place`` (in the ``responses`` run) and ``test=abort_stall``, with the
       model failing a write's response that leaves before its transfer-ready
   * - C-3
     - Hosts on all four ports abort their exchanges back to back at line rate. The top decides one
       abort at a time, at most one every two core cycles and in practice fewer, so the receive FIFOs
       fill some 7 to 14 aborts into the burst and ``mac_rx_ready`` falls.
     - low
     - No fix: aborts are the host's error recovery, and deciding several at once would need a tracker
       read per port. The specification (Throughput and latency) holds line rate for command IUs and
       data frames and says that a burst of aborts can hold receive ready.
     - not tested
   * - C-4
     - A host aborts many writes of one port back to back. Each 2-word ABTS gets a 3-word BA_ACC, so
       the replies need 1.5 times the receive word rate, and ``mac_rx_ready`` falls a few tens of
       aborts into the burst whatever the design.
     - low
     - No fix, for the reason of C-3, which the same sentence of the specification covers.
     - not tested
   * - C-5
     - A write's completion is set aside behind its port's full queue when the port is reset. The
       rule of the closing beat at a port reset and the rule that a set-aside completion holds no tag
       against an abort gave no single outcome for the sweep's read of that write.
     - low
     - The specification (Resets of one domain) gives the closing beat to each write whose tag is still
       in use when the sweep reads its row, which a set-aside completion's write is.
     - bench run ``test=abort_free`` (in the ``abort`` run), its third part: one closing beat, and the
       tag counted in use until the beat has been taken
