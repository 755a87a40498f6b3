# Port slice abstract and timing views

source $::env(BLOCK_DIR)/setup.tcl

# Load one corner only, since a second one leaks its delays into the view
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_kit $corner
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the block constraints without the outside drivers, which the view
# would otherwise count into every arc
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints $::env(RESULTS_DIR)/1_synth.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_parasitics

# Take the extracted parasitics once the stage is routed
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the timing view of this corner
set name [string map {SLOW ss FAST ff TYPICAL tt} $corner]
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN)_$name.lib
flow_log "timing view $lib_file from $stage"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(DESIGN)_$name $lib_file

# Write the abstract once, with the slow view
if {$corner eq "SLOW"} {
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN).lef
  flow_log "abstract $lef_file from $stage"
  write_abstract_lef -bloat_occupied_layers $lef_file
}
