# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist at the typical corner only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]

# MODE
# Shift mode: the scan enable is held high, so every flop loads from its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is held high, as at the top, although nothing in the partition reads it.
set_case_analysis 1 [get_ports test_mode]

# PORT GROUPS
set reset_input [get_ports rst_n]
set reader_inputs [get_ports {rd_req_valid rd_req_node[*] rd_req_tag[*] rd_rsp_ready}]
set reader_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_node[*] rd_rsp_tag[*] rd_rsp_error}]
set top_inputs [get_ports {miss_ready fill_valid fill_beat fill_node[*] fill_data[*] fill_error ctl_enable ctl_hold ctl_invalidate}]
set top_outputs [get_ports {miss_valid miss_node[*] ctl_idle evt_read evt_hit evt_miss evt_replay}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reader_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $top_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
# The top adds its port buffer and wire to every partition output, about 3 fF on top of the 3 fF at the
# block's own ports, so the partition sizes its output drivers for 6 fF.
set_load 6.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# RESET
set_input_delay {*}$core -max 300 $reset_input
set_input_delay {*}$core -min 0 $reset_input

# READER PORT
set_input_delay {*}$core -max 480 $reader_inputs
set_input_delay {*}$core -min 0 $reader_inputs
set_output_delay {*}$core -max 480 $reader_outputs
set_output_delay {*}$core -min 0 $reader_outputs

# MISS, FILL, CONTROL AND EVENTS
set_input_delay {*}$core -max 600 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 600 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# SCAN
# The tester keeps 3 ns of the shift period at the top's scan ports, and the top keeps 500 ps more for the
# wires from its west edge to this partition.
set_input_delay {*}$core -max 3500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 3500 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
