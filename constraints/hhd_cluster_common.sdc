# Cluster top, shared by the functional and bypass modes

# Forwarded core clock
# The report receiver clocks m_axis_* with clk_core_out, which leaves beside the report port.
create_generated_clock -name clk_core_out -source [get_pins u_clock_root.u_core_mux.u_cell/Y] -master_clock clk_core -divide_by 1 [get_ports clk_core_out]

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
# Timing views are written without the drivers, since the abstract would add the clock driver's delay to every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 20 [all_outputs]

# Budget helpers
source /opt/signoff/sdc.tcl

# Descriptors
# clk_parser travels with the descriptors, so their budget counts from its pin.
set descriptors [get_ports {desc*}]
set_input_delay -clock clk_parser -max 360 $descriptors
set_input_delay -clock clk_parser -min 0 $descriptors

# Report stream
set core_outside [at_mean_arrival clk_core]
set report_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 270 $report_outputs
set_output_delay {*}$core_outside -min 0 $report_outputs
set_input_delay {*}$core_outside -max 270 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Report stream against the forwarded clock
# The receiver samples with clk_core_out as it leaves the pin, so the same budget is also held against that clock's own arrival there, and the receiver's setup and hold are timed on top of the mean-arrival budget.
set_output_delay -clock clk_core_out -max 270 -add_delay $report_outputs
set_output_delay -clock clk_core_out -min 0 -add_delay $report_outputs
set_input_delay -clock clk_core_out -max 270 -add_delay [get_ports m_axis_tready]
set_input_delay -clock clk_core_out -min 0 -add_delay [get_ports m_axis_tready]

# Register port
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan outputs, each against the domain of its chain
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}$core_outside -max 67 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set parser_outside [at_mean_arrival clk_parser]
set_output_delay {*}$parser_outside -max 67 [get_ports {scan_out[18]}]
set_output_delay {*}$parser_outside -min 0 [get_ports {scan_out[18]}]
set_output_delay {*}$reg_outside -max 67 [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[19]}]

# Asynchronous resets
# Each reset pin meets only reset synchronizers, which retime its release. One period of the synchronizing clock bounds the way there.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_parser_n] -to [get_clocks clk_parser]
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_reg_n] -to [get_clocks clk_reg]
set_false_path -hold -from [get_ports {rst_n rst_parser_n rst_reg_n}]

# Core reset release
# The core reset request leaves its clk_reg synchronizer and meets only the core reset synchronizer. One core period bounds it.
set_max_delay -ignore_clock_latency 672 -from [get_clocks clk_reg] -to [get_cells {u_clock_root.u_core_reset_sync.stage*}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells {u_clock_root.u_core_reset_sync.stage*}]

# Resets between the ingress domains
# Either domain's reset clears both sides of an ingress FIFO through a reset synchronizer in the other domain.
set_max_delay -ignore_clock_latency 672 -from [get_clocks clk_core] -to [get_cells {u_ingress*.u_core_reset_sync.stage*}]
set_max_delay -ignore_clock_latency 672 -from [get_clocks clk_parser] -to [get_cells {u_ingress*.u_parser_reset_sync.stage*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_ingress*.u_core_reset_sync.stage*}]
set_false_path -hold -from [get_clocks clk_parser] -to [get_cells {u_ingress*.u_parser_reset_sync.stage*}]

# Ingress FIFO pointers and overflow count
# These Gray codes change one bit at a time. The shorter period of the two clocks bounds each bit, so no two codes overlap at the synchronizer.
set_max_delay -ignore_clock_latency 672 -from [get_clocks clk_parser] -to [get_cells {u_ingress*.u_write_pointer_sync.stage1* u_ingress*.u_overflow_sync.stage1*}]
set_max_delay -ignore_clock_latency 672 -from [get_clocks clk_core] -to [get_cells {u_ingress*.u_read_pointer_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_parser] -to [get_cells {u_ingress*.u_write_pointer_sync.stage1* u_ingress*.u_overflow_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_ingress*.u_read_pointer_sync.stage1*}]

# Ingress FIFO words
# A word is read at least two core cycles after its write pointer reaches the synchronizer, so one core period bounds it.
set_max_delay -ignore_clock_latency 672 -from [get_cells {u_ingress*.g_entry*.word*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_ingress*.g_entry*.word*}] -to [get_clocks clk_core]

# Register handshake toggles
# Each toggle changes once per access and then waits for the other end. One core period bounds the way into its synchronizer.
set_max_delay -ignore_clock_latency 672 -from [get_clocks clk_reg] -to [get_cells {u_regport.u_request_sync.stage1*}]
set_max_delay -ignore_clock_latency 672 -from [get_clocks clk_core] -to [get_cells {u_regport.u_ack_sync.stage1* u_regport.u_ready_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells {u_regport.u_request_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_regport.u_ack_sync.stage1* u_regport.u_ready_sync.stage1*}]

# Register handshake data
# The access registers hold from the request toggle to the acknowledge, and the core's read data from before the acknowledge toggle to the next access. Each is read two or more cycles after it settles.
set_max_delay -ignore_clock_latency 672 -from [get_cells {u_regport.launch_*}] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 672 -from [get_cells {u_regport.core_rdata*}] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells {u_regport.launch_*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_regport.core_rdata*}] -to [get_clocks clk_reg]

# PLL lock
# Lock is asynchronous to every clock and meets only the lock synchronizer on clk_reg. One core period bounds it.
set_max_delay -ignore_clock_latency 672 -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# PLL reset and dividers
# The PLL samples its dividers only in reset, and a divider write counts only after the reset has been held for eight cycles, one access or more before the reset can be released. One clk_reg period bounds these static paths.
set_max_delay -ignore_clock_latency 5000 -to [get_pins {u_pll/pll_reset u_pll/div_int[*] u_pll/div_num[*] u_pll/div_den[*]}]
set_false_path -hold -to [get_pins {u_pll/pll_reset u_pll/div_int[*] u_pll/div_num[*] u_pll/div_den[*]}]
