Verification
============

The testbench checks ``tqe_top`` at its ports against a reference model written from the interface
specification. It has no reference into the design, uses no DPI and writes no file, so the same bench
runs on the RTL, on the synthesized netlist and on the routed netlist. Every run starts with all resets
asserted and judges no output before the resets have acted.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/tqe_model_pkg.sv``
     - Reference model: CRC-32, frame builders and parsers, tag allocation, tracker, admission of
       write data, pointer table, response rules, rejects, orphaning, register contents and counters
   * - ``tb/tqe_tb.sv``
     - Top module ``tqe_tb``: clocks, resets, the design as ``dut``, the agents, the watchdog and the
       verdict
   * - ``tb/tqe_tests.sv``
     - The runs, selected by ``+test``
   * - ``tb/tqe_host.sv``
     - Host side of the exchanges: sends command IUs, and a write's data frames once its transfer-ready
       has arrived
   * - ``tb/tqe_rx_driver.sv``
     - MAC receive driver, one per port on the port's own clock, paced at a programmable share of the
       port's cycles
   * - ``tb/tqe_tx_sink.sv``
     - MAC transmit sink with programmable back-pressure. Collects frames and passes them to the model
   * - ``tb/tqe_backend.sv``
     - Back-end: takes ``be_sq_`` entries and returns completions on ``be_cq_`` with the tag, a delay,
       status, DW0, DW1 and transferred length set per command. The delay runs either from the entry's
       turn, in arrival order, or from the cycle in which the entry was taken, with completions in any
       order
   * - ``tb/tqe_dma_sink.sv``
     - DMA engine: takes ``dma_`` beats with programmable back-pressure
   * - ``tb/tqe_reg_driver.sv``
     - Four-phase register master on ``clk_reg``

The clocks come from ``+period_ns``, the ``clk_core`` period. The ports run at twice that period,
with offsets of 0, +1, -1 and +2 ps so that their phases drift against the core and each other, and
``clk_reg`` at 10 ns for the nominal core period. Inputs change at the falling edge of their clock and
outputs are sampled at the rising edge, so the bench has no race with a netlist's zero-delay clock tree.

The model follows the exchanges as the ports show them. A command is identified by the bench's serial
number, which it carries in submission-entry bytes 40 to 43, so the back-end model finds the command of
every entry and checks every byte but the command identifier, which must hold the tag. Transfer-ready
and response frames are matched per port by D_ID and OX_ID (and RX_ID for responses). Transfer-readies
of a port must come in commit order, which is the port's arrival order, and responses in the order in
which the back-end returned the completions. A write's response fails when its transfer-ready is still
expected. Write data is checked per tag: every byte with its ``dma_tkeep`` bit, ``dma_tkeep`` itself,
the offset in ``dma_tuser``, ``dma_tlast`` and the error bit. Every output handshake is checked to hold
its word until it is taken.

Where the specification leaves an order free, the model accepts each allowed outcome:

- A tag is given as the lowest free one. The model counts a tag as certainly free 40 core cycles after
  both its response and the last data frame forwarded with it have left (300 cycles after its
  completion for an orphaned tag), and fails a commit that passes over a tag certainly free before the
  command's last word arrived, or that takes a tag whose data frame is still being forwarded.
- The 90% rule depends on the tail at the moment of the completion. Where arrivals still in flight could
  move it across the threshold, the model takes the kind of response that the port shows and goes on
  from there.
- An ABTS can meet a write whose completion the model has already taken as a short response. The
  update is then the short one when the response builder read the tag first or the completion was set
  aside and read before the abort, and the extended one when the abort read the tag first, since a
  failed tag with status 0 gets Data Transfer Error. From the ABTS on, the model keeps the ratio count
  and sequence number of both updates and takes each later update of the queue under both. The write's
  own response or a BA_RJT for it decides for the short update. Otherwise the first later response of
  the queue whose kind or sequence number differs between the two decides, and so does an exact read of
  the queue's row. A response that fits neither fails. When the 90% rule is open under the other update,
  or a second such write meets its queue before the first is decided, the queue's pointers go unchecked
  from then on.
- A command that arrives as the last tag is being freed may be committed or rejected. Extended
  responses of one queue on one port must then still leave with rising sequence numbers. Such a write
  need not send its transfer-ready, and its reject response is accepted also after a later command of
  its port has been committed. A run can ask for the queue's pointers to go unchecked from then on
  (``reject_loose``), since the reject's update can come ahead of completions already seen on
  ``be_cq_``.
- A register read of a pointer-table row during traffic must match a state that the queue passed
  through in the last 2,000 core cycles. A read in quiet traffic must match exactly.
- A transmit frame that has started on ``mac_tx_`` when ``rst_core_n`` is asserted may end with an
  inverted CRC whenever the MAC takes its held word, however long after the reset that is. Other
  frames with an inverted CRC are accepted only within 80 core cycles of a reset.
- After a reset of one domain, exchanges that were in flight may complete or be dropped. Their entries
  and beats are accepted if correct, and missing ones are not counted. An abort closing beat is matched
  to one that is owed before one that may come, and a closing beat that only an earlier exchange of a
  tag may have had is no longer expected once the tag is committed again. A closing beat never ends a
  frame that has not started on ``dma_``. No transfer-ready or response of an exchange that a port
  reset ended may leave the port after the reset. The run then lets traffic settle, sets the affected
  pointer rows again, reads the counters as a new base and continues with exact checks.
- The model admits a data frame at its first word on the MAC, before the top looks it up. When its tag
  is committed to a new command before the frame has reached ``dma_``, the frame must be dropped and
  counted in DATA_DROPS, and a beat of it on ``dma_`` fails.

Runs
----

