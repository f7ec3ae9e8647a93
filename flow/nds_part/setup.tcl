set block_macros {fakeram7_64x256 fakeram7_64x21}
set block_abstracts {}
set block_views {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ROUTING
# M1 carries the cell pins and rails, so signal routing starts on M2.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# OUTLINE
set site_name asap7sc7p5t
set row_pairs 288
set core_inset 0.54
set target_utilization 0.52
set outline_grid 1.728

# MACROS
set data_macro fakeram7_64x256
set tag_macro fakeram7_64x21
set macros_per_way 3
set channel_width 30.0
set macro_grid 0.048
set macro_halo 2.0
set tag_gap 5.0
set macro_row_gap 1.08

# PINS
set reader_ports {rd_*}
set fill_ports {fill_* miss_*}
set control_ports {clk rst_n ctl_* evt_* scan_en test_mode scan_in* scan_out*}

# ECO REGION
set eco_area 400.0
set eco_density 50
set arb_pattern {*u_bank_arb*}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flop_count 8
set spare_gates {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set spare_gates_each 4
set clock_port clk

# SCAN
set scan_chains 24
set scan_first_chain 0
set scan_exclude {}
set scan_band_height 4.32
set tie_low TIELOx1_ASAP7_75t_L

# PLACEMENT
set place_density 0.55

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's long runs go, in place of the platform's average.
# The slew aim is taken at the slow corner, so that the typical corner stays under the 60 ps clock-pin limit.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew_aim 55
set clock_cluster_size 20
set clock_cluster_diameter 40
set macro_leaf_buffer BUFx4_ASAP7_75t_L
set macro_trunk_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_stage_least 60 ;# trunk and leaf of the macro branch, at least
set macro_clock_advance 60

# SCAN ORDER
# After the tree, each chain is ordered leaf by leaf. A hop between leaves costs its length in um, plus 10 um
# for each ps by which its hold pessimism at the fast corner passes 8 ps: in release 1.1, hops between leaves
# under 8 ps carried 9 hold cells in 1,998, and those of 8 to 12 ps 0.12 a hop.
set restitch_corner fast
set restitch_skew_free 8
set restitch_skew_cost 10
set restitch_fixed {spare_flop_*}

# PORTS
set port_buffer BUFx2_ASAP7_75t_R
set constant_ports {scan_en test_mode}

# TIMING REPAIR
# The block keeps 6 ps of hold in hand, because hold inside a block reads 4 to 6 ps worse in flat timing
# across the levels than in the block alone. Detailed routing waits for setup within 20 ps on global routes.
set hold_margin 6
# Options of the hold repair that only the router in use takes (tools/)
set hold_repair_options {}
# The routed repair keeps the same margin on the flow's extraction of the routed block.
set routed_hold_margin 6
set route_wns_floor -20

# ROUTING AND FILL
set route_iterations 64
# Fillers come in every threshold flavour, since a gap takes the implant of its neighbours.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
