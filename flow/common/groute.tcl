# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so a congested layout never reaches detailed routing.
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR ON ROUTES
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
# A level that names hold delay cells lets the hold repair, and only it, use them (see its setup).
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $reports/groute_antennas.rpt

# TIMING GATE
# Detailed routing starts only with setup nearly met on the global routes.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set whs [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -corner slow \
  > $reports/groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast \
  > $reports/groute_hold.rpt
puts [format "GROUTE wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $wns \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] $whs]
if {$wns < $route_wns_floor} {
  error [format "GROUTE setup %.1f ps is below %.1f ps: not routed in detail" $wns $route_wns_floor]
}
