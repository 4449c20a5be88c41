# clocks
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]
# axi_clk is clk divided by two outside the block, with its rising edges on
# every other clk rising edge, so both clocks start at zero on one timeline and
# paths between them are timed as synchronous.
create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The sram macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32 */fakeram7_256x34}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# fail stream, west
set fail_inputs [get_ports {fail_valid fail_data[*]}]
set_input_delay {*}$core -max 470 $fail_inputs
set_input_delay {*}$core -min 0 $fail_inputs
set_output_delay {*}$core -max 470 [get_ports fail_ready]
set_output_delay {*}$core -min 0 [get_ports fail_ready]

# must-repair flags, west
set mrf_outputs [get_ports {mrf_valid mrf_data[*]}]
set_output_delay {*}$core -max 470 $mrf_outputs
set_output_delay {*}$core -min 0 $mrf_outputs

# solutions, east
set_input_delay {*}$core -max 530 [get_ports sol_ready]
set_input_delay {*}$core -min 0 [get_ports sol_ready]
set sol_outputs [get_ports {sol_valid sol_data[*]}]
set_output_delay {*}$core -max 530 $sol_outputs
set_output_delay {*}$core -min 0 $sol_outputs

# axi4-lite slave, north
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 1180 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1180 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan, north
# scan_en is low in functional operation. Shift is timed in its own mode,
# and the flow frees scan_en to time the change between shift and capture.
set_case_analysis 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 470 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# resets, north
# rst_n is asynchronous and reaches only the first flop of the core domain's
# two-flop synchronizer. One core period bounds its path.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# no clock launches rst_n, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n reaches only the first flop of the axi_clk domain's
# synchronizer. One axi_clk period bounds its path.
set_max_delay 2352 -ignore_clock_latency -from [get_ports axi_rst_n]
# no clock launches axi_rst_n, so it has no hold check
set_false_path -hold -from [get_ports axi_rst_n]
