# usage: openroad -exit -no_init scripts/check_floorplan.tcl
# environment: the flow's DESIGN, RESULT_DIR, THREADS, SDC_FILE and BLOCK_VIEWS, and CHECK_DEF, the DEF to
# judge; CHECK_STAGE (place or final) selects the lane's utilization window; CHECK_LANE_CHAINS names the
# lane's chain report when DESIGN is ornel_pf; CHECK_CONFIG names the sign-off configuration whose crossings
# count, signoff/DESIGN.toml if unset. With PLANT_FAULT_DEF set, the script writes a copy of CHECK_DEF
# with two faulty scan links to that file instead of judging it.

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/setup.tcl
source [file dirname [file normalize [info script]]]/scan_trace.tcl
read_views slow
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0

# functional clock of a pin as the timer sees it under the functional constraints
proc pin_clock {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return ""
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}]
}

# register name without escapes, bit index or the cell suffix of synthesis
proc register_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  return $name
}

# the from lists of the sign-off configuration's crossings, less those that name their own destination
proc crossing_sources {file} {
  set sources {}
  set handle [open $file]
  set entry ""
  foreach line [concat [split [read $handle] "\n"] {{[end]}}] {
    if {[regexp {^\s*\[} $line]} {
      if {$entry ne "" && ![dict exists $entry to]} {
        lappend sources {*}[dict get $entry from]
      }
      set entry [expr {[string trim $line] eq {[[crossing]]} ? [dict create from {}] : ""}]
    } elseif {$entry ne "" && [regexp {^\s*(from|to)\s*=\s*(.*)$} $line -> key value]} {
      if {![regexp {^\[.*\]\s*$} $value]} {
        error "$file: a $key list over several lines"
      }
      dict set entry $key [regexp -all -inline {[^\s",\[\]]+} $value]
    }
  }
  close $handle
  return $sources
}

set chain_end_clock(ornel_lane) clk_lane
set chain_end_clock(ornel_pf) clk_core
set toml [file dirname $flow_dir]/signoff/$design.toml
if {[info exists ::env(CHECK_CONFIG)] && $::env(CHECK_CONFIG) ne ""} {
  set toml $::env(CHECK_CONFIG)
}
set sources [concat *sync_meta [crossing_sources $toml]]
set scan_outputs [scan_output_ports]

# A clk_axil flop feeding a clk_vid flop's scan input is timed as a synchronous path between unrelated
# clocks, because the functional constraints bound only the other crossings.
set unbounded_links {{clk_axil clk_vid}}

# faulty copy for the planted test: the last scan output moved onto a synchronizer's first stage, and a
# clk_vid flop's scan input moved onto the first clk_axil flop, which lies in another chain
if {[info exists ::env(PLANT_FAULT_DEF)]} {
  set meta ""
  set axil ""
  set vid ""
  set vid_flops {}
  foreach bterm $scan_outputs {
    foreach flop [lrange [lindex [trace_chain [$bterm getNet]] 1] 1 end] {
      set clock [pin_clock "[$flop getName]/CLK"]
      if {$meta eq "" && [string match *sync_meta [register_name [$flop getName]]]} {
        set meta $flop
      }
      if {$axil eq "" && $clock eq "clk_axil"} {
        set axil $flop
        set axil_port $bterm
      }
      if {$clock eq "clk_vid"} {
        lappend vid_flops [list $bterm $flop]
      }
    }
  }
  foreach entry $vid_flops {
    if {$axil ne "" && [lindex $entry 0] ne $axil_port} {
      set vid [lindex $entry 1]
      break
    }
  }
  if {$meta eq "" || $vid eq ""} {
    error "no synchronizer stage, or no clk_axil and clk_vid flops in two chains, to plant the faults on"
  }
  set out [lindex $scan_outputs end]
  $out disconnect
  $out connect [[$meta findITerm Q] getNet]
  set scd [$vid findITerm SCD]
  $scd disconnect
  $scd connect [[$axil findITerm Q] getNet]
  puts "planted: [$out getName] on [$meta getName], [$vid getName]/SCD on [$axil getName]"
  write_def $::env(PLANT_FAULT_DEF)
  exit 0
}

# targets of the specification
set chain_limit 600
set chain_spread 0.95
set lane_channel_max 40.0
set link_factor 3.0
set wanted_top_layer(ornel_lane) Metal5
set wanted_top_layer(ornel_pf) TopMetal1

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.1f, %.1f)" [um [$box xMin]] [um [$box yMin]]]
}

# the edge of an instance's box that holds most of its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach edge {west east south north} {
    set count($edge) 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set found [$iterm getAvgXY]
    if {[lindex $found 0] == 0} {
      continue
    }
    set x [lindex $found 1]
    set y [lindex $found 2]
    set distance(west) [expr {$x - [$box xMin]}]
    set distance(east) [expr {[$box xMax] - $x}]
    set distance(south) [expr {$y - [$box yMin]}]
    set distance(north) [expr {[$box yMax] - $y}]
    set nearest west
    foreach edge {east south north} {
      if {$distance($edge) < $distance($nearest)} {
        set nearest $edge
      }
    }
    incr count($nearest)
  }
  set best west
  foreach edge {east south north} {
    if {$count($edge) > $count($best)} {
      set best $edge
    }
  }
  return $best
}

