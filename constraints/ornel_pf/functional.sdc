# clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_vid -period 13.468 [get_ports clk_vid]

# the AXI clock is defined on the buffer after the divider register, because a generated clock on the
# register's own output stops the clock tree builder. The forwarded copy on the port is what the AXI
# budgets count from
create_generated_clock -name clk_axil -source [get_ports clk_core] -divide_by 2 [get_pins u_clk_axil_buf.u_cell/X]
create_generated_clock -name clk_axil_out -source [get_pins u_clk_axil_buf.u_cell/X] -divide_by 1 [get_ports clk_axil]

# the ring counter of the shift phase generator is clocked straight from the pin in every mode
create_clock -name clk_test -period 10.0 [get_ports clk_test]

source [file join [file dirname [info script]] common.sdc]

# video crossings
# core to video: Gray commit pointer and egress stop request into two-flop synchronizers, bounded for skew
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_core] -to [get_clocks clk_vid]
# core to video: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_vid]
# video to core: Gray free pointer and egress idle acknowledge into two-flop synchronizers, bounded for skew
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_vid] -to [get_clocks clk_core]
# video to core: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_core]
# video to AXI: Gray underrun count into a two-flop synchronizer, bounded for skew
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_vid] -to [get_clocks clk_axil]
# video to AXI: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_axil]
# AXI to video: underrun clear request level into a two-flop synchronizer, bounded for skew like the
# acknowledge that comes back beside the Gray count
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_axil] -to [get_clocks clk_vid]
# AXI to video: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_axil] -to [get_clocks clk_vid]

# asynchronous inputs
# rst_core_n asserts asynchronously and releases through synchronizers, rst_vid_n and rst_axil_n pass two-flop
# synchronizers both ways and rst_axil_n also closes the AXI4-Lite port at once, and mbist_start has a
# synchronizer of its own
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {rst_core_n rst_vid_n rst_axil_n mbist_start}]
# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_vid_n rst_axil_n mbist_start}]

source [file join [file dirname [info script]] ports.sdc]
