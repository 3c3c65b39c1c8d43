# reorder read capture
# A reorder memory's read data arrive 5.6 ns after its clock at the slow corner, and in mbist both ports'
# capture registers take them at the core period. The placer pulls the port B registers towards the
# egress in the spine, up to 900 um from their pins. The cells between each data output and its capture
# register (the test bypass multiplexer and any buffers) and the register itself are moved under that
# output pin in the register strip, and legalization settles them there.
proc capture_path {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock]} continue
    lappend cells $cell
    if {[string match {*_capture*} [$cell getName]] || $depth == 0} continue
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[capture_path [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

set block [ord::get_db_block]
set strip_y [ord::microns_to_dbu [expr {$core_margin + $edge_margin}]]
set row_height [ord::microns_to_dbu 3.78]
set moved 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne $sram_master} continue
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![string match {?_DOUT*} [[$iterm getMTerm] getName]]} continue
    set cells [lsort -unique [capture_path [$iterm getNet] 4]]
    if {[llength $cells] == 0} continue
    set registers [lsearch -all -glob [lmap cell $cells {$cell getName}] {*_capture*}]
    if {[llength $registers] != 1} {
      error "[$memory getName] [[$iterm getMTerm] getName] reaches [llength $registers] capture registers"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set row 0
    foreach cell $cells {
      $cell setLocation $pin_x [expr {$strip_y + $row * $row_height}]
      incr row
      incr moved
    }
  }
}
if {$moved == 0} {
  error "no capture cells found under the reorder memories"
}
puts "reorder capture cells moved under their pins: $moved"

# desc_sof to desc_ready
# desc_ready is formed from registers and desc_sof alone, in a budget of 3.0 ns from pin to pin. The placer
# puts the few gates between the two pins beside the scheduler's registers in the spine, about 1.2 mm north
# of the pins, so they are moved to the south edge between the pins, where legalization settles them.
proc port_cone {start_net forward} {
  set cells {}
  set nets [list $start_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isSequential] || [lsearch -exact $cells $cell] >= 0} continue
      lappend cells $cell
      foreach pin [$cell getITerms] {
        if {($forward ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $cells
}

set sof_pin [$block findBTerm desc_sof]
set ready_pin [$block findBTerm desc_ready]
set from_sof [port_cone [$sof_pin getNet] 1]
set to_ready [port_cone [$ready_pin getNet] 0]
set cone [lmap cell $from_sof {expr {[lsearch -exact $to_ready $cell] >= 0 ? $cell : [continue]}}]
if {[llength $cone] == 0} {
  error "no gates found between desc_sof and desc_ready"
}
set sof_box [$sof_pin getBBox]
set ready_box [$ready_pin getBBox]
set cone_x [expr {([$sof_box xMin] + [$ready_box xMin]) / 2}]
set row 0
foreach cell $cone {
  $cell setLocation $cone_x [expr {$strip_y + $row * $row_height}]
  incr row
}
puts "gates between desc_sof and desc_ready moved to the south edge: [llength $cone]"
