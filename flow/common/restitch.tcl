# CHAIN TRACE

proc scan_pass_cell {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and output ports that a net reaches through buffers and inverters
proc scan_reach {net} {
  set found {}
  set pending [list $net]
  set seen [dict create $net 1]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[scan_pass_cell $inst]} {
        set next [[scan_output_iterm $inst] getNet]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Flops of one chain in shift order, from scan_in to scan_out
proc scan_chain_flops {bit} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "SCAN no port scan_in\[$bit\]"
  }
  set net [$port getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set reached [scan_reach $net]
    set next [lsearch -all -inline -index 0 $reached flop]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "SCAN chain $bit: net [$net getName] reaches [llength $next] scan inputs"
    }
    set flop [lindex $next 0 1]
    if {[dict exists $seen $flop]} {
      error "SCAN chain $bit loops back to [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set ports [lmap entry [lsearch -all -inline -index 0 $reached port] {[lindex $entry 1] getName}]
  if {"scan_out\[$bit\]" ni $ports} {
    error "SCAN chain $bit ends at net [$net getName] after [llength $flops] flops, not at scan_out\[$bit\]"
  }
  return $flops
}

# CLOCK LEAVES

# Early and late rising clock arrival at a pin, in ps. At the top some chains also hold flops of the AXI4-Lite
# clock, which is generated from clk and counts from the same edge, so the first rising clock is taken.
proc clock_window {iterm corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 [sta::db_to_sta_pin $iterm]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [$iterm getName /]"
  }
  return [list $early $late]
}

# Driver pins of the clock tree from a net up to the clock port, nearest first
proc clock_drivers {net} {
  set drivers {}
  while {$net ne "NULL"} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      break
    }
    lappend drivers $driver
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    }
    set net [$input getNet]
  }
  return $drivers
}

# Place and leaf of each flop, and for each leaf its arrival window and its path up the tree (root
# first), in the arrays leaf_of, leaf_window and leaf_path
proc scan_leaves {flops corner} {
  upvar leaf_of leaf_of leaf_window leaf_window leaf_path leaf_path
  global scan_x scan_y
  set windows [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] scan_x($flop) scan_y($flop)
    set clock_pin [$flop findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_of($flop) $leaf
    if {[info exists leaf_window($leaf)]} {
      continue
    }
    set leaf_window($leaf) [clock_window $clock_pin $corner]
    set path {}
    foreach driver [lreverse [clock_drivers $leaf]] {
      if {![dict exists $windows $driver]} {
        dict set windows $driver [clock_window $driver $corner]
      }
      lappend path [list $driver {*}[dict get $windows $driver]]
    }
    set leaf_path($leaf) $path
  }
}

# Hold pessimism of a hop from a flop on leaf from to a flop on leaf to: late capture less early launch,
# less the reconvergence credit of their deepest common tree pin
proc leaf_skew {from to} {
  upvar leaf_window leaf_window leaf_path leaf_path
  set credit 0.0
  foreach launch $leaf_path($from) capture $leaf_path($to) {
    if {[lindex $launch 0] ne [lindex $capture 0] || $launch eq ""} {
      break
    }
    set credit [expr {[lindex $launch 2] - [lindex $launch 1]}]
  }
  expr {[lindex $leaf_window($to) 1] - [lindex $leaf_window($from) 0] - $credit}
}

# ORDER

# Manhattan distance between two flops, from the places noted by scan_leaves
proc flop_distance {a b} {
  global scan_x scan_y
  expr {abs($scan_x($a) - $scan_x($b)) + abs($scan_y($a) - $scan_y($b))}
}

