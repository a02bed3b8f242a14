// Copy engine top

module xcopy_engine
  import xcopy_pkg::*;
#(
  parameter int IN_FLIGHT = 32
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // host command stream
  input  logic [255:0] host_cmd_tdata,
  input  logic [31:0]  host_cmd_tkeep,
  input  logic [31:0]  host_cmd_tuser,
  input  logic         host_cmd_tlast,
  input  logic         host_cmd_tvalid,
  output logic         host_cmd_tready,

  // host status stream
  output logic [63:0]  host_sts_tdata,
  output logic         host_sts_tlast,
  output logic         host_sts_tvalid,
  input  logic         host_sts_tready,

  // drive submission
  output logic [255:0] drv_sq_data,
  output logic [3:0]   drv_sq_drive,
  output logic         drv_sq_last,
  output logic         drv_sq_valid,
  input  logic         drv_sq_ready,

  // drive completion
  input  logic [127:0] drv_cq_data,
  input  logic         drv_cq_valid,
  output logic         drv_cq_ready,

  // drive read data
  input  logic [255:0] drv_rd_tdata,
  input  logic [7:0]   drv_rd_tid,
  input  logic         drv_rd_tlast,
  input  logic         drv_rd_tvalid,
  output logic         drv_rd_tready,

  // drive write data
  output logic [255:0] drv_wr_tdata,
  output logic [7:0]   drv_wr_tid,
  output logic         drv_wr_tlast,
  output logic         drv_wr_tvalid,
  input  logic         drv_wr_tready,

  // register access
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int TAG_BITS = 7;

  // resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // host command slice
  logic [255:0] cmd_data;
  logic [31:0]  cmd_keep;
  logic [31:0]  cmd_user;
  logic         cmd_last;
  logic         cmd_valid;
  logic         cmd_ready;

  axis_slice #(.WIDTH(321)) u_host_cmd_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_data   ({host_cmd_tlast, host_cmd_tuser, host_cmd_tkeep, host_cmd_tdata}),
    .in_valid  (host_cmd_tvalid),
    .in_ready  (host_cmd_tready),
    .out_data  ({cmd_last, cmd_user, cmd_keep, cmd_data}),
    .out_valid (cmd_valid),
    .out_ready (cmd_ready)
  );

  // host status slice
  logic [63:0] status_data;
  logic        status_last;
  logic        status_slice_last;
  logic        status_valid;
  logic        status_ready;

  axis_slice #(.WIDTH(65)) u_host_sts_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_data   ({status_last, status_data}),
    .in_valid  (status_valid),
    .in_ready  (status_ready),
    .out_data  ({status_slice_last, host_sts_tdata}),
    .out_valid (host_sts_tvalid),
    .out_ready (host_sts_tready)
  );

  // The slice's data registers have no reset, so tlast is held low while no beat is offered
  assign host_sts_tlast = status_slice_last & host_sts_tvalid;

  // submission slice
  logic [255:0] sq_data;
  logic [3:0]   sq_drive;
  logic         sq_last;
  logic         sq_valid;
  logic         sq_ready;

  axis_slice #(.WIDTH(261)) u_drv_sq_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_data   ({sq_last, sq_drive, sq_data}),
    .in_valid  (sq_valid),
    .in_ready  (sq_ready),
    .out_data  ({drv_sq_last, drv_sq_drive, drv_sq_data}),
    .out_valid (drv_sq_valid),
    .out_ready (drv_sq_ready)
  );

  // completion slice
  logic [127:0] cq_data;
  logic         cq_valid;
  logic         cq_ready;

  axis_slice #(.WIDTH(128)) u_drv_cq_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_data   (drv_cq_data),
    .in_valid  (drv_cq_valid),
    .in_ready  (drv_cq_ready),
    .out_data  (cq_data),
    .out_valid (cq_valid),
    .out_ready (cq_ready)
  );

  // read data slice
  logic [255:0] read_data;
  logic [7:0]   read_tid;
  logic         read_last;
  logic         read_valid;
  logic         read_ready;

  axis_slice #(.WIDTH(265)) u_drv_rd_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_data   ({drv_rd_tlast, drv_rd_tid, drv_rd_tdata}),
    .in_valid  (drv_rd_tvalid),
    .in_ready  (drv_rd_tready),
    .out_data  ({read_last, read_tid, read_data}),
    .out_valid (read_valid),
    .out_ready (read_ready)
  );

  // write data slice
  logic [255:0] write_data;
  logic [7:0]   write_tid;
  logic         write_last;
  logic         write_slice_last;
  logic         write_valid;
  logic         write_ready;

  axis_slice #(.WIDTH(265)) u_drv_wr_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_data   ({write_last, write_tid, write_data}),
    .in_valid  (write_valid),
    .in_ready  (write_ready),
    .out_data  ({write_slice_last, drv_wr_tid, drv_wr_tdata}),
    .out_valid (drv_wr_tvalid),
    .out_ready (drv_wr_tready)
  );

  assign drv_wr_tlast = write_slice_last & drv_wr_tvalid;

  // registers
  logic [15:0]                copy_limit;
  logic [15:0]                timer_prescale;
  logic [15:0]                token_timeout;
  target_entry_t [TARGETS-1:0] designators;
  logic                       dropped_completion;
  logic                       dropped_packet;
  logic                       retired;
  logic                       list_started;
  logic [6:0]                 tags_in_use;
  logic [3:0]                 credits_free;
  logic [6:0]                 ring_used;
  logic [6:0]                 tokens_valid;

  apb_regs u_apb_regs (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .copy_limit         (copy_limit),
    .timer_prescale     (timer_prescale),
    .token_timeout      (token_timeout),
    .designators        (designators),
    .dropped_completion (dropped_completion),
    .dropped_packet     (dropped_packet),
    .retired            (retired),
    .list_started       (list_started),
    .tags_in_use        (tags_in_use),
    .credits_free       (credits_free),
    .ring_used          (ring_used),
    .tokens_valid       (tokens_valid)
  );

  // parser
  logic        token_request_valid;
  token_req_t  token_request;
  logic        token_request_ready;
  logic        token_busy;
  logic        parser_record_valid;
  seg_record_t parser_record;
  logic        parser_record_ready;

  desc_parser u_desc_parser (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .cmd_data     (cmd_data),
    .cmd_keep     (cmd_keep),
    .cmd_user     (cmd_user),
    .cmd_last     (cmd_last),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .designators  (designators),
    .token_valid  (token_request_valid),
    .token_req    (token_request),
    .token_ready  (token_request_ready),
    .token_busy   (token_busy),
    .record_valid (parser_record_valid),
    .record       (parser_record),
    .record_ready (parser_record_ready),
    .list_started (list_started)
  );

  // token table
  logic        token_record_valid;
  seg_record_t token_record;
  logic        token_record_ready;
  logic        token_release_valid;
  logic [5:0]  token_release_row;

  token_table u_token_table (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .request_valid   (token_request_valid),
    .request         (token_request),
    .request_ready   (token_request_ready),
    .busy            (token_busy),
    .record_valid    (token_record_valid),
    .record          (token_record),
    .record_ready    (token_record_ready),
    .release_valid   (token_release_valid),
    .release_row     (token_release_row),
    .timer_prescale  (timer_prescale),
    .default_timeout (token_timeout),
    .tokens_valid    (tokens_valid)
  );

  // segment queue
  logic        queue_valid;
  seg_record_t queue_record;
  logic        queue_ready;

  seg_queue u_seg_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .parser_valid  (parser_record_valid),
    .parser_record (parser_record),
    .parser_ready  (parser_record_ready),
    .token_valid   (token_record_valid),
    .token_record  (token_record),
    .token_ready   (token_record_ready),
    .out_valid     (queue_valid),
    .out_record    (queue_record),
    .out_ready     (queue_ready)
  );

  // translator
  logic                epoch;
  logic                alloc_valid;
  logic                alloc_ready;
  logic [5:0]          alloc_index;
  logic                alloc_parity;
  logic                alloc_done;
  logic [3:0]          alloc_status;
  ring_info_t          alloc_info;
  logic                issued_valid;
  logic [5:0]          issued_index;
  logic [5:0]          failed_index;
  logic                failed;
  logic                grant_valid;
  logic                grant_chunk;
  logic [5:0]          grant_ring;
  chunk_write_t        grant_write;
  logic                grant_ready;
  logic [TAG_BITS-1:0] grant_tag;
  logic                command_valid;
  sq_cmd_t             command;
  logic                command_ready;

  translator #(.TAG_BITS(TAG_BITS)) u_translator (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .record_valid  (queue_valid),
    .record        (queue_record),
    .record_ready  (queue_ready),
    .copy_limit    (copy_limit),
    .epoch         (epoch),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_index   (alloc_index),
    .alloc_parity  (alloc_parity),
    .alloc_done    (alloc_done),
    .alloc_status  (alloc_status),
    .alloc_info    (alloc_info),
    .issued_valid  (issued_valid),
    .issued_index  (issued_index),
    .failed_index  (failed_index),
    .failed        (failed),
    .grant_valid   (grant_valid),
    .grant_chunk   (grant_chunk),
    .grant_ring    (grant_ring),
    .grant_write   (grant_write),
    .grant_ready   (grant_ready),
    .grant_tag     (grant_tag),
    .command_valid (command_valid),
    .command       (command),
    .command_ready (command_ready)
  );

  // completion tracker
  logic [7:0]  lookup_tid;
  logic        lookup_hit;
  logic [2:0]  lookup_slot;
  logic [7:0]  lookup_beats;
  logic        read_done_valid;
  logic [2:0]  read_done_slot;
  logic        read_done_ok;
  logic        write_command_valid;
  sq_cmd_t     write_command;
  logic        write_command_ready;
  logic        write_queue_valid;
  logic [2:0]  write_queue_slot;
  logic [7:0]  write_queue_tid;
  logic [7:0]  write_queue_beats;
  logic        write_done_valid;
  logic [2:0]  write_done_slot;
  logic        retire_valid;
  logic [5:0]  retire_index;
  logic [3:0]  retire_status;
  logic        retire_ready;

  completion_tracker #(
    .IN_FLIGHT (IN_FLIGHT),
    .TAG_BITS  (TAG_BITS)
  ) u_completion_tracker (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .epoch               (epoch),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .alloc_index         (alloc_index),
    .alloc_parity        (alloc_parity),
    .alloc_done          (alloc_done),
    .alloc_status        (alloc_status),
    .issued_valid        (issued_valid),
    .issued_index        (issued_index),
    .failed_index        (failed_index),
    .failed              (failed),
    .grant_valid         (grant_valid),
    .grant_chunk         (grant_chunk),
    .grant_ring          (grant_ring),
    .grant_write         (grant_write),
    .grant_ready         (grant_ready),
    .grant_tag           (grant_tag),
    .cq_data             (cq_data),
    .cq_valid            (cq_valid),
    .cq_ready            (cq_ready),
    .lookup_tid          (lookup_tid),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .lookup_beats        (lookup_beats),
    .read_done_valid     (read_done_valid),
    .read_done_slot      (read_done_slot),
    .read_done_ok        (read_done_ok),
    .write_command_valid (write_command_valid),
    .write_command       (write_command),
    .write_command_ready (write_command_ready),
    .write_queue_valid   (write_queue_valid),
    .write_queue_slot    (write_queue_slot),
    .write_queue_tid     (write_queue_tid),
    .write_queue_beats   (write_queue_beats),
    .write_done_valid    (write_done_valid),
    .write_done_slot     (write_done_slot),
    .retire_valid        (retire_valid),
    .retire_index        (retire_index),
    .retire_status       (retire_status),
    .retire_ready        (retire_ready),
    .dropped_completion  (dropped_completion),
    .tags_in_use         (tags_in_use),
    .credits_free        (credits_free),
    .ring_used           (ring_used)
  );

  // staging buffer
  staging_buffer u_staging_buffer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .read_data         (read_data),
    .read_tid          (read_tid),
    .read_last         (read_last),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .lookup_tid        (lookup_tid),
    .lookup_hit        (lookup_hit),
    .lookup_slot       (lookup_slot),
    .lookup_beats      (lookup_beats),
    .read_done_valid   (read_done_valid),
    .read_done_slot    (read_done_slot),
    .read_done_ok      (read_done_ok),
    .dropped_packet    (dropped_packet),
    .write_queue_valid (write_queue_valid),
    .write_queue_slot  (write_queue_slot),
    .write_queue_tid   (write_queue_tid),
    .write_queue_beats (write_queue_beats),
    .write_data        (write_data),
    .write_tid         (write_tid),
    .write_last        (write_last),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .port_last_taken   (drv_wr_tvalid & drv_wr_tready & drv_wr_tlast),
    .write_done_valid  (write_done_valid),
    .write_done_slot   (write_done_slot)
  );

  // submission merge
  sq_mux u_sq_mux (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .write_valid   (write_command_valid),
    .write_command (write_command),
    .write_ready   (write_command_ready),
    .command_valid (command_valid),
    .command       (command),
    .command_ready (command_ready),
    .sq_data       (sq_data),
    .sq_drive      (sq_drive),
    .sq_last       (sq_last),
    .sq_valid      (sq_valid),
    .sq_ready      (sq_ready)
  );

  // status output
  status_out u_status_out (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .alloc_write         (alloc_valid & alloc_ready),
    .alloc_index         (alloc_index),
    .alloc_info          (alloc_info),
    .retire_valid        (retire_valid),
    .retire_index        (retire_index),
    .retire_status       (retire_status),
    .retire_ready        (retire_ready),
    .status_data         (status_data),
    .status_last         (status_last),
    .status_valid        (status_valid),
    .status_ready        (status_ready),
    .token_release_valid (token_release_valid),
    .token_release_row   (token_release_row),
    .retired             (retired)
  );

  // Chains are stitched on the placed database
  assign scan_out = 8'h00;

endmodule
