# Run like the shift-edge target, one corner a session:
#   env DESIGN=ornel_pf NETLIST=... SPEF=... LANE_NETLIST=... LANE_SPEF=... SDC_DIR=constraints/ornel_pf \
#     MODES=shift CORNERS=slow WORK_DIR=... sta -no_init -exit scripts/shift_phase_path.tcl
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
report_clock_arrivals
set scene shift_[lindex $corners 0]

# arrival of a rise at any pin on one clock
proc pin_arrival {name side clock_name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set best [expr {$side eq "max" ? -Inf : Inf}]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "$clock_name \\^ \\(clock prop\\)" [$path tag]]} continue
    set time [expr {[$path arrival] * 1e9}]
    set best [expr {$side eq "max" ? max($best, $time) : min($best, $time)}]
  }
  $paths finish
  return $best
}

# phase generator
foreach phase {top lane0 lane1 lane2 lane3} {
  set gate u_phase_gen.u_${phase}_shift_gate.u_cell
  puts [format "gate %-6s CLK %8.3f %8.3f  GCLK %8.3f %8.3f" $phase \
    [pin_arrival $gate/CLK min clk_test] [pin_arrival $gate/CLK max clk_test] \
    [pin_arrival $gate/GCLK min clk_shift_$phase] [pin_arrival $gate/GCLK max clk_shift_$phase]]
}
foreach pin [get_pins u_phase_gen.ring_q*/CLK] {
  set name [get_full_name $pin]
  puts [format "ring %-34s %8.3f %8.3f" $name [pin_arrival $name min clk_test] [pin_arrival $name max clk_test]]
}

# top phase from the gate to the tree roots
foreach name {u_core_clock_mux_test.u_cell/A1 u_core_clock_mux_func.u_cell/X
    u_axil_clock_mux_test.u_cell/A1 u_axil_clock_mux_func.u_cell/X
    u_vid_clock_mux_test.u_cell/A1 u_vid_clock_mux_func.u_cell/X} {
  puts [format "pin %-36s %8.3f %8.3f" $name [pin_arrival $name min clk_shift_top] [pin_arrival $name max clk_shift_top]]
}

# The tree of a register is the multiplexer that its clock net leads back to. Reorder port B has a
# multiplexer of its own, which selects the video clock outside mbist.
array set tree_of {}
proc tree_name {pin} {
  global tree_of
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[info exists tree_of($key)]} {
    return $tree_of($key)
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    set tree_of($key) port
    return port
  }
  set instance [get_full_name [$driver instance]]
  if {[string match u_rob_b_clock_mux* $instance]} {
    set tree_of($key) reorder_b
  } elseif {[regexp {u_(core|axil|vid)_clock_mux_(func|test)} $instance -> domain]} {
    set tree_of($key) $domain
  } else {
    set input [lindex [get_pins -quiet -of_objects [$driver instance] -filter "direction==input"] 0]
    set tree_of($key) [tree_name $input]
  }
  return $tree_of($key)
}

foreach pin $sinks(shift,clk_shift_top) {
  if {[string match u_phase_gen.ring_q* $pin]} continue
  lassign $arrival($scene,clk_shift_top,$pin) early late
  lappend members([tree_name [get_pins $pin]]) [list $pin $early $late]
}
puts [format "%-9s %6s %9s %9s %9s" tree sinks earliest mean latest]
foreach tree [lsort [array names members]] {
  set earliest Inf
  set latest -Inf
  set sum 0.0
  foreach member $members($tree) {
    lassign $member pin early late
    set earliest [expr {min($earliest, $early)}]
    if {$late > $latest} {
      set latest $late
      set latest_pin($tree) $pin
    }
    set sum [expr {$sum + $late}]
  }
  puts [format "%-9s %6d %9.3f %9.3f %9.3f  %s" $tree [llength $members($tree)] $earliest \
    [expr {$sum / [llength $members($tree)]}] $latest $latest_pin($tree)]
}

# clock path of each tree's latest register
foreach tree [lsort [array names latest_pin]] {
  puts "\nclock path of the latest $tree register"
  report_checks -path_delay max -from [get_pins $latest_pin($tree)] -format full_clock_expanded \
    -fields {cap slew fanout} -digits 3
}
