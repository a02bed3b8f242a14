// Copy engine testbench list builders
`timescale 1ns/1ps

package xcopy_tb_lists;
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;

  class SegDesc;
    int              kind = 'h02;
    int              length = 'h18;
    int              src;
    int              dst;
    int              blocks;
    longint unsigned src_lba;
    longint unsigned dst_lba;
  endclass

  // EXTENDED COPY parameter list
  class Xcopy;
    int              opcode = 'h83;
    int              action = SA_XCOPY;
    logic [63:0]     targets[$];
    int              target_kind[$];
    SegDesc          segs[$];
    int              tgt_len = -1;
    int              seg_len = -1;
    int              inline_len;
    int              pad;
    int              cut = -1;

    function void target(logic [63:0] designator);
      targets.push_back(designator);
      target_kind.push_back('hE4);
    endfunction

    function SegDesc seg(int src, int dst, int blocks, longint unsigned src_lba, longint unsigned dst_lba);
      SegDesc d;
      d = new;
      d.src = src;
      d.dst = dst;
      d.blocks = blocks;
      d.src_lba = src_lba;
      d.dst_lba = dst_lba;
      segs.push_back(d);
      return d;
    endfunction

    function int targets_bytes();
      return (tgt_len >= 0) ? tgt_len : 32 * targets.size();
    endfunction

    function int segs_bytes();
      return (seg_len >= 0) ? seg_len : 28 * segs.size();
    endfunction

    function bytes_t build();
      bytes_t b;
      int pos;
      for (int i = 0; i < 16; i++)
        b.push_back(8'($urandom));
      put_be(b, 2, targets_bytes(), 2);
      put_be(b, 8, segs_bytes(), 4);
      put_be(b, 12, inline_len, 4);

      // add target descriptors, ignored bytes random
      foreach (targets[i]) begin
        pos = b.size();
        for (int j = 0; j < 32; j++)
          b.push_back(8'($urandom));
        b[pos] = 8'(target_kind[i]);
        put_be(b, pos + 8, targets[i], 8);
      end

      // add segment descriptors
      foreach (segs[i]) begin
        pos = b.size();
        put_be(b, pos, 0, 28);
        b[pos] = 8'(segs[i].kind);
        put_be(b, pos + 2, segs[i].length, 2);
        put_be(b, pos + 4, segs[i].src, 2);
        put_be(b, pos + 6, segs[i].dst, 2);
        put_be(b, pos + 10, segs[i].blocks, 2);
        put_be(b, pos + 12, segs[i].src_lba, 8);
        put_be(b, pos + 20, segs[i].dst_lba, 8);
      end

      // append ignored bytes, or cut the list short
      for (int i = 0; i < pad; i++)
        b.push_back(8'($urandom));
      if (cut >= 0)
        while (b.size() > cut)
          void'(b.pop_back());
      return b;
    endfunction
  endclass

  function automatic logic [31:0] make_tuser(int opcode, int action, int id, int lu);
    return {1'b1, 3'($urandom), 4'(lu), 8'(id), 3'($urandom), 5'(action), 8'(opcode)};
  endfunction

  function automatic Rec add_rec(Lst l, Seg s, int index, bit last, int mask, bit check_info, logic [31:0] info);
    Rec r;
    r = new;
    r.lst = l;
    r.seg = s;
    r.index = index;
    r.last = last;
    r.code_mask = mask;
    r.check_info = check_info;
    r.info = info;
    l.recs.push_back(r);
    return r;
  endfunction

  function automatic Lst new_list(int id, int action, int opcode, int lu);
    Lst l;
    l = new;
    l.uid = board.next_uid++;
    l.id = id;
    l.action = action;
    l.tuser = make_tuser(opcode, action, id, lu);
    l.lu = lu;
    return l;
  endfunction

  // expected records of an EXTENDED COPY list, from its fields
  function automatic Lst plan_xcopy(Xcopy x, int id);
    Lst l;
    int tl;
    int sl;
    int size;
    int entry[$];
    bit failed;
    l = new_list(id, x.action, x.opcode, $urandom_range(15));
    l.bytes = x.build();
    size = l.bytes.size();
    tl = x.targets_bytes();
    sl = x.segs_bytes();

    // header
    if (x.opcode != 'h83 || x.action != SA_XCOPY || size < 16 || x.inline_len != 0 || tl % 32 != 0
        || tl > 512 || sl % 28 != 0) begin
      void'(add_rec(l, null, 0, 1, 1 << BAD_LIST, 0, 0));
      return l;
    end

    // targets
    for (int t = 0; t < tl / 32; t++) begin
      int e;
      if (16 + 32 * (t + 1) > size) begin
        void'(add_rec(l, null, 0, 1, 1 << BAD_LIST, 0, 0));
        return l;
      end
      e = board.resolve(x.targets[t]);
      if (x.target_kind[t] != 'hE4 || e < 0) begin
        void'(add_rec(l, null, 0, 1, 1 << BAD_TARGET, 0, 0));
        return l;
      end
      entry.push_back(e);
    end

    // a list without segments gives one GOOD record
    if (sl == 0) begin
      void'(add_rec(l, null, 0, 1, 1 << GOOD, 1, 0));
      return l;
    end

    // segments
    failed = 0;
    for (int k = 0; k < sl / 28; k++) begin
      SegDesc d;
      Seg s;
      int end_byte;
      bit last;
      end_byte = 16 + tl + 28 * (k + 1);
      last = (k == sl / 28 - 1);
      if (end_byte > size) begin
        void'(add_rec(l, null, k, 1, 1 << BAD_LIST, 0, 0));
        return l;
      end
      d = x.segs[k];
      s = new;
      s.lst = l;
      s.index = k;
      s.last = last;
      s.blocks = d.blocks;
      s.desc_beat = (end_byte - 1) / 32;
      l.segs.push_back(s);
      if (failed) begin
        s.code_mask = 1 << NOT_DONE;
        s.info = d.blocks;
      end else if (d.kind != 'h02 || d.length != 'h18 || d.src >= tl / 32 || d.dst >= tl / 32
                   || d.src_lba + d.blocks > 64'h1_0000_0000_0000
                   || d.dst_lba + d.blocks > 64'h1_0000_0000_0000) begin
        s.code_mask = 1 << BAD_SEGMENT;
        s.check_info = 0;
        failed = 1;
      end else begin
        s.src_drive = board.tbl_drive[entry[d.src]];
        s.src_ns = board.tbl_ns[entry[d.src]];
        s.dst_drive = board.tbl_drive[entry[d.dst]];
        s.dst_ns = board.tbl_ns[entry[d.dst]];
        s.src_lba = d.src_lba;
        s.dst_lba = d.dst_lba;
        s.staged = !(s.src_drive == s.dst_drive && s.src_ns == s.dst_ns);
        s.runs = d.blocks > 0;
        s.info = d.blocks;
        if (s.runs)
          board.seg_register(s);
      end
      void'(add_rec(l, s, k, last, s.code_mask, s.check_info, s.info));
    end
    return l;
  endfunction

  // POPULATE TOKEN and WRITE USING TOKEN bytes
  function automatic bytes_t token_bytes(Lst l, int range_len);
    bytes_t b;
    int base;
    for (int i = 0; i < 16; i++)
      b.push_back(8'($urandom));
    if (l.action == SA_POPULATE) begin
      put_be(b, 4, l.timeout_field, 4);
      put_be(b, 14, range_len, 2);
      base = 16;
    end else begin
      put_be(b, 12, l.offset, 4);
      for (int i = 16; i < 48; i++)
        b.push_back(8'($urandom));
      put_be(b, 16, l.token_id, 4);
      put_be(b, 46, range_len, 2);
      base = 48;
    end
    foreach (l.rlba[i]) begin
      put_be(b, base + 16 * i, l.rlba[i], 8);
      put_be(b, base + 16 * i + 8, l.rlen[i], 4);
      for (int j = 12; j < 16; j++)
        b[base + 16 * i + j] = 8'($urandom);
    end
    return b;
  endfunction

  // token lists are planned when their last beat is taken; the record waits as a placeholder
  function automatic Lst plan_token(int action, int id, int lu, longint unsigned lbas[$], longint unsigned lens[$]);
    Lst l;
    Rec r;
    l = new_list(id, action, 'h83, lu);
    l.token_list = 1;
    l.rlba = lbas;
    l.rlen = lens;
    l.timeout_field = 0;
    r = add_rec(l, null, 0, 1, 0, 0, 0);
    r.deferred = 1;
    return l;
  endfunction

  function automatic void finish_token_bytes(Lst l);
    l.bytes = token_bytes(l, 16 * l.rlba.size());
  endfunction

  // decide a token list's records once its last beat is in
  function automatic void resolve_token(Lst l);
    int at;
    Rec placeholder;
    at = -1;
    foreach (board.exp_q[i])
      if (board.exp_q[i].lst == l && board.exp_q[i].deferred)
        at = i;
    if (at < 0)
      return;
    placeholder = board.exp_q[at];
    board.exp_q.delete(at);
    l.recs.delete();
    token_outcome(l);
    if (l.first_code == GOOD && l.fault_seg >= 0 && l.fault_seg < l.segs.size())
      inject(l, l.fault_seg, l.fault_piece, l.fault_kind);
    foreach (l.recs[i])
      board.exp_q.insert(at + i, l.recs[i]);
  endfunction

  function automatic void token_outcome(Lst l);
    longint unsigned total;
    bit bad_ranges;
    total = 0;
    bad_ranges = (l.rlba.size() == 0 || l.rlba.size() > 2);
    foreach (l.rlba[i]) begin
      total += l.rlen[i];
      if (l.rlen[i] == 0 || l.rlba[i] + l.rlen[i] > 64'h1_0000_0000_0000)
        bad_ranges = 1;
    end
    if (!board.tbl_valid[l.lu]) begin
      l.first_code = BAD_TARGET;
    end else if (bad_ranges) begin
      l.first_code = BAD_RANGES;
    end else if (l.action == SA_POPULATE) begin
      populate_outcome(l);
    end else begin
      wut_outcome(l, total);
    end
    if (l.first_code != GOOD)
      void'(add_rec(l, null, 0, 1, 1 << l.first_code, 0, 0));
  endfunction

  function automatic void populate_outcome(Lst l);
    int live;
    int unsure;
    Token t;
    live = 0;
    unsure = 0;
    foreach (board.tokens[row]) begin
      int state;
      state = board.token_state(board.tokens[row], l.t_last, l.t_last + 40);
      if (state == 0)
        live++;
      else if (state == 2)
        unsure++;
    end
    if (live >= 64) begin
      l.first_code = NO_TOKEN_SPACE;
      return;
    end
    if (live + unsure >= 64)
      board.fail("bench: token space too close to call");
    l.first_code = GOOD;
    t = new;
    t.drive = board.tbl_drive[l.lu];
    t.ns = board.tbl_ns[l.lu];
    t.count = l.rlba.size();
    foreach (l.rlba[i]) begin
      t.lba[i] = l.rlba[i];
      t.len[i] = l.rlen[i];
    end
    if (l.timeout_field == 0)
      t.timeout = board.timeout;
    else if (l.timeout_field > 'hFFFF)
      t.timeout = 'hFFFF;
    else
      t.timeout = int'(l.timeout_field);
    l.new_token = t;
    void'(add_rec(l, null, 0, 1, 1 << GOOD, 0, 0));
  endfunction

  function automatic void wut_outcome(Lst l, longint unsigned total);
    Token t;
    int state;
    longint unsigned size;
    longint unsigned skip;
    int src;
    int piece;
    t = board.tokens.exists(l.token_id[5:0]) ? board.tokens[l.token_id[5:0]] : null;
    if (t == null || t.id != l.token_id) begin
      l.first_code = BAD_TOKEN;
      return;
    end
    l.token = t;

    // a lookup close to the user's last record or to the expiry may go either way
    if (t.user != null) begin
      bit offered;
      offered = 0;
      if (t.user.recs.size() > 0)
        offered = t.user.recs[t.user.recs.size() - 1].t_offer >= 0;
      if (offered) begin
        if (!board.race_ok)
          board.fail("bench: token release too close to call");
        l.either_why = EITHER_RELEASE;
      end else begin
        l.first_code = BAD_TOKEN;
        return;
      end
    end
    state = board.token_state(t, l.t_last, l.t_last + 40);
    if (state == 2) begin
      if (!board.race_ok)
        board.fail($sformatf("bench: expiry of token %08h too close to call", t.id));
      l.either_why = EITHER_EXPIRY;
      state = 0;
    end
    if (state != 0) begin
      l.first_code = BAD_TOKEN;
      board.tokens.delete(t.row);
      return;
    end
    size = 0;
    for (int i = 0; i < t.count; i++)
      size += t.len[i];
    if (l.offset > size || total > size - l.offset) begin
      if (l.either_why != EITHER_NONE)
        board.fail("bench: TOKEN_SHORT list planned both ways");
      l.first_code = TOKEN_SHORT;
      return;
    end
    l.first_code = GOOD;
    if (l.either_why != EITHER_RELEASE)
      t.user = l;

    // cut the copy where either side's range ends
    src = 0;
    skip = l.offset;
    while (skip >= t.len[src]) begin
      skip -= t.len[src];
      src++;
    end
    piece = 0;
    foreach (l.rlba[j]) begin
      longint unsigned left;
      longint unsigned dst;
      left = l.rlen[j];
      dst = l.rlba[j];
      while (left > 0) begin
        Seg s;
        longint unsigned take;
        take = t.len[src] - skip;
        if (take > left)
          take = left;
        s = new;
        s.lst = l;
        s.index = piece++;
        s.src_drive = t.drive;
        s.src_ns = t.ns;
        s.dst_drive = board.tbl_drive[l.lu];
        s.dst_ns = board.tbl_ns[l.lu];
        s.src_lba = t.lba[src] + skip;
        s.dst_lba = dst;
        s.blocks = int'(take);
        s.staged = !(s.src_drive == s.dst_drive && s.src_ns == s.dst_ns);
        s.runs = 1;
        s.info = s.blocks;
        l.segs.push_back(s);
        board.seg_register(s);
        skip += take;
        dst += take;
        left -= take;
        if (skip == t.len[src]) begin
          src++;
          skip = 0;
        end
      end
    end
    foreach (l.segs[i]) begin
      l.segs[i].last = (i == l.segs.size() - 1);
      if (l.either_why != EITHER_NONE)
        void'(add_rec(l, l.segs[i], i, l.segs[i].last, (1 << GOOD) | (1 << BAD_TOKEN), 0, l.segs[i].info));
      else
        void'(add_rec(l, l.segs[i], i, l.segs[i].last, 1 << GOOD, 1, l.segs[i].info));
    end
  endfunction

  // plan a fault on one piece; the segment reports it and later ones NOT_DONE
  function automatic void inject(Lst l, int seg, int piece, int fault);
    int code;
    code = (fault == F_WR_ERR || fault == F_WR_EARLY) ? WRITE_ERROR
         : (fault == F_CP_ERR) ? COPY_ERROR : READ_ERROR;
    l.segs[seg].plan_fault[piece] = fault;
    foreach (l.segs[k])
      if (k >= seg) begin
        l.segs[k].code_mask = 1 << ((k == seg) ? code : NOT_DONE);
        foreach (l.recs[r])
          if (l.recs[r].seg == l.segs[k])
            l.recs[r].code_mask = l.segs[k].code_mask;
      end
    board.log($sformatf("fault %0d %0d %0d %0d", l.uid, seg, piece, fault));
  endfunction

  // designator register halves: byte 0 of the designator in bits 7:0 of the high word
  function automatic logic [31:0] desig_high(logic [63:0] d);
    return {d[39:32], d[47:40], d[55:48], d[63:56]};
  endfunction

  function automatic logic [31:0] desig_low(logic [63:0] d);
    return {d[7:0], d[15:8], d[23:16], d[31:24]};
  endfunction

endpackage
