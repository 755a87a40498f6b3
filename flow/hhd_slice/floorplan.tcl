# Port slice floorplan

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::units * $::units)}]
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}
set scan_area [expr {$flops * $scan_flop_growth}]
set needed_area [expr {$cell_area + $scan_area + $macro_area}]
flow_log [format "cells %.1f um2, scan swap %d x %.4f = %.1f um2, macros %.1f um2, total %.1f um2" \
  $cell_area $flops $scan_flop_growth $scan_area $macro_area $needed_area]
if {[llength $srams] == 0} {
  error "no $sram_master in the netlist"
}

# Size the core for the target utilization and aspect
set core_area [expr {$needed_area / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]

# Snap the core to whole sites and rows
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
if {$site_master eq "NULL"} {
  error "no site $site in the cell libraries"
}
set site_width [expr {[$site_master getWidth] / double($units)}]
set row_height [expr {[$site_master getHeight] / double($units)}]
set core_sites [expr {round($core_width / $site_width)}]
set core_rows [expr {round($core_aspect * $core_width / $row_height)}]

# Keep the released outline, which the top's floorplan and the locked
# outline goal were built on, once the design has one
if {[info exists released_core]} {
  flow_log "core for the target utilization: $core_sites sites by $core_rows rows, released: [join $released_core { by }]"
  lassign $released_core core_sites core_rows
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
flow_log [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $core_rows $die_width $die_height \
  [expr {100.0 * $needed_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sort SRAMs into bit-array banks and sketch rows
set banks {}
set rows {}
set named {}
foreach inst $srams {
  lappend named [list [$inst getName] $inst]
}
foreach pair [lsort -dictionary -index 0 $named] {
  set inst [lindex $pair 1]
  if {[string match $bank_pattern [$inst getName]]} {
    lappend banks $inst
  } else {
    lappend rows $inst
  }
}
flow_log "[llength $banks] bit-array banks, [llength $rows] sketch rows"

# Stack the SRAMs in the fewest columns that fit the core height, the
# eastern columns taking the larger share, and fill them from the east and
# the south with the banks first
set sram_count [llength $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($units)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($units)}]
set slot_pitch [expr {$sram_height + $sram_gap}]
set column_slots [expr {int(($core_height - 2 * $sram_halo_y + $sram_gap) / $slot_pitch + 1e-6)}]
if {$column_slots < 1} {
  error [format "an SRAM with its halos does not fit the core height of %.3f um" $core_height]
}
set column_count [expr {($sram_count + $column_slots - 1) / $column_slots}]
set order [concat $banks $rows]
set columns {}
set first 0
for {set column 0} {$column < $column_count} {incr column} {
  set size [expr {$sram_count / $column_count + ($column < $sram_count % $column_count)}]
  lappend columns [lrange $order $first [expr {$first + $size - 1}]]
  incr first $size
}
flow_log "$column_count columns of at most $column_slots slots, holding [join [lmap list $columns {llength $list}] {, }] SRAMs from the east"

# Estimate the logic that sits at each SRAM's pins: the registers of its
# unit with the logic in their fan-in and the scan swap, shared among the
# unit's SRAMs, and hold buffers on every input that is not tied
proc sram_unit {name} {
  set levels [lrange [split $name .] 0 end-2]
  while {[llength $levels] > 1 && [string match g_* [lindex $levels end]]} {
    set levels [lrange $levels 0 end-1]
  }
  return [join $levels .]
}

set unit_srams {}
foreach inst $srams {
  dict incr unit_srams [sram_unit [$inst getName]]
}
set hold_area [master_area [[ord::get_db] findMaster $hold_buffer]]
set unit_logic {}
dict for {unit count} $unit_srams {
  set registers 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0 && [string match DFF* [[$inst getMaster] getName]]} {
      incr registers
      set area [expr {$area + [master_area [$inst getMaster]] + $scan_flop_growth}]
    }
  }
  set inputs [get_pins -quiet "$unit.*/D"]
  if {[llength $inputs] == 0} {
    error "no registers found under $unit"
  }
  # Skip the slice itself, which the fanin returns where it reaches a port
  # such as test_mode
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match DFF* [$master getName]]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  dict set unit_logic $unit [expr {$area / $count}]
  flow_log [format "%s: %d registers, %.1f um2 of logic for each of its %d SRAMs" $unit $registers [expr {$area / $count}] $count]
}

set sram_logic {}
foreach inst $srams {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr inputs
    }
  }
  set area [expr {[dict get $unit_logic [sram_unit [$inst getName]]] + $inputs * $sram_hold_buffers * $hold_area}]
  dict set sram_logic $inst $area
}

