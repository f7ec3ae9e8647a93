# PORT REGISTER BRANCHES
# A group of port registers that the tree would clock near the mean is given a branch of its own, so that it can
# stand ahead of the mean (capture registers behind an input without a minimum delay) or behind it (launch registers
# of an output). The tree is built with the groups on it, so that it reaches every edge. Then the groups are taken off
# it, the tree buffers left without loads are removed, and each group gets a branch: leaves of nearby registers,
# middle buffers that each span about the same wire, and a trunk that hangs on a tree net near it, behind none or a
# few delay cells. All cells of a branch are of one threshold flavour.
#
# The offset of a branch from the mean of all registers scales between corners with its make-up. The tree's latency
# grows about 1.64 times from FF to SS, RVT cells about 1.96 times, and wire not at all. A capture group that is to
# keep its advance at SS and FF alike therefore takes RVT cells behind an early tap.

proc branch_group_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "BRANCH no register matches $pattern"
  }
  return $found
}

proc detach_branch_groups {} {
  global branch_groups branch_registers
  set branch_registers {}
  set emptied {}
  foreach {group pattern flavour aims} $branch_groups {
    set registers [branch_group_registers $pattern]
    foreach inst $registers {
      set pin [$inst findITerm CLK]
      dict set emptied [[$pin getNet] getName] 1
      $pin disconnect
    }
    dict set branch_registers $group $registers
  }

  # Tree buffers that drive nothing any more, up to the first that still drives a load
  set removed 0
  set pending [dict keys $emptied]
  while {[llength $pending] > 0} {
    set net [[ord::get_db_block] findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend pending [$input_net getName]
    }
  }
  set count [tcl::mathop::+ {*}[lmap {group registers} $branch_registers {llength $registers}]]
  puts "BRANCH $count registers in [dict size $branch_registers] groups taken off the tree, $removed tree buffers left without loads removed"
}

