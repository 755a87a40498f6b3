# Port slice placement

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

flow_log "global placement"
global_placement -timing_driven -density $place_density

flow_log "SRAM clock gates"
place_sram_gates $sram_gate_pattern $sram_gate_cell [expr {$sram_halo_x + $sram_gate_clearance}]

flow_log "scan stitching"
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

# Buffer every port once the chains have their scan outputs
flow_log "port buffers"
buffer_ports

# Keep the test ports' own buffers from the timing repair, which removes a
# buffer on a constant net as if it served nothing
foreach port $test_ports {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port -net_name ${port}_port
  set_dont_touch [get_cells ${port}_port*]
}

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
