# PARASITICS
# Extraction drops the router's patches, so it runs only once the final database and DEF are written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING AT BOTH CORNERS
foreach corner $corners {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    -corner $corner > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -corner $corner > $reports/final_hold_$corner.rpt
  report_clock_skew -corner $corner > $reports/final_skew_$corner.rpt
}
report_checks -path_delay max -through [macro_output_pins] -group_path_count 3 -format full_clock_expanded \
  -digits 1 -corner slow > $reports/final_macro_paths.rpt
report_checks -path_delay min -to [macro_input_pins] -format full_clock_expanded -digits 1 -corner fast \
  > $reports/final_macro_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# AREA
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

set summary [format "FINAL wns %.1f ps (slow) %.1f ps (fast), tns %.1f ps, worst hold %.1f ps (slow) %.1f ps (fast), C stage %.1f ps, macro input hold %.1f ps, advance %.1f ps (slow) %.1f ps (fast), cells %d, cell area %.1f um2, utilization %.2f%%" \
  [corner_slack max slow] [corner_slack max fast] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [corner_slack min slow] [corner_slack min fast] \
  [worst_slack_at -through [macro_output_pins] max slow] [worst_slack_at -to [macro_input_pins] min fast] \
  [macro_advance slow] [macro_advance fast] $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary
set report [open $reports/final_summary.rpt w]
puts $report $summary
close $report
