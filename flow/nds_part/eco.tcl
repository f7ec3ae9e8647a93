set block $::env(FLOW_BLOCK)
set base $::env(FLOW_BASE)
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set corners {slow fast}

# DESIGN
source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/macros.tcl
read_db $base/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set db_block [ord::get_db_block]
set db [ord::get_db]

# The base kept the grant logic from its repairs for this patch. The patch may now replace or sweep it, and the
# repair below may size it.
source flow/nds_part/grant_logic.tcl
set grant_cells [grant_logic_cells $db_block $arb_pattern]
set grant_kept 0
foreach inst $grant_cells {
  if {[$inst isDoNotTouch] && ![string match port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr grant_kept
  }
}
puts "ECO grant logic: $grant_kept of [llength $grant_cells] cells kept by the base"

# TIMING BEFORE
foreach corner $corners {
  read_spef -corner $corner $base/final.spef
}
set before [list [corner_slack max slow] [corner_slack max fast] [corner_slack min slow] [corner_slack min fast]]

# START STATE
# Every cell's master and place, to count what the ECO adds, moves, resizes and removes. Fill is left out,
# since it is placed anew around the changes.
proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}
proc snapshot {} {
  global db_block
  set state {}
  foreach inst [$db_block getInsts] {
    if {![is_filler $inst]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}
set start [snapshot]

# Nets whose wires the ECO must redo
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}
proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# PATCH
# The patch names the cells of the changed RTL's netlist that the routed netlist lacks, the routed nets
# that they drive anew, and the added registers.
source $::env(FLOW_PATCH)
remove_fillers
global_route -start_incremental

set new_nets {}
proc patch_net {reference} {
  global db_block new_nets
  lassign $reference kind name
  switch $kind {
    routed {
      set net [$db_block findNet $name]
      if {$net eq "NULL"} {
        error "ECO no routed net $name"
      }
      return $net
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $db_block $name]
      }
      return [dict get $new_nets $name]
    }
    kept {
      if {![dict exists $new_nets eco_kept$name]} {
        dict set new_nets eco_kept$name [odb::dbNet_create $db_block eco_kept$name]
      }
      return [dict get $new_nets eco_kept$name]
    }
    default {
      error "ECO reference $reference is not handled"
    }
  }
}