Each row is a test. A run of the bench selects one with ``+test``. Since the sign-off command's bench
takes at most twelve runs, the ``pointer``, ``abort``, ``reset_port``, ``reset_core``, ``reset_reg``,
``errors``, ``tags`` and ``responses`` runs go on to further tests after the first, each after a full
reset (named in the rows below). A test that follows another in a run can also be selected alone by its own name.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks and figures
   * - ``+test=workload``
     - All four ports offer a word in 89% of their cycles, with the DMA engine, back-end and MAC
       transmit always ready, in three phases. Mixed: 8 KB writes as 2,048-byte data frames between
       command IUs, 4 KB reads and flushes, with register reads throughout. Commands: 124-byte command
       IUs alone, reads and commands without data. Small writes: a read command IU and a 2,140-byte
       data frame of an open write in turn. The phases ``mixed_rate``, ``command_rate`` and
       ``small_write_rate`` can be run alone
     - ``FIGURE line_rate_pct``, the lowest over the phases, one per port and one per phase, and
       ``FIGURE rx_stall_cycles`` in total and per phase. Fails when a port drops ``mac_rx_ready`` at
       line rate or the bench leaves a slot empty
   * - ``+test=latency``
     - Single read commands on each port in turn at varied phases, no other traffic
     - ``FIGURE latency_cycles``, at most 20
   * - ``+test=pointer``
     - Sizes 1, 7, 10, 37, 100, 1,023 and 1,024 (size 0). Sequence number preloaded at 0xFFFFFFFD.
       Arrivals from four ports and completions in consecutive cycles on one queue, 16 commands of four
       ports on one queue at once, eight completions of one queue released together. Reads during
       traffic. The 90% threshold at and one below it, also across the wrap. Ratio counting and its
       clearing by a register write
     - Every response's head, phase, sequence number and kind. Exact reads in quiet traffic
   * - ``+test=reset_port``
     - ``rst_p0_n`` for 200 ns while port 0 is 40 words into a data frame. A command waits at port 0 in
       the first cycle after the reset
     - Receive and transmit ready low during the reset. The data frame ends with ``dma_tlast`` and its
       error bit. An abort closing beat for every write in use on port 0. No transfer-ready or response
       for them. A data frame for an orphaned tag is dropped. Their tags are freed at their
       completions. Ports 1 to 3 are checked throughout. Then port 2's transmit queue is filled with
       ``p2_tx_ready`` low and ``rst_p2_n`` is pulsed for 160 ns: nothing queued before it leaves after it.
       Then ports 1, 2 and 3 each alone are reset for 160 ns in traffic while their receive side is
       inside a command IU (words 4, 5 and 6) and their transmit side runs at 60% ready, with a command
       waiting in the first cycle after each reset
   * - ``+test=reset_core``
     - ``rst_core_n`` for 200 ns in traffic, with port 0's transmit frame stalled by ``p0_tx_ready``
       after its first word. Two ports continue their frame and two start a new one in the first cycle
       after the reset. A completion waits at ``be_cq_`` and a register read is started during the
       reset
     - No transfer during the reset or the 128-cycle pointer-table clear. The transmit frame ends with
       an inverted CRC. No stale entry, beat or frame afterwards. The completion counts as stray. The
       register read completes after the reset
   * - ``+test=reset_reg``
     - ``rst_reg_n`` for 200 ns at four points of a register write, with traffic on all ports. A read
       in the first cycle after each reset
     - ``reg_ack`` low during the reset. The cut write has taken effect or not, and nothing else. All
       traffic checks hold
   * - ``+test=reset_min``
     - Every reset alone and all together at exactly 160 ns from the state that traffic left. A port
       reset at each of 12 port cycles of a write command crossing, a core reset at each of 24 core
       cycles of a read command crossing, a port reset at each of 14 port cycles of a response crossing,
       a register reset at each of 6 register cycles of an access
     - After each reset a write on every port completes with every check
   * - ``+test=errors``
     - Design-review and protocol-model cases on write data and classification (see the test plan),
       runt frames, words outside frames, a stray completion. On every port, command IUs cut after
       one to seven words by the next frame's ``sop``, each followed by a good command
     - Drops, error bits, status, counters. A cut command is never committed and the command behind it
       is taken whole
   * - ``+test=tags``
     - Lowest-free allocation after frees out of order. 256 writes held after their transfer-readies,
       then command 257 followed on its port by the writes' data, and 258 on another port. Then 256
       tags in use while an extended completion of one queue is released at eight offsets around the
       arrival of a further command of that queue on the same port
     - Tags, Command Interrupted responses, TAGS_IN_USE, REJECTS, pointer row, all 256 writes
       complete, sequence numbers rise by one
   * - ``+test=responses``
     - Every extended-response condition alone, a Connect with data, two initiators on one port.
       Extended responses on every port with random DW0, DW1 and status, SQ heads 0x155, 0x1FF, 0x2AA
       and 0x3FE before the update, SQ identifiers 42 and 85 and both phases. On every port, 13 reads
       and 3 writes queued with ``pN_tx_ready`` low until the reads have completed, so the transmit
       crossing stays full, then released
     - Kind and every field of each response, every bit of the completion entry set and clear on
       every port, and every transmit frame whole after the backlog
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random sizes, queues, frame lengths, ratios and pacing. Random back-pressure on every output.
       Completions out of order
     - All of the above
   * - ``+test=stress +seed=N`` (not one of the twelve runs)
     - Random traffic on all four ports, each on two queues of its own with random sizes and ratios:
       writes of random length and frame size, some with a bad frame, reads and commands without data,
       completions out of order, back-pressure on ``be_sq_`` and ``dma_``. Now and then the host sends
       an ABTS for one of its open exchanges, with the RX_ID of its transfer-ready, 0xFFFF or 256 to
       0xFFFE, and sends no further frame of it. Fourteen events, 2,000 to 5,000 core cycles apart: a
       reset of one port for 160 to 380 ns, 250 held commands that keep every tag in use for 2,000 to
       6,000 core cycles, or one or two MACs stalled for 1,500 to 5,000 core cycles, with an ABTS of
       the stalled port half way. Then the traffic drains
     - The model's checks, without the lowest-free rule and with the pointers of a queue unchecked once
       a command of it may have been rejected. Outside the held stretches and the resets, a command
       waiting on a port whose MAC takes words is committed within 3,000 core cycles. After each port
       reset, once the port is at rest, its queues read with tail and head equal before they are set
       again. At the end TAGS_IN_USE reads 0, every queue reads with tail and head equal, and every
       command and every ABTS taken has been answered or ended by an abort or a reset. A hang ends at
       the watchdog, which lists what is outstanding
   * - ``+test=tx_close`` (run after reset_core in the ``reset_core`` run)
     - Port 0's response frame with its first word taken and its second word held by ``p0_tx_ready``.
       ``rst_core_n`` for 200 ns, and ``p0_tx_ready`` returns several hundred core cycles after the
       crossing has resumed. Done twice, the second time with a new response waiting behind the held word and
       the closing word itself held for three cycles
     - In every port cycle, the held word and then the closing word stay unchanged until taken. The
       closing word follows the held word in the next cycle with ``eop``, ``empty`` 12 and the CRC state
       of the 32 bytes offered, without the final complement. Exactly one closing word, and the next
       frame starts with ``sop`` and leaves whole
   * - ``+test=reset_rx`` (run after reset_port in the ``reset_port`` run)
     - ``rst_p2_n`` for 160 ns, so that the tag sweep holds the commit of a command on port 1 and
       keeps the command inputs closed. A command IU on port 0 is then open in its classifier when
       ``rst_p0_n`` is pulsed for 160 ns. After the reset, port 0 sends three words without ``sop``, the
       last with ``eop``, and then a command IU
     - The cut command is not committed. The later command and port 1's command complete. RX_FRAMES of
       port 0 rises by exactly one, CRC_ERRORS and RX_DROPS not at all
   * - ``+test=tx_stall`` (run after responses in the ``responses`` run)
     - ``p3_tx_ready`` low from the reset. Twelve commands on port 3, writes of 1 to 500 bytes and
       commands without data. 600 core cycles later, 24 commands on ports 0 to 2, one every 30 core
       cycles, at 60% of the word rate. The back-end completes each entry 5 to 40 core cycles after
       taking it, in any order. Then ``p3_tx_ready`` returns
     - Every command of ports 0 to 2 gets its response within 1,500 core cycles of being sent, and
       ``mac_rx_ready`` of ports 0 to 2 never falls. Port 3's exchanges complete once its MAC takes
       words again
   * - ``+test=reset_held`` (run after reset_reg in the ``reset_reg`` run)
     - Eight rounds: a write command IU is two to four words into port P when ``rst_pQ_n`` of another
       port is pulsed for 160 ns, and ``rst_pP_n`` is pulsed 20 to 111 ns after Q's release for 160 to
       398 ns, then a write on P. Twice more: port A's ``pA_tx_ready`` is held low while 14 of its
       commands without data complete one at a time until TAGS_IN_USE shows a response held in the
       response builder, a command of port B completes behind it, ``rst_pB_n`` is pulsed for 200 ns,
       and ``pA_tx_ready`` returns 1,500 core cycles later (A and B are ports 1 and 2, then 3 and 0)
     - No transfer-ready or response of an exchange received before a port's reset leaves that port
       after the reset. Port B's write gets its abort closing beat
   * - ``+test=data_order`` (run after errors in the ``errors`` run)
     - A write W with tag 0 and a second write on port 3. With ``dma_tready`` low, a frame of the
       second write of 64 to 144 bytes and then a 32-byte frame F of W, so that F waits inside the top.
       Six cases: the back-end completes W before F has reached ``dma_``, and the host reuses W's S_ID
       and OX_ID for a new write once W's response has left. Four cases: an ABTS for W follows F, and
       the host reuses the pair once the abort closing beat has been taken, with ``dma_tready`` held
       low again after that beat until the new write has arrived
     - F is either forwarded as W's data, before the free or before the closing beat, or dropped and
       counted in DATA_DROPS. No beat of F leaves ``dma_`` once the tag is committed to the new write
   * - ``+test=reset_sweep`` (run after reset_rx in the ``reset_port`` run)
     - For each port P in turn, after a full reset: 132 commands without data of the other three ports
       take tags 0 to 131, then 60 flushes and reads of P and two writes whose transfer-readies wait
       behind ``pP_tx_ready`` low, all with their completions held. ``rst_pP_n`` is pulsed for 160 ns,
       and 30 core cycles after its release the back-end completes P's flushes and reads, one per
       cycle, while the sweep is still short of their tags. The other ports' commands complete next,
       and the two writes 1,200 core cycles later
     - No response or transfer-ready of P's old exchanges leaves P after the reset, every other
       port's response leaves, each write gets one abort closing beat, and a new read on P completes
   * - ``+test=dma_held_completion`` (run after tx_stall in the ``responses`` run)
     - A 64-byte write W on port 0 and a read R on port 1, both with their completions held. Once the
       first ``dma_`` beat of W's frame has been taken, ``dma_tready`` is held low, so the frame's last
       beat waits on ``dma_``. The back-end completes R, then W, and ``dma_tready`` returns 300 core
       cycles after W's completion
     - R's response leaves within 600 core cycles while W's beat waits. W's response does not leave
       before its last beat has been taken
   * - ``+test=drop_free`` (run after turns in the ``tags`` run)
     - A write on port 1 takes tag 0 and completes before its data. A read on port 2 then takes tag 0,
       and the write's eight 2,048-byte frames follow with RX_ID 0 at 89% of the word rate. The read
       completes, and 45 core cycles after its response a command arrives on port 0
     - The frames are dropped and counted. The command takes tag 0 while the dropped frames still pass
       through port 1
   * - ``+test=turns`` (run after tags in the ``tags`` run)
     - Stalled port, twice: port 3's transmit path is filled behind ``p3_tx_ready`` until the response
       builder holds a response and a completion waits behind it, every other tag is taken, a command
       on port 3 is rejected, and ``p3_tx_ready`` returns. Meeting, after a reset: every tag is held,
       16 of them by port 0, and a held command of port 0 is completed 0, 1, 2 and more core cycles
       after the first word of a further command of port 0 is offered, until the reject leaves
       first. The last step whose completion left first is then run twice more
     - Stalled port: the completion, which reached the response builder first, leaves before the
       reject. Meeting: the sweep reaches a step at which the reject leaves first, the step before it
       left the completion first, and its two repeats leave the reject first and then the completion
       first. Port 0's clock keeps one phase to ``clk_core``, so a step repeats its cycles exactly,
       and only a step at which both wait for the response builder in one cycle can change its order
       when repeated
   * - ``+test=last_place`` (run after dma_held_completion in the ``responses`` run)
     - Port 0 with ``p0_tx_ready`` low takes held writes one at a time until one is not committed. That
       count less two, ``FIGURE last_place_fillers`` (9 at depth 12), is the number of transfer-readies
       that fill the partition and three of the four places of port 0's transmit request queue. The last
       write committed, whose transfer-ready waits in the request register, is then completed with Data
       Transfer Error and a transferred length of 0 before any data, so its completion is set aside, and
       the MAC takes words again 100 core cycles later. Each trial holds a read R, sends that many held
       writes with the MAC stalled, then a write's command IU, and completes R 0 to 32 core cycles after
       the IU's first word. The MAC then takes words again. A search by halves runs both offsets around
       the one where R's response stops taking the last place first. The search is run again after a
       full reset with an ABTS carrying RX_ID 0xFFFF in place of the write, so that a BA_RJT takes the
       register's turn
     - The failed write's transfer-ready leaves before its response. R's extended response and every
       transfer-ready leave once, with their own fields, and the fillers' transfer-readies leave before
       R's response and the request. Offset 0 sends the response first and offset 32 the request first.
       Port 0's clock keeps one phase to ``clk_core``, so each offset repeats its cycles
   * - ``+test=reject_down`` (run after latency in the ``pointer`` run)
     - Every tag held by reads of ports 0, 1 and 3, and ``p2_tx_ready`` low. Six rounds: twelve command
       IUs on port 2 are rejected, their responses fill port 2's transmit path and the later ones are
       set aside, one more command IU follows on port 2 for queue 16 + round, and ``rst_p2_n`` is
       asserted for 160 ns from 1.5 to 4 core cycles after its last word, half a cycle later in each
       round. Port 2's MAC and the reads are then released, and one read on port 0 is sent for each
       round's queue
     - At rest every round's queue and the rejects' queue read with tail and head equal. Each later
       read's extended response carries the SQ head that follows the tail read back. TAGS_IN_USE 0
   * - ``+test=abort_stall`` (run after the abort cases in the ``abort`` run)
     - Port 3 first takes held writes with ``p3_tx_ready`` low, as in last_place, to count them, and its
       MAC is then released. A 512-byte write W on port 3 gets its transfer-ready and data, and
       ``p3_tx_ready`` is held low 200 to 600 core cycles later. One held write fewer than that count then
       fills port 3's transmit path and queue with transfer-readies and leaves its request register
       empty. The back-end completes 12 reads and commands without data of port 3, 5 to 40 core cycles
       after taking them, and then W. 300 core cycles later port 3's host sends an ABTS with W's tag as
       RX_ID. 20 to 200 core cycles after it come 18 commands on ports 0 to 2, one every 30 core cycles,
       at 60% of the word rate, and after the ninth of them port 3's host sends an ABTS with RX_ID 0xFFFF
       for the last held write. Then ``p3_tx_ready`` returns
     - W's abort closing beat leaves while port 3's MAC is stopped, so the abort has been decided and
       its reply, a BA_ACC, waits in the request register. Every command of ports 0 to 2 gets its
       response within 1,500 core cycles of being sent, also the nine sent while the second ABTS waits at
       port 3, and ``mac_rx_ready`` of ports 0 to 2 never falls. The longest of them, a 1,024-byte write,
       needs about 350 core cycles without contention. Once port 3's MAC takes words, the queued
       transfer-readies leave before the BA_ACC, which has no response of W, and the BA_RJT with 0x09,
       0x00 follows. Port 3's exchanges complete
   * - ``+test=reject_stall`` (run after drop_free in the ``tags`` run)
     - Port 0 and then port 1, each after a full reset. The port's held writes are counted with its MAC
       stalled, as in last_place, and the MAC is released. With ``pN_tx_ready`` low again, one held write
       fewer than that count fills the port's transmit path and queue with transfer-readies and leaves
       its request register empty. Held reads of the other three ports take every other tag and send
       nothing, so the transmit queue of port 2 (for port 0) or port 3 (for port 1) is empty. A read
       command IU then arrives on the port, and its MAC takes words again 200 core cycles after the IU's
       last word
     - The command is rejected, and its response leaves once, with its own fields, after every
       transfer-ready queued ahead of it. TAGS_IN_USE, REJECTS and the rejects' queue row
   * - ``+test=arbiter_turn`` (run after tx_close in the ``reset_core`` run)
     - Three writes of port 3 are committed with their completions held and aborted in turn with
       ``dma_tready`` low. The first closing beat fills the ``dma_`` output and the second waits behind
       it, so the third ABTS cannot read the tracker and stays undecided, and the arbiter makes no pick
       after it. A read command IU of port 3 and then one of port 0 arrive whole, and ``dma_tready``
       returns 100 core cycles after their last words
     - Nothing is committed while the abort is undecided. Port 0's entry leaves ``be_sq_`` before port
       3's, because port 3 was the last pick and port 0 has the next turn. A BA_ACC for each ABTS, no
       response for the writes, TAGS_IN_USE 0 at the end
   * - ``+test=abort_queued``
     - A write and a read committed on one port with ``be_sq_ready`` held low, then an ABTS for the
       write and for the read, by RX_ID 0xFFFF and by its tag
     - BA_ACC for the write, whose closing beat may leave before its entry. BA_RJT with 0x09, 0x00 for
       both ABTS of the read. Both entries leave with their tags, the write's completion sends no
       response and the read's response leaves. TAGS_IN_USE
   * - ``+test=abort_partial``
     - A write with a frame stretched on ``dma_`` by ``dma_tready``, a one-beat frame and the ABTS
       behind it, and a frame of the write sent after the ABTS
     - Every frame sent before the ABTS forwarded or dropped whole, forwarded and dropped frames adding
       up to those sent, the closing beat after every forwarded frame and no beat of the tag after it.
       DATA_DROPS, BA_ACC, no response
   * - ``+test=abort_lost_frame``
     - The R2-4 case: a write's data frame lost to a corrupted RX_ID, then the host's ABTS once its
       timer expires
     - BA_ACC and one closing beat. The completion frees the tag without a response, and the next
       commands take it
   * - ``+test=abort_free``
     - A write aborted with ``dma_tready`` low from the abort until after the back-end's completion,
       with further commands arriving. The same with ``rst_p1_n`` pulsed in place of the ABTS. The same
       on port 2, with the transfer-readies of 14 held writes filling its transmit path and queue behind
       ``p2_tx_ready`` low, so that the write's completion, returned before ``rst_p2_n`` is pulsed for
       160 ns, is set aside
     - Exactly one abort closing beat for the tag each time. TAGS_IN_USE counts the tag until that beat
       has been taken. No command is given the tag before that, and no closing beat of the tag follows a
       commit
   * - ``+test=abort_read``
     - An ABTS with the tag as RX_ID for a read in progress, and for a command without data
     - BA_RJT with 0x09, 0x00. No closing beat, the response leaves at the completion, TAGS_IN_USE
       unchanged
   * - ``+test=abort_commit_hold``
     - A write W on port 0, and a write of port 1 aborted while a beat of a third tag holds the ``dma_``
       output with ``dma_tready`` low, so that its closing beat waits. The back-end completes the
       aborted write and then W, whose response waits in the response builder behind the held free. A
       160-byte frame of W then enters the top. ``dma_tready`` returns until the closing beat has been
       taken, so W's response is queued while the frame keeps W's tag. The host then sends an ABTS for W
       and, 100 core cycles later, a command IU with W's S_ID and OX_ID. ``dma_tready`` returns 600 core
       cycles after that
     - W's response leaves only after the closing beat, with TAGS_IN_USE counting W's tag. Neither the
       reply nor a submission entry comes while the frame holds the tag. Then BA_RJT with 0x03, 0x03,
       the new command's transfer-ready after it, and the new command completes normally, whatever tag
       it is given
   * - ``+test=abort_twice``
     - Two write aborts back to back with ``dma_tready`` low. A second ABTS for one exchange before and
       after the first is decided, and after the tag is freed
     - Exactly one closing beat per tag and a BA_ACC for each abort. BA_ACC for a second ABTS while the
       tag is held, with no second closing beat, and BA_RJT with 0x03, 0x03 once it is freed
   * - ``+test=abort_other``
     - ABTS naming an open exchange's tag with another host's S_ID, another OX_ID or on another port,
       naming a free tag, and with RX_ID 256 to 0xFFFE and 0xFFFF
     - BA_RJT with the reason and explanation of the decision table for each. The exchanges go on
       unchanged
   * - ``+test=abort_reset``
     - Port resets meeting an ABTS: cut by the reset, with its beat on ``cmd_`` or in the top, with its
       reply queued or leaving. An ABTS after the port's return naming a tag the sweep orphaned, and an
       ABTS of another port waiting out the sweep
     - One reply unless the port counts as down when it is queued. The tag orphaned once, with one
       closing beat. BA_ACC without a closing beat after the return. The other port's reply after the
       sweep
   * - ``+test=abort_many``
     - More than 256 write aborts, some with ``be_sq_ready`` held low, with the back-end completing a
       write only after its data or its closing beat has been seen on ``dma_``. Then an ABTS for a
       command rejected for lack of a tag
     - TAGS_IN_USE back to 0 and no command rejected at the end. BA_RJT with 0x09, 0x00 for the
       rejected command, whose response still leaves. Every port then takes a command and its data

