# Slice floorplan and scan check

# Targets of the slice floorplan and scan plan
set target_utilization 62.0
set utilization_tolerance 1.0
set target_aspect 1.6
set aspect_tolerance 0.02
set top_layer M6
set south_pins {clk rst_n win_tick}
set target_chains 4
set scan_port scan_en

set failures 0
proc check {name passed message} {
  if {$passed} {
    puts "check_floorplan: pass $name"
  } else {
    puts "check_floorplan: FAIL $name: $message"
    incr ::failures
  }
}

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} {
  error "check_floorplan: CHECK_STAGE must be floorplan or place, not $stage"
}

# Flow settings
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$::env(BLOCK_DIR)/setup.tcl"}]
puts "check_floorplan: settings $settings"
source $settings
foreach name {core_utilization core_aspect core_margin signal_layers clock_layers scan_chains sram_master sram_halo_x
    sram_halo_y sram_gap bank_pattern tap_row_least tap_cell} {
  if {![info exists $name]} {
    error "check_floorplan: the settings have no $name"
  }
}
check settings_utilization [expr {abs(100.0 * $core_utilization - $target_utilization) < 0.01}] \
  "core utilization is set to $core_utilization, the target is $target_utilization%"
check settings_aspect [expr {abs($core_aspect - $target_aspect) < 0.001}] \
  "core aspect is set to $core_aspect, the target is $target_aspect"
check settings_chains [expr {$scan_chains == $target_chains}] \
  "$scan_chains scan chains are set, the slice has $target_chains"

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
puts "check_floorplan: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::units)}]
}

# Routing layers M1 to M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  set high [lindex [split $range -] end]
  set layer [$tech findLayer $high]
  check "layers_$range" [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}] \
    "routing layers $range reach above $top_layer"
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check wire_layers [expr {$high_wires == 0}] "$high_wires wire shapes lie above $top_layer"

# Outline
set die [$block getDieArea]
set margin [expr {round($core_margin * $units)}]
set core_x [expr {[$die xMin] + $margin}]
set core_dx [expr {[$die dx] - 2 * $margin}]
set core_dy [expr {[$die dy] - 2 * $margin}]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
check aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um has aspect %.3f, the target is %.2f +- %.2f" $die_width $die_height $aspect $target_aspect $aspect_tolerance]
check taller [expr {$die_height > $die_width}] "the die is not taller than wide"

# Utilization of cells and macros, taps left out
set core_area [expr {[microns $core_dx] * [microns $core_dy]}]
set used 0.0
set macros {}
set flops {}
set plain_flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend plain_flops $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "check_floorplan: utilization %.1f%% of a %.1f um2 core, %d macros, %d scan flops" \
  $utilization $core_area [llength $macros] [llength $flops]]

# Utilization at the floorplan, every cell placed after placement
if {$stage eq "floorplan"} {
  check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of cells and macros after the scan swap, the target is %.0f%% +- %.0f" $utilization $target_utilization $utilization_tolerance]
} else {
  check placed [expr {$unplaced == 0}] "$unplaced cells are not placed"
}

# Pins all on the east edge, clock, reset and tick at its south end
set pins {}
set off_edge {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {$boxes eq ""} {
    lappend off_edge "[$bterm getName] (unplaced)"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMax] != [$die xMax]} {
    lappend off_edge [$bterm getName]
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend off_edge "[$bterm getName] (layer)"
  }
  lappend pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
check pins_east [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] signal pins are off the east edge, such as [lindex $off_edge 0]"
set southmost [lrange [lsort -integer -index 1 $pins] 0 [expr {[llength $south_pins] - 1}]]
set southmost_names [lsort [lmap pin $southmost {lindex $pin 0}]]
check pins_south [expr {$southmost_names eq [lsort $south_pins]}] \
  "the southmost pins are $southmost_names, not $south_pins"

# SRAMs: the fewest columns that fit the core height, from the west edge,
# channels wide enough for tapped rows, banks in the eastern columns, pins
# facing east
set columns {}
set wrong_side {}
set sram_height 0.0
foreach inst $macros {
  set bbox [$inst getBBox]
  dict lappend columns [$bbox xMin] $inst
  set sram_height [expr {max($sram_height, [microns [$bbox dy]])}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] != [$bbox xMax]} {
      lappend wrong_side "[$inst getName]/[$mterm getName]"
      break
    }
  }
}
set column_xs [lsort -integer [dict keys $columns]]
set column_slots [expr {int(([microns $core_dy] - 2 * $sram_halo_y + $sram_gap) / ($sram_height + $sram_gap) + 1e-6)}]
if {[llength $macros] == 0} {
  check sram_columns 0 "no SRAMs found"
} elseif {$column_slots < 1} {
  check sram_columns 0 [format "the core is %.3f um tall, lower than an SRAM with its halos" [microns $core_dy]]
} else {
  set fewest [expr {([llength $macros] + $column_slots - 1) / $column_slots}]
  check sram_columns [expr {[llength $column_xs] == $fewest && [lindex $column_xs 0] == $core_x}] \
    "[llength $macros] SRAMs stand in [llength $column_xs] columns from x = [microns [lindex $column_xs 0]] um, the fewest that fit are $fewest from the core's west edge at [microns $core_x] um"
}

