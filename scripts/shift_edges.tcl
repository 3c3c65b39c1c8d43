set script [file normalize [info script]]
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}

# One corner a session, so that each corner reads its own parasitics and the phases, which are generated
# clocks, take their source latency from that corner alone. Edges are compared only within a corner, so
# the tables of the sessions are joined as they are.
if {[llength $corners] > 1} {
  set work_dir $::env(WORK_DIR)
  set design $::env(DESIGN)
  set rows {}
  set failures 0
  foreach corner $corners {
    set table $work_dir/$corner/separation.tsv
    file delete $table
    set ::env(CORNERS) $corner
    set ::env(WORK_DIR) $work_dir/$corner
    puts "shift edges of $design at the $corner corner"
    set status [catch {exec [info nameofexecutable] -no_init -exit $script >@ stdout 2>@ stderr}]

    # a corner that ends without its table was not timed
    if {![file exists $table]} {
      incr failures
      puts "$design was not timed at the $corner corner"
      continue
    }
    set file [open $table]
    set text [string trim [read $file]]
    close $file
    set violations 0
    foreach line [split $text \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "failures"} {
        set violations [lindex $fields 1]
      } else {
        lappend rows [concat $corner $fields]
      }
    }
    incr failures $violations
    if {$status && $violations == 0} {
      incr failures
      puts "the $corner session of $design failed without a violation in its table"
    }
  }

  puts ""
  puts "shift edges of $design (ns), one corner a session"
  puts [format "%-6s %-16s %6s %7s %-16s %10s" corner clock flops spread nearest separation]
  foreach row $rows {
    lassign $row corner clock_name flops earliest latest spread nearest smallest
    puts [format "%-6s %-16s %6d %7.3f %-16s %10.3f" $corner $clock_name $flops $spread $nearest $smallest]
  }
  if {$failures == 0} {
    puts [format "SHIFT EDGES PASS %s at %s (separation at least %.1f ns)" $design [join $corners ", "] \
      $::env(SHIFT_SEPARATION_NS)]
    exit 0
  }
  puts "SHIFT EDGES FAIL $design at [join $corners {, }], $failures failures"
  exit 1
}

source [file join [file dirname $script] flat_design.tcl]

set shift_period 50.0
set separation_limit $::env(SHIFT_SEPARATION_NS)
set spread_limit $::env(SHIFT_SPREAD_NS)
set exempt_patterns $::env(SHIFT_EXEMPT)

proc is_exempt {name} {
  foreach pattern $::exempt_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# distance between two arrival windows on the circle of one shift period
proc separation {first second} {
  lassign $first first_start first_end
  lassign $second second_start second_end
  set period $::shift_period
  set after [expr {fmod(fmod($second_start - $first_end, $period) + $period, $period)}]
  set before [expr {fmod(fmod($first_start - $second_end, $period) + $period, $period)}]
  if {$after > $period - ($first_end - $first_start) - ($second_end - $second_start)} {
    return 0.0
  }
  return [expr {min($after, $before)}]
}

set failures {}
set rows {}
report_clock_arrivals

if {"shift" ni $modes} {
  puts "SHIFT EDGES FAIL $design: the shift mode was not read"
  exit 1
}

# Every register in shift must be on one phase clock. A register on the test clock itself sees an edge
# every 10 ns, so it is kept with the phases and fails the separation, except the ring counter, which has
# no shift data.
set groups {}
dict for {clock_name rise} [dict get $::clock_rise shift] {
  if {![info exists sinks(shift,$clock_name)]} continue
  set pins [lmap pin $sinks(shift,$clock_name) {expr {[is_exempt $pin] ? [continue] : $pin}}]
  if {[llength $pins] == 0} continue
  set edge_count [expr {round($shift_period / [dict get $::clock_period shift $clock_name])}]
  lappend groups [list $clock_name $pins $edge_count]
}

if {[llength $groups] < $::env(SHIFT_CLOCKS)} {
  puts "SHIFT EDGES FAIL $design: [llength $groups] shift clocks reach registers, $::env(SHIFT_CLOCKS) expected"
  exit 1
}

foreach corner $corners {
  set scene shift_$corner
  puts "shift edges at the $corner corner (ns, absolute in the $shift_period ns period)"
  puts [format "%-16s %6s %9s %9s %7s %-16s %10s" clock flops earliest latest spread nearest separation]

  # arrival windows, one for each edge of a clock in the shift period
  array unset windows
  foreach group $groups {
    lassign $group clock_name pins edge_count
    lassign [window $scene $clock_name $pins] earliest latest
    if {$earliest == Inf} {
      lappend failures "$clock_name has no clock arrivals at $corner"
      continue
    }
    set windows($clock_name) {}
    for {set edge 0} {$edge < $edge_count} {incr edge} {
      set offset [expr {$edge * $shift_period / $edge_count}]
      lappend windows($clock_name) [list [expr {$earliest + $offset}] [expr {$latest + $offset}]]
    }
  }

  foreach group $groups {
    lassign $group clock_name pins edge_count
    if {![info exists windows($clock_name)]} continue
    lassign [lindex $windows($clock_name) 0] earliest latest
    set spread [expr {$latest - $earliest}]
    set nearest "-"
    set smallest Inf
    foreach other [array names windows] {
      if {$other eq $clock_name} continue
      foreach own $windows($clock_name) {
        foreach theirs $windows($other) {
          set distance [separation $own $theirs]
          if {$distance < $smallest} {
            set smallest $distance
            set nearest $other
          }
        }
      }
    }
    puts [format "%-16s %6d %9.3f %9.3f %7.3f %-16s %10.3f" $clock_name [llength $pins] $earliest $latest \
      $spread $nearest $smallest]
    lappend rows [list $clock_name [llength $pins] $earliest $latest $spread $nearest $smallest]
    if {$spread_limit ne "" && $spread > $spread_limit} {
      lappend failures [format "%s at %s spreads %.3f ns, over %.1f ns" $clock_name $corner $spread $spread_limit]
    }
    if {$smallest < $separation_limit} {
      lappend failures [format "%s at %s is %.3f ns from the edges of %s, under %.1f ns" \
        $clock_name $corner $smallest $nearest $separation_limit]
    }
  }
  puts ""
}

foreach failure $failures {
  puts "  $failure"
}

# the table for a session that times every corner
set file [open $::env(WORK_DIR)/separation.tsv w]
foreach row $rows {
  puts $file [join $row \t]
}
puts $file "failures\t[llength $failures]"
close $file

if {[llength $failures] == 0} {
  puts [format "SHIFT EDGES PASS %s (separation at least %.1f ns)" $design $separation_limit]
} else {
  puts "SHIFT EDGES FAIL $design, [llength $failures] violations"
  exit 1
}