# Mean arrival of the registers outside every group; macros and registers of the divided clock are left out, as in
# the port budgets.
proc branch_other_mean {corner} {
  global branch_registers
  set grouped {}
  dict for {group registers} $branch_registers {
    foreach inst $registers {
      dict set grouped [$inst getName] 1
    }
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [dict exists $grouped [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      continue
    }
    if {[catch {clock_arrival $pin $corner} arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [list $count [expr {$total / $count}]]
}

# Split a list of {x y item} in halves along the longer side of its box, down to parts of at most size entries
proc branch_split {entries size} {
  if {[llength $entries] <= $size} {
    return [list [list leaf $entries]]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $entries]
  set half [expr {[llength $ordered] / 2}]
  return [concat [branch_split [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [branch_split [lrange $ordered $half end] $size]]
}

# The parts of a branch: leaves of at most branch_leaf_size registers, gathered by place under branch_middles
# middle buffers, which the trunk drives. A tree six levels deep let small differences of wire add up level by
# level, to 43 ps at SS with RVT cells.
proc branch_parts {entries} {
  global branch_leaf_size branch_middles
  set leaves {}
  foreach part [branch_split $entries $branch_leaf_size] {
    set members [lindex $part 1]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
    lappend leaves [list $x $y $part]
  }
  set middles [lmap group [branch_halves $leaves $branch_middles] {list node [lmap entry $group {lindex $entry 2}]}]
  return [list node $middles]
}

# Split a list of {x y item} at the middle of the longer side of its box into the given number of groups, so that
# each middle buffer spans about the same wire whatever the number of leaves it drives
proc branch_halves {entries count} {
  if {$count <= 1 || [llength $entries] < 2} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  set low {}
  set high {}
  foreach entry $entries {
    if {[lindex $entry $axis] < $middle} {
      lappend low $entry
    } else {
      lappend high $entry
    }
  }
  return [concat [branch_halves $low [expr {$count / 2}]] [branch_halves $high [expr {$count / 2}]]]
}

# Cells of a part of the split, made from the bottom up; returns {buffer x y}
proc branch_make {group part flavour} {
  global db db_block branch_cells branch_samples branch_leaf_cell branch_node_cell
  lassign $part kind content
  if {$kind eq "leaf"} {
    set master [format $branch_leaf_cell $flavour]
    set loads [lmap entry $content {[lindex $entry 2] findITerm CLK}]
    set points [lmap entry $content {lrange $entry 0 1}]
  } else {
    set master [format $branch_node_cell $flavour]
    set children [lmap child $content {branch_make $group $child $flavour}]
    set loads [lmap child $children {[lindex $child 0] findITerm A}]
    set points [lmap child $children {lrange $child 1 2}]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set index [llength [dict get $branch_cells $group]]
  set buffer [odb::dbInst_create $db_block [$db findMaster $master] clkbuf_branch_${group}_$index]
  dict lappend branch_cells $group $buffer
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $db_block branch_clock_${group}_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }

  # A leaf is sampled at the registers nearest to and farthest from its middle.
  if {$kind eq "leaf"} {
    set ranked [lsort -integer -index 0 [lmap entry $content {
      list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] [lindex $entry 2]}]]
    dict lappend branch_samples $group [[lindex $ranked 0 1] findITerm CLK] [[lindex $ranked end 1] findITerm CLK]
  }
  return [list $buffer $x $y]
}

# Delay cells in series ahead of a branch's trunk, made anew; returns the input that the tap net is to meet
proc branch_delay_chain {group count flavour} {
  global db db_block branch_trunks branch_delay_cell
  foreach inst [$db_block getInsts] {
    if {[string match clkbuf_branch_${group}_delay* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set trunk [dict get $branch_trunks $group]
  set head [$trunk findITerm A]
  set tap [$head getNet]
  if {$tap ne "NULL"} {
    $head disconnect
  }
  lassign [$trunk getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $db_block [$db findMaster [format $branch_delay_cell $flavour]] \
      clkbuf_branch_${group}_delay$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $db_block branch_clock_${group}_delay$index]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $head connect $net
    set head [$delay findITerm A]
  }
  if {$tap ne "NULL"} {
    $head connect $tap
  }
  return $head
}

# Arrival of each sample of a group at one corner
proc branch_sample_arrivals {group corner} {
  global branch_samples
  lmap pin [dict get $branch_samples $group] {clock_arrival [get_pins [$pin getName /]] $corner}
}

# Offsets of a group's sample arrivals from the estimated mean of all registers: the other registers' mean as last
# read, every other group at its own last reading (or at its aim before it is built), and this group at its samples.
proc branch_offsets {group corner arrivals} {
  global branch_registers branch_other branch_readings branch_aims
  lassign [dict get $branch_other $corner] count other_mean
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set total [expr {$count * $other_mean}]
  set registers $count
  dict for {name members} $branch_registers {
    set size [llength $members]
    if {$name eq $group} {
      set group_mean $mean
    } elseif {[dict exists $branch_readings $name $corner]} {
      set group_mean [dict get $branch_readings $name $corner]
    } else {
      set group_mean [expr {$other_mean + [dict get $branch_aims $name $corner]}]
    }
    set total [expr {$total + $size * $group_mean}]
    incr registers $size
  }
  set reference [expr {$total / $registers}]
  return [list [expr {$mean - $reference}] [expr {[tcl::mathfunc::min {*}$arrivals] - $reference}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $reference}] $mean]
}

# Error of a set of readings against a group's aims, with a penalty where a sample leaves the limit
proc branch_error {group readings} {
  global branch_aims branch_limit
  set error 0.0
  foreach corner {slow fast} {
    lassign [dict get $readings $corner] offset earliest latest
    set error [expr {$error + abs($offset - [dict get $branch_aims $group $corner])}]
    if {max(abs($earliest), abs($latest)) > $branch_limit} {
      set error [expr {$error + 1000.0}]
    }
  }
  return $error
}

# One choice of tap, delay count and trunk cell, timed; returns {error readings}
proc branch_trial {group tap delays trunk_master} {
  global db branch_trunks branch_flavours
  set flavour [dict get $branch_flavours $group]
  [dict get $branch_trunks $group] swapMaster [$db findMaster [format $trunk_master $flavour]]
  set head [branch_delay_chain $group $delays $flavour]
  $head disconnect
  $head connect $tap
  estimate_parasitics -placement
  set readings {}
  foreach corner {slow fast} {
    dict set readings $corner [branch_offsets $group $corner [branch_sample_arrivals $group $corner]]
  }
  return [list [branch_error $group $readings] $readings]
}

# Tree nets ahead of every clock gate within reach of a point, the port's own net left out, with the arrival at
# their drivers
proc branch_taps {x y} {
  global clock_net branch_reach dbu
  set reach [expr {round($branch_reach * $dbu)}]
  set taps {}
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]] && ![string match clkbuf_branch_* [$inst getName]]} {
        set output [$inst findITerm Y]
        lappend pending [$output getNet]
        lassign [$inst getLocation] tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach} {
          set pin [get_pins [$output getName /]]
          lappend taps [list [$output getNet] [clock_arrival $pin slow] [clock_arrival $pin fast]]
        }
      }
    }
  }
  return $taps
}

