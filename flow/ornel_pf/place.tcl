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
