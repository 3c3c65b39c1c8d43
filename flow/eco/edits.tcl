# Netlist edits and placement of a functional ECO on a routed database. Every object is found by name
# or by query, and a new cell goes into free sites, which are the sites that hold filler alone.

set eco_block [ord::get_db_block]
set eco_new_cells {}
set eco_touched_nets [dict create]
set eco_removed_fill 0

# registers by their RTL name, without the suffix that synthesis appends
set eco_registers [dict create]
foreach inst [$eco_block getInsts] {
  if {[regexp {^sg13g2_(s?dfrb|sdfbb|dl)} [[$inst getMaster] getName]]} {
    dict set eco_registers [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "no register $name"
  }
  return [dict get $::eco_registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc register_net {name {pin Q}} {
  return [pin_net [register $name] $pin]
}

# the net behind an input port's buffers and delay cells, which the logic reads; antenna diodes aside
proc input_port_net {port} {
  set net [[$::eco_block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set net [pin_net $inst X]
  }
  return $net
}

# the net ahead of an output port's buffers, which the logic drives
proc output_port_net {port} {
  set net [[$::eco_block findBTerm $port] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} break
    set net [pin_net $inst A]
  }
  return $net
}

proc touch {net} {
  dict set ::eco_touched_nets [$net getName] $net
}

proc net_named {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $name]
  }
  return $net
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A new cell. Pins map to nets, or to names of nets that the ECO creates.
proc eco_cell {master name pins} {
  set cell [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name"
  }
  dict for {pin net} $pins {
    if {![string match *_p_odb__dbNet $net]} {
      if {[$::eco_block findInst $net] ne "NULL"} {
        error "net $net would share its name with a cell, which parasitics files cannot tell apart"
      }
      set net [net_named $net]
    }
    [$cell findITerm $pin] connect $net
    touch $net
  }
  lappend ::eco_new_cells $cell
  return $cell
}

# moves one pin of an existing cell to another net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Free runs of sites, one list a row: {x_min x_max} of abutting filler cells, with the fillers.
proc find_free_sites {} {
  set ::eco_rows [dict create]
  foreach row [$::eco_block getRows] {
    lassign [$row getOrigin] x y
    dict set ::eco_rows $y [list [$row getOrient] [[$row getSite] getWidth] $x]
  }
  set spans [dict create]
  foreach inst [$::eco_block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set ::eco_free [dict create]
  dict for {y list} $spans {
    set runs {}
    set run {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x0 x1 inst
      if {$run ne {} && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $inst]]
      } else {
        if {$run ne {}} {
          lappend runs $run
        }
        set run [list $x0 $x1 [list $inst]]
      }
    }
    lappend runs $run
    dict set ::eco_free $y $runs
  }
}

# Places a new cell in the free run nearest to a point, with the row's orientation, and removes the
# fillers under it. The rest of the run stays free.
proc place_near {cell point {row_window 40}} {
  lassign $point target_x target_y
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set best {}
  dict for {y runs} $::eco_free {
    if {abs($y + $height / 2 - $target_y) > $row_window * $height} continue
    lassign [dict get $::eco_rows $y] orient site_width origin_x
    set index 0
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($x0, min($x1 - $width, $x))}]
        set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
        if {$x < $x0} {
          incr x $site_width
        }
        if {$x + $width <= $x1} {
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    error "no free sites for [$cell getName] near $point"
  }
  lassign $best cost y index x orient
  set runs [dict get $::eco_free $y]
  lassign [lindex $runs $index] x0 x1 fillers
  set left {}
  set right {}
  foreach filler $fillers {
    set box [$filler getBBox]
    if {[$box xMax] <= $x} {
      lappend left $filler
    } elseif {[$box xMin] >= $x + $width} {
      lappend right $filler
    } else {
      odb::dbInst_destroy $filler
      incr ::eco_removed_fill
    }
  }
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $left]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1 $right]
  }
  dict set ::eco_free $y [lreplace $runs $index $index {*}$pieces]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cost
}

