# Cluster top ECO

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_lib.tcl

# Load SS and FF, each with its own views of the slice and the PLL
read_kit_corners

# Read the routed database with the constraints of the built tree, and scan
# shift and capture beside them
flow_log "reading $::env(ECO_FROM)"
read_db $::env(ECO_FROM)
set_mode func
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
add_mode shift $::env(SHIFT_SDC)
add_mode capture $::env(CAPTURE_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Edit, legalize and route the changed nets
eco_apply $::env(ECO_SCRIPT)
flow_log "detailed route"
eco_detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -verbose 1

# Fill the rows
flow_log "fillers"
filler_placement $filler_cells
global_connect
check_placement -verbose
eco_record $::env(REPORTS_DIR)/eco.txt

# Write the database before extraction, which drops the router's patches
write_stage 5_route

# Time the extracted layout at each corner
flow_log "extraction"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_route.spef
write_spef $spef
read_spef $spef
report_stage 5_route
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $::env(REPORTS_DIR)/5_route_hold_fast.rpt
