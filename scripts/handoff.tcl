# usage: layout tool, with the flow's DESIGN, RESULT_DIR, THREADS, SDC_FILE and BLOCK_VIEWS, HANDOFF_DIR, and
# HANDOFF_STEP set to one of
#   sdc      MODE: the mode's constraints in one file, port budgets resolved on the final database
#   chains   LANE_CHAINS for the top: STIL scan structures of the final netlist

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/setup.tcl
source [file dirname [file normalize [info script]]]/scan_trace.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# The port budgets of the committed constraints count from a reference register near the mean clock
# arrival, which the sign-off procedure at_mean_arrival finds on the routed tree. Each call is replaced
# by the options it gives on this database, so that the file stands alone.
proc resolved_arrival {clock} {
  set words {}
  foreach {option value} [at_mean_arrival $clock] {
    if {$option eq "-reference_pin"} {
      lappend words $option "\[get_pins {[get_full_name $value]}\]"
    } else {
      lappend words $option $value
    }
  }
  return "\[list [join $words]\]"
}

proc resolved_lines {file} {
  set lines {}
  foreach line [split [string trimright [read_text $file]] "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines "# $name" {*}[resolved_lines [file join [file dirname $file] $name]] "# end of $name"
      continue
    }
    if {[regexp {^\s*source\s} $line]} {
      continue
    }
    while {[regexp {\[at_mean_arrival (\S+)\]} $line call clock]} {
      set line [string map [list $call [resolved_arrival $clock]] $line]
    }
    lappend lines $line
  }
  return $lines
}

# {SCAN_IN SCAN_OUT CELLS INVERSION} of every chain in a STIL file that this script wrote, where CELLS holds
# pairs of a cell name and the inversion of the link into it, and INVERSION is that of the whole chain
proc read_stil_chains {file} {
  set chains {}
  foreach {whole body} [regexp -all -inline {ScanChain "[^"]*" \{([^\}]*)\}} [read_text $file]] {
    regexp {ScanIn "([^"]*)"} $body -> scan_in
    regexp {ScanOut "([^"]*)"} $body -> scan_out
    regexp {ScanInversion (\d)} $body -> inversion
    regexp {ScanCells\s+([^;]*);} $body -> text
    set cells {}
    foreach {whole mark name} [regexp -all -inline {(!?)\s*"([^"]*)"} $text] {
      lappend cells $name [expr {$mark eq "!"}]
    }
    lappend chains [list $scan_in $scan_out $cells $inversion]
  }
  return $chains
}

# {PORT INVERSION}: the top input port that feeds a block pin through buffers and inverters
proc port_behind {iterm} {
  set net [$iterm getNet]
  set parity 0
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $parity]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [link_inversion [[$driver getInst] getMaster]] < 0} {
      break
    }
    set parity [expr {$parity ^ [link_inversion [[$driver getInst] getMaster]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no input port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

switch $::env(HANDOFF_STEP) {
  sdc {
    set mode $::env(MODE)
    set sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
    read_views slow
    read_db $result_dir/6_final.odb
    set ::clock_tree_built 1
    read_spef $result_dir/6_final.spef
    read_sdc $sdc
    set out [open $handoff_dir/${design}_$mode.sdc w]
    puts $out [join [resolved_lines $sdc] "\n"]
    close $out
  }

  chains {
    read_views slow
    read_db $result_dir/6_final.odb
    set block [ord::get_db_block]
    if {[info exists ::env(LANE_CHAINS)] && $::env(LANE_CHAINS) ne ""} {
      foreach chain [read_stil_chains $::env(LANE_CHAINS)] {
        set lane_chain([lindex $chain 1]) $chain
      }
      set master_clock clk_test
    } else {
      set master_clock clk_lane
    }

    # each chain as pairs of a cell and the inversion of the link into it, then the last link's inversion
    set chains {}
    foreach bterm [scan_output_ports] {
      lassign [trace_chain [$bterm getNet]] head flops inversions
      set cells {}
      set carried 0
      if {[string match {scan_in\[*} $head]} {
        set scan_in $head
      } elseif {[regexp {^(.*)/(scan_out\[\d+\])$} $head -> lane pin]} {
        if {![info exists lane_chain($pin)]} {
          error "no lane chain ends at $pin"
        }
        lassign $lane_chain($pin) lane_in lane_out lane_cells lane_inversion
        lassign [port_behind [[$block findInst $lane] findITerm $lane_in]] scan_in carried
        set lane_name [string map {\\ {}} $lane]
        foreach {cell inverted} $lane_cells {
          lappend cells $lane_name/$cell [expr {$inverted ^ $carried}]
          set lane_inversion [expr {$lane_inversion ^ $inverted}]
          set carried 0
        }
        set carried $lane_inversion
      } else {
        error "the chain to [$bterm getName] starts at $head"
      }
      foreach flop $flops inverted [lrange $inversions 0 end-1] {
        lappend cells [string map {\\ {}} [$flop getName]] [expr {$inverted ^ $carried}]
        set carried 0
      }
      lappend chains [list $scan_in [$bterm getName] $cells [lindex $inversions end]]
    }

    set out [open $handoff_dir/$design.stil w]
    puts $out "STIL 1.0;\n"
    puts $out "Header {\n  Title \"$design scan chains\";\n}\n"
    puts $out "Signals {"
    foreach chain $chains {
      puts $out "  \"[lindex $chain 0]\" In;"
    }
    foreach chain $chains {
      puts $out "  \"[lindex $chain 1]\" Out;"
    }
    puts $out "  \"$master_clock\" In;\n  \"scan_en\" In;\n  \"test_mode\" In;\n}\n"
    puts $out "ScanStructures {"
    foreach chain $chains {
      lassign $chain scan_in scan_out cells last_link
      set inversion $last_link
      foreach {cell inverted} $cells {
        set inversion [expr {$inversion ^ $inverted}]
      }
      regexp {\[(\d+)\]} $scan_out -> index
      puts $out "  ScanChain \"chain$index\" {"
      puts $out "    ScanLength [expr {[llength $cells] / 2}];"
      puts $out "    ScanIn \"$scan_in\";"
      puts $out "    ScanOut \"$scan_out\";"
      puts $out "    ScanInversion $inversion;"
      puts $out "    ScanMasterClock \"$master_clock\";"
      puts $out "    ScanCells"
      foreach {cell inverted} $cells {
        puts $out "      [expr {$inverted ? "! " : ""}]\"$cell\""
      }
      puts $out "    ;\n  }"
    }
    puts $out "}"
    close $out
    puts "chains: [llength $chains] written to $handoff_dir/$design.stil"
  }

  default {
    error "unknown hand-off step $::env(HANDOFF_STEP)"
  }
}
