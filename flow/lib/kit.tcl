# kit and memory views

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# The platform's technology LEF carries the via rules and track pitches that the router and the grid
# generator were tuned with. The cells' LEF and Liberty are the platform's copies too (revision 0.1.3),
# which sign-off reads. The kit's later revision times the lane's worst path about 0.2 ns slower.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef

array set corner_cell_lib [list \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
array set corner_sram_lib [list \
  slow $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib \
  fast $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib \
  typical $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# Extraction as at sign-off: one nominal extraction with the kit's rules, whose capacitance is scaled
# for the slow corner (maximum) and the fast one (minimum).
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set corner_capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Wire capacitance in pF/um of the estimates on global routes at the slow corner. On the nets that run
# mostly in one layer, the platform's values gave 1.07 of the extracted wire capacitance in Metal2, 0.82 in
# Metal3, 0.97 in Metal4 and 0.71 in Metal5, over four final databases of both levels
# (runs/r21_placed_timing.rst). These values give 0.94 to 1.06 on each layer and 0.98 to 0.99 over all
# nets. TopMetal1 carries under 2% of the top's wire and keeps its LEF value.
array set estimate_layer_capacitance {
  Metal2 1.50e-04
  Metal3 2.16e-04
  Metal4 1.69e-04
  Metal5 1.40e-04
}

# corner name as the libraries and the extracted parasitics spell it (slow_1p08V_125C)
proc corner_label {corner} {
  regsub {^sg13g2_stdcell_} [file rootname [file tail $::corner_cell_lib($corner)]] {} label
  return $label
}

set site_name CoreSite
set row_height 3.78
set site_width 0.48

# scan twins of the flops that synthesis may use
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc read_kit_lef {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
}

proc read_kit_liberty {corner} {
  read_liberty $::corner_cell_lib($corner)
  read_liberty $::corner_sram_lib($corner)
}

# tracks on the cells' own grid: 0.48 um across and 0.42 um up on Metal1 to Metal5
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# rows and sites count from the core origin
proc snap_to_rows {value origin} {
  return [expr {$origin + round(($value - $origin) / $::row_height) * $::row_height}]
}

proc snap_to_sites {value origin} {
  return [expr {$origin + round(($value - $origin) / $::site_width) * $::site_width}]
}
