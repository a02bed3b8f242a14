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

  function automatic Rec last_rec(Lst l);
    return (l.recs.size() > 0) ? l.recs[l.recs.size() - 1] : null;
  endfunction

  // every command of the lists has ended, so their records wait on host_sts alone
  function automatic bit lists_done(Lst lists[$]);
    foreach (lists[i]) begin
      Lst l;
      l = lists[i];
      if (l.t_last < 0 || (l.token_list && l.first_code < 0))
        return 0;
      foreach (l.segs[k]) begin
        if (l.segs[k].runs && l.segs[k].covered < l.segs[k].blocks)
          return 0;
        foreach (l.segs[k].pieces[j]) begin
          board.piece_check_end(l.segs[k].pieces[j]);
          if (!l.segs[k].pieces[j].released)
            return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic wait_taken(Lst l);
    int waited;
    waited = 0;
    while ((last_rec(l) == null || last_rec(l).t_taken < 0) && waited < 5000) begin
      @(posedge xcopy_tb.core_clk);
      waited++;
    end
    if (last_rec(l) == null || last_rec(l).t_taken < 0)
      board.fail($sformatf("last record of list %0d not taken in %0d cycles", l.id, waited));
  endtask

  // One round: the held token's use leaves first, then zero-block records, then the users of the three
  // other tokens with a refused list and a short copy among them. A slow use of the held token is looked
  // up while those records leave, so a release of a stale row would free it early.
  task automatic release_round(int round, Token owned[3], Token held);
    Lst first;
    Lst slow;
    Lst refused;
    Lst again;
    Lst users[3];
    Lst sent[$];
    Xcopy x;
    longint unsigned lens[$];
    longint unsigned offset;
    longint slow_offer;
    int waited;
    string took;

    // the last round's uses have two pieces each, so their last records follow their own first ones
    lens = (round == 3) ? '{4} : '{3};
    offset = (round == 3) ? 4 : round;

    // queue the lists with host_sts held
    board.sts_ready_pct = 0;
    first = wut(4 + round, held, round, '{2});
    sent.push_back(first);
    x = xcopy_tb.u_tests.targets('{round, round + 2});
    for (int k = 0; k < 40; k++)
      void'(x.seg(k % 2, (k + 1) % 2, 0, area(1), area(1)));
    sent.push_back(plan_xcopy(x, xcopy_tb.u_tests.list_id()));
    for (int i = 0; i < 3; i++) begin
      users[i] = wut((round + i) % 8, owned[i], offset, lens);
      sent.push_back(users[i]);
      if (i == 0) begin
        again = wut(7 - round, owned[0], 0, '{1});
        sent.push_back(again);
      end
      if (i == 1) begin
        x = xcopy_tb.u_tests.targets('{round + 1, 7 - round});
        void'(x.seg(0, 1, 2, area(2), area(2)));
        void'(x.seg(1, 1, 1, area(1), area(1)));
        sent.push_back(plan_xcopy(x, xcopy_tb.u_tests.list_id()));
      end
    end
    foreach (sent[i])
      send(sent[i]);
    waited = 0;
    while (!(lists_done(sent) && !xcopy_tb.u_host.busy()) && waited < 5000) begin
      @(posedge xcopy_tb.core_clk);
      waited++;
    end
    if (waited >= 5000)
      board.fail($sformatf("round %0d: the queued lists did not finish with host_sts held", round));
    xcopy_tb.cycles(40);

    // release host_sts: at once, after waits before every record, or at random
    case (round)
      1: for (int k = 0; k < 240; k++)
           xcopy_tb.u_host.sts_plan.push_back(k % 4 == 3);
      2: repeat (160) xcopy_tb.u_host.sts_plan.push_back(1'($urandom_range(1)));
      default: ;
    endcase
    board.sts_ready_pct = 100;

    // the slow use is looked up once the first use has left, and a third use is refused behind it
    wait_taken(first);
    board.rd_lat_min = 600;
    board.rd_lat_max = 650;
    slow = wut(5 + round % 2, held, 0, '{4});
    send(slow);
    waited = 0;
    while ((slow.segs.size() == 0 || slow.segs[0].pieces.size() == 0) && slow.first_code != BAD_TOKEN
           && waited < 3000) begin
      @(posedge xcopy_tb.core_clk);
      waited++;
    end
    board.rd_lat_min = 10;
    board.rd_lat_max = 60;
    refused = wut(6, held, 1, '{2});
    send(refused);
    xcopy_tb.wait_idle();
    xcopy_tb.u_host.sts_plan.delete();

    expect_plan(first, GOOD, "the held token's first use");
    expect_plan(slow, GOOD, "the held token's slow use");
    expect_plan(refused, BAD_TOKEN, "a use behind the slow one");
    expect_plan(again, BAD_TOKEN, "a second use of the first token");
    took = "";
    foreach (users[i]) begin
      Rec r;
      expect_plan(users[i], GOOD, $sformatf("the use of token %0d", i));
      r = last_rec(users[i]);
      took = {took, $sformatf(" %0d (offered %0d, previous taken %0d)", r.t_taken, r.t_offer, r.t_prev_taken)};
    end
    slow_offer = (slow.segs.size() > 0 && slow.segs[0].pieces.size() > 0) ? slow.segs[0].pieces[0].t_offer : -1;
    board.say($sformatf("round %0d: last records taken at%s; slow use's first command at %0d", round, took,
                        slow_offer));

    // check that the round arranged what it is for
    foreach (users[i]) begin
      Rec r;
      r = last_rec(users[i]);
      if ((round == 0 || round == 3) && !(r.t_offer == r.t_taken && r.t_prev_taken == r.t_taken - 1))
        board.fail($sformatf("bench: round %0d, token %0d's last record did not leave in the cycle after another",
                             round, i));
      if (round == 1 && r.t_taken <= r.t_offer)
        board.fail($sformatf("bench: round 1, the last record of token %0d's use did not wait", i));
    end
    if (round == 0 && !(slow_offer >= 0 && slow_offer < last_rec(users[0]).t_taken))
      board.fail("bench: round 0, the slow use was not looked up before the first user's record left");
  endtask

  // several tokens released by last records that leave back to back
  task automatic token_releases();
    Token owned[3];
    Token held;
    Lst l;
    board.say("token releases in consecutive cycles");
    xcopy_tb.u_tests.quiet_ports();
    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, PRESCALE);
    for (int i = 0; i < 3; i++)
      xcopy_tb.u_faults.make_token(i, '{6, 6}, 12, owned[i]);
    xcopy_tb.u_faults.make_token(3, '{8}, 12, held);
    for (int round = 0; round < 4; round++)
      release_round(round, owned, held);

    // every token is free again
    foreach (owned[i]) begin
      l = wut(i + 4, owned[i], 2, '{2});
      send(l);
      xcopy_tb.wait_idle();
      expect_plan(l, GOOD, "a use after the last round");
    end
    l = wut(1, held, 2, '{2});
    send(l);
    xcopy_tb.wait_idle();
    expect_plan(l, GOOD, "the held token's use after the last round");
    xcopy_tb.u_faults.check_tokens();

    // a token left in use would never expire
    xcopy_tb.cycles(14 * TICK + 400);
    xcopy_tb.u_apb.expect_reg(REG_OCCUPANCY, 32'h0, 32'h7F00_0000);
  endtask

  task automatic token_races();
    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, PRESCALE);
    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 40);
    token_in_use();
    xcopy_tb.cycles(8 * TICK);
    walker_race();
  endtask

endmodule
