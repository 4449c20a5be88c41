# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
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

# scan ports
# scan_en is high through the shift and changes only while the clocks are
# stopped. It is timed as an input with the shift budget, so its tree to the
# scan flops, the clock gates and the sram chip enables is checked here.
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# core-domain ports, held by the tester during shift
set core_inputs [get_ports {fail_valid fail_data[*] sol_ready}]
set core_outputs [get_ports {fail_ready mrf_valid mrf_data[*] sol_valid sol_data[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# axi4-lite ports, held by the tester during shift
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# rst_n is asynchronous and reaches only the first flop of the core domain's
# two-flop synchronizer. One shift period bounds its path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# no clock launches rst_n, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n reaches only the first flop of the axi_clk domain's
# synchronizer. One shift period bounds its path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n]
# no clock launches axi_rst_n, so it has no hold check
set_false_path -hold -from [get_ports axi_rst_n]
