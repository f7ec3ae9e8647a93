# One corner a session: with several corners loaded, each view would take the slow corner's clock-to-output.
set block $::env(FLOW_BLOCK)
set out $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source flow/$block/setup.tcl
source flow/common/platform.tcl
read_db $out/final.odb
read_spef $out/final.spef

# The view is written from the constraints without their driving cells, which the timing model would
# otherwise count into every arc from the clock port.
set constraints [open $::env(FLOW_SDC)]
set kept {}
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
close $constraints
set view_sdc $out/${block}_view_$corner.sdc
set file [open $view_sdc w]
puts $file [join $kept "\n"]
close $file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${block}_$corner $out/${block}_$corner.lib
