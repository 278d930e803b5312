Design review
=============

The plan was reviewed against the requirements before any design work, by reading it for ordinary
operation, for limits, errors and mode changes, and for its budgets. A second reading of the plan added
the cases R2-1 to R2-5. Each row gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. Every bench run named here passes on the RTL at the commit of the
partition's second sign-off run, and a case marked *open* is not covered.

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
     - bench run ``test=workload``: ``line_rate_pct`` 100.0; ``make sim-depth``: 100.0 at depths 6, 8 and
       12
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
     - For a port reset, the abort of R2-1 ends every open write. ABTS handling is not built yet: the
       tag stays allocated until the back-end completes the command.
     - not built (open)
   * - R2-5
     - The tracker row has no room for a transferred length next to the command's, and read data does
       not pass through the block, so a good read would report 0 bytes.
     - high
     - The back-end reports the transferred length of reads and writes in its completion, in the field
       that the top replaces with SQ head and SQ identifier. The tracker keeps only the command's data
       length.
     - bench run ``test=responses``