The runs named ``abort_`` follow the abort cases of the interface specification and were added in
release 1.6. They check every reply by its kind, D_ID, OX_ID and RX_ID, and every BA_RJT also by its
reason and explanation bytes, and they count the abort closing beats on ``dma_`` per tag.

Each run ends with the model's outstanding expectations, the counters read against the model, and the
line ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run after 200 us of simulated time.

Line rate and latency
---------------------

Each receive driver adds 89 to a credit every port cycle and presents a word when the credit reaches
100, so it offers exactly 89 words in every 100 cycles. While a word waits for ``mac_rx_ready`` the
credit stops at one word, so a stall loses offered slots instead of being made up later. A phase's
line rate is the number of words taken in its window over 0.89 times the window's cycles, in percent,
on the slowest port, and reads 100.0 exactly when no word waited and no slot was empty. Each phase
starts after a full reset.

.. list-table::
   :header-rows: 1

   * - Phase
     - Traffic of each port
     - Window
   * - mixed
     - 8 KB writes, 4 KB reads and flushes, at most six open commands
     - 2,000 port cycles after 700 of warm-up
   * - commands
     - 400 command IUs queued at once on all four ports
     - 3,200 port cycles from the first word
   * - small_writes
     - 30 writes whose transfer-readies have left, then 30 rounds of a read command IU and a write's
       2,140-byte data frame queued at once on all four ports
     - 4,500 port cycles from the first word