proc port_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} {
    return west
  }
  if {[$box xMax] >= [$::die xMax]} {
    return east
  }
  if {[$box yMin] <= [$::die yMin]} {
    return south
  }
  if {[$box yMax] >= [$::die yMax]} {
    return north
  }
  return inside
}

# ports of one RTL name: the port itself or its bits
proc bus_terms {name} {
  set terms {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name || [string match "$name\\\[*" $port]} {
      lappend terms $bterm
    }
  }
  return $terms
}

# instances
set macros {}
set blocks {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq "ornel_lane"} {
      lappend blocks $inst
    } else {
      lappend macros $inst
    }
    continue
  }
  if {[$master isFiller] || [string match "*fill*" $name] || [string match "*decap*" $name]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# halos as the flow sets them
if {$design eq "ornel_lane"} {
  set halo_x $macro_halo_x
  set halo_y $macro_halo_y
} else {
  set halo_x $macro_halo
  set halo_y $macro_halo
}

# The lane's final database must lie at 52.0 to 53.0% utilization. The clock trees, repair and hold
# cells come after placement, and placed over final cell area was 0.950 in two builds: 438,882 of
# 462,209 um2 at commit 2351516 (the 854.4 um outline) and 401,454 of 422,518 um2 at the release 1.0
# commit aa557d9, and 0.943 in the release 1.2 lane (377,609 of 400,251 um2). The placed window is the
# final one scaled by 0.94 to 0.96, which leaves a point of margin on that ratio and is still narrower than
# 5%, so an outline grown by 5% leaves either window.
set utilization_window(final) {0.520 0.530}
set utilization_window(place) {0.489 0.509}

# utilization over the core less macros and their halos
if {$design eq "ornel_lane"} {
  set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
  if {![info exists utilization_window($stage)]} {
    error "CHECK_STAGE is '$stage', wanted one of [lsort [array names utilization_window]]"
  }
  lassign $utilization_window($stage) utilization_min utilization_max
  set core [$block getCoreArea]
  set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach inst $macros {
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([um [$box getDX]] + 2 * $halo_x) * ([um [$box getDY]] + 2 * $halo_y)}]
  }
  set utilization [expr {$cell_area / $free_area}]
  set text [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2)" [expr {100 * $utilization}] $cell_area $free_area]
  if {$utilization > $utilization_max || $utilization < $utilization_min} {
    fail [format "%s, wanted %.1f to %.1f%% at %s" $text [expr {100 * $utilization_min}] [expr {100 * $utilization_max}] $stage]
  } else {
    pass [format "%s, within %.1f to %.1f%% at %s" $text [expr {100 * $utilization_min}] [expr {100 * $utilization_max}] $stage]
  }
}

# die area targets of release 1.2
set die_area_limit(ornel_lane) 1200000
set die_area_limit(ornel_pf) 6800000
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set text [format "die area %.0f um2 (%.2f x %.2f um)" $die_area [um [$die dx]] [um [$die dy]]]
if {$die_area > $die_area_limit($design)} {
  fail [format "%s, over the target of %.0f um2" $text $die_area_limit($design)]
} else {
  pass [format "%s, within the target of %.0f um2" $text $die_area_limit($design)]
}

# keep-outs around macros and blocks
set intruders 0
foreach inst [concat $macros $blocks] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$cell getName] at [box_text $cell_box] is inside the keep-out of [$inst getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside macro keep-outs of $halo_x x $halo_y um"
} else {
  pass "no cell inside the macro keep-outs of $halo_x x $halo_y um"
}

# memory strips of the lane: the outer strip faces the spine, the inner strip faces the outer one
if {$design eq "ornel_lane"} {
  if {[llength $macros] != 4} {
    fail "[llength $macros] memories in the lane, wanted 4"
  }
  set west_edge [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
  foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    if {[$box xMin] == $west_edge} {
      set wanted east
    } else {
      set wanted west
    }
    set text "[$inst getName] [$inst getOrient] at [box_text $box] has its pins on the $edge edge"
    if {$edge ne $wanted} {
      fail "$text, wanted $wanted"
    } else {
      pass $text
    }
  }
}

