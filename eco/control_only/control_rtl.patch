diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -23,6 +23,7 @@
   output logic [15:0]   copy_limit,
   output logic [15:0]   timer_prescale,
   output logic [15:0]   token_timeout,
+  output logic [1:0]    control,
   output target_entry_t [TARGETS-1:0] designators,
 
   // status and events, core_clk
@@ -80,7 +81,7 @@
       core_register = 1'b1;
     end else if (paddr[11:6] == 6'd0) begin
       case (paddr[5:2])
-        4'h4, 4'h5, 4'h6, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC: core_register = 1'b1;
+        4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC: core_register = 1'b1;
         default: core_register = 1'b0;
       endcase
     end else begin
@@ -212,11 +213,13 @@
       copy_limit <= 16'h00FF;
       timer_prescale <= 16'h3FFF;
       token_timeout <= 16'h0400;
+      control <= 2'b00;
     end else begin
       case (hold_address[1:0])
         2'd0: copy_limit <= hold_data[15:0];
         2'd1: timer_prescale <= hold_data[15:0];
-        default: token_timeout <= hold_data[15:0];
+        2'd2: token_timeout <= hold_data[15:0];
+        default: control <= hold_data[1:0];
       endcase
     end
   end
@@ -300,6 +303,7 @@
         4'h4: read_value = {16'd0, copy_limit};
         4'h5: read_value = {16'd0, timer_prescale};
         4'h6: read_value = {16'd0, token_timeout};
+        4'h7: read_value = {30'd0, control};
         4'h8: read_value = {16'd0, completions_dropped};
         4'h9: read_value = {16'd0, packets_dropped};
         4'hA: read_value = segments_retired;
diff -ruN a/rtl/completion_tracker.sv b/rtl/completion_tracker.sv
--- a/rtl/completion_tracker.sv
+++ b/rtl/completion_tracker.sv
@@ -28,6 +28,7 @@
   input  logic                grant_chunk,
   input  logic [5:0]          grant_ring,
   input  chunk_write_t        grant_write,
+  input  logic                grant_fua,
   output logic                grant_ready,
   output logic [TAG_BITS-1:0] grant_tag,
 
@@ -48,6 +49,7 @@
   // chunk writes
   output logic                write_command_valid,
   output sq_cmd_t             write_command,
+  output logic                write_command_fua,
   input  logic                write_command_ready,
   output logic                write_queue_valid,
   output logic [2:0]          write_queue_slot,
@@ -132,6 +134,7 @@
   logic [TAG_BITS-1:0] slot_tag [SLOTS];
   logic [5:0]          slot_ring [SLOTS];
   chunk_write_t        slot_write [SLOTS];
+  logic [SLOTS-1:0]    slot_fua;
   logic [3:0]          slot_blocks [SLOTS];
   logic [SLOTS-1:0]    slot_read_in_q;
   logic [SLOTS-1:0]    slot_data_in_q;
@@ -470,6 +473,7 @@
   logic [2:0]       write_slot_q;
   logic [TAG_BITS-1:0] write_tag_q;
   chunk_write_t     write_fields_q;
+  logic             write_fua_q;
 
   // The tag, ring and write fields of a slot are written only at its grant,
   // through the slot's own gate.
@@ -484,16 +488,19 @@
     logic [TAG_BITS-1:0] tag_q;
     logic [5:0]          ring_q;
     chunk_write_t        write_q;
+    logic                fua_q;
 
     always_ff @(posedge slot_clk[slot]) begin
       tag_q <= grant_tag;
       ring_q <= grant_ring;
       write_q <= grant_write;
+      fua_q <= grant_fua;
     end
 
     assign slot_tag[slot] = tag_q;
     assign slot_ring[slot] = ring_q;
     assign slot_write[slot] = write_q;
+    assign slot_fua[slot] = fua_q;
     assign slot_blocks[slot] = write_q.blocks;
   end
 
@@ -595,6 +602,7 @@
       write_slot_q <= write_pick;
       write_tag_q <= slot_tag[write_pick];
       write_fields_q <= slot_write[write_pick];
+      write_fua_q <= slot_fua[write_pick];
     end
   end
 
