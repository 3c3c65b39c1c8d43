proc report_stage_timing {name} {
  set report $::result_dir/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  report_wns -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc report_stage_area {name} {
  set report $::result_dir/reports/$name.area.rpt
  report_design_area > $report
  report_cell_usage >> $report
}

# one line per figure, for the run table
proc write_stage_figures {name} {
  write_cell_figures $name
  append_stage_figure $name setup_worst_slack_ns [format %.3f [worst_slack -max]]
  append_stage_figure $name setup_tns_ns [format %.3f [total_negative_slack -max]]
}

proc write_cell_figures {name} {
  set block [ord::get_db_block]
  set cell_count 0
  set cell_area 0.0
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cell_count
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flop_count
    }
  }

  # rows are cut at the macros and their halos, so their area is the core less both
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }

  set file [open $::result_dir/reports/$name.figures w]
  puts $file "cells $cell_count"
  puts $file "cell_area_um2 [format %.0f $cell_area]"
  puts $file "flops $flop_count"
  puts $file "utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
  close $file
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc standard_cells {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isFiller] ? [continue] : $inst}
  }]
}

# names of the cells that a step added
proc instance_names {} {
  return [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
}

proc added_cells {names_before} {
  set before [dict create]
  foreach name $names_before {
    dict set before $name 1
  }
  return [lmap inst [standard_cells] {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
}

# the named cells that a later repair has not taken out again
proc present_cells {names} {
  set block [ord::get_db_block]
  return [lmap name $names {
    set inst [$block findInst $name]
    expr {$inst eq "NULL" ? [continue] : $inst}
  }]
}

proc append_stage_figure {name key value} {
  set file [open $::result_dir/reports/$name.figures a]
  puts $file "$key $value"
  close $file
}

# worst setup and hold slack of each mode and corner
proc append_scene_figures {name} {
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    append_stage_figure $name setup_worst_slack_${scene_name}_ns [format %.3f [worst_slack -max -scene $scene_name]]
    append_stage_figure $name hold_worst_slack_${scene_name}_ns [format %.3f [worst_slack -min -scene $scene_name]]
  }
}
