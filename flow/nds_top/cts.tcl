set db_block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The macros are taken off the clock before the tree is built, so that the builder neither balances them
# against the registers nor puts them on a macro tree of its own. They are hung back on the tree afterwards.
set clock_net [[$db_block findBTerm $clock_port] getNet]
set macro_clock_pins {}
foreach master_name $block_macros {
  foreach inst [macros_of $master_name] {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend macro_clock_pins $pin
  }
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition -clock_path $clock_slew_aim [all_clocks]
estimate_parasitics -placement
# The builder spends skew on timing unless it is bounded, and the timing repair then keeps moving the tree.
# With a bound the tree stays as built, so the partition pins set below stay set against the registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -max_skew $clock_skew_limit

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "TREE registers at %.1f ps (slow) %.1f ps (fast) as built" [mean_clock_arrival clk slow] \
  [mean_clock_arrival clk fast]]

# PORT REGISTER BRANCHES
# The port budgets are read again once the groups are back on the clock, since the mean then counts them.
source flow/nds_top/branch_clock.tcl
detach_branch_groups
build_register_branches
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "TREE registers at %.1f ps (slow) %.1f ps (fast) with the branches" [mean_clock_arrival clk slow] \
  [mean_clock_arrival clk fast]]

# HARDENED BLOCK CLOCKS
# A hardened block's registers sit behind its own tree, so its clock pin must run ahead of the registers here
# by that tree's latency. The builder balances the pin only roughly against it, so each block's pin gets a
# buffer whose input is moved to the nearby tree net that brings the block's registers closest to the mean.
# The buffers go in before the macro branch is chosen, so that the branch is chosen on the tree that stays.
# The pins are set after the macro branch, and again after the setup repair, against the registers as they
# then stand.
set block_buffers {}
foreach abstract $block_abstracts {
  set master_name [file rootname [file tail $abstract]]
  foreach inst [macros_of $master_name] {
    set pin [$inst findITerm $clock_port]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaf [odb::dbInst_create $db_block [$db findMaster $macro_leaf_buffer] [$inst getName]_clock_buffer]
    $leaf setLocation $pin_x $pin_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $db_block [$inst getName]_clock]
    $leaf_net setSigType CLOCK
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $leaf_net
    [$leaf findITerm Y] connect $leaf_net
    [$leaf findITerm A] connect $old_net
    lappend block_buffers [list $inst $leaf]
  }
}
global_connect
detailed_placement
set_dont_touch [get_cells [lmap entry $block_buffers {[lindex $entry 1] getName}]]
set_dont_touch [get_nets [lmap entry $block_buffers {[[[lindex $entry 0] findITerm $clock_port] getNet] getName}]]

# MACRO CLOCK ADVANCE
# Each macro gets a buffer at its clock pin, and a trunk buffer at their middle drives those, so that the
# macros are balanced among themselves. The trunk hangs on the ungated part of the tree. Its input net and
# its size are chosen from the nets that arrive early enough, for the advance closest to macro_clock_advance.
set leaves {}
set index 0
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf [odb::dbInst_create $db_block [$db findMaster $macro_leaf_buffer] macro_clock_leaf_$index]
  $leaf setLocation $pin_x $pin_y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $db_block macro_clock_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  lappend leaves $leaf
  incr index
}
set trunk_x 0
set trunk_y 0
foreach leaf $leaves {
  lassign [$leaf getLocation] x y
  set trunk_x [expr {$trunk_x + $x / [llength $leaves]}]
  set trunk_y [expr {$trunk_y + $y / [llength $leaves]}]
}
set trunk [odb::dbInst_create $db_block [$db findMaster [lindex $macro_trunk_buffers 0]] macro_clock_trunk]
$trunk setLocation [expr {round($trunk_x)}] [expr {round($trunk_y)}]
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $db_block macro_clock_branch]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
foreach leaf $leaves {
  [$leaf findITerm A] connect $trunk_net
}
global_connect
detailed_placement
set trunk_input [$trunk findITerm A]

