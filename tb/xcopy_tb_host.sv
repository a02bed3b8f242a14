// Host port model, parameter lists and status records
`timescale 1ns/1ps

module xcopy_tb_host (
  input  logic         core_clk,
  output logic [255:0] host_cmd_tdata,
  output logic [31:0]  host_cmd_tkeep,
  output logic [31:0]  host_cmd_tuser,
  output logic         host_cmd_tlast,
  output logic         host_cmd_tvalid,
  input  logic         host_cmd_tready,
  input  logic [63:0]  host_sts_tdata,
  input  logic         host_sts_tlast,
  input  logic         host_sts_tvalid,
  output logic         host_sts_tready
);
  import xcopy_tb_pkg::*;
  import xcopy_tb_board::*;
  import xcopy_tb_lists::*;

  HostBeat    queue[$];
  HostBeat    current;
  bit         keep_tail;
  int         tail_beats;
  Rec         offered;
  bit         is_offered;
  Lst         partial;
  Lst         open_list;
  longint     beats_taken;
  bit         sts_plan[$];

  initial begin
    host_cmd_tvalid = 0;
    host_cmd_tdata = '0;
    host_cmd_tkeep = '0;
    host_cmd_tuser = '0;
    host_cmd_tlast = 0;
    host_sts_tready = 0;
  end

  // queue a list and its expected records
  function automatic void send(Lst l);
    int count;
    count = (l.bytes.size() + 31) / 32;
    if (count == 0)
      count = 1;
    foreach (l.recs[i])
      board.exp_q.push_back(l.recs[i]);
    for (int k = 0; k < count; k++) begin
      HostBeat b;
      int left;
      b = new;
      b.lst = l;
      b.index = k;
      b.end_of_list = (k == count - 1);
      b.delay = (k == l.gap_beat) ? l.gap_cycles : 0;
      b.last = b.end_of_list && !l.no_tlast;
      b.user = (k == 0) ? l.tuser : {1'b0, 31'($urandom)};
      b.data = {8{$urandom}};
      left = l.bytes.size() - 32 * k;
      b.keep = (left >= 32) ? 32'hFFFF_FFFF : (32'h1 << left) - 1;
      if (b.end_of_list)
        b.keep &= ~l.keep_clear;
      for (int j = 0; j < 32 && j < left; j++)
        b.data[8 * j +: 8] = l.bytes[32 * k + j];
      queue.push_back(b);
    end
  endfunction

  // raw beats with no list, for the discard rule
  function automatic void send_orphans(int count);
    for (int k = 0; k < count; k++) begin
      HostBeat b;
      b = new;
      b.index = k;
      b.last = (k == count - 1);
      b.user = {1'b0, 31'($urandom)};
      b.data = {8{$urandom}};
      b.keep = 32'hFFFF_FFFF;
      queue.push_back(b);
    end
  endfunction

  function automatic bit busy();
    return current != null || queue.size() > 0;
  endfunction

  // a core reset drops the rest of the list unless the test keeps it to check the discard rule
  function automatic void core_reset();
    HostBeat rest[$];
    offered = null;
    is_offered = 0;
    if (keep_tail && partial != null) begin
      if (current != null && current.lst == partial)
        rest.push_back(current);
      while (queue.size() > 0 && queue[0].lst == partial)
        rest.push_back(queue.pop_front());
      foreach (rest[i])
        rest[i].lst = null;
      tail_beats = rest.size();
      board.log($sformatf("tail %0d %0d", board.cycle, tail_beats));
    end
    partial = null;
    open_list = null;
    queue = rest;
    current = null;
  endfunction

  // offer beats, with gaps when asked
  always @(negedge core_clk) begin
    if (current == null && queue.size() > 0) begin
      if (queue[0].delay > 0)
        queue[0].delay--;
      else if (!board.chance(board.host_gap_pct))
        current = queue.pop_front();
    end
    host_cmd_tvalid <= (current != null);
    if (current != null) begin
      host_cmd_tdata <= current.data;
      host_cmd_tkeep <= current.keep;
      host_cmd_tuser <= current.user;
      host_cmd_tlast <= current.last;
    end else begin
      host_cmd_tdata <= {8{$urandom}};
      host_cmd_tkeep <= $urandom;
      host_cmd_tuser <= $urandom;
      host_cmd_tlast <= 1'($urandom);
    end
  end

  always @(posedge core_clk)
    if (host_cmd_tvalid && host_cmd_tready && current != null) begin
      beat_taken(current);
      current = null;
    end

  function automatic void beat_taken(HostBeat b);
    Lst l;
    beats_taken++;
    l = b.lst;
    if (l == null)
      return;
    partial = b.last ? null : l;

    // a first beat ends a list that is still open
    if (b.index == 0 && open_list != null) begin
      list_end(open_list);
      open_list = null;
    end
    if (b.index == 0) begin
      l.t_first = board.cycle;
      board.lists_started++;
      board.log($sformatf("list %0d %0d %0d %08h %s", l.uid, l.id, board.cycle, l.tuser,
                          hex_bytes(taken_bytes(b))));
    end
    foreach (l.segs[i])
      if (l.segs[i].desc_beat == b.index)
        l.segs[i].t_desc = board.cycle;
    if (b.last)
      list_end(l);
    else if (b.end_of_list)
      open_list = l;
  endfunction

  // The transcript carries the list as the engine takes it, not as planned. A beat without tlast is taken
  // whole, and on the tlast beat a four-byte group is present only when the keep bit of its top byte is set.
  function automatic bytes_t taken_bytes(HostBeat first);
    HostBeat beats[$];
    bytes_t taken;
    beats.push_back(first);
    foreach (queue[i]) begin
      if (beats[beats.size() - 1].end_of_list || queue[i].lst != first.lst)
        break;
      beats.push_back(queue[i]);
    end
    foreach (beats[k]) begin
      int groups;
      groups = 8;
      if (beats[k].last) begin
        groups = 0;
        for (int g = 0; g < 8; g++)
          if (beats[k].keep[4 * g + 3])
            groups = g + 1;
        for (int g = 0; g < groups; g++)
          if (!beats[k].keep[4 * g + 3]) begin
            board.fail($sformatf("bench: list %0d has an absent group before its last one, keep %08h",
                                 first.lst.id, beats[k].keep));
            break;
          end
      end
      for (int j = 0; j < 4 * groups; j++)
        taken.push_back(beats[k].data[8 * j +: 8]);
    end
    return taken;
  endfunction

  function automatic void list_end(Lst l);
    l.t_last = board.cycle;
    board.log($sformatf("end %0d %0d", l.uid, board.cycle));
    if (l.token_list)
      resolve_token(l);
  endfunction

  // status ready, from a directed pattern while one is queued
  always @(negedge core_clk)
    if (sts_plan.size() > 0)
      host_sts_tready <= sts_plan.pop_front();
    else
      host_sts_tready <= board.chance(board.sts_ready_pct);

  // check each record when first offered, count it when taken
  always @(posedge core_clk)
    if (host_sts_tvalid) begin
      if (!is_offered)
        offered = board.record_offered(host_sts_tdata, host_sts_tlast);
      is_offered = 1;
      if (host_sts_tready) begin
        board.record_taken(offered, host_sts_tdata, host_sts_tlast);
        offered = null;
        is_offered = 0;
      end
    end

endmodule
