# Cluster top, scan capture

# Scan clock
# In test mode every domain's clock select passes clk_scan, so one edge
# launches and captures every path between the core, parser and register
# domains. Those paths are timed here like any other, with no exception.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# Mode pins
# Capture takes one edge on the functional paths, and the PLL select is static.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports pll_bypass]

# Resets
# The test program holds the three reset pins high through shift and
# capture. In test mode each reset follows its pin straight to the flops,
# and the asynchronous core reset gates m_axis_tvalid, so the way from
# rst_n to that output could not meet half the scan period on each side.
set_case_analysis 1 [get_ports {rst_n rst_parser_n rst_reg_n}]

# Forwarded core clock
create_generated_clock -name clk_core_out -source [get_pins u_clock_root.u_core_mux.u_cell/Y] -master_clock clk_scan -divide_by 1 [get_ports clk_core_out]

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_outputs]

# Port budgets, half the scan period each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast reg_ack reg_rdata[*] scan_out[*]}]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
