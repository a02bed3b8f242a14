// Copy engine tests: tokens and errors
`timescale 1ns/1ps

module xcopy_tb_faults;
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

  function automatic Lst populate(int lu, longint unsigned lbas[$], longint unsigned lens[$],
                                  longint unsigned timeout_field = 0);
    Lst l;
    l = plan_token(SA_POPULATE, list_id(), lu, lbas, lens);
    l.timeout_field = timeout_field;
    finish_token_bytes(l);
    return l;
  endfunction

  function automatic Lst wut(int lu, logic [31:0] id, longint unsigned offset, longint unsigned lbas[$],
                             longint unsigned lens[$]);
    Lst l;
    l = plan_token(SA_WUT, list_id(), lu, lbas, lens);
    l.token_id = id;
    l.offset = offset;
    finish_token_bytes(l);
    return l;
  endfunction

  // create a token over fresh ranges and wait for its record
  task automatic make_token(int lu, longint unsigned lens[$], longint unsigned timeout_field, output Token t);
    Lst l;
    longint unsigned lbas[$];
    foreach (lens[i])
      lbas.push_back(area(int'(lens[i])));
    l = populate(lu, lbas, lens, timeout_field);
    send(l);
    xcopy_tb.wait_idle();
    t = l.new_token;
    if (t == null || l.first_code != GOOD)
      board.fail("POPULATE TOKEN did not create its token");
  endtask

  task automatic use_token(int lu, Token t, longint unsigned offset, longint unsigned lens[$], int bound = 0);
    Lst l;
    longint unsigned lbas[$];
    foreach (lens[i])
      lbas.push_back(area(int'(lens[i])));
    l = wut(lu, t.id, offset, lbas, lens);
    l.bound = bound;
    send(l);
  endtask

  // valid tokens in OCCUPANCY, when none is close to expiry
  task automatic check_tokens();
    int live;
    int unsure;
    live = 0;
    unsure = 0;
    foreach (board.tokens[row])
      case (board.token_state(board.tokens[row], board.cycle, board.cycle + 200))
        0: live++;
        2: unsure++;
        default: ;
      endcase
    if (unsure == 0)
      xcopy_tb.u_apb.expect_reg(REG_OCCUPANCY, {1'b0, 7'(live), 24'h0}, 32'h7F00_0000);
  endtask

  // POPULATE TOKEN and WRITE USING TOKEN, expiry, in-use rule, walker collisions
  task automatic tokens();
    Token t;
    Token u;
    Lst l;
    Lst filled[$];
    int live;
    xcopy_tb.u_tests.start();
    xcopy_tb.u_tests.quiet_ports();
    xcopy_tb.u_races.token_releases();
    xcopy_tb.u_races.token_races();
    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, 0);
    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 40);

    // split into pieces: staged, Copy, and another namespace on the same drive
    board.say("token pieces");
    make_token(0, '{20, 12}, 0, t);
    use_token(1, t, 5, '{10, 14}, 16);
    xcopy_tb.wait_idle();
    use_token(0, t, 0, '{32}, 16);
    xcopy_tb.wait_idle();
    use_token(4, t, 30, '{1, 1}, 16);
    xcopy_tb.wait_idle();

    // token list errors
    check_tokens();
    board.say("token list errors");
    use_token(1, t, 20, '{13});
    begin
      Token forged;
      forged = new;
      forged.id = t.id ^ 32'h0000_0040;
      use_token(1, forged, 0, '{1});
      forged.id = {t.id[31:6], 6'(t.row + 17)};
      use_token(1, forged, 0, '{1});
      use_token(14, t, 0, '{1});
      use_token(1, t, 0, '{});
      use_token(1, t, 0, '{1, 1, 1});
      use_token(1, t, 0, '{0});
    end
    send(populate(14, '{area(4)}, '{4}));
    send(populate(2, '{}, '{}));
    send(populate(2, '{area(1), area(1), area(1)}, '{1, 1, 1}));
    send(populate(2, '{area(1), area(1)}, '{2, 0}));
    send(populate(2, '{64'h0000_FFFF_FFFF_FFF0}, '{17}));
    l = populate(2, '{area(4)}, '{4});
    l.bytes[14] = 0;
    l.bytes[15] = 20;
    void'(l.recs.pop_back());
    void'(add_rec(l, null, 0, 1, 1 << BAD_LIST, 0, 0));
    l.token_list = 0;
    send(l);
    l = wut(1, t.id, 0, '{area(2)}, '{2});
    void'(l.bytes.pop_back());
    void'(l.recs.pop_back());
    void'(add_rec(l, null, 0, 1, 1 << BAD_LIST, 0, 0));
    l.token_list = 0;
    send(l);
    xcopy_tb.wait_idle();

    xcopy_tb.u_edges.token_list_cuts();

    // a timeout field above FFFFh counts as FFFFh
    check_tokens();
    board.say("long timeout");
    make_token(3, '{6}, 64'h0001_0002, u);
    xcopy_tb.cycles(700);
    use_token(3, u, 0, '{6});
    xcopy_tb.wait_idle();

    // expiry by the timer
    check_tokens();
    board.say("token expiry");
    make_token(5, '{8}, 3, u);
    use_token(6, u, 0, '{4});
    xcopy_tb.wait_idle();
    xcopy_tb.cycles(1000);
    use_token(6, u, 0, '{4});
    xcopy_tb.wait_idle();

    // a timeout of one tick
    make_token(7, '{2}, 1, u);
    xcopy_tb.cycles(700);
    use_token(0, u, 0, '{2});
    xcopy_tb.wait_idle();

    // in use: a second WRITE USING TOKEN is refused while a slow copy runs past the timeout
    check_tokens();
    board.say("token in use");
    make_token(0, '{24}, 3, u);
    board.rd_lat_min = 700;
    board.rd_lat_max = 800;
    use_token(1, u, 0, '{24});
    xcopy_tb.cycles(150);
    use_token(1, u, 0, '{4});
    xcopy_tb.wait_idle();
    board.rd_lat_min = 10;
    board.rd_lat_max = 60;
    use_token(1, u, 2, '{4});
    xcopy_tb.wait_idle();

    // a failed piece reports, the rest are NOT_DONE, and the token is released
    check_tokens();
    board.say("token copy with a read error");
    make_token(2, '{10, 10}, 0, u);
    l = wut(3, u.id, 0, '{area(20)}, '{20});
    l.fault_seg = 0;
    l.fault_piece = 1;
    l.fault_kind = F_RD_ERR;
    send(l);
    xcopy_tb.wait_idle();
    use_token(3, u, 0, '{3});
    xcopy_tb.wait_idle();

    // two tokens used back to back, records taken at random, each released for the next use
    board.say("two tokens in turn");
    begin
      Token a;
      Token b;
      make_token(1, '{6}, 20, a);
      make_token(2, '{6, 3}, 20, b);
      board.sts_ready_pct = 40;
      for (int i = 0; i < 4; i++) begin
        use_token(3, a, i, '{2});
        use_token(4, b, i, '{1, 2});
        send(xcopy_tb.u_tests.one_segment(5, 6, 3));
        xcopy_tb.wait_idle();
      end
      board.sts_ready_pct = 100;
    end

    // random splits of two source ranges over two destination ranges
    board.say("random token splits");
    for (int i = 0; i < 8; i++) begin
      longint unsigned first;
      longint unsigned second;
      longint unsigned offset;
      longint unsigned left;
      longint unsigned dst[$];
      first = $urandom_range(20, 1);
      second = $urandom_range(20, 1);
      make_token(i % 8, '{first, second}, 20, u);
      offset = $urandom_range(first + second - 2);
      left = first + second - offset;
      dst.push_back($urandom_range(left - 1, 1));
      if ($urandom_range(1))
        dst.push_back($urandom_range(left - dst[0], 1));
      use_token((i + $urandom_range(1)) % 8, u, offset, dst);
      xcopy_tb.wait_idle();
    end

    xcopy_tb.u_edges.token_rules();

    // walker against lists: create and use tokens at every phase of the tick
    check_tokens();
    board.say("walker collisions");
    for (int i = 0; i < 3; i++) begin
      Token v;
      make_token(i, '{2}, 30, v);
    end
    for (int i = 0; i < 24; i++) begin
      Token churn;
      make_token(i % 8, '{3}, 4, u);
      xcopy_tb.cycles($urandom_range(40));
      use_token((i + 1) % 8, u, 0, '{3});
      xcopy_tb.wait_idle();
      use_token(i % 8, u, 1, '{2});
      xcopy_tb.wait_idle();
      make_token((i + 3) % 8, '{1}, 1, churn);
      xcopy_tb.cycles($urandom_range(60));
    end
    xcopy_tb.wait_idle();

    // fill all 64 rows, then one more
    check_tokens();
    board.say("token space");
    xcopy_tb.cycles(3000);
    check_tokens();
    live = 0;
    foreach (board.tokens[row])
      if (board.token_state(board.tokens[row], board.cycle, board.cycle) != 1)
        live++;
    for (int i = live; i < 64; i++) begin
      l = populate(i % 8, '{area(1)}, '{1}, 200);
      filled.push_back(l);
      send(l);
    end
    xcopy_tb.wait_idle();
    send(populate(1, '{area(1)}, '{1}, 200));
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters(64);

    // every row holds its own token
    board.say("use every row");
    foreach (filled[i])
      if (filled[i].new_token != null && filled[i].first_code == GOOD) begin
        use_token((i + 1) % 8, filled[i].new_token, 0, '{1});
        if (i % 8 == 7)
          xcopy_tb.wait_idle();
      end
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters(64);
  endtask

  // staged list of three segments with one planned fault, on a chunk that the middle segment reaches
  function automatic Lst faulty_list(int src, int dst, int fault, int piece = 1);
    Xcopy x;
    Lst l;
    int blocks[3];
    blocks[0] = board.between(1, 24);
    blocks[1] = board.between(8 * piece + 1, 8 * piece + 16);
    blocks[2] = board.between(1, 16);
    x = xcopy_tb.u_tests.targets('{src, dst});
    foreach (blocks[k])
      void'(x.seg(0, 1, blocks[k], area(blocks[k]), area(blocks[k])));
    if (fault == F_CP_ERR)
      x.targets[1] = x.targets[0];
    l = plan_xcopy(x, list_id());
    inject(l, 1, piece, fault);
    return l;
  endfunction

  // full staged rate once the engine is idle again
  task automatic check_rate(string after);
    real rate;
    xcopy_tb.u_tests.quiet_ports();
    board.rd_lat_min = 5;
    board.rd_lat_max = 15;
    board.cpl_lat_min = 5;
    board.cpl_lat_max = 15;
    board.wr_lat_min = 5;
    board.wr_lat_max = 15;
    xcopy_tb.u_data.clear_stats();
    send(xcopy_tb.u_tests.one_segment(2, 1, 128));
    xcopy_tb.wait_idle();
    rate = 32.0 * real'(xcopy_tb.u_data.wr_beats) / real'(xcopy_tb.u_data.wr_last - xcopy_tb.u_data.wr_first + 1);
    board.say($sformatf("staged rate after %s: %0.2f bytes a cycle", after, rate));
    if (rate < 28.0)
      board.fail($sformatf("staged rate %0.2f after %s: a tag or credit was lost", rate, after));
    xcopy_tb.check_idle_counters();
  endtask

  // errors at each chunk phase, stray and duplicate completions, credit recovery
  task automatic errors();
    Lst l;
    Lst a;
    Piece held;
    int outstanding;
    int faults[7] = '{F_RD_ERR, F_RD_LATE, F_SHORT, F_LONG, F_WR_ERR, F_WR_EARLY, F_CP_ERR};
    xcopy_tb.u_tests.start();
    xcopy_tb.u_tests.busy_ports();
    board.rd_lat_max = board.between(30, 90);
    board.cpl_lat_max = board.between(40, 120);
    board.wr_lat_max = board.between(20, 60);

    // shuffle the faults
    for (int i = 6; i > 0; i--) begin
      int j;
      int kind;
      j = $urandom_range(i);
      kind = faults[i];
      faults[i] = faults[j];
      faults[j] = kind;
    end

    // one fault a list, at each phase of a chunk; a Copy segment has one command, so its fault is on that one
    board.say("chunk phases");
    board.say($sformatf("latencies up to %0d (read data), %0d (read completion), %0d (write completion)",
                        board.rd_lat_max, board.cpl_lat_max, board.wr_lat_max));
    foreach (faults[i])
      send(faulty_list(i % 4, 4 + (i + $urandom_range(3)) % 4, faults[i],
                       (faults[i] == F_CP_ERR) ? 0 : $urandom_range(2)));
    xcopy_tb.wait_idle();
    xcopy_tb.u_apb.write(REG_DROPPED_PKT, 0);
    check_rate("chunk errors");

    // all eight credits held by one segment, then one read fails
    board.say("read error with every credit held");
    xcopy_tb.u_tests.quiet_ports();
    l = xcopy_tb.u_tests.one_segment(0, 3, 128);
    for (int c = 0; c < 8; c++) begin
      l.segs[0].plan_rd_lat[c] = 400;
      l.segs[0].plan_cpl_lat[c] = 400;
    end
    l.segs[0].plan_cpl_lat[3] = 60;
    inject(l, 0, 3, F_RD_ERR);
    send(l);
    xcopy_tb.wait_idle();
    held = null;
    foreach (l.segs[0].pieces[i])
      if (l.segs[0].pieces[i].index == 3)
        held = l.segs[0].pieces[i];
    outstanding = 0;
    if (held != null)
      foreach (l.segs[0].pieces[i])
        if (l.segs[0].pieces[i].t_issue <= held.t_rd_cpl && l.segs[0].pieces[i].t_end > held.t_rd_cpl)
          outstanding++;
    board.say($sformatf("%0d chunks in flight when the read failed", outstanding));
    if (outstanding < 8)
      board.fail("the read error came with fewer than eight chunks in flight");
    check_rate("a read error with every credit held");

    // an earlier segment's last chunk is still reading when a later segment fails
    board.say("failure after an earlier segment");
    begin
      Xcopy x;
      x = xcopy_tb.u_tests.targets('{1, 2});
      void'(x.seg(0, 1, 16, area(16), area(16)));
      void'(x.seg(0, 1, 8, area(8), area(8)));
      void'(x.seg(0, 1, 8, area(8), area(8)));
      a = plan_xcopy(x, list_id());
    end
    a.segs[0].plan_rd_lat[1] = 500;
    a.segs[0].plan_cpl_lat[1] = 500;
    inject(a, 1, 0, F_RD_ERR);
    send(a);
    xcopy_tb.wait_idle();
    if (!(a.segs[0].pieces.size() == 2 && a.segs[1].pieces.size() == 1
          && a.segs[0].pieces[1].t_issue < a.segs[1].pieces[0].t_rd_cpl
          && a.segs[1].pieces[0].t_rd_cpl < a.segs[0].pieces[1].t_rd_cpl))
      board.fail("segment 1 did not fail while segment 0's last read was in flight");

    // duplicates, wrong epochs and write flags, all dropped and counted
    board.say("stray completions and packets");
    xcopy_tb.u_tests.busy_ports();
    for (int i = 0; i < 4; i++) begin
      Xcopy x;
      int first;
      int second;
      first = board.between(17, 32);
      second = board.between(9, 24);
      x = xcopy_tb.u_tests.targets('{i, i + 4, i});
      void'(x.seg(0, 1, first, area(first), area(first)));
      void'(x.seg(0, 2, second, area(second), area(second)));
      l = plan_xcopy(x, list_id());
      l.segs[0].plan_extra[0] = X_DUP;
      l.segs[0].plan_extra[1] = X_GHOST_CPL | X_GHOST_PKT;
      l.segs[0].plan_extra[2] = X_WBIT | X_DUP_WR;
      l.segs[1].plan_extra[0] = X_DUP | X_WBIT;
      l.segs[1].plan_extra[1] = X_GHOST_CPL;
      send(l);
    end
    xcopy_tb.wait_idle();
    stray();
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters();

    // counters clear on any write
    xcopy_tb.u_apb.write(REG_DROPPED_CPL, $urandom);
    xcopy_tb.u_apb.write(REG_DROPPED_PKT, $urandom);
    xcopy_tb.u_apb.write(REG_SEG_RETIRED, $urandom);
    xcopy_tb.u_apb.write(REG_LISTS_RECEIVED, $urandom);
    xcopy_tb.check_idle_counters();
    check_rate("stray completions");
    protocol_cases();
    xcopy_tb.u_races.release_collisions();
    xcopy_tb.u_edges.drained_packets();
    xcopy_tb.u_edges.slot_faults();
  endtask

  function automatic Lst chunk_list(int src, int dst, int blocks, int fault = F_NONE);
    Lst l;
    l = xcopy_tb.u_tests.one_segment(src, dst, blocks);
    if (fault != F_NONE)
      inject(l, 0, 0, fault);
    return l;
  endfunction

  // the counterexamples of the protocol models, as directed cases
  task automatic protocol_cases();
    Lst l;
    Lst copy;
    int ran;
    int stopped;
    xcopy_tb.u_tests.quiet_ports();

    // write error ahead of its data, with every other credit taken while the packet waits
    board.say("write error ahead of the write data");
    board.early_hold = 400;
    send(chunk_list(0, 1, 8, F_WR_EARLY));
    send(xcopy_tb.u_tests.one_segment(2, 3, 72));
    xcopy_tb.wait_idle();
    board.early_hold = 0;
    xcopy_tb.check_idle_counters();

    // read error long before the packet: no retirement until the last beat
    board.say("read error ahead of the packet");
    l = chunk_list(1, 2, 8);
    l.segs[0].plan_cpl_lat[0] = 5;
    l.segs[0].plan_rd_lat[0] = 300;
    inject(l, 0, 0, F_RD_ERR);
    send(l);
    xcopy_tb.wait_idle();

    // a failed chunk alone returns its tag and credit
    board.say("short packet alone");
    send(chunk_list(3, 0, 4, F_SHORT));
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters();

    // duplicates one and two cycles behind a Copy's completion
    board.say("duplicate Copy completions");
    l = xcopy_tb.u_tests.one_segment(5, 5, 40);
    l.segs[0].plan_extra[0] = X_DUP;
    send(l);
    xcopy_tb.wait_idle();
    l = xcopy_tb.u_tests.one_segment(6, 6, 40);
    l.segs[0].plan_extra[0] = X_DUP_LATE;
    send(l);
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters();

    // failed read, its duplicate two cycles behind and the packet's end in the same cycles
    board.say("duplicate against a slot release");
    for (int d = -3; d <= 3; d++) begin
      Lst good;
      longint gap;
      copy = xcopy_tb.u_tests.one_segment(7, 7, 30);
      copy.segs[0].plan_cpl_lat[0] = 150;
      send(copy);
      l = chunk_list(0, 2, 1);
      l.segs[0].plan_cpl_lat[0] = 40;
      l.segs[0].plan_rd_lat[0] = 40 - 15 + d;
      l.segs[0].plan_extra[0] = X_DUP_LATE;
      inject(l, 0, 0, F_RD_ERR);
      send(l);
      good = xcopy_tb.u_tests.one_segment(1, 3, 16);
      good.segs[0].plan_rd_lat[0] = 200;
      good.segs[0].plan_rd_lat[1] = 200;
      send(good);
      xcopy_tb.wait_idle();
      gap = l.segs[0].pieces[0].t_rd_data - l.segs[0].pieces[0].t_rd_cpl;
      if (gap < -4 || gap > 4)
        board.fail($sformatf("packet end %0d cycles from the failed completion, not near its duplicate", gap));
    end
    xcopy_tb.check_idle_counters();

    // read error in the cycle a Copy of the same list gets its ring entry
    board.say("failure while the next segment is allocated");
    ran = 0;
    stopped = 0;
    for (int k = 1; k <= 16; k++) begin
      Xcopy x;
      x = xcopy_tb.u_tests.targets('{0, 1});
      void'(x.seg(0, 1, 48, area(48), area(48)));
      void'(x.seg(0, 0, 12, area(12), area(12)));
      void'(x.seg(1, 1, 4, area(4), area(4)));
      l = plan_xcopy(x, list_id());
      l.segs[0].plan_cpl_lat[0] = k;
      inject(l, 0, 0, F_RD_ERR);
      send(l);
      xcopy_tb.wait_idle();
      if (l.segs[1].pieces.size() > 0)
        ran++;
      else
        stopped++;
    end
    board.say($sformatf("the Copy of the next segment ran in %0d and was stopped in %0d cases", ran, stopped));
    if (ran == 0 || stopped == 0)
      board.fail("the failure did not sweep across the allocation of the next segment");
    xcopy_tb.check_idle_counters();
    check_rate("the protocol cases");
  endtask

  // completions and packets for tags that are not in flight, on an idle engine
  task automatic stray();
    int e;
    int last_tid;
    e = (board.epoch < 0) ? 0 : board.epoch;
    last_tid = 0;
    foreach (board.owner[tid])
      last_tid = tid;
    xcopy_tb.u_drive.stray_cpl(16'((e << 7) | 127));
    xcopy_tb.u_drive.stray_cpl(16'(last_tid));
    xcopy_tb.u_drive.stray_cpl(16'h0100 | 16'(last_tid));
    xcopy_tb.u_drive.stray_cpl(16'h0200 | 16'(last_tid));
    xcopy_tb.u_drive.stray_cpl(16'h8000 | 16'((e << 7) | 5));
    xcopy_tb.u_data.stray_pkt((e << 7) | 126, 16);
    xcopy_tb.u_data.stray_pkt(last_tid, 32);
    xcopy_tb.u_data.stray_pkt(last_tid ^ 8'h80, 5);
  endtask

endmodule
