# One corner a session: with several corners loaded, each view would take the slow corner's clock-to-output.
set block $::env(FLOW_BLOCK)
set out $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source flow/$block/setup.tcl
# A top of the ECO revision reads the ECO partition's abstract and views.
if {[info exists ::env(FLOW_PART_DIR)]} {
  set block_abstracts [list [file join $::env(FLOW_PART_DIR) nds_part.lef]]
  set block_views [list [file join $::env(FLOW_PART_DIR) nds_part_%s.lib]]
}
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

# PORT REGISTER LATENCY
# The mean clock arrival at the registers behind the block's ports (scan ports aside), which the level above
# aims the block's clock pin at, corner by corner.
set inputs [get_ports -filter "direction == input" *]
set scan_ports [get_ports {scan_* test_mode}]
set data_inputs {}
foreach port $inputs {
  if {[get_full_name $port] ni [concat [list $clock_port] [lmap scan $scan_ports {get_full_name $scan}]]} {
    lappend data_inputs $port
  }
}
set data_outputs [get_ports -filter "direction == output" *]
set data_outputs [lmap port $data_outputs {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [get_property $cell is_sequential] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
# One corner is loaded, so the arrival is read from the session's only scene, midway between early and late.
# Registers on another clock (the top's AXI4-Lite clock) are counted apart and left out of the mean.
set total 0.0
set counted 0
set other_clock 0
dict for {name cell} $port_registers {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set total [expr {$total + ($early + $late) / 2.0}]
    incr counted
  } elseif {[regexp {\((\S+) \^\) r [-0-9.]+:[-0-9.]+} $text]} {
    incr other_clock
  } else {
    error "no rising clock arrival at [get_full_name $pin]"
  }
}
if {$counted == 0} {
  error "no register behind the ports"
}
set file [open $out/${block}_clock_$corner.txt w]
puts $file [format "port_registers %d\nport_register_latency_ps %.1f" $counted [expr {$total / $counted}]]
if {$other_clock > 0} {
  puts $file [format "other_clock_registers %d" $other_clock]
}
close $file
