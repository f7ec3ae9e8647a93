# Instances of one master, in the order of the indices in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Standard-cell and macro area of the netlist, in um2
proc netlist_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Output pins of the block's macros, where the paths of their read data start
proc macro_output_pins {} {
  global block_macros
  set pins {}
  foreach macro $block_macros {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
    if {[llength $cells] > 0} {
      set pins [concat $pins [get_pins -of_objects $cells -filter "direction == output"]]
    }
  }
  return $pins
}

# Data inputs of the block's macros, where their hold checks end
proc macro_input_pins {} {
  global block_macros
  set pins {}
  foreach macro $block_macros {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
    if {[llength $cells] > 0} {
      set pins [concat $pins [get_pins -of_objects $cells -filter "direction == input && name != clk"]]
    }
  }
  return $pins
}

# Worst slack of the paths to (-to) or through (-through) a set of pins, in ps, from the timer's path report
proc worst_slack_at {side pins delay corner} {
  sta::with_output_to_variable text {report_checks -path_delay $delay $side $pins -corner $corner -digits 3}
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    error "no path to the pins at the $corner corner"
  }
  return $slack
}

# Latency of a pin at one corner, midway between its early and late rising arrival
proc clock_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# How far the latest macro clock pin runs ahead of the registers' mean arrival, in ps
proc macro_advance {corner} {
  global block_macros
  set latest {}
  foreach macro $block_macros {
    foreach pin [get_pins -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $macro"] -filter "name == clk"] {
      set arrival [clock_arrival $pin $corner]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return [expr {[mean_clock_arrival clk $corner] - $latest}]
}

# Worst slack of the whole block at one corner, in ps
# The report gives one path for each path group, the AXI4-Lite clock's among them, so the least slack is taken.
proc corner_slack {delay corner} {
  sta::with_output_to_variable text {report_checks -path_delay $delay -corner $corner -digits 3}
  set slacks [lmap {match slack} [regexp -all -inline {([-0-9.]+)\s+slack} $text] {set slack}]
  if {[llength $slacks] == 0} {
    error "no $delay path at the $corner corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
