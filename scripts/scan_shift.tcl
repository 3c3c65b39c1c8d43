# usage: tclsh scripts/scan_shift.tcl lane|top|fault LANE_DIR TOP_DIR STAGE WORK_DIR
# environment: NETLIST_SIMULATOR, the simulator command for netlists with the kit's cell models, and
# optionally BENCH_LISTS, the folder of the benches' file lists, and BENCH_SOURCES, the folder that holds
# the rtl/ they read

lassign $argv mode lane_dir top_dir stage work
set work [file normalize $work]
file mkdir $work

set lists [expr {[info exists ::env(BENCH_LISTS)] ? $::env(BENCH_LISTS) : "tests/gate"}]
set package [expr {[info exists ::env(BENCH_SOURCES)] ? $::env(BENCH_SOURCES) : "."}]/rtl/ornel_pkg.sv
set lane_netlist $lane_dir/$stage.v
set top_netlist $top_dir/$stage.v
set lane_report $lane_dir/reports/scan_chains.txt
set top_report $top_dir/reports/scan_chains.txt

proc give_up {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# chain report of the flow, a line "chain FROM TO LENGTH" and then one flop a line
proc read_report {path} {
  set chains {}
  foreach line [split [read_file $path] \n] {
    if {[regexp {^chain\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> from to length]} {
      lappend chains [list $from $to $length {}]
    } elseif {[string trim $line] ne ""} {
      if {[llength $chains] == 0} {
        give_up "$path: a flop before the first chain line"
      }
      set last [lindex $chains end]
      lset chains end 3 [concat [lindex $last 3] [list [string trim $line]]]
    }
  }
  foreach chain $chains {
    lassign $chain from to length flops
    if {[llength $flops] != $length} {
      give_up "$path: chain $from to $to gives $length flops and lists [llength $flops]"
    }
  }
  return $chains
}

proc package_value {name} {
  if {![regexp "localparam int $name = (\\d+);" [read_file $::package] -> value]} {
    give_up "no $name in $::package"
  }
  return $value
}

set lane_chains [package_value LANE_CHAINS]
set lanes [package_value LANES]

# lane chains by their scan_out index: {scan_in index, length, flops}
proc lane_chain_table {chains} {
  set table [dict create]
  foreach chain $chains {
    lassign $chain from to length flops
    if {![regexp {^scan_in\[(\d+)\]$} $from -> in] || ![regexp {^scan_out\[(\d+)\]$} $to -> out]} {
      give_up "lane chain $from to $to does not run from a scan_in to a scan_out port"
    }
    dict set table $out [list $in $length $flops]
  }
  if {[dict size $table] != $::lane_chains} {
    give_up "the lane report has [dict size $table] chains, the package gives $::lane_chains"
  }
  return $table
}

# chain files of the benches, one line "IN OUT LENGTH" a chain
# a top chain is the lane chain named by its segment followed by the segment
proc write_lane_chains {table path} {
  set channel [open $path w]
  dict for {out entry} $table {
    lassign $entry in length
    puts $channel "$in $out $length"
  }
  close $channel
}

proc write_top_chains {table chains path} {
  set channel [open $path w]
  foreach chain $chains {
    lassign $chain from to length
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/scan_out\[(\d+)\]$} $from -> lane lane_out]
        || ![regexp {^scan_out\[(\d+)\]$} $to -> out]} {
      give_up "top segment $from to $to does not run from a lane's scan_out to a scan_out port"
    }
    if {![dict exists $table $lane_out]} {
      give_up "top segment $from to $to starts at a lane chain that the lane report lacks"
    }
    lassign [dict get $table $lane_out] lane_in lane_length
    puts $channel "[expr {$::lane_chains * $lane + $lane_in}] $out [expr {$lane_length + $length}]"
  }
  close $channel
  if {[llength $chains] != $::lanes * $::lane_chains} {
    give_up "the top report has [llength $chains] chains, the package gives [expr {$::lanes * $::lane_chains}]"
  }
}

# returns {status verdict failed-lines}
proc simulate {name files netlists chain_file} {
  set log $::work/$name.log
  set status [catch {exec {*}$::env(NETLIST_SIMULATOR) -f $files {*}$netlists +chains=$chain_file >& $log}]
  set verdict "no verdict line in $log"
  set failed {}
  set passed 0
  foreach line [split [read_file $log] \n] {
    if {[regexp {SCAN (SHIFT|FLUSH) (PASS|FAIL)} $line]} {
      set verdict $line
    } elseif {[string match "FAIL chain *" $line]} {
      lappend failed $line
    } elseif {[string match "ok   chain *" $line]} {
      incr passed
    }
  }
  puts "$name: $passed chains passed, [llength $failed] failed, log in $log"
  foreach line $failed {
    puts "  $line"
  }
  puts "  $verdict"
  return [list $status $verdict $failed]
}

