# Clock arrivals across both levels

set corner $::env(ARRIVAL_CORNER)
set output_file $::env(ARRIVAL_OUT)
set slices $::env(ARRIVAL_SLICE_INSTANCES)
set started [clock seconds]

proc step {message} {
  puts "clock arrivals $::corner [file tail $::env(ARRIVAL_SDC)]: $message ([expr {[clock seconds] - $::started}] s)"
}

# Read the kit, the SRAM and the PLL at this corner
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}

# Link the top with the slice netlist, keeping the hierarchy for the slice parasitics
read_verilog $::env(ARRIVAL_SLICE_NETLIST)
read_verilog $::env(ARRIVAL_TOP_NETLIST)
link_design -hier $::env(ARRIVAL_TOP)
step "linked [llength [get_cells -hierarchical *]] instances"

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics of the top and of each slice instance
read_spef $::env(ARRIVAL_TOP_SPEF)
foreach instance $slices {
  read_spef -path $instance $::env(ARRIVAL_SLICE_SPEF)
}
step "parasitics read"

# Report each pin's early and late rising arrival, or nothing where it has none
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Follow a clock from a pin into the slices. The fanout search stops at
# the slice boundary, so it starts again from each slice clock pin whose
# driver it reached. The slice clock pins are given among the endpoints.
proc fanout_across {from endpoints_only} {
  set found {}
  set entered {}
  set queue [list $from]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set reached {}
    foreach sink [get_fanout -from $pin -trace_arcs all] {
      dict set reached [get_full_name $sink] 1
    }
    if {$endpoints_only} {
      lappend found {*}[get_fanout -from $pin -trace_arcs all -endpoints_only]
    } else {
      lappend found {*}[get_fanout -from $pin -trace_arcs all]
    }
    foreach instance $::slices {
      set port [get_pins $instance/$::env(ARRIVAL_SLICE_PORT)]
      if {[dict exists $entered $instance]} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        if {[dict exists $reached [get_full_name $driver]]} {
          dict set entered $instance 1
          lappend queue $port
          lappend found $port
          break
        }
      }
    }
  }
  return $found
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
  set is_block [expr {[get_property $pin is_hierarchical] && [lindex [split $name /] 0] in $::slices}]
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
  if {$is_block} {
    puts $channel "block\t$name\t[join $times \t]\t[get_property $pin slew_max_rise]"
    return block
  }
  puts $channel "register\t$name\t[join $times \t]"
  return register
}

# Write the register, SRAM and slice clock pins of the clock. The SRAMs'
# write clocks have timing checks but no clock-to-output arc, so the timer
# counts no register behind them and they are found by cell.
set tally [dict create register 0 sram 0 block 0 idle 0 missing 0]
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(ARRIVAL_SRAM)"] {
  foreach name {rclk wclk} {
    dict set sram_pins [get_full_name $cell]/$name 1
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
if {[info exists ::env(ARRIVAL_DOMAINS)]} {

  # Sort the clock pins by the select that feeds them
  set placed {}
  foreach {domain select} $::env(ARRIVAL_DOMAINS) {
    puts $channel "domain\t$domain\t$select"
    foreach pin [fanout_across [get_pins $select] 1] {
      set name [get_full_name $pin]
      set is_sram [dict exists $sram_pins $name]
      set is_block [expr {[get_property $pin is_hierarchical] && [lindex [split $name /] 0] in $slices}]
      if {!$is_sram && !$is_block && ![dict exists $clock_pins $name]} {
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
  foreach instance $slices {
    dict incr tally [write_pin $channel [get_pins $instance/$::env(ARRIVAL_SLICE_PORT)] $clock_name 0]
  }
}
set registers [dict get $tally register]
set srams [dict get $tally sram]
set blocks [dict get $tally block]
set missing [dict get $tally missing]
step "arrivals written"

# Write the slew at every leaf pin of every clock network
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [concat [list $source] [fanout_across $source 0]] {
      if {![get_property $pin is_hierarchical]} {
        dict set tree_pins [get_full_name $pin] $pin
      }
    }
  }
}
dict for {name pin} $tree_pins {
  puts $channel "slew\t$name\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
}
set tree_pins [dict size $tree_pins]
puts $channel "end\t$registers\t$srams\t$blocks\t$tree_pins"
close $channel
step "$registers registers, $srams SRAM clock pins, $blocks slice clock pins, [dict get $tally idle] idle SRAM clock pins, $tree_pins clock pins, $missing without arrival ($clock_name)"