# The arbiter's flops and clock leaf
set spares_used {}
set arbiter_flops {}
foreach inst [$db_block getInsts] {
  if {[string match $arb_pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend arbiter_flops $inst
  }
}
set arbiter_clock [[[lindex $arbiter_flops 0] findITerm CLK] getNet]
set arbiter_x 0
set arbiter_y 0
foreach inst $arbiter_flops {
  lassign [$inst getLocation] x y
  set arbiter_x [expr {$arbiter_x + $x / [llength $arbiter_flops]}]
  set arbiter_y [expr {$arbiter_y + $y / [llength $arbiter_flops]}]
}

# REGISTERS
# The added registers take spare flops, those on the arbiter's own clock leaf first, then the nearest others.
# Every spare already sits in a chain, so no chain changes its length. A spare keeps its own leaf: moved to the
# arbiter's later leaf, the first flop of a chain missed hold from its scan input.
set spare_flops {}
foreach inst [$db_block getInsts] {
  if {[string match spare_flop_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set other_leaf [expr {[[$inst findITerm CLK] getNet] ne $arbiter_clock}]
    lappend spare_flops [list $other_leaf [expr {abs($x - $arbiter_x) + abs($y - $arbiter_y)}] $inst]
  }
}
set spare_flops [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $spare_flops]] {lindex $entry 2}]
if {[llength $eco_registers] > [llength $spare_flops]} {
  error "ECO [llength $eco_registers] registers added, only [llength $spare_flops] spare flops"
}
foreach entry $eco_registers {
  lassign $entry name master_name output_pin output data
  set flop [lindex $spare_flops 0]
  set spare_flops [lrange $spare_flops 1 end]
  puts "ECO register $name on [$flop getName], clock [[[$flop findITerm CLK] getNet] getName]"

  # The database keeps the brackets of a name escaped, as the DEF writes them.
  $flop rename [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  lappend spares_used [$flop getName]
  connect [$flop findITerm D] [patch_net $data]
  set output_net [[$flop findITerm QN] getNet]
  if {[dict exists $new_nets [lindex $output 1]]} {
    foreach iterm [[dict get $new_nets [lindex $output 1]] getITerms] {
      connect $iterm $output_net
    }
    odb::dbNet_destroy [dict get $new_nets [lindex $output 1]]
  }
  dict set new_nets [lindex $output 1] $output_net
}
foreach entry $eco_points {
  error "ECO a point reconnected directly is not handled: $entry"
}

# PLACES OF THE PATCH
# Each patch cell belongs at the middle of what it connects to: the pins of the routed nets, the flops of the
# added registers, and the other patch cells, found by rounds of averaging. A cell that drives a routed net
# anew stands in place of its old driver.
proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}
set fixed {}
set anchored {}
set on_net {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set points {}
  foreach {pin reference} $pins {
    lassign $reference kind net_name
    set output [expr {[[[$db findMaster $master_name] findMTerm $pin] getIoType] eq "OUTPUT"}]
    if {$kind eq "new" && ![dict exists $new_nets $net_name]} {
      dict lappend on_net $net_name $name
      continue
    }
    set net [patch_net $reference]
    foreach iterm [$net getITerms] {
      if {$kind eq "routed" && $output && [$iterm isOutputSignal]} {
        dict set anchored $name [[$iterm getInst] getLocation]
      }
      lappend points [[$iterm getInst] getLocation]
    }
  }
  dict set fixed $name $points
}
set places {}
foreach entry $eco_cells {
  dict set places [lindex $entry 0] [list [expr {round($arbiter_x)}] [expr {round($arbiter_y)}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach entry $eco_cells {
    lassign $entry name master_name pins
    if {[dict exists $anchored $name]} {
      dict set places $name [dict get $anchored $name]
      continue
    }
    set points [dict get $fixed $name]
    foreach {pin reference} $pins {
      lassign $reference kind net_name
      if {[dict exists $on_net $net_name]} {
        foreach other [dict get $on_net $net_name] {
          if {$other ne $name} {
            lappend points [dict get $places $other]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places $name [middle $points]
    }
  }
}

# Unused spare gates by class
proc cell_class {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} name
  regsub {x[0-9]+(p[0-9]+)?$} $name {} name
  return $name
}
set spare_gates {}
foreach inst [$db_block getInsts] {
  if {[string match spare_gate_* [$inst getName]]} {
    dict lappend spare_gates [cell_class [[$inst getMaster] getName]] $inst
  }
}

# CELLS
# A patch cell takes the nearest unused spare gate of its kind within spare_reach of its place, or is a new
# cell there. The old driver of a net driven anew keeps its own function on a net of its own where the patch
# reads it there, and is swept if not.
set spare_reach [expr {15 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set kept_names {}
foreach entry $eco_cells {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] eq "kept"} {
      lappend kept_names [lindex $reference 1]
    }
  }
}
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  lassign [dict get $places $name] place_x place_y
  set inst NULL
  if {![dict exists $anchored $name] && [dict exists $spare_gates [cell_class $master_name]]} {
    set best {}
    foreach spare [dict get $spare_gates [cell_class $master_name]] {
      lassign [$spare getLocation] x y
      set distance [expr {abs($x - $place_x) + abs($y - $place_y)}]
      if {$distance <= $spare_reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $spare]
      }
    }
    if {$best ne ""} {
      set inst [lindex $best 1]
      dict set spare_gates [cell_class $master_name] [lsearch -all -inline -not -exact \
        [dict get $spare_gates [cell_class $master_name]] $inst]
      $inst setDoNotTouch 0
      lappend spares_used [$inst getName]
    }
  }
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $db_block [$db findMaster $master_name] eco[string trim $name _]]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "routed" && [[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
      set redrive [patch_net $reference]
      foreach driver [$redrive getITerms] {
        if {[$driver isOutputSignal]} {
          if {[lsearch -exact $kept_names [$redrive getName]] >= 0} {
            connect $driver [patch_net [list kept [$redrive getName]]]
          } else {
            $driver disconnect
          }
        }
      }
    }
  }
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO [$inst getName] ([[$inst getMaster] getName]) has no pin $pin for $name"
    }
    connect $iterm [patch_net $reference]
  }
}
puts "ECO [llength $eco_cells] patch cells: [expr {[llength $eco_cells] - [llength $added]}] on spare gates, [llength $added] new"

# SWEEP
# Logic whose outputs nobody reads any more goes, round by round; spares have no output net and stay.
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 ||
                                [$net getSigType] eq "CLOCK")} {
          set read 1
        }
      }
    }
    if {$outputs == 0 || $read || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set swept 1
  }
}
puts "ECO swept [llength $removed] cells: $removed"

