Interface specification
=======================

Kilgore-TQE is seen from outside at the ports of ``tqe_top``. The partition ``tqe_port`` is placed four
times inside it, and its ports are specified here as well, because the partition is hardened and
verified at its own level. This page gives every port, every beat format and every register, and the
outcome wherever two requests can meet on one address or resource. Numbers that verification needs are
given once, here.

Conventions
-----------

A stream word carries its bytes in wire order from the low lanes up: byte *i* of a word is
``data[8*i+7:8*i]``. Fibre Channel header and IU fields are big-endian, so their first byte is the most
significant. NVMe structures (submission and completion entries) are little-endian, as in the NVMe
specification. A transfer takes place in every cycle in which ``valid`` and ``ready`` are both 1.
Once ``valid`` is 1 it stays 1, with the word unchanged, until the transfer. ``ready`` may change at any
time. Every port is sampled on the rising edge of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Function period
     - Notes
   * - ``clk_core``
     - both
     - 1.111 ns
     - chip PLL
   * - ``clk_p0`` to ``clk_p3``
     - top
     - 2.222 ns
     - one per MAC, asynchronous to every other clock
   * - ``clk_mac``
     - partition
     - 2.222 ns
     - the port's ``clk_pN``
   * - ``clk_reg``
     - top
     - 10 ns
     - board management, asynchronous
   * - ``rst_core_n``, ``rst_p0_n`` to ``rst_p3_n``, ``rst_reg_n``
     - top
     - 
     - active low, asynchronous to every clock
   * - ``rst_core_n``, ``rst_mac_n``
     - partition
     - 
     - active low, asynchronous to every clock

In scan shift mode every clock runs at 10 ns and ``scan_en`` is 1. ``clk_pN`` may stop while port N is
idle, and ``rst_pN_n`` is then asserted, with the clock running, before the port is used again.

Each reset is synchronized into its own domain by two flip-flops and then acts as a synchronous reset.
The two flip-flops carry the asserted level as 1. Until an asserted reset has passed them, at most two
cycles of the domain's clock after power-up, the domain runs on its start state and its outputs are
undefined.
The minimum assertion length of every reset is 160 ns at the top and 36 ns in a partition. This covers
16 cycles of the slowest clock that the reset must reach through a synchronizer (``clk_reg`` at the top,
``clk_mac`` in the partition), which is enough for the two-flop synchronizers on both sides of every
crossing, the flush of each crossing FIFO and the return of every handshake to idle.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pN_rx_data``
     - in
     - 128
     - ``clk_pN``
     - receive word from MAC N
   * - ``pN_rx_sop``, ``pN_rx_eop``
     - in
     - 1
     - ``clk_pN``
     - first and last word of a frame
   * - ``pN_rx_empty``
     - in
     - 4
     - ``clk_pN``
     - unused bytes at the top of the last word (0 on other words)
   * - ``pN_rx_valid``
     - in
     - 1
     - ``clk_pN``
     - word valid
   * - ``pN_rx_ready``
     - out
     - 1
     - ``clk_pN``
     - word accepted
   * - ``pN_tx_data``, ``pN_tx_sop``, ``pN_tx_eop``, ``pN_tx_empty``, ``pN_tx_valid``
     - out
     - 128, 1, 1, 4, 1
     - ``clk_pN``
     - transmit word to MAC N, same format as receive
   * - ``pN_tx_ready``
     - in
     - 1
     - ``clk_pN``
     - transmit word accepted
   * - ``be_sq_data``
     - out
     - 512
     - ``clk_core``
     - submission entry to the back-end
   * - ``be_sq_valid``, ``be_sq_ready``
     - out, in
     - 1
     - ``clk_core``
     - handshake
   * - ``be_cq_data``
     - in
     - 128
     - ``clk_core``
     - completion from the back-end
   * - ``be_cq_valid``, ``be_cq_ready``
     - in, out
     - 1
     - ``clk_core``
     - handshake
   * - ``dma_tdata``
     - out
     - 256
     - ``clk_core``
     - write data to the DMA engine
   * - ``dma_tkeep``
     - out
     - 32
     - ``clk_core``
     - byte enables
   * - ``dma_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a frame
   * - ``dma_tid``
     - out
     - 8
     - ``clk_core``
     - command tag
   * - ``dma_tuser``
     - out
     - 33
     - ``clk_core``
     - ``[31:0]`` relative offset of the beat's byte 0, ``[32]`` error (meaningful with ``dma_tlast``)
   * - ``dma_tvalid``, ``dma_tready``
     - out, in
     - 1
     - ``clk_core``
     - handshake
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - register request and write enable
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address, bits ``[1:0]`` ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - per chain
     - chains 2N and 2N+1 are partition N's ``clk_core`` and ``clk_mac`` chains, chain 8 is the top's
       ``clk_core`` chain and chain 9 its ``clk_reg`` chain

``N`` is 0 to 3.

Partition ports
---------------

