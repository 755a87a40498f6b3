# Scan chain stitching

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Collect scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# Give each chain one horizontal band of the flops, counted from the north
set by_height [lsort -integer -decreasing -index 2 $flops]
set strip [expr {round(2.16 * $units)}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $by_height $first $last]

  # Walk the band in an even number of strips, west on the first and east
  # on the next, so that both ends of the chain lie at the east side where
  # the scan ports are
  set top [lindex $band 0 2]
  set bottom [lindex $band end 2]
  set strips [expr {max(2, 2 * round(($top - $bottom) / (2.0 * $strip)))}]
  set height [expr {max(1.0, double($top - $bottom + 1) / $strips)}]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set index [expr {min($strips - 1, int(($top - $y) / $height))}]
    lappend keyed [list $index [expr {$index % 2 == 0 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  lappend chains [lmap flop [lsort -integer -index 0 $keyed] {lindex $flop 2}]
}

# Drive every scan enable from the port
set enable_net [port_net $block $scan_enable]
foreach flop $flops {
  [[lindex $flop 0] findITerm SE] connect $enable_net
}

# Link each chain from its scan input
set lengths {}
set unused {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # Hand the chain's last output to the scan output port
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend unused [$iterm getInst]
      $iterm disconnect
    }
  }
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {[llength [$out_net getITerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  lappend lengths [llength [lindex $chains $chain]]
}

# Remove the constant drivers that the chains replaced
set removed 0
while {[llength $unused] > 0} {
  set inst [lindex $unused 0]
  set unused [lrange $unused 1 end]
  if {[lsearch -exact [$block getInsts] $inst] < 0 || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend unused [$other getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "scan stitch: $count flops in chains of [join $lengths {, }], $removed constant drivers removed"
