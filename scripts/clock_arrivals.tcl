# Clock arrivals of one level

source $::env(FLOW_DIR)/lib.tcl

set corner $::env(ARRIVAL_CORNER)
set output_file $::env(ARRIVAL_OUT)
read_kit $corner
read_db $::env(ARRIVAL_DB)

# Time the tree as built, with the slice's clock edge from the top where given
if {[info exists ::env(ARRIVAL_CLOCK_SLEW)]} {
  set ::env(SDC_WITHOUT_DRIVERS) 1
}
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
if {[info exists ::env(ARRIVAL_CLOCK_SLEW)]} {
  set_input_transition $::env(ARRIVAL_CLOCK_SLEW) [get_ports $::env(ARRIVAL_CLOCK_PORT)]
}
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -placement

# Report each pin's early and late rising arrival, or nothing where it has none
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set clock_name clk_core
if {[info exists ::env(ARRIVAL_CLOCK)]} {
  set clock_name $::env(ARRIVAL_CLOCK)
}
set channel [open $output_file w]
puts $channel "corner\t$corner"

# Write one clock pin as register, SRAM, block, idle or missing, and
# return its kind. An SRAM clock that the constraints hold constant is
# idle, since test mode keeps the macros out of scan.
proc write_pin {channel pin clock is_sram} {
  set name [get_full_name $pin]
  set times [arrival $pin $clock]
  if {$times eq {}} {
    if {$is_sram && [sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $channel "idle\t$name"
      return idle
    }
    puts $channel "missing\t$name"
    return missing
  }
  if {$is_sram} {
    puts $channel "sram\t$name\t[join $times \t]\t[get_property $pin slew_max_rise]"
    return sram
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "hhd_slice"} {
    puts $channel "block\t$name\t[join $times \t]\t[get_property $pin slew_max_rise]"
    return block
  }
  puts $channel "register\t$name\t[join $times \t]"
  return register
}

# Write the register, SRAM and block clock pins of the clock. The
# SRAMs' write clocks have timing checks but no clock-to-output arc, so
# the timer counts no register behind them and they are found by cell.
set tally [dict create register 0 sram 0 block 0 idle 0 missing 0]
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(ARRIVAL_SRAM)"] {
  foreach name {rclk wclk} {
    dict set sram_pins [get_full_name $cell]/$name 1
  }
}
if {[info exists ::env(ARRIVAL_DOMAINS)]} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }

  # Sort the clock pins by the select that feeds them
  set placed {}
  foreach {domain select} $::env(ARRIVAL_DOMAINS) {
    puts $channel "domain\t$domain\t$select"
    foreach pin [get_fanout -from [get_pins $select] -trace_arcs all -endpoints_only] {
      set name [get_full_name $pin]
      set is_sram [dict exists $sram_pins $name]
      if {!$is_sram && ![dict exists $clock_pins $name]} {
        continue
      }
      dict incr tally [write_pin $channel $pin $clock_name $is_sram]
      dict set placed $name 1
    }
  }

  # Report the clock's registers that no select feeds
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    if {![dict exists $placed [get_full_name $pin]]} {
      puts $channel "outside\t[get_full_name $pin]"
    }
  }
} elseif {![info exists ::env(ARRIVAL_SLEWS_ONLY)]} {
  dict for {name unused} $sram_pins {
    dict incr tally [write_pin $channel [get_pins $name] $clock_name 1]
  }
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    if {![dict exists $sram_pins [get_full_name $pin]]} {
      dict incr tally [write_pin $channel $pin $clock_name 0]
    }
  }
}
set registers [dict get $tally register]
set srams [dict get $tally sram]
set blocks [dict get $tally block]
set missing [dict get $tally missing]

# Write the slew at every pin of every clock network
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source -trace_arcs all] {
      dict set tree_pins [get_full_name $pin] $pin
    }
  }
}
dict for {name pin} $tree_pins {
  puts $channel "slew\t$name\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
}
set tree_pins [dict size $tree_pins]
puts $channel "end\t$registers\t$srams\t$blocks\t$tree_pins"
close $channel
puts "clock arrivals ($corner, [file tail $::env(ARRIVAL_SDC)], $clock_name): $registers registers, $srams SRAM clock pins, $blocks blocks, [dict get $tally idle] idle SRAM clock pins, $tree_pins clock pins, $missing without arrival"
