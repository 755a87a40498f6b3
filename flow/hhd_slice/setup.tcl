# Port slice settings

source $::env(FLOW_DIR)/lib.tcl

# Floorplan
set core_utilization 0.62
set core_aspect 1.6
set core_margin 1.08
set site asap7sc7p5t
set scan_flop_growth 0.0729

# Released core in sites and rows (116.856 x 185.76 um die). The gates of
# release 2.0 would add one site column at 62%.
set released_core {2124 680}

# Macros and pins stand on the M4 tracks
set m4_pitch 0.048
set m4_offset 0.012

# Macros
set sram_master fakeregfile_128x64
set bank_pattern {*u_bitarray*}
set sram_gap 1.152
set sram_halo_x 1.08
set sram_halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Rows under 14 um beside a macro get no taps, so no channel is narrower.
set tap_row_least 14.0

# Each SRAM input needs about 50 ps of hold at every corner, which takes
# about five buffers, so the channels leave room for them.
set sram_hold_buffers 5
set hold_buffer BUFx2_ASAP7_75t_R

# SRAM port clock gates, ICGx4 or stronger, between the halo and the logic
set sram_gate_pattern {*u_sram.u_*_gate.u_icg}
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_gate_clearance 0.5

# Pins
set pin_layer M4
set pin_length 0.192
set pin_width 0.024
set pin_pitch 0.576
set pin_group_gap 4.32

# Pin groups from the south end of the east edge
set pin_groups {
  {clk rst_n win_tick}
  {pair_valid pair_src pair_dst}
  {cfg_sample cfg_capture cfg_report}
  {stat_sel stat_value}
  {rep_ready rep_valid rep_last rep_key rep_est}
  {scan_en test_mode scan_in scan_out}
}

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Placement
set place_density 0.70
set setup_margin 0

# Ports held constant by the constraints, which buffer_ports leaves out
set test_ports {scan_en test_mode}
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}

# Hold is repaired to 5 ps at both corners, as a margin for flat timing
# across the levels, which can read a block's hold a few ps worse.
set hold_margin 5.0

# Routing
set route_adjustment 0.25
set route_iterations 64
set sram_pin_keepout 0.024
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Detailed routing starts only when setup on the global routes misses by
# less than this, since the router gains back a little but not a miss.
set route_setup_gate 10.0

# Scan
set scan_chains 4
set scan_enable scan_en
