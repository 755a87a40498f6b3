# Leakage of a signed-off level at one corner

set corner $::env(LEAKAGE_CORNER)
set check_dir $::env(LEAKAGE_CHECK_DIR)
set output_file $::env(LEAKAGE_OUT)

# Read the corner's Liberty and the layout that the power check read. The
# check's own database has another schema, so its DEF is read instead.
foreach lef $::env(LEAKAGE_LEFS) {
  read_lef $lef
}
foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_def $check_dir/layout/final.def

# The kit has one RC corner, so the check's one extraction serves every corner
set spef $check_dir/parasitics/TT.spef
read_spef $spef

# Take the loads and the workload's pin activity of the power check, so
# that state-dependent leakage follows the workload's duty. The activity
# file calls setters of the check's timer with transitions per second, so
# they are mapped onto set_power_activity, which takes them per ns.
source $check_dir/power/ports.sdc
set_cmd_units -time ns
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
namespace eval ::so {}
source $check_dir/activity/activity.tcl

# Report the totals
puts "leakage corner $corner, [llength [get_cells *]] instances, parasitics [file tail $spef]"
report_power -digits 6

# Write each instance's power in the form of the power check's table
set table [open $output_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
set leakage 0.0
foreach inst [get_cells *] {
  set powers [sta::instance_power $inst [sta::cmd_scene]]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$powers] \t]
  set leakage [expr {$leakage + [lindex $powers 2]}]
  incr count
}
close $table
puts [format "leakage corner %s: %d instances, %.4f mW, written to %s" $corner $count [expr {$leakage * 1e3}] $output_file]
