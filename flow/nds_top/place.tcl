# TEXTURE STAGES
source flow/nds_top/texture.tcl
source flow/nds_top/texture_bus.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# CHAINS
source flow/common/stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts [format "LEGALIZED wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/legalized_paths.rpt

# TIMING REPAIR
repair_timing -setup
detailed_placement
check_placement -verbose
