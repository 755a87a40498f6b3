# Flat timing of the top and its slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set slices $::env(FLAT_SLICE_INSTANCES)
set started [clock seconds]

proc step {message} {
  puts "flat timing $::mode $::corner: $message ([expr {[clock seconds] - $::started}] s)"
}

# Read the kit, the SRAM and the PLL at this corner
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the slice netlist, keeping the hierarchy for the slice parasitics
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)
step "linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top and of each slice instance
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::slices {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
}
read_parasitics
step "parasitics read"

# Count the electrical limits that the constraints set
set constraint_limits {slew 0 capacitance 0 fanout 0}
proc count_limit {kind command operation} {
  dict incr ::constraint_limits $kind
}
trace add execution set_max_transition enter {count_limit slew}
trace add execution set_max_capacitance enter {count_limit capacitance}
trace add execution set_max_fanout enter {count_limit fanout}

# Read the mode's constraints behind a built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
step "constraints read"

# Read the parasitics again, because the constraints set port loads after the first read
read_parasitics

# Count the drivers left without parasitics. An output that drives nothing has none to read.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set dangling 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    incr dangling
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter {direction == input}]
  if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}

# List the endpoints that no check constrains
proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set names {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } else {
      set listing 0
    }
  }
  return $names
}

# List the register clock pins that no clock reaches. A pin that case
# analysis holds at a constant is left out and counted apart, since its
# clock is shut on purpose (the SRAM port gates in test mode).
proc unclocked_registers {} {
  set names {}
  set held 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin clocks] ne ""} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
      continue
    }
    lappend names [get_full_name $pin]
  }
  puts "flat timing $::mode $::corner: $held register clock pins held constant by case analysis"
  return $names
}

# Write one path a line: slack, start, end and clocks
proc worst_paths {side count} {
  set lines {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
    if {[llength $lines] == $count} {
      break
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
    lappend lines [format "path %s %.1f %s %s %s %s" $side [get_property $path slack] $launch $capture $start $end]
  }
  return $lines
}

# Find the worst setup and hold endpoint of the spine and of each slice instance
proc level_slacks {} {
  set worst {}
  foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    set name [get_full_name $pin]
    set level spine
    regexp {^([^/]+)/} $name -> level
    if {$level ni $::slices} {
      set level spine
    }
    foreach side {setup hold} property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {![dict exists $worst $level $side] || $slack < [lindex [dict get $worst $level $side] 0]} {
        dict set worst $level $side [list $slack $name]
      }
    }
  }
  return $worst
}

# List every pin that carries a limit of this kind, worst first.
# The timer gives no count of the pins it checks, so the rows of the whole list are counted.
proc electrical {kind pins} {
  with_output_to_variable text {
    report_check_types -max_$kind -max_count [expr {$pins + 1}] -no_line_splits -digits 1
  }
  set checked [regexp -all -line {\((MET|VIOLATED)\)$} $text]
  set violations [regexp -all -line {\(VIOLATED\)$} $text]
  if {$violations != [sta::max_${kind}_violation_count]} {
    error "max $kind: $violations rows over the limit, but the timer counts [sta::max_${kind}_violation_count]"
  }
  if {$checked == 0} {
    return [list 0 0 none none -]
  }
  regexp -line {^(\S+)\s+(\S+)\s+\S+\s+(\S+)\s+\((?:MET|VIOLATED)\)$} $text -> pin limit slack
  return [list $checked $violations $slack $limit $pin]
}

# Count the leaf pins and ports, the most that any limit can cover
proc pin_count {} {
  set count [llength [get_ports *]]
  foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical]} {
      incr count [llength [get_pins -of_objects $instance]]
    }
  }
  return $count
}

