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
