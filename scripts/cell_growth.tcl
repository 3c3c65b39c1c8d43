# openroad -no_init -exit scripts/cell_growth.tcl, with DEF_FILE, NETLIST, REPORT_FILE and optional BLOCK_LEFS set
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib kit.tcl]

foreach variable {DEF_FILE NETLIST REPORT_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "cell growth: $variable is not set"
  }
}
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach file [concat $::env(DEF_FILE) $::env(NETLIST) $block_lefs] {
  if {![file readable $file]} {
    error "cell growth: cannot read $file"
  }
}

read_kit_lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set level [$block getName]

# DEF escapes the brackets of flattened names, and the netlist writes them as escaped identifiers
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc grouped {number} {
  set text [expr {abs($number)}]
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return [expr {$number < 0 ? "-$text" : $text}]
}

# synthesized instances
set netlist [open $::env(NETLIST)]
set synth_master [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$} $line -> master name]} {
    dict set synth_master [plain_name $name] $master
  }
}
close $netlist
if {[dict size $synth_master] == 0} {
  error "cell growth: no instances found in $::env(NETLIST)"
}

set synth_cells 0
set synth_blocks 0
dict for {name master} $synth_master {
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    error "cell growth: $master of $name in the netlist is in none of the LEF files"
  }
  if {[$db_master isBlock]} {
    incr synth_blocks
  } else {
    incr synth_cells
  }
}

# causes of added cells, by the names that the flow and its repair steps give them
set causes {
  clock   "clock tree cells"
  repair  "timing repair buffers"
  rebuilt "timing repair, rebuilt logic"
  port    "port buffers"
  memory  "memory pin buffers"
  hold    "hold buffers"
  antenna "antenna diodes"
  tie     "tie cells"
  phase   "phase delay cells"
  other   "other added cells"
}
set name_patterns {
  clock   {^clkbuf_ ^clkload[0-9]+$}
  repair  {^(rebuffer|split|wire|fanout|load_slew|max_length|max_cap)[0-9]+$}
  rebuilt {^(remap|clone)[0-9]+$}
  port    {^(input|output)[0-9]+$ _port_buffer[0-9]*$}
  memory  {^memory_pin_buffer[0-9]*$}
  hold    {^hold[0-9]+$ ^link_hold_[0-9]+$}
  antenna {^block_pin_diode_[0-9]+$ ^ANTENNA_[0-9]+$}
  phase   {^top_phase_delay_[0-9]+$ ^lane[0-9]+_phase_delay[0-9]*$}
}

# Tie cells are split off for each load and named after it, so they are known by their master.
proc added_cause {name master} {
  dict for {cause patterns} $::name_patterns {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $cause
      }
    }
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  return other
}

proc name_group {name} {
  if {[regexp {_port_buffer[0-9]*$} $name]} {
    return "*_port_buffer"
  }
  regsub {_?[0-9]+$} $name {} group
  return $group
}

proc cell_kind {master} {
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return "buffers and inverters"
  }
  if {[string match sg13g2_tie* $master]} {
    return "tie cells"
  }
  if {[regexp {^sg13g2_s?df} $master]} {
    return "flops"
  }
  return "logic gates"
}

proc drive {master} {
  return [expr {[regexp {_([0-9]+)$} $master -> strength] ? $strength : 0}]
}

proc base {master} {
  regsub {_[0-9]+$} $master {} base
  return $base
}

# final cells as sign-off counts them: memories, hardened blocks and fill aside
set final_cells 0
set final_blocks 0
set final_fill 0
set final_names [dict create]
set added [dict create]
set cause_of [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr final_blocks
    continue
  }
  if {[$master isFiller]} {
    incr final_fill
    continue
  }
  incr final_cells
  set name [plain_name [$inst getName]]
  set master_name [$master getName]
  dict set final_names $name 1
  if {![dict exists $synth_master $name]} {
    set cause [added_cause $name $master_name]
    dict set cause_of $inst $cause
    dict lappend added $cause [list $name $master_name $inst]
    continue
  }
  set old [dict get $synth_master $name]
  if {$old eq $master_name} {
    dict lappend kept unchanged $master_name
  } elseif {[regexp {^sg13g2_df} $old] && [base $master_name] eq "sg13g2_s[string range [base $old] 7 end]"} {
    dict lappend kept [expr {[drive $old] == [drive $master_name] ? "scan" : "scan_resized"}] "$old>$master_name"
  } elseif {[base $old] eq [base $master_name]} {
    dict lappend kept [expr {[drive $master_name] > [drive $old] ? "up" : "down"}] "$old>$master_name"
  } else {
    dict lappend kept changed "$old>$master_name"
  }
}

