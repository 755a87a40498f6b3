# Core clock arrivals of one level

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

set channel [open $output_file w]
puts $channel "corner\t$corner"

# Write the register, SRAM and block clock pins of the core clock. The
# SRAMs' write clocks have timing checks but no clock-to-output arc, so
# the timer counts no register behind them and they are found by cell.
set registers 0
set srams 0
set blocks 0
set missing 0
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(ARRIVAL_SRAM)"] {
  foreach name {rclk wclk} {
    dict set sram_pins [get_full_name $cell]/$name 1
  }
}
if {![info exists ::env(ARRIVAL_SLEWS_ONLY)]} {
  dict for {name unused} $sram_pins {
    set pin [get_pins $name]
    set times [arrival $pin clk_core]
    if {$times eq {}} {
      incr missing
      puts $channel "missing\t$name"
      continue
    }
    puts $channel "sram\t$name\t[join $times \t]\t[get_property $pin slew_max_rise]"
    incr srams
  }
  foreach pin [all_registers -rise_clock clk_core -clock_pins] {
    if {[dict exists $sram_pins [get_full_name $pin]]} {
      continue
    }
    set times [arrival $pin clk_core]
    if {$times eq {}} {
      incr missing
      puts $channel "missing\t[get_full_name $pin]"
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "hhd_slice"} {
      puts $channel "block\t[get_full_name $pin]\t[join $times \t]\t$slew"
      incr blocks
    } else {
      puts $channel "register\t[get_full_name $pin]\t[join $times \t]"
      incr registers
    }
  }
}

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
puts "clock arrivals ($corner, [file tail $::env(ARRIVAL_SDC)]): $registers registers, $srams SRAM clock pins, $blocks blocks, $tree_pins clock pins, $missing without arrival"
