# Cluster top timing at one corner

source $::env(BLOCK_DIR)/setup.tcl

set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
read_kit $corner
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_constraints $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics

# Take the extracted parasitics once the stage is routed
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write slack, design rules and the worst paths of this corner
set name [string map {SLOW ss FAST ff TYPICAL tt} $corner]
set file $::env(REPORTS_DIR)/${stage}_$name.rpt
flow_log "reports in $file"
report_worst_slack -max -digits 1 > $file
report_tns -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_${name}_hold.rpt
report_checks -path_delay min -group_path_count 1000 -format end -slack_max 0 \
  > $::env(REPORTS_DIR)/${stage}_${name}_hold_ends.rpt
puts [exec cat $file]