set removed {}
dict for {name master} $synth_master {
  if {[[$db findMaster $master] isBlock] || [dict exists $final_names $name]} continue
  lappend removed $master
}

set added_total 0
dict for {cause cells} $added {
  incr added_total [llength $cells]
}
if {$synth_cells - [llength $removed] + $added_total != $final_cells} {
  error "cell growth: $synth_cells synthesized less [llength $removed] removed plus $added_total added is not $final_cells"
}

set report [open $::env(REPORT_FILE) w]
proc say {{text ""}} {
  puts $::report [string trimright $text]
}

proc finish {} {
  close $::report
  puts "cell growth of $::level written to $::env(REPORT_FILE)"
  exit
}

# cell types of a list, most frequent first, wrapped under the types column
proc type_list {masters indent} {
  set counts [dict create]
  foreach master $masters {
    dict incr counts $master
  }
  set lines {}
  set line ""
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] {
    set entry "$master [grouped $count]"
    if {$line ne "" && [string length "$line, $entry"] > 70} {
      lappend lines "$line,"
      set line $entry
    } else {
      set line [expr {$line eq "" ? $entry : "$line, $entry"}]
    }
  }
  lappend lines $line
  return [join $lines "\n[string repeat " " $indent]"]
}

proc area_of {masters} {
  set area 0.0
  foreach master $masters {
    set area [expr {$area + [master_area [$::db findMaster $master]]}]
  }
  return $area
}

proc cause_row {label masters {types 1}} {
  say [format "%-32s %7s %9s   %s" $label [grouped [llength $masters]] [grouped [expr {round([area_of $masters])}]] \
    [expr {$types ? [type_list $masters 53] : ""}]]
}

say "cell growth of $level"
say "synthesized netlist  $::env(NETLIST)"
say "final database       $::env(DEF_FILE)"
say
say [format "%-32s %7s   %s" "synthesized cells" [grouped $synth_cells] "($synth_blocks memories and hardened blocks aside)"]
say [format "%-32s %7s   %s" "final cells" [grouped $final_cells] \
  "($final_blocks memories and hardened blocks, [grouped $final_fill] fill and decap cells aside)"]
set growth [expr {$final_cells - $synth_cells}]
say [format "%-32s %7s   (%+.1f%%)" growth [expr {$growth >= 0 ? "+" : ""}][grouped $growth] [expr {100.0 * $growth / $synth_cells}]]

# added cells by cause
say
say [format "%-32s %7s %9s   %s" "added cells by cause" cells area_um2 "cell types"]
set all_added {}
foreach {cause label} $causes {
  set cells [expr {[dict exists $added $cause] ? [dict get $added $cause] : {}}]
  set masters [lmap cell $cells {lindex $cell 1}]
  lappend all_added {*}$masters
  cause_row $label $masters
  set groups [dict create]
  foreach cell $cells {
    dict lappend groups [name_group [lindex $cell 0]] [lindex $cell 1]
  }
  if {$cause in {repair rebuilt port hold antenna phase} && [dict size $groups] > 1} {
    foreach group [lsort [dict keys $groups]] {
      cause_row "  named $group" [dict get $groups $group]
    }
  }
  if {$cause eq "other"} {
    foreach cell [lrange [lsort -index 0 $cells] 0 9] {
      say "    for example [lindex $cell 0] ([lindex $cell 1])"
    }
  }
}
cause_row "all added cells" $all_added 0

