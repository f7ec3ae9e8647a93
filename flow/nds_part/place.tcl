# GRANT LOGIC
# Kept as synthesis wrote it through every repair of the base layout, for the ECO revision's patch, from before
# the timing-driven global placement, which buffers and sizes too. Only the combinational cells are marked: a
# marked flop stops the clock tree builder.
source flow/nds_part/grant_logic.tcl
set grant_cells [grant_logic_cells [ord::get_db_block] $arb_pattern]
foreach inst $grant_cells {
  $inst setDoNotTouch 1
}
puts "GRANT LOGIC [llength $grant_cells] cells kept from the repairs"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# The legalizer takes the ECO region's partial blockage for a full one, so it is lifted once
# the global placement has kept the region clear.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# SPARES AND CHAINS
source flow/nds_part/spares.tcl
source flow/common/stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -through [macro_output_pins] -group_path_count 3 -digits 1 \
  > $reports/legalized_macro_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/legalized_paths.rpt
puts [format "LEGALIZED wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# TIMING REPAIR
repair_timing -setup
detailed_placement
check_placement -verbose
