# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find each flop's scan twin of the same drive and threshold voltage
set flops {}
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      lappend left [$inst getName]
    } else {
      lappend flops [list $inst $scan_master]
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan swap: [llength $left] registers have no scan twin, such as [lindex $left 0]"
}

# Rebuild each flop as its twin under the same name and nets. SDFH has
# extra pins (SE, SI), so the master cannot be swapped in place.
foreach pair $flops {
  lassign $pair inst scan_master
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
}
puts "scan swap: [llength $flops] flops swapped"