# tie cells by the pins they drive, bit indices aside
if {[dict exists $added tie]} {
  set tie_pins {}
  foreach cell [dict get $added tie] {
    foreach iterm [[lindex $cell 2] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend tie_pins "[[[$load getInst] getMaster] getName]/[regsub {\[[0-9]+\]$} [[$load getMTerm] getName] {}]"
        }
      }
    }
  }
  say [format "%-32s %7s %9s   %s" "  pins that tie cells drive" [grouped [llength $tie_pins]] "" [type_list $tie_pins 53]]
}

# synthesized cells that are gone
say
say [format "%-32s %7s %9s   %s" "removed cells" cells area_um2 "cell types"]
set kinds [dict create]
foreach master $removed {
  dict lappend kinds [cell_kind $master] $master
}
foreach kind {"buffers and inverters" "tie cells" "logic gates" "flops"} {
  cause_row $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
}
cause_row "all removed cells" $removed 0

# synthesized cells under their own name
say
say [format "%-32s %7s   %s" "cells that kept their name" cells "changes of cell type"]
set kept_labels {
  unchanged    "same cell type"
  scan         "scan twin, same drive"
  scan_resized "scan twin, other drive"
  up           "resized up"
  down         "resized down"
  changed      "other cell type"
}
foreach {key label} $kept_labels {
  set changes [expr {[dict exists $kept $key] ? [dict get $kept $key] : {}}]
  set types [expr {$key eq "unchanged" ? "" : [type_list $changes 43]}]
  say [format "%-32s %7s   %s" $label [grouped [llength $changes]] $types]
}

# The rest looks at nets and placement: the nets that drew the most repair buffers, on a level that holds
# hardened blocks besides its memories or when NET_ROWS asks for them, and where the level's own units
# sit against the blocks' pins.
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $sram_master} {
    lappend lanes $inst
  }
}
if {[info exists ::env(NET_ROWS)] && $::env(NET_ROWS) ne ""} {
  set net_rows $::env(NET_ROWS)
} else {
  set net_rows [expr {[llength $lanes] > 0 ? 15 : 0}]
}
if {$net_rows == 0} {
  finish
}

proc lane_label {inst} {
  return [expr {[regexp {([0-9]+)} [$inst getName] -> index] ? "lane $index" : [plain_name [$inst getName]]}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc by_count {counts} {
  return [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]]
}

proc span {values} {
  set values [lsort -real $values]
  return [format "%.0f..%.0f" [lindex $values 0] [lindex $values end]]
}

# unit of every synthesized cell
# Registers and instantiated cells carry their unit in their name, and those of the level's own module
# count as (level). A cell that synthesis numbered takes the unit that most of its nets name, and failing
# that the unit of most cells beside it.
proc name_unit {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return [expr {[regexp {^_[0-9]+_$} $name] ? "" : "(level)"}]
}

proc majority {votes} {
  return [lindex [by_count $votes] 0]
}

set unit_of [dict create]
set named_unit [dict create]
set numbered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [dict exists $cause_of $inst]} continue
  set unit [name_unit [plain_name [$inst getName]]]
  if {$unit eq ""} {
    lappend numbered $inst
  } else {
    dict set unit_of $inst $unit
    dict set named_unit $inst 1
  }
}
set known_units [lsort -unique [dict values $unit_of]]

set waiting {}
foreach inst $numbered {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set unit [name_unit [plain_name [$net getName]]]
    if {$unit ne "(level)" && $unit in $known_units} {
      dict incr votes $unit
    }
  }
  set unit [majority $votes]
  if {$unit eq ""} {
    lappend waiting $inst
  } else {
    dict set unit_of $inst $unit
  }
}

# nets of more than 12 pins stay out of the neighbour vote, because they join many units
for {set round 0} {$round < 30 && [llength $waiting] > 0} {incr round} {
  set still {}
  set settled {}
  foreach inst $waiting {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    set unit [majority $votes]
    if {$unit eq ""} {
      lappend still $inst
    } else {
      lappend settled $inst $unit
    }
  }
  if {[llength $settled] == 0} break
  foreach {inst unit} $settled {
    dict set unit_of $inst $unit
  }
  set waiting $still
}
foreach inst $waiting {
  dict set unit_of $inst "(unassigned)"
}

