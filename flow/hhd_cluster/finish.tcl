# Cluster top final views

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_stage 5_route

# Write the final database and DEF for the GDS and sign-off
flow_log "final database"
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
write_sdc $::env(RESULTS_DIR)/final.sdc

# Write the netlist without fillers and taps
set physical_cells [concat $filler_cells $tap_cell]
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v
flow_log "netlist $::env(RESULTS_DIR)/final.v"
