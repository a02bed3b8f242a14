// Copy engine tests: list shapes, partial keeps, back-pressure, drained packets and refused accesses
`timescale 1ns/1ps

module xcopy_tb_edges;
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

  // two targets: entry 0 and entry 4 (same drive, other namespace) and three short segments
  function automatic Xcopy short_list();
    Xcopy x;
    x = xcopy_tb.u_tests.targets('{0, 4});
    void'(x.seg(0, 0, 2, area(2), area(2)));
    void'(x.seg(0, 1, 1, area(1), area(1)));
    void'(x.seg(1, 0, 0, area(1), area(1)));
    return x;
  endfunction

  // lists with no targets or no segments, cut at every field, and ended by the next first beat
  task automatic list_shapes();
    Xcopy x;
    Lst l;
    int size;
    board.say("lists without targets or segments");
    xcopy_tb.u_tests.quiet_ports();
    x = new;
    send(plan_xcopy(x, list_id()));
    x = new;
    void'(x.seg(0, 0, 3, area(3), area(3)));
    void'(x.seg(0, 0, 2, area(2), area(2)));
    send(plan_xcopy(x, list_id()));
    x = xcopy_tb.u_tests.targets('{1, 2});
    send(plan_xcopy(x, list_id()));
    x = xcopy_tb.u_tests.targets('{1, 2});
    x.seg_len = 0;
    void'(x.seg(0, 1, 3, area(3), area(3)));
    send(plan_xcopy(x, list_id()));
    xcopy_tb.wait_idle();

    // every four-byte cut, some with gaps; a list ended by the next first beat has only whole beats, since
    // tkeep is read on the tlast beat alone
    board.say("lists cut at every four-byte boundary");
    size = 16 + 64 + 84;
    for (int cut = 4; cut < size; cut += 4) begin
      x = short_list();
      x.cut = cut;
      l = plan_xcopy(x, list_id());
      l.no_tlast = (cut % 32 == 0);
      board.host_gap_pct = (cut % 8 == 0) ? 40 : 0;
      send(l);
      if (cut % 20 == 0 && !l.no_tlast)
        xcopy_tb.wait_idle();
    end
    x = short_list();
    send(plan_xcopy(x, list_id()));
    xcopy_tb.wait_idle();
    board.host_gap_pct = 0;

    // a gap before each beat in turn, so that every descriptor end meets a missing beat
    board.say("a host gap before every beat");
    for (int gap = 1; gap <= 4; gap += 3)
      for (int beat = 1; beat < 13; beat++) begin
        x = xcopy_tb.u_tests.targets('{beat % 8, (beat + 4) % 8});
        for (int k = 0; k < 12; k++)
          void'(x.seg(k % 2, k % 2, (k % 4 == 1) ? 1 : 0, area(1), area(1)));
        l = plan_xcopy(x, list_id());
        l.gap_beat = beat;
        l.gap_cycles = gap;
        send(l);
      end
    xcopy_tb.wait_idle();

    // whole lists, token lists too, ended by the next first beat
    board.say("lists without tlast");
    for (int i = 0; i < 6; i++) begin
      x = short_list();
      x.pad = (i % 2) ? 60 : 28;
      l = plan_xcopy(x, list_id());
      l.no_tlast = 1;
      send(l);
    end
    l = xcopy_tb.u_faults.populate(3, '{area(5)}, '{5});
    l.no_tlast = 1;
    send(l);
    send(xcopy_tb.u_tests.one_segment(2, 6, 4));
    xcopy_tb.wait_idle();

    // token lists cut at every four-byte boundary
    board.say("token lists cut at every four-byte boundary");
    for (int cut = 4; cut < 80; cut += 4) begin
      if (cut < 48)
        l = xcopy_tb.u_faults.populate(cut % 8, '{area(2), area(3)}, '{2, 3});
      else
        l = xcopy_tb.u_faults.wut(cut % 8, 32'h0000_0041, 0, '{area(2), area(3)}, '{2, 3});
      while (l.bytes.size() > cut)
        void'(l.bytes.pop_back());
      void'(l.recs.pop_back());
      void'(add_rec(l, null, 0, 1, 1 << BAD_LIST, 0, 0));
      l.token_list = 0;
      board.host_gap_pct = (cut % 8 == 0) ? 40 : 0;
      send(l);
      if (cut % 16 == 0)
        send(xcopy_tb.u_tests.one_segment(cut % 8, (cut + 3) % 8, 3));
    end
    xcopy_tb.wait_idle();
    board.host_gap_pct = 0;
  endtask

  // one BAD_LIST record, index 0, last, info 0, in place of the list's own records
  function automatic void bad_list_only(Lst l);
    l.recs.delete();
    void'(add_rec(l, null, 0, 1, 1 << BAD_LIST, 1, 0));
    l.token_list = 0;
  endfunction

  // Copy and staged segments in turn
  function automatic Lst well_formed(int n);
    return xcopy_tb.u_tests.one_segment(n % 8, (5 * n) % 8, 1 + n % 3);
  endfunction

  task automatic check_parsed(Lst lists[$], string what);
    foreach (lists[i])
      if (lists[i].recs.size() == 0 || lists[i].recs[lists[i].recs.size() - 1].t_offer < 0)
        board.fail($sformatf("%s: list %0d, sent after a bad list, gave no last record", what, lists[i].id));
  endtask

  function automatic void range_length(Lst l, int value);
    int at;
    at = (l.action == SA_POPULATE) ? 14 : 46;
    l.bytes[at] = 8'(value >> 8);
    l.bytes[at + 1] = 8'(value);
  endfunction

  // token lists with a bad range length or cut short, and cut headers, each followed by a list that must run
  task automatic token_list_cuts();
    Token t;
    Lst l;
    Lst after[$];
    int lengths[7] = '{1, 8, 15, 20, 24, 40, 'hFFF8};
    int n;
    xcopy_tb.u_tests.quiet_ports();
    xcopy_tb.u_faults.make_token(6, '{7, 5}, 'hFFFF, t);
    n = 0;

    // range lengths that are no multiple of 16, some with a logical unit not valid or bytes past the ranges
    board.say("token range lengths that are no multiple of 16");
    foreach (lengths[i])
      for (int kind = 0; kind < 2; kind++) begin
        int lu;
        lu = (i % 3 == 2) ? 14 : (i + kind) % 8;
        if (kind == 0)
          l = xcopy_tb.u_faults.populate(lu, '{area(2), area(3)}, '{2, 3});
        else
          l = xcopy_tb.u_faults.wut(lu, t.id, 1, '{area(2), area(3)}, '{2, 3});
        range_length(l, lengths[i]);
        if (i % 2)
          for (int j = 0; j < 36; j++)
            l.bytes.push_back(8'($urandom));
        bad_list_only(l);
        send(l);
        l = well_formed(n++);
        send(l);
        after.push_back(l);
      end
    xcopy_tb.wait_idle();
    check_parsed(after, "range length");

    // Cut in the header, at the range length and inside the ranges. A wait comes before some last beats,
    // and a cut on a beat boundary ends the list at the next first beat, which comes late, instead of tlast.
    board.say("token lists and headers cut short");
    after.delete();
    for (int cut = 4; cut < 80; cut += 4)
      for (int kind = 0; kind < 3; kind++) begin
        if ((kind == 0 && cut >= 48) || (kind == 2 && cut >= 16))
          continue;
        if (kind == 0) begin
          l = xcopy_tb.u_faults.populate(cut % 8, '{area(2), area(3)}, '{2, 3});
        end else if (kind == 1) begin
          l = xcopy_tb.u_faults.wut(cut % 8, t.id, 1, '{area(4), area(2)}, '{4, 2});
        end else begin
          Xcopy x;
          x = short_list();
          x.cut = cut;
          l = plan_xcopy(x, list_id());
        end
        while (l.bytes.size() > cut)
          void'(l.bytes.pop_back());
        bad_list_only(l);
        l.no_tlast = (cut % 32 == 0);
        if (cut > 32 && cut % 8 == 4) begin
          l.gap_beat = (cut - 1) / 32;
          l.gap_cycles = 1 + cut % 3;
        end
        send(l);
        l = well_formed(n++);
        if (cut % 32 == 0) begin
          l.gap_beat = 0;
          l.gap_cycles = 4;
        end
        send(l);
        after.push_back(l);
      end
    xcopy_tb.wait_idle();
    check_parsed(after, "cut list");

    // whole token lists with a wait before the second beat; the rejected lists left the token free
    board.say("token lists with a wait before the second beat");
    l = xcopy_tb.u_faults.wut(2, t.id, 0, '{area(5), area(7)}, '{5, 7});
    l.gap_beat = 1;
    l.gap_cycles = 3;
    send(l);
    xcopy_tb.wait_idle();
    if (l.first_code != GOOD || l.segs.size() != 3)
      board.fail($sformatf("WRITE USING TOKEN after the rejected lists planned %0d pieces, first code %0d",
                           l.segs.size(), l.first_code));
    l = xcopy_tb.u_faults.populate(3, '{area(4), area(6)}, '{4, 6});
    l.gap_beat = 1;
    l.gap_cycles = 2;
    send(l);
    xcopy_tb.wait_idle();
    if (l.new_token == null || l.first_code != GOOD)
      board.fail("POPULATE TOKEN with a wait before its last beat made no token");
  endtask

  // keep of a list's last beat as the host model drives it
  function automatic logic [31:0] tail_keep(Lst l);
    int left;
    left = l.bytes.size() - 32 * ((l.bytes.size() - 1) / 32);
    return ((left >= 32) ? 32'hFFFF_FFFF : (32'h1 << left) - 1) & ~l.keep_clear;
  endfunction

  // The first list is planned as if it ended at the start of its last four-byte group. That group's bytes
  // stay on the bus with their keep bits set, all but the group's top bit, which alone decides.
  task automatic keep_pair(Xcopy x, bit short_by_four, string what);
    Lst early;
    Lst whole;
    bytes_t full;
    int size;
    full = x.build();
    size = full.size();
    x.cut = 4 * ((size - 1) / 4);
    early = plan_xcopy(x, list_id());
    x.cut = -1;
    for (int i = early.bytes.size(); i < size; i++)
      early.bytes.push_back(full[i]);
    early.keep_clear = 32'h1 << ((4 * ((size - 1) / 4) + 3) % 32);

    // BAD_LIST carries info 0
    foreach (early.recs[i])
      if (early.recs[i].code_mask == 1 << BAD_LIST) begin
        early.recs[i].check_info = 1;
        early.recs[i].info = 0;
      end
    if (short_by_four != (early.recs[early.recs.size() - 1].code_mask == 1 << BAD_LIST))
      board.fail($sformatf("bench: %s planned with %s last", what,
                           mask_names(early.recs[early.recs.size() - 1].code_mask)));
    board.say($sformatf("%s: %0d bytes, last keep %08h, expect %s", what, size, tail_keep(early),
                        mask_names(early.recs[early.recs.size() - 1].code_mask)));
    send(early);
    xcopy_tb.wait_idle();
    if (!short_by_four)
      return;

    // send the same bytes with the group's top bit set
    whole = plan_xcopy(x, list_id());
    whole.bytes = early.bytes;
    if (whole.recs[whole.recs.size() - 1].code_mask != 1 << GOOD)
      board.fail($sformatf("bench: %s planned whole with %s last", what,
                           mask_names(whole.recs[whole.recs.size() - 1].code_mask)));
    board.say($sformatf("%s: last keep %08h, expect GOOD", what, tail_keep(whole)));
    send(whole);
    xcopy_tb.wait_idle();
  endtask

  // a token list whose last group is absent: one BAD_LIST record, no token made or used
  function automatic void token_short(Lst l);
    void'(l.recs.pop_back());
    void'(add_rec(l, null, 0, 1, 1 << BAD_LIST, 1, 0));
    l.token_list = 0;
    l.keep_clear = 32'h1 << ((l.bytes.size() - 1) % 32);
  endfunction

  // last beats whose keep ends inside a four-byte group
  task automatic partial_keeps();
    Xcopy x;
    Lst early;
    Lst whole;
    Token t;
    longint unsigned lbas[$];
    board.say("last beats that end inside a four-byte group");
    xcopy_tb.u_tests.quiet_ports();

    // header alone, inline data length cut
    x = new;
    keep_pair(x, 1, "header alone");

    // one segment, destination LBA cut
    x = xcopy_tb.u_tests.targets('{0, 1});
    void'(x.seg(0, 1, 9, area(9), area(9)));
    keep_pair(x, 1, "one segment");

    // two segments, the first runs in either case
    x = xcopy_tb.u_tests.targets('{2, 6});
    void'(x.seg(0, 1, 5, area(5), area(5)));
    void'(x.seg(1, 1, 12, area(12), area(12)));
    keep_pair(x, 1, "two segments");

    // three segments, the last beat holds one group
    x = xcopy_tb.u_tests.targets('{0, 4});
    void'(x.seg(0, 0, 3, area(3), area(3)));
    void'(x.seg(1, 0, 10, area(10), area(10)));
    void'(x.seg(0, 1, 4, area(4), area(4)));
    keep_pair(x, 1, "three segments");

    // four segments, the last beat is full
    x = xcopy_tb.u_tests.targets('{5, 3});
    void'(x.seg(0, 1, 2, area(2), area(2)));
    void'(x.seg(1, 0, 8, area(8), area(8)));
    void'(x.seg(1, 1, 6, area(6), area(6)));
    void'(x.seg(0, 1, 11, area(11), area(11)));
    keep_pair(x, 1, "four segments");

    // the partial group lies past the lengths
    x = xcopy_tb.u_tests.targets('{3, 7});
    void'(x.seg(0, 1, 4, area(4), area(4)));
    void'(x.seg(1, 0, 7, area(7), area(7)));
    x.pad = 2;
    keep_pair(x, 0, "two trailing bytes");

    // POPULATE TOKEN, second range cut
    lbas = '{area(3), area(5)};
    early = xcopy_tb.u_faults.populate(1, lbas, '{3, 5});
    token_short(early);
    board.say($sformatf("POPULATE TOKEN: last keep %08h, expect BAD_LIST", tail_keep(early)));
    send(early);
    xcopy_tb.wait_idle();
    whole = xcopy_tb.u_faults.populate(1, lbas, '{3, 5});
    whole.bytes = early.bytes;
    board.say($sformatf("POPULATE TOKEN: last keep %08h, expect GOOD", tail_keep(whole)));
    send(whole);
    xcopy_tb.wait_idle();
    t = whole.new_token;
    if (t == null || whole.first_code != GOOD) begin
      board.fail("POPULATE TOKEN with its last group present made no token");
      return;
    end

    // WRITE USING TOKEN, destination range cut
    lbas = '{area(6)};
    early = xcopy_tb.u_faults.wut(5, t.id, 1, lbas, '{6});
    token_short(early);
    board.say($sformatf("WRITE USING TOKEN: last keep %08h, expect BAD_LIST", tail_keep(early)));
    send(early);
    xcopy_tb.wait_idle();
    whole = xcopy_tb.u_faults.wut(5, t.id, 1, lbas, '{6});
    whole.bytes = early.bytes;
    board.say($sformatf("WRITE USING TOKEN: last keep %08h, expect GOOD", tail_keep(whole)));
    send(whole);
    xcopy_tb.wait_idle();
    if (whole.first_code != GOOD || whole.segs.size() != 2)
      board.fail($sformatf("WRITE USING TOKEN with its last group present planned %0d pieces, first code %0d",
                           whole.segs.size(), whole.first_code));
  endtask

  // a full segment queue and a full ring hold the token table's records back
  task automatic held_records();
    Token t;
    Lst filler;
    board.say("token records behind a full segment queue");
    xcopy_tb.u_tests.quiet_ports();
    xcopy_tb.u_faults.make_token(5, '{9, 7}, 0, t);
    board.sq_ready_pct = 0;
    send(xcopy_tb.u_tests.one_segment(1, 2, 8));
    for (int i = 0; i < 5; i++) begin
      Xcopy x;
      x = xcopy_tb.u_tests.targets('{i, i + 1});
      for (int k = 0; k < 28; k++)
        void'(x.seg(k % 2, (k + 1) % 2, 0, area(1), area(1)));
      send(plan_xcopy(x, list_id()));
    end
    send(xcopy_tb.u_faults.wut(6, t.id, 2, '{area(5), area(6)}, '{5, 6}));
    send(xcopy_tb.u_faults.populate(7, '{area(3)}, '{3}));
    send(xcopy_tb.u_tests.one_segment(3, 3, 6));
    xcopy_tb.cycles(600);
    board.sq_ready_pct = 100;
    xcopy_tb.wait_idle(60000);

    board.say("token records behind a full ring");
    board.sts_ready_pct = 0;
    for (int i = 0; i < 4; i++) begin
      Xcopy x;
      x = xcopy_tb.u_tests.targets('{i + 2, i + 2});
      for (int k = 0; k < 30; k++)
        void'(x.seg(0, 1, (k % 3 == 0) ? 1 : 0, area(1), area(1)));
      send(plan_xcopy(x, list_id()));
    end
    send(xcopy_tb.u_faults.wut(0, t.id, 0, '{area(16)}, '{16}));
    filler = xcopy_tb.u_faults.populate(1, '{area(2), area(2)}, '{2, 2});
    send(filler);
    xcopy_tb.cycles(800);
    board.sts_ready_pct = 100;
    xcopy_tb.wait_idle(60000);
    xcopy_tb.check_idle_counters();
  endtask

  // token list checks in their order, and pieces that start on a range boundary
  task automatic token_rules();
    Token t;
    board.say("token check order");
    xcopy_tb.u_tests.quiet_ports();
    xcopy_tb.u_faults.make_token(2, '{10, 6}, 0, t);
    send(xcopy_tb.u_faults.wut(14, t.id, 0, '{area(1), area(1), area(1)}, '{1, 1, 1}));
    send(xcopy_tb.u_faults.wut(13, t.id ^ 32'h40, 0, '{area(2)}, '{2}));
    send(xcopy_tb.u_faults.wut(3, t.id ^ 32'h40, 0, '{area(1)}, '{0}));
    send(xcopy_tb.u_faults.wut(3, t.id ^ 32'h80, 0, '{area(20)}, '{20}));
    send(xcopy_tb.u_faults.wut(3, t.id, 17, '{area(1)}, '{1}));
    send(xcopy_tb.u_faults.populate(15, '{area(1), area(1), area(1)}, '{1, 1, 1}));
    send(xcopy_tb.u_faults.populate(3, '{area(1)}, '{0}));
    xcopy_tb.wait_idle();

    board.say("token pieces on range boundaries");
    send(xcopy_tb.u_faults.wut(3, t.id, 10, '{area(6)}, '{6}));
    xcopy_tb.wait_idle();
    send(xcopy_tb.u_faults.wut(4, t.id, 0, '{area(10), area(6)}, '{10, 6}));
    xcopy_tb.wait_idle();
    send(xcopy_tb.u_faults.wut(2, t.id, 9, '{area(1), area(6)}, '{1, 6}));
    xcopy_tb.wait_idle();
    send(xcopy_tb.u_faults.wut(5, t.id, 3, '{area(4), area(9)}, '{4, 9}));
    xcopy_tb.wait_idle();
    send(xcopy_tb.u_faults.wut(5, t.id, 16, '{area(1)}, '{1}));
    send(xcopy_tb.u_faults.wut(6, t.id, 15, '{area(1)}, '{1}));
    xcopy_tb.wait_idle();
  endtask

  // eight one-chunk lists hold every credit; each fault kind in turn lands on each chunk position
  task automatic slot_faults();
    int kinds[8] = '{F_NONE, F_RD_ERR, F_SHORT, F_LONG, F_WR_ERR, F_WR_EARLY, F_RD_LATE, F_NONE};
    board.say("every fault on every chunk position");
    xcopy_tb.u_tests.quiet_ports();
    board.early_hold = 60;
    for (int turn = 0; turn < 8; turn++) begin
      for (int n = 0; n < 8; n++) begin
        Lst l;
        int kind;
        kind = kinds[(n + turn) % 8];
        l = xcopy_tb.u_tests.one_segment(n % 4, 4 + (n + turn) % 4, (n == 7) ? 3 : 8);
        l.segs[0].plan_rd_lat[0] = 20 + 10 * ((n * 5 + turn) % 8);
        l.segs[0].plan_cpl_lat[0] = 30 + 15 * ((n * 3 + turn) % 8);
        if (kind != F_NONE)
          inject(l, 0, 0, kind);
        else if (n % 2)
          l.segs[0].plan_extra[0] = X_DUP | X_DUP_WR;
        send(l);
      end
      xcopy_tb.wait_idle();
    end
    board.early_hold = 0;
    xcopy_tb.u_apb.write(REG_DROPPED_PKT, 0);
    xcopy_tb.check_idle_counters();
  endtask

  // second packets for chunks that have their data, and packets naming a Copy's tag
  task automatic drained_packets();
    Lst l;
    board.say("packets for chunks that have their data");
    xcopy_tb.u_tests.quiet_ports();
    l = xcopy_tb.u_tests.one_segment(0, 5, 64);
    for (int c = 0; c < 8; c++) begin
      l.segs[0].plan_extra[c] = X_DUP_PKT;
      l.segs[0].plan_wr_lat[c] = 300;
      if (c % 3 == 1)
        l.segs[0].plan_cpl_lat[c] = 400;
    end
    send(l);
    xcopy_tb.wait_idle();

    board.say("packets naming a Copy's tag");
    l = xcopy_tb.u_tests.one_segment(6, 6, 24);
    l.segs[0].plan_extra[0] = X_COPY_PKT;
    l.segs[0].plan_cpl_lat[0] = 200;
    send(l);
    l = xcopy_tb.u_tests.one_segment(1, 3, 16);
    l.segs[0].plan_rd_lat[0] = 60;
    send(l);
    xcopy_tb.wait_idle();
    xcopy_tb.check_idle_counters();
  endtask

  task automatic wait_access_start();
    while (!xcopy_tb.u_apb.in_access)
      @(posedge xcopy_tb.apb_clk);
  endtask

  // an access that ends without pslverr returns what the register held
  function automatic void judge(string what, bit write, bit err, logic [31:0] data, logic [31:0] held,
                                longint start, longint reset_at);
    longint finish;
    finish = xcopy_tb.u_apb.end_cycle;
    if (!err && !write && data != held)
      board.fail($sformatf("%s: read returned %08h without pslverr, register held %08h (APB cycles: setup %0d, reset %0d, end %0d)",
                           what, data, held, start, reset_at, finish));
    if (!err && start <= reset_at && finish > reset_at + 4)
      board.fail($sformatf("%s: access waiting at the core reset ended without pslverr (APB cycles: setup %0d, reset %0d, end %0d)",
                           what, start, reset_at, finish));
    if (err && finish > ((start > reset_at) ? start : reset_at) + 4)
      board.fail($sformatf("%s: pslverr came %0d APB cycles after the core reset", what, finish - reset_at));
  endfunction

  // core reset at every core cycle of a register read or write, with two reset lengths
  task automatic refusals();
    logic [31:0] data;
    bit err;
    int refused;
    board.say("core reset at every cycle of an access");
    refused = 0;
    for (int k = 0; k < 64; k++) begin
      longint reset_at;
      bit write;
      real low;
      write = k[0];
      low = (k % 4 < 2) ? 50.0 : 75.0;
      xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h1234);
      reset_at = -1;
      fork
        xcopy_tb.u_apb.access(write, REG_COPY_LIMIT, 32'h0777, data, err);
        begin
          wait_access_start();
          xcopy_tb.cycles(k);
          xcopy_tb.between_edges(0);
          reset_at = board.apb_cycle;
          xcopy_tb.core_down();
          #(low);
          xcopy_tb.core_rst_n = 1;
        end
      join
      refused += err;
      judge($sformatf("%s %0d core cycles in", write ? "write" : "read", k), write, err, data, 32'h1234,
            xcopy_tb.u_apb.setup_cycle, reset_at);
      xcopy_tb.wait_core_up();
    end
    board.say($sformatf("%0d of 64 accesses refused", refused));

    // accesses that start inside a core reset, up to just after its end
    board.say("accesses started during a core reset");
    refused = 0;
    for (int j = 0; j < 32; j++) begin
      longint reset_at;
      realtime released;
      realtime started;
      xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h4321);
      xcopy_tb.between_edges(0);
      reset_at = board.apb_cycle;
      xcopy_tb.core_down();
      fork
        begin
          #(60.0);
          xcopy_tb.core_rst_n = 1;
          released = $realtime;
        end
        begin
          #(2.5 * j);
          started = $realtime;
          xcopy_tb.u_apb.access(j[0], REG_COPY_LIMIT, 32'h0555, data, err);
        end
      join
      refused += err;
      if (!err && started + 10.0 < released)
        board.fail($sformatf("access started %0.1f ns into a 60 ns core reset ended without pslverr",
                             started - (released - 60.0)));
      judge($sformatf("access started %0.1f ns into the core reset", 2.5 * j), j[0], err, data, 32'h00FF,
            xcopy_tb.u_apb.setup_cycle, reset_at);
      xcopy_tb.wait_core_up();
      board.copy_limit = 'h00FF;
    end
    board.say($sformatf("%0d of 32 accesses refused", refused));
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h00FF);
    xcopy_tb.standard_table();
  endtask

  // Copies hold the low tags, so staged chunks run on tags above them
  // and each chunk's completions must find its own slot.
  task automatic high_tags();
    int copies_held[3] = '{9, 17, 3};
    int chunks_after[3] = '{4, 8, 6};
    board.say("staged chunks on high tags");
    xcopy_tb.u_tests.quiet_ports();
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 0);
    foreach (copies_held[round]) begin
      Xcopy x;
      Lst l;
      int copies;
      int chunks;
      copies = copies_held[round];
      chunks = chunks_after[round];
      x = xcopy_tb.u_tests.targets('{4, 1, 3});
      void'(x.seg(0, 0, copies, area(copies), area(copies)));
      void'(x.seg(1, 2, 8 * chunks, area(8 * chunks), area(8 * chunks)));
      l = plan_xcopy(x, list_id());
      for (int i = 0; i < copies; i++)
        l.segs[0].plan_cpl_lat[i] = 400 + 4 * i;
      for (int i = 0; i < chunks; i++) begin
        l.segs[1].plan_rd_lat[i] = 30 + 12 * (chunks - i);
        l.segs[1].plan_cpl_lat[i] = 20 + 9 * i;
      end
      send(l);
      xcopy_tb.wait_idle(5000);
      if (board.errors > 0)
        break;
      if (l.segs[1].pieces.size() != chunks)
        board.fail($sformatf("high tags: %0d of %0d chunks issued", l.segs[1].pieces.size(), chunks));
      else
        board.say($sformatf("%0d Copies held, chunks on tags %0d to %0d", copies,
                            l.segs[1].pieces[0].tid % 128, l.segs[1].pieces[chunks - 1].tid % 128));
    end
    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h00FF);
  endtask

endmodule
