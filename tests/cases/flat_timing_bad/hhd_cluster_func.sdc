# Cluster top, functional mode with the core clock tightened

# Clocks
# The core clock is 32 ps shorter than the specification's, below what the slices meet.
create_clock -name clk_core -period 640 [get_pins u_pll/clk_out]
create_clock -name clk_parser -period 714 [get_ports clk_parser]
create_clock -name clk_ref -period 6400 [get_ports clk_ref]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# Mode pins
set_case_analysis 0 [get_ports pll_bypass]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] ../../../constraints/hhd_cluster_common.sdc]

# Electrical limits
# Every limit is far below what the routed layout drives, so each kind has violations.
set_max_transition 20 [current_design]
set_max_capacitance 2 [current_design]
set_max_fanout 4 [current_design]
