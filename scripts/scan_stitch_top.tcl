# Scan chains of the spine

set block [ord::get_db_block]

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

# Sort the scan flops by clock domain
array set domain_flops {}
set assigned {}
foreach clock [lsort -unique [dict values $scan_chains]] {
  set domain_flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $assigned [$inst getName]]} {
      continue
    }
    dict set assigned [$inst getName] $clock
    lappend domain_flops($clock) $inst
  }
}
set stray {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $assigned [$inst getName]]} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray] > 0} {
  error "scan stitch: [llength $stray] scan flops on no chain's clock, such as [lindex $stray 0]"
}

# Drive every scan enable from the port
set enable_net [port_net $block $scan_enable]
dict for {inst clock} $assigned {
  [[$block findInst $inst] findITerm SE] connect $enable_net
}

# Share each domain among its chains by x, then order each chain up and down
# vertical bands, an even number of them, so that it starts and ends at the
# south edge where its ports are
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set unused {}
set report {}
foreach clock [lsort -unique [dict values $scan_chains]] {
  set chains {}
  dict for {bit chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend chains $bit
    }
  }
  set by_x {}
  foreach inst $domain_flops($clock) {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set share 0
  foreach bit $chains {
    set first [expr {$share * $count / [llength $chains]}]
    set last [expr {($share + 1) * $count / [llength $chains] - 1}]
    incr share
    set members [lrange $by_x $first $last]
    if {[llength $members] == 0} {
      error "scan stitch: chain $bit has no flops on $clock"
    }
    set x0 [lindex $members 0 0]
    set x1 [lindex $members end 0]
    set bands [expr {max(2, 2 * (($x1 - $x0) / (2 * $band) + 1))}]
    set step [expr {max(1, ($x1 - $x0 + 1 + $bands - 1) / $bands)}]
    set ordered {}
    foreach member $members {
      lassign $member x y inst
      set column [expr {min($bands - 1, ($x - $x0) / $step)}]
      lappend ordered [list $column [expr {$column % 2 == 0 ? $y : -$y}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Link the chain from its scan input
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach member $ordered {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # Hand the last output to the scan output port in place of its tie
    set out_bterm [$block findBTerm "scan_out\[$bit\]"]
    set tie_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend unused [$iterm getInst]
        }
      }
    }
    lappend report "scan_in\[$bit\] $clock [llength $ordered]"
  }
}

# Remove the ties and buffers that drove the scan outputs and now drive nothing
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

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file [join $report "\n"]
close $chain_file
puts "scan stitch: [join $report {; }]; no chain changes domain, so no lockup latch; $removed constant drivers removed"
