set_routing_layers -signal $signal_layers -clock $signal_layers

# Capacity is taken down most on Metal2 and Metal3, where the cells' pins are reached. Metal4 carries the
# vertical runs along the cache channel and through the tag stage, and Metal5 the fill, quad read and
# bank address nets across the inner memory strip, so both keep most of their tracks. At DESC_DEPTH 8 the
# tag stage's Metal4 demand left one track of overflow with a 15% reserve there.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Hold into the memories needs 120 ps more than the timer's own estimate at the fast corner, because the
# routed wires from the fill input register to the banks come out faster than their estimate.
set hold_margin 0.12

# modes whose hold is repaired beside the functional one
set test_modes {mbist capture shift}
set setup_modes {}
set own_clock_modes {}
set link_hold_modes {}

set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
