set block $::env(CHECK_BLOCK)
set floorplan_def $::env(CHECK_FLOORPLAN)
set placed_def $::env(CHECK_PLACED)
set platform $::env(FLOW_HOME)/platforms/asap7

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# TARGETS
# nds_part: outline of 288 row pairs at 52% (cells and macros over the core); way 0 of the data macros
# flipped on the west edge, way 1 unflipped, a channel of about 30 um, tag macros at the channel's north end;
# reader pins north, fill and miss pins south; routing and supply pins up to M6; 24 scan chains.
set targets {
  nds_part {
    row_pairs 288 utilization 52.0 utilization_tolerance 1.0 width {150 190}
    keep_out 2.0 channel 30.0 channel_tolerance 1.0
    data_macro fakeram7_64x256 tag_macro fakeram7_64x21 macros_per_way 3
    top_layer M6 supply_pin_layer M6
    sides {north {rd_*} south {fill_* miss_* clk rst_n ctl_* evt_* scan_en test_mode scan_in* scan_out*}}
    eco_area 400.0 eco_density 50.0 eco_arbiter *u_bank_arb* spare_flops 8 spare_gates 32
    chains 24 first_chain 0 unscanned 0
  }
  nds_top {
    width {340 364} height {396 420} channel 8.0 channel_tolerance 0.5 spine {90 102}
    partitions {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
    top_layer M7 supply_pin_layer M9 texture_depth 10.0
    sides {north {rd0_* rd1_*} south {rd2_* rd3_*} west {axi_* lite_* tex_in*} east {tex_out*}}
    chains 8 first_chain 96 unscanned 4
  }
}
set target [dict get $targets $block]

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
if {$block eq "nds_top"} {
  read_lef [file join [file dirname $placed_def] .. nds_part nds_part.lef]
}

# FLOW SETTINGS
set out [file dirname $placed_def]
source flow/$block/setup.tcl
set tech [ord::get_db_tech]
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top_number [layer_number [dict get $target top_layer]]
check settings:signal_layers [expr {[layer_number [lindex [split $signal_layers -] end]] <= $top_number}] \
  "signal routing $signal_layers, top allowed [dict get $target top_layer]"
check settings:clock_layers [expr {[layer_number [lindex [split $clock_layers -] end]] <= $top_number}] \
  "clock routing $clock_layers"
if {$block eq "nds_part"} {
  check settings:utilization [near [expr {100 * $target_utilization}] [dict get $target utilization] 0.01] \
    "target [expr {100 * $target_utilization}]%"
  check settings:row_pairs [expr {$row_pairs == [dict get $target row_pairs]}] "$row_pairs row pairs"
  check settings:keep_out [expr {$macro_halo >= [dict get $target keep_out]}] "macro halo $macro_halo um"
}

# FLOORPLAN
read_def $floorplan_def
set db_block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set die [$db_block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}}]
}

if {$block eq "nds_part"} {
  set rows_expected [expr {2 * [dict get $target row_pairs]}]
  check outline:height [near $height [expr {$rows_expected * 0.27}] 0.0005] \
    [format "%.3f um, %d rows expected" $height $rows_expected]
  lassign [dict get $target width] low high
  check outline:width [expr {$width >= $low && $width <= $high}] [format "%.3f um" $width]
  set cells 0.0
  set macros 0.0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + [area_of $inst]}]
    } elseif {![is_filler $inst]} {
      set cells [expr {$cells + [area_of $inst]}]
    }
  }
  set core [$db_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100 * ($cells + $macros) / $core_area}]
  check floorplan:utilization [near $utilization [dict get $target utilization] [dict get $target utilization_tolerance]] \
    [format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $utilization $cells $macros $core_area]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED LAYOUT
read_def $placed_def
set db_block [ord::get_db_block]
set die [$db_block getDieArea]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