# Size each channel for the logic of the column to its west at the
# placement density, but never below the rows that still get taps
proc site_ceil {value} {
  return [expr {$::site_width * ceil($value / $::site_width - 1e-6)}]
}

set channels {}
for {set column 1} {$column < $column_count} {incr column} {
  set area 0.0
  foreach inst [lindex $columns $column] {
    set area [expr {$area + [dict get $sram_logic $inst]}]
  }
  set size [llength [lindex $columns $column]]
  set stack [expr {$size * $sram_height + ($size - 1) * $sram_gap}]
  set logic_width [expr {$area / ($stack * $place_density)}]
  set row_width [site_ceil [expr {max($logic_width, $tap_row_least)}]]
  lappend channels $row_width
  flow_log [format "channel east of column %d: %.1f um2 of logic over %.3f um needs %.2f um of rows, %.3f um kept" \
    $column $area $stack $logic_width $row_width]
}

# Place the columns from the west edge, each on whole sites, so that the
# rows of a channel keep their full width once the halos cut them
set x $core_margin
set column_x {}
for {set column [expr {$column_count - 1}]} {$column >= 0} {incr column -1} {
  set column_x [linsert $column_x 0 $x]
  if {$column > 0} {
    set row_start [expr {$core_margin + [site_ceil [expr {$x + $sram_width + $sram_halo_x - $core_margin}]]}]
    set x [expr {$row_start + [lindex $channels $column-1] + $sram_halo_x}]
  }
}

# Center each stack and mirror every SRAM about the vertical axis, so that
# the pins face east
for {set column 0} {$column < $column_count} {incr column} {
  set stack [lindex $columns $column]
  set size [llength $stack]
  set stack_height [expr {$size * $sram_height + ($size - 1) * $sram_gap}]
  set y0 [expr {$core_margin + ($core_height - $stack_height) / 2}]
  set y0 [expr {floor($y0 / $m4_pitch) * $m4_pitch}]
  set x [lindex $column_x $column]
  for {set slot 0} {$slot < $size} {incr slot} {
    set inst [lindex $stack $slot]
    set y [expr {$y0 + $slot * $slot_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    flow_log [format "%s in column %d slot %d at (%.3f, %.3f)" [$inst getName] $column $slot $x $y]
  }
}

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Place pins by group along the east edge, on M4 tracks
set pins {}
set gaps 0
foreach group $pin_groups {
  foreach base $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${base}(\\\[(\\d+)\\\])?$" [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {$bits eq ""} {
      error "pin group member $base is not a port of $::env(DESIGN)"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  lappend pins ""
  incr gaps
}
set pin_count [expr {[llength $pins] - $gaps}]
set port_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
if {$pin_count != $port_count} {
  error "pin groups name $pin_count ports, the netlist has $port_count"
}

set span [expr {$core_height - 2 * $core_margin}]
set pitch $pin_pitch
set gap $pin_group_gap
if {($pin_count - 1) * $pitch + ($gaps - 1) * $gap > $span} {
  set scale [expr {$span / (($pin_count - 1) * $pitch + ($gaps - 1) * $gap)}]
  set pitch [expr {floor($pitch * $scale / $m4_pitch) * $m4_pitch}]
  set gap [expr {floor($gap * $scale / $m4_pitch) * $m4_pitch}]
  flow_log "pin pitch reduced to $pitch um"
}
set y [expr {2 * $core_margin + $m4_offset}]
foreach pin [lrange $pins 0 end-1] {
  if {$pin eq ""} {
    set y [expr {$y + $gap - $pitch}]
    continue
  }
  place_pin -pin_name $pin -layer $pin_layer -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$die_width - $pin_length / 2}] $y]
  set y [expr {$y + $pitch}]
}
flow_log [format "%d pins on the east edge up to y = %.3f um" $pin_count $y]

source $::env(BLOCK_DIR)/power.tcl

source $::env(SCRIPTS_DIR)/scan_swap.tcl

# Read the constraints only after the swap, which rebuilds every flop and
# would drop the exceptions that name one
read_constraints $::env(RESULTS_DIR)/1_synth.sdc
set_wire_parasitics

report_stage 2_floorplan
write_stage 2_floorplan
