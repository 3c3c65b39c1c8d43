# lane clock multiplexers
# Both multiplexers of a lane stand in the spine beside its clock pin, the functional one nearest, so that
# the top's tree ends at the lane's edge. Legalization moves them by a few sites at most.
set block [ord::get_db_block]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} continue
  regexp {(\d+)} [$lane getName] -> index
  set pin_box [[$lane findITerm clk_lane] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set lane_box [$lane getBBox]
  set inward [expr {$pin_x > ([$lane_box xMin] + [$lane_box xMax]) / 2 ? 1 : -1}]
  set step 0
  foreach kind {func test} {
    incr step
    foreach inst [$block getInsts] {
      if {![string match "*g_lane*$index*u_lane_clock_mux_$kind*" [$inst getName]]} continue
      set width [[$inst getMaster] getWidth]
      set offset [ord::microns_to_dbu [expr {$macro_halo + 2.0 + 6.0 * ($step - 1)}]]
      set x [expr {$inward > 0 ? $pin_x + $offset : $pin_x - $offset - $width}]
      $inst setLocation $x $pin_y
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement

# tree limits
# The kit's fanout limit of 8 binds the clock pins too, so leaf clusters hold 8 sinks at most. The lanes
# are sinks whose insertion delay comes from their timing views.
set_cts_config -sink_clustering_size 8 -apply_ndr none
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}[tree_skew_options 0.2]

# top phase at the three top trees
# In func the divider's delay keeps the AXI4-Lite tree level with the core tree, and the video tree is
# balanced on its own. In shift the top phase enters all three trees through their test multiplexers, so a
# shallow tree clocks its registers early, and every shift path from it into the core tree is a hold
# check. Delay cells ahead of the shallow trees' phase inputs make up the difference of mean register
# arrival, timed in func from each functional multiplexer's output, and put them 0.3 ns beyond the core
# tree, because their registers drive the s_axil_* and vid_* outputs, whose shift hold counts from the
# mean arrival of the top's registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc shift_arrival {domain clock} {
  set test_input [get_pins u_${domain}_clock_mux_test.u_cell/A1]
  set tree_root [get_pins u_${domain}_clock_mux_func.u_cell/X]
  set depth [expr {[mean_arrival [all_registers -clock $clock -clock_pins]] - [get_property $tree_root arrival_max_rise]}]
  return [expr {[get_property $test_input arrival_max_rise] + $depth}]
}

set top_trees {core clk_core axil clk_axil vid clk_vid}
set phase_cells 0
foreach {domain clock} $top_trees {
  dict set top_phase_arrival $domain [shift_arrival $domain $clock]
}
set latest [tcl::mathfunc::max {*}[dict values $top_phase_arrival]]
foreach {domain clock} $top_trees {
  set target [expr {[dict get $top_phase_arrival $domain] < $latest ? $latest + 0.3 : $latest}]
  while {[set missing [expr {$target - [shift_arrival $domain $clock]}]] > 0.15 && $phase_cells < 12} {
    incr phase_cells
    set delay_cell [expr {$missing > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins u_${domain}_clock_mux_test.u_cell/A1] \
      -buffer_name top_phase_delay_$phase_cells -net_name top_phase_delay_$phase_cells
    estimate_parasitics -placement
  }
  if {$target - [shift_arrival $domain $clock] > 0.15} {
    error "the top phase reaches the $domain registers over 0.15 ns early after $phase_cells delay cells"
  }
  puts [format "top phase at the %s registers: %.3f ns before, %.3f ns after" $domain \
    [dict get $top_phase_arrival $domain] [shift_arrival $domain $clock]]
}

# lane 0 phase after the top phase
# Lane 0 shifts 10 ns after the top phase, and the top phase's tree is the deepest: its latest registers
# sat 3.07 ns after lane 0's earliest at the slow corner, 0.07 ns over what a 7 ns separation allows
# (runs/r16_release_1_1.rst). A delay cell ahead of lane 0's phase input moves lane 0 later by about
# 0.7 ns, which lane 1, 10 ns further on, has room for.
set lane0_phase_input [get_pins {g_lane[0].u_lane_clock_mux_test.u_cell/A1}]
set before [get_property $lane0_phase_input arrival_max_rise]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $lane0_phase_input \
  -buffer_name lane0_phase_delay -net_name lane0_phase_delay
estimate_parasitics -placement
puts [format "lane 0 phase input: %.3f ns before, %.3f ns after" $before [get_property $lane0_phase_input arrival_max_rise]]
detailed_placement
