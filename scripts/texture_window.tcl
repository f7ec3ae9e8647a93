set block nds_top
set out $::env(FLOW_OUT)
set corners {slow typical fast}
source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/macros.tcl
read_db $::env(FLOW_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/nds_top_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# A routed stage is timed on its own extraction, an earlier one on its global routes.
set spef [file rootname $::env(FLOW_DB)].spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -global_routing
}

# STAGE OFFSETS
# Each stage's registers against the mean clock arrival of all registers of clk, as the port window counts them
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  foreach group {u_tex_west u_tex_east} {
    set offsets {}
    foreach pin [get_pins -hierarchical "$group.data_out*/CLK"] {
      lappend offsets [expr {[clock_arrival $pin $corner] - $mean}]
    }
    if {[llength $offsets] != 528} {
      error "WINDOW $group has [llength $offsets] registers, not 528"
    }
    puts [format "WINDOW %s %-7s mean %.1f ps, offset %+.1f ps (%+.1f to %+.1f)" $group $corner $mean \
      [expr {[tcl::mathop::+ {*}$offsets] / 528.0}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# BUS EDGES
# The worst edge at a repeater or stage 2 input over the corners, against the cells' own limit of 320 ps
set worst 0.0
set worst_pin ""
set over 0
set limit_ps 320.0
foreach pin [concat [get_pins texture_repeater*/A] [get_pins -hierarchical u_tex_east.data_out*/D]] {
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $limit_ps} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  error "WINDOW no texture bus pin found"
}
puts [format "WINDOW bus worst edge %.1f ps at %s, %d pins over %.0f ps" $worst $worst_pin $over $limit_ps]