@@ -606,6 +614,7 @@
   assign write_command.lba = write_fields_q.lba;
   assign write_command.src_lba = '0;
   assign write_command.nlb = {12'd0, write_fields_q.blocks - 4'd1};
+  assign write_command_fua = write_fua_q;
 
   // queue the slot to the write stream as the command is taken
   assign write_queue_valid = write_valid_q & write_command_ready;
diff -ruN a/rtl/sq_mux.sv b/rtl/sq_mux.sv
--- a/rtl/sq_mux.sv
+++ b/rtl/sq_mux.sv
@@ -9,11 +9,14 @@
   // chunk writes from the tracker
   input  logic         write_valid,
   input  sq_cmd_t      write_command,
+  input  logic         write_fua,
   output logic         write_ready,
 
   // commands from the translator
   input  logic         command_valid,
   input  sq_cmd_t      command,
+  input  logic         command_fua,
+  input  logic         command_retry,
   output logic         command_ready,
 
   // submission beats, into the drv_sq slice
@@ -28,6 +31,8 @@
   logic       write_owner_q;
   logic       select_write;
   sq_cmd_t    selected;
+  logic       selected_fua;
+  logic       selected_retry;
   logic       is_copy;
   logic [7:0] opcode;
   logic [31:0] length_dword;
@@ -39,11 +44,14 @@
   assign select_write = (beat_q == 2'd0) ? write_valid : write_owner_q;
   assign selected = select_write ? write_command : command;
   assign sq_valid = select_write ? write_valid : command_valid;
+  assign selected_fua = select_write ? write_fua : command_fua;
+  assign selected_retry = !select_write && command_retry;
 
   // format the beat
   assign is_copy = (selected.op == OP_COPY);
   assign opcode = is_copy ? 8'h19 : ((selected.op == OP_WRITE) ? 8'h01 : 8'h02);
-  assign length_dword = is_copy ? 32'd0 : {16'd0, selected.nlb};
+  // Dword 12 carries Limited Retry in bit 31 and Force Unit Access in bit 30
+  assign length_dword = {selected_retry, selected_fua, 14'd0, is_copy ? 16'd0 : selected.nlb};
 
   always_comb begin
     case (beat_q)
diff -ruN a/rtl/translator.sv b/rtl/translator.sv
--- a/rtl/translator.sv
+++ b/rtl/translator.sv
@@ -15,6 +15,7 @@
 
   // configuration
   input  logic [15:0]         copy_limit,
+  input  logic [1:0]          control,
   input  logic                epoch,
 
   // ring allocation
@@ -39,12 +40,15 @@
   output logic                grant_chunk,
   output logic [5:0]          grant_ring,
   output chunk_write_t        grant_write,
+  output logic                grant_fua,
   input  logic                grant_ready,
   input  logic [TAG_BITS-1:0] grant_tag,
 
   // commands to the submission mux
   output logic                command_valid,
   output sq_cmd_t             command,
+  output logic                command_fua,
+  output logic                command_retry,
   input  logic                command_ready
 );
 
@@ -61,6 +65,8 @@
   logic [31:0] blocks_left;
   logic [15:0] piece_step;
   logic        last_piece;
+  logic        fua;
+  logic        retry;
 
   logic [15:0] limit;
   logic [16:0] limit_size;