# lanes and reorder memories of the top
if {$design eq "ornel_pf"} {
  if {[llength $blocks] != 4} {
    fail "[llength $blocks] lanes in the top, wanted 4"
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set columns(west) {}
  set columns(east) {}
  foreach inst $blocks {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set side west
      set wanted_orient R0
      set wanted_edge east
    } else {
      set side east
      set wanted_orient MY
      set wanted_edge west
    }
    lappend columns($side) $inst
    set edge [pin_edge $inst]
    set text "lane [$inst getName] [$inst getOrient] at [box_text $box] faces $edge"
    if {[$inst getOrient] ne $wanted_orient || $edge ne $wanted_edge} {
      fail "$text, wanted $wanted_orient facing $wanted_edge"
    } else {
      pass $text
    }
  }
  foreach side {west east} {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $columns($side)]
    for {set index 1} {$index < [llength $stack]} {incr index} {
      set gap [um [expr {[[[lindex $stack $index] getBBox] yMin] - [[[lindex $stack [expr {$index - 1}]] getBBox] yMax]}]]
      set text [format "channel of %.1f um between the %s lanes" $gap $side]
      if {$gap > $lane_channel_max} {
        fail "$text, wanted at most $lane_channel_max um"
      } else {
        pass $text
      }
    }
  }
  if {[llength $macros] != 2} {
    fail "[llength $macros] reorder memories, wanted 2"
  }
  set lowest_lane [tcl::mathfunc::min {*}[lmap inst $blocks {[$inst getBBox] yMin}]]
  foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set text "[$inst getName] [$inst getOrient] at [box_text $box] has its pins on the $edge edge"
    if {$edge ni {north south} || [$box yMax] > $lowest_lane} {
      fail "$text, wanted a horizontal pin edge in the south band"
    } else {
      pass $text
    }
  }
}

# port sides and order along each edge
proc check_port_row {ports wanted_edge axis} {
  set last -1
  set last_name ""
  set faults 0
  foreach name $ports {
    set terms [bus_terms $name]
    if {[llength $terms] == 0} {
      fail "no port $name"
      continue
    }
    set positions {}
    foreach bterm $terms {
      set edge [port_edge $bterm]
      if {$edge ne $wanted_edge} {
        fail "port [$bterm getName] on the $edge edge, wanted $wanted_edge"
        incr faults
      }
      set box [$bterm getBBox]
      if {$axis eq "x"} {
        lappend positions [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend positions [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[tcl::mathfunc::min {*}$positions] < $last} {
      fail "port $name lies before $last_name along the $wanted_edge edge"
      incr faults
    }
    set last [tcl::mathfunc::max {*}$positions]
    set last_name $name
  }
  return $faults
}

if {$design eq "ornel_lane"} {
  set faults [check_port_row [concat $ports_south clk_lane $ports_north] east y]
  set edge_ports [expr {[llength $ports_south] + [llength $ports_north] + 1}]
} else {
  set faults [check_port_row $ports_south south x]
  incr faults [check_port_row $ports_north north x]
  set edge_ports [expr {[llength $ports_south] + [llength $ports_north]}]
}
set unlisted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[.*} [$bterm getName] {} name
  if {$name ni [concat $ports_south $ports_north clk_lane]} {
    fail "port [$bterm getName] is in no edge list"
    incr unlisted
  }
}
if {$faults + $unlisted == 0} {
  pass "$edge_ports ports on their edges in order"
}

# routing layers of the flow
set top_layer [lindex [split $signal_layers -] end]
if {$top_layer ne $wanted_top_layer($design)} {
  fail "signals route up to $top_layer, wanted $wanted_top_layer($design)"
} else {
  pass "signals route up to $top_layer"
}

# scan chains: length, balance and placement order
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
      lappend chains [list [lindex $fields 1] {} [lindex $fields 2]]
    } elseif {[string trim $line] ne ""} {
      set last [lindex $chains end]
      lset chains end 1 [concat [lindex $last 1] [list [string trim $line]]]
    }
  }
  close $handle
  return $chains
}

