# Cluster top placement

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

flow_log "global placement"
global_placement -timing_driven -density $place_density

flow_log "SRAM clock gates"
place_sram_gates $sram_gate_pattern $sram_gate_cell [expr {$sram_halo + $sram_gate_clearance}]

flow_log "scan stitching"
source $::env(SCRIPTS_DIR)/scan_stitch_top.tcl

# Buffer every port once the chains have their scan ports
flow_log "port buffers"
buffer_ports -buffer_cell $port_buffer_cell

# Keep the held test ports' own buffers from the timing repair, which
# removes a buffer on a constant net as if it served nothing
foreach port [get_ports $test_ports] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set cell [insert_buffer -buffer_cell $port_buffer_cell -net [get_full_name [get_nets -of_objects $port]] \
    -buffer_name ${name}_port -net_name ${name}_port]
  set_dont_touch $cell
}

# Buffer the reference clock, which buffer_ports leaves out as a clock input
set cell [insert_buffer -buffer_cell $clock_port_buffer -net [get_full_name [get_nets -of_objects [get_ports clk_ref]]] \
  -buffer_name clk_ref_port -net_name clk_ref_port]
set_dont_touch $cell

flow_log "design repair"
estimate_parasitics -placement
repair_design_test_ports

flow_log "detailed placement"
detailed_placement

flow_log "timing repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
flow_hook place_report
write_stage 3_place