if {$block eq "nds_part"} {
  # MACROS
  set data [instances_of [dict get $target data_macro]]
  set per_way [dict get $target macros_per_way]
  check macros:data_count [expr {[llength $data] == 2 * $per_way}] "[llength $data] data macros"
  set ok 1
  set detail {}
  for {set k 0} {$k < $per_way && [llength $data] == 2 * $per_way} {incr k} {
    set way0 [lindex $data $k]
    set way1 [lindex $data [expr {$k + $per_way}]]
    set box0 [$way0 getBBox]
    set box1 [$way1 getBBox]
    if {[$way0 getOrient] ne "MY" || [$way1 getOrient] ne "R0"} {
      set ok 0
      lappend detail "pair $k orientations [$way0 getOrient] [$way1 getOrient]"
    }
    if {[$box0 xMin] != [$die xMin]} {
      set ok 0
      lappend detail "way 0 macro $k not on the west edge"
    }
    if {[$box0 yMin] != [$box1 yMin]} {
      set ok 0
      lappend detail "pair $k at heights [um [$box0 yMin]] and [um [$box1 yMin]]"
    }
    set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    if {![near $channel [dict get $target channel] [dict get $target channel_tolerance]]} {
      set ok 0
      lappend detail "pair $k channel $channel um"
    }
  }
  check macros:data_columns $ok [expr {$ok ? "way 0 flipped west, way 1 east, pairs level, channel ok" : [join $detail "; "]}]

  set tags [instances_of [dict get $target tag_macro]]
  set ok [expr {[llength $tags] == 2 && [llength $data] == 2 * $per_way}]
  set detail "[llength $tags] tag macros"
  if {$ok} {
    set west [[lindex $data 0] getBBox]
    set east [[lindex $data $per_way] getBBox]
    set column_top [[[lindex $data [expr {$per_way - 1}]] getBBox] yMax]
    foreach tag $tags orient {MY R0} {
      set box [$tag getBBox]
      if {[$tag getOrient] ne $orient || [$box xMin] < [$west xMax] || [$box xMax] > [$east xMin]
          || abs([$box yMax] - $column_top) > 0.5 * $dbu} {
        set ok 0
        append detail ", [$tag getName] [$tag getOrient] at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
  check macros:tags_at_channel_north_end $ok $detail

  # KEEP-OUTS
  set keep_out [expr {round([dict get $target keep_out] * $dbu)}]
  set intruders {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [concat $data $tags] {
      set halo [$macro getBBox]
      if {[$box xMax] > [$halo xMin] - $keep_out && [$box xMin] < [$halo xMax] + $keep_out
          && [$box yMax] > [$halo yMin] - $keep_out && [$box yMin] < [$halo yMax] + $keep_out} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  check placement:keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [dict get $target keep_out] um of a macro [lrange $intruders 0 4]"
}

if {$block eq "nds_top"} {
  # OUTLINE AND PARTITIONS
  lassign [dict get $target width] low high
  check outline:width [expr {[um [$die dx]] >= $low && [um [$die dx]] <= $high}] [format "%.3f um" [um [$die dx]]]
  lassign [dict get $target height] low high
  check outline:height [expr {[um [$die dy]] >= $low && [um [$die dy]] <= $high}] [format "%.3f um" [um [$die dy]]]
  set boxes {}
  set ok 1
  set detail {}
  dict for {name orient} [dict get $target partitions] {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
      set ok 0
      lappend detail "$name missing"
      continue
    }
    dict set boxes $name [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      set ok 0
      lappend detail "$name [$inst getOrient]"
    }
  }
  check partitions:orientation $ok [expr {$ok ? "[dict keys [dict get $target partitions]] as required" : [join $detail "; "]}]
  if {[dict size $boxes] == 4} {
    set part0 [dict get $boxes u_part0]
    set part1 [dict get $boxes u_part1]
    set part2 [dict get $boxes u_part2]
    set part3 [dict get $boxes u_part3]
    set channel [um [expr {[$part1 xMin] - [$part0 xMax]}]]
    check partitions:channel [near $channel [dict get $target channel] [dict get $target channel_tolerance]] \
      [format "%.3f um between the north pair" $channel]
    set rows_ok [expr {[$part0 yMin] == [$part1 yMin] && [$part2 yMin] == [$part3 yMin]
                       && [$part0 yMax] > [$part2 yMax] && [$part0 xMin] == [$part2 xMin] && [$part1 xMin] == [$part3 xMin]}]
    check partitions:rows $rows_ok "u_part0 and u_part1 north, u_part2 and u_part3 south, columns aligned"
    set spine [um [expr {[$part0 yMin] - [$part2 yMax]}]]
    lassign [dict get $target spine] low high
    check partitions:spine [expr {$spine >= $low && $spine <= $high}] [format "%.3f um" $spine]
    set row_pitch [expr {round(0.54 * $dbu)}]
    check partitions:row_pairs [expr {[$part0 yMin] % $row_pitch == 0 && [$part2 yMin] % $row_pitch == 0}] \
      "partition edges on row pairs"
    set inside 0
    set count 0
    foreach inst [$db_block getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        incr count
        set box [$inst getBBox]
        incr inside [expr {[$box yMin] >= [$part2 yMax] && [$box yMax] <= [$part0 yMin]}]
      }
    }
    check macros:line_cache_in_spine [expr {$count == 5 && $inside == 5}] "$inside of $count line-cache macros in the spine"
  }

  # TEXTURE STAGES
  set depth [expr {round([dict get $target texture_depth] * $dbu)}]
  foreach {prefix edge} {u_tex_west west u_tex_east east} {
    set total 0
    set near_edge 0
    foreach inst [$db_block getInsts] {
      if {[string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr total
        set box [$inst getBBox]
        if {$edge eq "west"} {
          incr near_edge [expr {[$box xMin] - [$die xMin] <= $depth}]
        } else {
          incr near_edge [expr {[$die xMax] - [$box xMax] <= $depth}]
        }
      }
    }
    check texture:$edge [expr {$total == 528 && $near_edge == $total}] \
      "$near_edge of $total registers of $prefix within [dict get $target texture_depth] um of the $edge edge"
  }
}

# PINS
set edges {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      dict set edges [$bterm getName] [list $edge $layer]
    }
  }
}
dict for {side patterns} [dict get $target sides] {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    dict for {name place} $edges {
      if {[string match $pattern $name]} {
        incr count
        if {[lindex $place 0] ne $side} {
          lappend wrong "$name [lindex $place 0]"
        }
      }
    }
  }
  check pins:$side [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins of [join $patterns {, }], [llength $wrong] elsewhere [lrange $wrong 0 3]"
}
set high {}
dict for {name place} $edges {
  if {[layer_number [lindex $place 1]] > $top_number} {
    lappend high "$name [lindex $place 1]"
  }
}
check pins:layers [expr {[llength $high] == 0}] "[llength $high] signal pins above [dict get $target top_layer]"

# SUPPLY PINS AND WIRES
set supply_layers {}
foreach net [$db_block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_pin_layer [dict get $target supply_pin_layer]
check supply:pin_layer [expr {[dict keys $supply_layers] eq [list $supply_pin_layer]}] \
  "supply pins on [dict keys $supply_layers]"

# ECO REGION
if {$block eq "nds_part"} {
  set region [$db_block findRegion eco_region]
  if {$region eq "NULL"} {
    check eco:region 0 "no region eco_region"
  } else {
    set box [lindex [$region getBoundaries] 0]
    set region_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    check eco:region_area [near $region_area [dict get $target eco_area] [expr {0.1 * [dict get $target eco_area]}]] \
      [format "%.1f um2" $region_area]
    set inside 0.0
    set flops 0
    set gates 0
    set arbiter_x 0.0
    set arbiter_y 0.0
    set arbiter_cells 0
    foreach inst [$db_block getInsts] {
      set cell [$inst getBBox]
      set overlap_x [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
      set overlap_y [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0 && ![is_filler $inst]} {
        set inside [expr {$inside + double($overlap_x) * $overlap_y / $dbu / $dbu}]
        if {[string match spare_flop_* [$inst getName]]} {
          incr flops
        } elseif {[string match spare_gate_* [$inst getName]]} {
          incr gates
        }
      }
      if {[string match [dict get $target eco_arbiter] [$inst getName]]} {
        incr arbiter_cells
        set arbiter_x [expr {$arbiter_x + ([$cell xMin] + [$cell xMax]) / 2.0}]
        set arbiter_y [expr {$arbiter_y + ([$cell yMin] + [$cell yMax]) / 2.0}]
      }
    }
    set density [expr {100 * $inside / $region_area}]
    check eco:density [expr {$density <= [dict get $target eco_density] + 5}] [format "%.1f%% of the region filled" $density]
    check eco:spares [expr {$flops == [dict get $target spare_flops] && $gates == [dict get $target spare_gates]}] \
      "$flops spare flops and $gates spare gates inside"
    if {$arbiter_cells == 0} {
      check eco:arbiter 0 "no cell of [dict get $target eco_arbiter]"
    } else {
      set x [expr {$arbiter_x / $arbiter_cells}]
      set y [expr {$arbiter_y / $arbiter_cells}]
      set distance [um [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]]
      check eco:arbiter [expr {$distance <= 10.0}] \
        [format "centre of %d arbiter cells %.1f um from the region" $arbiter_cells $distance]
    }
  }
}

# SCAN CHAINS
set scan_flops 0
set plain_flops {}
set unscanned {}
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend unscanned [$inst getName]
    } else {
      lappend plain_flops [$inst getName]
    }
  }
}
check scan:all_flops_scanned [expr {[llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops outside the exclusions [lrange $plain_flops 0 3]"
check scan:exclusions [expr {[llength $unscanned] == [dict get $target unscanned]}] \
  "[llength $unscanned] flops kept off the chains by name [lrange $unscanned 0 3]"

set chains [dict get $target chains]

# One step along a chain: from a net, through buffers and inverters, to the next scan input or the scan output.
proc chain_step {net port_name} {
  set nets [list $net]
  set flops {}
  set end_reached 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        set end_reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
        lappend flops $inst
      } elseif {![$master isSequential]} {
        set inputs 0
        set output NULL
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            incr inputs
          } elseif {[$term isOutputSignal]} {
            set output $term
          }
        }
        if {$inputs == 1 && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $flops $end_reached]
}

set lengths {}
set broken {}
set on_chains 0
for {set chain [dict get $target first_chain]} {$chain < [dict get $target first_chain] + $chains} {incr chain} {
  set net [$db_block findNet "scan_in\[$chain\]"]
  set length 0
  set end_reached 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_step $net "scan_out\[$chain\]"] flops end_reached
    if {$end_reached || [llength $flops] != 1} {
      break
    }
    incr length
    set net [[[lindex $flops 0] findITerm QN] getNet]
  }
  lappend lengths $length
  incr on_chains $length
  if {!$end_reached} {
    lappend broken $chain
  }
}
check scan:chains [expr {[llength $broken] == 0}] \
  "$chains chains, lengths [lsort -integer $lengths], broken [llength $broken] [lrange $broken 0 5]"
check scan:every_flop_on_a_chain [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check scan:balance [expr {$spread <= 1}] "chain lengths differ by $spread"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
