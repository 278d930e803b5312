package tqe_model_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int TAG_COUNT = 256;
  localparam int QUEUE_COUNT = 128;
  localparam int PORT_COUNT = 4;

  // frame codes
  localparam byte unsigned R_CTL_DATA = 8'h01;
  localparam byte unsigned R_CTL_TRANSFER_READY = 8'h05;
  localparam byte unsigned R_CTL_COMMAND = 8'h06;
  localparam byte unsigned R_CTL_RESPONSE = 8'h07;
  localparam byte unsigned R_CTL_ABTS = 8'h81;
  localparam byte unsigned R_CTL_BA_ACC = 8'h84;
  localparam byte unsigned R_CTL_BA_RJT = 8'h85;
  localparam byte unsigned TYPE_BASIC_LINK = 8'h00;
  localparam byte unsigned TYPE_FC_NVME = 8'h28;
  localparam logic [23:0] F_CTL_COMMAND = 24'h290000;
  localparam logic [23:0] F_CTL_DATA = 24'h080008;
  localparam logic [23:0] F_CTL_TRANSFER_READY = 24'h890000;
  localparam logic [23:0] F_CTL_RESPONSE = 24'h990000;
  localparam logic [23:0] F_CTL_ABTS = 24'h090000;
  localparam logic [23:0] F_CTL_BASIC_REPLY = 24'h990000;

  // frame sizes
  localparam int HEADER_BYTES = 24;
  localparam int COMMAND_FRAME_BYTES = 124;
  localparam int DATA_FRAME_MAX_BYTES = 2140;
  localparam int DATA_PAYLOAD_MAX = DATA_FRAME_MAX_BYTES - HEADER_BYTES - 4;
  localparam int ABTS_FRAME_BYTES = 28;

  // status field values, bits [14:0] of the completion status
  localparam logic [14:0] STATUS_COMMAND_INTERRUPTED = 15'h0021;
  localparam logic [14:0] STATUS_DATA_TRANSFER_ERROR = 15'h0004;
  localparam logic [31:0] ID_VALUE = 32'h54514531;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_TAGS_IN_USE = 16'h0004;
  localparam logic [15:0] REG_REJECTS = 16'h0008;
  localparam logic [15:0] REG_DATA_DROPS = 16'h000C;
  localparam logic [15:0] REG_STRAY_COMPLETIONS = 16'h0010;

  function automatic logic [15:0] reg_port(int port, int offset);
    return 16'(16'h0100 + 32 * port + offset);
  endfunction

  function automatic logic [15:0] reg_queue_cfg(int queue);
    return 16'(16'h1000 + 4 * queue);
  endfunction

  function automatic logic [15:0] reg_queue_ptr(int queue);
    return 16'(16'h2000 + 8 * queue);
  endfunction

  function automatic logic [15:0] reg_queue_rsn(int queue);
    return 16'(16'h2004 + 8 * queue);
  endfunction

  // the simulation time in ns, whatever the time unit of the build
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // pseudo-random numbers, own generator so that a run repeats from its seed
  class tqe_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // crc-32, reflected, table driven
  logic [31:0] crc_table[256];
  bit crc_table_ready;

  function automatic void crc_build();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      crc_table[index] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc32(bytes_t data, int count);
    logic [31:0] state;
    if (!crc_table_ready)
      crc_build();
    state = 32'hFFFFFFFF;
    for (int index = 0; index < count; index++)
      state = (state >> 8) ^ crc_table[(state[7:0] ^ data[index])];
    return ~state;
  endfunction

  // frame builders
  function automatic void put_be(ref bytes_t data, input logic [31:0] value, input int width);
    for (int index = width - 1; index >= 0; index--)
      data.push_back(value[8*index +: 8]);
  endfunction

  function automatic void put_le(ref bytes_t data, input logic [31:0] value, input int width);
    for (int index = 0; index < width; index++)
      data.push_back(value[8*index +: 8]);
  endfunction

  function automatic logic [31:0] get_be(const ref bytes_t data, input int first, input int width);
    logic [31:0] value;
    value = 0;
    for (int index = 0; index < width; index++)
      value = (value << 8) | 32'(data[first + index]);
    return value;
  endfunction

  function automatic logic [31:0] get_le(const ref bytes_t data, input int first, input int width);
    logic [31:0] value;
    value = 0;
    for (int index = width - 1; index >= 0; index--)
      value = (value << 8) | 32'(data[first + index]);
    return value;
  endfunction

  function automatic bytes_t fc_header(byte unsigned r_ctl, logic [23:0] d_id, logic [23:0] s_id,
                                       byte unsigned fc_type, logic [23:0] f_ctl, logic [15:0] ox_id,
                                       logic [15:0] rx_id, logic [31:0] parameter_field);
    bytes_t header;
    header.push_back(r_ctl);
    put_be(header, d_id, 3);
    header.push_back(8'h00);
    put_be(header, s_id, 3);
    header.push_back(fc_type);
    put_be(header, f_ctl, 3);
    header.push_back(8'h00);
    header.push_back(8'h00);
    put_be(header, 16'h0000, 2);
    put_be(header, ox_id, 2);
    put_be(header, rx_id, 2);
    put_be(header, parameter_field, 4);
    return header;
  endfunction

  // appends the crc, least significant byte first; bad flips one crc bit
  function automatic void append_crc(ref bytes_t frame, input bit bad);
    logic [31:0] crc;
    crc = crc32(frame, frame.size());
    if (bad)
      crc = crc ^ 32'h00010000;
    put_le(frame, crc, 4);
  endfunction

  // command IU payload: FC-NVMe CMND IU header, submission entry, 8 reserved bytes
  function automatic bytes_t command_payload(byte unsigned flags, logic [7:0] queue_byte,
                                             logic [55:0] association, logic [31:0] sequence_number,
                                             logic [31:0] length, byte unsigned entry[64]);
    bytes_t payload;
    payload.push_back(8'hFD);
    payload.push_back(8'h28);
    put_be(payload, 16'h0018, 2);
    payload.push_back(8'h00);
    payload.push_back(flags);
    put_be(payload, 16'h0000, 2);
    for (int index = 6; index >= 0; index--)
      payload.push_back(association[8*index +: 8]);
    payload.push_back(queue_byte);
    put_be(payload, sequence_number, 4);
    put_be(payload, length, 4);
    for (int index = 0; index < 64; index++)
      payload.push_back(entry[index]);
    for (int index = 0; index < 8; index++)
      payload.push_back(8'h00);
    return payload;
  endfunction

  function automatic bytes_t build_frame(bytes_t header, bytes_t payload, bit bad_crc);
    bytes_t frame;
    frame = header;
    foreach (payload[index])
      frame.push_back(payload[index]);
    append_crc(frame, bad_crc);
    return frame;
  endfunction

  // BA_ACC or BA_RJT as the partition must build it
  function automatic bytes_t reply_frame(bit accept, logic [23:0] d_id, logic [23:0] s_id, logic [15:0] ox_id,
                                         logic [15:0] rx_id, bit unable = 0);
    bytes_t payload;
    if (accept) begin
      put_be(payload, 32'h00000000, 4);
      put_be(payload, ox_id, 2);
      put_be(payload, rx_id, 2);
      put_be(payload, 32'h0000FFFF, 4);
    end
    else begin
      put_be(payload, unable ? 32'h00090000 : 32'h00030300, 4);
    end
    return build_frame(fc_header(accept ? R_CTL_BA_ACC : R_CTL_BA_RJT, d_id, s_id, TYPE_BASIC_LINK,
                                 F_CTL_BASIC_REPLY, ox_id, rx_id, 0), payload, 0);
  endfunction

  // parsed transmit frame
  class tqe_tx_frame;
    int port;
    bytes_t bytes;
    bit crc_good;
    bit crc_inverted;
    realtime time_ns;
    byte unsigned r_ctl;
    logic [23:0] d_id;
    logic [23:0] s_id;
    byte unsigned fc_type;
    logic [23:0] f_ctl;
    byte unsigned cs_ctl;
    byte unsigned seq_id;
    byte unsigned df_ctl;
    logic [15:0] seq_cnt;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] parameter_field;

    function void parse();
      logic [31:0] computed;
      logic [31:0] field;
      crc_good = 0;
      crc_inverted = 0;
      if (bytes.size() < 28)
        return;
      computed = crc32(bytes, bytes.size() - 4);
      field = get_le(bytes, bytes.size() - 4, 4);
      crc_good = (field == computed);
      crc_inverted = (field == ~computed);
      r_ctl = bytes[0];
      d_id = 24'(get_be(bytes, 1, 3));
      cs_ctl = bytes[4];
      s_id = 24'(get_be(bytes, 5, 3));
      fc_type = bytes[8];
      f_ctl = 24'(get_be(bytes, 9, 3));
      seq_id = bytes[12];
      df_ctl = bytes[13];
      seq_cnt = 16'(get_be(bytes, 14, 2));
      ox_id = 16'(get_be(bytes, 16, 2));
      rx_id = 16'(get_be(bytes, 18, 2));
      parameter_field = get_be(bytes, 20, 4);
    endfunction

    function int payload_byte(int index);
      return bytes[HEADER_BYTES + index];
    endfunction

    function logic [31:0] payload_be(int index, int width);
      return get_be(bytes, HEADER_BYTES + index, width);
    endfunction

    function logic [31:0] payload_le(int index, int width);
      return get_le(bytes, HEADER_BYTES + index, width);
    endfunction

    function string describe();
      return $sformatf("port %0d r_ctl %02h d_id %06h ox_id %04h rx_id %04h %0d bytes", port, r_ctl, d_id,
                       ox_id, rx_id, bytes.size());
    endfunction
  endclass

  typedef class tqe_abort;
  typedef class tqe_tx_expect;

  // one command of the host side, with what the back-end answers
  class tqe_command;
    int serial;
    int port;
    logic [23:0] sid;
    logic [15:0] oxid;
    logic [6:0] queue;
    logic [15:0] cid;
    logic [31:0] length;
    bit write;
    bit read;
    logic [7:0] opcode;
    logic [1:0] fuse;
    byte unsigned entry[64];
    bit bad_crc;
    bytes_t frame;

    // back-end answer
    logic [14:0] cpl_status;
    logic [31:0] cpl_dw0;
    logic [31:0] cpl_dw1;
    logic [31:0] cpl_xfer;
    int cpl_delay;
    bit cpl_hold;
    bit cpl_wait_data;

    // write data plan
    int frame_payload;
    int frames_planned;
    int frames_queued;
    int frames_closed;
    int bad_frame;

    // state
    bit sent;
    bit committed;
    bit rejected;
    bit maybe_reject;
    bit completed;
    bit responded;
    bit dropped;
    bit uncertain;
    int tag;
    bit failed;
    bit orphaned;
    bit stale;
    realtime responded_time;
    bit xrdy_seen;
    int xrdy_tag;
    realtime xrdy_time;
    realtime eop_time;
    realtime sq_time;
    realtime sq_valid_time;
    realtime sq_ready_time;
    bit sq_taken;
    realtime cpl_ready_time;

    // aborts
    tqe_abort aborts_open[$];
    int known_tag;
    // the test has seen the response builder hold the tag with the response it cannot queue
    bit builder_hold;
    bit abort_sent;
    bit aborted;

    function new();
      tag = -1;
      xrdy_tag = -1;
      known_tag = -1;
      bad_frame = -1;
    endfunction

    function bit extended_kind();
      return (opcode == 8'h7F) || (fuse != 0);
    endfunction

    function string describe();
      return $sformatf("command %0d port %0d sid %06h oxid %04h queue %0d tag %0d", serial, port, sid, oxid,
                       queue, tag);
    endfunction
  endclass

  // one write-data frame sent by the host
  class tqe_data_frame;
    int port;
    logic [23:0] sid;
    logic [15:0] oxid;
    logic [15:0] rxid;
    logic [31:0] offset;
    bytes_t payload;
    bit bad_crc;
    bit too_long;
    tqe_command command;
    bit admitted;
    bit cuttable;
    bit maybe_absent;
    bit started;
    int delivered;
    bit done;
    realtime done_time;
  endclass

  class tqe_dma_item;
    bit abort;
    bit optional;
    tqe_data_frame frame;
    int tag;
    tqe_abort owner;
  endclass

  localparam int REPLY_ACCEPT = 0;
  localparam int REPLY_REJECT = 1;
  localparam int REPLY_EITHER = 2;
  // BA_RJT reasons: 0x03 0x03 invalid OX_ID-RX_ID combination, 0x09 0x00 unable to perform
  localparam int REASON_INVALID = 0;
  localparam int REASON_UNABLE = 1;
  localparam int REASON_EITHER = 2;

  // one ABTS of the host side and the reply it may get
  class tqe_abort;
    int serial;
    int port;
    logic [23:0] sid;
    logic [15:0] oxid;
    logic [15:0] rxid;
    byte unsigned fc_type;
    int extra_bytes;
    bit bad_crc;
    tqe_command command;
    int expected;
    int reason;
    bit optional;
    bit decided;
    bit passed;
    bit cut;
    bit dropped;
    bit replied;
    bit accepted;
    bit closes;
    bit closing_seen;
    tqe_abort earlier;
    tqe_tx_expect transfer_readies[$];
    realtime eop_time;
    realtime reply_time;

    function new();
      fc_type = TYPE_BASIC_LINK;
      expected = REPLY_EITHER;
      reason = REASON_EITHER;
    endfunction

    function string describe();
      return $sformatf("ABTS %0d port %0d sid %06h oxid %04h rxid %04h", serial, port, sid, oxid, rxid);
    endfunction
  endclass

  // one frame for a receive driver
  class tqe_rx_item;
    int kind;
    bytes_t bytes;
    tqe_command command;
    tqe_data_frame frame;
    tqe_abort abort;
    int junk_words;
    int cut_words;
    bit cut;
    realtime sop_time;
    realtime eop_time;
  endclass

  localparam int KIND_COMMAND = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_OTHER = 2;
  localparam int KIND_ABTS = 3;

  // an expected transmit frame
  class tqe_tx_expect;
    bit response;
    int port;
    logic [23:0] d_id;
    logic [15:0] oxid;
    logic [15:0] rxid;
    logic [31:0] offset;
    logic [31:0] burst;
    bit extended;
    logic [31:0] rsn;
    logic [31:0] xfer;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [15:0] sqhd;
    logic [15:0] sqid;
    logic [15:0] cid;
    bit phase;
    logic [14:0] status;
    bit optional;
    bit loose;
    bit seen;
    // the kind and sequence number that the other outcome of an update left open by an abort gives
    bit other_valid;
    bit other_extended;
    logic [31:0] other_rsn;
    tqe_command command;

    function string describe();
      if (!response)
        return $sformatf("transfer-ready port %0d d_id %06h oxid %04h rxid %04h burst %0d", port, d_id, oxid, rxid,
                         burst);
      return $sformatf("%s response port %0d d_id %06h oxid %04h rxid %04h rsn %0d head %0d phase %0d status %h",
                       extended ? "extended" : "short", port, d_id, oxid, rxid, rsn, sqhd, phase, status);
    endfunction
  endclass

  // a completion in the response builder's order
  class tqe_completion;
    tqe_command command;
    logic [14:0] status;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] xfer;
    bit reject;
    int arrivals_pending;
  endclass

  // a completion returned by the back-end model
  class tqe_cq_entry;
    logic [7:0] tag;
    logic [14:0] status;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] xfer;
    logic [8:0] ignored;
    tqe_command command;
    bit stray;
  endclass

  // one update of a queue's ratio count and sequence number, kept while an abort may reopen it
  class tqe_update;
    tqe_command command;
    bit register_write;
    bit rsn_written;
    logic [31:0] rsn_value;
    // extended for a reason other than the ratio, extended by the 90% rule or the kind followed, and the
    // 90% rule left open
    bit fixed;
    bit full;
    bit full_open;
    bit extended;
    logic [31:0] rsn;
    tqe_tx_expect expect_item;
  endclass

  // pointer-table state seen by a register read
  class tqe_snapshot;
    realtime time_ns;
    bit tail_only;
    logic [9:0] tail;
    logic [9:0] head;
    bit phase;
    logic [9:0] count;
    logic [31:0] rsn;
  endclass

  class tqe_model;
    int errors;
    int error_prints;
    tqe_random rng;
    real core_period;

    // commands by serial
    tqe_command commands[int];
    int next_serial;
    int oxid_next[PORT_COUNT];

    // tags
    localparam int TAG_FREE = 0;
    localparam int TAG_IN_USE = 1;
    localparam int TAG_RELEASING = 2;
    int tag_state[TAG_COUNT];
    tqe_command tag_command[TAG_COUNT];
    realtime tag_free_at[TAG_COUNT];
    bit tag_strict;
    bit reject_race;
    // a command that may be rejected leaves its queue's pointers unchecked, for runs whose stalled ports
    // hold released tags for long
    bit reject_loose;
    int rsn_step_exact;

    // queues
    int queue_size[QUEUE_COUNT];
    int queue_ratio[QUEUE_COUNT];
    logic [9:0] queue_tail[QUEUE_COUNT];
    logic [9:0] queue_head[QUEUE_COUNT];
    bit queue_phase[QUEUE_COUNT];
    logic [9:0] queue_count[QUEUE_COUNT];
    logic [31:0] queue_rsn[QUEUE_COUNT];
    bit queue_uncertain[QUEUE_COUNT];
    tqe_snapshot queue_history[QUEUE_COUNT][$];
    tqe_update queue_updates[QUEUE_COUNT][$];
    // A write's completion that the model has taken as short may still be turned into an extended update
    // by an ABTS that reads the tag first, and both outcomes stay open until a later response or read
    // tells them apart. The other outcome's ratio count and sequence number are kept here.
    tqe_command fork_command[QUEUE_COUNT];
    logic [9:0] fork_count[QUEUE_COUNT];
    logic [31:0] fork_rsn[QUEUE_COUNT];

    // ports
    logic [23:0] port_fcid[PORT_COUNT];
    logic [23:0] fcid_other[PORT_COUNT];
    realtime fcid_other_until[PORT_COUNT];
    bit link_down[PORT_COUNT];
    realtime port_reset_end[PORT_COUNT];
    realtime port_reset_start[PORT_COUNT];
    tqe_command pending[PORT_COUNT][$];
    tqe_tx_expect xrdy_expect[PORT_COUNT][$];
    tqe_tx_expect rsp_expect[PORT_COUNT][$];
    tqe_tx_frame xrdy_seen[PORT_COUNT][$];
    tqe_tx_frame rsp_seen[PORT_COUNT][$];
    tqe_rx_item rx_queue[PORT_COUNT][$];
    tqe_rx_item rx_data_queue[PORT_COUNT][$];
    int rx_rate[PORT_COUNT];
    int tx_ready_percent[PORT_COUNT];
    bit rx_abandon_on_core_reset[PORT_COUNT];
    bit core_in_reset;
    realtime core_reset_start;
    realtime core_reset_end;
    bit port_in_reset[PORT_COUNT];
    // a frame started on mac_tx_ (sop offered, eop not yet taken), and one that a core reset found there
    bit tx_started[PORT_COUNT];
    bit tx_cut_due[PORT_COUNT];

    // last response sequence number sent per port and queue
    logic [31:0] last_rsn[PORT_COUNT][QUEUE_COUNT];
    bit last_rsn_valid[PORT_COUNT][QUEUE_COUNT];

    // completions and dma
    tqe_completion completions[$];
    tqe_dma_item dma_expect[TAG_COUNT][$];
    int dma_ready_percent;
    int sq_ready_percent;
    // dma_tready falls after the abort closing beat of this tag is taken
    int dma_stop_tag;
    // frames of an earlier exchange that a commit of their tag obliges the top to drop
    tqe_data_frame stale_frames[TAG_COUNT][$];

    // aborts: expected replies per port, exchanges that must send no response, tags closed on dma_
    tqe_abort abort_expect[PORT_COUNT][$];
    tqe_command silenced[PORT_COUNT][$];
    // commands that may have been rejected as a tag was being freed, passed over by a later commit of
    // their port; the reject's response may still come
    tqe_command passed_over[PORT_COUNT][$];
    bit abort_closed[TAG_COUNT];
    tqe_command abort_closed_command[TAG_COUNT];
    realtime sweep_until[PORT_COUNT];
    int next_abort_serial;
    int replies_accept;
    int replies_reject;

    // back-end
    tqe_command backend_waiting[$];
    tqe_cq_entry cq_queue[$];
    bit backend_reorder;
    // each entry's delay runs from the cycle in which the back-end took it, not from its turn
    bit backend_overlap;

    // counters as the registers should show them
    int count_rejects;
    int count_data_drops;
    int count_stray;
    int count_rx_frames[PORT_COUNT];
    int count_crc_errors[PORT_COUNT];
    int count_rx_drops[PORT_COUNT];
    int count_tx_frames[PORT_COUNT];
    bit counters_exact;

    // figures
    int responses_short;
    int responses_extended;
    int transfer_readies;
    int dma_frames;
    int dma_aborts;
    // what a DMA engine learns of each tag on dma_, kept until the tag's completion
    longint dma_tag_bytes[TAG_COUNT];
    bit dma_tag_closed[TAG_COUNT];
    bit backend_waits_dma;
    int dma_cut;
    int tx_cut_frames;
    int commits;
    int rejects_seen;
    int sq_entries;
    realtime latency_max;
    int latency_samples;

    function new(int unsigned seed, real period);
      rng = new(seed);
      core_period = period;
      crc_build();
      for (int port = 0; port < PORT_COUNT; port++) begin
        rx_rate[port] = 100;
        tx_ready_percent[port] = 100;
        oxid_next[port] = 16'h0100 * (port + 1);
      end
      dma_ready_percent = 100;
      sq_ready_percent = 100;
      dma_stop_tag = -1;
      counters_exact = 1;
      tag_strict = 1;
      rsn_step_exact = -1;
      clear_core_state();
      crc_self_check();
    endfunction

    // the check value of the CRC-32 catalogue
    function void crc_self_check();
      bytes_t text;
      for (int index = 0; index < 9; index++)
        text.push_back(8'h31 + 8'(index));
      if (crc32(text, 9) != 32'hCBF43926)
        fail($sformatf("model CRC-32 of \"123456789\" is %h", crc32(text, 9)));
    endfunction

    function void fail(string message);
      errors++;
      if (error_prints < 60) begin
        error_prints++;
        $display("ERROR %0.3f ns: %s", now_ns(), message);
      end
    endfunction

    function void note(string message);
      $display("note %0.3f ns: %s", now_ns(), message);
    endfunction

    // state of the core domain after rst_core_n
    function void clear_core_state();
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (tag_command[tag] != null && tag_state[tag] == TAG_IN_USE)
          tag_command[tag].dropped = 1;
        tag_state[tag] = TAG_FREE;
        tag_command[tag] = null;
        tag_free_at[tag] = 0;
        dma_expect[tag].delete();
        stale_frames[tag].delete();
        abort_closed[tag] = 0;
        abort_closed_command[tag] = null;
        dma_tag_bytes[tag] = 0;
        dma_tag_closed[tag] = 0;
      end
      for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
        queue_size[queue] = 0;
        queue_ratio[queue] = 0;
        queue_tail[queue] = 0;
        queue_head[queue] = 0;
        queue_phase[queue] = 0;
        queue_count[queue] = 0;
        queue_rsn[queue] = 0;
        queue_uncertain[queue] = 0;
        queue_history[queue].delete();
        queue_updates[queue].delete();
        fork_command[queue] = null;
        snapshot(queue, 0);
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        fcid_other[port] = port_fcid[port];
        fcid_other_until[port] = now_ns() + 100.0 * core_period;
        port_fcid[port] = 0;
        foreach (pending[port][index])
          pending[port][index].dropped = 1;
        pending[port].delete();
        xrdy_expect[port].delete();
        rsp_expect[port].delete();
        xrdy_seen[port].delete();
        rsp_seen[port].delete();
        abort_expect[port].delete();
        silenced[port].delete();
        passed_over[port].delete();
        sweep_until[port] = 0;
        count_rx_frames[port] = 0;
        count_crc_errors[port] = 0;
        count_rx_drops[port] = 0;
        count_tx_frames[port] = 0;
        for (int queue = 0; queue < QUEUE_COUNT; queue++)
          last_rsn_valid[port][queue] = 0;
      end
      completions.delete();
      backend_waiting.delete();
      cq_queue.delete();
      count_rejects = 0;
      count_data_drops = 0;
      count_stray = 0;
    endfunction

    // configuration
    function int size_of(int queue);
      return queue_size[queue] == 0 ? 1024 : queue_size[queue];
    endfunction

    function int ratio_of(int queue);
      return queue_ratio[queue] == 0 ? 1 : queue_ratio[queue];
    endfunction

    function void snapshot(int queue, bit tail_only);
      tqe_snapshot entry;
      entry = new();
      entry.time_ns = now_ns();
      entry.tail_only = tail_only;
      entry.tail = queue_tail[queue];
      entry.head = queue_head[queue];
      entry.phase = queue_phase[queue];
      entry.count = queue_count[queue];
      entry.rsn = queue_rsn[queue];
      queue_history[queue].push_back(entry);
      if (queue_history[queue].size() > 64)
        void'(queue_history[queue].pop_front());
    endfunction

    // command construction
    function tqe_command new_command(int port, logic [23:0] sid, int queue, bit write, bit read,
                                     logic [31:0] length);
      tqe_command command;
      command = new();
      command.serial = next_serial++;
      command.port = port;
      command.sid = sid;
      command.oxid = 16'(oxid_next[port]);
      oxid_next[port] = (oxid_next[port] + 1) & 16'hFFFF;
      if (oxid_next[port] == 16'hFFFF)
        oxid_next[port] = 0;
      command.queue = 7'(queue);
      command.cid = 16'(rng.next());
      command.length = length;
      command.write = write;
      command.read = read;
      command.opcode = write ? 8'h01 : (read ? 8'h02 : 8'h00);
      command.fuse = 0;
      command.cpl_status = 0;
      command.cpl_dw0 = 0;
      command.cpl_dw1 = 0;
      command.cpl_xfer = length;
      command.cpl_delay = 4;
      command.cpl_wait_data = write && length != 0;
      command.frame_payload = 2048;
      command.frames_planned = (write && length != 0) ? (int'(length) + 2047) / 2048 : 0;
      commands[command.serial] = command;
      return command;
    endfunction

    // fills the submission entry and the frame; call after the fields are final
    function void finish_command(tqe_command command);
      bytes_t header;
      bytes_t payload;
      byte unsigned flags;
      logic [55:0] association;
      for (int index = 0; index < 64; index++)
        command.entry[index] = 8'(rng.next());
      command.entry[0] = command.opcode;
      command.entry[1] = {command.entry[1][7:6], 4'b0000, command.fuse};
      command.entry[2] = command.cid[7:0];
      command.entry[3] = command.cid[15:8];
      command.entry[40] = command.serial[7:0];
      command.entry[41] = command.serial[15:8];
      command.entry[42] = command.serial[23:16];
      command.entry[43] = 8'hC5;
      flags = {6'b000000, command.read, command.write};
      association = {32'(rng.next()), 24'(rng.next())};
      header = fc_header(R_CTL_COMMAND, port_fcid_for_frames(command.port), command.sid, TYPE_FC_NVME,
                         F_CTL_COMMAND, command.oxid, 16'hFFFF, 0);
      payload = command_payload(flags, {rng.chance(50) ? 1'b1 : 1'b0, command.queue}, association,
                                rng.next(), command.length, command.entry);
      command.frame = build_frame(header, payload, command.bad_crc);
    endfunction

    function logic [23:0] port_fcid_for_frames(int port);
      return port_fcid[port];
    endfunction

    function tqe_data_frame new_data_frame(tqe_command command, int index, int payload_bytes);
      tqe_data_frame frame;
      frame = new();
      frame.port = command.port;
      frame.sid = command.sid;
      frame.oxid = command.oxid;
      frame.rxid = command.xrdy_tag < 0 ? 16'(command.tag) : 16'(command.xrdy_tag);
      frame.offset = 32'(index * command.frame_payload);
      frame.command = command;
      for (int position = 0; position < payload_bytes; position++)
        frame.payload.push_back(8'(rng.next()));
      return frame;
    endfunction

    function tqe_rx_item data_item(tqe_data_frame frame);
      tqe_rx_item item;
      bytes_t header;
      item = new();
      item.kind = KIND_DATA;
      item.frame = frame;
      header = fc_header(R_CTL_DATA, port_fcid[frame.port], frame.sid, TYPE_FC_NVME, F_CTL_DATA, frame.oxid,
                         frame.rxid, frame.offset);
      item.bytes = build_frame(header, frame.payload, frame.bad_crc);
      return item;
    endfunction

    function tqe_rx_item command_item(tqe_command command);
      tqe_rx_item item;
      item = new();
      item.kind = KIND_COMMAND;
      item.command = command;
      item.bytes = command.frame;
      return item;
    endfunction

    function tqe_abort new_abort(int port, logic [23:0] sid, logic [15:0] oxid, logic [15:0] rxid);
      tqe_abort abort;
      abort = new();
      abort.serial = next_abort_serial++;
      abort.port = port;
      abort.sid = sid;
      abort.oxid = oxid;
      abort.rxid = rxid;
      return abort;
    endfunction

    function tqe_rx_item abort_item(tqe_abort abort);
      tqe_rx_item item;
      bytes_t payload;
      item = new();
      item.kind = KIND_ABTS;
      item.abort = abort;
      for (int index = 0; index < abort.extra_bytes; index++)
        payload.push_back(8'(rng.next()));
      item.bytes = build_frame(fc_header(R_CTL_ABTS, port_fcid[abort.port], abort.sid, abort.fc_type, F_CTL_ABTS,
                                         abort.oxid, abort.rxid, 0), payload, abort.bad_crc);
      return item;
    endfunction

    function tqe_rx_item other_item(bytes_t bytes);
      tqe_rx_item item;
      item = new();
      item.kind = KIND_OTHER;
      item.bytes = bytes;
      return item;
    endfunction

    // receive side events from the drivers
    function void rx_sop(int port, tqe_rx_item item);
      item.sop_time = now_ns();
      if (item.kind == KIND_DATA)
        admit_data(port, item.frame);
    endfunction

    function void admit_data(int port, tqe_data_frame frame);
      tqe_command command;
      tqe_dma_item expect_item;
      int tag;
      frame.started = 1;
      refresh_tags();
      if (core_in_reset || port_in_reset[port])
        return;
      if (frame.rxid >= 256 || frame.payload.size() == 0) begin
        if (frame.command != null)
          frame.command.frames_closed++;
        return;
      end
      tag = int'(frame.rxid);
      command = tag_command[tag];
      if (tag_state[tag] == TAG_IN_USE && command != null && command.port == port && command.oxid == frame.oxid &&
          command.sid == frame.sid && command.write && !command.orphaned) begin
        frame.admitted = 1;
        // the abort may read the tag before this frame's lookup
        if (command.aborts_open.size() != 0) begin
          frame.maybe_absent = 1;
          counters_exact = 0;
        end
        expect_item = new();
        expect_item.frame = frame;
        expect_item.tag = tag;
        dma_expect[tag].push_back(expect_item);
      end
      else if (tag_state[tag] == TAG_RELEASING && command != null && command.builder_hold && !command.responded &&
               command.port == port && command.oxid == frame.oxid && command.sid == frame.sid && !command.orphaned)
      begin
        frame.admitted = 1;
        expect_item = new();
        expect_item.frame = frame;
        expect_item.tag = tag;
        dma_expect[tag].push_back(expect_item);
      end
      else if (tag_state[tag] == TAG_RELEASING && command != null && command.port == port &&
               command.oxid == frame.oxid && command.sid == frame.sid) begin
        fail($sformatf("bench sent a data frame for releasing tag %0d", tag));
      end
      else begin
        count_data_drops++;
        if (frame.command != null)
          frame.command.frames_closed++;
      end
    endfunction

    function void rx_eop(int port, tqe_rx_item item);
      item.eop_time = now_ns();
      if (core_in_reset || port_in_reset[port] || item.sop_time < core_reset_end ||
          item.sop_time < port_reset_end[port]) begin
        item.cut = 1;
        if (item.kind == KIND_COMMAND)
          item.command.dropped = 1;
        if (item.kind == KIND_ABTS)
          item.abort.cut = 1;
        return;
      end
      count_rx_frames[port]++;
      if (item.kind == KIND_ABTS) begin
        abts_received(port, item);
        return;
      end
      if (item.kind == KIND_COMMAND) begin
        item.command.sent = 1;
        item.command.eop_time = now_ns();
        if (item.command.bad_crc) begin
          count_crc_errors[port]++;
          item.command.dropped = 1;
        end
        else begin
          command_received(port, item.command);
        end
      end
      else if (item.kind == KIND_DATA) begin
        if (item.frame.bad_crc)
          count_crc_errors[port]++;
        if (item.frame.rxid >= 256 || item.frame.payload.size() == 0)
          count_rx_drops[port]++;
      end
      else begin
        logic [31:0] computed;
        logic [31:0] field;
        computed = crc32(item.bytes, item.bytes.size() - 4);
        field = get_le(item.bytes, item.bytes.size() - 4, 4);
        if (computed != field)
          count_crc_errors[port]++;
        count_rx_drops[port]++;
      end
    endfunction

    // a frame cut by a reset of its port or of the core
    function void rx_cut(int port, tqe_rx_item item);
      item.cut = 1;
      if (item.kind == KIND_COMMAND)
        item.command.dropped = 1;
      if (item.kind == KIND_ABTS)
        item.abort.cut = 1;
      if (item.kind == KIND_DATA && item.frame.admitted) begin
        item.frame.cuttable = 1;
        item.frame.maybe_absent = 1;
      end
    endfunction

    function int tags_available();
      int count;
      count = 0;
      for (int tag = 0; tag < TAG_COUNT; tag++)
        if (tag_state[tag] != TAG_IN_USE)
          count++;
      return count;
    endfunction

    // a releasing tag counts as free once its response has been seen long enough
    function void refresh_tags();
      for (int tag = 0; tag < TAG_COUNT; tag++)
        if (tag_state[tag] == TAG_RELEASING && tag_free_at[tag] <= now_ns())
          tag_state[tag] = TAG_FREE;
    endfunction

    function int tags_in_use();
      int count;
      refresh_tags();
      count = 0;
      for (int tag = 0; tag < TAG_COUNT; tag++)
        if (tag_state[tag] != TAG_FREE)
          count++;
      return count;
    endfunction

    function int pending_count();
      int count;
      count = 0;
      for (int port = 0; port < PORT_COUNT; port++)
        count += pending[port].size();
      return count;
    endfunction

    function void command_received(int port, tqe_command command);
      int available;
      int releasing;
      refresh_tags();
      available = 0;
      releasing = 0;
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (tag_state[tag] == TAG_FREE)
          available++;
        if (tag_state[tag] == TAG_RELEASING)
          releasing++;
      end
      if (available + releasing - pending_count() <= 0 && !reject_race) begin
        command.rejected = 1;
        reject(command);
        return;
      end
      if (available + releasing - pending_count() <= 0)
        queue_uncertain[command.queue] = 1;
      if (available - pending_count() <= 0) begin
        command.maybe_reject = 1;
        if (reject_loose)
          loosen_queue(command.queue);
      end
      pending[port].push_back(command);
      if (command.write && command.length != 0)
        queue_transfer_ready(command);
    endfunction

    // A reject takes its place among the completions when the response builder takes it, also ahead of
    // completions that the bench has already seen leave the back-end, so none of the queue's responses
    // still to come can be judged by its pointers.
    function void loosen_queue(int queue);
      queue_uncertain[queue] = 1;
      for (int port = 0; port < PORT_COUNT; port++)
        foreach (rsp_expect[port][index])
          if (rsp_expect[port][index].command.queue == queue)
            rsp_expect[port][index].loose = 1;
    endfunction

    function void queue_transfer_ready(tqe_command command);
      tqe_tx_expect expect_item;
      expect_item = new();
      expect_item.response = 0;
      expect_item.port = command.port;
      expect_item.d_id = command.sid;
      expect_item.oxid = command.oxid;
      expect_item.rxid = 16'hFFFF;
      expect_item.offset = 0;
      expect_item.burst = command.length;
      expect_item.command = command;
      // a command that may be rejected sends no transfer-ready then
      expect_item.optional = command.uncertain || link_down[command.port] || command.maybe_reject;
      xrdy_expect[command.port].push_back(expect_item);
      match_transfer_ready(command.port);
    endfunction

    function void reject(tqe_command command);
      tqe_completion completion;
      count_rejects++;
      rejects_seen++;
      arrival(command.queue);
      completion = new();
      completion.command = command;
      completion.status = STATUS_COMMAND_INTERRUPTED;
      completion.dw0 = 0;
      completion.dw1 = 0;
      completion.xfer = 0;
      completion.reject = 1;
      completions.push_back(completion);
      process_completions();
    endfunction

    function void arrival(int queue);
      if (queue_tail[queue] == 10'(size_of(queue) - 1))
        queue_tail[queue] = 0;
      else
        queue_tail[queue] = queue_tail[queue] + 1;
      snapshot(queue, 1);
    endfunction

    // an ABTS read whole at its port
    function void abts_received(int port, tqe_rx_item item);
      tqe_abort abort;
      abort = item.abort;
      abort.eop_time = now_ns();
      if (abort.bad_crc)
        count_crc_errors[port]++;
      if (abort.fc_type != TYPE_BASIC_LINK || item.bytes.size() != ABTS_FRAME_BYTES) begin
        count_rx_drops[port]++;
        abort.dropped = 1;
        return;
      end
      if (abort.bad_crc) begin
        abort.dropped = 1;
        return;
      end
      abort.passed = 1;
      abort_decision(port, abort);
      abort_expect[port].push_back(abort);
    endfunction

    // the exchange that an ABTS names, committed or with a tag the host knows
    function tqe_command find_exchange(int port, tqe_abort abort);
      tqe_command command;
      int tag;
      tag = int'(abort.rxid[7:0]);
      refresh_tags();
      command = tag_command[tag];
      if (command != null && tag_state[tag] != TAG_FREE && command.port == port && command.sid == abort.sid &&
          command.oxid == abort.oxid)
        return command;
      foreach (pending[port][index]) begin
        command = pending[port][index];
        if (command.sid == abort.sid && command.oxid == abort.oxid &&
            (command.xrdy_tag == tag || command.known_tag == tag))
          return command;
      end
      return null;
    endfunction

    // the reply an abort must get, as far as the bench can tell at the ABTS's last word
    function void abort_decision(int port, tqe_abort abort);
      tqe_command command;
      tqe_dma_item closing;
      int tag;
      abort.optional = link_down[port] || now_ns() < sweep_until[port];
      foreach (xrdy_expect[port][index])
        if (!xrdy_expect[port][index].optional)
          abort.transfer_readies.push_back(xrdy_expect[port][index]);
      abort.expected = REPLY_REJECT;
      abort.reason = abort.rxid == 16'hFFFF ? REASON_UNABLE : REASON_INVALID;
      if (abort.rxid >= 16'h0100)
        return;
      command = find_exchange(port, abort);
      if (command == null)
        return;
      tag = int'(abort.rxid[7:0]);
      abort.command = command;
      if (command.responded)
        return;
      // a read goes on: BA_RJT, unable while its tag is held, invalid once it is freed
      if (!command.write) begin
        abort.reason = command.completed ? REASON_EITHER : REASON_UNABLE;
        return;
      end
      command.abort_sent = 1;
      if (command.aborts_open.size() != 0) begin
        abort.earlier = command.aborts_open[command.aborts_open.size() - 1];
        abort.expected = REPLY_EITHER;
      end
      else begin
        abort.expected = command.completed ? REPLY_EITHER : REPLY_ACCEPT;
        if (!command.orphaned) begin
          if (command.write) begin
            closing = new();
            closing.abort = 1;
            closing.optional = 1;
            closing.tag = tag;
            closing.owner = abort;
            dma_expect[tag].push_back(closing);
            abort.closes = 1;
          end
          // a frame not yet on dma_ may meet its lookup after the abort and be dropped
          foreach (dma_expect[tag][index])
            if (!dma_expect[tag][index].abort && dma_expect[tag][index].frame.delivered == 0 &&
                !dma_expect[tag][index].frame.maybe_absent) begin
              dma_expect[tag][index].frame.maybe_absent = 1;
              counters_exact = 0;
            end
          // a response not yet seen is dropped if the abort reads the tag first
          foreach (rsp_expect[port][index])
            if (rsp_expect[port][index].command == command) begin
              rsp_expect[port][index].optional = 1;
              rsp_expect[port][index].loose = 1;
            end
          if (command.completed)
            open_fork(command);
        end
      end
      command.aborts_open.push_back(abort);
    endfunction

    // the exchange is aborted: no response, later frames dropped, tag freed at the completion
    function void abort_accepted(tqe_command command);
      int port;
      int tag;
      bit listed;
      port = command.port;
      command.aborted = 1;
      command.failed = 1;
      command.orphaned = 1;
      listed = 0;
      foreach (silenced[port][index])
        if (silenced[port][index] == command)
          listed = 1;
      if (!listed)
        silenced[port].push_back(command);
      for (int index = rsp_expect[port].size() - 1; index >= 0; index--)
        if (rsp_expect[port][index].command == command)
          rsp_expect[port].delete(index);
      tag = command.tag;
      if (tag >= 0 && tag_command[tag] == command && tag_state[tag] == TAG_RELEASING &&
          tag_free_at[tag] > now_ns() + 300.0 * core_period && !closing_pending(tag))
        tag_free_at[tag] = now_ns() + 300.0 * core_period;
    endfunction

    // a closing beat still owed to the tag, apart from one of the command given
    function bit closing_pending(int tag, tqe_command command = null);
      foreach (dma_expect[tag][index])
        if (dma_expect[tag][index].abort && !dma_expect[tag][index].optional &&
            (command == null || dma_expect[tag][index].owner == null ||
             dma_expect[tag][index].owner.command != command))
          return 1;
      return 0;
    endfunction

    function int exchange_tag(tqe_command command);
      if (command.tag >= 0)
        return command.tag;
      if (command.xrdy_tag >= 0)
        return command.xrdy_tag;
      return command.known_tag;
    endfunction

    function bit bytes_same(const ref bytes_t first, const ref bytes_t second);
      if (first.size() != second.size())
        return 0;
      foreach (first[index])
        if (first[index] != second[index])
          return 0;
      return 1;
    endfunction

    function string bytes_text(const ref bytes_t data);
      string text;
      text = "";
      foreach (data[index])
        text = {text, $sformatf("%02h", data[index])};
      return text;
    endfunction

    // a BA_ACC or BA_RJT seen on mac_tx_
    function void tx_reply(tqe_tx_frame frame);
      tqe_abort abort;
      bytes_t expected_bytes;
      bytes_t other_bytes;
      bit accept;
      bit unable;
      int port;
      int found;
      port = frame.port;
      accept = frame.r_ctl == R_CTL_BA_ACC;
      if (accept)
        replies_accept++;
      else
        replies_reject++;
      // a BA_RJT is judged against both reasons here and against the abort's below
      unable = !accept && frame.bytes.size() > 25 && frame.bytes[25] == 8'h09;
      expected_bytes = reply_frame(accept, frame.d_id, port_fcid[port], frame.ox_id, frame.rx_id, unable);
      other_bytes = reply_frame(accept, frame.d_id, fcid_other[port], frame.ox_id, frame.rx_id, unable);
      if (!bytes_same(frame.bytes, expected_bytes) &&
          !(now_ns() < fcid_other_until[port] && bytes_same(frame.bytes, other_bytes)))
        fail($sformatf("%s not as specified: %s is %s, expected %s", accept ? "BA_ACC" : "BA_RJT", frame.describe(),
                       bytes_text(frame.bytes), bytes_text(expected_bytes)));
      found = -1;
      foreach (abort_expect[port][index]) begin
        abort = abort_expect[port][index];
        if (abort.sid == frame.d_id && abort.oxid == frame.ox_id && abort.rxid == frame.rx_id) begin
          found = index;
          break;
        end
        if (!abort.optional)
          break;
      end
      if (found < 0) begin
        if (tx_cut_allowed(port)) begin
          note($sformatf("reply leaving at a reset not matched: %s", frame.describe()));
          return;
        end
        fail($sformatf("reply not expected here: %s%s", frame.describe(), abort_expect[port].size() == 0 ? "" :
                       $sformatf(", expected the reply to %s", abort_expect[port][0].describe())));
        return;
      end
      // replies passed over were dropped with the link
      for (int index = 0; index < found; index++)
        void'(abort_expect[port].pop_front());
      abort = abort_expect[port].pop_front();
      abort.replied = 1;
      abort.reply_time = now_ns();
      foreach (abort.transfer_readies[index])
        foreach (xrdy_expect[port][position])
          if (xrdy_expect[port][position] == abort.transfer_readies[index] &&
              !abort.transfer_readies[index].optional) begin
            fail($sformatf("%s: reply left before the transfer-ready of an earlier command (%s)", abort.describe(),
                           abort.transfer_readies[index].describe()));
            break;
          end
      if (!accept && abort.reason != REASON_EITHER && unable != (abort.reason == REASON_UNABLE))
        fail($sformatf("%s: BA_RJT with reason %s, expected %s", abort.describe(), unable ? "0x09" : "0x03",
                       abort.reason == REASON_UNABLE ? "0x09 0x00" : "0x03 0x03"));
      resolve_abort(abort, accept);
    endfunction

    function void resolve_abort(tqe_abort abort, bit accept);
      tqe_command command;
      int tag;
      abort.decided = 1;
      abort.accepted = accept;
      if (accept && abort.expected == REPLY_REJECT)
        fail($sformatf("%s: BA_ACC, expected BA_RJT%s", abort.describe(),
                       abort.command == null ? "" : $sformatf(" (%s)", abort.command.describe())));
      if (!accept && abort.expected == REPLY_ACCEPT)
        fail($sformatf("%s: BA_RJT, expected BA_ACC for %s", abort.describe(), abort.command.describe()));
      command = abort.command;
      if (command == null)
        return;
      tag = int'(abort.rxid[7:0]);
      foreach (command.aborts_open[index])
        if (command.aborts_open[index] == abort) begin
          command.aborts_open.delete(index);
          break;
        end
      if (accept) begin
        if (command.responded)
          fail($sformatf("%s: BA_ACC after the response of %s", abort.describe(), command.describe()));
        abort_accepted(command);
        if (abort.closes && !abort.closing_seen)
          foreach (dma_expect[tag][index])
            if (dma_expect[tag][index].owner == abort)
              dma_expect[tag][index].optional = 0;
      end
      else begin
        if (abort.closing_seen)
          fail($sformatf("%s: BA_RJT after an abort closing beat for tag %0d", abort.describe(), tag));
        if (abort.closes) begin
          foreach (dma_expect[tag][index])
            if (dma_expect[tag][index].owner == abort) begin
              dma_expect[tag].delete(index);
              break;
            end
          release_after_data(tag);
        end
        if (command.write && !command.orphaned && !command.responded && !abort.optional && !command.uncertain)
          fail($sformatf("%s: BA_RJT before the response of %s", abort.describe(), command.describe()));
        if (fork_command[command.queue] == command)
          settle_fork(int'(command.queue), 0);
      end
      // a later ABTS of the same exchange follows this decision
      foreach (command.aborts_open[index])
        if (command.aborts_open[index].earlier == abort) begin
          if (!accept)
            command.aborts_open[index].expected = REPLY_REJECT;
          else if (!command.completed)
            command.aborts_open[index].expected = REPLY_ACCEPT;
        end
    endfunction

    // an entry taken by the back-end
    function tqe_command sq_entry(logic [511:0] data, realtime valid_time);
      tqe_command command;
      int serial;
      int tag;
      int port;
      sq_entries++;
      if (data[8*43 +: 8] != 8'hC5) begin
        fail($sformatf("submission entry without the bench's mark: %h", data));
        return null;
      end
      serial = int'({data[8*42 +: 8], data[8*41 +: 8], data[8*40 +: 8]});
      if (!commands.exists(serial)) begin
        fail($sformatf("submission entry for unknown command %0d", serial));
        return null;
      end
      command = commands[serial];
      tag = int'(data[23:16]);
      port = command.port;
      for (int index = 0; index < 64; index++) begin
        if (index == 2 || index == 3)
          continue;
        if (data[8*index +: 8] != command.entry[index]) begin
          fail($sformatf("%s: entry byte %0d is %02h, expected %02h", command.describe(), index,
                         data[8*index +: 8], command.entry[index]));
          break;
        end
      end
      if (data[31:24] != 0)
        fail($sformatf("%s: entry byte 3 is %02h, expected 0 above the tag", command.describe(), data[31:24]));
      if (command.committed) begin
        fail($sformatf("%s: entry delivered twice", command.describe()));
        return null;
      end
      if (command.dropped || !command.sent) begin
        fail($sformatf("%s: entry delivered for a command that was cut, bad or lost in a reset",
                       command.describe()));
        return null;
      end
      if (command.rejected) begin
        fail($sformatf("%s: entry delivered for a command expected rejected", command.describe()));
        return null;
      end
      commit(command, tag, valid_time);
      return command;
    endfunction

    function void commit(tqe_command command, int tag, realtime valid_time);
      int position;
      int port;
      port = command.port;
      commits++;
      position = -1;
      foreach (pending[port][index])
        if (pending[port][index] == command) begin
          position = index;
          break;
        end
      if (position < 0) begin
        fail($sformatf("%s: committed but not pending", command.describe()));
      end
      else begin
        for (int index = 0; index < position; index++) begin
          if (!pending[port][0].uncertain && !pending[port][0].maybe_reject)
            fail($sformatf("%s committed before the earlier %s of its port", command.describe(),
                           pending[port][0].describe()));
          pending[port][0].dropped = 1;
          if (pending[port][0].maybe_reject)
            passed_over[port].push_back(pending[port][0]);
          void'(pending[port].pop_front());
        end
        void'(pending[port].pop_front());
      end
      if (tag_state[tag] == TAG_IN_USE)
        fail($sformatf("%s: tag %0d given while still in use by %s", command.describe(), tag,
                       tag_command[tag].describe()));
      foreach (dma_expect[tag][index])
        if (!dma_expect[tag][index].abort && dma_expect[tag][index].frame.delivered > 0) begin
          fail($sformatf("%s: tag %0d given while a data frame with it is still forwarded", command.describe(), tag));
          break;
        end
      if (closing_pending(tag, command))
        fail($sformatf("%s: tag %0d given while its abort closing beat has not been taken on dma_", command.describe(),
                       tag));
      // a closing beat that an earlier exchange of the tag only may have had can no longer come
      for (int index = dma_expect[tag].size() - 1; index >= 0; index--)
        if (dma_expect[tag][index].abort && dma_expect[tag][index].optional &&
            (dma_expect[tag][index].owner == null || dma_expect[tag][index].owner.command != command))
          dma_expect[tag].delete(index);
      // a frame of the earlier exchange that has not reached dma_ is dropped at its lookup, and counted
      for (int index = dma_expect[tag].size() - 1; index >= 0; index--)
        if (!dma_expect[tag][index].abort && dma_expect[tag][index].frame.delivered == 0 &&
            dma_expect[tag][index].frame.command != command) begin
          tqe_data_frame frame;
          frame = dma_expect[tag][index].frame;
          if (!frame.maybe_absent)
            count_data_drops++;
          if (frame.command != null)
            frame.command.frames_closed++;
          frame.done = 1;
          stale_frames[tag].push_back(frame);
          dma_expect[tag].delete(index);
        end
      if (tag_strict)
        for (int lower = 0; lower < tag; lower++)
          if (tag_state[lower] != TAG_IN_USE && tag_free_at[lower] <= command.eop_time) begin
            fail($sformatf("%s: tag %0d given while tag %0d was free", command.describe(), tag, lower));
            break;
          end
      if (command.known_tag >= 0 && command.known_tag != tag)
        fail($sformatf("%s: committed with tag %0d, expected the lowest free tag %0d", command.describe(), tag,
                       command.known_tag));
      if (abort_closed_command[tag] != command) begin
        abort_closed[tag] = 0;
        abort_closed_command[tag] = null;
      end
      foreach (silenced[port][index])
        if (exchange_tag(silenced[port][index]) == tag && silenced[port][index] != command) begin
          silenced[port].delete(index);
          break;
        end
      command.committed = 1;
      command.tag = tag;
      command.sq_time = now_ns();
      command.sq_valid_time = valid_time;
      if (command.xrdy_tag >= 0 && command.xrdy_tag != tag)
        fail($sformatf("%s: transfer-ready carried tag %0d", command.describe(), command.xrdy_tag));
      if (command.maybe_reject && command.uncertain)
        command.uncertain = 1;
      tag_state[tag] = TAG_IN_USE;
      tag_command[tag] = command;
      // committed as its port went down: it may be orphaned, with an abort beat
      if (link_down[port] || command.stale) begin
        command.uncertain = 1;
        command.stale = 1;
        if (command.write) begin
          tqe_dma_item abort_item;
          abort_item = new();
          abort_item.abort = 1;
          abort_item.optional = 1;
          abort_item.tag = tag;
          dma_expect[tag].push_back(abort_item);
        end
      end
      arrival(command.queue);
    endfunction

    // a completion taken from the back-end
    function void cq_accept(tqe_cq_entry entry);
      tqe_completion completion;
      tqe_command command;
      int tag;
      tag = int'(entry.tag);
      command = tag_command[tag];
      if (tag_state[tag] != TAG_IN_USE) begin
        if (tag_state[tag] == TAG_RELEASING)
          fail($sformatf("bench returned a second completion for releasing tag %0d", tag));
        count_stray++;
        return;
      end
      if (entry.command != null && entry.command != command)
        fail($sformatf("back-end completion for tag %0d does not belong to %s", tag, command.describe()));
      command.completed = 1;
      foreach (command.aborts_open[index])
        if (command.aborts_open[index].expected == REPLY_ACCEPT)
          command.aborts_open[index].expected = REPLY_EITHER;
      // a completion that meets the link going down may free the tag before the abort sweep reaches it
      if (command.orphaned && now_ns() < port_reset_start[command.port] + 40.0 * core_period)
        foreach (dma_expect[tag][index])
          if (dma_expect[tag][index].abort)
            dma_expect[tag][index].optional = 1;
      tag_state[tag] = TAG_RELEASING;
      tag_free_at[tag] = 1.0e30;
      if (command.orphaned && !closing_pending(tag))
        tag_free_at[tag] = now_ns() + 300.0 * core_period;
      dma_tag_bytes[tag] = 0;
      dma_tag_closed[tag] = 0;
      completion = new();
      completion.command = command;
      completion.status = entry.status;
      completion.dw0 = entry.dw0;
      completion.dw1 = entry.dw1;
      completion.xfer = entry.xfer;
      completion.arrivals_pending = 0;
      foreach (pending[port])
        foreach (pending[port][index])
          if (pending[port][index].queue == command.queue)
            completion.arrivals_pending++;
      completions.push_back(completion);
      process_completions();
    endfunction

    // pointer update of a completion and the response it asks for
    function void process_completions();
      tqe_completion completion;
      tqe_command command;
      tqe_tx_expect expect_item;
      int queue;
      int size;
      int ratio;
      int threshold;
      logic [9:0] head_next;
      bit phase_read;
      logic [14:0] status;
      bit extended_fixed;
      bit full_low;
      bit full_high;
      bit extended;
      bit other_fixed;
      bit followed;
      int other_step;
      tqe_update update;
      int occupancy;
      logic [9:0] tail_try;
      int port;
      bit loose;
      while (completions.size() > 0) begin
        completion = completions[0];
        command = completion.command;
        queue = command.queue;
        port = command.port;
        size = size_of(queue);
        ratio = ratio_of(queue);
        threshold = size - size / 10;
        head_next = (queue_head[queue] == 10'(size - 1)) ? 10'd0 : queue_head[queue] + 1;
        phase_read = queue_phase[queue];
        status = completion.status;
        if (command.failed && status == 0)
          status = STATUS_DATA_TRANSFER_ERROR;
        other_fixed = status != 0 || completion.dw0 != 0 || completion.dw1 != 0 || command.extended_kind() ||
                      completion.xfer != command.length;
        extended_fixed = (32'(queue_count[queue]) + 1 >= 32'(ratio)) || other_fixed;
        // the tail may still move by the arrivals in flight
        full_low = 0;
        full_high = 0;
        tail_try = queue_tail[queue];
        for (int extra = 0; extra <= completion.arrivals_pending; extra++) begin
          occupancy = (int'(tail_try) - int'(head_next) + size) % size;
          if (occupancy >= threshold)
            full_high = 1;
          else
            full_low = 1;
          tail_try = (tail_try == 10'(size - 1)) ? 10'd0 : tail_try + 1;
        end
        // with an abort undecided the response and its pointer update may go either way
        loose = queue_uncertain[queue] || command.uncertain || command.aborts_open.size() != 0;
        followed = 0;
        if (extended_fixed || !(full_low && full_high)) begin
          extended = extended_fixed || full_high;
        end
        else if (command.orphaned) begin
          extended = 0;
          loose = 1;
        end
        else begin
          tqe_tx_frame seen;
          if (rsp_expect[port].size() != 0 || rsp_seen[port].size() == 0)
            break;
          seen = rsp_seen[port][0];
          extended = seen.bytes.size() == 60;
          followed = 1;
          note($sformatf("%s: the 90%% rule depends on timing here, the response's kind is followed",
                         command.describe()));
        end
        void'(completions.pop_front());

        update = new();
        update.command = command;
        update.fixed = other_fixed;
        update.full = followed ? extended : full_high;
        update.full_open = full_low && full_high && !followed;
        update.extended = extended;
        update.rsn = queue_rsn[queue];

        queue_head[queue] = head_next;
        if (head_next == 0)
          queue_phase[queue] = !queue_phase[queue];
        if ((command.orphaned && !command.aborted) || loose) begin
          queue_uncertain[queue] = 1;
          fork_command[queue] = null;
        end
        else if (extended) begin
          queue_count[queue] = 0;
          queue_rsn[queue] = queue_rsn[queue] + 1;
        end
        else begin
          queue_count[queue] = queue_count[queue] + 1;
        end
        snapshot(queue, 0);
        log_update(queue, update);

        // the other outcome
        other_step = 0;
        if (fork_command[queue] != null) begin
          other_step = fork_step(queue, update);
          if (other_step < 0) begin
            note($sformatf("%s: the 90%% rule is open under the other outcome of %s, queue %0d goes unchecked",
                           command.describe(), fork_command[queue].describe(), queue));
            loosen_queue(queue);
            fork_command[queue] = null;
          end
        end

        if (command.orphaned)
          continue;
        expect_item = new();
        expect_item.response = 1;
        expect_item.port = port;
        expect_item.d_id = command.sid;
        expect_item.oxid = command.oxid;
        expect_item.rxid = completion.reject ? 16'hFFFF : 16'(command.tag);
        expect_item.extended = extended;
        expect_item.rsn = queue_rsn[queue];
        expect_item.xfer = completion.xfer;
        expect_item.dw0 = completion.dw0;
        expect_item.dw1 = completion.dw1;
        expect_item.sqhd = 16'(head_next);
        expect_item.sqid = 16'(queue);
        expect_item.cid = command.cid;
        expect_item.phase = phase_read;
        expect_item.status = status;
        expect_item.command = command;
        expect_item.loose = loose;
        expect_item.optional = command.uncertain || link_down[port] || command.aborts_open.size() != 0;
        update.expect_item = expect_item;
        if (fork_command[queue] != null &&
            (other_step[0] != extended || (extended && fork_rsn[queue] != queue_rsn[queue]))) begin
          expect_item.other_valid = 1;
          expect_item.other_extended = other_step[0];
          expect_item.other_rsn = fork_rsn[queue];
        end
        rsp_expect[port].push_back(expect_item);
        match_response(port);
      end
    endfunction

    function void log_update(int queue, tqe_update update);
      queue_updates[queue].push_back(update);
      if (queue_updates[queue].size() > 64)
        void'(queue_updates[queue].pop_front());
    endfunction

    // one update under the other outcome: 1 extended, 0 short, -1 when the 90% rule decides it by timing
    function int fork_step(int queue, tqe_update update);
      bit fixed;
      if (update.register_write) begin
        fork_count[queue] = 0;
        if (update.rsn_written)
          fork_rsn[queue] = update.rsn_value;
        return 0;
      end
      fixed = update.fixed || 32'(fork_count[queue]) + 1 >= 32'(ratio_of(queue));
      if (!fixed && update.full_open)
        return -1;
      if (fixed || update.full) begin
        fork_count[queue] = 0;
        fork_rsn[queue] = fork_rsn[queue] + 1;
        return 1;
      end
      fork_count[queue] = fork_count[queue] + 1;
      return 0;
    endfunction

    // An ABTS meets a write whose completion the model has already taken as short. If the abort reads the
    // tag first, the completion updates the queue as an extended one without a response, unless it was
    // set aside and read before the abort. The updates of the queue since then are replayed for the
    // extended outcome.
    function void open_fork(tqe_command command);
      tqe_update update;
      tqe_tx_expect differing[$];
      bit kinds[$];
      logic [31:0] numbers[$];
      int queue;
      int first;
      int step;
      queue = command.queue;
      if (queue_uncertain[queue])
        return;
      first = -1;
      for (int index = queue_updates[queue].size() - 1; index >= 0; index--)
        if (queue_updates[queue][index].command == command) begin
          first = index;
          break;
        end
      if (first < 0 || queue_updates[queue][first].extended)
        return;
      if (fork_command[queue] != null) begin
        note($sformatf("%s: a second update of queue %0d left open by an abort, the queue goes unchecked",
                       command.describe(), queue));
        loosen_queue(queue);
        fork_command[queue] = null;
        return;
      end

      fork_count[queue] = 0;
      fork_rsn[queue] = queue_updates[queue][first].rsn + 1;
      for (int index = first + 1; index < queue_updates[queue].size(); index++) begin
        update = queue_updates[queue][index];
        step = fork_step(queue, update);
        if (step < 0) begin
          note($sformatf("%s: the 90%% rule is open under the other outcome, queue %0d goes unchecked",
                         command.describe(), queue));
          loosen_queue(queue);
          return;
        end
        if (update.register_write || update.expect_item == null)
          continue;
        if (step[0] == update.expect_item.extended && (step == 0 || fork_rsn[queue] == update.expect_item.rsn))
          continue;
        // a response already seen as the model expected rules the other outcome out
        if (update.expect_item.seen)
          return;
        differing.push_back(update.expect_item);
        kinds.push_back(step[0]);
        numbers.push_back(fork_rsn[queue]);
      end

      foreach (differing[index]) begin
        differing[index].other_valid = 1;
        differing[index].other_extended = kinds[index];
        differing[index].other_rsn = numbers[index];
      end
      fork_command[queue] = command;
      note($sformatf("%s: an ABTS met its completion, the update of queue %0d may be short or extended",
                     command.describe(), queue));
    endfunction

    // an observation decides the open update; with other set the extended outcome stands
    function void settle_fork(int queue, bit other);
      tqe_tx_expect expect_item;
      if (other) begin
        queue_count[queue] = fork_count[queue];
        queue_rsn[queue] = fork_rsn[queue];
        snapshot(queue, 0);
        queue_updates[queue].delete();
      end
      for (int port = 0; port < PORT_COUNT; port++)
        foreach (rsp_expect[port][index]) begin
          expect_item = rsp_expect[port][index];
          if (expect_item.command.queue != queue || !expect_item.other_valid)
            continue;
          if (other) begin
            expect_item.extended = expect_item.other_extended;
            expect_item.rsn = expect_item.other_rsn;
          end
          expect_item.other_valid = 0;
        end
      if (other)
        note($sformatf("queue %0d: the update of %s was extended", queue, fork_command[queue].describe()));
      else
        note($sformatf("queue %0d: the update of %s was the short one", queue, fork_command[queue].describe()));
      fork_command[queue] = null;
    endfunction

    // transmit side
    function void tx_frame(tqe_tx_frame frame);
      int port;
      bit cut_due;
      port = frame.port;
      frame.parse();
      count_tx_frames[port]++;
      cut_due = tx_cut_due[port];
      tx_cut_due[port] = 0;
      if (!frame.crc_good) begin
        if (frame.crc_inverted && (tx_cut_allowed(port) || cut_due)) begin
          tx_cut_frames++;
          note($sformatf("port %0d transmit frame ended with an inverted CRC after a reset (%0d bytes)", port,
                         frame.bytes.size()));
          return;
        end
        fail($sformatf("transmit frame with a bad CRC: %s", frame.describe()));
        return;
      end
      if (frame.r_ctl == R_CTL_BA_ACC || frame.r_ctl == R_CTL_BA_RJT) begin
        tx_reply(frame);
        return;
      end
      // a whole frame may still leave in the first cycles of a reset
      if ((now_ns() - core_reset_start < 16.0 * core_period || now_ns() - port_reset_start[port] < 16.0 * core_period) &&
          !tx_identity_known(port, frame, frame.r_ctl == R_CTL_RESPONSE)) begin
        note($sformatf("frame leaving at a reset not matched: %s", frame.describe()));
        return;
      end
      if (frame.s_id != port_fcid[port] && !(frame.s_id == fcid_other[port] && now_ns() < fcid_other_until[port]))
        fail($sformatf("transmit frame S_ID %06h, expected the port's %06h: %s", frame.s_id, port_fcid[port],
                       frame.describe()));
      if (frame.fc_type != TYPE_FC_NVME || frame.cs_ctl != 0 || frame.seq_id != 0 || frame.df_ctl != 0 ||
          frame.seq_cnt != 0 || frame.parameter_field != 0)
        fail($sformatf("transmit frame header fields not as specified: %s", frame.describe()));
      if (frame.r_ctl == R_CTL_TRANSFER_READY) begin
        if (frame.bytes.size() != 40 || frame.f_ctl != F_CTL_TRANSFER_READY)
          fail($sformatf("transfer-ready length or F_CTL wrong: %s f_ctl %06h", frame.describe(), frame.f_ctl));
        xrdy_seen[port].push_back(frame);
        transfer_readies++;
        match_transfer_ready(port);
      end
      else if (frame.r_ctl == R_CTL_RESPONSE) begin
        if ((frame.bytes.size() != 40 && frame.bytes.size() != 60) || frame.f_ctl != F_CTL_RESPONSE)
          fail($sformatf("response length or F_CTL wrong: %s f_ctl %06h", frame.describe(), frame.f_ctl));
        if (frame.bytes.size() == 60)
          responses_extended++;
        else
          responses_short++;
        foreach (silenced[port][index])
          if (silenced[port][index].sid == frame.d_id && silenced[port][index].oxid == frame.ox_id &&
              exchange_tag(silenced[port][index]) == int'(frame.rx_id)) begin
            fail($sformatf("response for an exchange that got a BA_ACC: %s", frame.describe()));
            return;
          end
        if (frame.rx_id < TAG_COUNT && stale_exchange(port, frame, tag_command[frame.rx_id])) begin
          fail($sformatf("response of an exchange ended by the port reset leaves after it: %s", frame.describe()));
          return;
        end
        rsp_seen[port].push_back(frame);
        match_response(port);
        process_completions();
      end
      else begin
        fail($sformatf("transmit frame of unknown kind: %s", frame.describe()));
      end

    endfunction

    function bit tx_cut_allowed(int port);
      return (now_ns() - core_reset_start < 80.0 * core_period) ||
             (now_ns() - port_reset_start[port] < 80.0 * core_period);
    endfunction

    function void match_transfer_ready(int port);
      tqe_tx_frame frame;
      tqe_tx_expect expect_item;
      int found;
      while (xrdy_seen[port].size() > 0 && xrdy_expect[port].size() > 0) begin
        frame = xrdy_seen[port][0];
        found = -1;
        foreach (xrdy_expect[port][index]) begin
          expect_item = xrdy_expect[port][index];
          if (expect_item.d_id == frame.d_id && expect_item.oxid == frame.ox_id) begin
            found = index;
            break;
          end
          if (!expect_item.optional)
            break;
        end
        if (found < 0) begin
          if (!tx_identity_known(port, frame, 0))
            break;
          fail($sformatf("transfer-ready out of order: %s, expected %s", frame.describe(),
                         xrdy_expect[port][0].describe()));
          void'(xrdy_seen[port].pop_front());
          continue;
        end
        for (int index = 0; index < found; index++)
          void'(xrdy_expect[port].pop_front());
        expect_item = xrdy_expect[port].pop_front();
        void'(xrdy_seen[port].pop_front());
        check_stale(port, frame, expect_item);
        check_transfer_ready(frame, expect_item);
      end
    endfunction

    // a frame whose exchange the bench knows of but whose expectation is not queued yet waits
    function bit tx_identity_known(int port, tqe_tx_frame frame, bit response);
      tqe_tx_expect list[$];
      list = response ? rsp_expect[port] : xrdy_expect[port];
      foreach (list[index])
        if (list[index].d_id == frame.d_id && list[index].oxid == frame.ox_id)
          return 1;
      return 0;
    endfunction

    function bit stale_exchange(int port, tqe_tx_frame frame, tqe_command command);
      return command != null && command.orphaned && command.stale && command.port == port &&
             command.sid == frame.d_id && command.oxid == frame.ox_id && !port_in_reset[port] &&
             frame.time_ns > port_reset_end[port] && port_reset_end[port] > port_reset_start[port];
    endfunction

    // nothing queued for an exchange that a port reset ended may leave after the reset
    function void check_stale(int port, tqe_tx_frame frame, tqe_tx_expect expect_item);
      if (expect_item.command != null && expect_item.command.stale && !port_in_reset[port] &&
          frame.time_ns > port_reset_end[port] && port_reset_end[port] > port_reset_start[port])
        fail($sformatf("frame of an exchange ended by the port reset leaves after it: %s", frame.describe()));
    endfunction

    function void check_transfer_ready(tqe_tx_frame frame, tqe_tx_expect expect_item);
      tqe_command command;
      command = expect_item.command;
      if (frame.payload_be(0, 4) != expect_item.offset || frame.payload_be(4, 4) != expect_item.burst ||
          frame.payload_be(8, 4) != 0)
        fail($sformatf("transfer-ready payload offset %0d burst %0d, expected %s", frame.payload_be(0, 4),
                       frame.payload_be(4, 4), expect_item.describe()));
      if (frame.rx_id >= 256) begin
        fail($sformatf("transfer-ready RX_ID %04h is no tag: %s", frame.rx_id, expect_item.describe()));
        return;
      end
      command.xrdy_seen = 1;
      command.xrdy_tag = int'(frame.rx_id);
      command.xrdy_time = now_ns();
      if (command.committed && command.tag != int'(frame.rx_id))
        fail($sformatf("%s: transfer-ready carries tag %0d", command.describe(), frame.rx_id));
    endfunction

    function void match_response(int port);
      tqe_tx_frame frame;
      tqe_tx_expect expect_item;
      int found;
      while (rsp_seen[port].size() > 0) begin
        frame = rsp_seen[port][0];
        if (rsp_expect[port].size() == 0) begin
          if (late_reject(port, frame)) begin
            void'(rsp_seen[port].pop_front());
            continue;
          end
          break;
        end
        found = -1;
        foreach (rsp_expect[port][index]) begin
          expect_item = rsp_expect[port][index];
          if (expect_item.d_id == frame.d_id && expect_item.oxid == frame.ox_id &&
              expect_item.rxid == frame.rx_id) begin
            found = index;
            break;
          end
          if (!expect_item.optional)
            break;
        end
        if (found < 0 && late_reject(port, frame)) begin
          void'(rsp_seen[port].pop_front());
          continue;
        end
        if (found < 0) begin
          if (!tx_identity_known(port, frame, 1) && pending_for(port, frame))
            break;
          fail($sformatf("response not expected here: %s, expected %s", frame.describe(),
                         rsp_expect[port][0].describe()));
          void'(rsp_seen[port].pop_front());
          continue;
        end
        for (int index = 0; index < found; index++)
          void'(rsp_expect[port].pop_front());
        expect_item = rsp_expect[port].pop_front();
        void'(rsp_seen[port].pop_front());
        check_stale(port, frame, expect_item);
        check_response(frame, expect_item);
      end
    endfunction

    // a command that met the last tag as it was freed may have been rejected after all
    function bit late_reject(int port, tqe_tx_frame frame);
      tqe_command command;
      if (frame.rx_id != 16'hFFFF)
        return 0;
      command = null;
      foreach (pending[port][index])
        if (pending[port][index].maybe_reject && pending[port][index].sid == frame.d_id &&
            pending[port][index].oxid == frame.ox_id) begin
          command = pending[port][index];
          pending[port].delete(index);
          break;
        end
      if (command == null)
        foreach (passed_over[port][index])
          if (passed_over[port][index].sid == frame.d_id && passed_over[port][index].oxid == frame.ox_id) begin
            command = passed_over[port][index];
            passed_over[port].delete(index);
            break;
          end
      if (command == null)
        return 0;
      command.rejected = 1;
      command.responded = 1;
      command.responded_time = now_ns();
      count_rejects++;
      rejects_seen++;
      if (reject_loose)
        loosen_queue(command.queue);
      else
        queue_uncertain[command.queue] = 1;
      foreach (xrdy_expect[port][position])
        if (xrdy_expect[port][position].command == command) begin
          xrdy_expect[port].delete(position);
          break;
        end
      if (frame.bytes.size() != 60 || frame.payload_le(28, 4) >> 17 != 32'(STATUS_COMMAND_INTERRUPTED))
        fail($sformatf("%s: reject response not as specified", command.describe()));
      else
        check_rsn_order(port, int'(command.queue), frame.payload_be(4, 4));
      note($sformatf("%s was rejected as a tag was being freed", command.describe()));
      return 1;
    endfunction

    // a response for a command whose completion the model has not processed yet
    function bit pending_for(int port, tqe_tx_frame frame);
      foreach (completions[index])
        if (completions[index].command.port == port && completions[index].command.oxid == frame.ox_id)
          return 1;
      return 0;
    endfunction

    // extended responses of one queue leave a port with rising sequence numbers
    function void check_rsn_order(int port, int queue, logic [31:0] rsn);
      logic [31:0] step;
      if (last_rsn_valid[port][queue]) begin
        step = rsn - last_rsn[port][queue];
        if (step == 0 || step[31] || (rsn_step_exact == queue && step != 1))
          fail($sformatf("port %0d queue %0d response sequence number %0d after %0d", port, queue, rsn,
                         last_rsn[port][queue]));
      end
      last_rsn[port][queue] = rsn;
      last_rsn_valid[port][queue] = 1;
    endfunction

    // a write's transfer-ready that has not left although it must
    function bit transfer_ready_owed(tqe_command command);
      foreach (xrdy_expect[command.port][index])
        if (xrdy_expect[command.port][index].command == command && !xrdy_expect[command.port][index].optional)
          return 1;
      return 0;
    endfunction

    function void check_response(tqe_tx_frame frame, tqe_tx_expect expect_item);
      tqe_command command;
      logic [31:0] dword3;
      logic [31:0] dword2;
      bit extended;
      int tag;
      command = expect_item.command;
      command.responded = 1;
      command.responded_time = now_ns();
      expect_item.seen = 1;
      extended = frame.bytes.size() == 60;
      if (extended)
        check_rsn_order(frame.port, int'(command.queue), frame.payload_be(4, 4));
      if (fork_command[command.queue] == command)
        settle_fork(int'(command.queue), 0);
      if (expect_item.other_valid && fork_command[command.queue] != null) begin
        bit as_taken;
        bit as_other;
        as_taken = extended == expect_item.extended && (!extended || frame.payload_be(4, 4) == expect_item.rsn);
        as_other = extended == expect_item.other_extended &&
                   (!extended || frame.payload_be(4, 4) == expect_item.other_rsn);
        if (!as_taken && !as_other)
          fail($sformatf("%s fits neither outcome of %s: expected %s, or %s",
                         extended ? $sformatf("extended response with sequence number %0d", frame.payload_be(4, 4)) :
                         "short response", fork_command[command.queue].describe(), expect_item.describe(),
                         expect_item.other_extended ? $sformatf("extended with rsn %0d", expect_item.other_rsn) :
                         "short"));
        if (as_other && !as_taken) begin
          expect_item.extended = expect_item.other_extended;
          expect_item.rsn = expect_item.other_rsn;
        end
        expect_item.other_valid = 0;
        settle_fork(int'(command.queue), as_other && !as_taken);
        if (!as_taken && !as_other)
          return;
      end
      if (command.tag >= 0 && command.tag < TAG_COUNT && tag_command[command.tag] == command &&
          tag_state[command.tag] == TAG_RELEASING && dma_expect[command.tag].size() == 0)
        tag_free_at[command.tag] = now_ns() + 40.0 * core_period;
      if (transfer_ready_owed(command))
        fail($sformatf("%s: response left before the write's transfer-ready", command.describe()));
      if (expect_item.loose)
        return;
      if (extended != expect_item.extended) begin
        fail($sformatf("%s sent, expected %s", extended ? "extended response" : "short response",
                       expect_item.describe()));
        return;
      end
      if (!extended) begin
        for (int index = 0; index < 12; index++)
          if (frame.payload_byte(index) != 0) begin
            fail($sformatf("short response payload byte %0d is %02h: %s", index, frame.payload_byte(index),
                           expect_item.describe()));
            break;
          end
        return;
      end
      if (frame.payload_be(0, 2) != 0 || frame.payload_be(2, 2) != 8)
        fail($sformatf("extended response status code or IU length wrong: %s", expect_item.describe()));
      if (frame.payload_be(4, 4) != expect_item.rsn)
        fail($sformatf("response sequence number %0d, expected %s", frame.payload_be(4, 4),
                       expect_item.describe()));
      if (frame.payload_be(8, 4) != expect_item.xfer)
        fail($sformatf("transferred length %0d, expected %0d: %s", frame.payload_be(8, 4), expect_item.xfer,
                       expect_item.describe()));
      if (frame.payload_be(12, 4) != 0)
        fail($sformatf("extended response reserved bytes not zero: %s", expect_item.describe()));
      if (frame.payload_le(16, 4) != expect_item.dw0 || frame.payload_le(20, 4) != expect_item.dw1)
        fail($sformatf("completion DW0 %h DW1 %h, expected %h %h: %s", frame.payload_le(16, 4),
                       frame.payload_le(20, 4), expect_item.dw0, expect_item.dw1, expect_item.describe()));
      dword2 = frame.payload_le(24, 4);
      dword3 = frame.payload_le(28, 4);
      if (dword2[15:0] != expect_item.sqhd)
        fail($sformatf("completion SQ head %0d, expected %s", dword2[15:0], expect_item.describe()));
      if (dword2[31:16] != expect_item.sqid)
        fail($sformatf("completion SQ identifier %0d, expected %0d: %s", dword2[31:16], expect_item.sqid,
                       expect_item.describe()));
      if (dword3[15:0] != expect_item.cid)
        fail($sformatf("completion command identifier %04h, expected %04h: %s", dword3[15:0], expect_item.cid,
                       expect_item.describe()));
      if (dword3[16] != expect_item.phase)
        fail($sformatf("completion phase %0d: expected %s", dword3[16], expect_item.describe()));
      if (dword3[31:17] != expect_item.status)
        fail($sformatf("completion status %h: expected %s", dword3[31:17], expect_item.describe()));
    endfunction

    // dma stream
    function void dma_beat(logic [255:0] tdata, logic [31:0] tkeep, bit tlast, int tid, logic [32:0] tuser);
      tqe_dma_item item;
      tqe_data_frame frame;
      int found;
      int fallback;
      int remaining;
      logic [31:0] keep_expected;
      bit error_expected;
      if (tkeep == 0 && tlast && tuser[32])
        dma_tag_closed[tid] = 1;
      else
        dma_tag_bytes[tid] += $countones(tkeep);
      found = -1;
      fallback = -1;
      foreach (dma_expect[tid][index]) begin
        item = dma_expect[tid][index];
        if (item.abort) begin
          // a closing beat that is owed is matched before one that may come
          if (tkeep == 0 && tlast && tuser[32] && item.optional && fallback < 0)
            fallback = index;
          else if (tkeep == 0 && tlast && tuser[32] && !item.optional) begin
            found = index;
            break;
          end
          continue;
        end
        frame = item.frame;
        // A closing beat passes over the frames before it, which the abort branch then judges. A frame
        // that has not started on dma_ leaves at least one byte, so a beat without bytes never ends it.
        if (tkeep == 0 && tlast && tuser[32] && (!frame.cuttable || frame.delivered == 0))
          continue;
        if (tuser[31:0] == frame.offset + 32'(frame.delivered)) begin
          found = index;
          break;
        end
        if (!frame.maybe_absent && !frame.cuttable)
          break;
      end
      if (found < 0 && fallback >= 0)
        found = fallback;
      if (found < 0) begin
        foreach (stale_frames[tid][index])
          if (tuser[31:0] >= stale_frames[tid][index].offset &&
              tuser[31:0] < stale_frames[tid][index].offset + 32'(stale_frames[tid][index].payload.size())) begin
            fail($sformatf("DMA beat for tag %0d offset %0d last %0d error %0d carries a frame of %s%s%s", tid,
                           tuser[31:0], tlast, tuser[32],
                           stale_frames[tid][index].command == null ? "an earlier exchange" :
                           stale_frames[tid][index].command.describe(), " that the top had to drop, the tag being ",
                           tag_command[tid] == null ? "free" : {tag_state[tid] == TAG_IN_USE ? "in use" : "released",
                           " by ", tag_command[tid].describe()}));
            return;
          end
        if (dma_expect[tid].size() == 0)
          fail($sformatf("DMA beat for tag %0d with nothing expected (offset %0d keep %h last %0d error %0d)",
                         tid, tuser[31:0], tkeep, tlast, tuser[32]));
        else
          fail($sformatf("DMA beat for tag %0d offset %0d keep %h last %0d error %0d does not follow %s", tid,
                         tuser[31:0], tkeep, tlast, tuser[32],
                         dma_expect[tid][0].abort ? "an abort beat" :
                         $sformatf("offset %0d of a frame at %0d", dma_expect[tid][0].frame.offset +
                                   dma_expect[tid][0].frame.delivered, dma_expect[tid][0].frame.offset)));
        return;
      end
      item = dma_expect[tid][found];
      // the closing beat of a write aborted with its entry still in the top comes before its commit is seen
      if (abort_closed[tid] && !(item.abort && item.owner != null && item.owner.command != null &&
                                 item.owner.command != abort_closed_command[tid]))
        fail($sformatf("DMA beat for tag %0d after its abort closing beat (offset %0d keep %h last %0d error %0d)", tid,
                       tuser[31:0], tkeep, tlast, tuser[32]));
      if (item.abort) begin
        dma_aborts++;
        if (tid == dma_stop_tag) begin
          dma_ready_percent = 0;
          dma_stop_tag = -1;
        end
        if (tuser[31:0] != 0)
          fail($sformatf("abort closing beat for tag %0d with offset %0d, expected 0", tid, tuser[31:0]));
        if (item.owner != null) begin
          // every frame admitted before the abort has ended; the rest were dropped at their lookup
          for (int index = found - 1; index >= 0; index--)
            if (!dma_expect[tid][index].abort) begin
              frame = dma_expect[tid][index].frame;
              if (frame.delivered > 0)
                fail($sformatf("%s: abort closing beat for tag %0d inside the frame at offset %0d",
                               item.owner.describe(), tid, frame.offset));
              else if (!frame.maybe_absent)
                fail($sformatf("%s: abort closing beat for tag %0d before the frame at offset %0d",
                               item.owner.describe(), tid, frame.offset));
              else
                stale_frames[tid].push_back(frame);
              frame.done = 1;
              dma_expect[tid].delete(index);
              found--;
            end
          item.owner.closing_seen = 1;
          // a closing beat is sent only for an abort that orphaned the write, so its reply is a BA_ACC
          foreach (item.owner.command.aborts_open[index])
            if (item.owner.command.aborts_open[index] == item.owner) begin
              item.owner.command.aborts_open.delete(index);
              break;
            end
          if (item.owner.decided && !item.owner.accepted)
            fail($sformatf("%s: abort closing beat for tag %0d after its BA_RJT", item.owner.describe(), tid));
          abort_closed[tid] = 1;
          abort_closed_command[tid] = item.owner.command;
          abort_accepted(item.owner.command);
        end
        dma_expect[tid].delete(found);
        release_after_data(tid);
        return;
      end
      // frames passed over were lost in a reset
      for (int index = 0; index < found; index++) begin
        if (!dma_expect[tid][0].abort) begin
          dma_expect[tid][0].frame.done = 1;
          dma_expect[tid].delete(0);
        end
      end
      frame = item.frame;
      remaining = frame.payload.size() - frame.delivered;
      keep_expected = remaining >= 32 ? 32'hFFFFFFFF : 32'((64'd1 << remaining) - 1);
      error_expected = frame.bad_crc || frame.too_long;
      if (tlast && tuser[32] && (frame.cuttable || (frame.too_long && remaining > 32))) begin
        // cut frame: its last beat is not judged
        dma_cut++;
        close_frame(tid, frame);
        return;
      end
      if (tkeep != keep_expected) begin
        fail($sformatf("DMA tag %0d offset %0d keep %h, expected %h", tid, tuser[31:0], tkeep, keep_expected));
      end
      for (int lane = 0; lane < 32; lane++)
        if (tkeep[lane] && lane < remaining && tdata[8*lane +: 8] != frame.payload[frame.delivered + lane]) begin
          fail($sformatf("DMA tag %0d offset %0d lane %0d is %02h, expected %02h", tid, tuser[31:0], lane,
                         tdata[8*lane +: 8], frame.payload[frame.delivered + lane]));
          break;
        end
      if (tlast != (remaining <= 32)) begin
        fail($sformatf("DMA tag %0d offset %0d tlast %0d with %0d bytes left", tid, tuser[31:0], tlast,
                       remaining));
        if (tlast) begin
          close_frame(tid, frame);
          return;
        end
      end
      frame.delivered += (remaining >= 32) ? 32 : remaining;
      if (tlast) begin
        if (tuser[32] != error_expected && !(frame.cuttable && tuser[32]))
          fail($sformatf("DMA tag %0d frame at offset %0d error bit %0d, expected %0d", tid, frame.offset,
                         tuser[32], error_expected));
        close_frame(tid, frame);
      end
    endfunction

    // a tag is freed only after the last frame forwarded with it has ended
    function void release_after_data(int tid);
      if (tag_state[tid] != TAG_RELEASING || tag_command[tid] == null || dma_expect[tid].size() != 0)
        return;
      if (tag_command[tid].responded)
        tag_free_at[tid] = now_ns() + 40.0 * core_period;
      else if (tag_command[tid].orphaned && tag_free_at[tid] > 1.0e29)
        tag_free_at[tid] = now_ns() + 300.0 * core_period;
    endfunction

    function void close_frame(int tid, tqe_data_frame frame);
      foreach (dma_expect[tid][index])
        if (!dma_expect[tid][index].abort && dma_expect[tid][index].frame == frame) begin
          dma_expect[tid].delete(index);
          break;
        end
      frame.done = 1;
      frame.done_time = now_ns();
      dma_frames++;
      release_after_data(tid);
      if (frame.command != null) begin
        frame.command.frames_closed++;
        if (frame.bad_crc || frame.too_long)
          frame.command.failed = 1;
      end
    endfunction

    // resets
    function void port_reset_begin(int port);
      port_in_reset[port] = 1;
      tx_cut_due[port] = 0;
      port_reset_start[port] = now_ns();
      link_down[port] = 1;
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        tqe_command command;
        command = tag_command[tag];
        if (tag_state[tag] == TAG_IN_USE && command != null && command.port == port) begin
          bit closing_owned;
          command.failed = 1;
          command.orphaned = 1;
          command.stale = 1;
          closing_owned = 0;
          foreach (dma_expect[tag][index])
            if (!dma_expect[tag][index].abort) begin
              dma_expect[tag][index].frame.cuttable = 1;
              dma_expect[tag][index].frame.maybe_absent = 1;
            end
            else if (dma_expect[tag][index].owner != null) begin
              // the abort or the sweep, whichever reads the tag first, gives the one closing beat
              dma_expect[tag][index].owner = null;
              dma_expect[tag][index].optional = 0;
              closing_owned = 1;
            end
          if (command.write && !command.aborted && !closing_owned) begin
            tqe_dma_item abort_item;
            abort_item = new();
            abort_item.abort = 1;
            abort_item.tag = tag;
            dma_expect[tag].push_back(abort_item);
          end
        end
      end
      // a completed write whose tag is not free yet may still get its abort beat
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        tqe_command command;
        command = tag_command[tag];
        if (tag_state[tag] == TAG_RELEASING && tag_free_at[tag] > now_ns() && command != null &&
            command.port == port && command.write) begin
          tqe_dma_item abort_item;
          abort_item = new();
          abort_item.abort = 1;
          abort_item.optional = 1;
          abort_item.tag = tag;
          dma_expect[tag].push_back(abort_item);
        end
      end
      foreach (pending[port][index]) begin
        pending[port][index].uncertain = 1;
        pending[port][index].stale = 1;
      end
      foreach (xrdy_expect[port][index]) begin
        xrdy_expect[port][index].optional = 1;
        xrdy_expect[port][index].command.stale = 1;
      end
      foreach (rsp_expect[port][index]) begin
        rsp_expect[port][index].optional = 1;
        rsp_expect[port][index].command.stale = 1;
      end
      foreach (completions[index])
        if (completions[index].command.port == port)
          completions[index].command.uncertain = 1;
      // replies not yet seen may be flushed, and an abort decided after the sweep finds the tag orphaned
      foreach (abort_expect[port][index]) begin
        abort_expect[port][index].optional = 1;
        if (abort_expect[port][index].command != null) begin
          abort_expect[port][index].expected = REPLY_EITHER;
          abort_expect[port][index].reason = REASON_EITHER;
        end
      end
      counters_exact = 0;
    endfunction

    function void port_reset_end_event(int port);
      port_in_reset[port] = 0;
      port_reset_end[port] = now_ns();
      if (!core_in_reset)
        sweep_until[port] = now_ns() + 100.0 * core_period;
      link_down[port] = 0;
    endfunction

    function void port_link_up(int port);
      link_down[port] = 0;
    endfunction

    function void core_reset_begin();
      core_in_reset = 1;
      core_reset_start = now_ns();
      clear_core_state();
      // the closing word of a started frame leaves whenever the MAC takes the word it holds
      for (int port = 0; port < PORT_COUNT; port++)
        tx_cut_due[port] = tx_started[port];
      for (int port = 0; port < PORT_COUNT; port++)
        link_down[port] = 0;
    endfunction

    function void core_reset_end_event();
      core_in_reset = 0;
      core_reset_end = now_ns();
      for (int tag = 0; tag < TAG_COUNT; tag++)
        tag_free_at[tag] = now_ns();
    endfunction

    // register expectations
    function bit register_expected(logic [15:0] address, output logic [31:0] value);
      int index;
      value = 0;
      address[1:0] = 0;
      if (address == REG_ID) begin
        value = ID_VALUE;
        return 1;
      end
      if (address == REG_TAGS_IN_USE) begin
        value = tags_in_use();
        return 1;
      end
      if (address == REG_REJECTS) begin
        value = count_rejects;
        return 1;
      end
      if (address == REG_DATA_DROPS) begin
        value = count_data_drops;
        return 1;
      end
      if (address == REG_STRAY_COMPLETIONS) begin
        value = count_stray;
        return 1;
      end
      if (address >= 16'h0100 && address < 16'h0180) begin
        index = (int'(address) - 16'h0100) / 32;
        case ((int'(address) - 16'h0100) % 32)
          0: value = 32'(port_fcid[index]);
          4: value = count_rx_frames[index];
          8: value = count_crc_errors[index];
          12: value = count_rx_drops[index];
          16: value = count_tx_frames[index];
          default: value = 0;
        endcase
        return 1;
      end
      if (address >= 16'h1000 && address < 16'h1200) begin
        index = (int'(address) - 16'h1000) / 4;
        value = {6'd0, 10'(queue_ratio[index]), 6'd0, 10'(queue_size[index])};
        return 1;
      end
      if (address >= 16'h2000 && address < 16'h2400) begin
        index = (int'(address) - 16'h2000) / 8;
        if (address[2])
          value = queue_rsn[index];
        else
          value = {1'b0, queue_count[index], queue_phase[index], queue_head[index], queue_tail[index]};
        return !queue_uncertain[index];
      end
      return 1;
    endfunction

    // a read whose value may be any state that the queue passed through in the window
    function void check_read(logic [15:0] address, logic [31:0] value, realtime start_ns, bit window);
      logic [31:0] expected;
      bit exact;
      int queue;
      bit tail_ok;
      bit row_ok;
      exact = register_expected(address, expected);
      if (!exact)
        return;
      // a row read can decide an update left open by an abort
      if (address >= 16'h2000 && address < 16'h2400 && fork_command[(int'(address) - 16'h2000) / 8] != null) begin
        logic [31:0] other;
        queue = (int'(address) - 16'h2000) / 8;
        other = address[2] ? fork_rsn[queue] :
                {1'b0, fork_count[queue], queue_phase[queue], queue_head[queue], queue_tail[queue]};
        if (other != expected) begin
          if (!window && value == other) begin
            settle_fork(queue, 1);
            return;
          end
          if (!window && value == expected)
            settle_fork(queue, 0);
          if (window && value == other)
            return;
        end
      end
      if (!window || address < 16'h2000 || address >= 16'h2400) begin
        if (value != expected)
          fail($sformatf("register %04h read %h, expected %h", address, value, expected));
        return;
      end
      queue = (int'(address) - 16'h2000) / 8;
      tail_ok = 0;
      row_ok = 0;
      foreach (queue_history[queue][index]) begin
        tqe_snapshot entry;
        bit in_window;
        entry = queue_history[queue][index];
        in_window = entry.time_ns >= start_ns - 2000.0 * core_period ||
                    index == queue_history[queue].size() - 1 ||
                    queue_history[queue][index + 1].time_ns >= start_ns - 2000.0 * core_period;
        if (!in_window)
          continue;
        if (address[2]) begin
          if (entry.rsn == value)
            row_ok = 1;
          tail_ok = 1;
        end
        else begin
          if (entry.tail == value[9:0])
            tail_ok = 1;
          if (entry.head == value[19:10] && entry.phase == value[20] && entry.count == value[30:21])
            row_ok = 1;
        end
      end
      if (!tail_ok || !row_ok)
        fail($sformatf("register %04h read %h during traffic, no state of queue %0d in the window matches (now %h)",
                       address, value, queue, expected));
    endfunction

    // frames built while a PORT_FCID write crosses may carry either value
    function void register_write_start(logic [15:0] address, logic [31:0] value);
      int index;
      address[1:0] = 0;
      if (address >= 16'h0100 && address < 16'h0180 && (int'(address) - 16'h0100) % 32 == 0) begin
        index = (int'(address) - 16'h0100) / 32;
        fcid_other[index] = value[23:0];
        fcid_other_until[index] = 1.0e30;
      end
    endfunction

    function void register_written(logic [15:0] address, logic [31:0] value);
      int index;
      tqe_update update;
      address[1:0] = 0;
      if (address >= 16'h0100 && address < 16'h0180 && (int'(address) - 16'h0100) % 32 == 0) begin
        index = (int'(address) - 16'h0100) / 32;
        fcid_other[index] = port_fcid[index];
        fcid_other_until[index] = now_ns() + 100.0 * core_period;
        port_fcid[index] = value[23:0];
      end
      else if (address >= 16'h1000 && address < 16'h1200) begin
        index = (int'(address) - 16'h1000) / 4;
        queue_size[index] = int'(value[9:0]);
        queue_ratio[index] = int'(value[25:16]);
      end
      else if (address >= 16'h2000 && address < 16'h2400) begin
        index = (int'(address) - 16'h2000) / 8;
        update = new();
        update.register_write = 1;
        update.rsn_written = address[2];
        update.rsn_value = value;
        log_update(index, update);
        if (fork_command[index] != null)
          void'(fork_step(index, update));
        if (address[2]) begin
          queue_rsn[index] = value;
          for (int port = 0; port < PORT_COUNT; port++)
            last_rsn_valid[port][index] = 0;
        end
        else begin
          queue_tail[index] = value[9:0];
          queue_head[index] = value[19:10];
          queue_phase[index] = value[20];
          queue_uncertain[index] = 0;
        end
        queue_count[index] = 0;
        snapshot(index, 0);
      end
    endfunction

    // a write cut by a reset of the register side: either value stands
    function void register_maybe_written(logic [15:0] address, logic [31:0] value, logic [31:0] read_back);
      logic [31:0] previous_value;
      void'(register_expected(address, previous_value));
      if (read_back == previous_value)
        return;
      register_written(address, value);
      void'(register_expected(address, previous_value));
      if (read_back != previous_value)
        fail($sformatf("register %04h reads %h after a write cut by a reset, neither old nor %h", address,
                       read_back, value));
    endfunction

    // end of a run: everything that was expected has happened
    function int outstanding(bit report);
      int count;
      count = 0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        foreach (xrdy_expect[port][index])
          if (!xrdy_expect[port][index].optional) begin
            count++;
            if (report)
              fail($sformatf("never sent: %s", xrdy_expect[port][index].describe()));
          end
        foreach (rsp_expect[port][index])
          if (!rsp_expect[port][index].optional) begin
            count++;
            if (report)
              fail($sformatf("never sent: %s", rsp_expect[port][index].describe()));
          end
        foreach (xrdy_seen[port][index]) begin
          count++;
          if (report)
            fail($sformatf("transfer-ready not expected: %s", xrdy_seen[port][index].describe()));
        end
        foreach (rsp_seen[port][index]) begin
          count++;
          if (report)
            fail($sformatf("response not expected: %s", rsp_seen[port][index].describe()));
        end
        foreach (pending[port][index])
          if (!pending[port][index].uncertain && !pending[port][index].maybe_reject) begin
            count++;
            if (report)
              fail($sformatf("never committed: %s", pending[port][index].describe()));
          end
        foreach (abort_expect[port][index])
          if (!abort_expect[port][index].optional) begin
            count++;
            if (report)
              fail($sformatf("never answered: %s", abort_expect[port][index].describe()));
          end
      end
      for (int tag = 0; tag < TAG_COUNT; tag++)
        foreach (dma_expect[tag][index]) begin
          tqe_dma_item item;
          item = dma_expect[tag][index];
          if ((item.abort && !item.optional) || (!item.abort && !item.frame.maybe_absent)) begin
            count++;
            if (report)
              fail($sformatf("DMA never delivered tag %0d %s", tag,
                             item.abort ? "abort beat" : $sformatf("frame at offset %0d", item.frame.offset)));
          end
        end
      if (completions.size() != 0) begin
        count++;
        if (report)
          fail($sformatf("%0d completions still unresolved", completions.size()));
      end
      foreach (backend_waiting[index]) begin
        count++;
        if (report)
          fail($sformatf("back-end still holds %s", backend_waiting[index].describe()));
      end
      if (cq_queue.size() != 0) begin
        count++;
        if (report)
          fail($sformatf("%0d completions not taken by be_cq", cq_queue.size()));
      end
      return count;
    endfunction

    // drops what a reset left uncertain once the traffic has settled
    function void settle();
      for (int tag = 0; tag < TAG_COUNT; tag++)
        if (tag_state[tag] == TAG_RELEASING && tag_free_at[tag] > now_ns())
          tag_free_at[tag] = now_ns();
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int index = xrdy_expect[port].size() - 1; index >= 0; index--)
          if (xrdy_expect[port][index].optional)
            xrdy_expect[port].delete(index);
        for (int index = rsp_expect[port].size() - 1; index >= 0; index--)
          if (rsp_expect[port][index].optional)
            rsp_expect[port].delete(index);
        for (int index = abort_expect[port].size() - 1; index >= 0; index--)
          if (abort_expect[port][index].optional)
            abort_expect[port].delete(index);
        for (int index = pending[port].size() - 1; index >= 0; index--)
          if (pending[port][index].uncertain || pending[port][index].maybe_reject) begin
            pending[port][index].dropped = 1;
            pending[port].delete(index);
          end
      end
      for (int tag = 0; tag < TAG_COUNT; tag++)
        for (int index = dma_expect[tag].size() - 1; index >= 0; index--)
          if (dma_expect[tag][index].abort ? dma_expect[tag][index].optional :
              dma_expect[tag][index].frame.maybe_absent)
            dma_expect[tag].delete(index);
    endfunction
  endclass

  tqe_model model;

endpackage
