// Drive port model, submissions and completions
`timescale 1ns/1ps

module xcopy_tb_drive (
  input  logic         core_clk,
  output logic [127:0] drv_cq_data,
  output logic         drv_cq_valid,
  input  logic         drv_cq_ready,
  input  logic [255:0] drv_sq_data,
  input  logic [3:0]   drv_sq_drive,
  input  logic         drv_sq_last,
  input  logic         drv_sq_valid,
  output logic         drv_sq_ready
);
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;

  logic [255:0] beats[$];
  int           cmd_drive;
  longint       cmd_offer = -1;
  CqItem        cq_cur;
  CqItem        cq_next;

  initial begin
    drv_sq_ready = 0;
    drv_cq_valid = 0;
    drv_cq_data = '0;
  end

  // forget a partial command; stale completions stay queued when asked
  function automatic void core_reset();
    beats.delete();
    cmd_offer = -1;
    if (board.stale_mode && cq_cur != null)
      cq_cur.bogus = 1;
    else
      cq_cur = null;
    cq_next = null;
  endfunction

  // drive submission ready
  always @(negedge core_clk)
    drv_sq_ready <= board.chance(board.sq_ready_pct);

  // collect submission beats
  always @(posedge core_clk) begin
    if (!drv_sq_ready)
      board.last_sq_stall = board.cycle;
    if (drv_sq_valid && beats.size() == 0 && cmd_offer < 0)
      cmd_offer = board.cycle;
    if (drv_sq_valid && drv_sq_ready) begin
      if (beats.size() == 0)
        cmd_drive = drv_sq_drive;
      else if (drv_sq_drive != 4'(cmd_drive))
        board.fail("drv_sq_drive changed inside a command");
      beats.push_back(drv_sq_data);
      if (drv_sq_last) begin
        command();
        beats.delete();
        cmd_offer = -1;
      end else if (beats.size() == 3) begin
        board.fail("command of more than three beats");
        beats.delete();
        cmd_offer = -1;
      end
    end
  end

  function automatic void command();
    logic [255:0] b0;
    logic [255:0] b1;
    logic [15:0]  cid;
    int           op;
    int unsigned  ns;
    longint unsigned lba;
    b0 = beats[0];
    b1 = (beats.size() > 1) ? beats[1] : '0;
    op = b0[7:0];
    cid = b0[31:16];
    ns = b0[63:32];
    lba = b1[127:64];
    board.sq_commands++;
    if (beats.size() != ((op == OP_COPY) ? 3 : 2)) begin
      board.fail($sformatf("command %02h of %0d beats", op, beats.size()));
      return;
    end
    if (b0[15:8] != 0 || b0[255:64] != 0 || b1[63:0] != 0 || b1[255:160] != 0 || b1[159:144] != 0)
      board.fail($sformatf("command %02h has nonzero reserved dwords: %064h %064h", op, b0, b1));
    if (cid[15:9] != 0 || cid[8] != (op == OP_WRITE))
      board.fail($sformatf("command %02h with identifier %04h", op, cid));
    epoch_check(cid[7]);
    board.log($sformatf("cmd %0d %0d %s %0d %0h %0d %s", board.cycle, cmd_drive,
                        (op == OP_READ) ? "r" : (op == OP_WRITE) ? "w" : (op == OP_COPY) ? "c" : "x",
                        ns, lba, (op == OP_COPY) ? int'(beats[2][143:128]) + 1 : int'(b1[143:128]) + 1,
                        (op == OP_COPY) ? $sformatf("%0h", beats[2][127:64]) : "-"));
    case (op)
      OP_READ:  read_cmd(cid, ns, lba, int'(b1[143:128]) + 1);
      OP_WRITE: write_cmd(cid, ns, lba, int'(b1[143:128]) + 1);
      OP_COPY:  copy_cmd(cid, ns, lba, b1);
      default:  board.fail($sformatf("unknown opcode %02h", op));
    endcase
  endfunction

  // the epoch holds between core resets and flips at each one
  function automatic void epoch_check(bit e);
    if (board.epoch < 0) begin
      if (board.old_epoch >= 0 && int'(e) != (board.old_epoch ^ (board.flips & 1)))
        board.fail($sformatf("epoch %0d after %0d core resets from epoch %0d", e, board.flips, board.old_epoch));
      board.epoch = e;
    end else if (int'(e) != board.epoch) begin
      board.fail("epoch changed without a core reset");
    end
  endfunction

  function automatic void read_cmd(logic [15:0] cid, int unsigned ns, longint unsigned lba, int count);
    Seg s;
    Piece p;
    longint unsigned offset;
    int want;
    s = board.find_seg(1, cmd_drive, ns, lba);
    if (s == null) begin
      board.fail($sformatf("read of drive %0d namespace %0d LBA %0h matches no segment", cmd_drive, ns, lba));
      return;
    end
    offset = lba - s.src_lba;
    want = (s.blocks - offset > 8) ? 8 : int'(s.blocks - offset);
    if (offset % 8 != 0 || count != want)
      board.fail($sformatf("read of %0d blocks at offset %0d of list %0d segment %0d", count, offset,
                           s.lst.id, s.index));
    foreach (s.pieces[i])
      if (s.pieces[i].index == offset / 8)
        board.fail($sformatf("chunk %0d of list %0d segment %0d read twice", offset / 8, s.lst.id, s.index));
    p = new_piece(s, int'(offset / 8), 0, cid[7:0]);
    p.src_lba = lba;
    p.dst_lba = s.dst_lba + offset;
    p.blocks = (count > 8) ? 8 : count;
    for (int i = 0; i < p.blocks; i++)
      p.origin[i] = board.mem_read(cmd_drive, ns, lba + i);
    board.check_late(p, cmd_offer, "read");
    board.take_tag(cid[7:0], p, cmd_offer);
    s.pieces.push_back(p);
    s.covered += count;
    bound_check(s);
    schedule_read(p, cid);
  endfunction

  function automatic void write_cmd(logic [15:0] cid, int unsigned ns, longint unsigned lba, int count);
    Piece p;
    p = board.owner.exists(cid[7:0]) ? board.owner[cid[7:0]] : null;
    if (p == null || p.is_copy) begin
      board.fail($sformatf("write with tag %02h, which names no chunk", cid[7:0]));
      return;
    end
    if (p.wr_cmd || p.abandoned)
      board.fail($sformatf("write with tag %02h repeated or after the chunk was abandoned", cid[7:0]));
    if (cmd_drive != p.dst_drive || ns != p.dst_ns || lba != p.dst_lba || count != p.blocks)
      board.fail($sformatf("write to drive %0d namespace %0d LBA %0h of %0d blocks, expected %0d %0d %0h %0d",
                           cmd_drive, ns, lba, count, p.dst_drive, p.dst_ns, p.dst_lba, p.blocks));
    if (p.t_rd_cpl < 0 || p.t_rd_data < 0)
      board.fail($sformatf("write with tag %02h before its read data and completion were in", cid[7:0]));
    else if (!p.rd_ok)
      board.fail($sformatf("write with tag %02h after its read failed", cid[7:0]));
    board.check_late(p, cmd_offer, "write");

    // a write granted before its list failed still comes, so the chunk was not abandoned after all
    if (p.released && p.t_wr_cpl < 0) begin
      p.released = 0;
      p.t_end = -1;
    end
    p.wr_cmd = 1;
    p.t_wr_issue = board.cycle;
    board.wr_cmd_q.push_back(cid[7:0]);
    board.pair_writes();
    if (p.fault == F_WR_EARLY)
      void'(board.make_cpl(p, cid, 1, board.cycle + 2));
    else if (p.t_wr_data >= 0)
      board.write_cpl(p);
  endfunction

  function automatic void copy_cmd(logic [15:0] cid, int unsigned ns, longint unsigned lba, logic [255:0] b1);
    logic [255:0] b2;
    longint unsigned src;
    int count;
    Seg s;
    Piece p;
    CqItem c;
    logic [95:0] data[$];
    b2 = beats[2];
    src = b2[127:64];
    count = int'(b2[143:128]) + 1;
    if (b1[159:128] != 0 || b2[63:0] != 0 || b2[255:144] != 0)
      board.fail($sformatf("Copy with nonzero reserved fields: %064h", b2));
    s = board.find_seg(0, cmd_drive, ns, lba);
    if (s == null) begin
      board.fail($sformatf("Copy to drive %0d namespace %0d LBA %0h matches no segment", cmd_drive, ns, lba));
      return;
    end
    if (src != s.src_lba + (lba - s.dst_lba) || count > board.copy_limit + 1
        || lba + count > s.dst_lba + s.blocks)
      board.fail($sformatf("Copy of %0d blocks from %0h to %0h in list %0d segment %0d (limit %0d)", count, src,
                           lba, s.lst.id, s.index, board.copy_limit + 1));
    foreach (s.pieces[i])
      if (board.range_hit(0, 0, s.pieces[i].dst_lba, s.pieces[i].blocks, 0, 0, lba, count))
        board.fail($sformatf("Copy at %0h overlaps an earlier Copy of its segment", lba));
    p = new_piece(s, s.pieces.size(), 1, cid[7:0]);
    p.src_lba = src;
    p.dst_lba = lba;
    p.blocks = count;
    board.check_late(p, cmd_offer, "Copy");
    board.take_tag(cid[7:0], p, cmd_offer);
    s.pieces.push_back(p);
    s.covered += count;
    bound_check(s);

    // execute inside the drive unless it fails
    if (p.fault != F_CP_ERR) begin
      for (int i = 0; i < count; i++)
        data.push_back(board.mem_read(cmd_drive, ns, src + i));
      for (int i = 0; i < count; i++)
        board.mem_write(cmd_drive, ns, lba + i, data[i]);
    end
    c = board.make_cpl(p, cid, p.fault == F_CP_ERR,
                       board.cycle + board.latency(s.plan_cpl_lat, p.index, board.cp_lat_min, board.cp_lat_max));
    add_extras(p, c, cid);
  endfunction

  function automatic Piece new_piece(Seg s, int index, bit is_copy, int tid);
    Piece p;
    p = new;
    p.seg = s;
    p.index = index;
    p.is_copy = is_copy;
    p.src_drive = s.src_drive;
    p.src_ns = s.src_ns;
    p.dst_drive = s.dst_drive;
    p.dst_ns = s.dst_ns;
    p.tid = tid;
    p.t_offer = cmd_offer;
    p.t_issue = board.cycle;
    p.fault = s.plan_fault.exists(index) ? s.plan_fault[index] : F_NONE;
    p.extra = s.plan_extra.exists(index) ? s.plan_extra[index] : 0;
    p.early_due = (p.fault == F_WR_EARLY);
    return p;
  endfunction

  // latency bounds, checked as assertions
  function automatic void bound_check(Seg s);
    longint wait_cycles;
    if (s.t_first_offer < 0) begin
      s.t_first_offer = cmd_offer;
      if (s.bound > 0) begin
        wait_cycles = cmd_offer - s.t_desc - 1;
        board.say($sformatf("list %0d segment %0d: first command %0d cycles after its last descriptor beat",
                            s.lst.id, s.index, wait_cycles));
        assert (s.t_desc >= 0 && wait_cycles <= s.bound)
        else board.fail($sformatf("segment latency %0d over the bound of %0d", wait_cycles, s.bound));
      end
    end
    if (s.lst.t_first_offer < 0) begin
      s.lst.t_first_offer = cmd_offer;
      if (s.lst.bound > 0) begin
        wait_cycles = cmd_offer - s.lst.t_last - 1;
        board.say($sformatf("list %0d: first command %0d cycles after its last beat", s.lst.id, wait_cycles));
        assert (s.lst.t_last >= 0 && wait_cycles <= s.lst.bound)
        else board.fail($sformatf("list latency %0d over the bound of %0d", wait_cycles, s.lst.bound));
      end
    end
  endfunction

  // read data and completion, with the planned fault
  function automatic void schedule_read(Piece p, logic [15:0] cid);
    longint rd_due;
    longint cpl_due;
    int count;
    CqItem c;
    rd_due = board.cycle + board.latency(p.seg.plan_rd_lat, p.index, board.rd_lat_min, board.rd_lat_max);
    cpl_due = board.cycle + board.latency(p.seg.plan_cpl_lat, p.index, board.cpl_lat_min, board.cpl_lat_max);
    count = 16 * p.blocks;
    case (p.fault)
      F_RD_ERR: begin
        if (!p.seg.plan_cpl_lat.exists(p.index))
          cpl_due = board.cycle + board.cpl_lat_min;
        if (!p.seg.plan_rd_lat.exists(p.index) && rd_due < cpl_due + 20)
          rd_due = cpl_due + 20;
      end
      F_SHORT: count -= board.between(1, 15);
      F_LONG:  count += board.between(1, 20);
      default: ;
    endcase
    p.rd_pkt = board.make_pkt(p, cid[7:0], count, rd_due);
    p.rd_pkt.hold_last = p.seg.plan_hold_last.exists(p.index);
    c = null;
    if (p.fault != F_RD_LATE)
      c = board.make_cpl(p, cid, p.fault == F_RD_ERR, cpl_due);
    add_extras(p, c, cid);
  endfunction

  // injections that the engine must drop
  function automatic void add_extras(Piece p, CqItem c, logic [15:0] cid);
    if ((p.extra[0] || p.extra[5]) && c != null) begin
      c.follow = new;
      c.follow.data = c.data;
      c.follow.bogus = 1;
      c.follow.delay = p.extra[5];
    end
    if (p.extra[1]) begin
      longint due;
      due = board.cycle + 5;
      if (c != null)
        due = c.due - 3;
      void'(board.make_cpl(null, cid ^ 16'h0080, 0, due));
    end
    if (p.extra[2] && !p.is_copy)
      void'(board.make_pkt(null, cid[7:0] ^ 8'h80, 16, board.cycle + 2));
    if (p.extra[3])
      void'(board.make_cpl(null, cid | 16'h0100, 0, board.cycle + 1));
    if (p.extra[6] && !p.is_copy && p.rd_pkt != null)
      void'(board.make_pkt(null, cid[7:0], 16 * p.blocks, p.rd_pkt.due + 1));
    if (p.extra[7] && p.is_copy)
      void'(board.make_pkt(null, cid[7:0], 16, board.cycle + 2));
  endfunction

  // completions and packets that name nothing in flight
  function automatic void stray_cpl(logic [15:0] cid);
    void'(board.make_cpl(null, cid, 0, board.cycle));
  endfunction

  // offer completions, earliest due first
  always @(negedge core_clk) begin
    if (cq_cur == null) begin
      if (cq_next != null) begin
        if (cq_next.delay > 0) begin
          cq_next.delay--;
        end else begin
          cq_cur = cq_next;
          cq_next = null;
        end
      end else if (!board.chance(board.cq_gap_pct)) begin
        cq_cur = pop_due();
      end
    end
    drv_cq_valid <= (cq_cur != null);
    if (cq_cur != null)
      drv_cq_data <= cq_cur.data;
    else
      drv_cq_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  function automatic CqItem pop_due();
    int best;
    CqItem c;
    best = -1;
    foreach (board.cq_q[i])
      if (board.cq_q[i].due <= board.cycle && (best < 0 || board.cq_q[i].due < board.cq_q[best].due))
        best = i;
    if (best < 0)
      return null;
    c = board.cq_q[best];
    board.cq_q.delete(best);
    return c;
  endfunction

  // completion taken
  always @(posedge core_clk)
    if (drv_cq_valid && drv_cq_ready && cq_cur != null) begin
      delivered(cq_cur);
      cq_next = cq_cur.follow;
      cq_cur = null;
    end

  function automatic void delivered(CqItem c);
    Piece p;
    logic [15:0] cid;
    cid = c.data[111:96];
    if (c.bogus) begin
      board.dropped_cpl++;
      return;
    end
    p = c.piece;
    if (p.is_copy || !cid[8]) begin
      p.t_rd_cpl = board.cycle;
      if (c.error && !p.is_copy)
        p.rd_ok = 0;
    end else begin
      p.t_wr_cpl = board.cycle;
      if (p.early_due)
        p.hold_until = board.cycle + board.early_hold;
      p.early_due = 0;
    end
    if (c.error)
      board.list_fault(p);
    board.piece_check_end(p);
  endfunction

endmodule
