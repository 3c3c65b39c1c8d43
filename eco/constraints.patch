diff --git a/constraints/ornel_pf/capture.sdc b/constraints/ornel_pf/capture.sdc
index 1e24d05..11aa65c 100644
--- a/constraints/ornel_pf/capture.sdc
+++ b/constraints/ornel_pf/capture.sdc
@@ -15,6 +15,9 @@ create_generated_clock -name clk_axil -source [get_ports clk_test] -divide_by 2
 create_generated_clock -name clk_axil_out -source [get_pins u_clk_axil_buf.u_cell/X] -divide_by 1 [get_ports clk_axil]
 
 source [file join [file dirname [info script]] common.sdc]
+# The underrun clear request (clk_axil to clk_vid) and its acknowledge (back to clk_axil) cross
+# asynchronous clocks only in the functional modes. Here both ends are clocked from the test clock, so
+# the paths are timed as ordinary synchronous paths and need no exception.
 
 # asynchronous inputs
 # in test mode every reset synchronizer passes rst_core_n straight through, so the pin reaches the registers
diff --git a/constraints/ornel_pf/functional.sdc b/constraints/ornel_pf/functional.sdc
index cd0a622..7d5133c 100644
--- a/constraints/ornel_pf/functional.sdc
+++ b/constraints/ornel_pf/functional.sdc
@@ -26,6 +26,11 @@ set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_core]
 set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_vid] -to [get_clocks clk_axil]
 # video to AXI: asynchronous clocks, no hold relation
 set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_axil]
+# AXI to video: underrun clear request level into a two-flop synchronizer, bounded for skew like the
+# acknowledge that comes back beside the Gray count
+set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_axil] -to [get_clocks clk_vid]
+# AXI to video: asynchronous clocks, no hold relation
+set_false_path -hold -from [get_clocks clk_axil] -to [get_clocks clk_vid]
 
 # asynchronous inputs
 # resets assert asynchronously and release through synchronizers, and mbist_start has a synchronizer of its own
diff --git a/constraints/ornel_pf/shift.sdc b/constraints/ornel_pf/shift.sdc
index 53da653..4257277 100644
--- a/constraints/ornel_pf/shift.sdc
+++ b/constraints/ornel_pf/shift.sdc
@@ -26,6 +26,9 @@ create_generated_clock -name clk_shift_lane3 -source [get_ports clk_test] -edges
 # leaves only on the clk_axil port
 create_generated_clock -name clk_axil -source [get_pins u_phase_gen.u_top_shift_gate.u_cell/GCLK] -divide_by 2 [get_pins u_clk_axil_buf.u_cell/X]
 create_generated_clock -name clk_axil_out -source [get_pins u_clk_axil_buf.u_cell/X] -divide_by 1 [get_ports clk_axil]
+# The underrun clear request (clk_axil to clk_vid) and its acknowledge (back to clk_axil) cross
+# asynchronous clocks only in the functional modes. Here both ends are clocked from the test clock, so
+# the paths are timed as ordinary synchronous paths and need no exception.
 
 source [file join [file dirname [info script]] common.sdc]
 