# Find the worst setup and hold path through each port group of each slice instance
proc port_slacks {} {
  set lines {}
  foreach group [split $::env(FLAT_PORT_GROUPS) ";"] {
    lassign $group name direction ports
    foreach instance $::slices {
      set pins {}
      foreach port [split $ports ,] {
        set found [get_pins -quiet [list $instance/$port "$instance/$port\[*\]"]]
        if {$found eq ""} {
          error "$instance has no pin $port"
        }
        lappend pins {*}$found
      }
      foreach side {max min} label {setup hold} {
        set path [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
          lappend lines "port $instance $name $direction $label untimed - -"
          continue
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend lines [format "port %s %s %s %s %.1f %s %s" $instance $name $direction $label \
          [get_property $path slack] $start $end]
      }
    }
  }
  return $lines
}

# Find every path from an input port to an output port, with the unconstrained ones.
# A pair that the fanout reaches but no timed path covers, such as one under a
# false path, is kept as untimed. The reference or scan clock reaches
# clk_core_out through the core select, which is the forwarded clock and no
# data path, so a pair between clock sources is counted apart.
proc port_paths {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set outputs [all_outputs]
  set timed {}
  set reached {}
  foreach port [all_inputs] {
    set start [get_full_name $port]
    set ends {}
    foreach pin [get_fanout -from $port -trace_arcs all -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        lappend ends $pin
      }
    }
    if {$ends eq ""} {
      continue
    }
    foreach pin [get_fanout -from $port -trace_arcs timing -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        dict set reached [list $start [get_full_name $pin]] 1
      }
    }
    foreach side {max min} label {setup hold} {
      set paths [find_timing_paths -from $port -to $ends -path_delay $side -unconstrained \
        -group_path_count [llength $outputs] -endpoint_path_count 1]
      foreach path $paths {
        set key [list $label $start [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          dict set timed $key unconstrained
        } elseif {![dict exists $timed $key]} {
          dict set timed $key $slack
        } elseif {[dict get $timed $key] ne "unconstrained" && $slack < [dict get $timed $key]} {
          dict set timed $key $slack
        }
      }
    }
  }

  # Sort the pairs: untimed and unconstrained first, then by slack
  set rows {}
  set clock_pairs {}
  dict for {pair _} $reached {
    lassign $pair start end
    if {[dict exists $timed [list setup $start $end]] || [dict exists $timed [list hold $start $end]]} {
      continue
    }
    if {$start in $sources && $end in $sources} {
      lappend clock_pairs "$start $end"
    } else {
      lappend rows [list 0 0 "- $start $end untimed"]
    }
  }
  dict for {key figure} $timed {
    lassign $key label start end
    if {$figure eq "unconstrained"} {
      lappend rows [list 1 0 "$label $start $end unconstrained"]
    } else {
      lappend rows [list 2 $figure [format "%s %s %s %.1f" $label $start $end $figure]]
    }
  }
  set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
  set unbounded [llength [lsearch -all -exact -integer -index 0 -not $rows 2]]
  return [list [lmap row $rows {lindex $row 2}] $unbounded $clock_pairs]
}

# Sort the registers and SRAM ports by the clock select whose output reaches their clock pin
proc clock_domains {} {
  set domains {}
  set mapped {}
  foreach entry [split $::env(FLAT_DOMAINS) ";"] {
    lassign $entry domain select
    set cells {}
    set ports 0
    set other 0
    foreach pin [get_fanout -from [get_pins $select] -trace_arcs all -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        incr ports
        continue
      }
      set library_port [get_property $pin liberty_port]
      if {$library_port eq "" || ![get_property $library_port is_clock]} {
        incr other
        continue
      }
      set cell [get_cells -of_objects $pin]
      lappend cells $cell
      dict set mapped [get_full_name $cell] 1
    }
    set cells [lsort -unique $cells]
    dict set domains $domain [list $cells $ports $other]
  }
  set unmapped {}
  foreach cell [all_registers -cells] {
    if {![dict exists $mapped [get_full_name $cell]]} {
      lappend unmapped [get_full_name $cell]
    }
  }
  return [list $domains [lsort $unmapped]]
}