# logical nets
# Buffers that the flow added are looked through, so that each driver of the synthesized netlist, block
# pin or input port is seen with the loads it served before repair.
set through [dict create]
dict for {inst cause} $cause_of {
  if {$cause ni {repair port memory hold phase}} continue
  if {[llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] == 1} {
    dict set through $inst $cause
  }
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {![$rect isVia]} {
        incr length [expr {max([$rect getDX], [$rect getDY])}]
      }
    }
  }
  return $length
}

# follows a net through added buffers, into the caller's lists of buffers, end loads and nets
proc walk {net buffers_name loads_name nets_name} {
  upvar $buffers_name buffers $loads_name loads $nets_name nets
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::through $inst]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet] buffers loads nets
        }
      }
    } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
}

proc is_port {term} {
  return [string match *dbBTerm* $term]
}

proc is_lane_pin {term} {
  return [expr {![is_port $term] && [dict exists $::lane_index [$term getInst]]}]
}

proc term_place {term} {
  return [center [$term getBBox]]
}

# lane, unit, added cell or port that a pin belongs to
proc term_owner {term} {
  if {[is_port $term]} {
    return port
  }
  set inst [$term getInst]
  if {[dict exists $::lane_index $inst]} {
    return [dict get $::lane_index $inst]
  }
  if {[dict exists $::unit_of $inst]} {
    return [dict get $::unit_of $inst]
  }
  if {[dict exists $::cause_of $inst]} {
    return "added [dict get $::cause_of $inst]"
  }
  return [name_unit [plain_name [$inst getName]]]
}

proc driver_label {term} {
  if {[is_port $term]} {
    return "port [$term getName]"
  }
  set owner [term_owner $term]
  if {[is_lane_pin $term]} {
    return "$owner [regsub {\[[0-9]+\]$} [[$term getMTerm] getName] {}]"
  }
  return "$owner [string map {sg13g2_ {}} [[[$term getInst] getMaster] getName]]"
}

set lane_index [dict create]
foreach lane $lanes {
  dict set lane_index $lane [lane_label $lane]
}

set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $through $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend drivers $iterm
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend drivers $bterm
  }
}

# one entry a driver: repair buffers, net name, driver, other added buffers, end loads, nets
set chains {}
foreach driver $drivers {
  set net [$driver getNet]
  set buffers {}
  set loads {}
  set nets {}
  walk $net buffers loads nets
  set repair_count [llength [lmap buffer $buffers {expr {[dict get $through $buffer] eq "repair" ? 1 : [continue]}}]]
  lappend chains [list $repair_count [plain_name [$net getName]] $driver [expr {[llength $buffers] - $repair_count}] $loads $nets]
}
set repair_seen 0
foreach chain $chains {
  incr repair_seen [lindex $chain 0]
}
set repair_total [expr {[dict exists $added repair] ? [llength [dict get $added repair]] : 0}]

set die_middle [center [$block getDieArea]]

# Span, wire, owners and the likely reason for one net's buffers. 16 loads is twice the kit's fanout
# limit, and 400 um is more than the spine is wide.
set fanout_limit 16
set far_limit [ord::microns_to_dbu 400]

# load pin names with their counts, most frequent first
proc load_pins {loads} {
  set pins [dict create]
  foreach load $loads {
    dict incr pins [expr {[is_port $load] ? "port" : [[$load getMTerm] getName]}]
  }
  return [by_count $pins]
}

