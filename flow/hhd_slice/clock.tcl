# Port slice clock tree

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree of LVT and SLVT buffers, since RVT ones exceed the insertion budget
flow_log "clock tree"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the block constraints again, since their port delays count from the
# mean arrival of the clock at the registers once the tree exists
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]

flow_log "repair after the tree"
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_stage 4_clock
write_stage 4_clock
