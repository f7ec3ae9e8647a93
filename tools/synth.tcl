# ARGUMENTS
# Resets and black boxes are comma-separated lists, and "-" stands for no black box.
lassign $argv top sdc out_dir threads resets blackboxes
set sources [lrange $argv 6 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# RVT comes first because the first library sets the time unit (ps). The fakerams come last, in ns and pF.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty -cache [file join [file dirname $out_dir] liberty_cache] {*}$cell_libs
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# The platform's own bars, then every flop without a scan twin (DFFHQx4 and the falling-edge and latch cells),
# the scan flops that the layout flow swaps in itself, and every clock gate but the one that the wrapper uses.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# REGISTERS
set_reset_inputs [split $resets ,]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 8

# DESIGN
# A report build keeps the modules, so that its paths name the units they run through. Its netlist is only
# read for the reports.
set report_build [info exists env(SYNTH_REPORT_BUILD)]
if {$report_build} {
  set_keep_hierarchy -all -across
}
if {$blackboxes ne "-"} {
  foreach box [split $blackboxes ,] { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# An ECO build follows the choices of the base build (SYNTH_LIKE), so that its netlist differs from the base's
# only where the RTL does, and the routed base can be proved against it after the patch.
set like {}
if {[info exists env(SYNTH_LIKE)]} {
  set like [list -like $env(SYNTH_LIKE)]
}
if {$report_build} {
  synthesize -effort high
} else {
  synthesize -effort high -stages $out_dir/stages {*}$like
}

# RESULTS
write_netlist $out_dir/gates.v
write_register_record $out_dir/registers.tsv
if {!$report_build} {
  write_hints $out_dir/hints
}
report_results > $out_dir/results.txt
report_choices > $out_dir/choices.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -group_path_count 40 > $out_dir/paths.txt
report_checks -path_count 400 -format end > $out_dir/endpoints.txt
