// Drive port model, read and write data
`timescale 1ns/1ps

module xcopy_tb_data (
  input  logic         core_clk,
  output logic [255:0] drv_rd_tdata,
  output logic [7:0]   drv_rd_tid,
  output logic         drv_rd_tlast,
  output logic         drv_rd_tvalid,
  input  logic         drv_rd_tready,
  input  logic [255:0] drv_wr_tdata,
  input  logic [7:0]   drv_wr_tid,
  input  logic         drv_wr_tlast,
  input  logic         drv_wr_tvalid,
  output logic         drv_wr_tready
);
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;

  RdPkt   rd_cur;
  int     rd_beat;
  bit     rd_offered;

  bit     wr_open;
  int     wr_tid;
  int     wr_beat;
  Piece   wr_piece;
  bit     wr_bad;

  // stream statistics
  longint rd_beats;
  longint rd_stalls;
  longint wr_beats;
  longint wr_bubbles;
  longint wr_first = -1;
  longint wr_last = -1;

  initial begin
    drv_rd_tvalid = 0;
    drv_rd_tdata = '0;
    drv_rd_tid = '0;
    drv_rd_tlast = 0;
    drv_wr_tready = 0;
  end

  function automatic void clear_stats();
    rd_beats = 0;
    rd_stalls = 0;
    wr_beats = 0;
    wr_bubbles = 0;
    wr_first = -1;
    wr_last = -1;
  endfunction

  // the rest of a stale packet still comes when asked
  function automatic void core_reset();
    if (board.stale_mode && rd_cur != null) begin
      rd_cur.bogus = 1;
    end else begin
      rd_cur = null;
      rd_beat = 0;
      rd_offered = 0;
    end
    wr_open = 0;
  endfunction

  function automatic void stray_pkt(int tid, int count);
    void'(board.make_pkt(null, tid, count, board.cycle));
  endfunction

  function automatic RdPkt pop_due();
    int best;
    RdPkt r;
    best = -1;
    foreach (board.rd_q[i])
      if (board.rd_q[i].due <= board.cycle && (best < 0 || board.rd_q[i].due < board.rd_q[best].due))
        best = i;
    if (best < 0)
      return null;
    r = board.rd_q[best];
    board.rd_q.delete(best);
    return r;
  endfunction

  // a held last beat waits for the cycle that the test gives it
  function automatic bit held(RdPkt r);
    return r.hold_last && rd_beat == r.beats - 1 && (r.last_due < 0 || board.cycle < r.last_due);
  endfunction

  function automatic bit offer_now();
    if (board.rd_div > 1)
      return (board.cycle % board.rd_div) == 0;
    return !board.chance(board.rd_gap_pct);
  endfunction

  // offer read data, one packet at a time
  always @(negedge core_clk) begin
    if (!rd_offered) begin
      if (rd_cur == null) begin
        rd_cur = pop_due();
        rd_beat = 0;
      end
      if (rd_cur != null) begin
        if (!held(rd_cur) && offer_now())
          rd_offered = 1;
      end
    end
    drv_rd_tvalid <= rd_offered;
    if (rd_offered) begin
      drv_rd_tid <= 8'(rd_cur.tid);
      drv_rd_tlast <= (rd_beat == rd_cur.beats - 1);
      if (rd_beat < 16 * rd_cur.origins.size())
        drv_rd_tdata <= beat_data(rd_cur.origins[rd_beat / 16], rd_beat % 16);
      else
        drv_rd_tdata <= {8{$urandom}};
    end else begin
      drv_rd_tid <= 8'($urandom);
      drv_rd_tlast <= 1'($urandom);
      drv_rd_tdata <= {8{$urandom}};
    end
  end

  always @(posedge core_clk) begin
    if (drv_rd_tvalid && drv_rd_tready && rd_cur != null) begin
      rd_beats++;
      rd_beat++;
      rd_offered = 0;
      if (rd_beat == rd_cur.beats) begin
        packet_in(rd_cur);
        rd_cur = null;
        rd_beat = 0;
      end
    end else if (drv_rd_tvalid) begin
      rd_stalls++;
    end
  end

  function automatic void packet_in(RdPkt r);
    Piece p;
    if (r.bogus) begin
      board.dropped_pkt++;
      return;
    end
    p = r.piece;
    p.t_rd_data = board.cycle;
    if (r.beats != 16 * p.blocks) begin
      p.rd_ok = 0;
      board.list_fault(p);
    end
    if (p.fault == F_RD_LATE)
      void'(board.make_cpl(p, 16'(p.tid), 1, board.cycle + 3));
    board.piece_check_end(p);
  endfunction

  // write ready; a packet whose early error completion is still due waits for it
  always @(negedge core_clk) begin
    bit ready;
    if (board.wr_div > 1)
      ready = (board.cycle % board.wr_div) == 0;
    else
      ready = board.chance(board.wr_ready_pct);
    if (drv_wr_tvalid && board.owner.exists(drv_wr_tid)
        && (board.owner[drv_wr_tid].early_due || board.cycle < board.owner[drv_wr_tid].hold_until))
      ready = 0;
    drv_wr_tready <= ready;
  end

  // take write beats
  always @(posedge core_clk) begin
    if (wr_open && drv_wr_tready && !drv_wr_tvalid)
      wr_bubbles++;
    if (drv_wr_tvalid && drv_wr_tready) begin
      if (!wr_open)
        packet_start();
      else if (drv_wr_tid != 8'(wr_tid))
        board.fail($sformatf("drv_wr_tid changed from %02h to %02h inside a packet", wr_tid, drv_wr_tid));
      write_beat();
    end
  end

  function automatic void packet_start();
    wr_open = 1;
    wr_tid = drv_wr_tid;
    wr_beat = 0;
    wr_bad = 0;
    wr_piece = board.owner.exists(wr_tid) ? board.owner[wr_tid] : null;
    if (wr_first < 0)
      wr_first = board.cycle;
    if (wr_piece == null || wr_piece.is_copy) begin
      board.fail($sformatf("write packet with tid %02h, which names no chunk", wr_tid));
      wr_piece = null;
    end else if (wr_piece.t_rd_cpl < 0 || wr_piece.t_rd_data < 0 || !wr_piece.rd_ok || wr_piece.abandoned
                 || wr_piece.wr_pkt) begin
      board.fail($sformatf("write packet %02h for a chunk that may not be written", wr_tid));
    end
    if (wr_piece != null)
      wr_piece.wr_pkt = 1;
    board.wr_pkt_q.push_back(wr_tid);
    board.pair_writes();
  endfunction

  function automatic void write_beat();
    Piece p;
    logic [255:0] want;
    int block;
    p = wr_piece;
    wr_beats++;
    wr_last = board.cycle;
    block = wr_beat / 16;
    if (p != null && block < p.blocks) begin
      want = beat_data(p.origin[block], wr_beat % 16);
      if (drv_wr_tdata != want && !wr_bad) begin
        board.fail($sformatf("write packet %02h beat %0d: %064h, expected %064h", wr_tid, wr_beat,
                             drv_wr_tdata, want));
        wr_bad = 1;
      end
      if (wr_beat % 16 == 15)
        board.mem_write(p.dst_drive, p.dst_ns, p.dst_lba + block, wr_bad ? 96'h0 : beat_origin(drv_wr_tdata));
    end
    wr_beat++;
    if (p != null && drv_wr_tlast != (wr_beat == 16 * p.blocks))
      board.fail($sformatf("write packet %02h: tlast %0d at beat %0d of %0d", wr_tid, drv_wr_tlast, wr_beat,
                           16 * p.blocks));
    if (drv_wr_tlast) begin
      wr_open = 0;
      if (p != null) begin
        p.t_wr_data = board.cycle;
        if (p.wr_cmd && p.fault != F_WR_EARLY)
          board.write_cpl(p);
        board.piece_check_end(p);
      end
    end
  endfunction

endmodule
