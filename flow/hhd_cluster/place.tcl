# Cluster top placement

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

flow_log "global placement"
global_placement -timing_driven -density $place_density

flow_log "scan stitching"
source $::env(SCRIPTS_DIR)/scan_stitch_top.tcl

flow_log "design repair"
estimate_parasitics -placement
repair_design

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