# PLACEMENT
# Only the cells named are legalized; every other cell is locked for the while.
proc legalize {cells} {
  global db_block
  set locked {}
  foreach inst [$db_block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
legalize $added
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# CHANGES
# Cells added, moved, resized or removed since a snapshot. The nets of the first three are touched, but for
# spares that stay in place under a new name: connect has touched the nets that they changed.
proc changes_since {state} {
  global db_block
  set changes [dict create added {} moved {} resized {} removed {}]
  foreach inst [$db_block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $state $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $state $name] master_name location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
    if {$master_name ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    }
  }
  dict for {name entry} $state {
    if {[$db_block findInst $name] eq "NULL"} {
      dict lappend changes removed $name
    }
  }
  return $changes
}
proc touch_changes {changes} {
  global db_block spares_used
  foreach name [concat [dict get $changes added] [dict get $changes moved] [dict get $changes resized]] {
    if {[lsearch -exact $spares_used $name] >= 0} {
      continue
    }
    foreach iterm [[$db_block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
}

# ROUTING
# Only the touched nets lose their wires; the router keeps every other wire and routes these anew.
set rerouted {}
proc route_touched {} {
  global db_block touched rerouted reports route_iterations
  dict for {name net} $touched {
    if {[$db_block findNet $name] eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[lsearch -exact $rerouted $name] < 0} {
      lappend rerouted $name
    }
  }
  set touched {}
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations 0
  if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  puts "ECO $violations routing violations"
  if {$violations > 0} {
    error "ECO $violations violations left after detailed routing"
  }
}

# Worst setup and hold slack at both corners on extracted wires, in ps
proc extracted_slack {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  return [list [corner_slack max slow] [corner_slack max fast] [corner_slack min slow] [corner_slack min fast]]
}
touch_changes [changes_since $start]
route_touched
set slack [extracted_slack]
puts [format "ECO routed: wns %.1f ps (slow) %.1f ps (fast), worst hold %.1f ps (slow) %.1f ps (fast)" {*}$slack]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  -corner slow > $reports/eco_routed_setup.rpt

# TIMING REPAIR
# The base layout met setup by more than the aim, so a miss of the aim lies on the patch's paths. Repair
# sizes and buffers the patch alone: every start cell is locked and every flop kept, so the placement and
# the clock tree stay as they were. Each round is routed and extracted again.
set setup_aim 10
set flops [get_cells -quiet -hierarchical -filter "is_sequential == true"]
set_dont_touch $flops
set round 0
while {([tcl::mathfunc::min {*}[lrange $slack 0 1]] < $setup_aim || [tcl::mathfunc::min {*}[lrange $slack 2 3]] < 0)
       && $round < 3 && ![info exists ::env(FLOW_NO_REPAIR)]} {
  incr round
  set state [snapshot]
  set locked {}
  foreach inst [$db_block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {[tcl::mathfunc::min {*}[lrange $slack 0 1]] < $setup_aim} {
    repair_timing -setup -setup_margin $setup_aim -skip_cell_moves -match_cell_footprint
  }
  if {[tcl::mathfunc::min {*}[lrange $slack 2 3]] < 0} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves -match_cell_footprint
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changes [changes_since $state]
  legalize [lmap name [dict get $changes added] {$db_block findInst $name}]
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  touch_changes [changes_since $state]
  route_touched
  set slack [extracted_slack]
  puts [format "ECO repair round %d: %d added, %d resized; wns %.1f ps (slow) %.1f ps (fast), worst hold %.1f ps (slow) %.1f ps (fast)" \
    $round [llength [dict get $changes added]] [llength [dict get $changes resized]] {*}$slack]
}
unset_dont_touch $flops

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# SAVE
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# SUMMARY
set changes [changes_since $start]
set summary [format "ECO cells added %d, moved %d, resized %d, removed %d, spares used %d, nets rerouted %d; before: wns %.1f ps (slow) %.1f ps (fast), worst hold %.1f ps (slow) %.1f ps (fast)" \
  [llength [dict get $changes added]] [llength [dict get $changes moved]] [llength [dict get $changes resized]] \
  [llength [dict get $changes removed]] [llength $spares_used] [llength $rerouted] {*}$before]
set report [open $reports/eco_summary.rpt w]
puts $report $summary
dict for {kind names} $changes {
  puts $report "$kind: $names"
}
puts $report "spares used: $spares_used"
puts $report "rerouted: $rerouted"
close $report
puts $summary
source flow/common/report_final.tcl

# CLOCK LEAF OF THE ARBITER
set sinks 0
foreach iterm [$arbiter_clock getITerms] {
  if {[$iterm isInputSignal]} {
    incr sinks
  }
}
set report [open $reports/eco_clock_leaf.rpt w]
puts $report "[$arbiter_clock getName]: $sinks sinks"
foreach iterm [$arbiter_clock getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [get_pins [$iterm getName /]]
    puts $report [format "%s %.1f ps (slow) %.1f ps (fast)" [$iterm getName /] [clock_arrival $pin slow] [clock_arrival $pin fast]]
  }
}
report_clock_skew -corner slow >> $reports/eco_clock_leaf.rpt
close $report
