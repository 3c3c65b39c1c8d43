set_routing_layers -signal $signal_layers -clock $signal_layers

# TopMetal1 reaches no cell pins and is the only vertical layer over the reorder memories. A reserve there
# left two of the three tracks in a 7.2 um gcell, which the nets that climb onto it below the memories
# overflowed. The lower layers keep small reserves, a quarter on Metal2 and Metal3 and a tenth on Metal4,
# which carries the vertical runs to the lane pins along the spine. With 0.3 and 0.15 a gcell or two at
# the spine or below a reorder memory, where its south pins, tie cells and capture cells gather, ended a
# track over the reserve with free tracks left, and the router stops there.
set_global_routing_layer_adjustment Metal2-Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Hold into the reorder memories needs 100 ps more than the timer's own estimate at the fast corner.
set hold_margin 0.1

# modes whose hold is repaired beside the functional one
# None at the top. The test clock reaches the multiplexers with over 2 ns of spread, so capture and
# shift hold misses are beyond repair by delay cells, which cost functional setup slack instead. In
# mbist the port budgets of clk_vid read wrong in the repair session (see add_timing_modes), and hold
# repair added five delay cells on vid_ready for a 0.48 ns miss that sign-off, timing mbist alone, does
# not have.
set test_modes {}

# modes whose setup alone is repaired, after hold
# The reorder memories' port B read path runs at the core period only in mbist mode, and in capture
# rst_core_n must reach every core register through the reset bypass multiplexers within the 10 ns
# test cycle.
set setup_modes {mbist capture}

# modes whose clocks exist in no other mode
set own_clock_modes {capture shift}

# register-to-register links that only the test modes time, such as a scan link between the domains'
# trees or a memory port that mbist clocks from clk_core, each mended by delay cells
set link_hold_modes {mbist capture shift}
# The reorder memories' BIST data pins hold for about 1 ns after a clock that arrives 0.8 ns after the
# March engine's in shift, which took four delay cells. vid_ready reaches the egress registers in shift
# within the spread of the top phase's tree, and its functional paths have over a nanosecond of setup
# slack to spare
set link_hold_rounds 5
set link_hold_from_ports 1
# Extraction after detailed routing took up to 0.11 ns of hold from the BIST data pins in shift at the fast
# corner against the global routes' estimate, so the reorder memories' pins keep twice the margin.
set link_hold_wide_pins {u_reorder.g_bank*.u_sram.u_macro/*}
set link_hold_wide_margin 0.2

set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