# The choice of tap, delay count and trunk cell. Each trunk cell is timed once on a first tap, and the delay cell once,
# which foretells every choice from the arrival at its tap. The twelve choices foretold best are then timed in full.
proc tune_register_branch {group} {
  global branch_trunks branch_trunk_cells branch_delay_limit branch_flavours branch_readings
  set trunk [dict get $branch_trunks $group]
  lassign [$trunk getLocation] x y
  set taps [branch_taps $x $y]
  if {[llength $taps] == 0} {
    error "BRANCH no tree net within reach of $group"
  }
  set first_net [lindex $taps 0 0]
  set head_pin [get_pins [$trunk getName]/A]

  set behind {}
  foreach master $branch_trunk_cells {
    branch_trial $group $first_net 0 $master
    foreach corner {slow fast} {
      set head [clock_arrival $head_pin $corner]
      dict set behind $master $corner [lmap value [branch_sample_arrivals $group $corner] {expr {$value - $head}}]
    }
  }
  set step {}
  branch_trial $group $first_net 1 [lindex $branch_trunk_cells 0]
  foreach corner {slow fast} {
    dict set step $corner [clock_arrival $head_pin $corner]
  }
  branch_trial $group $first_net 0 [lindex $branch_trunk_cells 0]
  foreach corner {slow fast} {
    dict set step $corner [expr {[dict get $step $corner] - [clock_arrival $head_pin $corner]}]
  }

  set foretold {}
  foreach tap $taps {
    lassign $tap net slow fast
    set arrival [dict create slow $slow fast $fast]
    for {set delays 0} {$delays <= $branch_delay_limit} {incr delays} {
      foreach master $branch_trunk_cells {
        set readings {}
        foreach corner {slow fast} {
          set start [expr {[dict get $arrival $corner] + $delays * [dict get $step $corner]}]
          dict set readings $corner [branch_offsets $group $corner \
            [lmap value [dict get $behind $master $corner] {expr {$start + $value}}]]
        }
        lappend foretold [list $net $delays $master $readings]
      }
    }
  }

  # The forecast leaves out the wire to the tap and the load that the branch puts on it, so a second round of
  # choices is foretold again with the mean error of the first round's, and timed too.
  set best {}
  set timed {}
  set bias {slow 0.0 fast 0.0}
  for {set round 0} {$round < 2} {incr round} {
    set ranked {}
    foreach choice $foretold {
      lassign $choice net delays master readings
      if {[dict exists $timed "$net $delays $master"]} {
        continue
      }
      set shifted {}
      foreach corner {slow fast} {
        dict set shifted $corner [lmap value [dict get $readings $corner] {expr {$value + [dict get $bias $corner]}}]
      }
      lappend ranked [list [branch_error $group $shifted] $net $delays $master $readings]
    }
    set misses {slow {} fast {}}
    foreach choice [lrange [lsort -real -index 0 $ranked] 0 11] {
      lassign $choice foretold_error net delays master foretold_readings
      lassign [branch_trial $group $net $delays $master] error readings
      dict set timed "$net $delays $master" 1
      foreach corner {slow fast} {
        dict lappend misses $corner [expr {[lindex [dict get $readings $corner] 0] - [lindex [dict get $foretold_readings $corner] 0]}]
      }
      puts [format "BRANCH %s try %s behind %d, %s: foretold %.1f, timed %.1f (%.1f, %.1f)" $group [$net getName] $delays \
        $master $foretold_error $error [lindex [dict get $readings slow] 0] [lindex [dict get $readings fast] 0]]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $delays $master $readings]
      }
    }
    foreach corner {slow fast} {
      set values [dict get $misses $corner]
      dict set bias $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  lassign $best error net delays master readings
  branch_trial $group $net $delays $master
  foreach corner {slow fast} {
    dict set branch_readings $group $corner [lindex [dict get $readings $corner] 3]
  }
  puts [format "BRANCH %s trunk %s behind %d delay cells from %s of %d nets: %s" $group \
    [format $master [dict get $branch_flavours $group]] $delays [$net getName] [llength $taps] \
    [join [lmap corner {slow fast} {
      lassign [dict get $readings $corner] offset earliest latest
      format "%.1f ps (%.1f to %.1f) at %s" $offset $earliest $latest $corner}] ", "]]
  if {$error >= 1000.0} {
    error "BRANCH no branch of $group within the limit of the mean"
  }
}