The queued words outlast the windows of the commands and small_writes phases. ``line_rate_pct`` is
the lowest over the three phases.

Every command IU of the commands phase takes a tag, a back-end completion and a response, and the
back-end completes each entry 5 to 30 core cycles after taking it. A 124-byte IU is eight words, so
each port offers one IU every 9 port cycles and the four ports together one every 4.5 core cycles. A
response builder that takes one completion every 7.4 core cycles falls behind by 0.087 commands per
core cycle and has used up the 256 tags after about 2,940 core cycles, that is 1,470 port cycles or
650 IUs into the phase. From then on commands are rejected and ``mac_rx_ready`` falls. The window of
3,200 port cycles is more than twice that, and the 400 IUs of each port take at least 3,590 port
cycles. Over the 6,400 core cycles of the window, any builder slower than about one completion every
5.5 core cycles uses up the tags and fails the phase.

Latency is counted from the rising ``clk_pN`` edge that takes a command IU's last word to the
``clk_core`` edge that raises ``be_sq_valid`` for its entry, rounded up to whole core cycles.

FIFO depth
----------

``make sim-depth`` runs the workload, all three phases, at ``PORT_FIFO_DEPTH`` 6, 8 and 12 and requires
``line_rate_pct`` of at least 100 at each. It prints each depth's phases, also when the run fails, and
the lowest ``line_rate_pct`` over phases and depths. The sign-off figure comes from the workload run at
the partition's own depth of 12, since the bench cannot override the parameter. The simulator takes a ``defparam`` of one level only, so each depth is built
from a copy of the partition's source with its default changed, in ``build/sim/depthN``. ``make sim``
runs every run on the sources as they stand, as the sign-off bench does, and ``make sim-one TEST=name``
one of them (``TEST=random+seed=1`` for a run with more plusargs). Our own builds start every flop and
memory from random contents.

