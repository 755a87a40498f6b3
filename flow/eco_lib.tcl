# ECO library

# Cells and nets that an ECO touches, for its records
set ::eco_added {}
set ::eco_removed {}
set ::eco_removed_names {}
set ::eco_touched_nets {}
set ::eco_neighbours {}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched_nets [$net getName]] < 0} {
    lappend ::eco_touched_nets [$net getName]
  }
}

proc eco_name {text} {
  return [string map {_ "" $ _ [ _ ] _ . _} [string trimleft $text _]]
}

proc eco_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# The net that carries a port's signal inside the port buffer
proc eco_port_net {name direction} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set out [[$iterm getInst] findITerm Y]
    set in [[$iterm getInst] findITerm A]
    if {$direction eq "input" && [$iterm isInputSignal] && [llength [$net getITerms]] == 1} {
      return [$out getNet]
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return [$in getNet]
    }
  }
  return $net
}

# Bring the fan-in cones of the named registers from a synthesized netlist
# into the database. Registers that the database lacks are created as scan
# flops. The cones stop at registers, macros, named cells and ports, which
# keep their names in the layout.
proc eco_import_cones {netlist registers prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cones $::env(RESULTS_DIR)/eco_cones.tcl
  set lefs [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
  set command [list python3 $::env(SCRIPTS_DIR)/eco_cones.py --netlist $netlist --lef {*}$lefs --out $cones]
  foreach register $registers {
    lappend command --register $register
  }
  flow_log [exec {*}$command]
  source $cones

  # Create the registers that are new
  foreach root $eco_roots {
    lassign $root name master
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
      error "eco: no scan twin for $master of $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    lappend ::eco_added $name
    flow_log "new register $name ([[$inst getMaster] getName])"
  }

  # Find each boundary signal in the database
  foreach entry $eco_boundary {
    lassign $entry net kind inst pin
    switch $kind {
      pin {
        set cell [$block findInst $inst]
        if {$cell eq "NULL"} {
          error "eco: boundary cell $inst is not in the database"
        }
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} {
          error "eco: boundary pin $inst/$pin is not in the database"
        }
        set found [$iterm getNet]
        if {$found eq "NULL"} {
          set found [odb::dbNet_create $block ${prefix}net_[eco_name $net]]
          $iterm connect $found
        }
      }
      input -
      output {
        set found [eco_port_net $inst $kind]
      }
      default {
        error "eco: unknown boundary kind $kind"
      }
    }
    set map($net) $found
  }

  # Copy the cone cells from the boundary up. A cell of the same kind on the
  # same input nets is in the database already, so its output is taken over.
  set waiting $eco_cells
  set reused 0
  while {[llength $waiting] > 0} {
    set next {}
    foreach entry $waiting {
      lassign $entry name master connections
      set cell_master [$db findMaster $master]
      if {$cell_master eq "NULL"} {
        error "eco: no cell $master"
      }
      set inputs {}
      set output {}
      set ready 1
      foreach {pin net} $connections {
        if {[[$cell_master findMTerm $pin] getIoType] eq "OUTPUT"} {
          lappend output $pin $net
        } elseif {[info exists map($net)]} {
          lappend inputs $pin $map($net)
        } else {
          set ready 0
        }
      }
      if {!$ready} {
        lappend next $entry
        continue
      }
      set twin [eco_find_twin $master $inputs]
      if {$twin ne "NULL"} {
        foreach {pin net} $output {
          set map($net) [[$twin findITerm $pin] getNet]
        }
        incr reused
        continue
      }
      set cell_name $prefix[eco_name $name]
      set inst [odb::dbInst_create $block $cell_master $cell_name]
      lappend ::eco_added $cell_name
      foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        eco_touch $net
      }
      foreach {pin net} $output {
        set map($net) [odb::dbNet_create $block ${prefix}net_[eco_name $net]]
        [$inst findITerm $pin] connect $map($net)
      }
    }
    if {[llength $next] == [llength $waiting]} {
      error "eco: [llength $next] cone cells have inputs that nothing drives, such as [lindex $next 0 0]"
    }
    set waiting $next
  }
  flow_log "cones: [llength $eco_cells] cells, of which $reused stand in the database already"

  # Feed each register from its new cone and sweep what its old cone leaves dead
  set dead {}
  foreach root $eco_roots {
    lassign $root name master data_net
    set data [[$block findInst $name] findITerm D]
    set old [$data getNet]
    if {$old ne "NULL"} {
      $data disconnect
      lappend dead $old
    }
    $data connect $map($data_net)
    eco_touch $map($data_net)
  }
  eco_sweep $dead
  flow_log "cones: [llength $::eco_added] cells added, [llength $::eco_removed] cells left dead removed"
}

# A cell of the database of one kind whose input pins lie on the given nets
proc eco_find_twin {master inputs} {
  if {[llength $inputs] == 0} {
    return NULL
  }
  set first [lindex $inputs 1]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set same 1
    foreach {pin net} $inputs {
      if {[[$inst findITerm $pin] getNet] ne $net} {
        set same 0
      }
    }
    if {$same} {
      return $inst
    }
  }
  return NULL
}