@@ -122,6 +128,7 @@
   assign grant_write.nsid = target_nsid;
   assign grant_write.lba = target_lba;
   assign grant_write.blocks = {1'b0, piece_count[2:0]} + 4'd1;
+  assign grant_fua = fua;
 
   assign granted = grant_valid && grant_ready;
   assign finish = active && (failed || (granted && last_piece));
@@ -141,7 +148,7 @@
   assign blocks_low = {1'b0, blocks_left[15:0]} + ~{1'b0, piece_step};
 
   // Load the decode register from the record, then step it at each grant.
-  // COPY_LIMIT is sampled once a segment, so its pieces stay consistent.
+  // COPY_LIMIT and CONTROL are sampled once a segment, so its pieces stay consistent.
   // The step assumes a full piece, since after the last piece it is unused,
   // and the next piece is the last when at most two steps are left.
   always_ff @(posedge clk) begin
@@ -157,6 +164,8 @@
       target_nsid <= record.dst_nsid;
       target_lba <= record.dst_lba;
       blocks_left <= record.blocks - 32'd1;
+      fua <= control[0];
+      retry <= control[1];
     end else if (granted) begin
       last_piece <= blocks_left <= {15'd0, piece_step, 1'b1};
       source_lba <= advance(source_lba, piece_step);
@@ -196,6 +205,8 @@
       command.lba <= copy ? target_lba : source_lba;
       command.src_lba <= source_lba;
       command.nlb <= piece_count;
+      command_fua <= copy && fua;
+      command_retry <= retry;
     end
   end
 
diff -ruN a/rtl/xcopy_engine.sv b/rtl/xcopy_engine.sv
--- a/rtl/xcopy_engine.sv
+++ b/rtl/xcopy_engine.sv
@@ -205,6 +205,7 @@
   logic [15:0]                copy_limit;
   logic [15:0]                timer_prescale;
   logic [15:0]                token_timeout;
+  logic [1:0]                 control;
   target_entry_t [TARGETS-1:0] designators;
   logic                       dropped_completion;
   logic                       dropped_packet;
@@ -232,6 +233,7 @@
     .copy_limit         (copy_limit),
     .timer_prescale     (timer_prescale),
     .token_timeout      (token_timeout),
+    .control            (control),
     .designators        (designators),
     .dropped_completion (dropped_completion),
     .dropped_packet     (dropped_packet),
@@ -334,10 +336,13 @@
   logic                grant_chunk;
   logic [5:0]          grant_ring;
   chunk_write_t        grant_write;
+  logic                grant_fua;
   logic                grant_ready;
   logic [TAG_BITS-1:0] grant_tag;
   logic                command_valid;
   sq_cmd_t             command;
+  logic                command_fua;
+  logic                command_retry;
   logic                command_ready;
 
   translator #(.TAG_BITS(TAG_BITS)) u_translator (
@@ -347,6 +352,7 @@
     .record        (queue_record),
     .record_ready  (queue_ready),
     .copy_limit    (copy_limit),
+    .control       (control),
     .epoch         (epoch),
     .alloc_valid   (alloc_valid),
     .alloc_ready   (alloc_ready),
@@ -363,10 +369,13 @@
     .grant_chunk   (grant_chunk),
     .grant_ring    (grant_ring),
     .grant_write   (grant_write),
+    .grant_fua     (grant_fua),
     .grant_ready   (grant_ready),
     .grant_tag     (grant_tag),
     .command_valid (command_valid),
     .command       (command),
+    .command_fua   (command_fua),
+    .command_retry (command_retry),
     .command_ready (command_ready)
   );
 
@@ -380,6 +389,7 @@
   logic        read_done_ok;
   logic        write_command_valid;
   sq_cmd_t     write_command;
+  logic        write_command_fua;
   logic        write_command_ready;
   logic        write_queue_valid;
   logic [2:0]  write_queue_slot;
@@ -414,6 +424,7 @@
     .grant_chunk         (grant_chunk),
     .grant_ring          (grant_ring),
     .grant_write         (grant_write),
+    .grant_fua           (grant_fua),
     .grant_ready         (grant_ready),
     .grant_tag           (grant_tag),
     .cq_data             (cq_data),
@@ -428,6 +439,7 @@
     .read_done_ok        (read_done_ok),
     .write_command_valid (write_command_valid),
     .write_command       (write_command),
+    .write_command_fua   (write_command_fua),
     .write_command_ready (write_command_ready),
     .write_queue_valid   (write_queue_valid),
     .write_queue_slot    (write_queue_slot),
@@ -482,9 +494,12 @@
     .rst_n         (core_rst_sync_n),
     .write_valid   (write_command_valid),
     .write_command (write_command),
+    .write_fua     (write_command_fua),
     .write_ready   (write_command_ready),
     .command_valid (command_valid),
     .command       (command),
+    .command_fua   (command_fua),
+    .command_retry (command_retry),
     .command_ready (command_ready),
     .sq_data       (sq_data),
     .sq_drive      (sq_drive),