# Nets of the tree ahead of every clock gate, with the arrival at their driver. The port's own net is left
# out: a load there would delay the whole tree.
set register_mean [mean_clock_arrival clk slow]
set ungated {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ne $trunk
        && ![string match *_clock_buffer [$inst getName]] && ![string match clkbuf_branch_* [$inst getName]]} {
      set output [$inst findITerm Y]
      set arrival [clock_arrival [get_pins [$output getName /]] slow]
      if {$arrival < $register_mean - $macro_clock_advance - $macro_stage_least} {
        lappend ungated [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
}

# A choice is judged by its advance, and by any delay that it adds to the registers' mean arrival.
set best {}
foreach master_name $macro_trunk_buffers {
  $trunk swapMaster [$db findMaster $master_name]
  foreach net $ungated {
    $trunk_input disconnect
    $trunk_input connect $net
    estimate_parasitics -placement
    set error [expr {abs([macro_advance slow] - $macro_clock_advance) + max(0, [mean_clock_arrival clk slow] - $register_mean)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $master_name $net]
    }
  }
}
lassign $best error master_name net
$trunk swapMaster [$db findMaster $master_name]
$trunk_input disconnect
$trunk_input connect $net
estimate_parasitics -placement
# The repairs resize and rebuild cells put in by hand unless these are kept.
set_dont_touch [get_cells [concat macro_clock_trunk [lmap leaf $leaves {$leaf getName}]]]
set_dont_touch [get_nets [concat macro_clock_branch [lmap pin $macro_clock_pins {[$pin getNet] getName}]]]
puts [format "MACRO CLOCK advance %.1f ps (latest macro) from %s through %s, %d tree nets tried, registers at %.1f ps" \
  [macro_advance slow] [$net getName] $master_name [llength $ungated] [mean_clock_arrival clk slow]]
foreach pin $macro_clock_pins {
  puts [format "MACRO CLOCK %s at %.1f ps" [$pin getName /] [clock_arrival [get_pins [$pin getName /]] slow]]
}

# HARDENED BLOCK CLOCK ALIGNMENT
# Tree nets ahead of every clock gate that drive early enough to feed a block pin, with their drivers' places
proc early_tree_drivers {limit} {
  global clock_net
  set drivers {}
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match *_clock_buffer [$inst getName]]
          && ![string match macro_clock_* [$inst getName]] && ![string match clkbuf_branch_* [$inst getName]]} {
        set output [$inst findITerm Y]
        set arrival [clock_arrival [get_pins [$output getName /]] slow]
        if {$arrival < $limit} {
          lassign [$inst getLocation] x y
          lappend drivers [list [$output getNet] $x $y]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $drivers
}

# A block pin is aimed at both corners: the partition's registers behind its ports, at the pin's arrival plus the
# partition's own latency of that corner, should meet the top's registers at SS and at FF alike.
set block_clock_latency {}
foreach corner {slow fast} {
  set file [open [file join [file dirname $out] nds_part nds_part_clock_$corner.txt]]
  if {![regexp {port_register_latency_ps ([0-9.]+)} [read $file] -> latency]} {
    error "no port register latency in nds_part_clock_$corner.txt"
  }
  close $file
  dict set block_clock_latency $corner $latency
}

proc align_block_clocks {} {
  global block_buffers block_clock_latency block_clock_reach dbu clock_port
  set register_mean {}
  foreach corner {slow fast} {
    dict set register_mean $corner [mean_clock_arrival clk $corner]
  }
  set block_target [expr {[dict get $register_mean slow] - [dict get $block_clock_latency slow]}]
  set reach [expr {round($block_clock_reach * $dbu)}]
  set tree_drivers [early_tree_drivers $block_target]
  foreach entry $block_buffers {
    lassign $entry inst leaf
    set pin [$inst findITerm $clock_port]
    set leaf_input [$leaf findITerm A]
    lassign [$leaf getLocation] leaf_x leaf_y
    unset_dont_touch [get_cells [$leaf getName]]
    set best {}
    foreach driver [concat [list [list [$leaf_input getNet] $leaf_x $leaf_y]] $tree_drivers] {
      lassign $driver net x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
        continue
      }
      $leaf_input disconnect
      $leaf_input connect $net
      estimate_parasitics -placement
      set error 0.0
      foreach corner {slow fast} {
        set gap [expr {[clock_arrival [get_pins [$pin getName /]] $corner] + [dict get $block_clock_latency $corner]
          - [dict get $register_mean $corner]}]
        set error [expr {max($error, abs($gap))}]
      }
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net]
      }
    }
    $leaf_input disconnect
    $leaf_input connect [lindex $best 1]
    set_dont_touch [get_cells [$leaf getName]]
    estimate_parasitics -placement
    puts [format "BLOCK CLOCK %s at %.1f ps (slow) %.1f ps (fast) from %s, registers behind it %.1f ps off at the worse corner" \
      [$inst getName] [clock_arrival [get_pins [$pin getName /]] slow] [clock_arrival [get_pins [$pin getName /]] fast] \
      [[lindex $best 1] getName] [lindex $best 0]]
  }
}
align_block_clocks
puts [format "TREE registers at %.1f ps (slow), macro advance %.1f ps, after the block pins" \
  [mean_clock_arrival clk slow] [macro_advance slow]]

