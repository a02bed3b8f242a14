// Copy engine testbench scoreboard
`timescale 1ns/1ps

package xcopy_tb_board;
  import xcopy_tb_pkg::*;

  class Board;

    // time and verdict
    longint          cycle;
    longint          apb_cycle;
    int              errors;
    int              seed;
    string           test;

    // port behaviour, in percent or as a rate divider
    int              sq_ready_pct = 100;
    int              wr_ready_pct = 100;
    int              sts_ready_pct = 100;
    int              host_gap_pct;
    int              rd_gap_pct;
    int              cq_gap_pct;
    int              rd_div = 1;
    int              wr_div = 1;

    // drive latencies in cycles
    int              rd_lat_min = 10;
    int              rd_lat_max = 60;
    int              cpl_lat_min = 10;
    int              cpl_lat_max = 80;
    int              wr_lat_min = 5;
    int              wr_lat_max = 40;
    int              cp_lat_min = 10;
    int              cp_lat_max = 100;

    // register mirror
    int              copy_limit;
    int              prescale;
    int              timeout;
    logic [63:0]     desig[16];
    int unsigned     tbl_ns[16];
    int              tbl_drive[16];
    bit              tbl_valid[16];

    // lists, records and commands
    int              next_uid;
    Rec              exp_q[$];
    Seg              active[$];
    Piece            owner[int];
    int              epoch = -1;
    int              old_epoch = -1;
    int              flips;
    bit              stale_mode;
    int              stale_delay;
    int              early_hold;
    bit              race_ok;
    longint          last_sq_stall;
    int              records_seen;
    longint          last_taken = -1;
    int              lists_started;
    int              dropped_cpl;
    int              dropped_pkt;
    int              sq_commands;

    // tokens by row
    Token            tokens[int];
    logic [31:0]     last_token_id;
    bit              any_token_id;
    bit              check_known;

    // drive memories: origin of each written block
    logic [95:0]     mem[longint unsigned];

    // drive port queues
    CqItem           cq_q[$];
    RdPkt            rd_q[$];
    int              wr_cmd_q[$];
    int              wr_pkt_q[$];

    function new();
      reset_registers();
    endfunction

    function void fail(string msg);
      errors++;
      $display("BENCH FAIL: [%0d] %s", cycle, msg);
    endfunction

    function void say(string msg);
      $display("[%0d] %s", cycle, msg);
    endfunction

    function void log(string msg);
      $display("XCT %s", msg);
    endfunction

    function int chance(int pct);
      return ($urandom_range(99) < pct) ? 1 : 0;
    endfunction

    function int between(int lo, int hi);
      return (hi <= lo) ? lo : int'($urandom_range(hi, lo));
    endfunction

    // register reset values and the table
    function void reset_registers();
      copy_limit = 'h00FF;
      prescale = 'h3FFF;
      timeout = 'h0400;
      for (int i = 0; i < 16; i++) begin
        desig[i] = 0;
        tbl_ns[i] = 0;
        tbl_drive[i] = 0;
        tbl_valid[i] = 0;
      end
    endfunction

    // drive memory
    function logic [95:0] mem_read(int drive, int unsigned ns, longint unsigned lba);
      longint unsigned key;
      key = mem_key(drive, ns, lba);
      if (mem.exists(key))
        return mem[key];
      return make_origin(drive, ns, lba);
    endfunction

    function void mem_write(int drive, int unsigned ns, longint unsigned lba, logic [95:0] origin);
      mem[mem_key(drive, ns, lba)] = origin;
    endfunction

    // first valid table entry with this designator
    function int resolve(logic [63:0] designator);
      for (int i = 0; i < 16; i++)
        if (tbl_valid[i] && desig[i] == designator)
          return i;
      return -1;
    endfunction

    // expected contents of a segment that will run
    function void seg_register(Seg s);
      s.want.delete();
      s.prior.delete();
      for (int i = 0; i < s.blocks; i++) begin
        s.want.push_back(mem_read(s.src_drive, s.src_ns, s.src_lba + i));
        s.prior.push_back(mem_read(s.dst_drive, s.dst_ns, s.dst_lba + i));
      end
      foreach (active[i])
        if (overlaps(active[i], s))
          fail($sformatf("bench: list %0d segment %0d overlaps an active segment", s.lst.id, s.index));
      active.push_back(s);
    endfunction

    function bit overlaps(Seg a, Seg b);
      return range_hit(a.src_drive, a.src_ns, a.src_lba, a.blocks, b.dst_drive, b.dst_ns, b.dst_lba, b.blocks)
          || range_hit(a.dst_drive, a.dst_ns, a.dst_lba, a.blocks, b.src_drive, b.src_ns, b.src_lba, b.blocks)
          || range_hit(a.dst_drive, a.dst_ns, a.dst_lba, a.blocks, b.dst_drive, b.dst_ns, b.dst_lba, b.blocks);
    endfunction

    function bit range_hit(int d1, int unsigned n1, longint unsigned l1, int c1,
                           int d2, int unsigned n2, longint unsigned l2, int c2);
      if (d1 != d2 || n1 != n2 || c1 == 0 || c2 == 0)
        return 0;
      return (l1 < l2 + c2) && (l2 < l1 + c1);
    endfunction

    // segment that a command names
    function Seg find_seg(bit staged, int drive, int unsigned ns, longint unsigned lba);
      foreach (active[i]) begin
        Seg s;
        s = active[i];
        if (!s.runs || s.staged != staged)
          continue;
        if (staged && s.src_drive == drive && s.src_ns == ns && lba >= s.src_lba && lba < s.src_lba + s.blocks)
          return s;
        if (!staged && s.dst_drive == drive && s.dst_ns == ns && lba >= s.dst_lba && lba < s.dst_lba + s.blocks)
          return s;
      end
      return null;
    endfunction

    // a chunk whose write need not come any more
    function bit may_abandon(Piece p);
      Lst l;
      l = p.seg.lst;
      if (p.is_copy || p.wr_cmd)
        return 0;
      return !p.rd_ok || (l.t_fail >= 0 && l.fail_seg <= p.seg.index);
    endfunction

    // the command has ended as seen at the pins
    function bit piece_done(Piece p);
      if (p.is_copy)
        return p.t_rd_cpl >= 0;
      if (p.wr_cmd)
        return p.t_wr_cpl >= 0 && p.t_wr_data >= 0;
      return p.t_rd_cpl >= 0 && p.t_rd_data >= 0 && may_abandon(p);
    endfunction

    function void piece_check_end(Piece p);
      if (!p.released && piece_done(p)) begin
        p.released = 1;
        p.t_end = cycle;
      end
    endfunction

    // record the first failure that a list sees at the pins
    function void list_fault(Piece p);
      Lst l;
      l = p.seg.lst;
      if (l.t_fail < 0 || p.seg.index < l.fail_seg) begin
        l.t_fail = cycle;
        l.fail_seg = p.seg.index;
      end
      foreach (l.segs[i])
        foreach (l.segs[i].pieces[j])
          piece_check_end(l.segs[i].pieces[j]);
    endfunction

    // a new read or Copy takes a tag
    function void take_tag(int tid, Piece p, longint t_offer);
      if (owner.exists(tid)) begin
        Piece old;
        old = owner[tid];
        piece_check_end(old);
        if (!old.released)
          fail($sformatf("tag %02h reused while its command is in flight (list %0d segment %0d)",
                         tid, old.seg.lst.id, old.seg.index));
        else if (old.t_end >= t_offer)
          fail($sformatf("tag %02h reused in the cycle it was returned", tid));
        if (!old.is_copy && !old.wr_cmd)
          old.abandoned = 1;
      end
      owner[tid] = p;
    endfunction

    // commands of a failed list must stop once the failure has had time to act
    function void check_late(Piece p, longint t_offer, string what);
      Lst l;
      l = p.seg.lst;
      if (l.t_fail < 0 || p.seg.index < l.fail_seg)
        return;
      if (t_offer > l.t_fail + 24 && last_sq_stall < l.t_fail)
        fail($sformatf("%s of list %0d segment %0d issued %0d cycles after the list failed",
                       what, l.id, p.seg.index, t_offer - l.t_fail));
    endfunction

    // a record is offered on host_sts
    function Rec record_offered(logic [63:0] data, bit last);
      Rec r;
      int code;
      if (exp_q.size() == 0) begin
        fail($sformatf("unexpected status record %016h", data));
        return null;
      end
      r = exp_q[0];
      code = data[3:0];
      r.t_offer = cycle;
      log($sformatf("offer %0d", cycle));
      if (r.lst.either_why != EITHER_NONE && !r.lst.either_done)
        either_outcome(r, code);
      if (!r.code_mask[code] || data[7:4] != 0 || data[15:8] != r.lst.id[7:0] || data[31:16] != r.index[15:0]
          || last != r.last || (r.check_info && data[63:32] != r.info))
        fail($sformatf("status record %016h last %0d, expected list %0d index %0d code %s last %0d info %08h",
                       data, last, r.lst.id, r.index, mask_names(r.code_mask), r.last,
                       r.check_info ? r.info : 32'hx));
      if (r.seg != null)
        seg_retire_check(r.seg, code);
      if (r.lst.action == SA_POPULATE && code == GOOD)
        token_created(r.lst, data[63:32]);
      return r;
    endfunction

    // the first record of a WRITE USING TOKEN that was planned both ways settles it
    function void either_outcome(Rec r, int code);
      Lst l;
      Token t;
      l = r.lst;
      t = l.token;
      l.either_done = 1;
      say($sformatf("list %0d: %s at the token's %s", l.id, code_name(code),
                    (l.either_why == EITHER_EXPIRY) ? "expiry" : "release"));
      if (code != BAD_TOKEN) begin
        l.first_code = GOOD;
        foreach (l.recs[i]) begin
          l.recs[i].code_mask = 1 << GOOD;
          l.recs[i].check_info = 1;
        end
        if (l.either_why == EITHER_RELEASE) begin
          if (t.user != null)
            fail($sformatf("list %0d took token %08h while list %0d still held it", l.id, t.id, t.user.id));
          t.user = l;
        end
        return;
      end

      // refused: one record, no command, and an expired token is gone
      l.first_code = BAD_TOKEN;
      r.code_mask = 1 << BAD_TOKEN;
      r.last = 1;
      r.check_info = 1;
      r.info = 0;
      r.seg = null;
      for (int i = exp_q.size() - 1; i > 0; i--)
        if (exp_q[i].lst == l)
          exp_q.delete(i);
      foreach (l.segs[k]) begin
        if (l.segs[k].pieces.size() > 0)
          fail($sformatf("list %0d refused with BAD_TOKEN after it issued %0d commands", l.id,
                         l.segs[k].pieces.size()));
        foreach (active[i])
          if (active[i] == l.segs[k]) begin
            active.delete(i);
            break;
          end
      end
      l.segs.delete();
      if (t.user == l)
        t.user = null;
      if (l.either_why == EITHER_EXPIRY && tokens.exists(t.row) && tokens[t.row] == t)
        tokens.delete(t.row);
    endfunction

    // a segment's record must follow the end of every command it issued
    function void seg_retire_check(Seg s, int code);
      foreach (s.pieces[i]) begin
        piece_check_end(s.pieces[i]);
        if (!s.pieces[i].released)
          fail($sformatf("record of list %0d segment %0d came before its %s at LBA %0h ended",
                         s.lst.id, s.index, s.pieces[i].is_copy ? "Copy" : "chunk", s.pieces[i].dst_lba));
      end
      if (code == GOOD && s.runs) begin
        if (s.covered != s.blocks)
          fail($sformatf("list %0d segment %0d GOOD with %0d of %0d blocks issued", s.lst.id, s.index,
                         s.covered, s.blocks));
        foreach (s.pieces[i])
          if (s.pieces[i].abandoned || !s.pieces[i].rd_ok)
            fail($sformatf("list %0d segment %0d GOOD with a failed chunk", s.lst.id, s.index));
      end
      if (s.runs)
        seg_data_check(s, code == GOOD);
      foreach (active[i])
        if (active[i] == s) begin
          active.delete(i);
          break;
        end
    endfunction

    // destination blocks hold the source data, or for a failed segment may still hold the old data
    function void seg_data_check(Seg s, bit good);
      logic [63:0] h;
      int bad;
      h = 64'hCBF2_9CE4_8422_2325;
      bad = 0;
      for (int i = 0; i < s.blocks; i++) begin
        logic [95:0] got;
        got = mem_read(s.dst_drive, s.dst_ns, s.dst_lba + i);
        h = hash_step(h, got);
        if (got != s.want[i] && (good || got != s.prior[i]))
          bad++;
      end
      if (bad != 0)
        fail($sformatf("list %0d segment %0d: %0d destination blocks hold wrong data", s.lst.id, s.index, bad));
      if (good)
        log($sformatf("data %0d %0d %016h", s.lst.uid, s.index, h));
    endfunction

    function void record_taken(Rec r, logic [63:0] data, bit last);
      records_seen++;
      log($sformatf("sts %0d %016h %0d", cycle, data, last));
      if (r != null) begin
        r.t_taken = cycle;
        r.t_prev_taken = last_taken;
      end
      last_taken = cycle;
      if (r == null)
        return;
      exp_q.delete(0);
      if (last && r.lst.token != null && r.lst.token.user == r.lst) begin
        r.lst.token.user = null;
        r.lst.token.act_lo = r.t_offer - 4;
        r.lst.token.act_hi = cycle;
      end
    endfunction

    // POPULATE TOKEN result
    function void token_created(Lst l, logic [31:0] id);
      Token t;
      int row;
      t = l.new_token;
      row = id[5:0];
      if (t == null) begin
        fail("bench: POPULATE TOKEN without a planned token");
        return;
      end
      if (tokens.exists(row) && token_state(tokens[row], l.t_last, cycle) == 0)
        fail($sformatf("token %08h placed on row %0d, which holds a live token", id, row));
      if (any_token_id && id[31:6] == last_token_id[31:6])
        fail($sformatf("token %08h keeps the check value of the previous token", id));

      // the check value counts up from 0 after a core reset
      if (!check_known && id[31:6] > 1)
        fail($sformatf("first token after a core reset has check value %0h", id[31:6]));
      if (check_known && id[31:6] != 26'(last_token_id[31:6] + 1))
        fail($sformatf("token %08h does not follow the check value of token %08h", id, last_token_id));
      check_known = 1;

      // the lowest free row, unless a row below is too close to call
      for (int below = 0; below < row; below++) begin
        bit free;
        free = 1;
        if (tokens.exists(below))
          free = (token_state(tokens[below], l.t_last, cycle) == 1);
        if (free) begin
          fail($sformatf("token %08h placed on row %0d above the free row %0d", id, row, below));
          break;
        end
      end
      any_token_id = 1;
      last_token_id = id;
      t.row = row;
      t.id = id;
      t.act_lo = l.t_last;
      t.act_hi = cycle;
      tokens[row] = t;
    endfunction

    // 0 alive, 1 expired, 2 too close to call
    // A walker pass takes up to 128 cycles, so with a shorter tick some ticks are lost and expiry is judged
    // from a 128-cycle tick.
    function int token_state(Token t, longint lookup_lo, longint lookup_hi);
      longint tick;
      longint slow_tick;
      tick = 64 * longint'(prescale + 1);
      slow_tick = (tick < 128) ? 128 : tick;
      if (t.user != null)
        return 0;
      if (lookup_hi + 8 < t.act_lo + t.timeout * tick)
        return 0;
      if (lookup_lo > t.act_hi + (t.timeout + 1) * slow_tick + 400)
        return 1;
      return 2;
    endfunction

    // completion queue entry: status in bits 127:113, command identifier in bits 111:96
    function CqItem make_cpl(Piece p, int cid, bit error, longint due);
      CqItem c;
      logic [14:0] status;
      status = error ? 15'($urandom_range(32767, 1)) : 15'h0;
      c = new;
      c.data = {status, 1'($urandom), 16'(cid), 16'($urandom), 16'($urandom), 32'($urandom), 32'($urandom)};
      c.due = due;
      c.piece = p;
      c.error = error;
      c.bogus = (p == null);
      cq_q.push_back(c);
      return c;
    endfunction

    function RdPkt make_pkt(Piece p, int tid, int beats, longint due);
      RdPkt r;
      r = new;
      r.tid = tid;
      r.beats = beats;
      r.due = due;
      r.piece = p;
      r.bogus = (p == null);
      if (p != null)
        for (int i = 0; i < p.blocks; i++)
          r.origins.push_back(p.origin[i]);
      rd_q.push_back(r);
      return r;
    endfunction

    function int latency(int plan[int], int index, int lo, int hi);
      return plan.exists(index) ? plan[index] : between(lo, hi);
    endfunction

    // write completion once command and data are both in
    function void write_cpl(Piece p);
      CqItem c;
      c = make_cpl(p, 16'h0100 | 16'(p.tid), p.fault == F_WR_ERR,
                   cycle + latency(p.seg.plan_wr_lat, p.index, wr_lat_min, wr_lat_max));
      if (p.extra[4]) begin
        c.follow = new;
        c.follow.data = c.data;
        c.follow.bogus = 1;
      end
    endfunction

    // write packets leave in the order of their commands
    function void pair_writes();
      while (wr_cmd_q.size() > 0 && wr_pkt_q.size() > 0) begin
        int cmd_tid;
        int pkt_tid;
        cmd_tid = wr_cmd_q.pop_front();
        pkt_tid = wr_pkt_q.pop_front();
        if (cmd_tid != pkt_tid)
          fail($sformatf("write packet %02h left in the place of write command %02h", pkt_tid, cmd_tid));
      end
    endfunction

    // everything in flight is forgotten at a core reset
    function void core_reset();
      if (epoch >= 0) begin
        old_epoch = epoch;
        flips = 0;
      end
      flips++;
      epoch = -1;
      wr_cmd_q.delete();
      wr_pkt_q.delete();
      if (stale_mode) begin
        foreach (cq_q[i]) begin
          cq_q[i].bogus = 1;
          cq_q[i].due += stale_delay;
          cq_q[i].follow = null;
        end
        foreach (rd_q[i]) begin
          rd_q[i].bogus = 1;
          rd_q[i].due += stale_delay;
        end
      end else begin
        cq_q.delete();
        rd_q.delete();
      end
      exp_q.delete();
      active.delete();
      owner.delete();
      tokens.delete();
      check_known = 0;
      reset_registers();
      records_seen = 0;
      lists_started = 0;
      dropped_cpl = 0;
      dropped_pkt = 0;
    endfunction

    function bit idle();
      return exp_q.size() == 0 && active.size() == 0;
    endfunction

    function void dump_pending();
      foreach (exp_q[i])
        say($sformatf("pending record: list %0d index %0d %s", exp_q[i].lst.id, exp_q[i].index,
                      mask_names(exp_q[i].code_mask)));
      foreach (active[i])
        say($sformatf("active segment: list %0d index %0d %0d of %0d blocks issued, %0d pieces",
                      active[i].lst.id, active[i].index, active[i].covered, active[i].blocks,
                      active[i].pieces.size()));
    endfunction

  endclass

  Board board = new;

endpackage
