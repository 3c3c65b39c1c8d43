# openroad -exit scripts/picture.tcl, with DEF_FILE, IMAGE_FILE and optional BLOCK_LEFS and AREA (x0 y0 x1 y1 in um) set
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib kit.tcl]
read_kit_lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

# cells, macros and the supply straps, without signal wires
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible true
if {[info exists ::env(AREA)]} {
  save_image -area $::env(AREA) -width 600 $::env(IMAGE_FILE)
} else {
  save_image -width 600 $::env(IMAGE_FILE)
}
