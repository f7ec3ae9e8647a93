# CORE CLOCK
create_clock -name clk -period 943 [get_ports clk]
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
# Functional mode: the scan enable is held low, so scan inputs of the flops are never selected.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is held low, as at the top, although nothing in the partition reads it.
set_case_analysis 0 [get_ports test_mode]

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
# rst_n comes from the top's synchronizer and reaches every valid and state flop here unregistered, so the
# partition keeps most of the cycle for its buffer tree and the top 300 ps for one mux and four pins.
set_input_delay {*}$core -max 300 $reset_input
set_input_delay {*}$core -min 0 $reset_input

# READER PORT
# The outside keeps 380 ps, as at the top's port, and the top keeps 100 ps for its port buffer and the short
# wire to this pin, because the partition abuts the top's edge there.
set_input_delay {*}$core -max 480 $reader_inputs
set_input_delay {*}$core -min 0 $reader_inputs
set_output_delay {*}$core -max 480 $reader_outputs
set_output_delay {*}$core -min 0 $reader_outputs

# MISS, FILL, CONTROL AND EVENTS
# Each of these ports meets a register of the top. The top keeps 600 ps for its clock-to-output and the fill
# bus wires, which fan out to four partitions across the spine. The partition keeps the rest of the cycle for
# the wire between its pin and the register at its edge.
set_input_delay {*}$core -max 600 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 600 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# SCAN
set_input_delay {*}$core -max 600 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 600 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
