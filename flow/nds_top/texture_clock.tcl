# TEXTURE STAGE CLOCKS
# tex_in has no minimum delay from the mean register arrival, and the input path is only a port buffer, so stage 1
# must be clocked ahead of the mean or its bits need hold cells. Stage 2 launches tex_out and is clocked after the
# mean, which balances the mean and gives its outputs the same room. The tree is built with the stages on it, so
# that it reaches both edges. Then both stages are taken off it, the tree buffers left without loads are removed,
# and each stage gets a branch of its own: a trunk at the middle of the stage and a leaf buffer for each group of
# registers along the edge. The trunk's input net and cell are chosen against the other registers' mean at the slow
# and fast corners. An advance made of cells grows from FF to SS with the cells, and the port-register window
# bounds it at SS, so the hold behind tex_in at FF is what is left to the hold repair.
proc texture_stage_registers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix.data_out*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 528} {
    error "TEXTURE CLOCK [llength $found] registers of $prefix, not 528"
  }
  return $found
}

proc detach_texture_clocks {} {
  global texture_clock_pins
  set texture_clock_pins {}
  set emptied {}
  foreach prefix {u_tex_west u_tex_east} {
    foreach inst [texture_stage_registers $prefix] {
      set pin [$inst findITerm CLK]
      dict set emptied [[$pin getNet] getName] 1
      $pin disconnect
      dict lappend texture_clock_pins $prefix $pin
    }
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
  puts "TEXTURE CLOCK 1056 registers taken off the tree, $removed tree buffers left without loads removed"
}

# Mean arrival of the registers outside the texture stages, and of one register on each leaf of a branch
proc texture_other_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_tex_* $name] || [get_property [$pin instance] is_macro]} {
      continue
    }
    if {[catch {clock_arrival $pin $corner} arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Mean, earliest and latest arrival of one register on each leaf of a branch
proc branch_arrivals {samples corner} {
  set arrivals [lmap pin $samples {clock_arrival [get_pins [$pin getName /]] $corner}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Delay buffers in series ahead of a branch's trunk, made anew; returns the input that the tap net is to meet
proc texture_delay_chain {side trunk count} {
  global db db_block texture_delay_buffers
  foreach inst [$db_block getInsts] {
    if {[string match clkbuf_texture_${side}_delay_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set head [$trunk findITerm A]
  lassign [$trunk getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $db_block [$db findMaster [dict get $texture_delay_buffers $side]] \
      clkbuf_texture_${side}_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $db_block texture_clock_${side}_delay_$index]
    $net setSigType CLOCK
    set tap [$head getNet]
    $head disconnect
    [$delay findITerm Y] connect $net
    $head connect $net
    if {$tap ne "NULL"} {
      [$delay findITerm A] connect $tap
    }
    set head [$delay findITerm A]
  }
  global_connect
  return $head
}

proc build_texture_branch {prefix side aims} {
  global texture_clock_pins texture_leaf_size texture_leaf_buffers texture_trunk_buffers texture_clock_reach
  global clock_net dbu db db_block texture_other_means texture_clock_limit texture_delay_limit
  set pins [dict get $texture_clock_pins $prefix]

  # Leaves: registers in order along the edge, in equal groups
  set ordered [lsort -integer -index 0 [lmap pin $pins {list [lindex [[$pin getInst] getLocation] 1] $pin}]]
  set groups [expr {([llength $ordered] + $texture_leaf_size - 1) / $texture_leaf_size}]
  set leaves {}
  set samples {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] \
      [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf [odb::dbInst_create $db_block [$db findMaster [dict get $texture_leaf_buffers $side]] \
      clkbuf_texture_${side}_leaf_$group]
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $db_block texture_clock_${side}_$group]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach entry $members {
      [lindex $entry 1] connect $leaf_net
    }
    lappend leaves $leaf
    lappend samples [lindex $members [expr {[llength $members] / 2}] 1]
  }
  set trunk_x 0
  set trunk_y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    incr trunk_x $x
    incr trunk_y $y
  }
  set trunk_x [expr {$trunk_x / [llength $leaves]}]
  set trunk_y [expr {$trunk_y / [llength $leaves]}]
  set trunk [odb::dbInst_create $db_block [$db findMaster [lindex $texture_trunk_buffers 0]] clkbuf_texture_${side}_trunk]
  $trunk setLocation $trunk_x $trunk_y
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $db_block texture_clock_${side}]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  foreach leaf $leaves {
    [$leaf findITerm A] connect $trunk_net
  }
  global_connect
  detailed_placement

  # Tree nets ahead of every clock gate within reach of the trunk, the port's own net left out
  set reach [expr {round($texture_clock_reach * $dbu)}]
  set taps {}
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]] && ![string match clkbuf_texture_* [$inst getName]]} {
        set output [$inst findITerm Y]
        lappend pending [$output getNet]
        lassign [$inst getLocation] x y
        if {abs($x - $trunk_x) + abs($y - $trunk_y) <= $reach} {
          lappend taps [$output getNet]
        }
      }
    }
  }

  # The choice comes closest to the aims over both corners, and keeps inside the limit at both. Every net is tried
  # with the first trunk cell, and the five best nets with the others. Delay buffers go in ahead of the trunk, one
  # more at a time, for as long as that brings the branch nearer its aims.
  set best {}
  set improved 1
  for {set delays 0} {$delays <= $texture_delay_limit && $improved} {incr delays} {
    set head [texture_delay_chain $side $trunk $delays]
    set tried {}
    set trials [lmap net $taps {list [lindex $texture_trunk_buffers 0] $net}]
    for {set round 0} {$round < 2} {incr round} {
      foreach trial $trials {
        lassign $trial master_name net
        $trunk swapMaster [$db findMaster $master_name]
        $head disconnect
        $head connect $net
        estimate_parasitics -placement
        set error 0.0
        set offsets {}
        foreach corner {slow fast} {
          set other_mean [dict get $texture_other_means $corner]
          lassign [branch_arrivals $samples $corner] mean earliest latest
          set offset [expr {$mean - $other_mean}]
          lappend offsets $offset
          set error [expr {$error + abs($offset - [dict get $aims $corner])}]
          if {max(abs($earliest - $other_mean), abs($latest - $other_mean)) > $texture_clock_limit} {
            set error [expr {$error + 1000.0}]
          }
        }
        lappend tried [list $error $master_name $net $offsets $delays]
      }
      set tried [lsort -real -index 0 $tried]
      set trials {}
      foreach entry [lrange $tried 0 4] {
        foreach master_name [lrange $texture_trunk_buffers 1 end] {
          lappend trials [list $master_name [lindex $entry 2]]
        }
      }
    }
    set round_best [lindex [lsort -real -index 0 $tried] 0]
    set improved [expr {$best eq "" || [lindex $round_best 0] < [lindex $best 0]}]
    if {$improved} {
      set best $round_best
    }
  }
  lassign $best error master_name net offsets delays
  set head [texture_delay_chain $side $trunk $delays]
  $trunk swapMaster [$db findMaster $master_name]
  $head disconnect
  $head connect $net
  detailed_placement
  estimate_parasitics -placement
  set chain {}
  foreach inst [$db_block getInsts] {
    if {[string match clkbuf_texture_${side}_delay_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  set kept [concat [list $trunk] $leaves $chain]
  set_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
  set_dont_touch [get_nets [lmap inst $kept {[[$inst findITerm Y] getNet] getName}]]
  puts [format "TEXTURE CLOCK %s %d leaves, trunk %s behind %d delay buffers from %s of %d nets, %.1f ps (slow) %.1f ps (fast) from the other registers" \
    $prefix [llength $leaves] $master_name $delays [$net getName] [llength $taps] {*}$offsets]
  if {$error >= 1000.0} {
    error "TEXTURE CLOCK no branch of $prefix within $texture_clock_limit ps of the mean"
  }
}

proc build_texture_branches {} {
  global texture_other_means texture_clock_aims
  set texture_other_means {}
  foreach corner {slow fast} {
    dict set texture_other_means $corner [texture_other_mean $corner]
  }
  build_texture_branch u_tex_west west [dict get $texture_clock_aims u_tex_west]
  build_texture_branch u_tex_east east [dict get $texture_clock_aims u_tex_east]
}
