Partition transmit path
=======================

The transmit path of ``tqe_port`` turns each request on ``txr_`` into one frame on ``mac_tx_``. The
frame builder (``tqe_tx_builder``, ``clk_core``) writes the frame's header and payload into the transmit
crossing FIFO, and the transmit MAC interface (``tqe_tx_mac``, ``clk_mac``) reads it, appends the CRC and
drives ``mac_tx_``.

Requests
--------

A beat with ``txr_last`` 0 starts a request and a beat with ``txr_last`` 1 completes it. A ``txr_last``
beat that does not follow a first beat, because the first one was dropped by a link loss or a reset, is
taken and discarded. Bit 57 of the first beat marks an extended response when the kind bit is 1, and a
basic link service reply when it is 0. Bit 58 then selects BA_RJT over BA_ACC, and bit 59 selects the
reason of a BA_RJT: 0x03 (logical error) with explanation 0x03 (invalid OX_ID-RX_ID combination) when it
is 0, and 0x09 (unable to perform command request) with explanation 0x00 when it is 1. The second beat of
a reply is not used.

``txr_ready`` is 0 in each of these cases:

- while the partition's ``clk_core`` reset is asserted,
- while the transmit crossing is not running (the ``clk_mac`` side is in reset, or the crossing is
  flushing after a reset of either side),
- from the cycle after the second beat until the frame's last word has been written into the crossing,
  which is 2 cycles for a 32-byte frame, 3 for a 40-byte frame and 4 for a 60-byte frame when the
  crossing has room.

A request whose first beat has been taken is dropped if the link is lost before its second beat, and a
frame that is being written into the crossing when the link is lost is dropped with it.

``sts_tx_frame`` pulses once for each frame, in the cycle after its last word is written into the
crossing.

Frames
------

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes without CRC
     - Words on ``mac_tx_``
     - ``mac_tx_empty`` on the last word
   * - transfer-ready
     - 36
     - 3
     - 8
   * - short response
     - 36
     - 3
     - 8
   * - extended response
     - 56
     - 4
     - 4
   * - BA_ACC
     - 36
     - 3
     - 8
   * - BA_RJT, reason 0x03 or 0x09
     - 28
     - 2
     - 0

Bytes past the end of the frame in the last word are unspecified. A frame is started on ``mac_tx_``
only after its last word has reached the ``clk_mac`` side of the crossing, so its words leave in
consecutive cycles whenever ``mac_tx_ready`` is 1. Between frames ``mac_tx_valid`` may be 0 for any
number of cycles. The last word written into the crossing holds 4, 8 or 12 bytes (12 for BA_RJT), so the
CRC field always fits into it, and the transmit MAC interface handles no last word of more than 12
bytes.

The transmit MAC interface drives ``mac_tx_`` from an output register backed by one skid register. The
stage that computes the CRC, and with it the read side of the crossing, moves on whenever the skid
register is empty. A word that arrives while the output register holds a word that is not taken goes
into the skid register, and it is offered next. ``mac_tx_ready`` only decides which of the two
registers loads and whether their valid bits fall, so it reaches no flop or clock-gate enable through
more than three gate levels. Words still leave one per cycle while ``mac_tx_ready`` is 1.

Frame words
-----------

Word 0 holds header bytes 0 to 15 and has the same layout in every frame: R_CTL, D_ID from the request,
CS_CTL 0, ``cfg_fcid`` as S_ID, TYPE, F_CTL, and zero SEQ_ID, DF_CTL and SEQ_CNT. Word 1 starts with OX_ID
and RX_ID from the request and the zero parameter field, and carries payload bytes 0 to 7 in lanes 8 to
15. The replies fill their words as follows, each field most significant byte first.

