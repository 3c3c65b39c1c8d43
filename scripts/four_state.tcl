# usage: tclsh scripts/four_state.tcl check|fault WORK_DIR
# environment: SIMULATOR, and FOUR_STATE_STARTS, a list of simulator options, one entry per run, where an
# empty entry is a run from X and any other gives a random start; optionally BENCH_LISTS, the folder of the
# bench's file list, BENCH_SOURCES, the folder that holds the rtl/ it reads, and FOUR_STATE_PLUSARGS, given
# to every run

set mode [lindex $argv 0]
set work [file normalize [lindex $argv 1]]
set bench [expr {[info exists ::env(BENCH_LISTS)] ? $::env(BENCH_LISTS) : "tests/gate"}]/ornel_pf_four_state_tb.f
set egress [expr {[info exists ::env(BENCH_SOURCES)] ? $::env(BENCH_SOURCES) : "."}]/rtl/top/ornel_egress.sv
set plusargs [expr {[info exists ::env(FOUR_STATE_PLUSARGS)] ? $::env(FOUR_STATE_PLUSARGS) : ""}]
file mkdir $work

# returns {status verdict state-lines}
proc run_bench {name options extra} {
  set log $::work/$name.log
  set status [catch {exec {*}$::env(SIMULATOR) {*}$options -f $::bench {*}$extra {*}$::plusargs >& $log}]
  set verdict "no verdict line"
  set states {}
  set shown 0
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FOUR STATE (PASS|FAIL)} $line]} {
      set verdict $line
    } elseif {[string match "state after *" $line]} {
      lappend states $line
    } elseif {[string match "FAIL *" $line] && [incr shown] <= 10} {
      puts "  $line"
    }
  }
  close $channel
  return [list $status $verdict $states]
}

if {$mode eq "check"} {
  set failures 0
  set reference {}
  set index 0

  foreach options $::env(FOUR_STATE_STARTS) {
    if {[llength $options] == 0} {
      set name x_start
      set extra {}
    } else {
      set name random_start_$index
      set extra {+all_known}
    }
    incr index
    puts "$name: [join $options]"
    lassign [run_bench $name $options $extra] status verdict states
    puts "  $verdict"
    if {$status != 0 || ![string match "FOUR STATE PASS*" $verdict]} {
      incr failures
    }

    # every start must leave the same control outputs after each reset
    if {[llength $states] != 4} {
      puts "  FAIL: [llength $states] of 4 state lines in $work/$name.log"
      incr failures
    } elseif {$reference eq {}} {
      set reference $states
    } else {
      foreach line $states first $reference {
        if {$line ne $first} {
          puts "  FAIL: start state shows after reset"
          puts "    $first"
          puts "    $line"
          incr failures
        }
      }
    }
  }

  if {$index < 2} {
    puts "FOUR STATE FAIL: at least a run from X and one from a random start are needed"
    exit 1
  }
  if {$failures > 0} {
    puts "FOUR STATE FAIL: $failures problems in $index runs, logs in $work"
    exit 1
  }
  puts "FOUR STATE PASS: $index runs, control outputs known and equal after every reset"
  exit 0
}

if {$mode eq "fault"} {
  # drop the reset of vid_valid in a copy of the video egress, which the bench reads ahead of rtl/top
  set channel [open $egress]
  set text [read $channel]
  close $channel
  set count [regsub {\n\s*vid_valid <= 1'b0;} $text {} text]
  if {$count != 1} {
    puts "FOUR STATE FAULT FAIL: the reset of vid_valid was not found in $egress"
    exit 1
  }
  file mkdir $work/fault
  set channel [open $work/fault/ornel_egress.sv w]
  puts -nonewline $channel $text
  close $channel

  puts "x_start with vid_valid left without reset"
  lassign [run_bench fault {} [list $work/fault/ornel_egress.sv]] status verdict states
  puts "  $verdict"
  set log $work/fault.log
  set channel [open $log]
  set named [regexp {FAIL at [^\n]* after the [^\n]*vid_valid unknown} [read $channel]]
  close $channel
  if {$status != 0 && [string match "FOUR STATE FAIL*" $verdict] && $named} {
    puts "FOUR STATE FAULT PASS: the bench reports vid_valid unknown after reset"
    exit 0
  }
  puts "FOUR STATE FAULT FAIL: the bench did not report vid_valid unknown, log in $log"
  exit 1
}

puts "usage: tclsh scripts/four_state.tcl check|fault WORK_DIR"
exit 2
