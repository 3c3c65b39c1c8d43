set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/output.tcl

set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir/reports
set_thread_count $::env(THREADS)

# a localparam of the RTL package
proc package_parameter {name} {
  set file [open [file dirname $::flow_dir]/rtl/ornel_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $text -> value]} {
    error "no parameter $name in the RTL package"
  }
  return $value
}

# Options that only some layout tools take are asked of a hook, which the make include names. Without
# one the flow uses OpenROAD's own options alone.
proc tree_skew_options {skew} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

source $flow_dir/$design/setup.tcl

# views of hardened blocks: one abstract and a Liberty file for each corner
set block_lefs [lsearch -all -inline $::env(BLOCK_VIEWS) *.lef]
foreach corner {slow fast typical} {
  set block_libs($corner) [lsearch -all -inline $::env(BLOCK_VIEWS) *_$corner.lib]
}

proc read_views {corner} {
  read_kit_lef
  foreach lef $::block_lefs {
    read_lef $lef
  }
  read_kit_liberty $corner
  foreach lib $::block_libs($corner) {
    read_liberty $lib
  }
}

# parasitics and derates for placement-stage timing
proc set_timing_context {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_dont_use $::env(DONT_USE)
}

proc load_stage {name {corner slow}} {
  read_views $corner
  read_db $::result_dir/$name.odb
  set_timing_context
}

# slow for setup and fast for hold in one session, from the clock tree on
proc read_corner_views {corners} {
  define_corners {*}$corners
  read_kit_lef
  foreach lef $::block_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    read_liberty -corner $corner $::corner_cell_lib($corner)
    read_liberty -corner $corner $::corner_sram_lib($corner)
    foreach lib $::block_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# A stage behind the tree reads the SDC with the tree marked as built, so that the port budgets count
# from the mean clock arrival and the clocks are propagated.
proc load_routed_stage {name {corners {slow fast}}} {
  read_corner_views $corners
  read_db $::result_dir/$name.odb
  set ::clock_tree_built 1
  set_timing_context
  set_propagated_clock [all_clocks]
}

# The other modes' constraints join the main mode's, each timed at both corners. The mode files lie
# beside the main SDC. The first named mode takes over the session's unnamed one and its scenes, and
# drops its constraints, so the main SDC is read again under its own name first.
# A mode's port budgets count from the mean clock arrival at its registers, which the budget procedure
# measures on every scene of the session while the SDC is read, and on the registers that the clock
# reaches in the main mode. A mode whose clocks exist in no other mode (own_clock_modes, the top's
# capture and shift) gets its scenes first, so that its budgets see its own trees. The other modes are
# read before their scenes exist and measured on the main mode's trees, which is right where a clock
# reaches the same registers in both. Where it does not, as clk_vid at the reorder port B registers
# that mbist clocks from clk_core, the mode's port hold reads wrong here, and the level leaves that
# mode's hold to single delay cells on register links.
set timing_modes {}

proc add_timing_modes {modes {read_main 1}} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
  set main_mode [file rootname [file tail $::env(SDC_FILE)]]
  if {$read_main} {
    read_sdc -mode $main_mode $::env(SDC_FILE)
  }
  # a mode already in the session stays as it is
  set modes [lmap mode $modes {expr {$mode in $::timing_modes ? [continue] : $mode}}]
  lappend ::timing_modes {*}$modes
  foreach mode $modes {
    if {$mode in $::own_clock_modes} {
      set_mode $mode
      make_mode_scenes $mode
    }
    read_sdc -mode $mode $sdc_dir/$mode.sdc
  }
  foreach mode $modes {
    if {$mode ni $::own_clock_modes} {
      make_mode_scenes $mode
    }
  }
  set_mode $main_mode
}

proc make_mode_scenes {mode} {
  foreach corner {slow fast} {
    set libs [concat $::corner_cell_lib($corner) $::corner_sram_lib($corner) $::block_libs($corner)]
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
}

# A buffer at every port that switches. Inputs under case analysis are skipped by buffer_ports, so they get
# theirs one at a time, as do ports whose buffer a later repair has taken out. Clock ports are left to the
# tree, and delay cells and antenna diodes do not count as logic.
proc buffer_every_port {buffer_cell} {
  buffer_ports -inputs -outputs
  buffer_bare_ports $buffer_cell
}

proc buffer_bare_ports {buffer_cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell] || [string match *antenna* $cell]} continue
      if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [string map {[ _ ] _} [$bterm getName]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name ${name}_port_buffer -net_name ${name}_port
      incr count
    }
  }
  puts "ports given a buffer one at a time: $count"
}

# One net per memory input. Where synthesis has joined equal bits, such as the BIST write data, the router
# links neighbouring pins of one memory along its edge and leaves notches in Metal2, so every pin after the
# first gets a buffer of its own.
proc split_memory_pin_nets {master buffer_cell} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set seen [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        continue
      }
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$iterm getName /]] \
        -buffer_name memory_pin_buffer -net_name memory_pin
    }
  }
  puts "memory pins given a net of their own: $count"
}

# Hold of the few links between separately built trees that only the test modes time, such as a scan
# link or a synchronizer's input where one domain's chain meets another's. Each register endpoint that
# misses the margin in any scene, with enough setup slack in every scene, gets one delay cell ahead of
# its pin in each round. Paths from ports are left to the port budgets unless from_ports is set, because
# delaying them costs functional setup. Endpoint pins that match a pattern of wide_pins keep wide_margin.
proc repair_link_hold {modes delay_cell margin setup_floor {rounds 3} {from_ports 0} {wide_pins {}} {wide_margin 0}} {
  add_timing_modes $modes 0
  estimate_parasitics -global_routing
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {max($margin, $wide_margin)}] -sort_by_slack] {
      if {!$from_ports && [llength [get_ports -quiet [get_full_name [$path startpoint]]]] > 0} continue
      set pin [$path pin]
      set pin_margin $margin
      foreach pattern $wide_pins {
        if {[string match $pattern [get_full_name $pin]]} {
          set pin_margin $wide_margin
        }
      }
      if {[get_property $path slack] >= $pin_margin} continue
      if {[get_property $pin slack_max] < $setup_floor} continue
      lappend pins [get_full_name $pin]
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} break
    foreach pin $pins {
      incr inserted
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -buffer_name link_hold_$inserted -net_name link_hold_$inserted
    }
    estimate_parasitics -global_routing
  }
  puts "link hold: $inserted delay cells"
  return $inserted
}
