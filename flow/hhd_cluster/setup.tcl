# Cluster top settings

source $::env(FLOW_DIR)/lib.tcl

# Floorplan
set site asap7sc7p5t
set core_margin 1.08
set pll_halo 8.0
set column_channel 2.16
set slice_halo 2.16
set spine_width 43.2
set slice_places {
  u_slice0 {west south MX}
  u_slice2 {west north R0}
  u_slice1 {east south R180}
  u_slice3 {east north MY}
}
set sram_halo 1.08
set corridor_margin 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro pins stand on the M4 tracks
set m4_pitch 0.048
set m4_offset 0.012

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set south_ports {clk_parser rst_parser_n desc*_valid desc*_data* rst_n pll_bypass test_mode scan_en clk_scan scan_in* scan_out*}
set north_ports {m_axis_* clk_core_out clk_reg rst_reg_n reg_*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Power
set bump_pitch 34.56
set bump_pad 16.0
set mesh_pitch 8.64
set mesh_width 1.16
set mesh_offset 1.08
set pll_strap_width 1.16
set slice_strap_gap 0.072

# Placement
set place_density 0.60
set setup_margin 0

# Ports held constant in the functional mode, which buffer_ports leaves out
set test_ports {scan_en test_mode pll_bypass scan_in[*]}
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_port_buffer BUFx4_ASAP7_75t_L

# Scan: the spine's chains by scan port bit and clock, synchronizer stages left out
set scan_enable scan_en
set scan_chains {16 clk_core 17 clk_core 18 clk_parser 19 clk_reg}
set scan_excluded {*_sync.stage*}
set scan_band 5.0

# Clock tree: LVT and SLVT cells only
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_step 60.0
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_offset 4.0
set delay_buffer BUFx4_ASAP7_75t_L
set leaf_buffer BUFx12f_ASAP7_75t_L
# A delay buffer adds about 25 ps at SS, so one goes in only where it halves the gap
set delay_least 12.0
set delay_limit 24
set spine_skew 30
set scan_delay_limit 20
set hold_margin 5.0

# The two-corner repair mixes both corners into the latency of clk_core_out.
# It read SS setup 5 ps better than SS alone, so it keeps this much.
set clock_setup_margin 10

# Routing
set sram_master fakeregfile_128x64
set sram_pin_keepout 0.024

# SRAM port clock gates, ICGx4 or stronger, between the halo and the logic
set sram_gate_pattern {*u_sram.u_*_gate.u_icg}
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_gate_clearance 0.5
set route_adjustment 0.25
set route_iterations 64
set route_setup_gate 10.0
# The routed repair buffers the held test ports' nets too, for their slew in
# the modes that switch them
set routed_design_args {-case_ports}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
