# TEXTURE BUS
# Each bit runs from the stage 1 inverter beside its register, through one repeater in a column just west of the
# line cache and one just east of it, to its stage 2 register. The cells are placed here, before global placement,
# and kept from every later repair, so the bus takes exactly two repeaters a bit. Both repeaters of a bit stand in
# one row, so the stretch over the line cache runs straight along one M6 track.
set db [ord::get_db]
set bus_nets {}
set bus_cells {}
set middle_nets {}
set pairs {}

# Line-cache span, where the rows stop short of the macros by their halo
set cache_x_min {}
set cache_x_max {}
set cache_y_min {}
set cache_y_max {}
foreach master_name $line_macros {
  foreach inst [macros_of $master_name] {
    set box [$inst getBBox]
    set cache_x_min [expr {$cache_x_min eq "" ? [$box xMin] : min($cache_x_min, [$box xMin])}]
    set cache_x_max [expr {$cache_x_max eq "" ? [$box xMax] : max($cache_x_max, [$box xMax])}]
    set cache_y_min [expr {$cache_y_min eq "" ? [$box yMin] : min($cache_y_min, [$box yMin])}]
    set cache_y_max [expr {$cache_y_max eq "" ? [$box yMax] : max($cache_y_max, [$box yMax])}]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set column_width [expr {round($texture_column_width * $dbu)}]
set west_column [list [expr {$cache_x_min - $halo - $column_width}] [expr {$cache_x_min - $halo}]]
set east_column [list [expr {$cache_x_max + $halo}] [expr {$cache_x_max + $halo + $column_width}]]
set stage_band [list [$die xMin] [expr {[$die xMin] + round($texture_depth * $dbu)}]]

# First free site of a row inside a column
proc column_site {y width column} {
  global row_spans filled site
  lassign $column column_min column_max
  if {![dict exists $row_spans $y]} {
    return {}
  }
  foreach span [dict get $row_spans $y] {
    lassign $span span_min span_max orient
    set taken [expr {[dict exists $filled $y] ? [dict get $filled $y] : {}}]
    set start [expr {max($column_min, $span_min)}]
    set start [expr {$span_min + (($start - $span_min + $site - 1) / $site) * $site}]
    for {set x $start} {$x + $width <= min($column_max, $span_max)} {incr x $site} {
      set clear 1
      foreach interval $taken {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $orient]
      }
    }
  }
  return {}
}

# Both repeaters of a bit in the nearest row to the given height that has a free site in each column and fewer
# than texture_bits_per_row bits, then alternately above and below it. The rows stay within the height of the line
# cache, since the strips above and below it carry the fill bus to the partitions.
proc place_pair {west east y_home} {
  global row_step filled west_column east_column texture_bits_per_row row_bits cache_y_min cache_y_max
  set home [expr {round(double($y_home) / $row_step)}]
  for {set offset 0} {$offset < 800} {incr offset} {
    set row [expr {$home + ($offset % 2 ? ($offset + 1) / 2 : -($offset / 2))}]
    set y [expr {$row * $row_step}]
    if {$y < $cache_y_min || $y + $row_step > $cache_y_max} {
      continue
    }
    if {[dict exists $row_bits $y] && [dict get $row_bits $y] >= $texture_bits_per_row} {
      continue
    }
    set west_spot [column_site $y [[$west getMaster] getWidth] $west_column]
    set east_spot [column_site $y [[$east getMaster] getWidth] $east_column]
    if {$west_spot eq "" || $east_spot eq ""} {
      continue
    }
    foreach inst [list $west $east] spot [list $west_spot $east_spot] {
      lassign $spot x orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend filled $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
    dict incr row_bits $y
    return
  }
  error "TEXTURE BUS no row for [$west getName] and [$east getName]"
}

# Nearest row to the given height first, then alternately above and below it
proc place_near {inst y_home column} {
  global row_step filled
  set width [[$inst getMaster] getWidth]
  set home [expr {round(double($y_home) / $row_step)}]
  for {set offset 0} {$offset < 400} {incr offset} {
    set row [expr {$home + ($offset % 2 ? ($offset + 1) / 2 : -($offset / 2))}]
    set y [expr {$row * $row_step}]
    set spot [column_site $y $width $column]
    if {$spot ne ""} {
      lassign $spot x orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend filled $y [list $x [expr {$x + $width}]]
      return
    }
  }
  error "TEXTURE BUS no free site for [$inst getName]"
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

lassign $texture_repeaters west_master east_master
for {set bit 0} {$bit < 528} {incr bit} {
  set first [$db_block findInst "u_tex_west.data_out\[$bit\]\$_DFF_P_"]
  set second [$db_block findInst "u_tex_east.data_out\[$bit\]\$_DFF_P_"]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "TEXTURE BUS no stage register for bit $bit"
  }
  # The synthesized netlist joins the stages by one inverter, since the register keeps only QN.
  set data_pin [$second findITerm D]
  set west_net [$data_pin getNet]
  set inverter NULL
  foreach term [$west_net getITerms] {
    if {[$term isOutputSignal]} {
      set inverter [$term getInst]
    }
  }
  if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]
      || [input_net $inverter] ne [[$first findITerm QN] getNet] || [llength [$west_net getITerms]] != 2} {
    error "TEXTURE BUS bit $bit is not one inverter between the stages"
  }

  # The inverter drives the first stretch, so it takes the drive of a repeater and stands beside stage 1.
  $inverter swapMaster [$db findMaster $texture_driver]
  set first_y [lindex [$first getLocation] 1]
  place_near $inverter $first_y $stage_band

  set west [odb::dbInst_create $db_block [$db findMaster $west_master] texture_repeater[expr {2 * $bit}]]
  set east [odb::dbInst_create $db_block [$db findMaster $east_master] texture_repeater[expr {2 * $bit + 1}]]
  set middle_net [odb::dbNet_create $db_block texture_bus_middle_$bit]
  set east_net [odb::dbNet_create $db_block texture_bus_east_$bit]
  [$west findITerm A] connect $west_net
  [$west findITerm Y] connect $middle_net
  [$east findITerm A] connect $middle_net
  [$east findITerm Y] connect $east_net
  $data_pin disconnect
  $data_pin connect $east_net
  lappend pairs [list [expr {($first_y + [lindex [$second getLocation] 1]) / 2}] $west $east]

  lappend bus_cells [$inverter getName] [$west getName] [$east getName]
  lappend bus_nets [$west_net getName] [$middle_net getName] [$east_net getName]
  lappend middle_nets [$middle_net getName]
}

