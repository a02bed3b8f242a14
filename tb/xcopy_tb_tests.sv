// Copy engine tests: registers, lists, staging and throughput
`timescale 1ns/1ps

module xcopy_tb_tests;
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;
  import xcopy_tb_lists::*;

  longint unsigned next_lba = 64'h10_0000;
  int              next_id = 1;

  // fresh LBA range on every drive, so segments never overlap
  // the high LBA bits are random, the low ones grow, so no two ranges meet
  function automatic longint unsigned area(int blocks);
    longint unsigned start;
    start = (longint'($urandom_range(32'h7FFFF)) << 29) + next_lba;
    next_lba += ((blocks + 64) / 64) * 64 + 64 * $urandom_range(3);
    return start;
  endfunction

  function automatic int list_id();
    next_id = (next_id + 1) % 256;
    return next_id;
  endfunction

  // list over the standard table entries
  function automatic Xcopy targets(int entries[$]);
    Xcopy x;
    x = new;
    foreach (entries[i])
      x.target(xcopy_tb.designator(entries[i]));
    return x;
  endfunction

  function automatic Lst one_segment(int src, int dst, int blocks, int bound = 0);
    Xcopy x;
    Lst l;
    x = targets('{src, dst});
    void'(x.seg(0, 1, blocks, area(blocks), area(blocks)));
    l = plan_xcopy(x, list_id());
    if (l.segs.size() > 0)
      l.segs[0].bound = bound;
    return l;
  endfunction

  // random list of staged and Copy segments over the standard table
  function automatic Lst random_list(int count, int max_blocks);
    Xcopy x;
    int entries[$];
    for (int i = 0; i < 4; i++)
      entries.push_back($urandom_range(7));
    x = targets(entries);
    for (int k = 0; k < count; k++) begin
      int blocks;
      blocks = (max_blocks > 0 && $urandom_range(9) == 0) ? 0 : $urandom_range(max_blocks, 1);
      void'(x.seg($urandom_range(3), $urandom_range(3), blocks, area(blocks), area(blocks)));
    end
    return plan_xcopy(x, list_id());
  endfunction

  task automatic send(Lst l);
    xcopy_tb.u_host.send(l);
  endtask

  task automatic quiet_ports();
    board.sq_ready_pct = 100;
    board.wr_ready_pct = 100;
    board.sts_ready_pct = 100;
    board.host_gap_pct = 0;
    board.rd_gap_pct = 0;
    board.cq_gap_pct = 0;
    board.rd_div = 1;
    board.wr_div = 1;
  endtask

  task automatic busy_ports();
    board.sq_ready_pct = 70;
    board.wr_ready_pct = 70;
    board.sts_ready_pct = 60;
    board.host_gap_pct = 30;
    board.rd_gap_pct = 20;
    board.cq_gap_pct = 20;
  endtask

  task automatic start(bit with_table = 1);
    xcopy_tb.wait_core_up();
    if (with_table)
      xcopy_tb.standard_table();
  endtask

  // registers, one Copy and one staged segment, latency bound
  task automatic smoke();
    logic [31:0] data;
    bit err;
    logic [11:0] unlisted[$] = '{12'h008, 12'h00C, 12'h01C, 12'h034, 12'h040, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};
    start(0);

    // check reset values
    board.say("registers");
    xcopy_tb.u_apb.expect_reg(REG_ID, 32'h5843_5031);
    xcopy_tb.u_apb.expect_reg(REG_ID | 12'h3, 32'h5843_5031);
    xcopy_tb.u_apb.expect_reg(REG_STATUS, 32'h0);
    xcopy_tb.u_apb.expect_reg(REG_COPY_LIMIT, 32'h00FF);
    xcopy_tb.u_apb.expect_reg(REG_TIMER_PRESCALE, 32'h3FFF);
    xcopy_tb.u_apb.expect_reg(REG_TOKEN_TIMEOUT, 32'h0400);
    xcopy_tb.check_idle_counters(0);
    for (int i = 0; i < 16; i += 5)
      for (int j = 0; j < 16; j += 4)
        xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'(16 * i + j), 32'h0);

    // check that unlisted addresses end with an error
    foreach (unlisted[i]) begin
      xcopy_tb.u_apb.access(0, unlisted[i], 0, data, err);
      if (!err)
        board.fail($sformatf("read of unlisted address %03h without pslverr", unlisted[i]));
      xcopy_tb.u_apb.access(1, unlisted[i], $urandom, data, err);
      if (!err)
        board.fail($sformatf("write to unlisted address %03h without pslverr", unlisted[i]));
    end

    // check reserved bits and read-back
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'hFFFF_ABCD);
    xcopy_tb.u_apb.expect_reg(REG_COPY_LIMIT, 32'h0000_ABCD);
    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, 32'h5A5A_0123);
    xcopy_tb.u_apb.expect_reg(REG_TIMER_PRESCALE, 32'h0000_0123);
    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 32'hA5A5_FEDC);
    xcopy_tb.u_apb.expect_reg(REG_TOKEN_TIMEOUT, 32'h0000_FEDC);
    xcopy_tb.u_apb.write(REG_TABLE + 12'hFC, 32'hFFFF_FFFF);
    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'hFC, 32'h8000_000F);
    xcopy_tb.u_apb.write(REG_TABLE + 12'hF0, 32'hA5C3_0F96);
    xcopy_tb.u_apb.write(REG_TABLE + 12'hF4, 32'h5A3C_F069);
    xcopy_tb.u_apb.write(REG_TABLE + 12'hF8, 32'hDEAD_BEEF);
    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'hF0, 32'hA5C3_0F96);
    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'hF4, 32'h5A3C_F069);
    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'hF8, 32'hDEAD_BEEF);
    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'h1C, 32'h0);
    xcopy_tb.table_entry(15, 0, 0, 0, 0);
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h00FF);
    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, 32'h3FFF);
    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 32'h0400);
    xcopy_tb.standard_table();

    // measure the latency bound on an idle engine
    board.say("latency bound");
    quiet_ports();
    send(one_segment(0, 0, 12, 10));
    xcopy_tb.wait_idle();
    send(one_segment(1, 2, 5, 10));
    xcopy_tb.wait_idle();
    send(one_segment(3, 5, 8, 10));
    xcopy_tb.wait_idle();

    // mixed lists with some back-pressure
    board.say("mixed lists");
    busy_ports();
    for (int i = 0; i < 4; i++)
      send(random_list(3, 20));
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters(0);
  endtask

  // Copy splitting, zero-block segments, target mapping and every list error
  task automatic lists();
    Xcopy x;
    Lst l;
    start();
    quiet_ports();

    // split Copies at COPY_LIMIT
    board.say("Copy splitting");
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 7);
    send(one_segment(4, 4, 30));
    xcopy_tb.wait_idle();
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 0);
    send(one_segment(6, 6, 5));
    xcopy_tb.wait_idle();
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h00FF);
    send(one_segment(7, 7, 300));
    xcopy_tb.wait_idle();

    // zero-block segments between real ones
    board.say("zero-block segments");
    x = targets('{0, 1, 0});
    void'(x.seg(0, 2, 8, area(8), area(8)));
    void'(x.seg(0, 1, 0, area(1), area(1)));
    void'(x.seg(0, 1, 3, area(3), area(3)));
    void'(x.seg(2, 1, 0, area(1), area(1)));
    send(plan_xcopy(x, list_id()));
    xcopy_tb.wait_idle();

    // two lists whose index 0 maps to different drives, sent back to back
    board.say("target mapping");
    busy_ports();
    x = targets('{2, 3});
    void'(x.seg(0, 1, 20, area(20), area(20)));
    void'(x.seg(1, 0, 9, area(9), area(9)));
    send(plan_xcopy(x, list_id()));
    x = targets('{3, 2});
    void'(x.seg(0, 1, 17, area(17), area(17)));
    void'(x.seg(0, 0, 6, area(6), area(6)));
    send(plan_xcopy(x, list_id()));
    x = new;
    for (int i = 0; i < 16; i++)
      x.target(xcopy_tb.designator(i % 8));
    for (int k = 0; k < 12; k++) begin
      int blocks;
      blocks = $urandom_range(24);
      void'(x.seg(15 - k, k, blocks, area(blocks), area(blocks)));
    end
    send(plan_xcopy(x, list_id()));
    xcopy_tb.wait_idle();

    // duplicate designators resolve to the first valid entry
    board.say("table rules");
    quiet_ports();
    xcopy_tb.table_entry(9, xcopy_tb.designator(90), 0, 9, 0);
    xcopy_tb.table_entry(10, xcopy_tb.designator(90), 2, 10, 1);
    xcopy_tb.table_entry(11, xcopy_tb.designator(91), 3, 11, 1);
    xcopy_tb.table_entry(12, xcopy_tb.designator(91), 1, 12, 1);
    xcopy_tb.table_entry(8, xcopy_tb.designator(88), 1, 32'h5A5A_A00E, 1);
    xcopy_tb.table_entry(14, xcopy_tb.designator(94), 2, 32'hA5A5_500F, 1);
    x = new;
    x.target(xcopy_tb.designator(90));
    x.target(xcopy_tb.designator(91));
    x.target(xcopy_tb.designator(88));
    x.target(xcopy_tb.designator(94));
    void'(x.seg(0, 1, 11, area(11), area(11)));
    void'(x.seg(1, 0, 7, area(7), area(7)));
    void'(x.seg(2, 3, 9, area(9), area(9)));
    void'(x.seg(3, 2, 10, area(10), area(10)));
    void'(x.seg(2, 2, 5, area(5), area(5)));
    send(plan_xcopy(x, list_id()));
    xcopy_tb.wait_idle();
    list_errors();
    fuzz_lists(16);
    xcopy_tb.u_edges.list_shapes();
    xcopy_tb.u_edges.partial_keeps();
    xcopy_tb.u_edges.held_records();
    xcopy_tb.check_idle_counters();
  endtask

  // lists of random shape, some with one fault in a field
  task automatic fuzz_lists(int count);
    board.say("random list shapes");
    busy_ports();
    for (int n = 0; n < count; n++) begin
      Xcopy x;
      int entries[$];
      int targets_count;
      targets_count = $urandom_range(16, 1);
      for (int i = 0; i < targets_count; i++)
        entries.push_back($urandom_range(7));
      x = targets(entries);
      for (int k = $urandom_range(10, 1); k > 0; k--) begin
        int blocks;
        blocks = $urandom_range(20);
        void'(x.seg($urandom_range(targets_count - 1), $urandom_range(targets_count - 1), blocks, area(blocks),
                    area(blocks)));
      end
      x.pad = ($urandom_range(3) == 0) ? $urandom_range(40, 1) : 0;
      case ($urandom_range(9))
        0: x.cut = 4 * $urandom_range((16 + 32 * targets_count + 28 * x.segs.size()) / 4 - 1);
        1: x.segs[$urandom_range(x.segs.size() - 1)].kind = $urandom_range(255, 3);
        2: x.segs[$urandom_range(x.segs.size() - 1)].dst = targets_count + $urandom_range(3);
        3: x.target_kind[$urandom_range(targets_count - 1)] = 'hE0 + $urandom_range(3);
        4: x.seg_len = 28 * x.segs.size() + $urandom_range(27, 1);
        default: ;
      endcase
      send(plan_xcopy(x, list_id()));
    end
    xcopy_tb.wait_idle(60000);
    quiet_ports();
  endtask

  task automatic bad_list(Xcopy x, string what);
    board.say(what);
    send(plan_xcopy(x, list_id()));
  endtask

  // one list per row of the list error table
  task automatic list_errors();
    Xcopy x;
    board.say("list errors");
    busy_ports();

    // header rows
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.opcode = 'h84;
    bad_list(x, "operation code");
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.action = 'h05;
    bad_list(x, "service action");
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.inline_len = 4;
    bad_list(x, "inline data");
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.tgt_len = 48;
    bad_list(x, "target length");
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.seg_len = 30;
    bad_list(x, "segment length");
    x = new;
    for (int i = 0; i < 17; i++)
      x.target(xcopy_tb.designator(i % 8));
    void'(x.seg(0, 1, 4, area(4), area(4)));
    bad_list(x, "seventeen targets");

    // target rows
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.target_kind[1] = 'hE5;
    bad_list(x, "target type");
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.targets[0] = xcopy_tb.designator(77);
    bad_list(x, "unknown designator");
    xcopy_tb.table_entry(13, xcopy_tb.designator(93), 2, 13, 0);
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.targets[1] = xcopy_tb.designator(93);
    bad_list(x, "entry not valid");

    // segment rows
    for (int row = 0; row < 6; row++) begin
      SegDesc d;
      x = targets('{1, 2});
      void'(x.seg(0, 1, 9, area(9), area(9)));
      d = x.seg(1, 0, 5, area(5), area(5));
      void'(x.seg(0, 1, 3, area(3), area(3)));
      void'(x.seg(0, 0, 0, area(1), area(1)));
      case (row)
        0: d.kind = 'h03;
        1: d.length = 'h14;
        2: d.src = 2;
        3: d.dst = 7;
        4: d.src_lba = 64'h0000_FFFF_FFFF_FFFC;
        5: d.dst_lba = 64'h0001_0000_0000_0000;
      endcase
      bad_list(x, $sformatf("segment row %0d", row));
    end

    // the last block of the 48-bit range is still good
    x = targets('{1, 1});
    void'(x.seg(0, 1, 8, 64'h0000_FFFF_FFFF_FFF8, area(8)));
    bad_list(x, "end of the LBA range");

    // cut lists: in the header, in the targets, inside and between segments
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.cut = 10;
    bad_list(x, "cut header");
    x = targets('{0, 1}); void'(x.seg(0, 1, 4, area(4), area(4))); x.cut = 40;
    bad_list(x, "cut targets");
    x = targets('{0, 2, 1});
    for (int k = 0; k < 4; k++)
      void'(x.seg(k % 3, (k + 1) % 3, 6, area(6), area(6)));
    x.cut = 16 + 96 + 28 * 2 + 13;
    bad_list(x, "cut segment");
    x = targets('{0, 2, 1});
    for (int k = 0; k < 3; k++)
      void'(x.seg(k % 3, (k + 1) % 3, 6, area(6), area(6)));
    x.cut = 16 + 96 + 28 * 2;
    bad_list(x, "cut between segments");

    // bytes past the lengths are ignored
    x = targets('{2, 0});
    void'(x.seg(0, 1, 7, area(7), area(7)));
    void'(x.seg(1, 0, 2, area(2), area(2)));
    x.pad = 75;
    bad_list(x, "trailing bytes");
    xcopy_tb.wait_idle();
  endtask

  // staged and Copy segments under back-pressure, and segment overlap
  task automatic staged();
    Lst l;
    start();

    // overlap: the second segment's read goes out before the first one's write
    board.say("segment overlap");
    quiet_ports();
    begin
      Xcopy x;
      x = targets('{0, 1});
      void'(x.seg(0, 1, 8, area(8), area(8)));
      void'(x.seg(0, 1, 8, area(8), area(8)));
      l = plan_xcopy(x, list_id());
    end
    l.segs[0].plan_rd_lat[0] = 60;
    l.segs[0].plan_cpl_lat[0] = 60;
    send(l);
    xcopy_tb.wait_idle();
    if (!(l.segs[1].pieces.size() > 0 && l.segs[0].pieces.size() > 0
          && l.segs[1].pieces[0].t_issue < l.segs[0].pieces[0].t_wr_issue))
      board.fail("segment 1 did not read before segment 0 wrote");

    // write status only after the last write completion
    board.say("status after the last write");
    l = one_segment(2, 3, 8);
    l.segs[0].plan_wr_lat[0] = 150;
    send(l);
    xcopy_tb.wait_idle();
    xcopy_tb.u_edges.high_tags();

    // random lists under back-pressure and input stalls
    board.say("random lists, busy ports");
    busy_ports();
    board.cpl_lat_max = 200;
    for (int i = 0; i < 14; i++) begin
      send(random_list($urandom_range(6, 1), 40));
      if (i % 5 == 4)
        xcopy_tb.cycles(300);
    end
    xcopy_tb.wait_idle(60000);

    // long segments that straddle beats, quiet ports
    board.say("long segments");
    quiet_ports();
    for (int i = 0; i < 3; i++)
      send(random_list(5, 70));
    xcopy_tb.wait_idle(60000);
    xcopy_tb.check_idle_counters(0);
  endtask

  // each stream at rates 1/1 to 1/4 against the other at full rate
  task automatic rates();
    start();
    quiet_ports();
    board.rd_lat_min = 2;
    board.rd_lat_max = 6;
    board.cpl_lat_min = 2;
    board.cpl_lat_max = 6;
    board.wr_lat_min = 2;
    board.wr_lat_max = 6;
    for (int side = 0; side < 2; side++)
      for (int k = 1; k <= 4; k++) begin
        real rd_share;
        real wr_share;
        board.rd_div = side ? 1 : k;
        board.wr_div = side ? k : 1;
        xcopy_tb.u_data.clear_stats();
        send(one_segment(1, 3, 96));
        xcopy_tb.wait_idle();
        rd_share = real'(xcopy_tb.u_data.rd_beats) / real'(xcopy_tb.u_data.rd_beats + xcopy_tb.u_data.rd_stalls);
        wr_share = real'(xcopy_tb.u_data.wr_beats) / real'(xcopy_tb.u_data.wr_beats + xcopy_tb.u_data.wr_bubbles);
        board.say($sformatf("read stream 1/%0d, write stream 1/%0d: %0.3f of read beats taken when offered, %0.3f of write ready cycles used",
                            board.rd_div, board.wr_div, rd_share, wr_share));
        if (rd_share < 0.97 || wr_share < 0.97)
          board.fail($sformatf("stream rate lost at read 1/%0d, write 1/%0d", board.rd_div, board.wr_div));
      end
    board.rd_div = 1;
    board.wr_div = 1;
    xcopy_tb.check_idle_counters(0);
  endtask

  // sustained staged copy of 1 MiB between two drives
  task automatic workload();
    longint window;
    real rate;
    start();
    quiet_ports();
    board.rd_lat_min = 200;
    board.rd_lat_max = 200;
    board.cpl_lat_min = 200;
    board.cpl_lat_max = 200;
    board.wr_lat_min = 100;
    board.wr_lat_max = 100;
    xcopy_tb.u_data.clear_stats();
    for (int i = 0; i < 2; i++) begin
      Xcopy x;
      x = targets(i ? '{1, 0} : '{0, 1});
      for (int k = 0; k < 4; k++)
        void'(x.seg(0, 1, 256, area(256), area(256)));
      send(plan_xcopy(x, list_id()));
    end
    xcopy_tb.wait_idle(80000);
    window = xcopy_tb.u_data.wr_last - xcopy_tb.u_data.wr_first + 1;
    rate = 32.0 * real'(xcopy_tb.u_data.wr_beats) / real'(window);
    board.say($sformatf("%0d bytes written in %0d cycles", 32 * xcopy_tb.u_data.wr_beats, window));
    $display("FIGURE staged_bytes_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", board.cycle);
    if (xcopy_tb.u_data.wr_beats != 2048 * 16)
      board.fail($sformatf("workload wrote %0d beats, expected %0d", xcopy_tb.u_data.wr_beats, 2048 * 16));
    if (rate < 30.0)
      board.fail($sformatf("staged rate %0.2f bytes a cycle, below 30.0", rate));
    xcopy_tb.check_idle_counters(0);
  endtask

endmodule
