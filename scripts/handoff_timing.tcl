# usage: sta -no_init -exit scripts/handoff_timing.tcl, with DESIGN, CORNER (slow, typical or fast), MODE,
# NETLIST, SPEF, SDC, BLOCK_LIBS (hand-off Liberty of the blocks inside, of that corner) and RESULT set
#
# One corner and one mode of the hand-off views, read as integration reads them. RESULT gets one line
# "DESIGN MODE CORNER LABEL SETUP HOLD", and the session exits 1 on a net without parasitics or a
# constraint that matches nothing.

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/kit.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set problems {}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# backslashes dropped, because the netlist and the SPEF escape different characters
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

foreach lib [list $corner_cell_lib($corner) $corner_sram_lib($corner) {*}$::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# parasitics
read_spef $::env(SPEF)

set spef [read_text $::env(SPEF)]
set body [string first "\n*D_NET" $spef]
if {$body < 0} {
  error "no *D_NET in $::env(SPEF)"
}
array set name_map {}
foreach {line index name} [regexp -all -line -inline {^\*(\d+)\s+(\S+)\s*$} [string range $spef 0 $body]] {
  set name_map(*$index) $name
}
array set in_spef {}
foreach {line name} [regexp -all -line -inline {^\*D_NET\s+(\S+)} [string range $spef $body end]] {
  if {[info exists name_map($name)]} {
    set name $name_map($name)
  }
  set in_spef([plain_name $name]) 1
}
unset spef

# A net without parasitics is allowed only where there is no wire to extract, that is with one pin or none.
set nets 0
array set excused {}
foreach net [get_nets *] {
  incr nets
  set name [plain_name [get_full_name $net]]
  if {[info exists in_spef($name)]} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  set ends [expr {[llength $pins] + [llength $ports]}]
  if {$ends == 0} {
    set excused($name) "connects nothing"
  } elseif {$ends == 1} {
    set end [concat $pins $ports]
    set kind [expr {[llength $ports] ? "port" : "pin"}]
    set excused($name) "only the [get_property $end direction] $kind [get_full_name $end], so no wire"
  } else {
    lappend problems "net $name has $ends pins and no parasitics"
  }
}
puts "nets: $nets in the netlist, [array size in_spef] in the SPEF, [array size excused] without a wire"
foreach name [lsort -dictionary [array names excused]] {
  puts "  no parasitics needed: $name ($excused($name))"
}

# drivers as the timer sees them, of which only those on the nets above may lack parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count list partial]} {
  lappend problems "no annotation report"
} else {
  foreach driver [split [string trim $list] "\n"] {
    set driver [string trim $driver]
    set pin [sta::find_pin $driver]
    set net NULL
    if {$pin ne "NULL" && [$pin is_top_level_port]} {
      set net [[$pin term] net]
    } elseif {$pin ne "NULL"} {
      set net [$pin net]
    }
    if {$net eq "NULL" || ![info exists excused([plain_name [get_full_name $net]])]} {
      lappend problems "driver $driver has no parasitics"
    }
  }
  if {$partial > 0} {
    lappend problems "$partial partially unannotated drivers"
  }
}

# constraints
# Every warning of the reader fails, an object that matches nothing among them. The file must stand alone,
# so a source line fails too.
set sdc_text [read_text $::env(SDC)]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    lappend problems "the SDC sources another file: $line"
  }
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  lappend problems "read_sdc stopped: $message"
}
foreach line [split $warnings "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems "SDC: $line"
  }
}

# clocks propagated on the routed trees, as at sign-off
set_propagated_clock [all_clocks]

# worst slacks
set setup [format %.4f [worst_slack -max]]
set hold [format %.4f [worst_slack -min]]
puts "worst setup slack $setup ns, worst hold slack $hold ns ($design $mode $corner)"

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "READBACK FAIL: $problem"
  }
  puts "READBACK FAIL: $design $mode $corner, [llength $problems] problems"
  file delete $::env(RESULT)
  exit 1
}

set out [open $::env(RESULT) w]
puts $out [join [list $design $mode $corner [corner_label $corner] $setup $hold] "\t"]
close $out
puts "READBACK PASS: $design $mode $corner"