# TREE REPORT
# Registers behind clock gates against those on the free tree, and the buffer tree of the scan enable
set gated {}
set free {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] isBlock]} {
    continue
  }
  set behind_gate 0
  set driver_net [$db_pin getNet]
  while {$driver_net ne "NULL" && $driver_net ne $clock_net} {
    set driver NULL
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set behind_gate 1
      break
    }
    set driver_net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  # Registers of the divided clock have no arrival of clk and are left out.
  if {[catch {clock_arrival $pin slow} arrival]} {
    continue
  }
  if {$behind_gate} {
    lappend gated $arrival
  } else {
    lappend free $arrival
  }
}
proc spread_of {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  format "%d at %.1f ps mean (%.1f to %.1f)" [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
puts "GATED registers [spread_of $gated], free [spread_of $free]"

set scan_buffers 0
set scan_depth 0
set scan_fanout 0
set level [list [$db_block findNet scan_en]]
while {[llength $level] > 0} {
  incr scan_depth
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr scan_buffers
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set scan_fanout [expr {max($scan_fanout, $loads)}]
  }
  set level $next
}
puts [format "SCAN ENABLE tree of %d buffers and inverters, %d levels, largest fanout %d" \
  $scan_buffers [expr {$scan_depth - 1}] $scan_fanout]

report_clock_skew -corner slow > $reports/cts_skew.rpt
report_clock_skew -corner fast >> $reports/cts_skew.rpt
report_checks -path_delay max -through [macro_output_pins] -group_path_count 3 -format full_clock_expanded \
  -digits 1 -corner slow > $reports/cts_macro_paths.rpt
set tree_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tree_whs [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "TREE wns %.1f ps, worst hold %.1f ps, before repair" $tree_wns $tree_whs]

# PORT BUFFERS
# Every input that switches meets a buffer of its own before any logic, and every output leaves through one.
# The earlier repairs can leave a port straight on logic, and the reader outputs come straight from the
# partitions' pins, so each such port gets one here, kept from the later repairs.
set port_buffer_count 0
foreach bterm [$db_block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || $net eq $clock_net || [$bterm getName] in $constant_ports} {
    continue
  }
  set others [$net getITerms]
  if {[llength $others] == 1 && [string match BUF* [[[[lindex $others 0] getInst] getMaster] getName]]} {
    continue
  }
  if {$direction eq "OUTPUT" && [llength $others] != 1} {
    # An output that the top also reads gets a buffer of its own on the way to the pin, beside the pin.
    # The pin's new net takes the port's name, so that the netlist, SPEF and SDC agree on it.
    set buffer [odb::dbInst_create $db_block [$db findMaster $port_buffer] port_buffer_out_[incr port_buffer_count]]
    set port_name [$net getName]
    $net rename [$buffer getName]_in
    set pin_net [odb::dbNet_create $db_block $port_name]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    set_dont_touch [get_cells [$buffer getName]]
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer]
  set_dont_touch $buffer
}
global_connect
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
# With the tree, the branches and the port buffers in, the flops of each chain are put in a new order, leaf by leaf,
# so that a hop between leaves goes where the hold check sees little skew. Membership and ends stay as stitched.
if {[info exists restitch_skew_free]} {
  source flow/common/restitch.tcl
  set chain_bits {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_bits [expr {$scan_first_chain + $chain}]
  }
  set first_flops [lmap bit $chain_bits {lindex [scan_chain_flops $bit] 0}]
  report_scan_input_hold fast $hold_margin $first_flops "as stitched at placement"
  restitch_chains $chain_bits $restitch_corner $restitch_skew_free $restitch_skew_cost $restitch_fixed
  estimate_parasitics -placement
  report_scan_input_hold fast $hold_margin $first_flops restitched
}

