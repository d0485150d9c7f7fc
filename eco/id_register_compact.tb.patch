--- a/tb/hoiho_dfe_tb.sv
+++ b/tb/hoiho_dfe_tb.sv
@@ -14,6 +14,12 @@
   localparam int FLIGHT_LIMIT = 12;
   localparam int MIN_SYMBOLS_PER_KCYCLE = 7500;
 
+  // ID (0x52) of the compact derivative, a constant in its base layers: BLOCK 0xD5 in bits 15:8,
+  // GRADE 2 (the compact derivative of the 1.0 GHz grade) in bits 7:4 and REV 1 in bits 3:0.
+  // Each product's patch of the bench carries its own value.
+  localparam logic [7:0] ID_ADDRESS = 8'h52;
+  localparam logic [15:0] ID_VALUE = 16'hD521;
+
   // A refresh or broadcast is at least 82 cycles long (the disarm word, 16 idle cycles, 64 words
   // and the arm pulse), so smp_ready can't rise sooner after a core reset, and a new set can't
   // reach a block that is decided less than about a hundred cycles after the commit.
@@ -92,6 +98,7 @@
   real cfg_phase_ns = 0.3;
   int test_index = 0;
   int max_cycles = 30000;
+  bit id_phase = 1'b0;
   int errors = 0;
   bit finished = 1'b0;
 
@@ -952,6 +959,7 @@
   endtask
 
   function automatic logic [15:0] expected_read(int address);
