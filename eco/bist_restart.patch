--- a/rtl/mbist.v
+++ b/rtl/mbist.v
@@ -66,8 +66,11 @@
         end else begin
             clear_q <= 1'b0;
 
-            if (start && !active_q && !done_q) begin
+            // A start while BIST runs is ignored; one after the end runs it again.
+            if (start && !active_q) begin
                 active_q  <= 1'b1;
+                done_q    <= 1'b0;
+                pass_q    <= 1'b0;
                 clear_q   <= 1'b1;
                 marching  <= 1'b1;
                 element   <= 3'd0;
--- a/tb/netlist/bist_tb.sv
+++ b/tb/netlist/bist_tb.sv
@@ -124,6 +124,36 @@
         check(status[2] === 1'b1, $sformatf("bist_pass %b", status[2]));
         check(status[0] === 1'b0, "bist_busy still set with bist_done");
 
+        // Second run with no reset between, which must march again and give its own result
+        do begin
+            spi.read(STATUS, status);
+            if ($realtime > TIMEOUT)
+                give_up("clear-only scan after BIST never ends");
+        end while (status[3] !== 1'b0);
+        spi.write(CONTROL, 16'h0001);
+        start = $realtime;
+        polls = 0;
+        do begin
+            busy_before = hit_busy;
+            spi.read(STATUS, status);
+            polls++;
+            if (polls == 1)
+                check(status === 16'h0001, $sformatf("STATUS reads 0x%04h at the first read of the second run", status));
+            if (status[0] === 1'b1)
+                check(busy_before === 1'b1, "hit_busy low while the second BIST runs");
+            if ($isunknown(status))
+                give_up($sformatf("STATUS reads %b", status));
+            if ($realtime > TIMEOUT)
+                give_up($sformatf("no bist_done in the second run, STATUS 0x%04h", status));
+        end while (status[1] !== 1'b1);
+        $display("BIST second run: bist_done seen %0.1f us after the start, %0d polls, STATUS 0x%04h",
+                 ($realtime - start) / 1000.0, polls, status);
+        spi.read(BIST_FAIL, fail_mask);
+        $display("BIST_FAIL 0x%03h in the second run", fail_mask);
+        check(fail_mask === 16'h0000, $sformatf("fail mask 0x%03h in the second run", fail_mask));
+        check(status[2] === 1'b1, $sformatf("bist_pass %b in the second run", status[2]));
+        check(status[0] === 1'b0, "bist_busy still set with bist_done in the second run");
+
         if (failures != 0) begin
             $display("BIST FAIL");
             $fatal(1);
--- a/tb/partridge_tb.sv
+++ b/tb/partridge_tb.sv
@@ -1096,6 +1096,59 @@
         recover("BIST");
     endtask
 
+    // BIST twice with no reset between. The second start must run a march of its own: bist_busy
+    // at its first STATUS read, hit_busy high while it runs, then a new done and pass.
+    task automatic run_bist_twice();
+        logic [15:0] status;
+        realtime busy_from;
+        realtime busy_until;
+        int polls;
+
+        wait_status_idle(50000.0 * period_scale);
+        seed_mode = SEEDS_IGNORE;
+        for (int run = 1; run <= 2; run++) begin
+            busy_low_times.delete();
+            seed_active_times.delete();
+            bist_watch = 1;
+            spi.write(CONTROL, 16'h0001);
+            polls = 0;
+            busy_from = -1;
+            busy_until = -1;
+            forever begin
+                spi.read(STATUS, status);
+                polls++;
+                if (polls == 1 && status !== 16'h0001)
+                    fail($sformatf("STATUS %h at the first read after bist_start %0d, expected 0001", status, run));
+                if (status[0]) begin
+                    if (busy_from < 0)
+                        busy_from = spi.address_time;
+                    busy_until = spi.address_time;
+                end
+                if (status[1])
+                    break;
+                if (polls > 200)
+                    fail($sformatf("BIST %0d not done after %0d polls of STATUS (%h)", run, polls, status));
+            end
+            bist_watch = 0;
+
+            if (status[0] || !status[2])
+                fail($sformatf("STATUS %h at the end of BIST %0d, expected done and pass", status, run));
+            foreach (busy_low_times[i])
+                if (busy_low_times[i] >= busy_from && busy_low_times[i] <= busy_until)
+                    fail($sformatf("hit_busy low at the link edge at %0.3f ns, during BIST %0d", busy_low_times[i], run));
+            foreach (seed_active_times[i])
+                if (seed_active_times[i] >= busy_from && seed_active_times[i] <= busy_until)
+                    fail($sformatf("seed_valid or trigger_accept high at %0.3f ns, during BIST %0d", seed_active_times[i], run));
+            expect_register(BIST_FAIL, 16'h0000, $sformatf("after BIST %0d", run));
+            wait_status_idle(50000.0 * period_scale);
+        end
+        note($sformatf("BIST ran again with no reset between, %0d STATUS polls in the second run", polls));
+
+        #1000.37;
+        pulse_reset(40.0);
+        recover("BIST twice");
+    endtask
+
     // A bench that plants faults in macros gives their BIST_FAIL bits for the first march
     task automatic run_bist();
         logic [11:0] failing;
@@ -1105,6 +1158,7 @@
         choose_prefix();
         run_bist_once(0, failing);
         run_bist_once(1, '0);
+        run_bist_twice();
     endtask
 
     // Strip masks
