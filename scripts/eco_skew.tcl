# Clock skew between the registers that the ECO adds and the registers that they talk to, on the flat
# design at one corner in func. Skew is the new register's clock arrival less the partner's, late
# arrivals for setup and early ones for hold.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set groups {
  {u_registers.clear_req_q* u_registers.clear_pend_q* u_registers.u_clear_ack_sync.*}
  {u_registers.aw_index_q* u_registers.w_strobe_q* u_registers.w_data_q* u_registers.b_valid_q*}
  {u_egress.u_clear_sync.* u_egress.clear_ack_q*}
  {u_egress.underruns* u_egress.underrun_gray*}
}

worst_slack -max
worst_slack -min
collect_arrivals

set corner [lindex $corners 0]
set failures 0
puts "clock skew of the new registers to their partners in func at the $corner corner (ns)"
puts [format "%-44s %-10s %8s %8s %9s %9s" register clock late early "skew max" "skew min"]
foreach {new_patterns partner_patterns} $groups {
  set partners {}
  set new_pins {}
  foreach pin [lsort [array names arrival func_$corner,*]] {
    lassign [split $pin ,] scene clock_name pin_name
    set register [file dirname $pin_name]
    foreach pattern $partner_patterns {
      if {[string match $pattern $register]} {
        lappend partners [list $clock_name $arrival($pin)]
      }
    }
    foreach pattern $new_patterns {
      if {[string match $pattern $register]} {
        lappend new_pins [list $register $clock_name $arrival($pin)]
      }
    }
  }
  if {[llength $partners] == 0 || [llength $new_pins] == 0} {
    puts "no arrivals for $new_patterns or $partner_patterns"
    incr failures
    continue
  }
  foreach entry $new_pins {
    lassign $entry register clock_name times
    lassign $times early late
    set skew_max -Inf
    set skew_min Inf
    foreach partner $partners {
      lassign $partner partner_clock partner_times
      if {$partner_clock ne $clock_name} continue
      lassign $partner_times partner_early partner_late
      set skew_max [expr {max($skew_max, $late - $partner_early)}]
      set skew_min [expr {min($skew_min, $early - $partner_late)}]
    }
    puts [format "%-44s %-10s %8.3f %8.3f %9.3f %9.3f" $register $clock_name $late $early $skew_max $skew_min]
  }
}
if {$failures} {
  puts "ECO SKEW FAIL: $failures groups without arrivals"
  exit 1
}
