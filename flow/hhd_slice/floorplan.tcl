# Port slice floorplan

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}
set scan_area [expr {$flops * $scan_flop_growth}]
set needed_area [expr {$cell_area + $scan_area + $macro_area}]
flow_log [format "cells %.1f um2, scan swap %d x %.4f = %.1f um2, macros %.1f um2, total %.1f um2" \
  $cell_area $flops $scan_flop_growth $scan_area $macro_area $needed_area]

# Size the core for the target utilization and aspect
set core_area [expr {$needed_area / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set sram_count [llength $srams]
set column_slots [expr {($sram_count + 1) / 2}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($units)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($units)}]
set stack_height [expr {$column_slots * $sram_height + ($column_slots - 1) * $sram_gap}]
set least_height [expr {$stack_height + 2 * $sram_halo_y}]
if {$core_aspect * $core_width < $least_height} {
  flow_log [format "core raised to the SRAM stack, %.2f um tall" $least_height]
  set core_width [expr {$least_height / $core_aspect}]
}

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
set core_rows [expr {max(round($core_aspect * $core_width / $row_height), int(ceil($least_height / $row_height)))}]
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

# Fill the east column from the south with the banks first, then the west column
set slots {}
foreach column {east west} {
  for {set slot 0} {$slot < $column_slots} {incr slot} {
    lappend slots [list $column $slot]
  }
}
set west_x $core_margin
set east_x [expr {$west_x + $sram_width + $sram_channel}]
set stack_y [expr {$core_margin + ($core_height - $stack_height) / 2}]
set stack_y [expr {floor($stack_y / $m4_pitch) * $m4_pitch}]

# Mirror about the vertical axis so that the pins face east
foreach inst [concat $banks $rows] place $slots {
  if {$inst eq ""} {
    break
  }
  lassign $place column slot
  set x [expr {$column eq "east" ? $east_x : $west_x}]
  set y [expr {$stack_y + $slot * ($sram_height + $sram_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  flow_log [format "%s at %s %d (%.3f, %.3f)" [$inst getName] $column $slot $x $y]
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
