diff -ruN a/tb/xcopy_tb.sv b/tb/xcopy_tb.sv
--- a/tb/xcopy_tb.sv
+++ b/tb/xcopy_tb.sv
@@ -114,6 +114,7 @@
   xcopy_tb_resets u_resets ();
   xcopy_tb_races u_races ();
   xcopy_tb_edges u_edges ();
+  xcopy_tb_control u_control ();
 
   // run the test that the plusargs name
   bit started = 1'b0;
@@ -133,7 +134,7 @@
     board.log($sformatf("run %s %0d", name, seed));
     #0.3;
     both_resets(50.0, 0);
-    if (name inside {"smoke", "lists", "staged", "rates", "workload", "tokens", "errors", "resets"}) begin
+    if (name inside {"smoke", "lists", "staged", "rates", "workload", "tokens", "errors", "resets", "control"}) begin
       started = 1'b1;
     end else begin
       board.fail($sformatf("unknown test %s", name));
@@ -206,6 +207,14 @@
       finish();
     end
   end
+
+  initial begin
+    wait (started);
+    if (board.test == "control") begin
+      u_control.control();
+      finish();
+    end
+  end
 
   // watchdog
   initial begin
diff -ruN a/tb/xcopy_tb_apb.sv b/tb/xcopy_tb_apb.sv
--- a/tb/xcopy_tb_apb.sv
+++ b/tb/xcopy_tb_apb.sv
@@ -36,6 +36,7 @@
   task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit err);
     int waits;
+    bit control_write;
     in_access = 1;
     @(negedge apb_clk);
     apb_psel <= 1;
@@ -44,6 +45,9 @@
     apb_paddr <= addr;
     apb_pwdata <= write ? wdata : $urandom;
     setup_cycle = board.apb_cycle;
+    control_write = write && addr[11:2] == REG_CONTROL[11:2];
+    if (control_write)
+      board.control_begin(wdata);
     @(negedge apb_clk);
     apb_penable <= 1;
     @(posedge apb_clk);
@@ -61,6 +65,8 @@
     end_cycle = board.apb_cycle;
     rdata = apb_prdata;
     err = apb_pslverr;
+    if (control_write)
+      board.control_end(err);
     @(negedge apb_clk);
     apb_psel <= 0;
     apb_penable <= 0;
@@ -93,10 +99,11 @@
       board.fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, want, mask));
   endtask
 
-  // keep the bench's copy of what the engine holds
+  // keep the bench's copy of what the engine holds; a CONTROL write has its own line, with its cycles
   function automatic void mirror(logic [11:0] addr, logic [31:0] data);
     int entry;