proc lane_flush {netlist name} {
  set table [lane_chain_table [read_report $::lane_report]]
  write_lane_chains $table $::work/lane_chains.txt
  return [simulate $name $::lists/ornel_lane_scan_tb.f [list $netlist] $::work/lane_chains.txt]
}

proc top_shift {lane_netlist name} {
  set table [lane_chain_table [read_report $::lane_report]]
  write_top_chains $table [read_report $::top_report] $::work/top_chains.txt
  return [simulate $name $::lists/ornel_pf_scan_tb.f [list $lane_netlist $::top_netlist] $::work/top_chains.txt]
}

proc verdict {result} {
  lassign $result status verdict
  if {$status == 0 && [string match "*PASS*" $verdict]} {
    exit 0
  }
  exit 1
}

if {$mode eq "lane"} {
  verdict [lane_flush $lane_netlist lane_flush]
}

if {$mode eq "top"} {
  verdict [top_shift $lane_netlist top_shift]
}

if {$mode ne "fault"} {
  puts "usage: tclsh scripts/scan_shift.tcl lane|top|fault LANE_DIR TOP_DIR STAGE WORK_DIR"
  exit 2
}

# fault: a lane netlist with the SCD pins of two flops of its first chain swapped
set table [lane_chain_table [read_report $lane_report]]
set broken_out [lindex [dict keys $table] 0]
lassign [dict get $table $broken_out] broken_in broken_length flops
set first [expr {$broken_length / 4}]
set second [expr {$broken_length / 2}]
set short_length [expr {$broken_length - ($second - $first)}]

# the flop at the first place then takes the bit of the flop ahead of the second, so the chain skips
# the flops between the two places
set text [read_file $lane_netlist]
set places {}
foreach position [list $first $second] {
  set name [string map {\\ {}} [lindex $flops $position]]
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  set end [string first ";" $text $start]
  if {$start < 0 || ![regexp -indices -start $start {\.SCD\(\s*(\\\S+ |[^\s()]+)\s*\)} $text -> net]
      || [lindex $net 0] > $end} {
    give_up "no SCD pin of $name in $lane_netlist"
  }
  lappend places $net
}
lassign $places first_net second_net
set first_name [string range $text {*}$first_net]
set second_name [string range $text {*}$second_net]
set text [string replace $text {*}$second_net $first_name]
set text [string replace $text {*}$first_net $second_name]

set faulty $work/fault/ornel_lane.v
file mkdir $work/fault
set channel [open $faulty w]
puts -nonewline $channel $text
close $channel
puts "SCD of flops $first and $second of lane chain scan_in\[$broken_in\] to scan_out\[$broken_out\] swapped in $faulty"
puts "that chain should shift as $short_length flops, not $broken_length"

set lane_result [lane_flush $faulty fault_lane_flush]
set top_result [top_shift $faulty fault_top_shift]
set problems {}

lassign $lane_result status verdict failed
set line [lindex $failed 0]
if {$status == 0 || [llength $failed] != 1
    || [string first "FAIL chain scan_in\[$broken_in\] to scan_out\[$broken_out\]:" $line] != 0
    || [string first "shifts as $short_length flops" $line] < 0} {
  lappend problems "the lane flush did not fail on exactly the broken chain"
}

# every top chain through the broken lane chain must fail, whatever else fails at the top
lassign $top_result status verdict failed
if {$status == 0} {
  lappend problems "the top shift passed"
}
foreach chain [read_report $top_report] {
  lassign $chain from to length
  if {[regexp {/scan_out\[(\d+)\]$} $from -> lane_out] && $lane_out == $broken_out} {
    regexp {^scan_out\[(\d+)\]$} $to -> out
    set found 0
    foreach line $failed {
      if {[string first "to scan_out\[$out\]:" $line] >= 0} {
        set found 1
      }
    }
    if {!$found} {
      lappend problems "top chain to scan_out\[$out\] passed through the broken lane chain"
    }
  }
}

if {[llength $problems] == 0} {
  puts "SCAN SHIFT FAULT PASS: both benches fail on the swapped SCD pins and name the broken chains"
  exit 0
}
foreach problem $problems {
  puts "  $problem"
}
puts "SCAN SHIFT FAULT FAIL: [join $problems {, }]"
exit 1
