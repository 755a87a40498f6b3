# Cluster top, functional mode

# Clocks
# The core clock starts at the PLL output, which has no fixed phase to its reference.
create_clock -name clk_core -period 672 [get_pins u_pll/clk_out]
create_clock -name clk_parser -period 714 [get_ports clk_parser]
create_clock -name clk_ref -period 6400 [get_ports clk_ref]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# Mode pins
# Functional mode takes the core clock from the PLL and every other domain from its own pin.
set_case_analysis 0 [get_ports pll_bypass]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chip holds the scan inputs low outside scan, where they carry no data.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] hhd_cluster_common.sdc]