set narrow {}
set least_gap [expr {$tap_row_least + 2 * $sram_halo_x}]
foreach west [lrange $column_xs 0 end-1] east [lrange $column_xs 1 end] {
  set west_edge 0
  foreach inst [dict get $columns $west] {
    set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}]
  }
  set gap [microns [expr {$east - $west_edge}]]
  if {$gap < $least_gap - 0.001} {
    lappend narrow [format "%.3f um at x = %.3f um" $gap [microns $west_edge]]
  }
}
check sram_channels [expr {[llength $narrow] == 0}] \
  [format "channels narrower than %.2f um: %s" $least_gap [join $narrow ", "]]

set banks_west {}
set rows_east 0
foreach inst $macros {
  if {![string match $bank_pattern [$inst getName]]} {
    set rows_east [expr {max($rows_east, [[$inst getBBox] xMin])}]
  }
}
foreach inst $macros {
  if {[string match $bank_pattern [$inst getName]] && [[$inst getBBox] xMin] < $rows_east} {
    lappend banks_west [$inst getName]
  }
}
check sram_banks_east [expr {[llength $banks_west] == 0}] \
  "[llength $banks_west] bit-array banks stand west of a sketch row, such as [lindex $banks_west 0]"
check sram_pins_east [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] SRAMs have pins that do not face east, such as [lindex $wrong_side 0]"

set halo_x [expr {round($sram_halo_x * $units)}]
set halo_y [expr {round($sram_halo_y * $units)}]
set intruders {}
foreach inst $macros {
  set bbox [$inst getBBox]
  set x1 [expr {[$bbox xMin] - $halo_x}]
  set y1 [expr {[$bbox yMin] - $halo_y}]
  set x2 [expr {[$bbox xMax] + $halo_x}]
  set y2 [expr {[$bbox yMax] + $halo_y}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders "[$other getName] at [$inst getName]"
    }
  }
}
check sram_halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or macros lie within a macro's halo, such as [lindex $intruders 0]"

# A tap in every row, the rows cut beside the macros included
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend untapped [$row getName]
  }
}
check taps [expr {[llength $untapped] == 0}] \
  "[llength $untapped] of [llength [$block getRows]] rows have no $tap_cell, such as [lindex $untapped 0]"

# Every flop is a scan flop
check scan_swap [expr {[llength $plain_flops] == 0}] \
  "[llength $plain_flops] flops are not scan flops, such as [lmap flop [lrange $plain_flops 0 0] {$flop getName}]"

if {$stage eq "place"} {
  # Follow a net through buffers and inverters, which repairs may add, to
  # the pins and ports that it reaches
  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[sinks [$out getNet]]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
    return $found
  }

  # Scan enable from its port to every flop
  set enable_pins {}
  set enable_bterm [$block findBTerm $scan_port]
  if {$enable_bterm ne "NULL" && [$enable_bterm getNet] ne "NULL"} {
    foreach sink [sinks [$enable_bterm getNet]] {
      lassign $sink kind sink
      if {$kind eq "pin" && [[$sink getMTerm] getName] eq "SE" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        dict set enable_pins [[$sink getInst] getName] 1
      }
    }
  }
  set missing [expr {[llength $flops] - [dict size $enable_pins]}]
  check scan_enable [expr {$missing == 0}] "$missing scan flops have no scan enable from $scan_port"

  # Chains from scan_in[i] to scan_out[i]
  set on_chain {}
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
      set next {}
      set ends {}
      foreach sink [sinks $net] {
        lassign $sink kind sink
        if {$kind eq "port"} {
          lappend ends [$sink getName]
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
          lappend next [$sink getInst]
        }
      }
      if {[llength $next] == 0} {
        if {"scan_out\[$chain\]" ni $ends} {
          lappend broken "chain $chain stops after $length flops"
        }
        break
      }
      if {[llength $next] > 1} {
        lappend broken "chain $chain forks after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend broken "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $chain ends open at [$inst getName]"
        break
      }
    }
    lappend lengths $length
  }
  check scan_chains [expr {[llength $broken] == 0}] [join $broken "; "]
  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  check scan_coverage [expr {$missing == 0}] "$missing scan flops are on no chain"
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check scan_balance [expr {$spread <= 1}] "chain lengths [join $lengths {, }] differ by $spread"
    puts "check_floorplan: chain lengths [join $lengths {, }]"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DEF)"