proc chain_figures {chain} {
  lassign $chain repair_count net driver other_count loads nets
  set terms [concat [list $driver] $loads]
  set xs [lmap term $terms {lindex [term_place $term] 0}]
  set ys [lmap term $terms {lindex [term_place $term] 1}]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set routed 0
  foreach segment $nets {
    incr routed [routed_length $segment]
  }

  set load_owners [dict create]
  foreach load $loads {
    dict incr load_owners [term_owner $load]
  }
  set lane_places {}
  set cell_places {}
  set sides {}
  set rows {}
  foreach term $terms {
    if {[is_port $term]} continue
    if {[is_lane_pin $term]} {
      lappend lane_places [term_place $term]
      lassign [center [[$term getInst] getBBox]] x y
      lappend sides [expr {$x < [lindex $::die_middle 0] ? "west" : "east"}]
      lappend rows [expr {$y < [lindex $::die_middle 1] ? "south" : "north"}]
    } else {
      lappend cell_places [term_place $term]
    }
  }
  set far 0
  foreach lane_place $lane_places {
    foreach cell_place $cell_places {
      set far [expr {max($far, [distance $lane_place $cell_place])}]
    }
  }

  set reasons {}
  if {[llength [lsort -unique $sides]] > 1} {
    lappend reasons "lanes on both sides of the spine"
  } elseif {[llength [lsort -unique $rows]] > 1} {
    lappend reasons "north and south lanes"
  }
  if {[llength $loads] > $::fanout_limit} {
    lappend reasons "fanout [llength $loads], [lrange [load_pins $loads] 0 1] pins"
  }
  if {$far > $::far_limit} {
    lappend reasons "cells [format %.0f [microns $far]] um from lane pins"
  }
  if {[llength $reasons] == 0} {
    lappend reasons [expr {$hpwl > $::far_limit ? "long net" : "setup, short net"}]
  }
  return [list $hpwl $routed $load_owners [join $reasons {; }]]
}

proc owner_list {owners} {
  set entries [lmap {owner count} [by_count $owners] {expr {$count > 1 ? "$owner $count" : $owner}}]
  if {[llength $entries] > 4} {
    set entries [lreplace $entries 3 end "[expr {[llength $entries] - 3}] more"]
  }
  return [join $entries {, }]
}

proc net_table {title chains rows} {
  say
  say $title
  say [format "%-3s %-32s %6s %5s %5s %7s %7s  %-28s %-44s %s" "" net repair other loads hpwl_um wire_um driver loads why]
  set rank 0
  set held 0
  foreach chain [lrange [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $chains]] 0 [expr {$rows - 1}]] {
    lassign $chain repair_count net driver other_count loads
    if {$repair_count == 0} break
    incr rank
    incr held $repair_count
    lassign [chain_figures $chain] hpwl routed load_owners reason
    set net_label [expr {[string length $net] > 32 ? "..[string range $net end-29 end]" : $net}]
    say [format "%-3s %-32s %6d %5d %5d %7.0f %7.0f  %-28s %-44s %s" $rank $net_label $repair_count $other_count \
      [llength $loads] [microns $hpwl] [microns $routed] [driver_label $driver] [owner_list $load_owners] $reason]
  }
  return $held
}

# nets by kind
proc chain_kind {chain} {
  lassign $chain repair_count net driver other_count loads
  if {[llength $loads] > $::fanout_limit} {
    set pin [lindex [load_pins $loads] 0]
    return "more than $::fanout_limit loads, [expr {$pin in {SCE RESET_B} ? "mostly $pin" : "other pins"}]"
  }
  foreach term [concat [list $driver] $loads] {
    if {[is_lane_pin $term]} {
      return "lane pins, $::fanout_limit loads or fewer"
    }
  }
  foreach term [concat [list $driver] $loads] {
    if {[is_port $term]} {
      return "ports, $::fanout_limit loads or fewer"
    }
  }
  return "own cells only, $::fanout_limit loads or fewer"
}

set kinds [dict create]
set lane_chains {}
foreach chain $chains {
  set kind [chain_kind $chain]
  if {[string match "lane pins*" $kind]} {
    lappend lane_chains $chain
  }
  if {[lindex $chain 0] > 0} {
    dict lappend kinds $kind $chain
  }
}
say
say "repair buffers by the nets they serve"
say "[grouped $repair_seen] of the [grouped $repair_total] repair buffers lie on nets of the synthesized netlist,\
  each followed from its driver through the buffers that the flow added"
