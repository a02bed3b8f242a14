// Port rules
`timescale 1ns/1ps

module xcopy_tb_checks (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,
  input logic         test_mode,
  input logic         host_cmd_tready,
  input logic [63:0]  host_sts_tdata,
  input logic         host_sts_tlast,
  input logic         host_sts_tvalid,
  input logic         host_sts_tready,
  input logic [255:0] drv_sq_data,
  input logic [3:0]   drv_sq_drive,
  input logic         drv_sq_last,
  input logic         drv_sq_valid,
  input logic         drv_sq_ready,
  input logic         drv_cq_ready,
  input logic         drv_rd_tready,
  input logic [255:0] drv_wr_tdata,
  input logic [7:0]   drv_wr_tid,
  input logic         drv_wr_tlast,
  input logic         drv_wr_tvalid,
  input logic         drv_wr_tready,
  input logic         apb_pready
);
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;

  bit           armed;
  int           core_up;
  int           apb_up;
  bit           cmd_ready_seen;
  bit           rd_ready_seen;

  // payloads held while valid and not ready
  logic [64:0]  sts_held;
  bit           sts_wait;
  logic [260:0] sq_held;
  bit           sq_wait;
  logic [264:0] wr_held;
  bit           wr_wait;

  // judge nothing before the first reset has acted
  always @(negedge core_rst_n)
    armed = 1;

  // count edges since each reset pin rose
  always @(posedge core_clk)
    core_up = core_rst_n ? core_up + 1 : 0;

  always @(posedge apb_clk)
    apb_up = apb_rst_n ? apb_up + 1 : 0;

  // no handshake from a reset's assertion until two cycles after its release
  // Allow no synchronizer cycles while test_mode is high, because the pins then drive the resets directly.
  always @(posedge core_clk)
    if (armed && core_up <= (test_mode ? 0 : 2)) begin
      if (host_cmd_tready || host_sts_tvalid || drv_sq_valid || drv_cq_ready || drv_rd_tready || drv_wr_tvalid)
        board.fail($sformatf("port ready or valid high in core reset: cmd %0d sts %0d sq %0d cq %0d rd %0d wr %0d",
                             host_cmd_tready, host_sts_tvalid, drv_sq_valid, drv_cq_ready, drv_rd_tready,
                             drv_wr_tvalid));
      sts_wait = 0;
      sq_wait = 0;
      wr_wait = 0;
      cmd_ready_seen = 0;
      rd_ready_seen = 0;
    end

  always @(posedge apb_clk)
    if (armed && apb_up <= (test_mode ? 0 : 2) && apb_pready)
      board.fail("apb_pready high in APB reset");

  // ports come up after reset; completions are taken in every cycle
  always @(posedge core_clk)
    if (armed && core_up > 2) begin
      cmd_ready_seen |= host_cmd_tready;
      rd_ready_seen |= drv_rd_tready;
      if (core_up == 8 && !(cmd_ready_seen && rd_ready_seen))
        board.fail("host_cmd_tready or drv_rd_tready not up within six cycles of the core reset release");
      if (core_up >= 6 && !drv_cq_ready)
        board.fail("drv_cq_ready low outside reset");
    end

  // valid stays up and the payload holds until taken
  always @(posedge core_clk)
    if (armed && core_up > 2) begin
      if (sts_wait && (!host_sts_tvalid || {host_sts_tlast, host_sts_tdata} != sts_held))
        board.fail("host_sts changed while valid and not ready");
      if (sq_wait && (!drv_sq_valid || {drv_sq_last, drv_sq_drive, drv_sq_data} != sq_held))
        board.fail("drv_sq changed while valid and not ready");
      if (wr_wait && (!drv_wr_tvalid || {drv_wr_tlast, drv_wr_tid, drv_wr_tdata} != wr_held))
        board.fail("drv_wr changed while valid and not ready");
      sts_wait = host_sts_tvalid && !host_sts_tready;
      sts_held = {host_sts_tlast, host_sts_tdata};
      sq_wait = drv_sq_valid && !drv_sq_ready;
      sq_held = {drv_sq_last, drv_sq_drive, drv_sq_data};
      wr_wait = drv_wr_tvalid && !drv_wr_tready;
      wr_held = {drv_wr_tlast, drv_wr_tid, drv_wr_tdata};
    end

endmodule
