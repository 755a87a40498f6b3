# Stage netlist

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Find the physical-only cells (taps, fill, decaps), which drive nothing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the full netlist
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) from [file tail $::env(NETLIST_DB)]"

# Write a copy without the given output ports, whose nets stay as wires
if {[info exists ::env(NETLIST_COPY)]} {
  set dropped {}
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        lappend dropped [$bterm getName]
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
  if {[llength $dropped] == 0} {
    error "write_netlist: no port matches $::env(NETLIST_DROP_PORTS)"
  }
  write_verilog -remove_cells $physical $::env(NETLIST_COPY)
  puts "write_netlist: $::env(NETLIST_COPY) without [llength $dropped] ports ([join $dropped {, }])"
}
