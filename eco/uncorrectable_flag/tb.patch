--- a/tb/fsf_tb_tests_registers.sv
+++ b/tb/fsf_tb_tests_registers.sv
@@ -16,6 +16,8 @@
     localparam bit [7:0] ADDR_SNAPSHOT   = 8'h18;
     localparam bit [7:0] ADDR_BADID      = 8'h2C;
 
+    localparam bit [7:0] ADDR_UNCORRECTED = 8'h38;
+
     // ------------------------------------------------------------------------
     // Raw handshake
     // ------------------------------------------------------------------------
@@ -89,6 +91,7 @@
         frondelite_sf_tb.steps.cycles(10);
         void'(frondelite_sf_tb.agents.send_rwd(2'b10, address, 12'h0E1, 0));
         frondelite_sf_tb.steps.wait_idle(200, "register map corrected");
+        expect_status(32'h0000_0003, "after the sweep, drops and a corrected error");
         frondelite_sf_tb.control.write(ADDR_ERR_INJECT, 32'h0002_0503);
         frondelite_sf_tb.steps.own(frondelite_sf_tb.steps.line(3, 9, 33'h1_2345_6780), 12'h0E2);
         frondelite_sf_tb.steps.cycles(10);
@@ -97,14 +100,14 @@
         frondelite_sf_tb.control.check_counters("register_map_words");
 
         // the registers, then every other word reads 0
-        frondelite_sf_tb.control.expect_read(ADDR_ID, 32'h4653_4601, "ID");
+        frondelite_sf_tb.control.expect_read(ADDR_ID, 32'h4653_4602, "ID");
         frondelite_sf_tb.control.expect_read(ADDR_CTRL, 32'h2, "CTRL");
         frondelite_sf_tb.control.expect_read(ADDR_BI_ID, 32'(frondelite_sf_tb.steps.DEVICE_ID), "BI_ID");
         frondelite_sf_tb.control.expect_read(ADDR_QUIET, 32'(frondelite_sf_tb.steps.SHORT_QUIET), "QUIET");
         frondelite_sf_tb.control.expect_read(ADDR_ERR_INJECT, 32'h0000_0503, "ERR_INJECT after its use");
         frondelite_sf_tb.control.read(ADDR_STATUS, status);
-        if (status !== 32'h0000_0003) begin
-            frondelite_sf_tb.steps.fail($sformatf("STATUS reads %h with the slice idle, expected 00000003", status));
+        if (status !== 32'h0000_0007) begin
+            frondelite_sf_tb.steps.fail($sformatf("STATUS reads %h with the slice idle, expected 00000007", status));
         end
         for (int word = 6; word < 64; word++) begin
             if (word >= 8 && word < 15) begin
@@ -115,10 +118,84 @@
                 frondelite_sf_tb.steps.fail($sformatf("unlisted address %h reads %h", 8'(4 * word), data));
             end
         end
+        flag_over_clears(frondelite_sf_tb.steps.line(3, 9, 33'h1_2345_6780), 12'h0E2);
         frondelite_sf_tb.steps.case_end();
     endtask
 
     // ------------------------------------------------------------------------
+    // Uncorrectable flag over snapshots and clears
+    // ------------------------------------------------------------------------
+
+    task automatic expect_status(bit [31:0] value, string what);
+        bit [31:0] status;
+        frondelite_sf_tb.control.read(ADDR_STATUS, status);
+        if (status !== value) begin
+            frondelite_sf_tb.steps.fail($sformatf("%s: STATUS reads %h, expected %h", what, status, value));
+        end
+    endtask
+
+    // Two write-backs read the faulty way at consecutive E6 edges around a
+    // clear. The bench cannot see the edge at which the clear acts, so it is
+    // read back from ECC_UNCORRECTED: a count of 1 puts the second event in
+    // the cycle of the clear. The offset is moved towards that count from
+    // trial to trial, because the clear's edge moves with the register
+    // clock's phase at some periods.
+    task automatic clear_trial(bit [45:0] faulty, bit [11:0] rid, int offset, output bit [31:0] count);
+        bit [31:0] status;
+        int        start;
+        @(negedge frondelite_sf_tb.reg_clk);
+        start = frondelite_sf_tb.steps.now();
+        void'(frondelite_sf_tb.agents.send_rwd(2'b10, faulty, rid, start + offset));
+        void'(frondelite_sf_tb.agents.send_rwd(2'b10, faulty, rid, start + offset + 1));
+        frondelite_sf_tb.control.write(ADDR_SNAPSHOT, 32'h3);
+        frondelite_sf_tb.steps.wait_idle(100, "flag clear trial");
+        frondelite_sf_tb.control.read(ADDR_STATUS, status);
+        frondelite_sf_tb.control.write(ADDR_SNAPSHOT, 32'h1);
+        frondelite_sf_tb.control.read(ADDR_UNCORRECTED, count);
+        if (count > 2 || status !== (count == 0 ? 32'h0000_0003 : 32'h0000_0007)) begin
+            frondelite_sf_tb.steps.fail($sformatf("flag clear trial at offset %0d: STATUS reads %h with %0d events counted after the clear",
+                                                  offset, status, count));
+        end
+    endtask
+
+    // faulty holds a double error that every lookup of its set reads
+    task automatic flag_over_clears(bit [45:0] faulty, bit [11:0] rid);
+        bit [31:0] count;
+        int        offset;
+        int        lined_up;
+        frondelite_sf_tb.control.write(ADDR_SNAPSHOT, 32'h1);
+        expect_status(32'h0000_0007, "after a snapshot without a clear");
+        frondelite_sf_tb.control.write(ADDR_SNAPSHOT, 32'h0);
+        expect_status(32'h0000_0007, "after a snapshot write of 0");
+        frondelite_sf_tb.control.write(ADDR_SNAPSHOT, 32'h3);
+        expect_status(32'h0000_0003, "after a clear");
+
+        // a clear in the cycle of an uncorrectable event
+        offset   = 4;
+        lined_up = 0;
+        for (int trial = 0; trial < 24 && lined_up < 2; trial++) begin
+            clear_trial(faulty, rid, offset, count);
+            if (count == 1) begin
+                lined_up++;
+            end
+            else begin
+                offset += (count == 0) ? 1 : -1;
+            end
+        end
+        if (lined_up == 0) begin
+            frondelite_sf_tb.steps.fail("no flag clear trial put an uncorrectable event in the cycle of the clear");
+        end
+        $display("flag clear trials: event in the cycle of the clear %0d times, last offset %0d", lined_up, offset);
+
+        // the model clears when the write returns, after the slice, so both restart from an idle clear
+        frondelite_sf_tb.control.write(ADDR_SNAPSHOT, 32'h3);
+        expect_status(32'h0000_0003, "after the clear trials");
+        void'(frondelite_sf_tb.agents.send_rwd(2'b10, faulty, rid, 0));
+        frondelite_sf_tb.steps.wait_idle(200, "flag set again");
+        expect_status(32'h0000_0007, "after an uncorrectable event");
+    endtask
+
+    // ------------------------------------------------------------------------
     // Core reset right after register writes
     // ------------------------------------------------------------------------
 
@@ -133,6 +210,7 @@
             frondelite_sf_tb.control.write(ADDR_BI_ID, 32'h0ABC);
             reset_pulse(1, 0);
             frondelite_sf_tb.control.wait_port_open();
+            expect_status(32'h0000_0000, "first access after a core reset");
             frondelite_sf_tb.control.expect_read(ADDR_BI_ID, 32'h0, "BI_ID after a core reset");
             frondelite_sf_tb.control.expect_read(ADDR_CTRL, 32'h0, "CTRL after a core reset");
             frondelite_sf_tb.control.expect_read(ADDR_QUIET, 32'h0800, "QUIET after a core reset");
@@ -152,7 +230,7 @@
         // the rounds differ by one access, so the handshake toggles stand at both values at the reset
         for (int round = 0; round < 3; round++) begin
             if (round == 1) begin
-                frondelite_sf_tb.control.expect_read(ADDR_ID, 32'h4653_4601, "ID");
+                frondelite_sf_tb.control.expect_read(ADDR_ID, 32'h4653_4602, "ID");
             end
             frondelite_sf_tb.control.write(ADDR_SNAPSHOT, 32'h3);
             for (int i = 0; i < 2; i++) begin
--- a/tb/fsf_tb_tests_reset.sv
+++ b/tb/fsf_tb_tests_reset.sv
@@ -10,9 +10,11 @@
     localparam bit [1:0] META_A = 2'b10;
 
     int tag_count;
+    bit flag_expected;
 
     initial begin
-        tag_count = 0;
+        tag_count     = 0;
+        flag_expected = 0;
     end
 
     function automatic bit [32:0] fresh_tag();
@@ -20,6 +22,30 @@
         return 33'(33'h2E000 + tag_count * 3);
     endfunction
 
+    // A line is written with a double error and read back once, which sets
+    // STATUS[2]. The write-back is dropped, because the faulty way reads as I.
+    task automatic set_flag(bit [45:0] faulty, bit [11:0] rid, string what);
+        bit [31:0] status;
+        frondelite_sf_tb.control.write(8'h14, 32'h0002_1B0A);
+        frondelite_sf_tb.steps.own(faulty, rid);
+        frondelite_sf_tb.steps.cycles(10);
+        void'(frondelite_sf_tb.agents.send_rwd(META_A, faulty, rid, 0));
+        frondelite_sf_tb.steps.wait_idle(200, what);
+        frondelite_sf_tb.control.read(8'h10, status);
+        if (status[2] !== 1'b1) begin
+            frondelite_sf_tb.steps.fail($sformatf("%s: STATUS reads %h after an uncorrectable error", what, status));
+        end
+        flag_expected = 1;
+    endtask
+
+    task automatic expect_flag(string what);
+        bit [31:0] status;
+        frondelite_sf_tb.control.read(8'h10, status);
+        if (status[2] !== flag_expected) begin
+            frondelite_sf_tb.steps.fail($sformatf("%s: STATUS reads %h, expected bit 2 at %0d", what, status, flag_expected));
+        end
+    endtask
+
     // ------------------------------------------------------------------------
     // One reset in the middle of traffic
     // ------------------------------------------------------------------------
@@ -31,6 +57,7 @@
         int        seq;
         frondelite_sf_tb.steps.case_begin(name);
         rid = 12'h2E5;
+        set_flag(frondelite_sf_tb.steps.line(5, 200 + tag_count % 32, 33'h2F000 + tag_count), rid, $sformatf("%s, flag", name));
         for (int i = 0; i < 8; i++) begin
             owned[i] = frondelite_sf_tb.steps.line(i, 20 + tag_count % 64, fresh_tag());
             frondelite_sf_tb.steps.own(owned[i], rid);
@@ -44,14 +71,16 @@
         end
         frondelite_sf_tb.steps.cycles(60 + $urandom_range(40));
 
-        // minimum length, then a register access and a Req from the first cycle after
+        // minimum length, then register accesses and a Req from the first cycle after
         frondelite_sf_tb.control.pulse(core, register, 4, $urandom_range(8000) / 1000.0);
         if (core) begin
             seq = frondelite_sf_tb.agents.send_req(META_A, owned[3], rid, 0);
+            flag_expected = 0;
         end
+        expect_flag($sformatf("%s, first access after the reset", name));
         frondelite_sf_tb.control.read(8'h00, data);
-        if (data !== 32'h46534601) begin
-            frondelite_sf_tb.steps.fail($sformatf("%s: ID reads %h in the first access after the reset", name, data));
+        if (data !== 32'h46534602) begin
+            frondelite_sf_tb.steps.fail($sformatf("%s: ID reads %h in the second access after the reset", name, data));
         end
         if (core) begin
             frondelite_sf_tb.control.expect_read(8'h08, 32'h0, $sformatf("%s, BI_ID", name));
@@ -168,6 +197,10 @@
             end
         join
         frondelite_sf_tb.control.wait_port_open();
+        if (core) begin
+            flag_expected = 0;
+        end
+        expect_flag(what);
 
         // the write landed whole or not at all, and a core reset restores the default
         frondelite_sf_tb.control.read(8'h08, data);
@@ -179,13 +212,14 @@
         end
         frondelite_sf_tb.control.write(8'h08, frondelite_sf_tb.steps.DEVICE_ID);
         frondelite_sf_tb.control.expect_read(8'h08, 32'(frondelite_sf_tb.steps.DEVICE_ID), what);
-        frondelite_sf_tb.control.expect_read(8'h00, 32'h46534601, what);
+        frondelite_sf_tb.control.expect_read(8'h00, 32'h46534602, what);
     endtask
 
     task automatic run_register();
         int unanswered;
         frondelite_sf_tb.steps.bring_up(1);
         frondelite_sf_tb.steps.case_begin("reset_register_sweep");
+        set_flag(frondelite_sf_tb.steps.line(5, 200, 33'h2F000), 12'h2E6, "reset sweep, flag");
         unanswered = 0;
         for (int kind = 1; kind < 4; kind++) begin
             for (int offset = 0; offset < 12; offset++) begin
--- a/tb/fsf_tb_tests_second.sv
+++ b/tb/fsf_tb_tests_second.sv
@@ -254,7 +254,7 @@
         frondelite_sf_tb.steps.cycles(50);
         frondelite_sf_tb.control.pulse(0, 1, 4, $urandom_range(4000) / 1000.0);
         frondelite_sf_tb.control.wait_port_open();
-        frondelite_sf_tb.control.expect_read(8'h00, 32'h46534601, "c6 after reg reset");
+        frondelite_sf_tb.control.expect_read(8'h00, 32'h46534602, "c6 after reg reset");
         frondelite_sf_tb.control.expect_read(8'h08, 32'(frondelite_sf_tb.steps.DEVICE_ID), "c6 after reg reset");
         frondelite_sf_tb.control.expect_read(8'h0C, 32'(frondelite_sf_tb.agents.quiet_live), "c6 after reg reset");
         frondelite_sf_tb.control.expect_read(8'h04, 32'h2, "c6 after reg reset");
@@ -279,7 +279,7 @@
 
         // core_rst_n alone with a read held across it
         fork
-            frondelite_sf_tb.control.expect_read(8'h00, 32'h46534601, "c6 read held over core reset");
+            frondelite_sf_tb.control.expect_read(8'h00, 32'h46534602, "c6 read held over core reset");
             begin
                 frondelite_sf_tb.control.reg_cycles(2);
                 frondelite_sf_tb.control.pulse(1, 0, 4, 2.5);
--- a/tb/unit/fsf_csr_tb.sv
+++ b/tb/unit/fsf_csr_tb.sv
@@ -16,7 +16,7 @@
     localparam int LOST_LIMIT    = 40;
     localparam int HOLD_LIMIT    = 16;
 
-    localparam bit [31:0] ID_VALUE = 32'h4653_4601;
+    localparam bit [31:0] ID_VALUE = 32'h4653_4602;
 
     // Host behaviour when a reset hits its request
     localparam int HOST_HOLD  = 0;
@@ -167,6 +167,7 @@
     bit [31:0] m_snap [7];
     bit        pending_copy;
     bit        pending_clear;
+    bit        m_uncorrected;
     bit        stress_events = 1'b0;
     bit        applied_storm = 1'b0;
 
@@ -176,7 +177,7 @@
             6'h01: return {30'd0, m_slice};
             6'h02: return {20'd0, m_bi_id};
             6'h03: return {16'd0, m_quiet};
-            6'h04: return {9'd0, slots_used, 2'd0, tracker_used, 6'd0, quiet_over, sweep_done};
+            6'h04: return {9'd0, slots_used, 2'd0, tracker_used, 5'd0, m_uncorrected, quiet_over, sweep_done};
             6'h05: return {14'd0, m_arm_double, m_arm_single, 2'd0, m_bit_b, 2'd0, m_bit_a};
             6'h08, 6'h09, 6'h0a, 6'h0b, 6'h0c, 6'h0d, 6'h0e: return m_snap[word - 6'h08];
             default: return 32'd0;
@@ -260,6 +261,12 @@
     int core_low_history = 31;
     int core_edge_count  = 0;
 
+    // In directed mode the only uncorrectable events are those that a test
+    // asks for, either right away or in the cycle of the next clear
+    bit       uncorrected_directed = 1'b0;
+    bit [1:0] uncorrected_next     = 2'd0;
+    bit [1:0] uncorrected_at_clear = 2'd0;
+
     always @(posedge core_clk) begin
         int        events [7];
         bit        do_copy;
@@ -276,6 +283,11 @@
             for (int i = 0; i < 7; i++) begin
                 if (dut_count(i) !== m_count[i]) fail($sformatf("counter %0d is %0h, model %0h", i, dut_count(i), m_count[i]));
             end
+            // the model takes the flag's value after a mismatch, so each fault is reported once
+            if (dut.uncorrected_seen !== m_uncorrected) begin
+                fail($sformatf("uncorrectable flag %b, model %b", dut.uncorrected_seen, m_uncorrected));
+                m_uncorrected = dut.uncorrected_seen;
+            end
         end
 
         // No access within five edges of a raw reset being low. Flops start
@@ -321,6 +333,7 @@
             m_arm_double = 1'b0;
             pending_copy = 1'b0;
             pending_clear = 1'b0;
+            m_uncorrected = 1'b0;
             for (int i = 0; i < 7; i++) begin
                 m_count[i] = 32'd0;
                 m_snap[i] = 32'd0;
@@ -360,6 +373,7 @@
                 if (do_copy) m_snap[i] = m_count[i];
                 m_count[i] = do_clear ? 32'(events[i]) : saturate(m_count[i], events[i]);
             end
+            m_uncorrected = (events[6] != 0) || (m_uncorrected && !do_clear);
         end
 
         core_low_history = ((core_low_history << 1) | int'((!core_rst_n || !reg_rst_n))) & 31;
@@ -375,7 +389,13 @@
         inc_birsp_badid <= stress_events || ($urandom_range(3, 0) == 0);
         inc_birsp_quiet <= stress_events || ($urandom_range(3, 0) == 0);
         inc_ecc_corrected <= stress_events ? 2'd2 : 2'($urandom_range(2, 0));
-        inc_ecc_uncorrected <= stress_events ? 2'd1 : 2'($urandom_range(2, 0));
+        if (uncorrected_directed) begin
+            inc_ecc_uncorrected <= uncorrected_next | (pending_clear ? uncorrected_at_clear : 2'd0);
+            uncorrected_next = 2'd0;
+        end
+        else begin
+            inc_ecc_uncorrected <= stress_events ? 2'd1 : 2'($urandom_range(2, 0));
+        end
         inj_applied <= applied_storm || ((m_arm_single || m_arm_double) && ($urandom_range(7, 0) == 0));
     end
 
@@ -686,6 +706,68 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Uncorrectable flag
+    // ------------------------------------------------------------------------
+
+    task automatic expect_flag(input bit value, input string what);
+        host_read(8'h10);
+        if (csr_rdata[2] !== value) fail($sformatf("%s: STATUS[2] reads %b, expected %b", what, csr_rdata[2], value));
+    endtask
+
+    task automatic uncorrected_event(input bit [1:0] ways);
+        @(posedge core_clk);
+        #1;
+        uncorrected_next = ways;
+        repeat (3) @(posedge core_clk);
+    endtask
+
+    task automatic flag_checks();
+        uncorrected_directed = 1'b1;
+        host_write(8'h18, 32'h3);
+        expect_flag(1'b0, "after a clear");
+        repeat (40) @(posedge core_clk);
+        expect_flag(1'b0, "after corrected errors alone");
+
+        // Set, held over snapshots, cleared
+        uncorrected_event(2'd1);
+        expect_flag(1'b1, "after one uncorrectable way");
+        host_write(8'h18, 32'h1);
+        expect_flag(1'b1, "after a snapshot without a clear");
+        host_write(8'h18, 32'h0);
+        expect_flag(1'b1, "after a snapshot write of 0");
+        host_write(8'h18, 32'h2);
+        expect_flag(1'b0, "after a clear without a copy");
+        uncorrected_event(2'd2);
+        expect_flag(1'b1, "after two uncorrectable ways");
+        host_write(8'h18, 32'h3);
+        expect_flag(1'b0, "after a copy and clear");
+
+        // Events in the cycle of the clear
+        uncorrected_event(2'd1);
+        uncorrected_at_clear = 2'd1;
+        host_write(8'h18, 32'h3);
+        uncorrected_at_clear = 2'd0;
+        expect_flag(1'b1, "after a clear with an event in its cycle, flag set before");
+        host_write(8'h18, 32'h2);
+        expect_flag(1'b0, "after a clear");
+        uncorrected_at_clear = 2'd2;
+        host_write(8'h18, 32'h2);
+        uncorrected_at_clear = 2'd0;
+        expect_flag(1'b1, "after a clear with two ways in its cycle, flag clear before");
+
+        // Register reset alone keeps the flag, core reset clears it
+        pulse_reset(RESET_REG, reset_length);
+        expect_flag(1'b1, "first access after a register reset");
+        pulse_reset(RESET_CORE, reset_length);
+        expect_flag(1'b0, "first access after a core reset");
+        uncorrected_event(2'd1);
+        expect_flag(1'b1, "after one uncorrectable way, before both resets");
+        pulse_reset(RESET_BOTH, reset_length);
+        expect_flag(1'b0, "first access after both resets");
+        uncorrected_directed = 1'b0;
+    endtask
+
+    // ------------------------------------------------------------------------
     // Test sequence
     // ------------------------------------------------------------------------
 
@@ -745,6 +827,8 @@
         host_write(8'h14, 32'h0003_0d08);
         host_read(8'h14);
 
+        flag_checks();
+
         // Random traffic
         for (int n = 0; n < 400; n++) begin
             random_access(HOST_HOLD, completed);
