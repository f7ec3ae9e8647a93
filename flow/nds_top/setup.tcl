set block_macros {fakeram_256x128 fakeram7_256x32}
set block_abstracts [list [file join [file dirname $out] nds_part nds_part.lef]]
set block_views [list [file join [file dirname $out] nds_part nds_part_%s.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ROUTING
# M8 and M9 carry the supply mesh alone.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set supply_pin_layer M9

# OUTLINE
set site_name asap7sc7p5t
set partition_master nds_part
set partition_channel 8.0
# The line-cache macros are 84 um tall, so the spine leaves about 9 um above and below them for the fill
# bus wires that run to the partitions' fill pins.
set spine_height 101.52
set edge_margin_x 2.16
# The reader ports pass straight from their pins to the partitions' own pins, and their port and repair
# buffers must stand between the partition and the edge. This leaves six rows along each reader edge
# clear of the keep-out.
set edge_margin_y 3.24
set core_inset 0.54
# The core stops short of the west and east edges, so that the supply straps leave the edge pins alone.
set core_inset_x 1.08
set outline_grid 0.432

# PARTITIONS
# In name order: column, row and orientation of each copy.
set partition_places {
  {west north R0}
  {east north MY}
  {west south MX}
  {east south R180}
}

# LINE CACHE MACROS
# From the west: the tag macro, then data macros 0 and 1 (beat 0) facing each other across a
# channel, room for the fill bus sender, and data macros 2 and 3 (beat 1) likewise.
set line_macros {fakeram7_256x32 fakeram_256x128}
set line_cache_plan {
  {0.0 R0}
  {8.64 MY}
  {10.8 R0}
  {21.6 MY}
  {10.8 R0}
}
set macro_grid 0.048
set macro_halo 1.08

# PINS
set reader_pins {north {rd0_* rd1_*} south {rd2_* rd3_*}}
set west_ports {axi_* lite_* tex_in* clk clk_lite_en rst_n rst_lite_n scan_en test_mode scan_in* scan_out*}
set east_ports {tex_out*}

# TEXTURE STAGES
# The 528 stage 1 registers share the west edge with about 600 more input pins, so they spread over the
# whole band that the floorplan allows.
set texture_depth 10.0

# TEXTURE BUS
# Two repeaters a bit, beside the line cache on either side, so the longest stretch is the 133 um over the macros plus
# half the bit's turn between its west and east pin rows. The sizes keep the far end of each stretch near 60 ps at SS
# on M6 (11.9 ohm and 0.176 fF per um), and under 150 ps for the bits that turn furthest.
set texture_driver INVx6_ASAP7_75t_R
# Stage 1 drives the inverter's input, 3.2 fF, and its scan successor. From a x1 register that edge took 108 to 138 ps
# at SS, over the 71 ps that the repair allows beside the partitions, which buffered 21 bits there.
set texture_launch_register SDFHx3_ASAP7_75t_R
set texture_repeaters {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R}
set texture_column_width 2.592
set texture_bus_layers M4-M6
# Over the line cache the macros block M1 to M4, so M6 is the only horizontal layer there. A row of 0.27 um holds
# 4.2 M6 tracks, and the M6 straps (two of 0.288 um every 5.4 um) take one in seven of them. Two bits a row keep
# the bus to about half of the tracks over its rows and leave the rest to the nets that cross the line cache, which
# include the macros' own read and write data.
set texture_bits_per_row 2
# The middle stretch keeps to M6, with M5 for the steps into the repeaters' pins. Detours into the M4 strips above
# and below the macros had taken some of these nets to 230 um and over the slew limit.
set texture_middle_layers M5-M6
# The middle stretch crosses the fill bus sender's channel, where M6 is busiest. It is routed first and gives way
# last, so that the channel's own nets go round it rather than the bus. Straight, it runs 133 um.
set texture_middle_length 150.0

# PORT REGISTER BRANCHES
# Each group is clocked from a branch of its own: name, register pattern, threshold flavour of its cells, and its aims
# in ps from the mean of all registers at the slow and fast corners. Stage 1 captures tex_in, which has no minimum
# delay, so it stands as far ahead of the mean as the port-register window allows. Its aim at FF lies beyond the limit,
# so that the search takes all the advance at FF that the limit at SS leaves. Stage 2 launches tex_out behind the mean.
# The window is 47.15 ps at every corner. The limit holds every sampled register at the clock tree and keeps 11 ps for
# the drift from the clock tree to the routes. Stage 1 needs an offset that grows from FF to SS as fast as RVT cells
# do. Stage 2 needs one that grows about as the tree's does: with SLVT cells it came 22 ps early at SS and 6 ps late
# at FF, so its cells are LVT.
set branch_groups {
  texture_west {u_tex_west.data_out*} R {slow -32 fast -40}
  texture_east {u_tex_east.data_out*} L {slow 18 fast 18}
}
set branch_limit 36.0
set branch_leaf_size 22
set branch_middles 2
set branch_leaf_cell BUFx8_ASAP7_75t_%s
set branch_node_cell BUFx12f_ASAP7_75t_%s
set branch_delay_cell BUFx4_ASAP7_75t_%s
set branch_trunk_cells {BUFx4_ASAP7_75t_%s BUFx8_ASAP7_75t_%s BUFx12f_ASAP7_75t_%s}
# Stage 2 must stand behind the mean, and the tree nets late enough for it lie deep in the leaves, 80 ps and more
# behind. With at most four delay cells the search found stage 2 no later than 8 ps before the mean at FF on one
# tree (run area_main_3), so it may take up to eight.
set branch_delay_limit 8
set branch_reach 200.0

# SCAN
set scan_chains 8
set scan_first_chain 96
# The synchronizers' flops stay off the chains, so that shifting never resets a domain.
set scan_exclude {u_clk_rst.u_*_sync.*}
set scan_band_height 4.32
set clock_port clk
# After the tree the chains are put in order by clock leaf, as in the partition. A hop across leaves costs 10 um of
# chain for each ps of hold pessimism over 8 ps at FF. The top has no spare flops to hold in place.
set restitch_corner fast
set restitch_skew_free 8
set restitch_skew_cost 10
set restitch_fixed {}

# PLACEMENT
# The fill bus sender and its fanout to four partitions gather around the middle of the spine, where
# detailed routing found no room at 0.55.
set place_density 0.45

# CLOCK TREE
# The partitions are sinks of the tree with their own insertion delay from their timing views. The line
# cache macros are hung back on the tree like the partition's, with the same advance, which covers their hold.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew_aim 55
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_skew_limit 30
set macro_leaf_buffer BUFx4_ASAP7_75t_L
set macro_trunk_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_stage_least 60 ;# trunk and leaf of the macro branch, at least
set macro_clock_advance 60
# The partition's own latency comes from its timing views' sessions. A pin's buffer may take its clock from a
# tree net this far away: at 60 um no net near u_part1's pin was early enough, and it arrived 45 ps late.
set block_clock_reach 120.0

# PORTS
set port_buffer BUFx2_ASAP7_75t_R
set constant_ports {scan_en test_mode}

# TIMING REPAIR
# The top's own hold in the flow matched sign-off's in release 1.1 (+9.7 ps at FF, at the same end), so the margin
# covers only the change from global routes to the extracted routes. That change reached 29 ps on the long axi_rdata
# inputs in top_area_2, where 13 ends then missed hold at FF by up to 5.5 ps: those need a repair on the routed top.
set hold_margin 6
# Further options of the hold repair, which the router's hook may set
set hold_repair_options {}
# The routed repair aims at this on the flow's extraction, which read the axi_rdata ends 2.4 ps better than sign-off
# at FF (run area_main_1).
set routed_hold_margin 6
# The routed repair reads the port budgets again on the extracted wires (see the final stage). The partition does
# not yet: there it moved the worst hold at FF from 4.9 to 3.4 ps and added one cell, and the top placed against the
# changed partition views left 3,488 routing violations (run reset_gates_1).
set routed_read_budgets 1
set route_wns_floor -20
# The kit's delay cells, which the platform's bar on fractional drives keeps from every repair. The hold repair alone
# may use them. Most of the top's hold cells stand behind tex_in, whose stage 1 registers need about 25 ps more at FF
# than the port buffer and wire give (run area_main_3): with buffers of 12 to 18 ps at FF that took two or three a
# bit, where one delay cell of 26 to 34 ps serves. Their weak output is kept to short nets by the repair's slew limit.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTING AND FILL
set route_iterations 64
# The router ends a call whose count falls slowly; the top's route gets this long to go on.
set route_time_limit 1200
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