# Nodes 1 to n-2 between the fixed ends 0 and n-1, ordered for the least summed arc cost: runs of up to
# three nodes, either way round, move to their cheapest place until no move gains (or-opt)
proc node_order {cost n order} {
  set total_of {apply {{cost n order} {
    set sum 0.0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      set sum [expr {$sum + [lindex $cost [expr {$a * $n + $b}]]}]
    }
    return $sum
  }}}
  set improved 1
  while {$improved} {
    set improved 0
    foreach length {1 2 3} {
      for {set i 1} {$i + $length < [llength $order]} {incr i} {
        set last [expr {$i + $length - 1}]
        set before [lindex $order [expr {$i - 1}]]
        set after [lindex $order [expr {$last + 1}]]
        set run [lrange $order $i $last]
        set rest [lreplace $order $i $last]
        set gain [expr {[lindex $cost [expr {$before * $n + [lindex $run 0]}]] \
          + [lindex $cost [expr {[lindex $run end] * $n + $after}]] - [lindex $cost [expr {$before * $n + $after}]] \
          + [{*}$total_of $cost $n $run]}]
        set best {}
        foreach candidate [expr {$length > 1 ? [list $run [lreverse $run]] : [list $run]}] {
          set inner [{*}$total_of $cost $n $candidate]
          set head [lindex $candidate 0]
          set tail [lindex $candidate end]
          for {set k 1} {$k < [llength $rest]} {incr k} {
            set p [lindex $rest [expr {$k - 1}]]
            set q [lindex $rest $k]
            set added [expr {[lindex $cost [expr {$p * $n + $head}]] + $inner + [lindex $cost [expr {$tail * $n + $q}]] \
              - [lindex $cost [expr {$p * $n + $q}]]}]
            if {$added < $gain - 1e-6 && ($best eq "" || $added < [lindex $best 0])} {
              set best [list $added $k $candidate]
            }
          }
        }
        if {$best ne ""} {
          lassign $best added k candidate
          set order [linsert $rest $k {*}$candidate]
          set improved 1
        }
      }
    }
  }
  list [{*}$total_of $cost $n $order] $order
}

# Flops of one leaf from the one nearest the previous flop to the one nearest the next leaf, by nearest
# neighbour and then 2-opt with both ends held
proc leaf_path {members previous next_members} {
  if {[llength $members] == 1} {
    return $members
  }
  set entry [lindex [lsort -integer -index 0 [lmap flop $members {list [flop_distance $previous $flop] $flop}]] 0 1]
  set rest [lsearch -all -inline -not -exact $members $entry]
  set exit [lindex [lsort -integer -index 0 [lmap flop $rest {
    list [tcl::mathfunc::min {*}[lmap other $next_members {flop_distance $flop $other}]] $flop
  }]] 0 1]
  set rest [lsearch -all -inline -not -exact $rest $exit]
  set path [list $entry]
  while {[llength $rest] > 0} {
    set nearest [lindex [lsort -integer -index 0 [lmap flop $rest {list [flop_distance [lindex $path end] $flop] $flop}]] 0 1]
    lappend path $nearest
    set rest [lsearch -all -inline -not -exact $rest $nearest]
  }
  lappend path $exit
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < [llength $path] - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $path] - 1} {incr j} {
        set a [lindex $path [expr {$i - 1}]]
        set b [lindex $path $i]
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[flop_distance $a $c] + [flop_distance $b $d] < [flop_distance $a $b] + [flop_distance $c $d]} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# New order of the flops strictly between two fixed flops, grouped by leaf. A hop between leaves costs its
# length in um, and skew_cost um for each ps of hold pessimism beyond skew_free.
proc leaf_order {start middle end skew_free skew_cost} {
  upvar leaf_of leaf_of leaf_window leaf_window leaf_path leaf_path
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups [dict create]
  foreach flop $middle {
    dict lappend groups $leaf_of($flop) $flop
  }
  set nodes [concat [list [list $leaf_of($start) [list $start]]] \
    [lmap leaf [dict keys $groups] {list $leaf [dict get $groups $leaf]}] [list [list $leaf_of($end) [list $end]]]]
  set n [llength $nodes]
  set cost {}
  foreach from $nodes {
    foreach to $nodes {
      set distance 1e9
      foreach a [lindex $from 1] {
        foreach b [lindex $to 1] {
          set distance [expr {min($distance, [flop_distance $a $b])}]
        }
      }
      set skew [leaf_skew [lindex $from 0] [lindex $to 0]]
      lappend cost [expr {double($distance) / $dbu + $skew_cost * max(0.0, $skew - $skew_free)}]
    }
  }

  # Two starts: leaves by falling arrival, and the cheapest next leaf each time
  set middle_nodes {}
  for {set index 1} {$index < $n - 1} {incr index} {
    lappend middle_nodes [list $index [tcl::mathop::+ {*}$leaf_window([lindex $nodes $index 0])]]
  }
  set by_arrival [concat 0 [lmap entry [lsort -real -decreasing -index 1 $middle_nodes] {lindex $entry 0}] [expr {$n - 1}]]
  set greedy [list 0]
  set left [lrange $by_arrival 1 end-1]
  while {[llength $left] > 0} {
    set from [lindex $greedy end]
    set next [lindex [lsort -real -index 0 [lmap to $left {list [lindex $cost [expr {$from * $n + $to}]] $to}]] 0 1]
    lappend greedy $next
    set left [lsearch -all -inline -not -exact $left $next]
  }
  lappend greedy [expr {$n - 1}]
  set best {}
  foreach initial [list $by_arrival $greedy] {
    set result [node_order $cost $n $initial]
    if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
      set best $result
    }
  }

  set order [lindex $best 1]
  set flops [list $start]
  for {set index 1} {$index < $n - 1} {incr index} {
    set members [lindex $nodes [lindex $order $index] 1]
    set next_members [lindex $nodes [lindex $order [expr {$index + 1}]] 1]
    lappend flops {*}[leaf_path $members [lindex $flops end] $next_members]
  }
  lappend flops $end
  return $flops
}