Test plan
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Source
     - Run
   * - Four ports at line rate with 2,048-byte data frames, per-beat merge
     - DR-1
     - workload, sim-depth
   * - Four ports at line rate with command IUs alone, and with a command IU and a data frame in turn
     - Throughput and latency
     - workload, sim-depth
   * - A MAC that holds ``pN_tx_ready`` low: the other ports' commands are committed and answered
     - Throughput and latency
     - tx_stall
   * - Bad CRC in a data frame: error bit on its last beat, Data Transfer Error in the response
     - DR-2
     - errors
   * - Data frame for a free tag, with a wrong OX_ID, with a wrong S_ID and the right OX_ID, on another
       port, for a read's tag: dropped and counted in DATA_DROPS
     - DR-2
     - errors, responses
   * - Data frame with RX_ID of 256 or more, command IU of wrong length, wrong TYPE, unknown R_CTL:
       dropped and counted in RX_DROPS
     - Receive classification
     - errors
   * - Data frame over 2,140 bytes: cut with the error bit
     - Receive classification
     - errors
   * - Payloads of 1 to 47 bytes: realignment and ``dma_tkeep``. An empty data frame is dropped and
       counted in RX_DROPS
     - Write data
     - errors, random
   * - Command IU with a bad CRC: no tag, no response, CRC_ERRORS
     - Commands and tags
     - errors
   * - Words before ``sop`` and between frames are discarded
     - Receive classification
     - errors
   * - Completion for a tag not in use: STRAY_COMPLETIONS
     - Commands and tags
     - errors, reset_core
   * - Lowest free tag first, also after frees out of order
     - Commands and tags
     - tags, all runs
   * - 257 and 258 outstanding commands: Command Interrupted, RX_ID 0xFFFF, arrival and completion counted
     - DR-3
     - tags
   * - Write data still flows with every tag in use
     - DR-3
     - tags
   * - Port reset in mid data frame and mid transmit frame, orphaning, abort beats
     - DR-5
     - reset_port, reset_min
   * - Reset of every port alone while its receive side is inside a command IU: the command is
       dropped and the next one is taken whole
     - Resets of one domain
     - reset_port
   * - Command IU cut by a ``sop`` after each of its first seven words: nothing committed, no pulse
     - Partition receive path, cut frames
     - errors
   * - Transmit crossing full on every port behind ``pN_tx_ready``: frames leave whole
     - Partition transmit path
     - responses
   * - Core reset in mid frame on receive and transmit, inverted CRC, no stale frame
     - DR-5
     - reset_core, reset_min
   * - Transmit frame held by the MAC past the end of a core reset and the crossing's resume: closing
       word with an inverted CRC in the cycle after the held word, no word lost or misplaced
     - Partition transmit path, resets
     - tx_close
   * - Port reset while a command IU is open in the classifier and its beats cannot leave, then words
       without ``sop``: discarded, not counted
     - Partition receive path, cut frames
     - reset_rx
   * - A reject and a completion waiting together for the response builder: taken in turn, the
       completion first after reset
     - Commands and tags
     - turns
   * - A completion set aside behind a full transmit queue and a later reject of its port: they leave
       in the order in which they reached the response builder
     - Transmit request order
     - turns
   * - Register reset in mid access
     - Resets of one domain
     - reset_reg, reset_min
   * - Every reset at its minimum length, alone and together, in each cycle of a crossing
     - Clocks and resets
     - reset_min
   * - Extended response for ratio due, status, DNR alone, DW0, DW1, Fabrics, fused, longer and shorter
       transfer, 90% full. Short response otherwise
     - DR-6
     - responses, pointer
   * - Two initiators on one port with the same OX_ID: D_ID of transfer-ready and response
     - DR-7
     - responses
   * - Transferred length of every extended response
     - DR-7
     - all runs
   * - Sequence number wrap from 0xFFFFFFFF
     - DR-8
     - pointer
   * - Back-to-back arrivals and completions on one queue, forwarding
     - Pointer table
     - pointer
   * - Sizes 1, 7, 10, 37, 100, 1,023, 1,024. Head wrap and phase
     - Pointer table
     - pointer
   * - Register write of a row clears the ratio count. Reads ordered with traffic
     - Pointer table, Registers
     - pointer
   * - Unmapped register addresses read 0
     - Registers
     - pointer
   * - Latency of at most 20 core cycles
     - Throughput and latency
     - latency
   * - Early completion frees the tag, the late data frame is dropped (tag-in-use check)
     - Protocol models, exchange
     - errors
   * - The freed tag is taken by a write on another port with the same S_ID and OX_ID. The late frame
       is dropped and the new write's data is committed (port check)
     - Protocol models, exchange
     - errors
   * - As above on one port with another OX_ID, and with another S_ID (OX_ID and S_ID checks)
     - Protocol models, exchange
     - errors
   * - Completion while a data frame of the tag is forwarded, lengthened by ``dma_tready``: no response
       and no free before the frame's last beat (wait for forwarding)
     - Protocol models, exchange
     - errors
   * - Port reset in each cycle around a write command's arrival in the staging register: no
       transfer-ready or response for it after the reset (reset drops the staged command)
     - Protocol models, exchange
     - reset_min
   * - Transmit queue longer than the reset, held by ``pN_tx_ready``: nothing queued before the reset
       leaves after it (reset drops every queued request)
     - Protocol models, exchange
     - reset_port
   * - Command IU waiting in the top through another port's sweep while its own port is reset, and a
       completion held in the response builder while its port is reset: nothing of them leaves after
       the reset
     - Resets of one domain, Protocol models, exchange
     - reset_held
   * - Data frame waiting inside the top ahead of a command IU or an ABTS of its port: looked up before
       them, never admitted to a new exchange with the same S_ID, OX_ID and tag
     - Commands and tags, Order of an abort
     - data_order
   * - Completions of a port's tags while the sweep after its 160 ns reset has not reached them, on
       every port: no response of them leaves the port after the reset
     - Transmit request order, Resets of one domain
     - reset_sweep
   * - Completion of one tag while another tag's last beat waits on ``dma_``: the response leaves.
       Completion of the waiting tag: no response before the beat is taken
     - Commands and tags
     - dma_held_completion
   * - Frames dropped by admission for a tag of another port: the tag is freed at once after the
       response is queued, and the next command takes it
     - Commands and tags
     - drop_free
   * - Reject and an extended completion of one queue on one port at the same time: sequence numbers
       rise by one in the order sent (response queued in grant order)
     - Protocol models, exchange
     - tags
   * - All tags held by writes, command 257 followed by their data: rejected at once, all writes
       complete (reject without waiting)
     - Protocol models, exchange
     - tags
   * - Arrivals on one queue in consecutive cycles and one cycle apart (pointer forward from U2 and of
       the written row)
     - Protocol models, pointer
     - pointer
   * - A request of a port's register and a response meeting at the last free place of its transmit
       request queue: every frame leaves once, with its own fields, in the queue's order
     - Transmit request order, Commands and tags
     - last_place
   * - A reject set aside as its port goes down: it counts as both an arrival and a completion or as
       neither, so tail and head agree at rest
     - Commands and tags, Pointer table
     - reject_down
   * - An ABTS on a port whose MAC takes no transmit words: the other ports' commands are committed and
       answered, and only that port's requests wait
     - Throughput and latency, Exchange abort
     - abort_stall
   * - Port 3 picked last, then whole command IUs of port 3 and port 0 waiting together when the
       picks resume: port 0's is committed first
     - Commands and tags
     - arbiter_turn, in the ``reset_core`` run
   * - Random traffic with aborts, port resets, stalled MACs and every tag in use: rows at rest with
       tail and head equal, every tag freed, every request answered, and the commands of ports whose
       MAC takes words committed while another port's MAC is stalled
     - Throughput and latency, Transmit request order, Exchange abort, Pointer table
     - stress
   * - A port whose MAC takes no transmit words, with its transmit queue full of transfer-readies, and
       an ABTS: the abort is decided and its reply waits in the port's request register, a second ABTS
       waits at the port, and neither holds the other ports' commands
     - Exchange abort, Transmit request order
     - abort_stall, in the ``abort`` run
   * - A write whose transfer-ready waits in its port's request register behind a full queue, and whose
       completion, an error before any data, is set aside meanwhile: the transfer-ready leaves before
       the response
     - Transmit request order
     - last_place, in the ``responses`` run (and abort_stall, in the ``abort`` run, on port 3)
   * - A write whose completion is set aside behind its port's stopped MAC when the port is reset:
       exactly one abort closing beat, and the tag freed only after that beat has been taken
     - Resets of one domain
     - abort_free, in the ``abort`` run
   * - ABTS for a write in each of its stages, for a read and a command without data, for another
       exchange, with every RX_ID class, twice, around a completion, a port reset and tag exhaustion
     - Exchange abort, A-1 to A-8, R2-4
     - abort_queued, abort_partial, abort_lost_frame, abort_free, abort_read, abort_commit_hold,
       abort_twice, abort_other, abort_reset, abort_many

