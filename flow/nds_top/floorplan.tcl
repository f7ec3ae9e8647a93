set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27

# OUTLINE
# Two rows of partitions with the spine between them; the outline follows the partition's abstract.
lassign [master_size $partition_master] part_width part_height
set channel [snap_up $partition_channel $outline_grid]
set width [expr {2 * $part_width + $channel + 2 * $edge_margin_x}]
set height [expr {2 * $part_height + $spine_height + 2 * $edge_margin_y}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_inset $width [expr {$height - $core_inset}]" \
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
