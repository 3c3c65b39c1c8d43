# Delays of one routed level for gate-level simulation, from its netlist, one corner's libraries and
# parasitics, and its functional constraints with the clock trees propagated. A lane instance of the top
# is a macro here, and its cells take their delays from the lane's own file.

set design $::env(DESIGN)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# the port budgets in the constraints count from the routed trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The asynchronous clears and presets are timed too, because the delay from a reset pin through a
# cleared register is what the reset sweeps measure.
set sta_preset_clear_arcs_enabled 1

# every driven net must carry its extracted wire
source [file join [file dirname [file normalize [info script]]] pin_loads.tcl]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> bare list partial]} {
  error "cannot read the parasitic annotation report"
}
set missing 0
foreach name [split [string trim $list] \n] {
  set name [string map {\\ {}} [string trim $name]]
  if {[has_loads [sta::get_port_pin_error pin $name]]} {
    incr missing
    puts "no parasitics: $name"
  }
}
puts "parasitics missing on $missing driven nets, $partial partly"
if {$missing > 0 || $partial > 0} {
  error "$design is not fully annotated from $::env(SPEF)"
}

set sdf_file $::env(SDF_FILE)
write_sdf -divider / -digits 4 -no_timestamp $sdf_file.full

# The first stage of a synchronizer samples a level of another domain at any time by design, so its
# timing checks are taken out, and it takes the value at the clock edge instead of going unknown. The
# checks on the pins named in UNCHECKED_PINS go from every cell: scan data, which scan_en keeps
# unselected in a functional run, arrives from registers of other clocks where a chain crosses domains.
# The cells of the macros named in DROP_CELLTYPES are left out whole.
set exempt $::env(EXEMPT_PATTERN)
set unchecked_pins $::env(UNCHECKED_PINS)
set dropped_types $::env(DROP_CELLTYPES)
set exempt_cells {}
set exempt_checks 0
set pin_checks 0
set dropped_cells 0

# the lines of one cell as they go out
proc filter_cell {lines} {
  global exempt unchecked_pins dropped_types exempt_cells exempt_checks pin_checks dropped_cells
  set type ""
  set instance ""
  foreach line $lines {
    regexp {^\s*\(CELLTYPE\s+"([^"]*)"\)} $line -> type
    if {[regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> name]} {
      set instance [string map {\\ {}} $name]
    }
  }
  if {$type in $dropped_types} {
    incr dropped_cells
    return {}
  }
  set exempt_cell [expr {$exempt ne "" && [string match $exempt $instance]}]
  set kept {}
  set block {}
  set in_checks 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      set in_checks 1
      set block {}
      continue
    }
    if {!$in_checks} {
      lappend kept $line
      continue
    }
    if {[regexp {^\s*\)\s*$} $line]} {
      set in_checks 0
      if {[llength $block]} {
        lappend kept "  (TIMINGCHECK" {*}$block $line
      }
      continue
    }
    set pin_check 0
    foreach pin $unchecked_pins {
      if {[regexp "\\((posedge |negedge )?$pin\\)" $line]} {
        set pin_check 1
      }
    }
    if {$exempt_cell} {
      incr exempt_checks
      incr removed
    } elseif {$pin_check} {
      incr pin_checks
    } else {
      lappend block $line
    }
  }
  if {$removed} {
    lappend exempt_cells $instance
  }
  return $kept
}

# every check is one line in the timer's file, and a cell is passed on whole once it has closed
set in [open $sdf_file.full]
set out [open $sdf_file.new w]
set depth 0
set cell_depth -1
set cell {}
while {[gets $in line] >= 0} {
  set before $depth
  incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  if {$cell_depth < 0 && [regexp {^\s*\(CELL\s*$} $line]} {
    set cell_depth $before
    set cell {}
  }
  if {$cell_depth < 0} {
    puts $out $line
    continue
  }
  lappend cell $line
  if {$depth <= $cell_depth} {
    set cell_depth -1
    foreach kept [filter_cell $cell] {
      puts $out $kept
    }
  }
}
close $in
close $out
if {$cell_depth >= 0} {
  error "$sdf_file.full ends inside a cell"
}
file rename -force $sdf_file.new $sdf_file
file delete $sdf_file.full

puts "cells left out: $dropped_cells of types $dropped_types"
puts "checks removed on pins $unchecked_pins: $pin_checks"
puts "timing checks removed from [llength $exempt_cells] cells matching '$exempt': $exempt_checks"
foreach name $exempt_cells {
  puts "  no timing checks: $name"
}
if {$exempt ne "" && ![llength $exempt_cells]} {
  error "no cell matching $exempt holds timing checks in $sdf_file"
}

# Mean clock arrival at the registers of each clock, from which the constraints count the port budgets.
# The testbench moves its own clock edges by these amounts, so that it drives and samples the ports as
# the constraints assume.
if {$::env(ARRIVAL_FILE) ne ""} {
  set file [open $::env(ARRIVAL_FILE) w]
  foreach clock $::env(ARRIVAL_CLOCKS) {
    set arrival [mean_clock_arrival $clock]
    puts "mean arrival of $clock: [format %.4f $arrival] ns"
    puts $file "+${clock}_arrival_ns=[format %.4f $arrival]"
  }
  close $file
}