-    board.log($sformatf("reg %03h %08h", addr, data));
+    if (addr[11:2] != REG_CONTROL[11:2])
+      board.log($sformatf("reg %03h %08h", addr, data));
     entry = (addr - 12'h100) >> 4;
     case (addr)
       REG_COPY_LIMIT:     board.copy_limit = data[15:0];
diff -ruN a/tb/xcopy_tb_board.sv b/tb/xcopy_tb_board.sv
--- a/tb/xcopy_tb_board.sv
+++ b/tb/xcopy_tb_board.sv
@@ -42,6 +42,13 @@
     int              tbl_drive[16];
     bit              tbl_valid[16];
 
+    // CONTROL writes since the last core reset, in core cycles; entry 0 is the reset value
+    int              ctl_value[$];
+    longint          ctl_start[$];
+    longint          ctl_end[$];
+    int              ctl_open = -1;
+    int              ctl_shown[int];
+
     // lists, records and commands
     int              next_uid;
     Rec              exp_q[$];
@@ -113,6 +120,69 @@
         tbl_drive[i] = 0;
         tbl_valid[i] = 0;
       end
+      ctl_value = '{0};
+      ctl_start = '{-1};
+      ctl_end = '{-1};
+      ctl_open = -1;
+    endfunction
+
+    // A CONTROL write counts from the first cycle of apb_psel. Until its apb_pready the write has no end,
+    // so no segment is yet bound to its bits.
+    function void control_begin(logic [31:0] data);
+      ctl_value.push_back(data[1:0]);
+      ctl_start.push_back(cycle);
+      ctl_end.push_back(64'h7FFF_FFFF_FFFF_FFFF);
+      ctl_open = ctl_value.size() - 1;
+    endfunction
+
+    // a write refused with pslverr is dropped; a core reset has already cleared it
+    function void control_end(bit err);
+      int at;
+      at = ctl_open;
+      ctl_open = -1;
+      if (at < 0)
+        return;
+      if (err) begin
+        ctl_value.delete(at);
+        ctl_start.delete(at);
+        ctl_end.delete(at);
+        return;
+      end
+      ctl_end[at] = cycle;
+      log($sformatf("ctl %0d %0d %0h", ctl_start[at], ctl_end[at], ctl_value[at]));
+    endfunction
+
+    // The outcome of a CONTROL write at the ports: a segment whose descriptor ended after the write's
+    // apb_pready carries its bits, one whose first command left before the write began carries the bits
+    // before it, and any other either. Every command of a segment carries the same value. Bits: 0 FUA, 1 LR.
+    function void control_check(Seg s, int op, logic [1:0] bits);
+      int fits;
+      if (s.ctl_mask < 0) begin
+        s.ctl_lo = 0;
+        s.ctl_hi = ctl_value.size() - 1;
+        for (int i = 1; i < ctl_value.size(); i++)
+          if (s.t_desc > ctl_end[i])
+            s.ctl_lo = i;
+        for (int i = ctl_value.size() - 1; i > 0; i--)
+          if (cycle < ctl_start[i])
+            s.ctl_hi = i - 1;
+        if (s.t_desc < 0 && ctl_value.size() > 1)
+          fail($sformatf("bench: list %0d segment %0d has no descriptor cycle", s.lst.id, s.index));
+        s.ctl_mask = 0;
+        for (int i = s.ctl_lo; i <= s.ctl_hi; i++)
+          s.ctl_mask |= 1 << ctl_value[i];
+      end
+      fits = 0;
+      for (int value = 0; value < 4; value++)
+        if ((op == OP_READ && value[1] == bits[1]) || (op == OP_WRITE && value[0] == bits[0])
+            || (op == OP_COPY && value == bits))
+          fits |= 1 << value;
+      ctl_shown[4 * op + bits]++;
+      if ((s.ctl_mask & fits) == 0)
+        fail($sformatf("list %0d segment %0d: command %02h carries FUA %0d LR %0d, CONTROL values allowed %04b (writes %0d to %0d)",
+                       s.lst.id, s.index, op, bits[0], bits[1], s.ctl_mask, s.ctl_lo, s.ctl_hi));
+      else
+        s.ctl_mask &= fits;
     endfunction
 
     // drive memory
diff -ruN a/tb/xcopy_tb_control.sv b/tb/xcopy_tb_control.sv
--- a/tb/xcopy_tb_control.sv
+++ b/tb/xcopy_tb_control.sv
@@ -0,0 +1,640 @@
+// Copy engine tests: the CONTROL register
+`timescale 1ns/1ps
+
+module xcopy_tb_control;
+  import xcopy_tb_pkg::*;
+  import xcopy_tb_board::*;
+  import xcopy_tb_lists::*;
+
+  task automatic send(Lst l);
+    xcopy_tb.u_host.send(l);
+  endtask
+
+  function automatic longint unsigned area(int blocks);
+    return xcopy_tb.u_tests.area(blocks);
+  endfunction
+
+  function automatic int list_id();
+    return xcopy_tb.u_tests.list_id();
+  endfunction
+
+  task automatic set_control(logic [31:0] value);
+    xcopy_tb.u_apb.write(REG_CONTROL, value);
+  endtask
+
+  // cycles of the last CONTROL write that took effect
+  function automatic longint last_start();
+    return board.ctl_start[board.ctl_start.size() - 1];
+  endfunction
+
+  function automatic longint last_end();
+    return board.ctl_end[board.ctl_end.size() - 1];
+  endfunction
+
+  task automatic default_latencies();
+    board.rd_lat_min = 10;
+    board.rd_lat_max = 60;
+    board.cpl_lat_min = 10;
+    board.cpl_lat_max = 80;
+    board.wr_lat_min = 5;
+    board.wr_lat_max = 40;
+  endtask
+
+  task automatic slow_drives(int latency);
+    board.rd_lat_min = latency;
+    board.rd_lat_max = latency;
+    board.cpl_lat_min = latency;
+    board.cpl_lat_max = latency;
+  endtask
+
+  task automatic wait_descriptor(Seg s);
+    int waited;
+    waited = 0;
+    while (s.t_desc < 0 && waited < 3000) begin
+      @(posedge xcopy_tb.core_clk);
+      waited++;
+    end
+    if (s.t_desc < 0)
+      board.fail($sformatf("bench: the descriptor of list %0d segment %0d was not taken", s.lst.id, s.index));
+  endtask
+
+  // the value that every command of a segment carried, or -1 if its commands leave more than one
+  function automatic int carried(Seg s);
+    for (int value = 0; value < 4; value++)
+      if (s.ctl_mask == 1 << value)
+        return value;
+    return -1;
+  endfunction
+
+  // a segment that the rule binds to one value carried it
+  function automatic void expect_carried(Seg s, int value, string what);
+    if (s.ctl_mask < 0) begin
+      board.fail($sformatf("bench: %s issued no command", what));
+      return;
+    end
+    if (s.ctl_lo != s.ctl_hi)
+      board.fail($sformatf("bench: %s may carry either value (writes %0d to %0d), so the case is not tested",
+                           what, s.ctl_lo, s.ctl_hi));
+    else if (carried(s) != value)
+      board.fail($sformatf("%s carried CONTROL %0d, expected %0d", what, carried(s), value));
+    else
+      board.say($sformatf("%s carried CONTROL %0d", what, value));
+  endfunction
+
+  // commands of a segment accepted after a cycle
+  function automatic int commands_after(Seg s, longint at);
+    int count;
+    count = 0;
+    foreach (s.pieces[i]) begin
+      count += (s.pieces[i].t_issue > at);
+      count += (s.pieces[i].wr_cmd && s.pieces[i].t_wr_issue > at);
+    end
+    return count;
+  endfunction
+
+  // reset value, read-back, reserved bits and the registers beside it
+  task automatic registers();
+    logic [31:0] data;
+    bit err;
+    logic [31:0] patterns[8] = '{32'h1, 32'h2, 32'h3, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'hA5A5_5A5A,
+                                 32'h5A5A_A5A6};
+    logic [11:0] unlisted[7] = '{12'h00C, 12'h03C, 12'h05C, 12'h09C, 12'h21C, 12'h41C, 12'h81C};
+    board.say("CONTROL reset value and read-back");
+    xcopy_tb.u_apb.expect_reg(REG_CONTROL, 32'h0);
+    xcopy_tb.u_apb.expect_reg(REG_CONTROL | 12'h3, 32'h0);
+    foreach (patterns[i]) begin
+      set_control(patterns[i]);
+      xcopy_tb.u_apb.expect_reg(REG_CONTROL, patterns[i] & 32'h3);
+    end
+    xcopy_tb.u_apb.write(REG_CONTROL | 12'h2, 32'hFFFF_FFFD);
+    xcopy_tb.u_apb.expect_reg(REG_CONTROL | 12'h1, 32'h1);
+
+    // check that the registers beside it keep their values
+    board.say("registers beside CONTROL");
+    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h0000_0045);
+    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, 32'h0000_1234);
+    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 32'h0000_0321);
+    set_control(32'hFFFF_FFFF);
+    xcopy_tb.u_apb.expect_reg(REG_COPY_LIMIT, 32'h0045);
+    xcopy_tb.u_apb.expect_reg(REG_TIMER_PRESCALE, 32'h1234);
+    xcopy_tb.u_apb.expect_reg(REG_TOKEN_TIMEOUT, 32'h0321);
+    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'h1C, {1'b1, 27'h0, 4'd1});
+    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 32'hFFFF_FFFC);
+    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'hFFFF_FFFC);
+    xcopy_tb.u_apb.write(REG_TABLE + 12'h1C, {1'b1, 27'h0, 4'd1});
+    xcopy_tb.u_apb.expect_reg(REG_CONTROL, 32'h3);
+    set_control(0);
+    xcopy_tb.u_apb.expect_reg(REG_TOKEN_TIMEOUT, 32'hFFFC);
+    xcopy_tb.u_apb.expect_reg(REG_COPY_LIMIT, 32'hFFFC);
+    xcopy_tb.u_apb.expect_reg(REG_TABLE + 12'h1C, {1'b1, 27'h0, 4'd1});
+
+    // check that addresses that differ from 01Ch in one bit stay unlisted
+    set_control(2);
+    foreach (unlisted[i]) begin
+      xcopy_tb.u_apb.access(1, unlisted[i], 32'h0000_0001, data, err);
+      if (!err)
+        board.fail($sformatf("write to unlisted address %03h without pslverr", unlisted[i]));
+      xcopy_tb.u_apb.access(0, unlisted[i], 0, data, err);
+      if (!err)
+        board.fail($sformatf("read of unlisted address %03h without pslverr", unlisted[i]));
+    end
+    xcopy_tb.u_apb.expect_reg(REG_CONTROL, 32'h2);
+    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h00FF);
+    xcopy_tb.u_apb.write(REG_TIMER_PRESCALE, 32'h3FFF);
+    xcopy_tb.u_apb.write(REG_TOKEN_TIMEOUT, 32'h0400);
+    set_control(0);
+    xcopy_tb.check_idle_counters(0);
+  endtask
+
+  // each command kind with each CONTROL bit at 0 and at 1
+  task automatic command_fields();
+    Token t;
+    int values[5] = '{0, 1, 2, 3, 0};
+    int ops[3] = '{OP_READ, OP_WRITE, OP_COPY};
+    board.say("command fields under each CONTROL value");
+    xcopy_tb.u_tests.quiet_ports();
+    default_latencies();
+    xcopy_tb.u_faults.make_token(0, '{24}, 0, t);
+    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 7);
+    board.ctl_shown.delete();
+    foreach (values[i]) begin
+      Xcopy x;
+      Lst l;
+      board.say($sformatf("FUA %0d, LR %0d", values[i] & 1, values[i] >> 1));
+      set_control(values[i]);
+
+      // staged across drives, Copy, staged within a drive, and a token piece
+      x = xcopy_tb.u_tests.targets('{0, 1, 4});
+      void'(x.seg(0, 1, 20, area(20), area(20)));
+      void'(x.seg(0, 0, 20, area(20), area(20)));
+      void'(x.seg(2, 0, 9, area(9), area(9)));
+      l = plan_xcopy(x, list_id());
+      send(l);
+      xcopy_tb.u_faults.use_token((i % 2) ? 0 : 4, t, 2 * i, '{4});
+      xcopy_tb.wait_idle();
+      foreach (l.segs[k])
+        expect_carried(l.segs[k], values[i], $sformatf("segment %0d", k));
+    end
+
+    // check that every kind showed each of its bits both ways
+    foreach (ops[i])
+      for (int bits = 0; bits < 4; bits++) begin
+        bit carries;
+        carries = (ops[i] == OP_COPY) || (ops[i] == OP_READ && !bits[0]) || (ops[i] == OP_WRITE && !bits[1]);
+        if (carries && !board.ctl_shown.exists(4 * ops[i] + bits))
+          board.fail($sformatf("no command %02h with FUA %0d and LR %0d was seen", ops[i], bits[0], bits[1]));
+      end
+    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h00FF);
+  endtask
+
+  // segments whose first command left before the write keep the old bits
+  task automatic taken_segments();
+    Lst staged;
+    Lst copy;
+    board.say("CONTROL written after a segment's first command");
+    xcopy_tb.u_tests.quiet_ports();
+    slow_drives(300);
+    set_control(1);
+    staged = xcopy_tb.u_tests.one_segment(0, 1, 96);
+    send(staged);
+    xcopy_tb.u_races.wait_pieces(staged.segs[0], 1);
+    set_control(2);
+    xcopy_tb.wait_idle();
+    expect_carried(staged.segs[0], 1, "staged segment taken before the write");
+    if (commands_after(staged.segs[0], last_end()) == 0)
+      board.fail("bench: the staged segment had no command after the write");
+    board.say($sformatf("%0d of its commands left after the write", commands_after(staged.segs[0], last_end())));
+
+    // Copies trickle out while drv_sq_ready is mostly low
+    default_latencies();
+    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 0);
+    board.sq_ready_pct = 10;
+    copy = xcopy_tb.u_tests.one_segment(5, 5, 40);
+    send(copy);
+    xcopy_tb.u_races.wait_pieces(copy.segs[0], 1);
+    set_control(1);
+    xcopy_tb.wait_idle();
+    board.sq_ready_pct = 100;
+    expect_carried(copy.segs[0], 2, "Copy segment taken before the write");
+    if (commands_after(copy.segs[0], last_end()) == 0)
+      board.fail("bench: the Copy segment had no command after the write");
+    board.say($sformatf("%0d of its Copies left after the write", commands_after(copy.segs[0], last_end())));
+    xcopy_tb.u_apb.write(REG_COPY_LIMIT, 32'h00FF);
+  endtask
+
+  // a segment received before the write waits for credits; those received after carry the new bits
+  task automatic queued_segments();
+    Lst full;
+    Lst waiting;
+    Lst behind;
+    Lst later[2];
+    board.say("CONTROL written while segments wait for credits");
+    xcopy_tb.u_tests.quiet_ports();
+    slow_drives(600);
+    set_control(0);
+    full = xcopy_tb.u_tests.one_segment(1, 2, 64);
+    waiting = xcopy_tb.u_tests.one_segment(3, 0, 16);
+    behind = xcopy_tb.u_tests.one_segment(5, 5, 12);
+    send(full);
+    send(waiting);
+    send(behind);
+    xcopy_tb.u_races.wait_pieces(full.segs[0], 8);
+    wait_descriptor(behind.segs[0]);
+    set_control(3);
+    later[0] = xcopy_tb.u_tests.one_segment(2, 3, 8);
+    later[1] = xcopy_tb.u_tests.one_segment(6, 6, 5);
+    send(later[0]);
+    send(later[1]);
+    xcopy_tb.wait_idle(20000);
+    expect_carried(full.segs[0], 0, "segment holding every credit");
+    if (!(waiting.segs[0].t_desc < last_start() && waiting.segs[0].t_first_offer > last_end()))
+      board.fail("bench: the waiting segment did not wait across the write");
+    board.say($sformatf("waiting staged segment carried CONTROL %0d, the Copy behind it %0d (either is allowed)",
+                        carried(waiting.segs[0]), carried(behind.segs[0])));
+    expect_carried(later[0].segs[0], 3, "staged segment sent after the write");
+    expect_carried(later[1].segs[0], 3, "Copy segment sent after the write");
+    default_latencies();
+  endtask
+
+  // the host stalls inside a list while CONTROL is written
+  task automatic split_lists();
+    Xcopy x;
+    Lst l;
+    Token t;
+    board.say("CONTROL written between two descriptors of one list");
+    xcopy_tb.u_tests.quiet_ports();
+    default_latencies();
+    set_control(2);
+    x = xcopy_tb.u_tests.targets('{0, 1});
+    void'(x.seg(0, 1, 8, area(8), area(8)));
+    void'(x.seg(0, 0, 6, area(6), area(6)));
+    void'(x.seg(1, 0, 9, area(9), area(9)));
+    void'(x.seg(1, 1, 4, area(4), area(4)));
+    l = plan_xcopy(x, list_id());
+    l.gap_beat = l.segs[1].desc_beat;
+    l.gap_cycles = 500;
+    send(l);
+    xcopy_tb.u_races.wait_pieces(l.segs[0], 1);
+    set_control(1);
+    xcopy_tb.wait_idle();
+    expect_carried(l.segs[0], 2, "segment before the stall");
+    for (int k = 1; k < 4; k++)
+      expect_carried(l.segs[k], 1, $sformatf("segment %0d after the stall", k));
+
+    // the second destination range of a WRITE USING TOKEN arrives after the write
+    board.say("CONTROL written between the ranges of a WRITE USING TOKEN");
+    xcopy_tb.u_faults.make_token(0, '{16}, 0, t);
+    set_control(3);
+    l = xcopy_tb.u_faults.wut(1, t.id, 0, '{area(6), area(7)}, '{6, 7});
+    l.gap_beat = 2;
+    l.gap_cycles = 400;
+    send(l);
+    while (l.t_beats.size() < 2)
+      @(posedge xcopy_tb.core_clk);
+    set_control(0);
+    xcopy_tb.wait_idle();
+    if (l.segs.size() != 2) begin
+      board.fail($sformatf("bench: the WRITE USING TOKEN planned %0d pieces", l.segs.size()));
+    end else begin
+      board.say($sformatf("piece of the first range carried CONTROL %0d (either is allowed)", carried(l.segs[0])));
+      expect_carried(l.segs[1], 0, "piece of the second range");
+    end
+  endtask
+
+  // random lists against random writes
+  task automatic random_writes(int rounds);
+    Lst sent[$];
+    int bound;
+    int open;
+    board.say("CONTROL written at random against random lists");
+    xcopy_tb.u_tests.busy_ports();
+    default_latencies();
+    board.cpl_lat_max = 200;
+    for (int round = 0; round < rounds; round++) begin
+      fork
+        for (int i = 0; i < 4; i++) begin
+          Lst l;
+          l = xcopy_tb.u_tests.random_list($urandom_range(5, 1), 30);
+          sent.push_back(l);
+          send(l);
+          xcopy_tb.cycles($urandom_range(300));
+        end
+        for (int k = 0; k < 6; k++) begin
+          xcopy_tb.cycles($urandom_range(250, 10));
+          set_control($urandom);
+        end
+      join
+      xcopy_tb.wait_idle(60000);
+    end
+    xcopy_tb.u_tests.quiet_ports();
+
+    // count segments that the rule bound to one value and those that could carry either
+    bound = 0;
+    open = 0;
+    foreach (sent[i])
+      foreach (sent[i].segs[k])
+        if (sent[i].segs[k].ctl_mask >= 0) begin
+          if (sent[i].segs[k].ctl_lo == sent[i].segs[k].ctl_hi)
+            bound++;
+          else
+            open++;
+        end
+    board.say($sformatf("%0d segments bound to one CONTROL value, %0d allowed either", bound, open));
+    if (bound == 0 || open == 0)
+      board.fail("bench: the random writes did not meet segments both ways");
+  endtask
+
+  // the two table entries that check segments need after a core reset
+  task automatic check_table();
+    xcopy_tb.table_entry(0, xcopy_tb.designator(0), 0, 32'h0000_0001, 1);
+    xcopy_tb.table_entry(1, xcopy_tb.designator(1), 1, 32'h8000_0001, 1);
+  endtask
+
+  // CONTROL accesses during a core reset and across its end
+  task automatic core_reset_edges();
+    logic [31:0] data;
+    bit err;
+    int refused;
+    board.say("CONTROL accessed during a core reset");
+    set_control(3);
+    fork
+      xcopy_tb.core_reset(400.0);
+      begin
+        #(150.0);
+        for (int write = 0; write < 2; write++) begin
+          xcopy_tb.u_apb.access(write, REG_CONTROL, 32'h1, data, err);
+          if (!err)
+            board.fail($sformatf("%s of CONTROL during a core reset without pslverr", write ? "write" : "read"));
+          if (xcopy_tb.u_apb.end_cycle - xcopy_tb.u_apb.setup_cycle > 4)
+            board.fail($sformatf("pslverr came %0d APB cycles after the access began",
+                                 xcopy_tb.u_apb.end_cycle - xcopy_tb.u_apb.setup_cycle));
+        end
+      end
+    join
+    xcopy_tb.wait_core_up();
+    xcopy_tb.u_apb.expect_reg(REG_CONTROL, 32'h0);
+
+    // The pin rises 0 to 43 ns after an apb_clk falling edge and the access starts three falling edges later,
+    // so the accesses go from well after the reset's end to inside it. The steps are shorter than a core cycle.
+    board.say("CONTROL accessed across the end of a core reset");
+    refused = 0;
+    for (int j = 0; j < 48; j++) begin
+      longint reset_at;
+      bit write;
+      logic [31:0] value;
+      logic [31:0] want;
+      write = j[0];
+      value = 1 + (j / 2) % 3;
+      set_control(3);
+      xcopy_tb.between_edges(0);
+      reset_at = board.apb_cycle;
+      xcopy_tb.core_down();
+      #(60.0);
+      @(negedge xcopy_tb.apb_clk);
+      fork
+        begin
+          #(0.9 * j);
+          xcopy_tb.core_rst_n = 1;
+        end
+        begin
+          repeat (2) @(negedge xcopy_tb.apb_clk);
+          xcopy_tb.u_apb.access(write, REG_CONTROL, value, data, err);
+        end
+      join
+      refused += err;
+      xcopy_tb.u_edges.judge($sformatf("CONTROL %s with the pin rising %0.1f ns into the access",
+                                       write ? "write" : "read", 0.9 * j - 30.0),
+                             write, err, data, 32'h0, xcopy_tb.u_apb.setup_cycle, reset_at);
+      xcopy_tb.wait_core_up();
+      want = (write && !err) ? value : 32'h0;
+      xcopy_tb.u_apb.read(REG_CONTROL, data);
+      if (data != want && !(write && err && data == value))
+        board.fail($sformatf("CONTROL reads %08h after the access across the reset, expected %08h", data, want));
+      if (write && err && data == value)
+        board.say("a write refused with pslverr took effect");
+
+      // a segment after a write that took effect carries it
+      if (write && !err && j % 5 == 1) begin
+        Lst l;
+        check_table();
+        l = xcopy_tb.u_tests.one_segment(0, 1, 12);
+        send(l);
+        xcopy_tb.wait_idle();
+        expect_carried(l.segs[0], value, "segment after the reset");
+      end
+    end
+    board.say($sformatf("%0d of 48 accesses refused", refused));
+    if (refused == 0 || refused == 48)
+      board.fail("bench: the accesses did not sweep across the end of the reset");
+    set_control(0);
+  endtask
+
+  // One access with core_rst_n falling a set time after rising apb_clk edge 3, edge 0 being the one after
+  // which apb_psel rises. Gives the edges after which the reset fell and at which the access ended.
+  task automatic access_at_reset(input bit write, input logic [11:0] addr, input logic [31:0] value,
+                                 input real offset, output logic [31:0] data, output bit err,
+                                 output bit ended_first, output int fall_edge, output int end_edge);
+    int count;
+    int fell;
+    realtime fall_time;
+    realtime end_time;
+    count = 0;
+    fork
+      xcopy_tb.u_apb.access(write, addr, value, data, err);
+      begin
+        @(posedge xcopy_tb.apb_psel);
+        fork
+          begin
+            repeat (3) @(posedge xcopy_tb.apb_clk);
+            #(offset);
+            fell = count;
+            fall_time = $realtime;
+            xcopy_tb.core_down();
+            #(50.0);
+            xcopy_tb.core_rst_n = 1;
+          end
+          begin
+            do begin
+              @(posedge xcopy_tb.apb_clk);
+              count++;
+            end while (!(xcopy_tb.apb_penable && xcopy_tb.apb_pready) && count < 60);
+            end_time = $realtime;
+          end
+        join
+      end
+    join
+    fall_edge = fell;
+    end_edge = count;
+    ended_first = end_time < fall_time;
+  endtask
+
+  // Core register writes and reads with a core reset of the minimum length falling in 1 ns steps from edge 3
+  // of the access to just past its end at edge 6. The steps are shorter than a core cycle, so the reset meets
+  // the handshake in each of its states, and the last points check accesses that ended before the reset.
+  task automatic late_core_resets();
+    logic [11:0] addresses[3] = '{REG_CONTROL, REG_COPY_LIMIT, REG_TABLE + 12'h58};
+    logic [31:0] held[3] = '{32'h2, 32'h1234, 32'hA5A5_0001};
+    logic [31:0] written[3] = '{32'h1, 32'h0777, 32'h5A5A_0002};
+    logic [31:0] cleared[3] = '{32'h0, 32'h00FF, 32'h0};
+    string directions[2] = '{"read", "write"};
+    int steps = 34;
+    int accesses;
+    int refused_all;
+    int completed_all;
+    int missed_all;
+    board.say("core register accesses with the core reset falling in their last three APB cycles");
+    accesses = 0;
+    refused_all = 0;
+    completed_all = 0;
+    missed_all = 0;
+    foreach (addresses[r])
+      for (int write = 1; write >= 0; write--) begin
+        string kind;
+        int refused;
+        int completed;
+        int missed;
+        int first_end;
+        kind = $sformatf("%s of %03h", directions[write], addresses[r]);
+        refused = 0;
+        completed = 0;
+        missed = 0;
+        first_end = -1;
+        for (int step = 0; step < steps; step++) begin
+          real offset;
+          string what;
+          logic [31:0] data;
+          bit err;
+          bit ended_first;
+          int fall_edge;
+          int end_edge;
+          int errors;
+          offset = 0.5 + step;
+          what = $sformatf("%s with core_rst_n falling %0.1f ns after edge 3", kind, offset);
+          xcopy_tb.u_apb.write(addresses[r], held[r]);
+          errors = board.errors;
+          access_at_reset(write, addresses[r], written[r], offset, data, err, ended_first, fall_edge, end_edge);
+          accesses++;
+
+          // judge the access against the moment the reset fell
+          if (ended_first) begin
+            completed++;
+            if (first_end < 0)
+              first_end = end_edge;
+            if (end_edge < 6)
+              board.fail($sformatf("bench: %s: the access ended at edge %0d, so the sweep began more than three cycles before its end",
+                                   what, end_edge));
+            if (err)
+              board.fail($sformatf("%s: ended at edge %0d, before the reset, with pslverr", what, end_edge));
+            else if (!write && data != held[r])
+              board.fail($sformatf("%s: ended at edge %0d, before the reset, reading %08h where the register held %08h",
+                                   what, end_edge, data, held[r]));
+          end else if (!err) begin
+            board.fail($sformatf("%s: ended at edge %0d without pslverr, the reset having fallen after edge %0d%s",
+                                 what, end_edge, fall_edge, write ? "" : $sformatf(" (read %08h)", data)));
+          end else begin
+            refused++;
+            if (end_edge > fall_edge + 4)
+              board.fail($sformatf("%s: pslverr at edge %0d, %0d edges after the reset fell", what, end_edge,
+                                   end_edge - fall_edge));
+          end
+
+          // the reset leaves the register at its reset value
+          xcopy_tb.wait_core_up();
+          xcopy_tb.u_apb.expect_reg(addresses[r], cleared[r]);
+          if (board.errors != errors)
+            missed++;
+        end
+        board.say($sformatf("%s: %0d accesses, %0d refused with pslverr, %0d ended before the reset (first at edge %0d), %0d missed",
+                            kind, steps, refused, completed, first_end, missed));
+        if (completed == 0 || completed == steps)
+          board.fail($sformatf("bench: the resets did not sweep across the end of the %s", kind));
+        refused_all += refused;
+        completed_all += completed;
+        missed_all += missed;
+      end
+    board.say($sformatf("%0d accesses across a core reset: %0d refused with pslverr, %0d ended before it, %0d missed",
+                        accesses, refused_all, completed_all, missed_all));
+  endtask
+
+  // CONTROL accesses during an APB reset and in the first cycles after it; the core keeps the value
+  task automatic apb_reset_edges();
+    logic [31:0] data;
+    logic [31:0] held;
+    bit err;
+    Lst l;
+    board.say("CONTROL accessed across an APB reset");
+    check_table();
+    held = 2;
+    set_control(held);
+    for (int k = 0; k < 10; k++) begin
+      bit write;
+      logic [31:0] value;
+      write = k[0];
+      value = (k % 4 == 1) ? 1 : 3;
+      fork
+        xcopy_tb.apb_reset(50.0);
+        begin
+          if (k < 2) begin
+            @(negedge xcopy_tb.apb_rst_n);
+            #(15.0);
+          end else begin
+            @(posedge xcopy_tb.apb_rst_n);
+            xcopy_tb.apb_cycles(k / 2 - 1);
+          end
+          xcopy_tb.u_apb.access(write, REG_CONTROL, value, data, err);
+        end
+      join
+      if (err)
+        board.fail($sformatf("CONTROL %s %0d cycles after an APB reset ended with pslverr", write ? "write" : "read",
+                             k / 2 - 1));
+      if (!write && data != held)
+        board.fail($sformatf("CONTROL reads %08h after an APB reset, expected %08h", data, held));
+      if (write && !err)
+        held = value;
+      xcopy_tb.u_apb.expect_reg(REG_CONTROL, held);
+    end
+    l = xcopy_tb.u_tests.one_segment(0, 1, 12);
+    send(l);
+    xcopy_tb.wait_idle();
+    expect_carried(l.segs[0], held, "segment after the APB resets");
+  endtask
+
+  // latency bounds and the sustained rate with both bits set
+  task automatic sustained();
+    Token t;
+    board.say("latency bounds with FUA and LR set");
+    xcopy_tb.u_tests.quiet_ports();
+    default_latencies();
+    set_control(3);
+    send(xcopy_tb.u_tests.one_segment(0, 0, 12, 10));
+    xcopy_tb.wait_idle();
+    send(xcopy_tb.u_tests.one_segment(1, 2, 5, 10));
+    xcopy_tb.wait_idle();
+    send(xcopy_tb.u_tests.one_segment(3, 5, 8, 10));
+    xcopy_tb.wait_idle();
+    xcopy_tb.u_faults.make_token(0, '{20, 12}, 0, t);
+    xcopy_tb.u_faults.use_token(1, t, 5, '{10, 14}, 16);
+    xcopy_tb.wait_idle();
+
+    board.say("sustained staged copy with FUA and LR set");
+    xcopy_tb.u_tests.sustained_copy();
+  endtask
+
+  task automatic control();
+    xcopy_tb.u_tests.start();
+    registers();
+    command_fields();
+    taken_segments();
+    queued_segments();
+    split_lists();
+    random_writes(6);
+    xcopy_tb.check_idle_counters();
+    core_reset_edges();
+    late_core_resets();
+    apb_reset_edges();
+    xcopy_tb.standard_table();
+    sustained();
+    xcopy_tb.check_idle_counters();
+  endtask
+
+endmodule
diff -ruN a/tb/xcopy_tb_drive.sv b/tb/xcopy_tb_drive.sv
--- a/tb/xcopy_tb_drive.sv
+++ b/tb/xcopy_tb_drive.sv
@@ -17,6 +17,7 @@
 
   logic [255:0] beats[$];
   int           cmd_drive;
+  logic [1:0]   control_bits;
   longint       cmd_offer = -1;
   CqItem        cq_cur;
   CqItem        cq_next;
@@ -84,15 +85,20 @@
       board.fail($sformatf("command %02h of %0d beats", op, beats.size()));
       return;
     end
-    if (b0[15:8] != 0 || b0[255:64] != 0 || b1[63:0] != 0 || b1[255:160] != 0 || b1[159:144] != 0)
+    if (b0[15:8] != 0 || b0[255:64] != 0 || b1[63:0] != 0 || b1[255:160] != 0 || b1[157:144] != 0)
       board.fail($sformatf("command %02h has nonzero reserved dwords: %064h %064h", op, b0, b1));
+
+    // dword 12 bit 30 (FUA) only on writes and Copies, bit 31 (LR) only on reads and Copies
+    if ((op == OP_READ && b1[158]) || (op == OP_WRITE && b1[159]))
+      board.fail($sformatf("command %02h carries a CONTROL bit of the other kind: dword 12 %08h", op, b1[159:128]));
+    control_bits = {b1[159], b1[158]};
     if (cid[15:9] != 0 || cid[8] != (op == OP_WRITE))
       board.fail($sformatf("command %02h with identifier %04h", op, cid));
     epoch_check(cid[7]);
-    board.log($sformatf("cmd %0d %0d %s %0d %0h %0d %s", board.cycle, cmd_drive,
+    board.log($sformatf("cmd %0d %0d %s %0d %0h %0d %s %0h", board.cycle, cmd_drive,
                         (op == OP_READ) ? "r" : (op == OP_WRITE) ? "w" : (op == OP_COPY) ? "c" : "x",
                         ns, lba, (op == OP_COPY) ? int'(beats[2][143:128]) + 1 : int'(b1[143:128]) + 1,
-                        (op == OP_COPY) ? $sformatf("%0h", beats[2][127:64]) : "-"));
+                        (op == OP_COPY) ? $sformatf("%0h", beats[2][127:64]) : "-", b1[159:144]));
     case (op)
       OP_READ:  read_cmd(cid, ns, lba, int'(b1[143:128]) + 1);
       OP_WRITE: write_cmd(cid, ns, lba, int'(b1[143:128]) + 1);
@@ -138,6 +144,7 @@
       p.origin[i] = board.mem_read(cmd_drive, ns, lba + i);
     board.check_late(p, cmd_offer, "read");
     board.take_tag(cid[7:0], p, cmd_offer);
+    board.control_check(s, OP_READ, control_bits);
     s.pieces.push_back(p);
     s.covered += count;
     bound_check(s);
@@ -161,6 +168,7 @@
     else if (!p.rd_ok)
       board.fail($sformatf("write with tag %02h after its read failed", cid[7:0]));
     board.check_late(p, cmd_offer, "write");
+    board.control_check(p.seg, OP_WRITE, control_bits);
 
     // a write granted before its list failed still comes, so the chunk was not abandoned after all
     if (p.released && p.t_wr_cpl < 0) begin
@@ -188,7 +196,7 @@
     b2 = beats[2];
     src = b2[127:64];
     count = int'(b2[143:128]) + 1;
-    if (b1[159:128] != 0 || b2[63:0] != 0 || b2[255:144] != 0)
+    if (b1[157:128] != 0 || b2[63:0] != 0 || b2[255:144] != 0)
       board.fail($sformatf("Copy with nonzero reserved fields: %064h", b2));
     s = board.find_seg(0, cmd_drive, ns, lba);
     if (s == null) begin
@@ -208,6 +216,7 @@
     p.blocks = count;
     board.check_late(p, cmd_offer, "Copy");
     board.take_tag(cid[7:0], p, cmd_offer);
+    board.control_check(s, OP_COPY, control_bits);
     s.pieces.push_back(p);
     s.covered += count;
     bound_check(s);
diff -ruN a/tb/xcopy_tb_host.sv b/tb/xcopy_tb_host.sv
--- a/tb/xcopy_tb_host.sv
+++ b/tb/xcopy_tb_host.sv
@@ -152,7 +152,10 @@
       board.lists_started++;
       board.log($sformatf("list %0d %0d %0d %08h %s", l.uid, l.id, board.cycle, l.tuser,
                           hex_bytes(taken_bytes(b))));
+    end else begin
+      board.log($sformatf("beat %0d %0d %0d", l.uid, b.index, board.cycle));
     end
+    l.t_beats.push_back(board.cycle);
     foreach (l.segs[i])
       if (l.segs[i].desc_beat == b.index)
         l.segs[i].t_desc = board.cycle;
diff -ruN a/tb/xcopy_tb_lists.sv b/tb/xcopy_tb_lists.sv
--- a/tb/xcopy_tb_lists.sv
+++ b/tb/xcopy_tb_lists.sv
@@ -405,8 +405,10 @@
     foreach (l.rlba[j]) begin
       longint unsigned left;
       longint unsigned dst;
+      int desc_beat;
       left = l.rlen[j];
       dst = l.rlba[j];
+      desc_beat = (48 + 16 * j + 15) / 32;
       while (left > 0) begin
         Seg s;
         longint unsigned take;
@@ -416,6 +418,9 @@
         s = new;
         s.lst = l;
         s.index = piece++;
+        s.desc_beat = desc_beat;
+        if (desc_beat < l.t_beats.size())
+          s.t_desc = l.t_beats[desc_beat];
         s.src_drive = t.drive;
         s.src_ns = t.ns;
         s.dst_drive = board.tbl_drive[l.lu];
diff -ruN a/tb/xcopy_tb_pkg.sv b/tb/xcopy_tb_pkg.sv
--- a/tb/xcopy_tb_pkg.sv
+++ b/tb/xcopy_tb_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [11:0] REG_COPY_LIMIT     = 12'h010;
   localparam logic [11:0] REG_TIMER_PRESCALE = 12'h014;
   localparam logic [11:0] REG_TOKEN_TIMEOUT  = 12'h018;
+  localparam logic [11:0] REG_CONTROL        = 12'h01C;
   localparam logic [11:0] REG_DROPPED_CPL    = 12'h020;
   localparam logic [11:0] REG_DROPPED_PKT    = 12'h024;
   localparam logic [11:0] REG_SEG_RETIRED    = 12'h028;
@@ -140,6 +141,9 @@
     longint          t_desc = -1;
     int              bound;
     longint          t_first_offer = -1;
+    int              ctl_mask = -1;
+    int              ctl_lo;
+    int              ctl_hi;
   endclass
 
   // bench view of a token
@@ -168,6 +172,7 @@
     int              first_code = -1;
     longint          t_first = -1;
     longint          t_last = -1;
+    longint          t_beats[$];
     longint          t_fail = -1;
     int              fail_seg = -1;
     Token            token;
diff -ruN a/tb/xcopy_tb_tests.sv b/tb/xcopy_tb_tests.sv
--- a/tb/xcopy_tb_tests.sv
+++ b/tb/xcopy_tb_tests.sv
@@ -92,7 +92,7 @@
   task automatic smoke();
     logic [31:0] data;
     bit err;
-    logic [11:0] unlisted[$] = '{12'h008, 12'h00C, 12'h01C, 12'h034, 12'h040, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};
+    logic [11:0] unlisted[$] = '{12'h008, 12'h00C, 12'h038, 12'h034, 12'h040, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};
     start(0);
 
     // check reset values
@@ -442,9 +442,15 @@
 
   // sustained staged copy of 1 MiB between two drives
   task automatic workload();
+    start();
+    sustained_copy();
+    $display("FIGURE cycles %0d", board.cycle);
+    xcopy_tb.check_idle_counters(0);
+  endtask
+
+  task automatic sustained_copy();
     longint window;
     real rate;
-    start();
     quiet_ports();
     board.rd_lat_min = 200;
     board.rd_lat_max = 200;
@@ -465,12 +471,10 @@
     rate = 32.0 * real'(xcopy_tb.u_data.wr_beats) / real'(window);
     board.say($sformatf("%0d bytes written in %0d cycles", 32 * xcopy_tb.u_data.wr_beats, window));
     $display("FIGURE staged_bytes_per_cycle %0.2f", rate);
-    $display("FIGURE cycles %0d", board.cycle);
     if (xcopy_tb.u_data.wr_beats != 2048 * 16)
       board.fail($sformatf("workload wrote %0d beats, expected %0d", xcopy_tb.u_data.wr_beats, 2048 * 16));
     if (rate < 30.0)
       board.fail($sformatf("staged rate %0.2f bytes a cycle, below 30.0", rate));
-    xcopy_tb.check_idle_counters(0);
   endtask
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -61,6 +61,7 @@
       "tb/xcopy_tb_resets.sv",
       "tb/xcopy_tb_races.sv",
       "tb/xcopy_tb_edges.sv",
+      "tb/xcopy_tb_control.sv",
       "tb/xcopy_tb.sv"
     ],
     "inc": [],
@@ -76,7 +77,8 @@
       "+test=errors +seed=7",
       "+test=resets +seed=8",
       "+test=staged +seed=9",
-      "+test=errors +seed=10"
+      "+test=errors +seed=10",
+      "+test=control +seed=11"
     ]
   },
   "spec": "doc/interface.rst",