The MAC streams have the same format as at the top, with the prefixes ``mac_rx_`` and ``mac_tx_`` and
the clock ``clk_mac``. All other partition ports are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_data``
     - out
     - 128
     - command IU beat, or the single beat of an ABTS
   * - ``cmd_last``
     - out
     - 1
     - last of the five beats of a command IU, and set on the beat of an ABTS
   * - ``cmd_error``
     - out
     - 1
     - with ``cmd_last``: the frame failed its CRC, or a command IU had another length than 124 bytes or
       was cut by a reset or by a ``sop`` before its ``eop``
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1
     - handshake
   * - ``wrd_data``
     - out
     - 128
     - write data, realigned to byte 0
   * - ``wrd_empty``
     - out
     - 4
     - unused bytes at the top of the last beat
   * - ``wrd_first``, ``wrd_last``
     - out
     - 1
     - first and last beat of a frame
   * - ``wrd_error``
     - out
     - 1
     - with ``wrd_last``: the frame failed its CRC, was too long or was cut by a reset
   * - ``wrd_tag``
     - out
     - 8
     - RX_ID ``[7:0]`` of the frame
   * - ``wrd_oxid``
     - out
     - 16
     - OX_ID of the frame
   * - ``wrd_sid``
     - out
     - 24
     - S_ID of the frame
   * - ``wrd_offset``
     - out
     - 32
     - relative offset of the beat's byte 0
   * - ``wrd_valid``, ``wrd_ready``
     - out, in
     - 1
     - handshake
   * - ``txr_data``
     - in
     - 128
     - transmit request beat
   * - ``txr_last``
     - in
     - 1
     - second of the two beats
   * - ``txr_valid``, ``txr_ready``
     - in, out
     - 1
     - handshake
   * - ``cfg_fcid``
     - in
     - 24
     - the port's own N_Port ID, sent as S_ID
   * - ``sts_rx_frame``
     - out
     - 1
     - one-cycle pulse for each received frame
   * - ``sts_crc_error``
     - out
     - 1
     - pulse for each received frame with a bad CRC
   * - ``sts_drop``
     - out
     - 1
     - pulse for each received frame that the classifier drops
   * - ``sts_tx_frame``
     - out
     - 1
     - pulse for each transmit frame, when its last word enters the transmit crossing
   * - ``sts_link_up``
     - out
     - 1
     - 1 while both sides of the partition's crossings are out of reset
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - 
     - chain 0 on ``clk_core``, chain 1 on ``clk_mac``

``wrd_tag``, ``wrd_oxid``, ``wrd_sid`` and ``wrd_offset`` are valid on every beat, and the first three
hold the same value on every beat of a frame. ``wrd_empty`` is 0 except on the last beat.
The status pulses are counted by the top. A receive frame is counted when its ``eop`` word is read on
the core side, so a frame cut by a reset or by a ``sop`` gives no pulse. The partition's own timing,
crossing word formats and the outcome of each malformed frame are given in Partition receive path and
Partition transmit path.

Frames on the MAC streams
-------------------------

A frame on a MAC stream runs from the word with ``sop`` to the word with ``eop`` (both on one word for a
one-word frame). It holds the 24-byte Fibre Channel header, the payload and the 4-byte CRC, without
start- and end-of-frame delimiters. ``empty`` gives the unused bytes at the top of the last word, 0 to 15.
Every frame that a partition sends is a whole number of 4-byte words long, so bits 0 and 1 of
``mac_tx_empty`` are always 0.

.. list-table:: Header fields used
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - R_CTL
   * - 1 to 3
     - D_ID
   * - 4
     - CS_CTL
   * - 5 to 7
     - S_ID
   * - 8
     - TYPE
   * - 9 to 11
     - F_CTL
   * - 12, 13, 14 to 15
     - SEQ_ID, DF_CTL, SEQ_CNT
   * - 16 to 17
     - OX_ID
   * - 18 to 19
     - RX_ID
   * - 20 to 23
     - parameter (relative offset in data frames)

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected, initial value all ones, final
complement) over header and payload, and is sent least significant byte first. A received frame is good
when its CRC field equals the CRC computed over its other bytes.

Receive classification
^^^^^^^^^^^^^^^^^^^^^^

Words before the first ``sop`` and between ``eop`` and the next ``sop`` are discarded. A frame is
classified by its header.

.. list-table::
   :header-rows: 1

   * - R_CTL
     - TYPE
     - Length
     - Class
   * - 0x06
     - 0x28
     - 124 bytes
     - command IU
   * - 0x01
     - 0x28
     - 29 to 2,140 bytes, RX_ID below 256
     - write data
   * - 0x81
     - 0x00
     - 28 bytes
     - ABTS
   * - other
     - 
     - 
     - dropped, counted by ``sts_drop``

A frame that has R_CTL 0x01 and TYPE 0x28 with RX_ID of 256 or more is dropped too. A command IU of
another length is dropped as well, but from 65 bytes on its beats have left before its length is
known, so it ends on ``cmd_`` with ``cmd_error``. An ABTS of another length than 28 bytes is dropped and
counted by ``sts_drop``. The partition does not check the RX_ID of an ABTS. D_ID, CS_CTL and F_CTL are
not checked in any class, nor are SEQ_ID, SEQ_CNT and the parameter field of an ABTS. Every received
frame gives one ``sts_rx_frame`` pulse, and each one with a bad CRC one ``sts_crc_error`` pulse. A data frame longer than 2,140 bytes ends on ``wrd_`` at the 2,140th
byte with ``wrd_error``, and the rest of it is discarded.

Command IU
^^^^^^^^^^

The command IU payload is 96 bytes: the FC-NVMe command IU header, the 64-byte submission entry at
payload bytes 24 to 87, and 8 reserved bytes. The partition sends it on ``cmd_`` as five beats.