# SCAN ENABLE TREE
# The functional mode holds scan_en at 0, and the repair leaves nets under case analysis as they are, so the
# case is lifted while the scan enable's buffer tree is repaired for slew.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
# Setup first, then hold at both corners with a small margin. Cells that the hold repair adds are counted,
# and those on the way into a macro pin apart.
# The port budgets count from the register whose arrival lies nearest the mean, chosen when the constraints are
# read. The block clocks and the restitch have moved the tree since the last reading, and the branches are tuned
# again below, so the constraints are read again before each repair. Read once, after the branches were built, they
# left the stage 1 registers 61 ps short of hold at FF where a fresh reading of the same tree found about 25, and
# the repair gave most tex_in bits three hold buffers (run area_main_3).
proc read_port_budgets {} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
read_port_budgets
repair_design
repair_timing -setup
puts [format "TREE registers at %.1f ps (slow), macro advance %.1f ps, after setup repair" \
  [mean_clock_arrival clk slow] [macro_advance slow]]
retune_register_branches
align_block_clocks
read_port_budgets
repair_timing -setup
set before_hold {}
foreach inst [$db_block getInsts] {
  dict set before_hold [$inst getName] 1
}
# A level that names hold delay cells lets the hold repair, and only it, use them (see its setup).
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set hold_cells {}
foreach inst [$db_block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set hold_cells [$inst getName] 1
  }
}

# Hold cells on the way into macro pins, followed back from each pin's net
set macro_hold_cells {}
foreach master_name $block_macros {
  foreach inst [macros_of $master_name] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      while {$net ne "NULL" && ![$iterm isOutputSignal]} {
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL" || ![dict exists $hold_cells [$driver getName]]} {
          break
        }
        dict set macro_hold_cells [$driver getName] 1
        set net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
      }
    }
  }
}

if {[info exists restitch_skew_free]} {
  set causes [hold_causes [lmap name [dict keys $hold_cells] {$db_block findInst $name}] $first_flops]
  puts [format "HOLD CELLS %d: %d on chain hops, %d on scan input ports, %d elsewhere, %d on both" [dict size $hold_cells] \
    [dict get $causes hop] [dict get $causes port] [dict get $causes other] [dict get $causes both]]
}

# STAGE REPORT
report_register_branches
set macro_inputs [macro_input_pins]
set macro_hold_slow [worst_slack_at -to $macro_inputs min slow]
set macro_hold_fast [worst_slack_at -to $macro_inputs min fast]
set c_stage [worst_slack_at -through [macro_output_pins] max slow]
report_checks -path_delay min -to $macro_inputs -corner fast -format full_clock_expanded -digits 1 \
  > $reports/cts_macro_hold.rpt
report_checks -path_delay max -through [macro_output_pins] -group_path_count 3 -format full_clock_expanded \
  -digits 1 -corner slow >> $reports/cts_macro_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -corner slow \
  > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast \
  > $reports/cts_hold.rpt
set summary [format "CTS advance %.1f ps, wns %.1f ps, tns %.1f ps, worst hold %.1f ps, C stage %.1f ps, macro input hold %.1f ps (fast) %.1f ps (slow), hold cells %d (%d at macro inputs)" \
  [macro_advance slow] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $c_stage $macro_hold_fast $macro_hold_slow [dict size $hold_cells] [dict size $macro_hold_cells]]
puts $summary
set report [open $reports/cts_summary.rpt w]
puts $report $summary
close $report
