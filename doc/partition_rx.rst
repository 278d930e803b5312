Partition receive path
======================

The receive path of ``tqe_port`` takes frames from ``mac_rx_`` on ``clk_mac``, checks their CRC, carries
them into ``clk_core`` through the receive FIFO and hands command IUs and ABTS frames to ``cmd_`` and
write data to ``wrd_``. This page adds to the interface specification what the path does beyond it: the
word format across the crossing, the cycle where each decision is taken, the latency, and the outcome of every
malformed or cut frame.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``tqe_rx_mac``
     - ``clk_mac``
     - input register and skid register, framing, CRC-32 check, FIFO write
   * - ``tqe_async_fifo`` (``u_rx_fifo``)
     - both
     - 135 bits by ``PORT_FIFO_DEPTH`` words, read register on ``clk_core``
   * - ``tqe_classifier``
     - ``clk_core``
     - word index, frame class, S_ID and OX_ID, status pulses
   * - ``tqe_cmd_path``
     - ``clk_core``
     - header summary, the four submission-entry beats and the abort beat, ``cmd_`` output register
   * - ``tqe_wrd_path``
     - ``clk_core``
     - header and CRC stripping, realignment by 8 bytes, offsets, ``wrd_`` output register

MAC side
--------

Every word taken on ``mac_rx_`` goes into the input register. ``mac_rx_ready`` is a flop, so a word
taken while the input register cannot drain waits in a skid register, and ``mac_rx_ready`` falls in the
next cycle. The input register drains into the FIFO when the FIFO has room, and is dropped when it lies
outside a frame. A frame runs from a word with ``sop`` to the next word with ``eop``. A word with
``sop`` always starts a new frame, also when the frame before it has had no ``eop``. ``empty`` is used
only on the word with ``eop``.

The CRC runs over every byte of the frame, its own CRC field included, at 16 bytes a cycle. On the last
word the unused lanes are fed as zeros. A good frame leaves the CRC register (without the final
complement) at the constant 0xDEBB20E3 advanced by one zero byte for each unused lane, so the check is a
compare against one of 16 constants and needs no byte shifting. This holds for every position of the CRC
field, also when it straddles two words. The check and the FIFO write share one ``clk_mac`` cycle.

.. list-table:: Receive FIFO word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:0]``
     - the word as received
   * - ``[128]``
     - ``sop``
   * - ``[129]``
     - ``eop``
   * - ``[133:130]``
     - ``empty``, 0 without ``eop``
   * - ``[134]``
     - CRC bad, meaningful with ``eop``

Classification
--------------

The classifier reads one word a cycle from the FIFO read register and counts the words of each frame
from 0. The class is taken from R_CTL and TYPE at word 0. A data frame is refused at word 1 if RX_ID is
256 or more, or if the frame ends there with 28 bytes or fewer, so that a data frame with an empty
payload is dropped. An ABTS (R_CTL 0x81, TYPE 0x00) is refused at word 1 unless word 1 ends the frame
with ``empty`` 4, which is a length of 28 bytes. Refused and unknown frames are read to their ``eop`` and
dropped. S_ID is taken at word 0 and OX_ID at word 1. D_ID, CS_CTL and F_CTL are not checked. Words 0 and 1 wait while ``wrd_`` holds a beat that has not been taken, because S_ID and OX_ID
are shown with every ``wrd_`` beat.

Command IU path
^^^^^^^^^^^^^^^

Words 1 and 2 give the write and read flags, the queue and the data length. While word 3 is in the FIFO
read register the header summary leaves as beat 0, and word 3 itself as beat 1 in the next cycle. Words 4
and 5 leave as beats 2 and 3. Word 6 is loaded as beat 4 with ``cmd_valid`` low and is released by word
7, which settles the length and the CRC. ``cmd_error`` on beat 4 is 1 when the CRC was bad, when word 7
does not end the frame with ``empty`` 4 (a length other than 124 bytes), or when the frame was cut.

.. list-table:: Command IUs of another length
   :header-rows: 1

   * - Frame length (bytes)
     - Outcome on ``cmd_``
     - ``sts_drop``
   * - 1 to 64
     - nothing
     - 1
   * - 65 to 123
     - five beats, with undefined data in place of words the frame does not have, ``cmd_error`` on
       beat 4
     - 1
   * - 125 and more
     - five beats from words 3 to 6, ``cmd_error`` on beat 4, the rest of the frame read and dropped
     - 1

ABTS path
^^^^^^^^^

