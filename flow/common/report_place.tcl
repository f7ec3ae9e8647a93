# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set macro_outputs [macro_output_pins]
if {[llength $macro_outputs] > 0} {
  report_checks -path_delay max -through $macro_outputs -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_macro_paths.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# AREA
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $cells)}]
set summary [format "PLACED wns %.1f ps, tns %.1f ps, cells %d, cell area %.1f um2, utilization %.2f%% (%.2f%% with taps), SLVT %.1f%% of cells" \
  $wns $tns $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] $slvt_share]
puts $summary

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
set report [open $reports/place_summary.rpt w]
puts $report $summary
close $report
