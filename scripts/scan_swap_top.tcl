# Scan flop swap of the spine

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with the scan flop of the same drive and threshold voltage,
# except the synchronizer stages, which stay out of the chains
set pairs {}
set kept {}
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $name]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept "[$inst getName] $name"
  } elseif {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix] &&
            [$db findMaster SDFHx${drive}_$suffix] ne "NULL"} {
    lappend pairs [list $inst [$db findMaster SDFHx${drive}_$suffix]]
  } else {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan swap: [llength $left] registers have no scan twin, such as [lindex $left 0]"
}

# Rebuild each flop as its scan twin with the same name and nets, since the
# twin's extra pins (SE, SI) rule out swapping the master in place
foreach pair $pairs {
  lassign $pair inst scan_master
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
}

# List the synchronizer stages left out
set list_file [open $::env(REPORTS_DIR)/scan_excluded.txt w]
puts $list_file [join [lsort $kept] "\n"]
close $list_file
puts "scan swap: [llength $pairs] flops swapped, [llength $kept] synchronizer stages left out (reports/scan_excluded.txt)"
