diff --git a/rtl/common/tqe_pkg.sv b/rtl/common/tqe_pkg.sv
index b14993f..8963bd6 100644
--- a/rtl/common/tqe_pkg.sv
+++ b/rtl/common/tqe_pkg.sv
@@ -11,6 +11,10 @@ package tqe_pkg;
   localparam logic [7:0] R_CTL_COMMAND = 8'h06;
   localparam logic [7:0] R_CTL_RESPONSE = 8'h07;
   localparam logic [7:0] TYPE_FC_NVME = 8'h28;
+  localparam logic [7:0] R_CTL_ABTS = 8'h81;
+  localparam logic [7:0] R_CTL_BA_ACC = 8'h84;
+  localparam logic [7:0] R_CTL_BA_RJT = 8'h85;
+  localparam logic [7:0] TYPE_BASIC_LINK = 8'h00;
   localparam logic [23:0] F_CTL_TRANSFER_READY = 24'h890000;
   localparam logic [23:0] F_CTL_RESPONSE = 24'h990000;
 
diff --git a/rtl/port/tqe_classifier.sv b/rtl/port/tqe_classifier.sv
index a96b91e..bd62a3c 100644
--- a/rtl/port/tqe_classifier.sv
+++ b/rtl/port/tqe_classifier.sv
@@ -16,6 +16,8 @@ module tqe_classifier (
   output logic [2:0]   cmd_index,
   output logic         cmd_close,
   input  logic         cmd_take,
+  output logic         abts_offer,
+  input  logic         abts_take,
 
   output logic         wrd_offer,
   output logic         wrd_header,
@@ -67,11 +69,16 @@ module tqe_classifier (
   logic [7:0]  frame_type;
   logic        is_command;
   logic        is_data;
+  logic        is_abts;
+  logic        abts_next;
+  logic        abts_word;
+  logic        abts_good;
 
   assign r_ctl = fifo_data[7:0];
   assign frame_type = fifo_data[71:64];
   assign is_command = r_ctl == tqe_pkg::R_CTL_COMMAND && frame_type == tqe_pkg::TYPE_FC_NVME;
   assign is_data = r_ctl == tqe_pkg::R_CTL_DATA && frame_type == tqe_pkg::TYPE_FC_NVME;
+  assign is_abts = r_ctl == tqe_pkg::R_CTL_ABTS && frame_type == tqe_pkg::TYPE_BASIC_LINK;
 
   // frame cut by a reset of the mac side or by a new sop
   assign cut = open && (fifo_peer_down || (fifo_valid && fifo_sop));
@@ -94,6 +101,13 @@ module tqe_classifier (
   assign wrd_header = index == 8'd1;
   assign wrd_limit = index == LIMIT_INDEX;
 
+  // An ABTS runs in the drop class and is passed on at word 1 if that ends it
+  // at 28 bytes. abts_next marks word 1 as the next word, to keep the word
+  // index off the path to the cmd_ beat register's clock gate.
+  assign abts_word = fifo_valid && open && abts_next && !fifo_sop && !fifo_peer_down;
+  assign abts_good = fifo_eop && fifo_empty == 4'd4;
+  assign abts_offer = abts_word && abts_good;
+
   always_comb begin
     pop = 1'b0;
     if (fifo_valid && !cut) begin
@@ -106,7 +120,7 @@ module tqe_classifier (
           CLASS_DATA:
             pop = data_reject ? !wrd_hold : wrd_take;
           default:
-            pop = 1'b1;
+            pop = !abts_offer || abts_take;
         endcase
       end
     end
@@ -146,6 +160,13 @@ module tqe_classifier (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst)
+      abts_next <= 1'b0;
+    else if (pop)
+      abts_next <= start && is_abts && !fifo_eop;
+  end
+
   // header fields
   assign sid_load = pop && start;
   assign oxid_load = pop && (command_word || data_word) && index == 8'd1;
@@ -184,7 +205,7 @@ module tqe_classifier (
       CLASS_DATA:
         dropped = data_reject;
       CLASS_DROP:
-        dropped = 1'b1;
+        dropped = !abts_offer;
       default:
         dropped = 1'b0;
     endcase
diff --git a/rtl/port/tqe_cmd_path.sv b/rtl/port/tqe_cmd_path.sv
index 77930fc..a6133df 100644
--- a/rtl/port/tqe_cmd_path.sv
+++ b/rtl/port/tqe_cmd_path.sv
@@ -7,6 +7,8 @@ module tqe_cmd_path (
   input  logic [2:0]   index,
   input  logic         close,
   output logic         take,
+  input  logic         abts_offer,
+  output logic         abts_take,
   input  logic [127:0] word_data,
   input  logic         word_eop,
   input  logic [3:0]   word_empty,
@@ -43,12 +45,14 @@ module tqe_cmd_path (
   logic         fields_load;
   logic         fields_clk;
   logic         data_clk;
+  logic         load_abts;
 
   logic         write_flag;
   logic         read_flag;
   logic [6:0]   queue;
   logic [31:0]  length;
   logic [127:0] summary;
+  logic [127:0] abts_beat;
 
   assign out_free = !cmd_valid || cmd_ready;
 
@@ -149,6 +153,13 @@ module tqe_cmd_path (
           take = 1'b1;
       endcase
     end
+    else if (abts_offer) begin
+      if (out_free) begin
+        send = 1'b1;
+        send_last = 1'b1;
+        send_error = word_error;
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -209,16 +220,32 @@ module tqe_cmd_path (
     sid
   };
 
+  // ABTS beat: S_ID, OX_ID and RX_ID from word 1, marker in the top bit. An
+  // ABTS never meets a command word or a close, so its load and take skip
+  // their priority and stay short from cmd_ready.
+  assign load_abts = abts_offer && !fill && out_free;
+  assign abts_take = load_abts;
+
+  assign abts_beat = {
+    1'b1,
+    71'd0,
+    word_data[23:16],
+    word_data[31:24],
+    word_data[7:0],
+    word_data[15:8],
+    sid
+  };
+
   // beat register
   tqe_clock_gate u_data_gate (
     .clk     (clk),
-    .enable  (load_summary || load_word),
+    .enable  (load_summary || load_word || load_abts),
     .scan_en (scan_en),
     .gclk    (data_clk)
   );
 
   always_ff @(posedge data_clk) begin
-    cmd_data <= load_summary ? summary : word_data;
+    cmd_data <= load_summary ? summary : abts_offer ? abts_beat : word_data;
   end
 
 endmodule
diff --git a/rtl/port/tqe_port.sv b/rtl/port/tqe_port.sv
index d73aadb..f5d03ff 100644
--- a/rtl/port/tqe_port.sv
+++ b/rtl/port/tqe_port.sv
@@ -85,6 +85,8 @@ module tqe_port #(
   logic [2:0]   cmd_index;
   logic         cmd_close;
   logic         cmd_take;
+  logic         abts_offer;
+  logic         abts_take;
   logic         wrd_offer;
   logic         wrd_header;
   logic         wrd_limit;
@@ -177,6 +179,8 @@ module tqe_port #(
     .cmd_index      (cmd_index),
     .cmd_close      (cmd_close),
     .cmd_take       (cmd_take),
+    .abts_offer     (abts_offer),
+    .abts_take      (abts_take),
     .wrd_offer      (wrd_offer),
     .wrd_header     (wrd_header),
     .wrd_limit      (wrd_limit),
@@ -198,6 +202,8 @@ module tqe_port #(
     .index      (cmd_index),
     .close      (cmd_close),
     .take       (cmd_take),
+    .abts_offer (abts_offer),
+    .abts_take  (abts_take),
     .word_data  (rx_read_data),
     .word_eop   (rx_read_eop),
     .word_empty (rx_read_empty),
diff --git a/rtl/port/tqe_tx_builder.sv b/rtl/port/tqe_tx_builder.sv
index c0da1c5..7b270ee 100644
--- a/rtl/port/tqe_tx_builder.sv
+++ b/rtl/port/tqe_tx_builder.sv
@@ -35,11 +35,15 @@ module tqe_tx_builder
   logic [15:0]  responder;
   logic         response;
   logic         extended;
+  logic         link_service;
+  logic         service_reject;
+  logic         service_refuse;
   logic [31:0]  first_field;
   logic [31:0]  second_field;
   logic [127:0] completion;
 
   logic [7:0]   routing;
+  logic [7:0]   frame_type;
   logic [23:0]  frame_control;
   logic [63:0]  payload_head;
   logic [127:0] word;
@@ -86,6 +90,9 @@ module tqe_tx_builder
     responder <= txr_data[55:40];
     response <= txr_data[56];
     extended <= txr_data[57] && txr_data[56];
+    link_service <= txr_data[57] && !txr_data[56];
+    service_reject <= txr_data[58];
+    service_refuse <= txr_data[59];
     first_field <= txr_data[95:64];
     second_field <= txr_data[127:96];
   end
@@ -102,12 +109,19 @@ module tqe_tx_builder
   end
 
   // frame words
-  assign routing = response ? R_CTL_RESPONSE : R_CTL_TRANSFER_READY;
-  assign frame_control = response ? F_CTL_RESPONSE : F_CTL_TRANSFER_READY;
-
-  // payload bytes 0 to 7: offset and burst, zero, or the IU length and sequence
+  assign routing = link_service ? (service_reject ? R_CTL_BA_RJT : R_CTL_BA_ACC) :
+                   response ? R_CTL_RESPONSE : R_CTL_TRANSFER_READY;
+  assign frame_type = link_service ? TYPE_BASIC_LINK : TYPE_FC_NVME;
+  assign frame_control = (response || link_service) ? F_CTL_RESPONSE : F_CTL_TRANSFER_READY;
+
+  // payload bytes 0 to 7: offset and burst, zero, or the IU length and sequence;
+  // BA_ACC gives OX_ID and RX_ID, BA_RJT its reason, unable to perform (0x09,
+  // 0x00) or logical error with invalid OX_ID-RX_ID combination (0x03, 0x03)
   always_comb begin
-    if (!response)
+    if (link_service)
+      payload_head = service_reject ? (service_refuse ? 64'h00000000_00000900 : 64'h00000000_00030300) :
+                     {responder[7:0], responder[15:8], originator[7:0], originator[15:8], 32'd0};
+    else if (!response)
       payload_head = {byte_swap(second_field), byte_swap(first_field)};
     else if (extended)
       payload_head = {byte_swap(first_field), 32'h08000000};
@@ -118,21 +132,21 @@ module tqe_tx_builder
   always_comb begin
     case (word_index)
       2'd0:
-        word = {32'd0, frame_control[7:0], frame_control[15:8], frame_control[23:16], TYPE_FC_NVME,
+        word = {32'd0, frame_control[7:0], frame_control[15:8], frame_control[23:16], frame_type,
                 cfg_fcid[7:0], cfg_fcid[15:8], cfg_fcid[23:16], 8'd0,
                 destination[7:0], destination[15:8], destination[23:16], routing};
       2'd1:
         word = {payload_head, 32'd0, responder[7:0], responder[15:8], originator[7:0], originator[15:8]};
       2'd2:
-        word = {completion[63:0], 32'd0, extended ? byte_swap(second_field) : 32'd0};
+        word = {completion[63:0], 32'd0, extended ? byte_swap(second_field) : link_service ? 32'hFFFF0000 : 32'd0};
       default:
         word = {64'd0, completion[127:64]};
     endcase
   end
 
   assign sop = word_index == 2'd0;
-  assign last_word = extended ? word_index == 2'd3 : word_index == 2'd2;
-  assign empty = extended ? 4'd8 : 4'd12;
+  assign last_word = extended ? word_index == 2'd3 : (link_service && service_reject) ? word_index == 2'd1 : word_index == 2'd2;
+  assign empty = extended ? 4'd8 : (link_service && service_reject) ? 4'd4 : 4'd12;
 
   assign fifo_valid = emitting;
   assign fifo_data = {sop, last_word, last_word ? empty : 4'd0, word};
diff --git a/rtl/top/tqe_cmd_arbiter.sv b/rtl/top/tqe_cmd_arbiter.sv
index ef4f171..222e913 100644
--- a/rtl/top/tqe_cmd_arbiter.sv
+++ b/rtl/top/tqe_cmd_arbiter.sv
@@ -53,6 +53,18 @@ module tqe_cmd_arbiter (
   output logic [15:0]  xrdy_oxid,
   output logic [7:0]   xrdy_tag,
   output logic [31:0]  xrdy_length,
+  output logic         xrdy_reply,
+
+  // abort lookups in the tracker
+  output logic         abts_valid,
+  input  logic         abts_ready,
+  output logic [1:0]   abts_port,
+  output logic [23:0]  abts_sid,
+  output logic [15:0]  abts_oxid,
+  output logic [7:0]   abts_tag,
+  input  logic         abts_done,
+  input  logic         abts_match,
+  input  logic         abts_unable,
 
   output logic         cnt_reject
 );
@@ -98,9 +110,19 @@ module tqe_cmd_arbiter (
     end
   end
 
+  // An ABTS arrives as one beat with the top bit set. While an abort is
+  // undecided, no other last beat is taken, neither an ABTS nor a command's,
+  // so that a command taken after the abort is committed only after the
+  // abort has read the tracker.
+  logic       abts_beat;
+  logic       abts_pending;
+  logic       abts_load;
+
+  assign abts_beat = select_data[127] & (beat == 3'd0);
+
   // a last beat waits until its commit can place its requests
   assign room = ~rej_valid & ~xrdy_valid & ~commit_hold;
-  assign accept = ~rst & ~ptr_init_busy & select_valid & (~select_last | room);
+  assign accept = ~rst & ~ptr_init_busy & select_valid & (~select_last | (room & ~abts_pending));
   assign cmd_ready = accept ? select : 4'b0000;
 
   logic staged;
@@ -212,6 +234,74 @@ module tqe_cmd_arbiter (
   assign ptr_arr_valid = good;
   assign ptr_arr_queue = header_queue;
 
+  // abort lookup and reply
+  // An RX_ID of 256 or more names no tag and is rejected without a lookup.
+  // A lookup is asked for one cycle after the beat, once the response
+  // builder has compared its own tags with this one.
+  logic       abts_take;
+  logic       abts_known;
+  logic       abts_start;
+  logic       abts_reply;
+  logic       abts_reject;
+  logic       abts_refuse;
+  logic [7:0] abts_rxid_high;
+  logic       abts_clk;
+
+  assign abts_take = accept & select_last & abts_beat & ~select_error;
+  assign abts_known = select_data[55:48] == 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      abts_pending <= 1'b0;
+      abts_start <= 1'b0;
+      abts_valid <= 1'b0;
+      abts_reply <= 1'b0;
+    end else begin
+      if (abts_take)
+        abts_pending <= 1'b1;
+      else if (abts_load)
+        abts_pending <= 1'b0;
+      abts_start <= abts_take & abts_known;
+      if (abts_start)
+        abts_valid <= 1'b1;
+      else if (abts_ready)
+        abts_valid <= 1'b0;
+      if (abts_take)
+        abts_reply <= ~abts_known;
+      else if (abts_done)
+        abts_reply <= 1'b1;
+      else if (abts_load)
+        abts_reply <= 1'b0;
+    end
+  end
+
+  // A BA_RJT is a refusal (unable to perform) for RX_ID 0xFFFF and for a
+  // matching exchange that is not a write, and otherwise a logical error.
+  always_ff @(posedge clk) begin
+    if (abts_take) begin
+      abts_reject <= 1'b1;
+      abts_refuse <= select_data[55:40] == 16'hFFFF;
+    end else if (abts_done) begin
+      abts_reject <= ~abts_match;
+      abts_refuse <= abts_unable;
+    end
+  end
+
+  tqe_clock_gate u_abts_gate (
+    .clk     (clk),
+    .enable  (abts_take),
+    .scan_en (scan_en),
+    .gclk    (abts_clk)
+  );
+
+  always_ff @(posedge abts_clk) begin
+    abts_port <= port_index;
+    abts_sid <= select_data[23:0];
+    abts_oxid <= select_data[39:24];
+    abts_tag <= select_data[47:40];
+    abts_rxid_high <= select_data[55:48];
+  end
+
   // requests toward the response side
   logic xrdy_load;
   logic xrdy_clk;
@@ -219,6 +309,9 @@ module tqe_cmd_arbiter (
 
   assign xrdy_load = commit_valid & header_transfer;
 
+  // a reply takes the register in a cycle without a staged last beat
+  assign abts_load = abts_reply & ~xrdy_valid & ~staged;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       xrdy_valid <= 1'b0;
@@ -229,6 +322,8 @@ module tqe_cmd_arbiter (
         xrdy_valid <= 1'b1;
       else if (xrdy_ready)
         xrdy_valid <= 1'b0;
+      if (abts_load)
+        xrdy_valid <= 1'b1;
       if (reject)
         rej_valid <= 1'b1;
       else if (rej_ready)
@@ -239,17 +334,21 @@ module tqe_cmd_arbiter (
 
   tqe_clock_gate u_xrdy_gate (
     .clk     (clk),
-    .enable  (xrdy_load),
+    .enable  (xrdy_load | abts_load),
     .scan_en (scan_en),
     .gclk    (xrdy_clk)
   );
 
+  // A reply has no length, so its length field carries the refusal flag in
+  // bit 9, the high byte of its RX_ID in bits 8 to 1 and the BA_RJT flag in
+  // bit 0.
   always_ff @(posedge xrdy_clk) begin
-    xrdy_port <= header_port;
-    xrdy_sid <= header_sid;
-    xrdy_oxid <= header_oxid;
-    xrdy_tag <= tag_next;
-    xrdy_length <= header_length;
+    xrdy_port <= staged ? header_port : abts_port;
+    xrdy_sid <= staged ? header_sid : abts_sid;
+    xrdy_oxid <= staged ? header_oxid : abts_oxid;
+    xrdy_tag <= staged ? tag_next : abts_tag;
+    xrdy_length <= staged ? header_length : {22'd0, abts_refuse, abts_rxid_high, abts_reject};
+    xrdy_reply <= ~staged;
   end
 
   tqe_clock_gate u_rej_gate (
diff --git a/rtl/top/tqe_merge.sv b/rtl/top/tqe_merge.sv
index 315ce8b..c4bf1e1 100644
--- a/rtl/top/tqe_merge.sv
+++ b/rtl/top/tqe_merge.sv
@@ -39,6 +39,7 @@ module tqe_merge #(
   // tag free check
   input  logic [7:0]   free_tag,
   output logic         free_ready,
+  input  logic         close_hold,
 
   // completion check
   input  logic [7:0]   cpl_tag,
@@ -205,8 +206,9 @@ module tqe_merge #(
     fail_tag <= next_tag;
   end
 
-  // a tag is not freed while a lane or the output register holds its frame
-  assign free_ready = ~|free_hit & ~(dma_tvalid & (dma_tid == free_tag));
+  // a tag is not freed while a lane or the output register holds its frame,
+  // or while its closing beat waits
+  assign free_ready = ~|free_hit & ~(dma_tvalid & (dma_tid == free_tag)) & ~close_hold;
 
   // the same for the tag of the completion that waits to be read
   assign cpl_clear = ~|cpl_hit & ~(dma_tvalid & (dma_tid == cpl_tag));
diff --git a/rtl/top/tqe_rsp_builder.sv b/rtl/top/tqe_rsp_builder.sv
index 8e00cfc..aae79d3 100644
--- a/rtl/top/tqe_rsp_builder.sv
+++ b/rtl/top/tqe_rsp_builder.sv
@@ -65,6 +65,9 @@ module tqe_rsp_builder (
   output logic [7:0]   cpl_tag,
   input  logic         cpl_clear,
 
+  input  logic [7:0]   abts_tag,
+  output logic         abts_hold,
+
   output logic         cnt_stray
 );
 
@@ -333,4 +336,23 @@ module tqe_rsp_builder (
 
   assign free_valid = free_pending;
 
+  // The tracker holds an abort lookup back while this builder holds its tag,
+  // from the tracker request for the completion until the tag is freed, so
+  // that a response read first has been queued and its tag freed when the
+  // abort reads. Registered, hence the request is counted as well.
+  logic lookup_hold;
+  logic response_hold;
+  logic free_hold;
+
+  assign lookup_hold = ((lookup_state != LOOKUP_IDLE) | trk_req_valid) & (cq_data[103:96] == abts_tag);
+  assign response_hold = (response_state != RESPONSE_EMPTY) & ~response_reject & (response_tag == abts_tag);
+  assign free_hold = free_pending & (free_tag == abts_tag);
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      abts_hold <= 1'b0;
+    else
+      abts_hold <= lookup_hold | response_hold | free_hold;
+  end
+
 endmodule
diff --git a/rtl/top/tqe_top.sv b/rtl/top/tqe_top.sv
index 2946ba3..65df6ca 100644
--- a/rtl/top/tqe_top.sv
+++ b/rtl/top/tqe_top.sv
@@ -451,6 +451,18 @@ module tqe_top (
   logic [15:0]  xrdy_oxid;
   logic [7:0]   xrdy_tag;
   logic [31:0]  xrdy_length;
+  logic         xrdy_reply;
+
+  logic         abts_valid;
+  logic         abts_ready;
+  logic [1:0]   abts_port;
+  logic [23:0]  abts_sid;
+  logic [15:0]  abts_oxid;
+  logic [7:0]   abts_tag;
+  logic         abts_done;
+  logic         abts_match;
+  logic         abts_unable;
+  logic         abts_hold;
 
   logic         cnt_reject;
   logic         cnt_data_drop;
@@ -498,6 +510,16 @@ module tqe_top (
     .xrdy_oxid     (xrdy_oxid),
     .xrdy_tag      (xrdy_tag),
     .xrdy_length   (xrdy_length),
+    .xrdy_reply    (xrdy_reply),
+    .abts_valid    (abts_valid),
+    .abts_ready    (abts_ready),
+    .abts_port     (abts_port),
+    .abts_sid      (abts_sid),
+    .abts_oxid     (abts_oxid),
+    .abts_tag      (abts_tag),
+    .abts_done     (abts_done),
+    .abts_match    (abts_match),
+    .abts_unable   (abts_unable),
     .cnt_reject    (cnt_reject)
   );
 
@@ -560,6 +582,7 @@ module tqe_top (
   logic        abort_valid;
   logic        abort_ready;
   logic [7:0]  abort_tag;
+  logic        close_hold;
 
   tqe_tracker u_tracker (
     .clk            (clk_core),
@@ -604,6 +627,18 @@ module tqe_top (
     .abort_valid    (abort_valid),
     .abort_ready    (abort_ready),
     .abort_tag      (abort_tag),
+    .free_tag       (free_tag),
+    .close_hold     (close_hold),
+    .abts_valid     (abts_valid),
+    .abts_ready     (abts_ready),
+    .abts_port      (abts_port),
+    .abts_sid       (abts_sid),
+    .abts_oxid      (abts_oxid),
+    .abts_tag       (abts_tag),
+    .abts_hold      (abts_hold),
+    .abts_done      (abts_done),
+    .abts_match     (abts_match),
+    .abts_unable    (abts_unable),
     .sweep_ports    (sweep_ports)
   );
 
@@ -636,6 +671,7 @@ module tqe_top (
     .fail_tag      (fail_tag),
     .free_tag      (free_tag),
     .free_ready    (free_ready),
+    .close_hold    (close_hold),
     .cpl_tag       (cpl_tag),
     .cpl_clear     (cpl_clear),
     .cnt_data_drop (cnt_data_drop),
@@ -788,6 +824,8 @@ module tqe_top (
     .free_tag         (free_tag),
     .cpl_tag          (cpl_tag),
     .cpl_clear        (cpl_clear),
+    .abts_tag         (abts_tag),
+    .abts_hold        (abts_hold),
     .cnt_stray        (cnt_stray)
   );
 
@@ -822,6 +860,7 @@ module tqe_top (
       .xrdy_oxid    (xrdy_oxid),
       .xrdy_tag     (xrdy_tag),
       .xrdy_length  (xrdy_length),
+      .xrdy_reply   (xrdy_reply),
       .rsp_valid    (queue_rsp_valid[port]),
       .rsp_ready    (queue_rsp_ready[port]),
       .rsp_sid      (rsp_sid),
diff --git a/rtl/top/tqe_tracker.sv b/rtl/top/tqe_tracker.sv
index 04947e8..71e18a0 100644
--- a/rtl/top/tqe_tracker.sv
+++ b/rtl/top/tqe_tracker.sv
@@ -53,6 +53,22 @@ module tqe_tracker (
   input  logic         abort_ready,
   output logic [7:0]   abort_tag,
 
+  // tag free check against the closing beat
+  input  logic [7:0]   free_tag,
+  output logic         close_hold,
+
+  // abort lookups of the arbiter, held until answered
+  input  logic         abts_valid,
+  output logic         abts_ready,
+  input  logic [1:0]   abts_port,
+  input  logic [23:0]  abts_sid,
+  input  logic [15:0]  abts_oxid,
+  input  logic [7:0]   abts_tag,
+  input  logic         abts_hold,
+  output logic         abts_done,
+  output logic         abts_match,
+  output logic         abts_unable,
+
   // commits wait while a port is swept
   output logic [3:0]   sweep_ports
 );
@@ -85,8 +101,24 @@ module tqe_tracker (
   logic [SOURCES-1:0] pick;
   logic       slot_free;
 
+  // An abort lookup takes the sweep's turn while no sweep runs, and no sweep
+  // starts until the abort has marked its tag. The tag is marked one cycle
+  // after its read data, so no read issues in the abort's data cycle: the
+  // next read sees the mark, and data_tag still holds the aborted tag when
+  // it is marked. A lookup also waits while a closing beat is pending, so
+  // the one closing-beat register is never loaded twice.
+  logic       abts_read;
+  logic       abts_slot;
+  logic       abts_data;
+  logic       abts_hit;
+  logic       abts_mark;
+  logic       abts_busy;
+
+  assign abts_busy = abts_slot | abts_data | abts_done;
+  assign abts_read = abts_valid & ~abts_hold & ~abts_busy & ~sweep_active & ~abort_valid;
+
   assign commit_down = (commit_valid & ~link_up[commit_port]) ? 4'(1) << commit_port : 4'd0;
-  assign sweep_start = sweep_active ? 4'd0 : sweep_request & (~sweep_request + 1'b1);
+  assign sweep_start = (sweep_active | abts_busy | abts_read) ? 4'd0 : sweep_request & (~sweep_request + 1'b1);
   assign sweep_read = sweep_active & ~sweep_wait & ~sweep_index[8] & ~abort_valid;
   assign sweep_ports = sweep_request | (sweep_active ? 4'(1) << sweep_port : 4'd0);
 
@@ -130,11 +162,12 @@ module tqe_tracker (
   logic [23:0]        slot_sid;
   logic               issue;
 
-  assign request = {sweep_read, trk_req_valid, look_valid};
-  assign issue = slot_valid & ~commit_valid;
+  assign request = {sweep_read | abts_read, trk_req_valid, look_valid};
+  assign issue = slot_valid & ~commit_valid & ~abts_data;
   assign slot_free = ~slot_valid | issue;
   assign look_ready = slot_free ? pick[3:0] : 4'b0000;
   assign trk_req_ready = slot_free & pick[BUILDER];
+  assign abts_ready = slot_free & pick[SWEEP] & abts_read;
 
   tqe_round_robin #(
     .WIDTH (SOURCES)
@@ -153,9 +186,9 @@ module tqe_tracker (
   always_comb begin
     pick_tag = pick[BUILDER] ? trk_req_tag : 8'd0;
     if (pick[SWEEP])
-      pick_tag = sweep_index[7:0];
-    pick_oxid = '0;
-    pick_sid = '0;
+      pick_tag = sweep_active ? sweep_index[7:0] : abts_tag;
+    pick_oxid = pick[SWEEP] ? abts_oxid : 16'd0;
+    pick_sid = pick[SWEEP] ? abts_sid : 24'd0;
     for (int lane = 0; lane < 4; lane++) begin
       if (pick[lane]) begin
         pick_tag = pick_tag | look_tag[8*lane +: 8];
@@ -269,9 +302,37 @@ module tqe_tracker (
         lane = lane | 2'(index);
   end
 
-  assign sweep_done = data_valid & data_source[SWEEP];
+  assign sweep_done = data_valid & data_source[SWEEP] & ~abts_data;
   assign sweep_hit = sweep_done & flag_in_use & ~flag_orphan & (flag_port == sweep_port);
 
+  // abort lookup: tag in use on the ABTS's port with its S_ID and OX_ID; only
+  // a write is orphaned, any other match is refused
+  assign abts_hit = abts_data & flag_in_use & row_match & (flag_port == abts_port);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      abts_slot <= 1'b0;
+      abts_data <= 1'b0;
+      abts_done <= 1'b0;
+      abts_mark <= 1'b0;
+    end else begin
+      if (abts_ready)
+        abts_slot <= 1'b1;
+      else if (issue)
+        abts_slot <= 1'b0;
+      abts_data <= abts_slot & issue;
+      abts_done <= abts_data;
+      abts_mark <= abts_hit & flag_write & ~flag_orphan;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (abts_data) begin
+      abts_match <= abts_hit & flag_write;
+      abts_unable <= abts_hit & ~flag_write;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       orphan <= '0;
@@ -279,26 +340,41 @@ module tqe_tracker (
     end else begin
       if (sweep_hit)
         orphan[data_tag] <= 1'b1;
+      if (abts_mark)
+        orphan[data_tag] <= 1'b1;
       if (commit_valid)
         orphan[commit_tag] <= 1'b0;
       if (sweep_hit & flag_write)
         abort_valid <= 1'b1;
       else if (abort_ready)
         abort_valid <= 1'b0;
+      if (abts_mark)
+        abort_valid <= 1'b1;
     end
   end
 
   always_ff @(posedge clk) begin
     if (sweep_hit)
       failed[data_tag] <= 1'b1;
+    if (abts_mark)
+      failed[data_tag] <= 1'b1;
     if (fail_valid)
       failed[fail_tag] <= 1'b1;
     if (commit_valid)
       failed[commit_tag] <= 1'b0;
     if (sweep_hit & flag_write)
       abort_tag <= data_tag;
+    if (abts_mark)
+      abort_tag <= data_tag;
   end
 
+  // A tag is not freed while its closing beat waits, nor in the cycles in
+  // which a sweep or abort read of it can still set one, so that the tag is
+  // never committed again ahead of that beat.
+  assign close_hold = (abort_valid & (abort_tag == free_tag))
+                    | (data_valid & data_source[SWEEP] & (data_tag == free_tag))
+                    | (abts_mark & (data_tag == free_tag));
+
   always_ff @(posedge clk) begin
     if (rst) begin
       look_done <= 4'b0000;
diff --git a/rtl/top/tqe_txr_queue.sv b/rtl/top/tqe_txr_queue.sv
index 624678e..3f6bd97 100644
--- a/rtl/top/tqe_txr_queue.sv
+++ b/rtl/top/tqe_txr_queue.sv
@@ -14,6 +14,7 @@ module tqe_txr_queue #(
   input  logic [15:0]  xrdy_oxid,
   input  logic [7:0]   xrdy_tag,
   input  logic [31:0]  xrdy_length,
+  input  logic         xrdy_reply,
 
   input  logic         rsp_valid,
   output logic         rsp_ready,
@@ -72,7 +73,10 @@ module tqe_txr_queue #(
   assign push = xrdy_take | rsp_take;
 
   // header: sid, oxid, tag, reject, kind, extended, length
-  assign header_in = xrdy_valid ? {xrdy_sid, xrdy_oxid, xrdy_tag, 1'b0, 1'b0, 1'b0, xrdy_length}
+  // An abort reply is an entry of kind 0 with the extended bit. Its length
+  // field holds the refusal flag in bit 9, the high byte of its RX_ID in bits
+  // 8 to 1 and the BA_RJT flag in bit 0, and goes out as zero.
+  assign header_in = xrdy_valid ? {xrdy_sid, xrdy_oxid, xrdy_tag, 1'b0, 1'b0, xrdy_reply, xrdy_length}
                                 : {rsp_sid, rsp_oxid, rsp_tag, rsp_reject, 1'b1, rsp_extended, rsp_length};
   assign response_in = {rsp_rsn, rsp_status, rsp_phase, rsp_cid, rsp_queue, rsp_head, rsp_dw1, rsp_dw0};
 
@@ -117,6 +121,7 @@ module tqe_txr_queue #(
   logic [RESPONSE_BITS-1:0] head_response;
   logic                     head_valid;
   logic                     head_kind;
+  logic                     head_reply;
   logic                     second_beat;
   logic                     advance;
   logic                     load;
@@ -126,6 +131,7 @@ module tqe_txr_queue #(
   assign head_response = response_entry[response_read];
   assign head_valid = header_count != '0;
   assign head_kind = head[33];
+  assign head_reply = head[32] & ~head_kind;
 
   assign advance = ~txr_valid | txr_ready;
   assign load = link_up & advance & head_valid;
@@ -139,12 +145,15 @@ module tqe_txr_queue #(
     if (second_beat)
       beat = head_kind ? {head_response[112:98], head_response[97], head_response[96:81], 9'd0, head_response[80:74], 6'd0, head_response[73:64], head_response[63:0]} : 128'd0;
     else
-      beat = {head[31:0],
+      beat = {head[31:10],
+              head_reply ? 10'd0 : head[9:0],
               head_kind ? head_response[144:113] : 32'd0,
-              6'd0,
+              4'd0,
+              head[9] & head_reply,
+              head[0] & head_reply,
               head[32],
               head_kind,
-              head[34] ? 16'hFFFF : {8'd0, head[42:35]},
+              head[34] ? 16'hFFFF : {head_reply ? head[8:1] : 8'd0, head[42:35]},
               head[58:43],
               head[82:59]};
   end
