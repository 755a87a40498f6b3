# Block synthesis

set top $::env(DESIGN)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Read standard cells, then macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Bar flops without a scan twin, and the scan flops, which only the swap
# after the floorplan brings in. The asynchronous-reset flop stays free
# unless the block's list bars it, because reset synchronizers need it.
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4* DFFLQ* DHLx* DLLx* SDF*}]

# Keep every register for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL file list
set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top $top {*}$sources

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Keep every stage as hints for the equivalence check. With them a placed
# slice was proved in 18 s, without them in 274 s.
file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write netlist and reports
write_netlist $out_dir/1_synth.v
report_results > $out_dir/reports/synth_results.rpt
report_checks -path_count 5 > $out_dir/reports/synth_checks.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt

# Sum cells by kind and threshold voltage
array set count {cells 0 flops 0 macros 0 LVT 0 RVT 0 SLVT 0}
array set area {cells 0.0 flops 0.0 macros 0.0}
set usage [open $out_dir/reports/synth_cells.rpt]
foreach line [split [read $usage] "\n"] {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
    continue
  }
  lassign $line number cell_area cell
  if {$cell eq "cells"} {
    continue
  }
  if {[string match "*_ASAP7_75t_*" $cell]} {
    set kind [expr {[string match "DFF*" $cell] ? "flops" : "cells"}]
    incr count(cells) $number
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {$kind eq "flops"} {
      incr count(flops) $number
      set area(flops) [expr {$area(flops) + $cell_area}]
    }
    switch [lindex [split $cell _] end] {
      L {incr count(LVT) $number}
      R {incr count(RVT) $number}
      SL {incr count(SLVT) $number}
    }
  } else {
    incr count(macros) $number
    set area(macros) [expr {$area(macros) + $cell_area}]
  }
}
close $usage

set summary [open $out_dir/reports/synth_summary.rpt w]
puts $summary [format "%-16s %8s %12s" item count area_um2]
foreach kind {cells flops macros} {
  puts $summary [format "%-16s %8d %12.1f" $kind $count($kind) $area($kind)]
}
foreach vt {LVT RVT SLVT} {
  puts $summary [format "%-16s %8d %11.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $count(cells))}]]
}
close $summary
puts "synthesis: $count(cells) cells, $count(flops) flops, [format %.1f [expr {100.0 * $count(SLVT) / max(1, $count(cells))}]]% SLVT"