# Leaf crossings of an order, those whose pessimism exceeds skew_free, and its hop length in um
proc chain_figures {flops skew_free} {
  upvar leaf_of leaf_of leaf_window leaf_window leaf_path leaf_path
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set crossings 0
  set over 0
  set length 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    set length [expr {$length + [flop_distance $a $b]}]
    if {$leaf_of($a) ne $leaf_of($b)} {
      incr crossings
      if {[leaf_skew $leaf_of($a) $leaf_of($b)] > $skew_free} {
        incr over
      }
    }
  }
  list $crossings $over [expr {double($length) / $dbu}]
}

# REWIRE

# Each flop's SI goes to the QN net of the flop before it. Buffers and inverters that fed only an old SI
# connection are removed, back to the first cell that still drives something.
proc scan_rewire {flops} {
  set orphans {}
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    set scan_input [$flop findITerm SI]
    set net [[$previous findITerm QN] getNet]
    set old [$scan_input getNet]
    if {$old eq $net} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $net
    lappend orphans $old
  }
  set removed 0
  foreach net [lsort -unique $orphans] {
    while {[llength [$net getBTerms]] == 0 && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || ![scan_pass_cell [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
        break
      }
      set inst [$driver getInst]
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set upstream [$input getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$upstream eq "NULL" || [lsearch -exact $orphans $upstream] >= 0} {
        break
      }
      set net $upstream
    }
  }
  return $removed
}

# REPORTS

# Hold slack at the scan inputs at one corner: the worst, and how many are under a margin, on chain hops and
# on the first flops of the chains (from the scan input ports)
proc scan_input_hold {corner margin first_flops} {
  set firsts [dict create]
  foreach flop $first_flops {
    dict set firsts [string map {\\ ""} [$flop getName]] 1
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  sta::with_output_to_variable text {report_checks -path_delay min -to $pins -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3}
  set figures [dict create hop {{} 0} port {{} 0}]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/SI \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> flop slack]} {
      set kind [expr {[dict exists $firsts $flop] ? "port" : "hop"}]
      lassign [dict get $figures $kind] worst under
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < $margin} {
        incr under
      }
      dict set figures $kind [list $worst $under]
    }
  }
  if {[lindex [dict get $figures hop] 0] eq "" || [lindex [dict get $figures port] 0] eq ""} {
    error "no hold path to the scan inputs at the $corner corner"
  }
  concat [dict get $figures hop] [dict get $figures port]
}

