// Copy engine tests: releases and token races
`timescale 1ns/1ps

module xcopy_tb_races;
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;
  import xcopy_tb_lists::*;

  localparam int PRESCALE = 3;
  localparam int TICK = 64 * (PRESCALE + 1);

  task automatic send(Lst l);
    xcopy_tb.u_host.send(l);
  endtask

  function automatic longint unsigned area(int blocks);
    return xcopy_tb.u_tests.area(blocks);
  endfunction

  function automatic Piece piece_at(Seg s, int index);
    foreach (s.pieces[i])
      if (s.pieces[i].index == index)
        return s.pieces[i];
    return null;
  endfunction

  task automatic wait_pieces(Seg s, int count);
    int waited;
    waited = 0;
    while (s.pieces.size() < count && waited < 3000) begin
      @(posedge xcopy_tb.core_clk);
      waited++;
    end
    if (s.pieces.size() < count)
      board.fail($sformatf("list %0d segment %0d issued %0d of %0d commands", s.lst.id, s.index,
                           s.pieces.size(), count));
  endtask

  task automatic wait_cycle(longint target);
    while (board.cycle < target)
      @(posedge xcopy_tb.core_clk);
  endtask

  function automatic CqItem write_cpl_of(Piece p);
    foreach (board.cq_q[i])
      if (board.cq_q[i].piece == p && board.cq_q[i].data[104])
        return board.cq_q[i];
    return null;
  endfunction

  // chunk 0 written, chunk 1 failed and abandoned; its last read beat lands offset cycles after chunk 0's write completion
  task automatic release_pair(int offset, output longint seen);
    Lst l;
    Lst later;
    Piece written;
    Piece dropped;
    CqItem cpl;
    int waited;
    seen = 1000;
    l = xcopy_tb.u_tests.one_segment(0, 1, 16);
    l.segs[0].plan_rd_lat[0] = 5;
    l.segs[0].plan_cpl_lat[0] = 5;
    l.segs[0].plan_wr_lat[0] = 300;
    l.segs[0].plan_cpl_lat[1] = 200;
    l.segs[0].plan_rd_lat[1] = 150;
    l.segs[0].plan_hold_last[1] = 1;
    inject(l, 0, 1, F_RD_ERR);
    send(l);

    // a later list waits in the ring behind the failed segment
    later = xcopy_tb.u_tests.one_segment(2, 3, 16);
    for (int c = 0; c < 2; c++) begin
      later.segs[0].plan_rd_lat[c] = 700;
      later.segs[0].plan_cpl_lat[c] = 700;
    end
    send(later);

    // time the held last beat against the write completion
    wait_pieces(l.segs[0], 2);
    written = piece_at(l.segs[0], 0);
    dropped = piece_at(l.segs[0], 1);
    if (written == null || dropped == null)
      return;
    cpl = null;
    waited = 0;
    while (cpl == null && waited < 3000) begin
      @(posedge xcopy_tb.core_clk);
      waited++;
      if (written.t_wr_data >= 0)
        cpl = write_cpl_of(written);
    end
    if (cpl == null) begin
      board.fail("no write completion was scheduled for chunk 0");
      dropped.rd_pkt.last_due = board.cycle;
    end else begin
      dropped.rd_pkt.last_due = cpl.due + offset;
    end
    xcopy_tb.wait_idle();

    if (!(written.t_wr_issue >= 0 && written.t_wr_issue < dropped.t_rd_cpl))
      board.fail("bench: chunk 0's write did not go out before chunk 1 failed");
    seen = dropped.t_rd_data - written.t_wr_cpl;
    board.say($sformatf("offset %0d: chunk 1's last read beat %0d cycles after chunk 0's write completion",
                        offset, seen));
    if (later.recs[0].t_offer < 0)
      board.fail("no record for the list behind the failed segment");
  endtask

  // one failure abandons several chunks whose writes wait on drv_sq_ready; the port comes back at skew
  task automatic several_releases(int skew);
    Xcopy x;
    Lst l;
    Lst later;
    Piece failing;
    longint due;
    x = xcopy_tb.u_tests.targets('{1, 2});
    void'(x.seg(0, 1, 40, area(40), area(40)));
    void'(x.seg(0, 1, 8, area(8), area(8)));
    l = plan_xcopy(x, xcopy_tb.u_tests.list_id());
    for (int c = 0; c < 4; c++) begin
      l.segs[0].plan_rd_lat[c] = 5;
      l.segs[0].plan_cpl_lat[c] = 10;
    end
    l.segs[0].plan_cpl_lat[4] = 800;
    l.segs[0].plan_rd_lat[4] = 820;
    l.segs[1].plan_rd_lat[0] = 900;
    l.segs[1].plan_cpl_lat[0] = 900;
    inject(l, 0, 4, F_RD_ERR);
    send(l);
    later = xcopy_tb.u_tests.one_segment(3, 0, 8);
    send(later);

    // hold the submission port once every read is out
    wait_pieces(l.segs[0], 5);
    wait_pieces(l.segs[1], 1);
    board.sq_ready_pct = 0;
    failing = piece_at(l.segs[0], 4);
    if (failing == null) begin
      board.sq_ready_pct = 100;
      return;
    end
    due = failing.t_issue + 800;
    wait_cycle(due + skew);
    board.sq_ready_pct = 100;
    xcopy_tb.wait_idle();

    begin
      int waiting;
      string writes;
      waiting = 0;
      writes = "";
      for (int c = 0; c < 4; c++) begin
        Piece p;
        p = piece_at(l.segs[0], c);
        if (p == null)
          continue;
        if (p.t_rd_data >= 0 && p.t_rd_data < failing.t_rd_cpl && p.t_rd_cpl < failing.t_rd_cpl
            && (p.t_wr_issue < 0 || p.t_wr_issue > failing.t_rd_cpl))
          waiting++;
        writes = {writes, (p.t_wr_issue < 0) ? " -" : $sformatf(" %0d", p.t_wr_issue - failing.t_rd_cpl)};
      end
      board.say($sformatf("skew %0d: %0d chunks waiting at the failure, writes at%s", skew, waiting, writes));
      if (waiting < 2)
        board.fail("bench: fewer than two chunks were waiting for their writes at the failure");
    end
    xcopy_tb.check_idle_counters();
  endtask

  // review case: two tags released in one cycle, and one failure releasing several chunks
  task automatic release_collisions();
    longint seen[$];
    board.say("two releases in one cycle");
    xcopy_tb.u_tests.quiet_ports();
    board.cq_gap_pct = 0;
    for (int offset = -4; offset <= 4; offset++) begin
      longint got;
      release_pair(offset, got);
      seen.push_back(got);
      xcopy_tb.check_idle_counters();
    end
    for (int d = -2; d <= 2; d++) begin
      bit hit;
      hit = 0;
      foreach (seen[i])
        if (seen[i] == d)
          hit = 1;
      if (!hit)
        board.fail($sformatf("the sweep never put the last read beat %0d cycles from the write completion", d));
    end

    board.say("several chunks released by one failure");
    for (int skew = -6; skew <= 3; skew++)
      several_releases(skew);
    xcopy_tb.u_faults.check_rate("releases in one cycle");
  endtask

  function automatic Lst wut(int lu, Token t, longint unsigned offset, longint unsigned lens[$]);
    longint unsigned lbas[$];
    foreach (lens[i])
      lbas.push_back(area(int'(lens[i])));
    return xcopy_tb.u_faults.wut(lu, t.id, offset, lbas, lens);
  endfunction

  task automatic expect_plan(Lst l, int code, string what);
    if (l.first_code != code)
      board.fail($sformatf("bench: %s was planned %s, not %s", what, code_name(l.first_code), code_name(code)));
  endtask

  // token lists get their records when their last beat is in
  function automatic bit last_offered(Lst l);
    if (l.first_code < 0 || l.recs.size() == 0)
      return 0;
    return l.recs[l.recs.size() - 1].t_offer >= 0;
  endfunction

  task automatic wait_last_offer(Lst l);
    int waited;
    waited = 0;
    while (!last_offered(l) && waited < 5000) begin
      @(posedge xcopy_tb.core_clk);
      waited++;
    end
    if (!last_offered(l))
      board.fail($sformatf("no last record of list %0d offered in %0d cycles", l.id, waited));
  endtask

  // review case: one token named by two WRITE USING TOKEN lists, and its timer after refusals
  task automatic token_in_use();
    Token t;
    Token u;
    Lst first;
    Lst l;
    Lst refused[$];
    xcopy_tb.u_tests.quiet_ports();

    // refused from the first list's lookup on, and a refusal leaves the token in use
    board.say("second WRITE USING TOKEN while the first is in use");
    xcopy_tb.u_faults.make_token(0, '{24}, 6, t);
    board.rd_lat_min = 400;
    board.rd_lat_max = 500;
    first = wut(1, t, 0, '{24});
    send(first);
    l = wut(1, t, 0, '{4});
    send(l);
    refused.push_back(l);
    xcopy_tb.cycles(150);
    l = wut(2, t, 4, '{8});
    send(l);
    refused.push_back(l);
    xcopy_tb.cycles(150);
    l = wut(3, t, 0, '{2, 2});
    send(l);
    refused.push_back(l);
    xcopy_tb.wait_idle();
    board.rd_lat_min = 10;
    board.rd_lat_max = 60;
    expect_plan(first, GOOD, "the first list");
    foreach (refused[i])
      expect_plan(refused[i], BAD_TOKEN, "a list behind the first");
    xcopy_tb.u_faults.check_tokens();

    // a lookup while the user's last record waits at host_sts may go either way
    board.say("lookup while the last record waits on host_sts");
    board.sts_ready_pct = 0;
    first = wut(1, t, 0, '{8});
    send(first);
    wait_last_offer(first);
    xcopy_tb.cycles(20);
    board.race_ok = 1;
    l = wut(2, t, 8, '{4});
    send(l);
    xcopy_tb.cycles(80);
    board.sts_ready_pct = 100;
    xcopy_tb.wait_idle();
    board.race_ok = 0;
    board.say($sformatf("lookup %0d cycles after the last record was offered: %s", l.t_last - first.recs[0].t_offer,
                        code_name(l.first_code)));

    // usable again once the user retired, and refused behind a new user
    board.say("token usable once its user has retired");
    first = wut(3, t, 0, '{6});
    send(first);
    l = wut(3, t, 1, '{2});
    send(l);
    xcopy_tb.wait_idle();
    expect_plan(first, GOOD, "use after retirement");
    expect_plan(l, BAD_TOKEN, "the list behind it");
    xcopy_tb.u_faults.check_tokens();

    // alive until the timeout after the last use, gone after one more tick
    wait_cycle(t.act_lo + 6 * TICK - 120);
    l = wut(1, t, 0, '{3});
    send(l);
    xcopy_tb.wait_idle();
    expect_plan(l, GOOD, "use just inside the timeout");
    wait_cycle(t.act_hi + 7 * TICK + 420);
    l = wut(1, t, 0, '{3});
    send(l);
    xcopy_tb.wait_idle();
    expect_plan(l, BAD_TOKEN, "use after expiry");

    // TOKEN_SHORT is a refusal, so the timer runs on from the creation
    board.say("a refused list leaves the timer alone");
    xcopy_tb.u_faults.make_token(4, '{4}, 4, u);
    wait_cycle(u.act_lo + 4 * TICK - 80);
    l = wut(5, u, 2, '{4});
    send(l);
    xcopy_tb.wait_idle();
    expect_plan(l, TOKEN_SHORT, "the short list");
    wait_cycle(u.act_hi + 5 * TICK + 420);
    l = wut(5, u, 0, '{2});
    send(l);
    xcopy_tb.wait_idle();
    expect_plan(l, BAD_TOKEN, "use after expiry from the creation");
    xcopy_tb.u_faults.check_tokens();
  endtask

  // one walker race: a token made at a fixed phase of the tick, used delay cycles later, and a POPULATE behind
  task automatic race_trial(int delay, output int outcome);
    Lst made;
    Lst l;
    Lst other;
    int row;
    while (board.cycle % TICK != 0)
      @(posedge xcopy_tb.core_clk);
    made = xcopy_tb.u_faults.populate(0, '{area(4)}, '{4}, 2);
    send(made);
    xcopy_tb.wait_idle();
    outcome = -1;
    if (made.new_token == null || made.first_code != GOOD) begin
      board.fail("POPULATE TOKEN did not create the racing token");
      return;
    end
    wait_cycle(made.t_last + delay - 2);
    board.race_ok = 1;
    l = wut(1, made.new_token, 0, '{4});
    send(l);
    other = xcopy_tb.u_faults.populate(2, '{area(2)}, '{2}, 1);
    send(other);
    xcopy_tb.wait_idle();
    board.race_ok = 0;
    outcome = l.first_code;
    row = -1;
    if (other.new_token != null)
      row = other.new_token.row;
    board.say($sformatf("delay %0d: last beat %0d cycles after the token's, %s, new token on row %0d", delay,
                        l.t_last - made.t_last, code_name(outcome), row));
    xcopy_tb.u_faults.check_tokens();

    // every token has expired before the next trial
    xcopy_tb.cycles(4 * TICK + 200);
    xcopy_tb.u_apb.expect_reg(REG_OCCUPANCY, 32'h0, 32'h7F00_0000);
  endtask

  // review case: WRITE USING TOKEN against the walker pass that expires the token
  task automatic walker_race();
    int good;
    int bad;
    int outcome;
    board.say("walker race at expiry");
    xcopy_tb.u_tests.quiet_ports();
    good = -1;
    bad = -1;
    for (int delay = 440; delay <= 840 && bad < 0; delay += 40) begin
      race_trial(delay, outcome);
      if (outcome == GOOD)
        good = delay;
      else if (outcome == BAD_TOKEN)
        bad = delay;
    end
    if (good < 0 || bad < 0) begin
      board.fail($sformatf("the sweep did not cross the expiry (last GOOD at %0d, first BAD_TOKEN at %0d)", good, bad));
      return;
    end

    // find the first refused cycle, then run each cycle around it
    while (bad - good > 1) begin
      int mid;
      mid = (good + bad) / 2;
      race_trial(mid, outcome);
      if (outcome == GOOD)
        good = mid;
      else
        bad = mid;
    end
    board.say($sformatf("the token is refused from %0d cycles after its creation", bad));
    for (int delay = bad - 3; delay <= bad + 3; delay++)
      race_trial(delay, outcome);
  endtask

  task automatic token_races();
    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, PRESCALE);
    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 40);
    token_in_use();
    xcopy_tb.cycles(8 * TICK);
    walker_race();
  endtask

endmodule
