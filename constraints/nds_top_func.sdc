# CORE CLOCK
create_clock -name clk -period 943 [get_ports clk]

# AXI4-LITE CLOCK
# lite_clk is the output of the lite clock gate, which passes every second rising edge of clk and keeps its
# high phase. It is created on the gate's output pin, never on the enable register, and the gate cell has no
# arc from its enable to its output, so the clock's latency follows the clk pin of the gate alone.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clk_rst.u_lite_gate.u_cell/GCLK]

set_clock_uncertainty -setup 28 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist at the typical corner only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Functional mode: the scan enable is held low, so scan inputs of the flops are never selected.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is held low, so both resets come through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT GROUPS
set reader_inputs [get_ports {rd?_req_valid rd?_req_node[*] rd?_req_tag[*] rd?_rsp_ready}]
set reader_outputs [get_ports {rd?_req_ready rd?_rsp_valid rd?_rsp_node[*] rd?_rsp_tag[*] rd?_rsp_error}]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set lite_inputs [get_ports {lite_awvalid lite_awaddr[*] lite_wvalid lite_wdata[*] lite_wstrb[*] lite_bready lite_arvalid lite_araddr[*] lite_rready}]
set lite_outputs [get_ports {lite_awready lite_wready lite_bvalid lite_bresp[*] lite_arready lite_rvalid lite_rdata[*] lite_rresp[*]}]
set reset_inputs [get_ports {rst_n rst_lite_n}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reader_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {tex_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lite_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_lite_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# READER PORTS
set_input_delay {*}$core -max 380 $reader_inputs
set_input_delay {*}$core -min 0 $reader_inputs
set_output_delay {*}$core -max 380 $reader_outputs
set_output_delay {*}$core -min 0 $reader_outputs

# AXI4 READ MASTER
set_input_delay {*}$core -max 470 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 470 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# TEXTURE PASS-THROUGH BUS
set_input_delay {*}$core -max 425 [get_ports {tex_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {tex_in[*]}]
set_output_delay {*}$core -max 425 [get_ports {tex_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {tex_out[*]}]

# AXI4-LITE SLAVE
set_input_delay {*}$lite -max 940 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 940 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# LITE CLOCK PHASE
# clk_lite_en comes from the clock generator on the west edge beside the AXI4 read port and gets its budget.
set_input_delay {*}$core -max 470 [get_ports clk_lite_en]
set_input_delay {*}$core -min 0 [get_ports clk_lite_en]

# RESETS
# Both resets are asserted asynchronously and reach only the clear pins of their synchronizers here. The bound
# keeps that wire within one core period.
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
# The assertion is asynchronous, so the synchronizer's clear has no hold relation to the port.
set_false_path -hold -from $reset_inputs

# SCAN
# In this mode the scan outputs only follow the last flop of each chain. They sit on the west edge beside the
# AXI4 read port and get its budget.
set_input_delay {*}$core -max 470 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# A scan flop captures its scan data only while scan_en is 1, and this mode holds scan_en at 0 by case
# analysis, so no path from the scan data inputs carries functional data. The shift mode times their setup.
# The equivalence check proves the netlist equal to the RTL, which reads no scan data, with scan_en at 0.
# Their hold check stays here, because the layout flow repairs hold in this mode only and the shift mode
# has the same hold budget at these ports.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The scan outputs are defined only in the shift mode, which times their setup against its own budget. Here
# they follow the last flop of each chain, whose functional value the interface leaves undefined at the pin,
# and chains 0 to 95 end inside the partitions, up to 300 um from the west edge.
set_false_path -setup -to [get_ports {scan_out[*]}]