say [format "%-44s %6s %7s %9s %11s" "nets with repair buffers" nets buffers "per net" "median hpwl"]
foreach kind [list "more than $fanout_limit loads, mostly SCE" "more than $fanout_limit loads, mostly RESET_B" \
    "more than $fanout_limit loads, other pins" "lane pins, $fanout_limit loads or fewer" \
    "ports, $fanout_limit loads or fewer" "own cells only, $fanout_limit loads or fewer"] {
  set members [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
  set buffers 0
  foreach chain $members {
    incr buffers [lindex $chain 0]
  }
  set hpwls [lsort -real [lmap chain $members {microns [lindex [chain_figures $chain] 0]}]]
  say [format "%-44s %6s %7s %9s %11s" $kind [grouped [llength $members]] [grouped $buffers] \
    [expr {[llength $members] > 0 ? [format %.1f [expr {double($buffers) / [llength $members]}]] : "-"}] \
    [expr {[llength $members] > 0 ? [format %.0f [percentile $hpwls 0.5]] : "-"}]]
}

set held [net_table "nets that drew the most repair buffers" $chains $net_rows]
say "these $net_rows nets hold [grouped $held] of the [grouped $repair_seen] repair buffers"
if {[llength $lane_chains] > 0} {
  set held [net_table "nets at lane pins, $fanout_limit loads or fewer, that drew the most repair buffers" $lane_chains $net_rows]
  say "these $net_rows nets hold [grouped $held] repair buffers"
}

if {[llength $lanes] == 0} {
  finish
}

# hardened blocks and their pins, by bus name up to the first underscore
set ordered_lanes [lsort -command {apply {{a b} {string compare [lane_label $a] [lane_label $b]}}} $lanes]
say
say "hardened blocks (um)"
say [format "%-8s %-6s %-26s %-10s %5s" block orient box "pin edge" pins]
set pin_groups [dict create]
foreach lane $ordered_lanes {
  set box [$lane getBBox]
  set xs {}
  foreach iterm [$lane getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    lassign [term_place $iterm] x y
    lappend xs [microns $x]
    regexp {^([^_\[]+)} [[$iterm getMTerm] getName] -> group
    dict lappend pin_groups $group [lane_label $lane] [microns $y]
  }
  say [format "%-8s %-6s %-26s %-10s %5d" [lane_label $lane] [$lane getOrient] \
    "[span [list [microns [$box xMin]] [microns [$box xMax]]]] x [span [list [microns [$box yMin]] [microns [$box yMax]]]]" \
    [span $xs] [llength $xs]]
}
set diode_nets [dict create into 0 out 0 neither 0]
foreach cell [expr {[dict exists $added antenna] ? [dict get $added antenna] : {}}] {
  set side neither
  foreach pin [[lindex $cell 2] getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
    foreach iterm [[$pin getNet] getITerms] {
      if {[dict exists $lane_index [$iterm getInst]]} {
        set side [expr {[$iterm isInputSignal] ? "into" : "out"}]
      }
    }
  }
  dict incr diode_nets $side
}
say "antenna diodes on nets into block inputs [grouped [dict get $diode_nets into]], from block outputs\
  [grouped [dict get $diode_nets out]], elsewhere [grouped [dict get $diode_nets neither]]"
say
say "lane pins by group: y span (um)"
say [format "%-8s %5s  %s" group pins [join [lmap lane $ordered_lanes {format %-12s [lane_label $lane]}] " "]]
foreach group [lsort [dict keys $pin_groups]] {
  set places [dict get $pin_groups $group]
  set row {}
  foreach lane $ordered_lanes {
    set ys [lmap {label y} $places {expr {$label eq [lane_label $lane] ? $y : [continue]}}]
    lappend row [format %-12s [expr {[llength $ys] > 0 ? [span $ys] : "-"}]]
  }
  say [format "%-8s %5d  %s" $group [expr {[llength $places] / 2 / [llength $ordered_lanes]}] [join $row " "]]
}

# lane nets by the pin group they reach
set group_nets [dict create]
foreach chain $lane_chains {
  lassign $chain repair_count net driver other_count loads
  set groups {}
  foreach term [concat [list $driver] $loads] {
    if {[is_lane_pin $term] && [regexp {^([^_\[]+)} [[$term getMTerm] getName] -> group]} {
      lappend groups $group
    }
  }
  dict lappend group_nets [join [lsort -unique $groups] +] $chain
}
say
say "nets at lane pins, $fanout_limit loads or fewer, by the lane pin group they reach"
say [format "%-12s %6s %8s %7s %11s %11s" group nets repaired buffers "median hpwl" "median wire"]
foreach group [lsort [dict keys $group_nets]] {
  set members [dict get $group_nets $group]
  set buffers 0
  set repaired 0
  set hpwls {}
  set wires {}
  foreach chain $members {
    incr buffers [lindex $chain 0]
    if {[lindex $chain 0] > 0} {
      incr repaired
    }
    lassign [chain_figures $chain] hpwl routed
    lappend hpwls [microns $hpwl]
    lappend wires [microns $routed]
  }
  say [format "%-12s %6d %8d %7d %11.0f %11.0f" $group [llength $members] $repaired $buffers \
    [percentile [lsort -real $hpwls] 0.5] [percentile [lsort -real $wires] 0.5]]
}

# where the own units sit
set unit_cells [dict create]
dict for {inst unit} $unit_of {
  dict lappend unit_cells $unit $inst
}
say
say "placement of the level's own units: synthesized cells, median place, middle 80% and whole box (um)"
say [format "%-24s %6s %6s %-11s %-24s %-24s" unit cells named median "middle 80%" "whole box"]
foreach unit [lsort [dict keys $unit_cells]] {
  set insts [dict get $unit_cells $unit]
  set xs [lsort -real [lmap inst $insts {microns [lindex [center [$inst getBBox]] 0]}]]
  set ys [lsort -real [lmap inst $insts {microns [lindex [center [$inst getBBox]] 1]}]]
  set named [llength [lmap inst $insts {expr {[dict exists $named_unit $inst] ? 1 : [continue]}}]]
  say [format "%-24s %6d %6d %-11s %-24s %-24s" $unit [llength $insts] $named \
    [format "%.0f,%.0f" [percentile $xs 0.5] [percentile $ys 0.5]] \
    [format "%.0f..%.0f x %.0f..%.0f" [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]] \
    "[span $xs] x [span $ys]"]
}
say "named: cells that carry the unit in their own name; the others take it from their nets' names or neighbours"

# units against the lane pins they serve
set links [dict create]
foreach chain $lane_chains {
  lassign $chain repair_count net driver other_count loads
  set pairs {}
  if {[is_lane_pin $driver]} {
    foreach load $loads {
      if {![is_port $load] && [dict exists $unit_of [$load getInst]]} {
        lappend pairs [dict get $unit_of [$load getInst]] [term_owner $driver] from $load $driver
      }
    }
  } elseif {![is_port $driver] && [dict exists $unit_of [$driver getInst]]} {
    foreach load $loads {
      if {[is_lane_pin $load]} {
        lappend pairs [dict get $unit_of [$driver getInst]] [term_owner $load] to $driver $load
      }
    }
  }
  set counted {}
  foreach {unit lane direction unit_term lane_term} $pairs {
    dict lappend links $unit,$lane $direction [distance [term_place $unit_term] [term_place $lane_term]]
    if {"$unit,$lane" ni $counted} {
      lappend counted $unit,$lane
      dict lappend links $unit,$lane ${direction}_net $repair_count
    }
  }
}

proc median_of {values} {
  return [expr {[llength $values] > 0 ? [format %.0f [microns [percentile [lsort -integer $values] 0.5]]] : "-"}]
}

say
say "own units against the lane pins they serve, on nets of $fanout_limit loads or fewer"
say [format "%-24s %-7s %7s %7s %7s %7s %7s" unit lane "to" median "from" median repair]
foreach key [lsort -dictionary [dict keys $links]] {
  lassign [split $key ,] unit lane
  set entries [dict create to {} from {} to_net {} from_net {}]
  foreach {field value} [dict get $links $key] {
    dict lappend entries $field $value
  }
  set repair [tcl::mathop::+ 0 {*}[dict get $entries to_net] {*}[dict get $entries from_net]]
  say [format "%-24s %-7s %7d %7s %7d %7s %7d" $unit $lane [llength [dict get $entries to_net]] \
    [median_of [dict get $entries to]] [llength [dict get $entries from_net]] [median_of [dict get $entries from]] $repair]
}
say "to, from: nets that the unit drives into the lane and that the lane drives into the unit; median: distance"
say "from the unit's pins on those nets to the lane pin (um); repair: repair buffers on those nets, so that a"
say "net that reaches several lanes counts in each"

finish
