# SRAM port gate enable slack

source $::env(FLOW_DIR)/lib.tcl

set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
read_kit $corner
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

# Write each gate's enable slack against the clock at the gate
set channel [open $::env(GATE_OUT) w]
puts $channel [format "%-48s %-22s %9s %9s %9s" gate cell setup_ps hold_ps clock_ps]
set gates 0
set worst_setup inf
set worst_hold inf
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {![string match *u_sram.u_*_gate.u_icg $name]} {
    continue
  }
  set enable [get_pins $name/ENA]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $name/CLK]]
  set arrival -
  if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    set arrival [format %.1f [expr {($early + $late) / 2.0}]]
  }

  # An enable held by case analysis has no check in this mode
  set figures {}
  foreach slack [list $setup $hold] {
    lappend figures [expr {abs($slack) > 1e6 ? "-" : [format %.1f $slack]}]
  }
  puts $channel [format "%-48s %-22s %9s %9s %9s" $name [get_property $cell ref_name] {*}$figures $arrival]
  if {[lindex $figures 0] ne "-"} {
    set worst_setup [expr {min($worst_setup, $setup)}]
  }
  if {[lindex $figures 1] ne "-"} {
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  incr gates
}
close $channel
if {$gates == 0} {
  puts "SRAM gate slack: no SRAM port gate found"
  exit 1
}
set summary "SRAM gate slack $mode $corner: $gates gates"
foreach {kind worst} [list setup $worst_setup hold $worst_hold] {
  append summary [expr {$worst == inf ? ", no $kind check" : [format ", worst %s %.1f ps" $kind $worst]}]
}
puts $summary