+    if (address == int'(ID_ADDRESS)) return ID_VALUE;
     return (address < 80) ? staged[address] : 16'h0000;
   endfunction
 
@@ -1759,6 +1767,7 @@
     int offsets [6] = '{-4, -1, 0, 1, 2, 4};
     int race_set [6];
     bit pending;
+    // 0x52 is ID from metal revision 1 on: written like the others, it must read its value
     int others [6] = '{8'h52, 8'h5f, 8'h60, 8'h80, 8'hc3, 8'hff};
 
     // register map, while the core is still in reset
@@ -2097,17 +2106,213 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // identification register (metal revision 1)
+
+  function automatic void check_id(logic [15:0] data, string when);
+    if (data !== ID_VALUE) begin
+      fail($sformatf("ID (0x%02h) read %04h %s, expected %04h: BLOCK %02h (expected %02h), GRADE %0h (expected %0h), REV %0h (expected %0h), bits wrong %04h",
+                     ID_ADDRESS, data, when, ID_VALUE, data[15:8], ID_VALUE[15:8], data[7:4], ID_VALUE[7:4],
+                     data[3:0], ID_VALUE[3:0], data ^ ID_VALUE));
+    end
+  endfunction
+
+  task automatic id_read_check(string when);
+    logic [15:0] data;
+    cfg_access(1'b0, ID_ADDRESS, 16'(ctl_random(65536)), data, 1'b0);
+    check_id(data, when);
+  endtask
+
+  // A write to ID is acknowledged like any other access, two to four cycles after its request,
+  // also while a transfer is in flight, and changes nothing.
+  task automatic id_write(logic [15:0] data);
+    logic [15:0] unused;
+    cfg_access(1'b1, ID_ADDRESS, data, unused, 1'b0);
+    if (cfg_ack_wait < 2 || cfg_ack_wait > 4) begin
+      fail($sformatf("a write of %04h to ID was acknowledged %0d cycles after its request", data, cfg_ack_wait));
+    end
+  endtask
+
+  task automatic read_check_when(int address, string when);
+    logic [15:0] data;
+    cfg_access(1'b0, 8'(address), 16'h0000, data, 1'b0);
+    if (data !== expected_read(address)) begin
+      fail($sformatf("read of 0x%02h gave %04h %s, expected %04h", address, data, when, expected_read(address)));
+    end
+  endtask
+
+  // Every TAP and THR register against what was written to it, COMMIT, STATUS, ID, and unmapped
+  // addresses, among them those that share bits with 0x52. Called only where STATUS is known:
+  // no commit outstanding, or one that must stay pending because the source is stopped.
+  task automatic check_register_map(string when);
+    int unmapped [8] = '{8'h12, 8'h53, 8'h5f, 8'h60, 8'h92, 8'hc3, 8'hd2, 8'hff};
+    logic [15:0] data;
+    for (int a = 0; a < REGISTERS; a++) begin
+      read_check_when(a, when);
+    end
+    read_check_when(8'h50, when);
+    cfg_access(1'b0, 8'h51, 16'h0000, data, 1'b0);
+    if (pending_known && data !== {15'b0, pending_expected}) begin
+      fail($sformatf("STATUS read %04h %s, expected %04h", data, when, {15'b0, pending_expected}));
+    end
+    for (int n = 0; n < 8; n++) begin
+      read_check_when(unmapped[n], when);
+    end
+    id_read_check(when);
+  endtask
+
+  // A request for ID raised offset falling edges of cfg_clk after the pin cfg_rst_n rises, offset
+  // 0 being the same edge, so that the port first sees the request at the first rising edge with
+  // the reset over; a negative offset raises it during the reset and holds it across the end.
+  // The read must give ID, acknowledged as a read after a configuration reset is.
+  task automatic id_after_cfg_reset(int offset);
+    int n;
+    int limit;
+    bit pending;
+    string when;
+    when = (offset < 0) ? $sformatf("requested %0d cycles before cfg_rst_n rose and held", -offset)
+                        : $sformatf("requested %0d cycles after cfg_rst_n rose", offset);
+    cfg_reset_begin();
+    if (offset < 0) begin
+      cfg_wait(4 + offset);
+      @(negedge cfg_clk);
+      cfg_write = 1'b0;
+      cfg_addr = ID_ADDRESS;
+      cfg_wdata = 16'(ctl_random(65536));
+      cfg_req = 1'b1;
+      cfg_wait(-offset - 1);
+    end else begin
+      cfg_wait(4);
+    end
+    cfg_reset_end();
+    if (offset >= 0) begin
+      cfg_wait(offset);
+      cfg_write = 1'b0;
+      cfg_addr = ID_ADDRESS;
+      cfg_wdata = 16'(ctl_random(65536));
+      cfg_req = 1'b1;
+    end
+    limit = (offset < 3) ? 7 - ((offset < 0) ? 0 : offset) : 4;
+    n = 0;
+    while (cfg_ack !== 1'b1 && n < 12) begin
+      @(negedge cfg_clk);
+      n++;
+    end
+    if (cfg_ack !== 1'b1) begin
+      fail({"the first read of ID after a configuration reset, ", when, ", was not acknowledged"});
+    end else begin
+      if (n > limit) begin
+        fail($sformatf("the first read of ID after a configuration reset, %s, was acknowledged %0d cycles after the pin rose",
+                       when, n + ((offset < 0) ? 0 : offset)));
+      end
+      check_id(cfg_rdata, {"in the first access after a configuration reset, ", when});
+    end
+    cfg_req = 1'b0;
+    n = 0;
+    while (cfg_ack === 1'b1 && n < 8) begin
+      @(negedge cfg_clk);
+      n++;
+    end
+    if (cfg_ack === 1'b1) fail("cfg_ack still high 8 cycles after the request for ID fell");
+    cfg_wait(1);
+    read_status(pending);
+    id_read_check({"in the access after the first after a configuration reset, ", when});
+  endtask
+
+  // ID read and checked bit for bit; written with all-ones, all-zeros, its own value, its
+  // complement and random values with traffic running, each write acknowledged and followed by
+  // a read of ID and of every register; written while a commit is in flight and while one is
+  // pending; read in the first cycles after configuration resets and during a core reset; and
+  // a commit after only ID was written has no effect.
+  task automatic test_id();
+    logic [15:0] values [10];
+    int k;
+    bit pending;
+    sink_mode = SINK_HIGH;
+    src_mode = SRC_LINE;
+    id_read_check("at the start of traffic");
+    run_rounds(1);
+    wait_status_clear(6 * ROUND);
+
+    // a staged set, not committed, in every TAP and THR register
+    make_random_set();
+    program_scratch(1'b1);
+    check_register_map("before any write to ID");
+    values[0] = 16'hffff;
+    values[1] = 16'h0000;
+    values[2] = ID_VALUE;
+    values[3] = ~ID_VALUE;
+    values[4] = 16'h0001;
+    for (int n = 5; n < 10; n++) begin
+      values[n] = 16'(ctl_random(65536));
+    end
+    for (int n = 0; n < 10; n++) begin
+      id_write(values[n]);
+      id_read_check($sformatf("right after a write of %04h to it", values[n]));
+      check_register_map($sformatf("after a write of %04h to ID", values[n]));
+    end
+
+    // ID written while a commit's transfer is in flight, and while the commit stays pending with
+    // the source stopped; STATUS must keep its bit
+    commit(k, "I");
+    id_write(16'(ctl_random(65536)));
+    id_read_check("after a write during a transfer");
+    read_status(pending);
+    if (pending !== 1'b1) fail("STATUS commit_pending not 1 after a commit and a write to ID");
+    wait_status_clear(6 * ROUND);
+    src_mode = SRC_OFF;
+    drain(2 * LATENCY_LIMIT);
+    make_random_set();
+    program_scratch(1'b0);
+    commit_and_check(k, "J");
+    clk_wait(2 * ROUND);
+    id_write(16'hffff);
+    id_write(16'h0000);
+    id_write(16'(ctl_random(65536)));
+    check_register_map("after writes to ID with a commit pending and the source stopped");
+    read_status(pending);
+    if (pending !== 1'b1) fail("STATUS commit_pending fell after writes to ID with the source stopped");
+    src_mode = SRC_LINE;
+    wait_status_clear(6 * ROUND);
+
+    // the first access after configuration resets, swept over the cycles around the end
+    for (int offset = -2; offset <= 4; offset++) begin
+      clk_wait(ctl_between(20, 60));
+      id_after_cfg_reset(offset);
+    end
+
+    // after the reset nothing is written: writes to ID and a commit, which must have no effect
+    check_register_map("after configuration resets");
+    id_write(16'hffff);
+    id_write(16'(ctl_random(65536)));
+    commit_and_check(k, "none");
+    check_register_map("after writes to ID and a commit without effect");
+
+    // ID during a core reset
+    clk_wait(ctl_between(0, 255));
+    fork
+      core_reset(12);
+      begin
+        clk_wait(2);
+        id_read_check("during a core reset");
+        id_read_check("around the end of a core reset");
+      end
+    join
+    id_read_check("after a core reset");
+    run_rounds(2);
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // main
 
-  string test_names [12] = '{"workload", "stop", "commit", "double_commit", "always_valid", "stall",
-                             "gaps", "cfg_reset", "core_reset", "output", "model", "race"};
+  string test_names [13] = '{"workload", "stop", "commit", "double_commit", "always_valid", "stall",
+                             "gaps", "cfg_reset", "core_reset", "output", "model", "race", "id"};
 
   initial begin
     int seed;
     void'($value$plusargs("test=%s", test_name));
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
     test_index = -1;
-    for (int n = 0; n < 12; n++) begin
+    for (int n = 0; n < 13; n++) begin
       if (test_names[n] == test_name) test_index = n;
     end
     seed = 0;
@@ -2122,9 +2327,13 @@
       committed[r] = 16'h0000;
     end
     case (test_name)
-      "commit", "cfg_reset", "race": max_cycles = 60000;
+      "commit", "cfg_reset", "race", "id": max_cycles = 60000;
       default: max_cycles = 30000;
     endcase
+    // +id_phase appends the run id's phases to another run, so that a list of runs can check ID
+    // without a run of its own
+    id_phase = $test$plusargs("id_phase") && test_name != "id";
+    if (id_phase) max_cycles += 40000;
     void'($value$plusargs("max_cycles=%d", max_cycles));
     trace_cfg = $test$plusargs("trace_cfg");
     $display("run %s: clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, period_ns, CFG_PERIOD_NS);
@@ -2159,8 +2368,10 @@
       "core_reset": test_core_reset();
       "output": test_output();
       "model": test_model();
+      "id": test_id();
       default: test_race();
     endcase
+    if (id_phase) test_id();
     reset_tail();
     end_run();
   end
