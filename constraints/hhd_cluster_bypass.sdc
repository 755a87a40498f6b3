# Cluster top, PLL bypass

# Clocks
create_clock -name clk_parser -period 714 [get_ports clk_parser]
create_clock -name clk_ref -period 6400 [get_ports clk_ref]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# Mode pins
# Bypass takes the core clock from clk_ref and every other domain from its own pin.
set_case_analysis 1 [get_ports pll_bypass]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chip holds the scan inputs low outside scan, where they carry no data.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Core clock behind its select
# The core domain keeps the name clk_core in bypass, so the crossings below serve both modes.
create_generated_clock -name clk_core -combinational -source [get_ports clk_ref] [get_pins u_clock_root.u_core_mux.u_cell/Y]

source [file join [file dirname [info script]] hhd_cluster_common.sdc]
