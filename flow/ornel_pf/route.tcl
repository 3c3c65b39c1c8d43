set_routing_layers -signal $signal_layers -clock $signal_layers

# Metal4 carries the vertical runs to the lane pins along the spine, so it keeps most of its tracks.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.1

# Hold into the reorder memories needs 100 ps more than the timer's own estimate at the fast corner.
set hold_margin 0.1

# modes whose hold is repaired beside the functional one
# Capture and shift are left out. The test clock reaches the multiplexers with over 2 ns of spread, so
# their hold misses are beyond repair by delay cells, which cost functional setup slack instead.
set test_modes {mbist}

# links between the domains' trees that only capture and shift time, each mended by a delay cell
set link_hold_modes {capture shift}

set antenna_cell sg13g2_antennanp
set block_halo $macro_halo
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