# Find the worst setup and hold path of each ordered pair of clock domains
proc domain_pairs {domains} {
  set lines {}
  dict for {from launch} $domains {
    dict for {to capture} $domains {
      foreach side {max min} label {setup hold} {
        set path ""
        if {[lindex $launch 0] ne "" && [lindex $capture 0] ne ""} {
          set path [lindex [find_timing_paths -from [lindex $launch 0] -to [lindex $capture 0] \
            -path_delay $side -sort_by_slack] 0]
        }
        if {$path eq ""} {
          lappend lines "pair $from $to $label none - -"
          continue
        }
        lappend lines [format "pair %s %s %s %.1f %s %s" $from $to $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $lines
}

step "timing"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set unconstrained [unconstrained_endpoints]
set unclocked [unclocked_registers]
set setup_paths [worst_paths max 5]
set hold_paths [worst_paths min 5]
set levels [level_slacks]
step "electrical limits"
set pins [pin_count]
foreach kind {slew capacitance fanout} {
  dict set limits $kind [electrical $kind $pins]
}
step "slice ports"
set ports [port_slacks]
step "port to port paths"
lassign [port_paths] port_rows unbounded clock_pairs
step "clock domains"
lassign [clock_domains] domains unmapped
set pairs [domain_pairs $domains]

# Write the report, one figure a line, and the paths in full beside it
set channel [open $report_file.new w]
puts $channel "flat_timing $::env(FLAT_TOP) mode $mode corner $corner"
puts $channel "input top_netlist $::env(FLAT_TOP_NETLIST)"
puts $channel "input top_spef $::env(FLAT_TOP_SPEF)"
puts $channel "input slice_netlist $::env(FLAT_SLICE_NETLIST)"
puts $channel "input slice_spef $::env(FLAT_SLICE_SPEF)"
puts $channel "input slice_instances [join $slices ,]"
puts $channel "input sdc $::env(FLAT_SDC)"
puts $channel "instances [llength [get_cells -hierarchical *]]"
puts $channel "unannotated_drivers [llength $unannotated]"
puts $channel "dangling_drivers $dangling"
puts $channel [format "setup_wns_ps %.1f" $setup_wns]
puts $channel [format "setup_tns_ps %.1f" $setup_tns]
puts $channel "setup_failing_endpoints $setup_failing"
puts $channel [format "hold_wns_ps %.1f" $hold_wns]
puts $channel [format "hold_tns_ps %.1f" $hold_tns]
puts $channel "hold_failing_endpoints $hold_failing"
puts $channel "unconstrained_endpoints [llength $unconstrained]"
puts $channel "unclocked_registers [llength $unclocked]"
puts $channel "pins $pins"
foreach level [concat spine $slices] {
  foreach side {setup hold} {
    if {[dict exists $levels $level $side]} {
      lassign [dict get $levels $level $side] slack name
      puts $channel [format "level %s %s %.1f %s" $level $side $slack $name]
    } else {
      puts $channel "level $level $side none -"
    }
  }
}
foreach kind {slew capacitance fanout} {
  puts $channel "electrical $kind [dict get $limits $kind]"
  puts $channel "constraint_limits $kind [dict get $constraint_limits $kind]"
}
puts $channel [join $ports \n]
dict for {domain entry} $domains {
  lassign $entry cells port_count other
  puts $channel "domain $domain registers [llength $cells] ports $port_count other $other"
}
puts $channel "unmapped_registers [llength $unmapped]"
puts $channel [join $pairs \n]
puts $channel "port_paths [llength $port_rows]"
puts $channel "port_paths_unconstrained $unbounded"
puts $channel "port_clock_paths [llength $clock_pairs]"
foreach row [lrange $port_rows 0 19] {
  puts $channel "port_path $row"
}
foreach pair [lrange $clock_pairs 0 19] {
  puts $channel "port_clock $pair"
}
puts $channel [join $setup_paths \n]
puts $channel [join $hold_paths \n]
foreach name [lrange $unannotated 0 19] {
  puts $channel "unannotated $name"
}
foreach name [lrange $unconstrained 0 19] {
  puts $channel "unconstrained $name"
}
foreach name [lrange $unclocked 0 19] {
  puts $channel "unclocked $name"
}
foreach name [lrange $unmapped 0 19] {
  puts $channel "unmapped $name"
}
puts $channel "end"
close $channel

set details [file rootname $report_file]_paths.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance} -digits 1 > $details
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $details
report_check_types -max_slew -max_capacitance -max_fanout -max_count 20 -no_line_splits -digits 1 >> $details
file rename -force $report_file.new $report_file

puts [format "flat timing %s %s: setup %.1f ps, tns %.1f ps, %d failing; hold %.1f ps, tns %.1f ps, %d failing; %d unconstrained; over their limit %d slew, %d capacitance, %d fanout (%d s)" \
  $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [llength $unconstrained] \
  [lindex [dict get $limits slew] 1] [lindex [dict get $limits capacitance] 1] [lindex [dict get $limits fanout] 1] \
  [expr {[clock seconds] - $started}]]