Results
-------

``make sim`` was last run on the sources of this revision, at the partition's own FIFO depth of 12, and
passes all twelve runs (table below). The tests last_place, reject_down and abort_stall, which failed on
dec1984, pass on the current RTL, which has the changes of 9697813 and fcb756e. ``make sim-depth`` on the
same RTL gives ``line_rate_pct`` 100.0 in every phase at depths 6, 8 and 12.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Figures
   * - workload
     - pass
     - ``line_rate_pct`` 100.0 in each phase, with 86.1 DMA beats per 100 core cycles in the mixed phase
   * - latency (in the ``pointer`` run)
     - pass
     - ``latency_cycles`` 11
   * - tags, then turns, drop_free and reject_stall
     - pass
     - turns, meeting part: committed at offsets 0 to 6, completion first at 7 to 14 and reject first
       at 15. Offset 14 run twice more gives the reject first and then the completion first.
       reject_stall alone simulates 10,567 core cycles in 1.1 s of the simulator
   * - responses (with tx_stall, dma_held_completion and last_place)
     - pass
     - ``last_place_fillers`` 9. The transfer-ready search ends between offsets 13 (response first)
       and 14, the BA_RJT search between 2 and 3
   * - reset_core, then tx_close and arbiter_turn
     - pass
     - arbiter_turn alone simulates 1,521 core cycles in 0.2 s of the simulator, and the whole run takes
       1.1 s
   * - pointer (with latency and reject_down), abort (with abort_stall), reset_port (with reset_rx and
       reset_sweep), reset_reg (with reset_held), reset_min, errors (with data_order), random (seeds 1
       and 2)
     - pass
     -

