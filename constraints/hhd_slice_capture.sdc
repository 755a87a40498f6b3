# Port slice, scan capture

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Test pins
# Capture takes one edge on the functional paths, while test mode keeps the SRAMs idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Reset
# The slice's rst_n comes from the top's core reset pipeline, whose registers
# are scanned and take their functional input in capture, so unlike the reset
# pins of the top it stays a timed input here.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Outside drivers and loads
# Timing views are written without the drivers, since the abstract would add the clock driver's delay to every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 20 [all_outputs]

# Port budgets, half the scan period each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
