# The flow reads this after the functional constraints. It frees scan_en,
# so the scan enable tree, the scan flops and the shift paths are timed and
# hold-repaired at the functional clocks.
unset_case_analysis [get_ports scan_en]

# scan_en changes only while the clocks are stopped between the last shift and
# the capture, so its paths to the scan flops, clock gates and sram chip
# enables get two core periods in the flow.
set_multicycle_path 2 -setup -start -from [get_ports scan_en]
# the hold check of scan_en stays on the launching edge
set_multicycle_path 1 -hold -start -from [get_ports scan_en]

# Data nets are held to 150 ps of slew in the flow. Long nets from x1 drivers
# reached 300 ps after global routing where the placement estimate gave
# 170 ps, and cost the counter banks 130 ps of setup.
set_max_transition 150 [current_design]

# OpenSTA counts a flop input reached only under set_max_delay from an
# unclocked port as unconstrained, and the flow stops on that. The reset ports
# therefore also get an input delay of zero here, which times the same path
# to the synchronizers' first flops in one period.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
