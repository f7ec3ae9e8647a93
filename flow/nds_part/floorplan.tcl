set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27

# OUTLINE
# The height is a whole number of row pairs so that mirrored copies keep their rails at the top level.
# The core stops one row pair short of the north and south edges, so that no rail or via lies on the outline.
set height [expr {$row_pairs * 2 * $row_height}]
set core_height [expr {$height - 2 * $core_inset}]
lassign [netlist_area] cell_area macro_area
set width [snap_up [expr {($cell_area + $macro_area) / ($target_utilization * $core_height)}] $outline_grid]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_inset $width [expr {$height - $core_inset}]" \
  -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $core_height)}]
puts [format "FLOORPLAN outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $width $height $cell_area $macro_area $utilization]

# DATA MACROS
# Way 0 stands on the west edge flipped, way 1 east of the channel unflipped, so both face their pins into the channel.
# Macro k of each way sits at the same height, so bit i of both ways meets across the channel. Macros of a
# column stand a small gap apart, so that the pins at their ends can be reached without touching the next one.
lassign [master_size $data_macro] data_width data_height
set way1_x [snap_up [expr {$data_width + $channel_width}] $macro_grid]
set column_bottom [snap_up $core_inset $macro_grid]
set data_macros [macros_of $data_macro]
set index 0
foreach inst $data_macros {
  set way [expr {$index / $macros_per_way}]
  set row [expr {$index % $macros_per_way}]
  set y [snap_up [expr {$column_bottom + $row * ($data_height + $macro_row_gap)}] $macro_grid]
  if {$way == 0} {
    place_macro -macro_name [$inst getName] -location "0 $y" -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location "$way1_x $y" -orientation R0
  }
  incr index
}
set column_top [expr {$y + $data_height}]

# TAG MACROS
# Each tag macro closes the north end of the channel beside its own way's column. It stands off the column
# by a gap, because the pins of the column's top macro behind it must still be reached from the channel.
lassign [master_size $tag_macro] tag_width tag_height
set tag_y [snap [expr {$column_top - $tag_height}] $macro_grid]
lassign [macros_of $tag_macro] tag0 tag1
place_macro -macro_name [$tag0 getName] -location "[snap_up [expr {$data_width + $tag_gap}] $macro_grid] $tag_y" \
  -orientation MY
place_macro -macro_name [$tag1 getName] -location "[snap [expr {$way1_x - $tag_width - $tag_gap}] $macro_grid] $tag_y" \
  -orientation R0
foreach inst [concat $data_macros $tag0 $tag1] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Readers enter from the north above the channel and the response queue; the fill bus and
# misses face the top's spine from the south, east of the macros, where the unpacker sits.
# Clock, reset, control, events and scan use the south mouth of the channel.
set channel_west [expr {$data_width + $macro_halo}]
set channel_east [expr {$way1_x - $macro_halo}]
set east_of_macros [expr {$way1_x + $data_width + $macro_halo}]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names $reader_ports] -region "top:$channel_west-$width"
set_io_pin_constraint -pin_names [port_names $fill_ports] -region "bottom:$east_of_macros-$width"
set_io_pin_constraint -pin_names [port_names $control_ports] -region "bottom:$channel_west-$channel_east"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# ECO REGION
# The bank arbiter is kept in a half-full region between the channel's north end and the
# reader pins, so that the revised arbitration rule can be placed there beside spare cells.
set eco_y0 [snap_up [expr {$column_top + $macro_halo}] $row_height]
set eco_y1 $height
set eco_width [expr {$eco_area / ($eco_y1 - $eco_y0)}]
set eco_x0 [snap [expr {($channel_west + $channel_east - $eco_width) / 2}] $outline_grid]
set eco_x1 [snap_up [expr {$eco_x0 + $eco_width}] $outline_grid]
set db_block [ord::get_db_block]
set region [odb::dbRegion_create $db_block eco_region]
odb::dbBox_create $region [expr {round($eco_x0 * $dbu)}] [expr {round($eco_y0 * $dbu)}] \
  [expr {round($eco_x1 * $dbu)}] [expr {round($eco_y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region eco_group]
set arb_cells 0
foreach inst [$db_block getInsts] {
  if {[string match $arb_pattern [$inst getName]]} {
    $group addInst $inst
    incr arb_cells
  }
}
create_blockage -region "$eco_x0 $eco_y0 $eco_x1 $eco_y1" -max_density $eco_density
puts [format "ECO region %.3f %.3f %.3f %.3f, %d arbiter cells" $eco_x0 $eco_y0 $eco_x1 $eco_y1 $arb_cells]