# The pair's row lies midway between the rows of the bit's stages, so the stretches at either end share the turn.
# Pairs are placed in the order of their midpoints, so that each keeps near its own row.
set row_bits {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair y_home west east
  place_pair $west $east $y_home
}
global_connect

# The columns are kept for the repeaters over the height of the spine between the partition rows. The blockages are
# soft, because the endcaps and the repeaters are fixed inside them.
set spine_bottom {}
set spine_top {}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [macros_of $partition_master] {
  set box [$inst getBBox]
  if {[$box yMin] > $die_middle} {
    set spine_top [expr {$spine_top eq "" ? [$box yMin] : min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {$spine_bottom eq "" ? [$box yMax] : max($spine_bottom, [$box yMax])}]
  }
}
foreach column [list $west_column $east_column] {
  lassign $column column_min column_max
  set blockage [odb::dbBlockage_create $db_block $column_min $spine_bottom $column_max $spine_top]
  $blockage setSoft
}

# Steps size, remove and rebuild cells put in by hand unless these are kept. The bus keeps to M4 to M6, and leaves M7
# to the nets that cross it, where the router in use can keep single nets to layers.
set_dont_touch [get_cells $bus_cells]
set_dont_touch [get_nets $bus_nets]
source tools/net_layers.tcl
keep_nets_on_layers [get_nets $bus_nets] $texture_bus_layers
keep_nets_on_layers [get_nets $middle_nets] $texture_middle_layers
route_nets_first [get_nets $middle_nets] $texture_middle_length
set rows [lsort -integer [dict keys $row_bits]]
puts [format "TEXTURE BUS %d inverters sized %s, %d repeaters in columns %.3f-%.3f and %.3f-%.3f um, %d rows from %.2f to %.2f um" \
  528 $texture_driver 1056 [expr {double([lindex $west_column 0]) / $dbu}] [expr {double([lindex $west_column 1]) / $dbu}] \
  [expr {double([lindex $east_column 0]) / $dbu}] [expr {double([lindex $east_column 1]) / $dbu}] [llength $rows] \
  [expr {double([lindex $rows 0]) / $dbu}] [expr {double([lindex $rows end]) / $dbu}]]