proc report_scan_input_hold {corner margin first_flops label} {
  lassign [scan_input_hold $corner $margin $first_flops] hop_worst hop_under port_worst port_under
  puts [format "SCAN INPUT hold at the %s corner, %s: hops %.1f ps, %d under %.0f ps; first flops %.1f ps, %d under" \
    $corner $label $hop_worst $hop_under $margin $port_worst $port_under]
}

# Hold cells by the pins that they end on, followed through other hold cells: the scan input of a chain's
# first flop (port), the scan input of any other flop (hop), other pins (other), or a mix (both)
proc hold_causes {cells first_flops} {
  set hold [dict create]
  foreach inst $cells {
    dict set hold $inst 1
  }
  set causes [dict create hop 0 port 0 other 0 both 0]
  foreach inst $cells {
    set ends {}
    set pending [list [[scan_output_iterm $inst] getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[llength [$net getBTerms]] > 0} {
        lappend ends other
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $hold $load]} {
          lappend pending [[scan_output_iterm $load] getNet]
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
          lappend ends other
        } elseif {$load in $first_flops} {
          lappend ends port
        } else {
          lappend ends hop
        }
      }
    }
    set ends [lsort -unique $ends]
    dict incr causes [expr {[llength $ends] == 1 ? [lindex $ends 0] : ([llength $ends] > 1 ? "both" : "other")}]
  }
  return $causes
}

# RESTITCH
# Every chain keeps its flops, its first and last flop and the place of each flop that matches fixed; the
# flops between are ordered by leaf. Returns the number of buffers removed.
proc restitch_chains {chains corner skew_free skew_cost fixed} {
  set all {}
  foreach bit $chains {
    dict set before $bit [scan_chain_flops $bit]
    lappend all {*}[dict get $before $bit]
  }
  scan_leaves $all $corner
  set totals {0 0 0.0 0 0 0.0}
  set removed 0
  foreach bit $chains {
    set old [dict get $before $bit]
    set anchors {}
    set index 0
    foreach flop $old {
      if {$index == 0 || $index == [llength $old] - 1} {
        lappend anchors $index
      } else {
        foreach pattern $fixed {
          if {[string match $pattern [$flop getName]]} {
            lappend anchors $index
            break
          }
        }
      }
      incr index
    }
    set new [list [lindex $old 0]]
    foreach from [lrange $anchors 0 end-1] to [lrange $anchors 1 end] {
      if {$to == $from + 1} {
        lappend new [lindex $old $to]
        continue
      }
      set ordered [leaf_order [lindex $old $from] [lrange $old [expr {$from + 1}] [expr {$to - 1}]] [lindex $old $to] \
        $skew_free $skew_cost]
      lappend new {*}[lrange $ordered 1 end]
    }
    if {[lsort $new] ne [lsort $old] || [llength $new] != [llength $old]} {
      error "SCAN chain $bit: the new order does not hold the same flops"
    }
    incr removed [scan_rewire $new]
    set traced [scan_chain_flops $bit]
    if {$traced ne $new} {
      set index 0
      while {[lindex $traced $index] eq [lindex $new $index]} {
        incr index
      }
      error "SCAN chain $bit traces [llength $traced] flops after the restitch and leaves the new order at flop $index"
    }
    set figures [concat [chain_figures $old $skew_free] [chain_figures $new $skew_free]]
    puts [format "RESTITCH chain %d: %d flops, leaf crossings %d -> %d, over %.0f ps %d -> %d, hops %.0f -> %.0f um" \
      $bit [llength $new] [lindex $figures 0] [lindex $figures 3] $skew_free [lindex $figures 1] [lindex $figures 4] \
      [lindex $figures 2] [lindex $figures 5]]
    set totals [lmap sum $totals value $figures {expr {$sum + $value}}]
  }
  puts [format "RESTITCH %d chains: leaf crossings %d -> %d, over %.0f ps %d -> %d, hops %.0f -> %.0f um, %d buffers removed" \
    [llength $chains] [lindex $totals 0] [lindex $totals 3] $skew_free [lindex $totals 1] [lindex $totals 4] \
    [lindex $totals 2] [lindex $totals 5] $removed]
  return $removed
}
