# Port slice routing

source $::env(BLOCK_DIR)/setup.tcl

read_kit_corners
set_mode func
read_stage 4_clock
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Keep M5 off the SRAM pin edges. A via dropped onto a pin there leaves its
# M4 enclosure 17 nm from the end of the SRAM's supply stripe, which the
# router cannot mend, so the pins must be left on M4.
set m5 [[ord::get_db_tech] findLayer M5]
set keepout [expr {round($sram_pin_keepout * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [[$inst findITerm wclk] getBBox]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$pin xMin] - $keepout}] [$box yMin] \
      [expr {[$pin xMax] + $keepout}] [$box yMax]
  }
}

# Route globally, which stops on overflow
flow_log "global route"
global_route -congestion_report_file $::env(REPORTS_DIR)/5_global_congestion.rpt
estimate_parasitics -global_routing
flow_log "on global routes\n[corner_slacks]"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/5_global_unrepaired.rpt

# Repair both corners on the global routes
flow_log "repair on global routes"
global_route -start_incremental
repair_design_test_ports
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_global

# Route in detail only what nearly meets timing on global routes
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < -$route_setup_gate || $hold_slack < 0} {
  error [format "global routes miss timing (setup %.1f ps, hold %.1f ps), so no detailed route" \
    $setup_slack $hold_slack]
}

flow_log "detailed route"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -verbose 1
flow_hook after_detailed_route

# Fill the rows
flow_log "fillers"
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_stage 5_route

# Time the extracted layout at each corner
flow_log "extraction"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_route.spef
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $::env(REPORTS_DIR)/5_route_hold_fast.rpt

# Time scan shift and capture on the same wires. They are judged here
# and not repaired, since the repairs above ran in the functional mode.
# Their port delays count from the clock arrivals of the built tree.
set ::clock_tree_built 1
add_mode shift $::env(SHIFT_SDC)
add_mode capture $::env(CAPTURE_SDC)
read_spef $spef
report_stage 5_route