.. list-table:: Basic link service replies
   :header-rows: 1

   * - Word
     - Lanes
     - BA_ACC
     - BA_RJT, bit 59 at 0
     - BA_RJT, bit 59 at 1
   * - 0
     - 0
     - R_CTL 0x84
     - R_CTL 0x85
     - R_CTL 0x85
   * - 0
     - 1 to 3
     - D_ID
     - D_ID
     - D_ID
   * - 0
     - 4
     - 0
     - 0
     - 0
   * - 0
     - 5 to 7
     - ``cfg_fcid``
     - ``cfg_fcid``
     - ``cfg_fcid``
   * - 0
     - 8
     - TYPE 0x00
     - TYPE 0x00
     - TYPE 0x00
   * - 0
     - 9 to 11
     - F_CTL 0x99, 0x00, 0x00
     - F_CTL 0x99, 0x00, 0x00
     - F_CTL 0x99, 0x00, 0x00
   * - 0
     - 12 to 15
     - 0
     - 0
     - 0
   * - 1
     - 0 to 1
     - OX_ID
     - OX_ID
     - OX_ID
   * - 1
     - 2 to 3
     - RX_ID
     - RX_ID
     - RX_ID
   * - 1
     - 4 to 7
     - 0
     - 0
     - 0
   * - 1
     - 8 to 11
     - 0x00, 0x00, 0x00, 0x00 (SEQ_ID validity, SEQ_ID, reserved)
     - 0x00, 0x03, 0x03, 0x00 (reserved, reason, explanation, vendor unique), the last bytes of the
       frame
     - 0x00, 0x09, 0x00, 0x00, the last bytes of the frame
   * - 1
     - 12 to 13
     - OX_ID
     - 
     - 
   * - 1
     - 14 to 15
     - RX_ID
     - 
     - 
   * - 2
     - 0 to 3
     - 0x00, 0x00, 0xFF, 0xFF (low and high SEQ_CNT), the last bytes of the frame
     - 
     - 

The transmit MAC interface appends the CRC after the last byte, in lanes 4 to 7 of word 2 for BA_ACC and
in lanes 12 to 15 of word 1 for BA_RJT.

Crossing word format
--------------------

Each word of the transmit crossing is 134 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:0]``
     - frame bytes, byte *i* in lane *i*
   * - ``[131:128]``
     - unused bytes at the top of the last word, 0 on other words
   * - ``[132]``
     - last word of the frame
   * - ``[133]``
     - first word of the frame

The words hold header and payload only. The CRC is computed and appended on the ``clk_mac`` side.

Crossing FIFOs
--------------

Both crossings of the partition use the same flop FIFO. Its pointers are Johnson counters of
``PORT_FIFO_DEPTH`` bits, so one bit changes per step at every depth from 6 to 12, and the read side has
an output register, so the FIFO holds up to ``PORT_FIFO_DEPTH`` + 1 words. Each side takes one word per
cycle of its own clock. With the ``clk_core`` side at twice the ``clk_mac`` rate no side waits on the
pointer round trip at depth 6.

A reset of either side alone flushes the FIFO by a handshake through two-flop synchronizers:

1. The write side stops taking words and requests a flush, either because of its own reset or because
   the read side has reported a reset.
2. The read side drops its output word, acknowledges and clears its pointer.
3. The write side clears its pointer, and withdraws its request once its own reset has ended.
4. The read side resumes, empty, once its reset has ended and it sees the request withdrawn and the write
   pointer at zero. The write side resumes when it sees the acknowledge withdrawn.

The flush request, the read side's request and its acknowledge are each a flop of their own, which
feeds its synchronizer directly.

Each side's ``peer_down`` output is 1 from the cycle in which that side stops until it resumes. On the
read side ``rd_valid`` falls in the same cycle as ``rd_peer_down`` rises, and the word it held is lost.
No word written before the flush is read after it. A side that resets holds its pointer until the other
side has stopped, so the other side never sees the pointer jump while it is still running.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Transmit outcome
   * - ``rst_core_n``
     - The frame builder stops and the crossing flushes. From the cycle in which the crossing's read side
       reports its peer down, the transmit MAC interface offers none of the words that it holds but has
       not yet offered on ``mac_tx_``, and drops them. If a frame has started on ``mac_tx_`` and its last word has not been
       offered, the offered word stays until it is taken, and the frame is then ended with one more word
       that holds 4 bytes (``mac_tx_eop`` 1, ``mac_tx_empty`` 12): the CRC state over the bytes offered,
       without the final complement. This is the inverse of the correct CRC field, so the far end
       discards the frame. The closing word follows the last offered word without a gap, also when the
       crossing resumes before that word is taken. A frame whose last word has already been offered
       leaves whole. Frames that had not started are lost.
   * - ``rst_mac_n``
     - ``mac_tx_valid`` falls, and the frame in progress on ``mac_tx_`` is lost with the MAC. The crossing
       flushes, ``txr_ready`` stays 0 until both sides run again, and the request being built is dropped.
       The next frame after the reset starts with ``mac_tx_sop``.
