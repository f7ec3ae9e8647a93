# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the block's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The fakeram supply pins run across the macro on M4, so the M5 straps that pass over it drop vias onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $data_macro \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

# TAG MACRO GRID
# A tag macro is only 5.5 um wide, so the core's 5.4 um pitch leaves a single M5 strap of each net over it, and
# that strap carried the whole macro's current past the drop limit. Four pairs of straps of its own bring the
# drop to about half the limit (run nds_part_ir_1), and stay 0.7 um off its pin edge. The grid has no halo above
# and below the macro, so that the core's straps still reach the rail of the row under it.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells $tag_macro -halo "$macro_halo 0 $macro_halo 0"
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.768
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

pdngen
source flow/common/supply_pins.tcl

check_power_grid -net VDD
check_power_grid -net VSS
