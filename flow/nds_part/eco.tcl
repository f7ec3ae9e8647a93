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

# New cells join the arbiter's group in the ECO region, and start at its flops.
set eco_group [$db_block findGroup eco_group]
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

proc cell_class {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} name
  regsub {x[0-9]+(p[0-9]+)?$} $name {} name
  return $name
}

# Unused spare gates by class, nearest the arbiter first
set spare_gates {}
foreach inst [$db_block getInsts] {
  if {[string match spare_gate_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend spare_gates [cell_class [[$inst getMaster] getName]] \
      [list [expr {abs($x - $arbiter_x) + abs($y - $arbiter_y)}] $inst]
  }
}
dict for {class entries} $spare_gates {
  dict set spare_gates $class [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
}

# A cell that drives a routed net anew stands by that net's loads, in place of its old driver; the others
# take a spare gate of their kind where one is left, or join the arbiter's group in the ECO region. The old
# driver keeps its own function on a net of its own where the patch reads it there, and is swept if not.
set kept_names {}
foreach entry $eco_cells {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] eq "kept"} {
      lappend kept_names [lindex $reference 1]
    }
  }
}
set added {}
set spares_used {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set class [cell_class $master_name]
  set redrives {}
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "routed" && [[[$db findMaster $master_name] findMTerm $pin] getIoType] eq "OUTPUT"} {
      lappend redrives [patch_net $reference]
    }
  }
  if {$redrives eq "" && [dict exists $spare_gates $class] && [llength [dict get $spare_gates $class]] > 0} {
    set inst [lindex [dict get $spare_gates $class] 0]
    dict set spare_gates $class [lrange [dict get $spare_gates $class] 1 end]
    $inst setDoNotTouch 0
    lappend spares_used [$inst getName]
  } else {
    set inst [odb::dbInst_create $db_block [$db findMaster $master_name] eco[string trim $name _]]
    $inst setLocation [expr {round($arbiter_x)}] [expr {round($arbiter_y)}]
    $inst setPlacementStatus PLACED
    if {$redrives eq ""} {
      $eco_group addInst $inst
    }
    lappend added $inst
  }
  foreach redrive $redrives {
    foreach driver [$redrive getITerms] {
      if {[$driver isOutputSignal]} {
        $inst setLocation {*}[[$driver getInst] getLocation]
        if {[lsearch -exact $kept_names [$redrive getName]] >= 0} {
          connect $driver [patch_net [list kept [$redrive getName]]]
        } else {
          $driver disconnect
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

# REGISTERS
# The added registers take spare flops, those on the arbiter's own clock leaf first, then the nearest others,
# whose clock pins move to that leaf. Every spare already sits in a chain, so no chain changes its length.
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
  $flop rename $name
  lappend spares_used $name
  if {[[$flop findITerm CLK] getNet] ne $arbiter_clock} {
    connect [$flop findITerm CLK] $arbiter_clock
  }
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
# New cells in the ECO region start at the middle of the cells that they connect to, and only new cells
# are legalized.
proc neighbours_middle {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return [$inst getLocation]
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set region_box [lindex [[$eco_group getRegion] getBoundaries] 0]
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    if {[$inst getGroup] ne "NULL"} {
      lassign [neighbours_middle $inst] x y
      $inst setLocation [expr {min(max($x, [$region_box xMin]), [$region_box xMax] - [[$inst getMaster] getWidth])}] \
        [expr {min(max($y, [$region_box yMin]), [$region_box yMax] - [[$inst getMaster] getHeight])}]
    }
  }
}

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
# Cells added, moved, resized or removed since a snapshot; the nets of the first three are touched.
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
  global db_block
  foreach name [concat [dict get $changes added] [dict get $changes moved] [dict get $changes resized]] {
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

# TIMING REPAIR
# The base layout met setup by more than the aim, so a miss of the aim lies on the patch's paths. Repair
# moves no cell and resizes no flop, so the clock tree keeps its sinks, and each round is routed and
# extracted again.
set setup_aim 10
set flops [get_cells -quiet -hierarchical -filter "is_sequential == true"]
set_dont_touch $flops
set round 0
while {([tcl::mathfunc::min {*}[lrange $slack 0 1]] < $setup_aim || [tcl::mathfunc::min {*}[lrange $slack 2 3]] < 0)
       && $round < 3 && ![info exists ::env(FLOW_NO_REPAIR)]} {
  incr round
  set state [snapshot]
  global_route -start_incremental
  if {[tcl::mathfunc::min {*}[lrange $slack 0 1]] < $setup_aim} {
    repair_timing -setup -setup_margin $setup_aim -skip_cell_moves
  }
  if {[tcl::mathfunc::min {*}[lrange $slack 2 3]] < 0} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves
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
