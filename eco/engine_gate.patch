Engine clock gates open while the fading gate is open

The fading partition can run on without frames: its slots finish after
input 0 stops, and a write opens its gate for about 17 cycles while it is
halted. An engine's gate had no term for that, so gain points computed then
reached engines whose clocks were stopped and were lost. Each engine's hold
now also holds while the fading gate enable is set, and its 16-cycle drain
runs on after the fading gate shuts, so the last point is taken.

--- a/rtl/partition_clock_control.v
+++ b/rtl/partition_clock_control.v
@@ -3,7 +3,8 @@
 // boundary that commits them. A gate is open during reset, while any of these
 // holds, and for 16 cycles after the last of them ends. Terms that only wait
 // for a boundary hold the gate open only while frames flow, so a partition
-// parks when input 0 stops.
+// parks when input 0 stops. An engine's gate is also open while the fading
+// gate is, so every gain point finds the engines' clocks running.
 module partition_clock_control (
     input            clk,
     input            rst_n,
@@ -159,7 +160,10 @@
         for (g = 0; g < 4; g = g + 1) begin : engine_gate
             wire engine_waits = run_effect | engine_pending[g] | (|enable_effect[4*g +: 4]);
 
-            assign engine_hold[g] = reset_active | run_written | engine_write[g] | (|enable_written[4*g +: 4]) | (engine_frame_flow & engine_waits);
+            // The fading partition can run on without frames (its slots,
+            // or a write that opens its gate), so its points would else
+            // reach a stopped engine
+            assign engine_hold[g] = reset_active | run_written | engine_write[g] | (|enable_written[4*g +: 4]) | (engine_frame_flow & engine_waits) | fading_gate_enable;
 
             always @(posedge clk) begin
                 if (engine_hold[g])
@@ -273,7 +277,7 @@
         for (r = 0; r < 4; r = r + 1) begin : reason
             assign engine_reason[r] = run_reason || (write_valid && write_target == r) ||
                                       engine_boundaries[r] != 2'd2 || (|tap_written[4*r +: 4]) ||
-                                      (|tap_effect[4*r +: 4]);
+                                      (|tap_effect[4*r +: 4]) || fading_gate_enable;
         end
     endgenerate
 
@@ -287,6 +291,20 @@
         for (i = 0; i < 4; i = i + 1)
             engine_quiet[i] = 0;
 
+    // Every engine's gate follows the fading gate one cycle later, so a
+    // gain point sent on any fading clock edge finds the engines running
+    reg fading_gate_before = 1'b0;
+
+    always @(posedge clk)
+        fading_gate_before <= fading_gate_enable;
+
+    always @(posedge clk) begin
+        for (i = 0; i < 4; i = i + 1)
+            if (settled == 8 && fading_gate_before)
+                assert (engine_gate_enable[i])
+                    else $error("engine %0d gate shut while the fading gate was open", i);
+    end
+
     // A gate must be shut once its reason has been gone for the 16-cycle
     // drain, the frame-flow window (16 cycles for an engine, 8 for the
     // fading partition) and its two registers.