The stress run is not part of ``make sim`` and is run as ``make sim-one TEST=stress+seed=N``. Each seed
runs for 67,000 to 87,000 core cycles. On the current sources seeds 1 to 16 pass (table below). Seeds 3
and 15 failed in the model, not in the design, before the model kept both updates of a completion met by
an abort. In both, the back-end's completion of a write reached the model before the host's ABTS for that
write, the abort read the tracker first, and the completion updated the queue as an extended one without
a response, as Order of an abort and Exchange abort allow. The model had taken the update as short, so
the queue's later responses differed by their kind or sequence number (``response sequence number 21,
expected extended response port 1 ... rsn 20``). Over the sixteen seeds an ABTS met a taken completion 16
times. The extended update was shown twice, in seed 3 by port 1's response on queue 2 with sequence
number 21, and in seed 15 by a short response on queue 5 where the short update would have made the ratio
due. The short update was shown 13 times, and once, on queue 4 in seed 16, nothing later told the two
apart. No queue was left unchecked by the rule. On dec1984 seed 10 failed as well, with a data frame of
tag 17 that never reached ``dma_``, and it passes on the current RTL.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Outcome
     - Wall time of each run, s
     - Updates left open by an ABTS
   * - 1, 4, 6, 13, 14
     - pass
     - 7.6, 8.5, 8.0, 6.2, 9.0
     - none
   * - 2, 5, 7, 8, 9, 10, 11, 12
     - pass
     - 8.0, 9.7, 7.8, 8.4, 8.8, 8.0, 7.0, 6.4
     - 2, 1, 2, 1, 1, 1, 1, 1, all short
   * - 3
     - pass
     - 7.9
     - 2, one short (queue 4) and one extended (queue 2)
   * - 15
     - pass
     - 10.2
     - 2, one extended (queue 5) and one short (queue 4)
   * - 16
     - pass
     - 9.8
     - 2, one short (queue 7) and one not decided by the end (queue 4)

The runs were made one after the other with a load average of about 4 from other jobs.

Each of the following checks was seen to fail once on a bad input: on a copy of the bench with the
stimulus or the expectation changed for the trial, or on a copy of the RTL changed as shown. Neither
copy is kept.

.. list-table::
   :header-rows: 1

   * - Test and check
     - Bad input
     - Failure
   * - abort_commit_hold: TAGS_IN_USE after the response, no reply and no entry during the hold
     - ``dma_tready`` not lowered again after the closing beat, so the frame leaves and the tag is freed
     - ``1 tags in use after the response ..., the case needs 2``, ``a command was committed while the
       abort waited on the builder's hold``, ``answered while the builder held its tag``
   * - abort_commit_hold: the response held
     - the write of port 1 not aborted, so nothing holds the response in the builder
     - ``responded before the earlier tag was freed``
   * - model: a write's response before its transfer-ready (last_place)
     - the model told of the waiting write's transfer-ready twice
     - ``command 10 ... tag 10: response left before the write's transfer-ready``
   * - model: the same
     - RTL whose transmit request queue lets the response builder reserve a freed place, and gives the
       register's request a place only when two are free
     - ``command 9 ... tag 9: response left before the write's transfer-ready``
   * - abort_stall: W's closing beat while port 3's MAC is stopped
     - one held write more, so that a transfer-ready fills the request register before the first ABTS
     - ``no abort closing beat while port 3's MAC was stopped``
   * - last_place: a write waiting for the request register
     - ``p0_tx_ready`` left high while the held writes are counted
     - ``port 0: no held write waited for the request register``
   * - abort_stall: the other ports' commands and ``mac_rx_ready`` after the second ABTS
     - RTL whose arbiter takes an ABTS whatever its port's request register holds
     - ``12 of 18 commands of ports 0 to 2 without a response 1,500 core cycles after they were sent``,
       ``mac_rx_ready of ports 0 to 2 fell in 1550 cycles``
   * - abort_free, third part: the completion set aside, one closing beat
     - ``p2_tx_ready`` left high
     - ``port 2 committed all 14 held writes with its MAC stopped``, ``responded with port 2's MAC
       stopped``, ``0 abort closing beats for tag 0, expected one``
   * - abort_free, third part: the tag held until its closing beat has been taken
     - RTL whose tracker does not hold a free while the tag's closing beat waits
     - ``TAGS_IN_USE reads 12, expected 13``
   * - stress, seed 3: a response of a queue whose update an ABTS left open
     - the sequence number of port 1's response to OX_ID 0x02F8 raised by 2 before the model reads it, with
       the CRC made good again
     - ``extended response with sequence number 23 fits neither outcome of command 947 ... queue 2 tag 0:
       expected extended response port 1 ... rsn 20 ..., or extended with rsn 21``

The reworked abort_commit_hold simulates 3,403 core cycles alone instead of 10,063, abort_free 14,505
instead of 9,815, abort_stall 5,401 instead of 4,132 and last_place 9,792 instead of 9,684, so the abort
run simulates 100,828 core cycles instead of 101,512 and the responses run 27,272 instead of 27,164. The
other runs are unchanged. Measured one run after the other on the same machine with a load average of 5
to 7 from other jobs, alternating with the sources of 85b02e1, the twelve runs took 46.4 s of wall time
against 45.9 s, the abort run 8.7 s against 9.3 s and the responses run 2.4 s against 2.4 s. The same
measurement a few minutes earlier, at a load average of 4 to 7, gave 44.0 s against 42.9 s. Unchanged
runs varied by up to 0.85 s between the two sources, so the difference lies within the spread, and the
bench stays as far over its 40 s note on a loaded machine as before.

Earlier, before reset_sweep and dma_held_completion were added, the twelve runs took 35.2 s of the
simulator, and 34.4 s with them. Both figures were measured while a build of the bench shared the
machine. In the sign-off command's bench check, which passes, the same twelve runs took 38.7 s together,
with reset_min at 7.3 s, abort at 6.4 s and reset_port at 5.5 s the longest, so the bench is close to its
40 s limit. ``make sim-depth``, run on the sources before reset_sweep and dma_held_completion were added
(neither is in the workload run), gave ``line_rate_pct`` 100.0 in every phase at depths 6, 8 and 12.
On dec1984 last_place, reject_down and abort_stall failed, alone and in their runs. reject_down left
queue 17 reading tail 0 and head 1 at rest after port 2's resets, and the same for queues 18 to 20.
abort_stall left all 18 commands of ports 0 to 2 without a response 1,500 core cycles after they were
sent, and ``mac_rx_ready`` of ports 0 to 2 fell in 2551 cycles. In last_place, R's response carried
another command's completion entry at offset 14 of the transfer-ready search and offset 3 of the BA_RJT
search.

The shared command beat buses (e56942c) changed no test. On them ``make sim`` passes all twelve runs
with ``latency_cycles`` 11, ``make sim-depth`` gives 100.0 in every phase at depths 6, 8 and 12, and
the sign-off command's function checks at the top (S51) pass with 99.0% of lines and 97.6% of branches
covered, no line or branch of the arbiter among the uncovered ones, and 27 of 30 mutants caught (18 of
20 in control logic), the same five surviving as before. The bench took 42 s of the sign-off command's
bench check in S51, while a layout ran on the same machine, over its 40 s note.

Mutant check
------------