.. list-table:: Beat 0, header summary
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - ``[23:0]``
     - S_ID
     - header bytes 5 to 7
   * - ``[39:24]``
     - OX_ID
     - header bytes 16 to 17
   * - ``[46:40]``
     - queue
     - payload byte 15 (connection identifier, low byte), bits ``[6:0]``
   * - ``[47]``
     - 0
     - 
   * - ``[63:48]``
     - command identifier
     - submission entry bytes 2 to 3
   * - ``[95:64]``
     - data length in bytes
     - payload bytes 20 to 23
   * - ``[96]``
     - write
     - payload byte 5, bit 0
   * - ``[97]``
     - read
     - payload byte 5, bit 1
   * - ``[105:98]``
     - opcode
     - submission entry byte 0
   * - ``[107:106]``
     - fuse
     - submission entry byte 1, bits ``[1:0]``
   * - ``[127:108]``
     - 0
     - 

Beats 1 to 4 carry submission-entry bytes 0 to 15, 16 to 31, 32 to 47 and 48 to 63, byte *i* of each
quarter in lane *i*. In the frame these are words 3 to 6, so no shift is needed. Beat 4 has ``cmd_last``,
and ``cmd_error`` is 1 there if the frame's CRC was bad.

ABTS
^^^^

An ABTS (abort sequence, basic link service) has no payload, so it is the 24-byte header and the CRC,
two words on the MAC stream. The partition sends it on ``cmd_`` as one beat with ``cmd_last`` 1, once
its last word and with it the CRC result are known. ``cmd_error`` is 1 if its CRC was bad. An ABTS cut by
a reset or by a ``sop`` sends nothing.

.. list-table:: Abort beat
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - ``[23:0]``
     - S_ID
     - header bytes 5 to 7
   * - ``[39:24]``
     - OX_ID
     - header bytes 16 to 17
   * - ``[55:40]``
     - RX_ID
     - header bytes 18 to 19
   * - ``[126:56]``
     - 0
     - 
   * - ``[127]``
     - 1, abort marker
     - 

Beat 0 of a command IU has bit 127 at 0 and never carries ``cmd_last``, so a one-beat message on
``cmd_`` is always an ABTS.

Write data
^^^^^^^^^^

The header and CRC are stripped, and payload byte 0 moves to lane 0 of the first beat. A data frame
with an empty payload (28 bytes) carries no data and is dropped by the classifier. ``wrd_offset`` is the header's parameter field plus 16 for
each earlier beat of the frame.

Transmit requests
^^^^^^^^^^^^^^^^^

