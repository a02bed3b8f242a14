// Copy engine testbench
`timescale 1ns/1ps

module xcopy_tb;
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;
  import xcopy_tb_lists::*;

  real          core_period = 1.111;
  real          apb_period = 10.0;
  real          apb_phase;
  longint       limit_cycles = 200000;

  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 1;
  logic         apb_rst_n = 1;
  logic         test_mode = 0;

  logic [255:0] host_cmd_tdata;
  logic [31:0]  host_cmd_tkeep;
  logic [31:0]  host_cmd_tuser;
  logic         host_cmd_tlast;
  logic         host_cmd_tvalid;
  logic         host_cmd_tready;
  logic [63:0]  host_sts_tdata;
  logic         host_sts_tlast;
  logic         host_sts_tvalid;
  logic         host_sts_tready;
  logic [255:0] drv_sq_data;
  logic [3:0]   drv_sq_drive;
  logic         drv_sq_last;
  logic         drv_sq_valid;
  logic         drv_sq_ready;
  logic [127:0] drv_cq_data;
  logic         drv_cq_valid;
  logic         drv_cq_ready;
  logic [255:0] drv_rd_tdata;
  logic [7:0]   drv_rd_tid;
  logic         drv_rd_tlast;
  logic         drv_rd_tvalid;
  logic         drv_rd_tready;
  logic [255:0] drv_wr_tdata;
  logic [7:0]   drv_wr_tid;
  logic         drv_wr_tlast;
  logic         drv_wr_tvalid;
  logic         drv_wr_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_phase = 0.5 + 8.0 * ($urandom_range(1000) / 1000.0);
    #(apb_phase);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  always @(negedge core_clk)
    board.cycle++;

  xcopy_engine dut (
    .core_clk, .core_rst_n, .apb_clk, .apb_rst_n,
    .host_cmd_tdata, .host_cmd_tkeep, .host_cmd_tuser, .host_cmd_tlast, .host_cmd_tvalid, .host_cmd_tready,
    .host_sts_tdata, .host_sts_tlast, .host_sts_tvalid, .host_sts_tready,
    .drv_sq_data, .drv_sq_drive, .drv_sq_last, .drv_sq_valid, .drv_sq_ready,
    .drv_cq_data, .drv_cq_valid, .drv_cq_ready,
    .drv_rd_tdata, .drv_rd_tid, .drv_rd_tlast, .drv_rd_tvalid, .drv_rd_tready,
    .drv_wr_tdata, .drv_wr_tid, .drv_wr_tlast, .drv_wr_tvalid, .drv_wr_tready,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .test_mode, .scan_in(8'h00), .scan_out
  );

  xcopy_tb_host u_host (
    .core_clk, .host_cmd_tdata, .host_cmd_tkeep, .host_cmd_tuser, .host_cmd_tlast, .host_cmd_tvalid,
    .host_cmd_tready, .host_sts_tdata, .host_sts_tlast, .host_sts_tvalid, .host_sts_tready
  );

  xcopy_tb_drive u_drive (
    .core_clk, .drv_cq_data, .drv_cq_valid, .drv_cq_ready,
    .drv_sq_data, .drv_sq_drive, .drv_sq_last, .drv_sq_valid, .drv_sq_ready
  );

  xcopy_tb_data u_data (
    .core_clk, .drv_rd_tdata, .drv_rd_tid, .drv_rd_tlast, .drv_rd_tvalid, .drv_rd_tready,
    .drv_wr_tdata, .drv_wr_tid, .drv_wr_tlast, .drv_wr_tvalid, .drv_wr_tready
  );

  xcopy_tb_apb u_apb (
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr
  );

  xcopy_tb_checks u_checks (
    .core_clk, .core_rst_n, .apb_clk, .apb_rst_n, .test_mode, .host_cmd_tready,
    .host_sts_tdata, .host_sts_tlast, .host_sts_tvalid, .host_sts_tready,
    .drv_sq_data, .drv_sq_drive, .drv_sq_last, .drv_sq_valid, .drv_sq_ready, .drv_cq_ready, .drv_rd_tready,
    .drv_wr_tdata, .drv_wr_tid, .drv_wr_tlast, .drv_wr_tvalid, .drv_wr_tready, .apb_pready
  );

  xcopy_tb_tests u_tests ();
  xcopy_tb_faults u_faults ();
  xcopy_tb_resets u_resets ();
  xcopy_tb_races u_races ();
  xcopy_tb_edges u_edges ();

  // run the test that the plusargs name
  bit started = 1'b0;

  initial begin
    string name;
    int seed;
    name = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", limit_cycles));
    void'($urandom(seed));
    board.seed = seed;
    board.test = name;
    $display("test %s seed %0d core period %0.3f ns", name, seed, core_period);
    board.log($sformatf("run %s %0d", name, seed));
    #0.3;
    both_resets(50.0, 0);
    if (name inside {"smoke", "lists", "staged", "rates", "workload", "tokens", "errors", "resets"}) begin
      started = 1'b1;
    end else begin
      board.fail($sformatf("unknown test %s", name));
      finish();
    end
  end

  // Each test starts from an initial block of its own, so that Verilator
  // compiles it as a coroutine of its own; one block for all took 39 minutes
  initial begin
    wait (started);
    if (board.test == "smoke") begin
      u_tests.smoke();
      finish();
    end
  end

  initial begin
    wait (started);
    if (board.test == "lists") begin
      u_tests.lists();
      finish();
    end
  end

  initial begin
    wait (started);
    if (board.test == "staged") begin
      u_tests.staged();
      finish();
    end
  end

  initial begin
    wait (started);
    if (board.test == "rates") begin
      u_tests.rates();
      finish();
    end
  end

  initial begin
    wait (started);
    if (board.test == "workload") begin
      u_tests.workload();
      finish();
    end
  end

  initial begin
    wait (started);
    if (board.test == "tokens") begin
      u_faults.tokens();
      finish();
    end
  end

  initial begin
    wait (started);
    if (board.test == "errors") begin
      u_faults.errors();
      finish();
    end
  end

  initial begin
    wait (started);
    if (board.test == "resets") begin
      u_resets.resets();
      finish();
    end
  end

  // watchdog
  initial begin
    #1;
    while (board.cycle < limit_cycles)
      @(posedge core_clk);
    board.fail($sformatf("watchdog: test still running after %0d cycles", limit_cycles));
    board.dump_pending();
    finish();
  end

  task automatic finish();
    board.log("done");
    $display("cycles %0d, records %0d, commands %0d", board.cycle, board.records_seen, board.sq_commands);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", board.errors);
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // assert a reset somewhere inside a cycle, not on an edge
  task automatic between_edges(bit apb_side);
    real fraction;
    fraction = 0.1 + 0.8 * ($urandom_range(1000) / 1000.0);
    if (apb_side) begin
      @(posedge apb_clk);
      #(apb_period * fraction);
    end else begin
      @(posedge core_clk);
      #(core_period * fraction);
    end
  endtask

  function automatic void core_down();
    core_rst_n = 0;
    board.core_reset();
    u_host.core_reset();
    u_drive.core_reset();
    u_data.core_reset();
    board.log($sformatf("reset %0d core", board.cycle));
  endfunction

  task automatic core_reset(real low_ns = 50.0);
    between_edges(0);
    core_down();
    #(low_ns);
    core_rst_n = 1;
  endtask

  task automatic apb_reset(real low_ns = 50.0, bit now = 0);
    if (!now)
      between_edges(1);
    apb_rst_n = 0;
    board.log($sformatf("reset %0d apb", board.cycle));
    #(low_ns);
    apb_rst_n = 1;
  endtask

  task automatic both_resets(real low_ns = 50.0, bit mid = 1);
    if (mid)
      between_edges(0);
    apb_rst_n = 0;
    core_down();
    #(low_ns);
    core_rst_n = 1;
    #(0.1 + 2.0 * ($urandom_range(100) / 100.0));
    apb_rst_n = 1;
  endtask

  // wait for the engine, after a core reset, to show itself out of reset
  task automatic wait_core_up();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      u_apb.read(REG_STATUS, status);
      if (!status[0])
        return;
    end
    board.fail("STATUS still shows the core in reset");
  endtask

  task automatic wait_idle(int max_cycles = 30000);
    int count;
    count = 0;
    while (u_host.busy() || !board.idle() || board.cq_q.size() > 0 || board.rd_q.size() > 0
           || u_data.rd_cur != null || u_drive.cq_cur != null || u_data.wr_open) begin
      @(posedge core_clk);
      count++;
      if (count > max_cycles) begin
        board.fail($sformatf("engine not idle after %0d cycles", max_cycles));
        board.dump_pending();
        return;
      end
    end
    cycles(8);
  endtask

  // designator table: entry i on drive and namespace, designators NAA 6
  function automatic logic [63:0] designator(int entry);
    return {8'h60, 8'hA5, 16'(board.seed), 16'h3C00, 16'(entry)};
  endfunction

  task automatic table_entry(int entry, logic [63:0] desig, int drive, int unsigned ns, bit valid);
    logic [11:0] base;
    base = REG_TABLE + 12'(16 * entry);
    u_apb.write(base + 12'h0, desig_low(desig));
    u_apb.write(base + 12'h4, desig_high(desig));
    u_apb.write(base + 12'h8, ns);
    u_apb.write(base + 12'hC, {valid, 27'h0, 4'(drive)});
  endtask

  // standard table: entries 0 to 7 valid, spread over four drives
  task automatic standard_table();
    int drives[8] = '{0, 1, 2, 3, 0, 1, 2, 3};
    int unsigned names[8] = '{32'h0000_0001, 32'h8000_0001, 32'h0001_3005, 32'h7FFF_F007,
                              32'h00A0_0002, 32'hC350_0003, 32'h2468_0006, 32'hFFFF_F008};
    for (int i = 0; i < 8; i++)
      table_entry(i, designator(i), drives[i], names[i], 1);
  endtask

  // counters and occupancy once the engine is idle
  task automatic check_idle_counters(int tokens = -1);
    u_apb.expect_reg(REG_SEG_RETIRED, board.records_seen);
    u_apb.expect_reg(REG_LISTS_RECEIVED, board.lists_started);
    u_apb.expect_reg(REG_DROPPED_CPL, board.dropped_cpl);
    u_apb.expect_reg(REG_DROPPED_PKT, board.dropped_pkt);
    u_apb.expect_reg(REG_OCCUPANCY, {1'b0, 7'(tokens), 1'b0, 7'h0, 4'h0, 4'h8, 1'b0, 7'h0},
                     (tokens < 0) ? 32'h80FF_FFFF : 32'hFFFF_FFFF);
  endtask

endmodule