# The net of a pin on registers that match a pattern, nearest to a point, that can take more sinks
# within the fanout limit. Used for clock leaves, scan enables and resets.
proc nearest_spare_net {pattern pin point {limit 8}} {
  lassign $point target_x target_y
  set best {}
  dict for {name inst} $::eco_registers {
    if {![string match $pattern $name] || [$inst findITerm $pin] eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [sink_count $net] >= $limit} continue
    lassign [center $inst] x y
    set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best eq {}} {
    error "no $pin net of $pattern with room for one more sink"
  }
  return [lindex $best 1]
}

# A leaf buffer on the branch of the leaf that clocks the nearest register of a domain, beside that
# leaf's buffer and of the same cell. Used where no leaf near the new registers has room for them
# within the fanout limit.
proc add_clock_leaf {pattern point {limit 8}} {
  lassign $point target_x target_y
  set best {}
  dict for {name inst} $::eco_registers {
    if {![string match $pattern $name]} continue
    set leaf [pin_net $inst CLK]
    set buffer [[$leaf getFirstOutput] getInst]
    if {[sink_count [pin_net $buffer A]] >= $limit} continue
    lassign [center $inst] x y
    set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $leaf $buffer]
    }
  }
  if {$best eq {}} {
    error "no clock branch of $pattern with room for one more leaf"
  }
  lassign $best cost leaf buffer
  set name [regsub {^clknet_leaf_\d+} [$leaf getName] clknet_leaf_eco]
  set cell [eco_cell [[$buffer getMaster] getName] [regsub {^clknet} $name clkbuf] [list A [pin_net $buffer A] X $name]]
  [net_named $name] setSigType CLOCK
  place_near $cell [center $buffer]
  puts "ECO: leaf [$cell getName] beside [$buffer getName]"
  return [net_named $name]
}

# Scan chains as the flow wrote them: chain head lines and register names in shift order.
proc read_scan_chains {file} {
  set ::eco_chains {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "chain *" $line]} {
      lappend ::eco_chains [list $line {}]
    } elseif {[string trim $line] ne ""} {
      set chain [lindex $::eco_chains end]
      lset chain 1 [concat [lindex $chain 1] [list [string trim $line]]]
      lset ::eco_chains end $chain
    }
  }
  close $channel
}

proc write_scan_chains {file} {
  set channel [open $file w]
  foreach chain $::eco_chains {
    lassign $chain head names
    puts $channel [regsub {\d+$} $head [llength $names]]
    foreach name $names {
      puts $channel "  $name"
    }
  }
  close $channel
}

# Stitches new scan registers, in the order given, ahead of the register of the same clock domain
# nearest to them whose chain predecessor is in that domain too.
proc stitch_into_chain {registers domain_pattern} {
  set point [mean_center $registers]
  lassign $point target_x target_y
  set best {}
  set chain_index 0
  foreach chain $::eco_chains {
    set names [lindex $chain 1]
    for {set index 1} {$index < [llength $names]} {incr index} {
      set name [lindex $names $index]
      set base [string map {\\ {}} [regsub {\$.*$} $name {}]]
      set before [string map {\\ {}} [regsub {\$.*$} [lindex $names [expr {$index - 1}]] {}]]
      if {![string match $domain_pattern $base] || ![string match $domain_pattern $before]} continue
      set inst [$::eco_block findInst $name]
      lassign [center $inst] x y
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $chain_index $index $inst]
      }
    }
    incr chain_index
  }
  if {$best eq {}} {
    error "no chain link in $domain_pattern"
  }
  lassign $best cost chain_index index next
  set scan_in [pin_net $next SCD]
  foreach register $registers {
    move_pin $register SCD $scan_in
    set scan_in [pin_net $register Q]
  }
  move_pin $next SCD $scan_in
  set chain [lindex $::eco_chains $chain_index]
  set names [lindex $chain 1]
  set new_names [lmap register $registers {$register getName}]
  lset chain 1 [linsert $names $index {*}$new_names]
  lset ::eco_chains $chain_index $chain
  puts "ECO: [llength $registers] registers into chain [expr {$chain_index + 1}] ahead of [$next getName]"
}