The sign-off command's mutant check runs the bench on mutated RTL, at the partition level with the
mutations in ``dut.u_port0`` and at the top level. An earlier round of survivors was answered with the
cases added to reset_port, errors and responses. These are a command IU cut inside the crossing on every
port, every bit of the extended response's completion entry on every port, and a full transmit crossing
on every port. The survivors of the next round were answered as follows. Each mutant that a new run
kills was also applied by hand to a copy of its source and built with the bench, and the run failed on
it while passing on the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Fate
   * - partition
     - ``tqe_tx_mac``, ``closing`` forced to 0 in ``halt``
     - Killed by tx_close. The MAC then takes the held word after the crossing has resumed, no closing
       word follows, and the next frame's ``sop`` arrives inside the cut frame. reset_core could not see
       it, because its ``p0_tx_ready`` returns while the crossing is still flushing
   * - partition
     - ``tqe_rx_mac``, ``in_frame`` set instead of cleared at a reset
     - Killed by reset_rx. Words after the reset reach the classifier, which still holds the cut command
       open, and the word with ``eop`` is counted in RX_FRAMES, CRC_ERRORS and RX_DROPS
   * - top
     - ``tqe_rsp_builder``, ``prefer_reject`` stuck at 1
     - Killed by turns. The reject then leads already at the offset where the two meet, so the last
       step of the sweep whose completion leaves first is one where the completion arrives first, and
       its repeat sends the completion first where the reject must lead
   * - top
     - ``tqe_rsp_builder``, the lookup always leaving its ready state
     - Free. Applied by hand, every run gives the same outcome as on the RTL. A completion behind a
       full transmit queue is set aside instead of waiting in the ready state, and a completion that
       loses its turn at a meeting and looks up its row again still leaves after the reject, as it
       should
   * - partition
     - ``u_rx_fifo``, ``wr_ready`` ignoring ``wr_rst``
     - Free. In the first ``clk_mac`` cycle of a MAC reset one word enters the receive FIFO, but the
       write pointer moves on the same edge as the flush request rises. The read side sees both in one
       cycle and drops the word, so nothing reaches the classifier (the simulator's synchronizers have
       no metastability)
   * - partition
     - ``u_tx_fifo`` read side, its own reset request raised also when a flush request meets it
     - Free. When a core and a MAC reset meet, the write side leaves its flush one ``clk_core`` cycle
       later. The specification bounds the flush only by the minimum reset length
   * - top
     - ``tqe_tag_list``, ``settling`` stuck at 0
     - Free. The arbiter makes no pick in a commit cycle, so two tags are never taken in consecutive
       cycles and the search has always settled. After a core reset the pointer-table clear holds every
       commit for 128 cycles
   * - top
     - ``u_tracker.u_length``, macro enable stuck at 1
     - Free. The macro's output is used only in the cycle after a read issue, when it holds that read in
       both versions. The extra enables are reads, so the contents never differ
   * - top
     - ``u_port3.u_rx_fifo``, ``wr_ready`` ignoring ``wr_peer_down``
     - Free. ``tqe_rx_mac`` already holds its FIFO valid at 0 and clears its input and skid registers
       while its peer is down, so no word is written during a flush
   * - top
     - ``u_port3.u_rx_fifo``, ``load`` ignoring ``rd_peer_down``
     - Free. While the read side acknowledges a flush, the pointer clear takes priority and
       ``rd_valid`` is held at 0, so a load changes only data that is never shown. The read side's own
       request state lasts only while its reset is asserted, and the reset blocks the load by itself
   * - top
     - ``tqe_top``, bit 2 of ``~sweep_ports`` stuck at 1 in ``port_open``
     - Killed by reset_sweep. Port 2 then counts as up as soon as its link returns, so the completions
       of its old tags that the sweep has not yet orphaned are answered, and 17 of their responses
       leave port 2 after the reset
   * - top
     - ``tqe_merge``, ``dma_tid == cpl_tag`` inverted in ``cpl_clear``
     - Killed by dma_held_completion. The response builder then waits on every beat held on ``dma_``
       except those of the completion's own tag, so the read's response waits for the write's beat.
       The write's own response was not seen to leave before its beat, so only the read's check fails
   * - top
     - ``tqe_rsp_builder``, bit 1 of ``rej_port`` inverted as the index of ``txr_room`` in
       ``reject_serve``
     - Killed by reject_stall. A new reject of port 0 is then served at once because port 2's transmit
       queue has room, so the response builder reserves a place in port 0's queue while it is full of
       transfer-readies. The reject's response leaves with another response's completion entry
       (``response sequence number 2, expected extended response port 0 ... rsn 1 ... status 0021``),
       and later responses of queue 1 differ in kind from the model's
   * - top
     - ``tqe_round_robin`` of the command arbiter, the mask of ports after the last pick
     - Killed by arbiter_turn. With bit 3 of ``(previous << 1) - 1`` stuck at 0, the mask after port 3's
       ABTS still holds port 3, so when the abort is decided port 3's read is committed ahead of port
       0's and its entry leaves ``be_sq_`` first (``command 3 port 3 ... tag 3 left be_sq_ before
       command 4 port 0 ... tag 4, but port 3 was the last pick``). No earlier test held the picks for
       the five beats of an IU while another port's IU also waited, which repicking port 3 needs

The check was then run once more at both levels with the fifteen runs (``--only bench,mutants``),
with the turns case that expected the stalled port's completion and reject to meet. The bench passed
at both levels, and the survivors were exactly the six mutants marked free above other than the lookup
mutant, two at the partition level and four at the top level. That turns case killed the lookup mutant.

A later top-level check on the twelve runs without reset_sweep and dma_held_completion caught 25 of 30
mutants. Its survivors were the ``port_open``, ``cpl_clear`` and round robin rows above and the
``settling`` and ``u_length`` rows, whose reasons still hold.

The sign-off of the mended sources (S61, with the bench of 808679d) caught 27 of 30 mutants at the top
(18 of 20 in control logic). Its survivors were the ``settling``, round robin, ``u_length`` and
``wr_peer_down`` rows above and the ``reject_serve`` mutant, which reject_stall was then written for. The
sign-off command's function checks at the last commit (S62 at the top, S63 at the partition), with
reject_stall in the ``tags`` run, caught 27 of 30 at the top and 19 of 20 in control logic, the
``reject_serve`` mutant by ``test=tags``, and the four other survivors stayed.

The sign-off of both levels in one ``make signoff`` at b72e035 (S65 at the partition, S66 at the top),
with arbiter_turn in the ``reset_core`` run, caught 28 of 30 mutants at the top (19 of 20 in control
logic) and 28 of 30 at the partition (20 of 20). The round robin mutant was caught by
``test=reset_core``. The survivors are the ``settling``, ``u_length`` and ``wr_peer_down`` rows at the
top and the two ``u_rx_fifo`` and ``u_tx_fifo`` rows at the partition, each free for the reason given
above. The twelve runs took 46 s together in S65's bench check and 51 s in S66's, over the sign-off
command's 40 s note, which slows its gate-level and mutant checks and fails nothing.