A 28-byte ABTS is two words. Word 0 loads S_ID into the classifier's register as for every frame. Word 1
holds frame bytes 16 to 27: OX_ID in lanes 0 and 1, RX_ID in lanes 2 and 3, the parameter field in lanes
4 to 7 and the CRC in lanes 8 to 11. While word 1 is in the FIFO read register the abort beat is loaded
into the ``cmd_`` output register and word 1 is read in the same cycle. The beat takes S_ID from the
classifier's register, OX_ID and RX_ID from word 1 with their bytes swapped into the big-endian value,
and 1 in bit 127. ``cmd_last`` is 1 and ``cmd_error`` is the CRC bit of the FIFO word. Word 1 waits in the
read register while the output register holds a beat that has not been taken. An ABTS that is refused
at word 1, or cut before word 1 is read, sends nothing.

Write-data path
^^^^^^^^^^^^^^^

Payload byte 0 is frame byte 24, lane 8 of word 1, so beat *k* joins the upper half of word *k* + 1 to
the lower half of word *k* + 2. Word 1 loads ``wrd_tag`` (RX_ID ``[7:0]``) and ``wrd_offset`` (the
parameter field), and each later beat adds 16 to ``wrd_offset``. The last beat is known from the word with
``eop`` alone, because the CRC field never leaves payload in an earlier word. With *e* the ``empty`` of
the frame's last word, the last beat is as follows.

.. list-table::
   :header-rows: 1

   * - Last word
     - Beats from the last word
     - ``wrd_empty`` of the last beat
   * - word 1 (29 to 32 bytes)
     - one, the upper half
     - *e* + 12
   * - word 2 or later, *e* from 4 to 15
     - one, ending the frame
     - *e* - 4
   * - word 2 or later, *e* from 0 to 3
     - two, the second from the upper half
     - *e* + 12

The second of two beats takes one more core cycle, with the word held in the FIFO read register. A frame
longer than 2,140 bytes ends at word 133 with two beats. The last beat carries frame bytes 2,136 to
2,139 with ``wrd_empty`` 12 and ``wrd_error``, whatever those bytes hold (for a frame of 2,141 to 2,144
bytes some of them are CRC bytes). The rest of the frame is read and discarded, and the frame is not
counted by ``sts_drop``.

Status pulses
-------------

Each pulse is one ``clk_core`` cycle long and leaves a flop in the cycle after the frame's last word is
read from the FIFO. A frame is counted when its ``eop`` word is read. A frame cut by a reset or by a
``sop`` before its ``eop`` gives no pulse.

.. list-table::
   :header-rows: 1

   * - Pulse
     - Frames counted
   * - ``sts_rx_frame``
     - every frame whose ``eop`` word is read
   * - ``sts_crc_error``
     - those with a bad CRC, of every class
   * - ``sts_drop``
     - unknown R_CTL or TYPE, command IUs of another length than 124 bytes, data frames with RX_ID of
       256 or more or of 28 bytes or fewer, ABTS frames of another length than 28 bytes, and frames of
       16 bytes or fewer

Cut frames
----------

A frame is cut when the MAC side is reset (the FIFO read side reports its peer down) or when a word with
``sop`` arrives before its ``eop``. A command IU of which a beat has left is completed to five beats with
``cmd_error`` on beat 4, and one of which no beat has left sends nothing. A cut ABTS sends nothing,
since its beat is loaded only at its last word. A write-data frame of which a beat has left ends with one
more beat with ``wrd_last``, ``wrd_error``, ``wrd_empty`` 15 and undefined data, and one of which no beat
has left sends nothing. The classifier then reads and drops words up to
the next ``sop``.

While the core side is in reset, ``mac_rx_ready`` is 0 and the MAC side forgets the open frame, so after
the reset it drops words up to the next ``sop``. ``mac_rx_ready`` is also 0 while the MAC side itself is
in reset. ``sts_link_up`` is a flop, 1 while both FIFOs report their far side running.

Latency
-------

With ``cmd_ready`` at 1, the last beat of a command IU, and likewise the beat of an ABTS, is in the
``cmd_`` output register 5 to 6 ``clk_core`` cycles after the ``clk_mac`` edge that takes its last word
into the input register. The spread is the phase between the clocks.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - CRC check and FIFO write, one port cycle after the input register
     - 2
   * - first synchronizer flop, the phase between the clocks
     - 0 to 1
   * - second synchronizer flop
     - 1
   * - FIFO read register
     - 1
   * - classifier and last command beat into the output register
     - 1
   * - total after the input register
     - 5 to 6

Counted as in the plan's budget, from the word at the pin, the input register adds one port cycle, so the
partition takes 7 to 8 core cycles.

Throughput
----------

The classifier reads one word per ``clk_core`` cycle, twice the MAC word rate. It stops for one cycle
at word 3 of a command IU, for the second last beat of a data frame, and while ``cmd_`` or ``wrd_`` holds
a beat that has not been taken. With ``cmd_ready`` and ``wrd_ready`` at 1 the FIFO does not fill at any
depth from 6 to 12, even with a word offered in every ``clk_mac`` cycle, so ``mac_rx_ready`` stays 1 and
the skid register is not used.