set chain_file $result_dir/reports/scan_chains.txt
if {![file exists $chain_file]} {
  fail "no chain report $chain_file"
} else {
  set chains [read_chains $chain_file]
  set lane_length 0
  if {$design eq "ornel_pf"} {
    set lane_chains [read_chains $::env(CHECK_LANE_CHAINS)]
    set lane_length [tcl::mathfunc::max {*}[lmap chain $lane_chains {llength [lindex $chain 1]}]]
  }
  set lengths {}
  set link_total 0.0
  set link_count 0
  set missing 0
  foreach chain $chains {
    lappend lengths [expr {[llength [lindex $chain 1]] + $lane_length}]
    set previous ""
    foreach name [lindex $chain 1] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        incr missing
        continue
      }
      set box [$inst getBBox]
      if {$previous ne ""} {
        set step [expr {abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
        set link_total [expr {$link_total + [um $step]}]
        incr link_count
      }
      set previous $box
    }
  }
  if {$missing > 0} {
    fail "$missing chain flops are not in the layout"
  }
  if {[llength $lengths] == 0} {
    fail "no chain in $chain_file"
  } else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set text "[llength $lengths] chains of $shortest to $longest flops"
    if {$longest > $chain_limit || $shortest < $chain_spread * $longest} {
      fail "$text, wanted at most $chain_limit and the shortest at least [expr {100 * $chain_spread}]% of the longest"
    } else {
      pass $text
    }
    set core [$block getCoreArea]
    set spacing [expr {sqrt([um [$core dx]] * [um [$core dy]] / max(1, $link_count))}]
    set mean_link [expr {$link_total / max(1, $link_count)}]
    set text [format "mean chain link %.1f um against a flop pitch of %.1f um" $mean_link $spacing]
    if {$mean_link > $link_factor * $spacing} {
      fail "$text, over $link_factor times, so the chains do not follow placement"
    } else {
      pass $text
    }
  }
}

if {[llength $scan_outputs] == 0} {
  fail "no scan output port"
}
set reported [dict create]
if {[file exists $chain_file]} {
  foreach chain [read_chains $chain_file] {
    dict set reported [lindex $chain 2] [list [lindex $chain 0] [lindex $chain 1]]
  }
}
set open_chains 0
set differing 0
set bad_links 0
set bad_ends 0
set unclocked 0
foreach bterm $scan_outputs {
  lassign [trace_chain [$bterm getNet]] head flops
  set port [$bterm getName]
  if {[string match {scan_in\[*} $head]} {
    set previous_clock ""
  } elseif {[string match {*/scan_out\[*} $head]} {
    set previous_clock [pin_clock "[lindex [split $head /] 0]/clk_lane"]
  } else {
    fail "the chain to $port starts at $head"
    incr open_chains
    continue
  }
  set names [lmap flop $flops {$flop getName}]
  if {![dict exists $reported $port] || [dict get $reported $port] ne [list $head $names]} {
    incr differing
    if {$differing <= 3} {
      set expected [expr {[dict exists $reported $port] ? [dict get $reported $port] : {}}]
      set index 0
      while {[lindex $names $index] eq [lindex $expected 1 $index] && $index < [llength $names]} {
        incr index
      }
      puts "     the chain to $port from $head differs from its report at flop $index:\
        [lindex $names $index] against [lindex $expected 1 $index] (report from [lindex $expected 0])"
    }
  }
  if {[llength $flops] == 0} {
    fail "the chain to $port holds no flop"
    continue
  }

  set previous $head
  foreach flop $flops {
    set clock [pin_clock "[$flop getName]/CLK"]
    if {$clock eq ""} {
      incr unclocked
      puts "     [$flop getName] has no single functional clock"
    } elseif {[list $previous_clock $clock] in $unbounded_links} {
      incr bad_links
      if {$bad_links <= 5} {
        puts "     $previous ($previous_clock) feeds [$flop getName] ($clock) in the chain to $port"
      }
    }
    set previous [$flop getName]
    set previous_clock $clock
  }

  set last [lindex $flops end]
  set register [register_name [$last getName]]
  set matched ""
  foreach source $sources {
    if {[string match $source $register] || [string match $source.* $register]} {
      set matched ", a match of $source"
      break
    }
  }
  if {$matched ne "" || $previous_clock ne $chain_end_clock($design)} {
    incr bad_ends
    puts "     the chain to $port ends on [$last getName] ($previous_clock$matched)"
  }
}
set chain_count [llength $scan_outputs]
if {$differing > 0} {
  fail "$differing of $chain_count stitched chains differ from $chain_file"
} else {
  pass "$chain_count stitched chains agree with their report"
}
if {$unclocked > 0} {
  fail "$unclocked chain flops without a single functional clock"
}
set link_text [join [lmap pair $unbounded_links {join $pair " to "}] ", "]
if {$bad_links > 0} {
  fail "$bad_links scan links from $link_text, which the functional constraints leave unbounded"
} else {
  pass "no scan link from $link_text"
}
if {$bad_ends > 0} {
  fail "$bad_ends chains end on a synchronizer's first stage, a crossing source or a flop off $chain_end_clock($design)"
} else {
  pass "every chain ends on a $chain_end_clock($design) flop that is no synchronizer stage or crossing source"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