# Remove the cells whose outputs drive nothing, and their dead fan-in
proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set nets [lmap net $nets {$net getName}]
  while {[llength $nets] > 0} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [eco_is_register $master] || [$master getType] ne "CORE"} {
        continue
      }
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
          eco_touch [$iterm getNet]
        }
      }
      lappend ::eco_removed "[$inst getName] [$master getName]"
      lappend ::eco_removed_names [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      set index [lsearch -exact $::eco_touched_nets [$net getName]]
      if {$index >= 0} {
        set ::eco_touched_nets [lreplace $::eco_touched_nets $index $index]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Stitch a new scan flop into a chain after another flop, on that flop's
# clock and scan enable nets
proc eco_stitch {name after chain} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set before [$block findInst $after]
  if {$inst eq "NULL" || $before eq "NULL"} {
    error "eco: no flop $name or $after to stitch"
  }
  set scan_out [[$before findITerm QN] getNet]
  set next {}
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "eco: $after drives [llength $next] scan inputs, not 1"
  }
  set own_out [[$inst findITerm QN] getNet]
  if {$own_out eq "NULL"} {
    set own_out [odb::dbNet_create $block eco_[eco_name $name]_qn]
    [$inst findITerm QN] connect $own_out
  }
  [lindex $next 0] disconnect
  [lindex $next 0] connect $own_out
  [$inst findITerm SI] connect $scan_out
  foreach pin {CLK SE} {
    set net [[$before findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  eco_touch $scan_out
  eco_touch $own_out

  # Count the new flop into the chain report
  set lines {}
  set report [open $::env(ECO_CHAINS_FROM)]
  foreach line [split [string trim [read $report]] \n] {
    if {[lindex $line 0] eq $chain} {
      set line "[lindex $line 0] [lindex $line 1] [expr {[lindex $line 2] + 1}]"
    }
    lappend lines $line
  }
  close $report
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report [join $lines \n]
  close $report
  flow_log "$name stitched after $after in chain $chain"
}

# Place the new cells at the middle of the named cells, then legalize them
# with every other cell locked
proc eco_place_near {pattern} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [lsearch -exact $::eco_added [$inst getName]] < 0} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: no cell matches $pattern"
  }
  set units [$block getDbUnitsPerMicron]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  foreach name $::eco_added {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  flow_log "new cells start at ([expr {$x / double($units)}], [expr {$y / double($units)}]) um, beside $pattern"
}

# Apply the ECO script to a routed database and route what it changed. Every
# cell that was placed before is locked while the new cells are legalized,
# and only the nets whose pins changed lose their wires.
proc eco_apply {script} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Note where every cell stands
  flow_log "fillers out"
  remove_fillers
  set start {}
  foreach inst [$block getInsts] {
    lappend start [list $inst [$inst getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  flow_log "ECO edits from $script"
  uplevel #0 [list source $script]
  eco_spread 8

  # Legalize the new cells around the locked ones
  set kept {}
  foreach entry $start {
    lassign $entry inst name status
    if {[lsearch -exact $::eco_removed_names $name] < 0 && $status in {PLACED LOCKED}} {
      lappend kept $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  # Buffer the new wires that break a slew or load limit. The cells of the
  # start are held, so only new buffers mend them.
  set start_names [lmap entry $start {lindex $entry 1}]
  set_dont_touch [get_cells -quiet [lmap {inst status} $kept {$inst getName}]]
  estimate_parasitics -placement
  repair_design
  unset_dont_touch [get_cells -quiet [lmap {inst status} $kept {$inst getName}]]
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $::eco_added $name] < 0 && [lsearch -exact $start_names $name] < 0} {
      lappend ::eco_added $name
    }
  }
  foreach {inst status} $kept {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Check that no cell of the start moved
  set moved {}
  foreach entry $start {
    lassign $entry inst name status x y orient
    if {[lsearch -exact $::eco_removed_names $name] >= 0} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] cells of the start moved, such as [lindex $moved 0]"
  }

  # Take the wires off the changed nets, and off every net of a new cell, and
  # route them again
  foreach name $::eco_added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        eco_touch $net
      }
    }
  }
  set rerouted 0
  foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  flow_log "wires taken off $rerouted of [llength $::eco_touched_nets] changed nets"
  global_route -end_incremental
}

# Write the ECO's own record: cells added and removed, and the nets it changed
proc eco_record {file} {
  set record [open $file w]
  puts $record "cells added [llength $::eco_added]"
  foreach name [lsort $::eco_added] {
    set inst [[ord::get_db_block] findInst $name]
    puts $record "  $name [[$inst getMaster] getName] [$inst getLocation]"
  }
  puts $record "cells removed [llength $::eco_removed]"
  foreach entry [lsort $::eco_removed] {
    puts $record "  $entry"
  }
  puts $record "nets changed [llength $::eco_touched_nets]"
  foreach name [lsort $::eco_touched_nets] {
    puts $record "  $name"
  }
  puts $record "nets moved by the router [llength $::eco_neighbours]"
  foreach name [lsort $::eco_neighbours] {
    puts $record "  $name"
  }
  close $record
  flow_log "ECO record in $file"
}

# Move each new cell towards the pins that it connects to, a few rounds, so
# that cones fed from far pins are not packed at their register
proc eco_spread {rounds} {
  set block [ord::get_db_block]
  set new {}
  foreach name $::eco_added {
    lappend new [$block findInst $name]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            set box [[$other getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] > 0} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      }
    }
  }
}

# Route the changed nets in detail. The router may move the wires of routed
# neighbours to make way, and those nets are listed.
proc eco_detailed_route {args} {
  set before [eco_wire_prints]
  detailed_route {*}$args
  set after [eco_wire_prints]
  set ::eco_neighbours {}
  dict for {name print} $before {
    if {[dict get $after $name] ne $print} {
      lappend ::eco_neighbours $name
    }
  }
  flow_log "the router moved the wires of [llength $::eco_neighbours] other nets"
}

# A print of each routed net's wire that the ECO does not change
proc eco_wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $::eco_touched_nets [$net getName]] >= 0} {
      continue
    }
    set box [$wire getBBox]
    dict set prints [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $prints
}
