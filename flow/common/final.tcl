# ROUTED HOLD REPAIR
# The repair at global routing sees estimated wires. On the top's long axi_rdata inputs the extracted routes came
# out slower at FF than the estimate, and sign-off then read -2.0 ps on four ends where the flow read +0.4 ps (run
# area_main_1). So the routed block is extracted, and only ends under the routed margin get hold cells. Every
# cell that was there stays where it is, and only the nets of the new cells lose their wires.
set db_block [ord::get_db_block]

# At a level that sets routed_read_budgets, the port budgets are read again on the extracted wires, because they
# count from the register whose arrival lies nearest the mean, chosen when the constraints are read. Read with the
# stage's first estimate, they left the top's worst hold at FF 5.8 ps better than the final report and sign-off
# read it, and the round stopped short of a -0.01 ps end at sign-off (run reset_gates_1).
proc routed_slack {} {
  global platform routed_read_budgets
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  if {[info exists routed_read_budgets]} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
  return [list [corner_slack max slow] [corner_slack max fast] [corner_slack min slow] [corner_slack min fast]]
}

proc slew_violations {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  return [regexp -all {\(VIOLATED\)} $text]
}

proc cell_state {} {
  global db_block
  set state {}
  foreach inst [$db_block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc count_violations {path} {
  set violations 0
  if {[file exists $path]} {
    set report [open $path]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  return $violations
}

# Planned buffers that drive a pin over the slew limit on the extracted wire: the port buffers and the texture bus's
# repeaters, which the timing repairs leave alone. Each is sized up one step in the round below.
set planned_buffer_sizes {
  port_buffer* {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  texture_repeater* {BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
}
proc planned_size_up {inst} {
  global planned_buffer_sizes
  foreach {pattern sizes} $planned_buffer_sizes {
    if {[string match $pattern [$inst getName]]} {
      set master [[$inst getMaster] getName]
      if {[dict exists $sizes $master]} {
        return [dict get $sizes $master]
      }
      return ""
    }
  }
  return ""
}
proc slow_port_buffers {} {
  global db_block planned_buffer_sizes
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set buffers {}
  foreach {match inst_name pin_name} [regexp -all -inline {\n(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set inst [$db_block findInst [string map {"\\" ""} $inst_name]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach {pattern sizes} $planned_buffer_sizes {
          if {[string match $pattern [$driver getName]] && [lsearch -exact $buffers $driver] < 0} {
            lappend buffers $driver
          }
        }
      }
    }
  }
  return $buffers
}

set slack [routed_slack]
set slow_buffers [slow_port_buffers]
set slew_pins [slew_violations]
puts [format "ROUTED HOLD before: wns %.1f ps (slow) %.1f ps (fast), worst hold %.1f ps (slow) %.1f ps (fast), %d planned buffers driving pins over the slew limit, %d pins over the slew limit" \
  {*}$slack [llength $slow_buffers] $slew_pins]
set round 0
while {([tcl::mathfunc::min {*}[lrange $slack 2 3]] < $routed_hold_margin || [llength $slow_buffers] > 0 || $slew_pins > 0) && $round < 2} {
  incr round
  set before [cell_state]

  # Repair with every placed cell locked
  set locked {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  # A level that names hold delay cells lets the hold repair, and only it, use them (see its setup).
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $routed_hold_margin -skip_cell_moves {*}$hold_repair_options
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }

  # The timing repairs take buffers out of the scan enable's tree, which both modes hold constant, and the repair
  # on the global routes estimated the merged nets within the slew limit. On the extracted wire one BUFx12f with
  # 158 scan enable loads of the texture stage read up to 422 ps at SS against 320 (run reset_gates_1). Such nets
  # are repaired here with the case lifted.
  if {$slew_pins > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A planned buffer that drives a long wire misses the slew limit once the wire is extracted: the top's port
  # buffers of scan_out[72] and scan_out[73] read 364 ps against 320 ps at SS (run area_main_2), and one texture
  # repeater's input 321.3 ps after the middle stretch of its bit (run area_main_5). Such a buffer is sized up one
  # step in place, past its dont_touch mark, which keeps it from the timing repairs.
  foreach inst $slow_buffers {
    set larger [planned_size_up $inst]
    if {$larger eq ""} {
      error "ROUTED HOLD no larger size for [$inst getName] ([[$inst getMaster] getName])"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $larger]
    $inst setDoNotTouch 1
  }

  # New and resized cells
  set changed {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }

  # Legalize those alone
  set locked {}
  foreach inst [$db_block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -congestion_report_file $reports/final_hold_congestion.rpt

  # Reroute their nets
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set limits [list -droute_end_iter $route_iterations]
  if {[info exists route_time_limit]} {
    lappend limits -droute_time_limit $route_time_limit
  }
  detailed_route -output_drc $reports/final_hold_drc.rpt {*}$limits -verbose 1
  set violations [count_violations $reports/final_hold_drc.rpt]
  if {$violations > 0} {
    error "ROUTED HOLD $violations violations left after routing the repair"
  }

  set slack [routed_slack]
  set slow_buffers [slow_port_buffers]
  set slew_pins [slew_violations]
  puts [format "ROUTED HOLD round %d: %d cells added or resized, %d nets rerouted; wns %.1f ps (slow) %.1f ps (fast), worst hold %.1f ps (slow) %.1f ps (fast), %d pins over the slew limit" \
    $round [llength $changed] [llength $rerouted] {*}$slack $slew_pins]
}
if {[llength $slow_buffers] > 0} {
  error "ROUTED HOLD planned buffers still driving pins over the slew limit: [lmap inst $slow_buffers {$inst getName}]"
}
if {$slew_pins > 0} {
  error "ROUTED HOLD $slew_pins pins still over the slew limit"
}
write_db $out/final_hold.odb

# FILL
# Fillers carry only the rails, so they go in after routing without touching a wire.
filler_placement $filler_cells
global_connect
check_placement -verbose