The top sends a transmit request on ``txr_`` as two beats.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - D_ID (the command's S_ID)
   * - ``[39:24]``
     - OX_ID
   * - ``[55:40]``
     - RX_ID (the tag, 0xFFFF for a rejected command, or the RX_ID of the ABTS for a reply)
   * - ``[56]``
     - kind: 0 transfer-ready or basic link service reply, 1 response
   * - ``[57]``
     - with kind 1, extended response; with kind 0, basic link service reply
   * - ``[58]``
     - with a basic link service reply, 0 for BA_ACC and 1 for BA_RJT
   * - ``[59]``
     - with a BA_RJT, 1 for reason 0x09 with explanation 0x00, and 0 for reason 0x03 with explanation
       0x03
   * - ``[63:60]``
     - 0
   * - ``[95:64]``
     - transfer-ready: relative offset; response: response sequence number; reply: 0
   * - ``[127:96]``
     - transfer-ready: burst length; response: transferred length; reply: 0

Beat 1 carries the 16-byte completion entry of a response, and zero for a transfer-ready or a reply.
The top never sets bit 57 in a transfer-ready request, nor bit 59 without bit 58.

The partition builds one frame from each request. S_ID is ``cfg_fcid`` as it is when the frame's first
word enters the transmit crossing, and CS_CTL, SEQ_ID, DF_CTL,
SEQ_CNT and the parameter field are 0. TYPE is 0x28, and 0x00 for BA_ACC and BA_RJT.

.. list-table::
   :header-rows: 1

   * - Frame
     - R_CTL
     - F_CTL
     - Payload
     - Frame bytes
   * - transfer-ready
     - 0x05
     - 0x890000
     - relative offset (4), burst length (4), 4 zero bytes
     - 40
   * - short response
     - 0x07
     - 0x990000
     - 12 zero bytes
     - 40
   * - extended response
     - 0x07
     - 0x990000
     - status code 0x0000 (2), IU length 0x0008 (2), response sequence number (4), transferred length
       (4), 4 zero bytes, completion entry (16)
     - 60
   * - BA_ACC
     - 0x84
     - 0x990000
     - SEQ_ID validity 0x00, SEQ_ID 0x00, 2 zero bytes, OX_ID (2), RX_ID (2), low SEQ_CNT 0x0000 (2), high
       SEQ_CNT 0xFFFF (2)
     - 40
   * - BA_RJT
     - 0x85
     - 0x990000
     - reserved 0x00, reason code (1), reason explanation (1), vendor unique 0x00
     - 32

A BA_ACC repeats the OX_ID and RX_ID of its header in its payload. A BA_RJT carries one of two reasons,
selected by bit 59 of the request.

.. list-table:: BA_RJT reasons
   :header-rows: 1

   * - Bit 59
     - Reason code
     - Reason explanation
   * - 0
     - 0x03, logical error
     - 0x03, invalid OX_ID-RX_ID combination
   * - 1
     - 0x09, unable to perform command request
     - 0x00, no additional explanation

Frames leave ``mac_tx_`` in request
order, each as consecutive words with ``valid`` held until the last word is taken.

Back-end interface
------------------

``be_sq_data`` carries the 64-byte submission entry as the host sent it, byte *i* in lane *i*, except
that the command identifier (bytes 2 and 3) is replaced by the tag, zero-extended. Entries leave in the
order in which their command IUs were committed.

``be_cq_data`` carries a completion entry in the NVMe layout, with two fields used differently.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - DW0
   * - ``[63:32]``
     - DW1
   * - ``[95:64]``
     - transferred length in bytes, for reads and writes (in place of SQ head and SQ identifier)
   * - ``[103:96]``
     - tag (the command identifier that the back-end received)
   * - ``[111:104]``
     - ignored
   * - ``[112]``
     - ignored (phase)
   * - ``[127:113]``
     - status field

The top fills in SQ head, SQ identifier, phase and the host's command identifier before it sends the
completion entry in a response.

The back-end must complete every entry it takes, including that of an aborted exchange, because a tag
is freed only at its completion. For a write whose tag has been orphaned, the abort closing beat on
``dma_`` ends the command's data with an error, and the back-end completes the command without waiting
for more data.

DMA stream
----------

Each admitted write-data frame leaves on ``dma_`` as beats of up to 32 bytes. Beat *k* of a frame holds
its ``wrd_`` beats 2*k* and 2*k*+1 in lanes 0 to 15 and 16 to 31. ``dma_tkeep`` is all ones except on a
frame's last beat, where it covers the frame's remaining bytes from lane 0 up. ``dma_tid`` is the tag,
``dma_tuser[31:0]`` the relative offset of the beat's byte 0 and ``dma_tuser[32]`` on the last beat is 1
if the frame failed its CRC or was cut. Beats of different tags interleave, and the beats of one tag keep
their order. The DMA engine commits a frame only at a ``dma_tlast`` without the error bit.

A write whose tag is orphaned, by a port reset or by an ABTS, gets exactly one abort closing beat, with
``dma_tkeep`` 0, ``dma_tlast`` 1, ``dma_tuser[31:0]`` 0 and the error bit 1. It tells the DMA engine that
the command's data will not be completed. It can come before the command's entry has left on ``be_sq_``.
After it no beat with that ``dma_tid`` leaves until the tag is committed again. When an ABTS orphans the tag, the closing beat follows the last beat of every frame
of the tag that was admitted before, and such a frame is forwarded to its end with its own error bit, so
a good one is committed before the closing beat. Frames of the tag whose admission comes later are
dropped and counted. The order after a port reset is given in Resets of one domain.

Commands and tags
-----------------

Each port assembles its command IUs in a staging register of its own in the top. A good command IU
(``cmd_error`` 0) is committed at the earliest in the cycle after its last beat reaches the staging
register. The ports' IUs are committed in turn, round robin, at most one every two core cycles.
Committing takes the lowest free tag of 256, writes the tracker row (S_ID, OX_ID,
port, queue, host command identifier, data length, write flag, and an extended-response flag set for a
Fabrics command, opcode 0x7F, or a fused one, fuse not 0), writes the submission entry, and requests a
tail update for the queue. A write with a nonzero data length also queues a transfer-ready request for
its port with offset 0 and burst length equal to the data length. A command IU with ``cmd_error`` 1 is
dropped without a tag or a response.

When a rejected command and a back-end completion wait for the response builder in the same cycle,
they are taken in turn, the completion first after reset. With no free tag the command is rejected: it still counts as an arrival and a completion for its queue,
and an extended response with status Command Interrupted (SCT 0, SC 0x21, DNR 0), DW0 and DW1 zero and
transferred length zero is sent with RX_ID 0xFFFF. The arbiter never waits for a tag. A rejected
command counts as its queue's arrival when the response builder takes it, and no command is committed
while it waits for the builder. A rejected command whose port counts as down before then is dropped,
and counts as neither an arrival nor a completion.

A write-data frame is admitted at its first beat if its tag is in use, was committed on the same port
with the same OX_ID and S_ID, is a write, and is not orphaned. Otherwise the whole frame is dropped and
counted. An admitted frame with ``wrd_error`` marks its tag failed. The back-end may complete a write
before all of its data has arrived. Its later frames are then dropped by this check, or, if one is in
flight at the completion, the tag is held until that frame ends. A port's command IU is committed, and
its ABTS taken, only after every write-data frame that the port received before it has been looked up,
so a frame is never checked against a command or an abort that came after it.

A command IU or an ABTS is dropped without a tag, a response or a reply when its port's link is down
in any cycle from the arrival of its first beat in the staging register until it is committed or taken,
because it came before the port's reset. So is a command whose port's link is down when it would be
committed.
The host reuses an S_ID and OX_ID pair only after the exchange's response, a BA_ACC for the exchange or a
link reset, and sends write data only after a transfer-ready.

A back-end completion whose tag is not in use is dropped and counted. Otherwise the response builder
waits until no port is forwarding a data frame of that tag, so that a failure marked at the frame's end
counts, then reads the tracker row, updates the queue's head, and sends a response unless the tag is
orphaned. The completion entry sent to the host carries the queue number as SQ identifier, the new head
as SQ head, the host's command identifier and the queue's phase. The
status is the back-end's, except that a failed tag with a back-end status of 0 gets Data Transfer Error
(SCT 0, SC 0x04, DNR 0). The response is extended when any of these holds:

- the queue's ratio count plus one is at least its programmed ratio,
- the status, apart from the phase bit, is not 0,
- DW0 or DW1 is not 0,
- the command is a Fabrics or fused command,
- the transferred length differs from the command's data length,
- after the head update the submission queue holds at least ``size - floor(size/10)`` entries.

A completion set aside for a full transmit queue (see Transmit request order) keeps the status decided
at its first read. Its row is read again when it is taken up, and its head update is made then.

A port forwards a data frame from the cycle in which its first beat enters the top's merge until its
last beat is taken on ``dma_``. The tag is freed after the response is queued, once no port is
forwarding a data frame of the tag and the tag's abort closing beat, if it has one, has been taken on
``dma_``. Otherwise a closing beat held back by ``dma_tready`` could reach the DMA engine after the tag
has been committed to a new command. The tag is freed in the cycle after the response is queued, or in
the cycle after the last of those holds ends, and a commit can take it from the cycle after that. A data frame of the tag admitted between the completion and the
free is still forwarded, but no longer changes the response.

Exchange abort
--------------

A host aborts an exchange with an ABTS, which names the exchange by S_ID, OX_ID and RX_ID. The top
answers every abort beat with ``cmd_error`` 0 with one reply on the port that received it, unless the
port counts as down at any time from the top taking the beat until the reply is queued, or
``rst_core_n`` is asserted first. The reply is a BA_ACC
when the top holds the exchange as a write and has ended it, and a BA_RJT otherwise. It carries the
ABTS's S_ID as D_ID and its OX_ID and RX_ID unchanged. An abort beat with ``cmd_error`` 1 is dropped
without a reply, and the host's ABTS timer recovers. An abort makes no pointer-table update and has no
counter of its own. The ABTS is counted by RX_FRAMES, and by CRC_ERRORS or RX_DROPS when the partition
finds it bad, and the reply by TX_FRAMES.

The arbiter takes an abort beat under the same conditions as the last beat of a command IU, and only
once the reply of every earlier abort has been queued or dropped, so the top decides one abort at a time
in the order in which it takes the beats. An abort is undecided from the cycle in which the arbiter takes
its beat until its reply enters its port's request register (Transmit request order) or is dropped.
Since the arbiter takes an ABTS only while that register is empty, a reply that then waits there for a
full transmit queue holds only its own port. While an abort is undecided, the arbiter takes no last
beat of a command IU from any port, so an abort reads the tracker before any command IU taken after it
is committed. The commands of every port can therefore wait as long as an abort does. An ABTS follows
every earlier command IU of its port in the port's receive stream, so each of them has been committed,
rejected or dropped before the abort is decided.

.. list-table:: Abort decision
   :header-rows: 1
   :widths: 40 34 10 16

   * - RX_ID and tracker row
     - Effect
     - Reply
     - BA_RJT reason and explanation
   * - RX_ID 0xFFFF
     - none, the tracker is not read
     - BA_RJT
     - 0x09, 0x00
   * - RX_ID 256 to 0xFFFE
     - none, the tracker is not read
     - BA_RJT
     - 0x03, 0x03
   * - RX_ID below 256, and tag ``RX_ID[7:0]`` is in use, was committed on the receiving port with the
       ABTS's S_ID and OX_ID, is a write and is not orphaned
     - the tag is marked failed and orphaned, and gets one abort closing beat
     - BA_ACC
     - 
   * - the same, with the tag already orphaned
     - none
     - BA_ACC
     - 
   * - the same row, but not a write (a read or a command without data)
     - none, the exchange goes on and its response leaves at its completion
     - BA_RJT
     - 0x09, 0x00
   * - RX_ID below 256 and any other row: tag free, committed on another port, or with another S_ID or
       OX_ID
     - none
     - BA_RJT
     - 0x03, 0x03

A write command with a data length of 0 has the write flag, so it counts as a write here and gets a
BA_ACC and an abort closing beat. A read cannot be stopped by the top, since its data does not pass
through it, so an abort neither fails nor orphans a read, and TAGS_IN_USE does not change.

A tag orphaned by an ABTS is handled as after a port reset. Its submission entry still goes to the
back-end if it has not left yet, since entries are never withdrawn. Its later data frames are dropped at
admission and counted by DATA_DROPS. Its back-end completion updates the queue's head as usual, frees the
tag and sends no response, and TAGS_IN_USE counts the tag until then. When that response would have
been extended, the response sequence number still advances, so the host sees the numbers of that queue
skip one. A transfer-ready of the exchange that is already queued is not withdrawn and leaves before the
reply. The back-end is not told of the abort, and the abort closing beat is the only notice to the DMA
engine. The BA_ACC is sent without waiting for the back-end's completion.

Order of an abort
^^^^^^^^^^^^^^^^^

The tracker serves admission lookups, the response builder, the sweep after a port reset and aborts one
read at a time, so an abort falls either before or after each of them.

- A data frame of the tag whose admission lookup comes before the abort is forwarded whole, and the
  abort closing beat follows its last beat on ``dma_``. A frame whose lookup comes after is dropped.
- An abort does not read the tracker while the response builder holds its tag, which is from the
  builder's read of the tag's completion until the tag is freed. If the abort reads first, the
  completion sends no response and the reply is BA_ACC. If the builder reads first, the response is
  queued and the tag freed before the abort reads, which then finds the tag free or committed to another
  exchange and replies BA_RJT. That BA_RJT leaves the port after the response. A host that aborts an
  exchange while its response is on the way therefore receives either a BA_ACC and no response, or the
  response followed by a BA_RJT, and must accept both. A response that has been queued is never
  withdrawn.
- A completion set aside for a full transmit queue does not hold its tag, since its row is read again
  when it is taken up. An abort that reads meanwhile orphans a write and replies BA_ACC, and the
  completion, taken up in its port's order, makes its head update and sends no response. So an abort on
  a port whose MAC takes no transmit words does not wait for that MAC.
- Between an abort and the sweep of its port, the first to read the tag orphans it, and a write gets
  exactly one abort closing beat.
- Aborts and the sweep share one path for abort closing beats. An abort that orphans a write waits
  until that path is free, which is when the previous closing beat has been placed on ``dma_``, and its
  reply waits with it. An abort with RX_ID below 256 reads the tracker only once no abort closing beat
  waits to be placed on ``dma_``, so its reply, and the commands of every port, can be delayed by
  ``dma_tready``. An abort with RX_ID 256 or more does not wait.

Abort cases
^^^^^^^^^^^

Each row gives the outcome that the testbench checks. ``T`` is the tag of the aborted exchange, on port
``P``, and the exchange is a write unless the row says otherwise. The BA_RJT reasons are those of the
decision table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write committed, its submission entry still in the top (``be_sq_ready`` held low)
     - BA_ACC without waiting for the back-end's completion. The abort closing beat for ``T`` can leave on
       ``dma_`` before the entry leaves on ``be_sq_`` with ``T``. TAGS_IN_USE counts ``T`` until the
       back-end completes it. The completion advances the head, frees ``T`` and sends no response.
   * - Write whose transfer-ready has left, with some frames sent and one between its first and last
       beat on ``dma_`` (``dma_tready`` held low to stretch it)
     - Every frame of ``T`` sent before the ABTS leaves on ``dma_`` whole or is dropped whole and counted
       by DATA_DROPS, and the frames forwarded and dropped add up to the frames sent. The frame on
       ``dma_`` at the abort is forwarded. The abort closing beat follows the last beat of every
       forwarded frame of ``T``, and no beat with ``dma_tid`` ``T`` follows it until ``T`` is committed
       again. BA_ACC, and no response at the completion.
   * - Write already at the back-end
     - BA_ACC without waiting for the back-end's completion, and an abort closing beat. ``T`` stays in
       use until the back-end completes it, and the completion frees ``T`` and sends no response.
   * - Write aborted with ``dma_tready`` held low, so that its closing beat waits, and then completed
       by the back-end
     - TAGS_IN_USE counts ``T`` until the closing beat has been taken. No command is committed with
       ``T`` before that, and no closing beat for ``T`` follows such a commit.
   * - Two writes aborted back to back with ``dma_tready`` held low
     - Exactly one abort closing beat for each tag, and a BA_ACC for each ABTS.
   * - ABTS with RX_ID ``T`` for a read or a command without data in progress
     - BA_RJT with 0x09, 0x00. ``T`` is neither failed nor orphaned, TAGS_IN_USE does not change, and the
       response leaves at the completion.
   * - ABTS arriving while the back-end's completion for ``T`` is being turned into a response
     - Either a BA_ACC and no response, or the response and after it a BA_RJT, as ordered above.
   * - ABTS arriving after the response has been queued or while it leaves ``mac_tx_``
     - The response leaves whole, followed by a BA_RJT.
   * - ABTS waiting on the response builder's hold of ``T``, while the host, having received the
       response, sends a command IU with the same S_ID and OX_ID
     - The new command is committed only after the abort is decided. BA_RJT with 0x03, 0x03, and the
       new command completes normally even if it is given ``T``.
   * - Second ABTS for the same exchange
     - BA_ACC while ``T`` is held, with no second closing beat, and BA_RJT with 0x03, 0x03 once the
       completion has freed ``T``. A second ABTS that arrives before the first is decided waits on
       ``cmd_``.
   * - ABTS naming ``T`` with the OX_ID of ``T``'s exchange but another host's S_ID, or received on
       another port than ``P``
     - BA_RJT with 0x03, 0x03. ``T``'s exchange goes on unchanged.
   * - ABTS with RX_ID 0xFFFF, or with RX_ID 256 to 0xFFFE
     - BA_RJT, with 0x09, 0x00 for 0xFFFF and with 0x03, 0x03 otherwise. No exchange is aborted, and a
       transfer-ready or response of an exchange with that S_ID and OX_ID still leaves.
   * - ABTS for a command rejected for lack of a tag (RX_ID 0xFFFF)
     - BA_RJT with 0x09, 0x00. It and the reject's response leave in either order.
   * - ABTS with a bad CRC
     - No reply. CRC_ERRORS counts it, RX_DROPS does not.
   * - ABTS of another length than 28 bytes
     - No reply. RX_DROPS counts it.
   * - ABTS cut by ``rst_pN_n`` or by a ``sop``
     - No reply, and no count.
   * - ``rst_pN_n`` asserted after the ABTS of a write has been received whole, with its beat on
       ``cmd_`` or in the top, or its reply queued
     - A reply that reaches the queue while port ``P`` counts as down is dropped, and one queued before
       is flushed. A reply queued once the port is up again leaves after the reset, a BA_ACC while
       ``T`` is held orphaned and a BA_RJT once ``T`` has been freed. Either outcome is correct. ``T``
       is orphaned once, by the abort or by the sweep, and gets one abort closing beat.
   * - ABTS after port ``P`` has returned from a reset, naming ``T`` orphaned by the sweep and still
       held
     - For a write, BA_ACC with no closing beat. For a read or a command without data, BA_RJT with
       0x09, 0x00.
   * - ABTS taken by the top, ``rst_pN_n`` pulsed, and a command IU with the same S_ID and OX_ID sent
       on port ``P`` after the reset while the back-end completes ``T``
     - The new command is committed only after the abort is decided, and it completes normally even
       if it is given ``T``.

After sending an ABTS the host sends no further frame of that exchange. A BA_RJT ends nothing at the
target, so after one the host keeps the S_ID and OX_ID pair until the exchange's response or a link
reset. Reason 0x09 tells the host that the target could not abort the exchange, not that it has none.
The top finds an exchange only by its RX_ID, which a host learns from the transfer-ready of a write, and
only a write can be aborted. The ABTS of a write before its transfer-ready carries RX_ID 0xFFFF and is
rejected, as is that of a read or of a command without data, whatever its RX_ID. Such exchanges end only
at their back-end completion or a port reset.

Pointer table
-------------

Each of the 128 queue pairs has a row of tail (10 bits), head (10), phase (1), ratio count (10) and
response sequence number (32), and a configuration entry of size and ratio. Size 0 means 1,024 and ratio
0 means 1.

.. list-table:: Updates
   :header-rows: 1

   * - Request
     - Source
     - Effect
   * - arrival
     - command commit or reject
     - tail advances by one, to 0 after ``size - 1``
   * - completion
     - response builder
     - head advances likewise, phase inverts when head wraps to 0; the response carries the phase as read
       and the new head; if extended, the ratio count clears and the response sequence number advances
       by one and is carried, otherwise the ratio count advances by one
   * - register write
     - register block
     - replaces tail, head and phase, or the sequence number, and clears the ratio count

One request is granted in each core cycle, with arrivals first, then completions, then register
accesses. Every update sees the result of every update granted before it, also on the same queue in
back-to-back cycles. A register read returns the row as left by the updates granted before it. After
``rst_core_n`` the top clears every row in 128 cycles, during which ``cmd_ready`` of every partition and
``be_cq_ready`` are 0. A QUEUE_CFG, QUEUE_PTR or QUEUE_RSN access waits until the clear has ended, so a
write made during it is kept.

Transmit request order
----------------------

Each port has one queue of transmit requests, filled in the order in which commits queue transfer-ready
requests, the response builder queues responses and aborts queue their replies. A reply therefore leaves
after the transfer-ready of every command committed before its abort was decided. Responses, those of
rejected commands included, enter the queue in the order in which their completion updates were
granted, so response sequence numbers leave each port in increasing order. The response builder asks
for the completion update of a response that it will send only when the port's queue has room for it,
and reserves that room. A completion or reject whose port's queue is full, or whose port already has one
set aside, is set aside at the tail of the completion buffer, so the responses of other ports pass it.
While the builder holds a response of a port that has not been queued or dropped, the next completion
or reject of that port waits for it rather than being set aside. A port's responses keep the order in
which their completions and rejects reached the response builder.
Transfer-ready requests and replies reach the queue through a register of their port, which holds one
request until the queue takes it. A place that frees in a full queue goes to the request in the
register before the response builder can reserve it, so a write's transfer-ready always leaves ahead
of its response. The next command IU of that port that needs the register waits, and
so does the next ABTS, which needs it for its reply. The other ports go on. A request in the register is dropped when its port counts as down.

When a partition's ``sts_link_up`` falls, its queue is flushed at once, and while it is 0 every new
request for that port is dropped. A port also counts as down until the top has orphaned every tag it
held. The response of a completion or reject that the top holds for a port is dropped if the port counts
as down in any cycle while it is held, even when the port is up again before the response would be
queued. A ``txr_`` beat offered to a partition whose link goes down may be withdrawn without a transfer,
and the partition discards a request of which it took only the first beat.

Registers
---------

The register port takes an access when ``reg_req`` rises, and raises ``reg_ack`` when the access has
been performed in the core domain, with ``reg_rdata`` valid for reads. The access ends when ``reg_req``
falls, and ``reg_ack`` falls after it. Address and data are held while ``reg_req`` is 1. Unmapped
addresses read as 0, and writes to them are ignored. All counters are 32 bits, wrap, and clear at
``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x54514531
   * - 0x0004
     - TAGS_IN_USE
     - R
     - tags in use, 0 to 256
   * - 0x0008
     - REJECTS
     - R
     - commands rejected for lack of a tag
   * - 0x000C
     - DATA_DROPS
     - R
     - write-data frames dropped by the admission check
   * - 0x0010
     - STRAY_COMPLETIONS
     - R
     - back-end completions dropped for a tag not in use
   * - 0x0100 + 0x20*N
     - PORT_FCID
     - RW
     - ``[23:0]`` port N's N_Port ID, to ``cfg_fcid``; reset 0
   * - 0x0104 + 0x20*N
     - RX_FRAMES
     - R
     - frames received on port N
   * - 0x0108 + 0x20*N
     - CRC_ERRORS
     - R
     - frames with a bad CRC on port N
   * - 0x010C + 0x20*N
     - RX_DROPS
     - R
     - frames dropped by port N's classifier
   * - 0x0110 + 0x20*N
     - TX_FRAMES
     - R
     - frames sent on port N
   * - 0x1000 + 4*Q
     - QUEUE_CFG
     - RW
     - ``[9:0]`` size, ``[25:16]`` ratio; reset 0 and 0
   * - 0x2000 + 8*Q
     - QUEUE_PTR
     - RW
     - ``[9:0]`` tail, ``[19:10]`` head, ``[20]`` phase, ``[30:21]`` ratio count (read only)
   * - 0x2004 + 8*Q
     - QUEUE_RSN
     - RW
     - response sequence number

``Q`` is 0 to 127. Bits outside the fields read as 0, and writes to them are ignored. A QUEUE_PTR
write ignores bits ``[31:21]``. Pointers left at or beyond a newly
written size count on to 1,023 and wrap to 0 without inverting the phase, and the 90% rule is then
undefined, so software writes QUEUE_PTR after changing a queue's size. A QUEUE_CFG write takes effect for every update granted after it reaches the core
domain. A QUEUE_PTR or QUEUE_RSN access is one request of the pointer pipeline, ordered with commands and
completions as above. When a register access and traffic meet on one queue in the same cycle, the order
is free within the priority rule, and both outcomes are correct.

Resets of one domain
--------------------

No port accepts or offers a transfer while the logic behind it is in reset, except that the word held
on ``mac_tx_`` at ``rst_core_n`` stays offered until it is taken (table below). A crossing holds ``ready`` low on
its far side until both of its sides are out of reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_pN_n``
     - Partition N's MAC side resets and its crossings flush. A command IU in flight toward the top ends
       with ``cmd_error``; a write-data frame ends with ``wrd_last`` and ``wrd_error``; the classifier
       then drops words until the next ``sop``. ``sts_link_up`` falls. The top marks every tag in use on
       port N failed and orphaned, sends an abort closing beat to the DMA engine for each such write whose tag
       is still in use when the sweep reads its row, and drops port N's transmit requests, replies to ABTS included. An ABTS cut by the reset sends
       nothing. Every tag of port N is orphaned by a sweep over the tracker rows that
       starts when the top sees ``sts_link_up`` fall and takes up to about 1,000 core cycles.
       While it runs, command commits and aborts of every port wait, so the other ports' receive streams can be held
       for that time; they lose no frame. Orphaned tags are freed at their back-end completions, whose responses are dropped, and the tag of a
       write only once its abort closing beat has been taken on ``dma_``. A write whose completion the
       response builder has taken and dropped before the sweep reads its row, since the port counts as
       down, has its tag freed without a closing beat, as for the first to read the tag in Order of an
       abort. A write whose completion is set aside for a full transmit queue keeps its tag in use, so
       the sweep orphans it and it gets its closing beat. When a frame of an orphaned tag
       was in flight, the DMA engine sees its cut last beat and the abort closing beat in either order,
       and both carry the error bit.
   * - ``rst_core_n``
     - Every core-side unit of the top and the partitions resets: tags free, buffers empty, counters and
       configuration cleared, pointer table cleared after reset. A frame in ``mac_rx_`` is cut and the
       MAC side drops words to the next ``sop``. A frame that has started on ``mac_tx_`` and whose last
       word has not been offered is ended at once: the word on ``mac_tx_`` is held until it is taken and
       is followed, without a gap, by one word with ``eop``, ``empty`` 12 and the inverted CRC of the
       bytes offered, so the far end discards the frame. A frame whose last word has been offered leaves
       whole, and frames not yet started are lost. A register access waits until the core is out of
       reset and then completes. Aborts not yet answered are lost with their replies.
   * - ``rst_reg_n``
     - The register port's own side resets and ``reg_ack`` falls within three ``clk_reg`` cycles. An access already passed to the core
       domain completes there; a write among them may or may not take effect, and either outcome is
       correct.

Throughput and latency
----------------------

Each MAC stream can carry a word in every ``clk_pN`` cycle, and the 64GFC line rate is 89% of that.
With the DMA engine and back-end always ready, every port keeps its ``mac_rx_ready`` high at line rate,
whatever the mix of command IUs and data frames, on all four ports at once, at every accepted
``PORT_FIFO_DEPTH`` from 6 to 12. ABTS frames are not held to this rate: the top decides one abort at a
time, and a BA_ACC is longer than its ABTS, so a port's ``mac_rx_ready`` can fall during a burst of
aborts. A command IU's last word at a MAC pin gives ``be_sq_valid`` within 20 core cycles without
contention.

A port whose MAC takes no transmit words holds only its own responses, which wait in the completion
buffer with the back-end's completions. Each of its rejected commands takes one of the buffer's 256
entries until its response is sent. Once every entry is taken, which needs every tag in use, the
back-end's completions and the rejects that must be set aside wait, and the commands of every port wait
with them until that port's MAC takes words again or its link goes down.
