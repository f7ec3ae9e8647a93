set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27

# OUTLINE
# Two rows of partitions with the spine between them; the outline follows the partition's abstract.
lassign [master_size $partition_master] part_width part_height
set channel [snap_up $partition_channel $outline_grid]
set width [expr {2 * $part_width + $channel + 2 * $edge_margin_x}]
set height [expr {2 * $part_height + $spine_height + 2 * $edge_margin_y}]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$core_inset_x $core_inset [expr {$width - $core_inset_x}] [expr {$height - $core_inset}]" \
  -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "FLOORPLAN outline %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um" \
  $width $height $part_width $part_height $channel]

# PARTITIONS
# The north pair faces its reader pins north, and the south pair is mirrored top to bottom so that
# its reader pins face south; the east copy of each pair is mirrored left to right, so the macro
# columns stand on the outer edges and the fill pins of all four meet the spine near its middle.
set columns [dict create west $edge_margin_x east [expr {$edge_margin_x + $part_width + $channel}]]
set rows [dict create south $edge_margin_y north [expr {$height - $edge_margin_y - $part_height}]]
foreach inst [macros_of $partition_master] place $partition_places {
  lassign $place column row orient
  place_macro -macro_name [$inst getName] -location "[dict get $columns $column] [dict get $rows $row]" \
    -orientation $orient
  $inst setPlacementStatus FIRM
}
set spine_bottom [expr {$edge_margin_y + $part_height}]
set spine_top [expr {$spine_bottom + $spine_height}]

# LINE CACHE
# The row of macros stands in the middle of the spine; each data pair faces its pins into its own
# channel, and the tag macro faces the tracker to the west.
set line_cache {}
foreach master $line_macros {
  set line_cache [concat $line_cache [macros_of $master]]
}
set row_width 0.0
foreach inst $line_cache step $line_cache_plan {
  set row_width [expr {$row_width + [lindex $step 0] + [lindex [master_size [[$inst getMaster] getName]] 0]}]
}
set x [expr {($width - $row_width) / 2}]
foreach inst $line_cache step $line_cache_plan {
  lassign $step gap orient
  lassign [master_size [[$inst getMaster] getName]] macro_width macro_height
  set x [snap [expr {$x + $gap}] $macro_grid]
  set y [snap [expr {($spine_bottom + $spine_top - $macro_height) / 2}] $macro_grid]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $macro_width}]
}

# KEEP-OUTS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# FILL BUS STRIPS
# The fill bus runs from its sender between the data macros to the partitions' fill pins through the strips
# above and below the line-cache row, and cells placed there took the room that detailed routing needed.
# The rows of those strips are cut at the ends of the macro row, and the taps between are taken out.
set cache_boxes [lmap inst $line_cache {$inst getBBox}]
set cache_x_min [tcl::mathfunc::min {*}[lmap box $cache_boxes {$box xMin}]]
set cache_x_max [tcl::mathfunc::max {*}[lmap box $cache_boxes {$box xMax}]]
set cache_y_min [tcl::mathfunc::min {*}[lmap box $cache_boxes {$box yMin}]]
set cache_y_max [tcl::mathfunc::max {*}[lmap box $cache_boxes {$box yMax}]]
set fill_strips [list [list [expr {round($spine_bottom * $dbu)}] $cache_y_min] \
  [list $cache_y_max [expr {round($spine_top * $dbu)}]]]
set cut_rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cache_x_min || [$box xMin] >= $cache_x_max} {
    continue
  }
  foreach strip $fill_strips {
    lassign $strip strip_bottom strip_top
    if {[$box yMin] < $strip_bottom || [$box yMax] > $strip_top} {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set west_sites [expr {($cache_x_min - $row_x) / $spacing}]
    set east_x [expr {$row_x + int(ceil(double($cache_x_max - $row_x) / $spacing)) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
    incr cut_rows
    break
  }
}
set strip_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box xMax] <= $cache_x_min || [$box xMin] >= $cache_x_max} {
    continue
  }
  foreach strip $fill_strips {
    lassign $strip strip_bottom strip_top
    if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
      odb::dbInst_destroy $inst
      incr strip_cells
      break
    }
  }
}
puts [format "FILL BUS STRIPS %d rows cut over %.3f um, %d taps taken out" $cut_rows \
  [expr {($cache_x_max - $cache_x_min) / double($dbu)}] $strip_cells]

# PINS
# Each reader port's pins stand over its partition's own reader pins, so the port passes straight
# through; the AXI4, AXI4-Lite, texture input, clock, reset and scan pins use the spine's west end,
# and the texture output its east end.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set west_span [expr {$edge_margin_x + $part_width}]
dict for {edge patterns} $reader_pins {
  set side [expr {$edge eq "north" ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [port_names [lindex $patterns 0]] -region "$side:0-$west_span"
  set_io_pin_constraint -pin_names [port_names [lindex $patterns 1]] -region "$side:[expr {$west_span + $channel}]-$width"
}
set_io_pin_constraint -pin_names [port_names $west_ports] -region "left:$spine_bottom-$spine_top"
set_io_pin_constraint -pin_names [port_names $east_ports] -region "right:$spine_bottom-$spine_top"
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0 \
  -min_distance 1 -min_distance_in_tracks
