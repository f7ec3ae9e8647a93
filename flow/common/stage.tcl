set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# DESIGN
# Stages from the clock tree on load both corners and take the port budgets from the built tree.
set stages {floorplan pdn scan place cts groute droute final}
set previous [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
set clocked [expr {[lsearch $stages $stage] > [lsearch $stages cts]}]
if {[lsearch $stages $stage] >= [lsearch $stages cts]} {
  set corners {slow fast}
}

source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/macros.tcl
if {$stage eq [lindex $stages 0]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $block
} else {
  read_db $out/$previous.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$clocked} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

if {[file exists flow/$block/$stage.tcl]} {
  source flow/$block/$stage.tcl
} else {
  source flow/common/$stage.tcl
}

# SAVE
write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog $out/$stage.v

# REPORTS
if {[file exists flow/common/report_$stage.tcl]} {
  source flow/common/report_$stage.tcl
}
