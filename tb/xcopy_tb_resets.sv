// Copy engine tests: resets
`timescale 1ns/1ps

module xcopy_tb_resets;
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;
  import xcopy_tb_lists::*;

  task automatic send(Lst l);
    xcopy_tb.u_host.send(l);
  endtask

  function automatic longint unsigned area(int blocks);
    return xcopy_tb.u_tests.area(blocks);
  endfunction

  function automatic int list_id();
    return xcopy_tb.u_tests.list_id();
  endfunction

  task automatic traffic(int lists);
    for (int i = 0; i < lists; i++)
      send(xcopy_tb.u_tests.random_list($urandom_range(4, 1), 30));
  endtask

  task automatic wait_access_start();
    while (!xcopy_tb.u_apb.in_access)
      @(posedge xcopy_tb.apb_clk);
  endtask

  // after a core reset: registers at reset values, table written again
  task automatic after_core_reset();
    xcopy_tb.wait_core_up();
    xcopy_tb.u_apb.expect_reg(REG_COPY_LIMIT, 32'h00FF);
    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'hC, 32'h0);
    xcopy_tb.standard_table();
  endtask

  // rising core_clk edges from the core reset pin's rise until host_cmd_tready is high
  task automatic core_pulse(output int edges);
    xcopy_tb.between_edges(0);
    xcopy_tb.core_down();
    #(50.0);
    xcopy_tb.core_rst_n = 1;
    edges = 0;
    #(0.01);
    while (!xcopy_tb.host_cmd_tready && edges < 20) begin
      @(posedge xcopy_tb.core_clk);
      edges++;
      @(negedge xcopy_tb.core_clk);
    end
  endtask

  // rising apb_clk edges from the APB reset pin's rise until an access that waited across the reset ends
  task automatic apb_pulse(output int edges);
    fork
      xcopy_tb.apb_reset(60.0);
      begin
        @(negedge xcopy_tb.apb_rst_n);
        #(15.0);
        xcopy_tb.u_apb.expect_reg(REG_ID, 32'h5843_5031);
      end
      begin
        @(posedge xcopy_tb.apb_rst_n);
        edges = 0;
        #(0.01);
        while (!xcopy_tb.apb_pready && edges < 20) begin
          @(posedge xcopy_tb.apb_clk);
          edges++;
          @(negedge xcopy_tb.apb_clk);
        end
      end
    join
  endtask

  // with test_mode high and scan_en low the reset pins act without the two synchronizer cycles
  task automatic direct_resets();
    int core_sync;
    int core_direct;
    int apb_sync;
    int apb_direct;
    board.say("resets in test mode");
    xcopy_tb.u_tests.quiet_ports();

    // measure each reset through its synchronizer
    core_pulse(core_sync);
    after_core_reset();
    apb_pulse(apb_sync);

    // measure again with test_mode high
    xcopy_tb.test_mode = 1;
    core_pulse(core_direct);
    after_core_reset();
    apb_pulse(apb_direct);
    board.say($sformatf("host_cmd_tready %0d edges after the core reset pin, %0d in test mode", core_sync,
                        core_direct));
    board.say($sformatf("access waiting across the APB reset ends %0d edges after the pin, %0d in test mode",
                        apb_sync, apb_direct));
    if (core_direct != core_sync - 2)
      board.fail($sformatf("core reset in test mode released after %0d edges, expected %0d", core_direct,
                           core_sync - 2));
    if (apb_direct != apb_sync - 2)
      board.fail($sformatf("APB reset in test mode released after %0d edges, expected %0d", apb_direct,
                           apb_sync - 2));

    // run lists in test mode, then after it
    traffic(2);
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters(0);
    xcopy_tb.test_mode = 0;
    traffic(2);
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters(0);
  endtask

  // core and APB resets alone and together, in mid-traffic, mid-list and mid-access
  task automatic resets();
    logic [31:0] data;
    bit err;
    Lst l;
    longint at;
    xcopy_tb.u_tests.start();

    // core reset in mid-traffic; stale completions and packets arrive once new tags are out
    board.say("core reset in mid-traffic");
    xcopy_tb.u_tests.busy_ports();
    board.rd_lat_min = 100;
    board.rd_lat_max = 400;
    board.cpl_lat_min = 600;
    board.cpl_lat_max = 900;
    board.wr_lat_min = 300;
    board.wr_lat_max = 600;
    traffic(5);
    xcopy_tb.cycles($urandom_range(600, 300));
    board.stale_mode = 1;
    board.stale_delay = 2000;
    xcopy_tb.core_reset(50.0);
    board.stale_mode = 0;
    board.cpl_lat_min = 100;
    board.cpl_lat_max = 400;
    board.wr_lat_min = 5;
    board.wr_lat_max = 40;
    after_core_reset();
    traffic(4);
    xcopy_tb.wait_idle(60000);
    board.say($sformatf("%0d stale completions and %0d stale packets dropped", board.dropped_cpl, board.dropped_pkt));
    if (board.dropped_cpl == 0 || board.dropped_pkt == 0)
      board.fail("no stale traffic reached the engine after the core reset");
    xcopy_tb.check_idle_counters(0);

    // a stale Copy completion arrives while the Copy sent again holds the same tag
    board.say("stale Copy completion");
    xcopy_tb.u_tests.quiet_ports();
    l = xcopy_tb.u_tests.one_segment(4, 4, 20);
    l.segs[0].plan_cpl_lat[0] = 600;
    send(l);
    xcopy_tb.cycles(100);
    board.stale_mode = 1;
    board.stale_delay = 2400;
    xcopy_tb.core_reset(50.0);
    board.stale_mode = 0;
    after_core_reset();
    l = xcopy_tb.u_tests.one_segment(4, 4, 20);
    l.segs[0].plan_cpl_lat[0] = 2500;
    send(l);
    xcopy_tb.wait_idle();
    if (board.dropped_cpl != 1)
      board.fail($sformatf("%0d stale Copy completions reached the engine, expected 1", board.dropped_cpl));
    xcopy_tb.check_idle_counters(0);

    // STATUS shows a long core reset
    fork
      xcopy_tb.core_reset(400.0);
      begin
        #(150.0);
        xcopy_tb.u_apb.expect_reg(REG_STATUS, 32'h1);
      end
    join
    after_core_reset();

    // core reset in mid-list: the rest of the list is discarded, the next list is parsed
    board.say("core reset in mid-list");
    xcopy_tb.u_tests.quiet_ports();
    board.host_gap_pct = 60;
    begin
      Xcopy x;
      x = xcopy_tb.u_tests.targets('{0, 1, 2, 3});
      for (int k = 0; k < 14; k++)
        void'(x.seg(k % 4, 3 - k % 4, 2, area(2), area(2)));
      l = plan_xcopy(x, list_id());
    end
    at = xcopy_tb.u_host.beats_taken;
    send(l);
    while (xcopy_tb.u_host.beats_taken < at + 9)
      @(posedge xcopy_tb.core_clk);
    xcopy_tb.u_host.keep_tail = 1;
    fork
      xcopy_tb.core_reset(50.0);
      begin
        #(5.0);
        l = xcopy_tb.u_tests.one_segment(0, 1, 4);
        send(l);
      end
    join
    xcopy_tb.u_host.keep_tail = 0;
    if (xcopy_tb.u_host.tail_beats < 5)
      board.fail("the list was not cut by the reset");
    xcopy_tb.wait_idle();
    if (l.recs[0].t_offer < 0)
      board.fail("no record for the list sent after the cut one");
    after_core_reset();
    xcopy_tb.check_idle_counters(0);

    direct_resets();

    // APB reset in mid-traffic and in mid-access: the core carries on
    board.say("APB reset in mid-traffic");
    xcopy_tb.u_tests.busy_ports();
    traffic(4);
    xcopy_tb.cycles(200);
    fork
      xcopy_tb.u_apb.access(1, REG_COPY_LIMIT, 32'h0000_0055, data, err);
      begin
        wait_access_start();
        xcopy_tb.apb_cycles($urandom_range(3));
        xcopy_tb.apb_reset(50.0);
      end
    join
    xcopy_tb.u_apb.read(REG_COPY_LIMIT, data);
    if (data != 32'h00FF && data != 32'h0055)
      board.fail($sformatf("COPY_LIMIT reads %08h after a cut write", data));
    xcopy_tb.u_apb.mirror(REG_COPY_LIMIT, data);
    xcopy_tb.wait_idle(60000);
    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'h1C, {1'b1, 27'h0, 4'd1});

    // an access started during an APB reset completes after it
    fork
      xcopy_tb.apb_reset(60.0, 1);
      begin
        #(15.0);
        xcopy_tb.u_apb.expect_reg(REG_ID, 32'h5843_5031);
        xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'h8, 32'h1);
      end
    join

    // both resets in mid-traffic
    board.say("both resets in mid-traffic");
    traffic(4);
    xcopy_tb.cycles($urandom_range(500, 100));
    xcopy_tb.both_resets(50.0);
    after_core_reset();
    traffic(3);
    xcopy_tb.wait_idle(60000);
    xcopy_tb.check_idle_counters(0);

    // core reset at each cycle of a core register read
    board.say("core reset across an access");
    for (int k = 0; k < 72; k += 4) begin
      longint reset_at;
      xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h1234);
      reset_at = -1;
      fork
        xcopy_tb.u_apb.access(0, REG_COPY_LIMIT, 0, data, err);
        begin
          wait_access_start();
          xcopy_tb.cycles(k);
          xcopy_tb.between_edges(0);
          reset_at = board.apb_cycle;
          xcopy_tb.core_down();
          #(50.0);
          xcopy_tb.core_rst_n = 1;
        end
      join
      if (!err && data != 32'h1234)
        board.fail($sformatf("read across a core reset %0d cycles into the access returned %08h without pslverr (APB cycles: setup %0d, reset %0d, end %0d)",
                             k, data, xcopy_tb.u_apb.setup_cycle, reset_at, xcopy_tb.u_apb.end_cycle));
      if (xcopy_tb.u_apb.end_cycle > reset_at + 4 && !err)
        board.fail("an access waiting at a core reset ended without pslverr");
      if (err && xcopy_tb.u_apb.end_cycle > reset_at + 4 && xcopy_tb.u_apb.setup_cycle < reset_at)
        board.fail($sformatf("pslverr came %0d APB cycles after the core reset",
                             xcopy_tb.u_apb.end_cycle - reset_at));
      xcopy_tb.wait_core_up();
    end

    xcopy_tb.u_edges.refusals();

    // APB reset at each cycle of a core register write
    board.say("APB reset across an access");
    for (int k = 0; k < 7; k++) begin
      logic [31:0] old;
      old = board.timeout;
      fork
        xcopy_tb.u_apb.access(1, REG_TOKEN_TIMEOUT, 32'h100 + k, data, err);
        begin
          wait_access_start();
          xcopy_tb.apb_cycles(k);
          xcopy_tb.apb_reset(50.0);
        end
      join
      xcopy_tb.u_apb.read(REG_TOKEN_TIMEOUT, data);
      if (data != old && data != 32'h100 + k)
        board.fail($sformatf("TOKEN_TIMEOUT reads %08h after a write cut by the APB reset", data));
      xcopy_tb.u_apb.mirror(REG_TOKEN_TIMEOUT, data);
    end

    // both resets at a few points of an access
    board.say("both resets across an access");
    for (int k = 0; k < 3; k++) begin
      fork
        xcopy_tb.u_apb.access(0, REG_COPY_LIMIT, 0, data, err);
        begin
          wait_access_start();
          xcopy_tb.apb_cycles(2 * k);
          xcopy_tb.both_resets(50.0);
        end
      join
      xcopy_tb.wait_core_up();
    end

    // traffic after it all
    board.say("traffic after the resets");
    after_core_reset();
    xcopy_tb.u_tests.busy_ports();
    traffic(4);
    xcopy_tb.wait_idle(60000);
    xcopy_tb.check_idle_counters(0);
  endtask

endmodule