proc branch_keep {group} {
  global db_block
  set kept {}
  foreach inst [$db_block getInsts] {
    if {[string match clkbuf_branch_${group}_* [$inst getName]]} {
      lappend kept $inst
    }
  }
  set_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
  set_dont_touch [get_nets [lmap inst $kept {[[$inst findITerm Y] getNet] getName}]]
}

proc branch_release {group} {
  global db_block
  set kept {}
  foreach inst [$db_block getInsts] {
    if {[string match clkbuf_branch_${group}_* [$inst getName]]} {
      lappend kept $inst
    }
  }
  unset_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
  unset_dont_touch [get_nets [lmap inst $kept {[[$inst findITerm Y] getNet] getName}]]
}

proc build_register_branches {} {
  global branch_groups branch_registers branch_cells branch_samples branch_trunks branch_flavours branch_readings
  global branch_other branch_leaf_size branch_aims
  set branch_cells {}
  set branch_aims {}
  set branch_samples {}
  set branch_trunks {}
  set branch_flavours {}
  set branch_readings {}
  set branch_other {}
  foreach corner {slow fast} {
    dict set branch_other $corner [branch_other_mean $corner]
  }
  foreach {group pattern flavour aims} $branch_groups {
    dict set branch_cells $group {}
    dict set branch_flavours $group $flavour
    dict set branch_aims $group $aims
  }
  foreach {group pattern flavour aims} $branch_groups {
    set entries [lmap inst [dict get $branch_registers $group] {concat [$inst getLocation] [list $inst]}]
    set trunk [lindex [branch_make $group [branch_parts $entries] $flavour] 0]
    dict set branch_trunks $group $trunk
    global_connect
    detailed_placement
    tune_register_branch $group
    detailed_placement
    branch_keep $group
  }
}

# After later steps have moved the tree, each branch is chosen again against the registers as they then stand.
proc retune_register_branches {} {
  global branch_groups branch_other
  estimate_parasitics -placement
  foreach corner {slow fast} {
    dict set branch_other $corner [branch_other_mean $corner]
  }
  foreach {group pattern flavour aims} $branch_groups {
    branch_release $group
    tune_register_branch $group
    detailed_placement
    branch_keep $group
  }
}

# Offsets of every register of every group from the mean of all registers, at the slow and fast corners
proc report_register_branches {} {
  global branch_groups branch_registers
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach {group pattern flavour aims} $branch_groups {
      set offsets [lmap inst [dict get $branch_registers $group] {
        expr {[clock_arrival [get_pins [$inst getName]/CLK] $corner] - $mean}}]
      puts [format "BRANCH %s at %s: mean %.1f ps (%.1f to %.1f) from the mean of all registers, %.1f ps" $group $corner \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets] $mean]
    }
  }
}
