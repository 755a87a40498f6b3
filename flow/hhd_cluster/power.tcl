# Cluster top power grid

# Join supply pins to their nets
set pll_pattern [string map {/ \\/} $pll_name]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern $pll_pattern -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# Rails and the spine's M5 and M6 straps, as in the slice
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08 -nets {VDD VSS}

# Mesh from M7 up to the bumps
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] \
  -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps onto their M6 supply pins
define_pdn_grid -name slices -macro -cells hhd_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 0.96
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# PLL: M9 straps across its M8 supply bars at half the mesh pitch, VDDA and
# VSS in turn. Every other VSS strap lines up with a core VSS strap, so it can
# be joined to the mesh across the north halo.
set pll_spacing [expr {$mesh_pitch / 4 - $pll_strap_width}]
set pll_offset [expr {fmod($core_margin + $mesh_offset + $mesh_pitch / 4 - [microns [$pll_box xMin]], $mesh_pitch / 2)}]
if {$pll_offset < 0} {
  set pll_offset [expr {$pll_offset + $mesh_pitch / 2}]
}
define_pdn_grid -name pll -macro -instances $pll_pattern -voltage_domains CORE -halo $pll_halo
add_pdn_stripe -grid pll -layer M9 -width $pll_strap_width -spacing $pll_spacing \
  -pitch [expr {$mesh_pitch / 2}] -offset $pll_offset -nets {VDDA VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# Join the PLL's VSS straps to the core mesh across the north halo
set vss_boxes {}
set m9 [$tech findLayer M9]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend vss_boxes $box
    }
  }
}
set bridges 0
foreach low $vss_boxes {
  if {[$low yMax] > [$pll_box yMax]} {
    continue
  }
  foreach high $vss_boxes {
    set centre_low [expr {[$low xMin] + [$low xMax]}]
    set centre_high [expr {[$high xMin] + [$high xMax]}]
    if {$centre_low == $centre_high && [$high yMin] > [$low yMax]} {
      odb::dbSBox_create [$low getSWire] $m9 [$low xMin] [$low yMax] [$low xMax] [$high yMin] STRIPE
      incr bridges
      break
    }
  }
}
flow_log "$bridges PLL VSS straps joined to the core mesh"
if {$bridges == 0} {
  error "no PLL VSS strap lines up with the core mesh"
}

# Put the VDDA bump over the four VDDA straps nearest the PLL centre
set pll_centre_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set vdda [$block findNet VDDA]
set vdda_centres {}
foreach swire [$vdda getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend vdda_centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set vdda_centres [lsort -integer -unique $vdda_centres]
set vdda_bump_x 0
for {set first 0} {$first + 3 < [llength $vdda_centres]} {incr first} {
  set middle [expr {([lindex $vdda_centres $first] + [lindex $vdda_centres [expr {$first + 3}]]) / 2}]
  if {abs($middle - $pll_centre_x) < abs($vdda_bump_x - $pll_centre_x)} {
    set vdda_bump_x $middle
  }
}
set vdda_bump_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]

# Lay the other bumps on a checkerboard from there, a quarter mesh pitch aside
# so that each pad covers two straps of its net, and write as feed points the
# M9 straps of each bump's net under its pad
set straps {}
foreach net_name {VDD VSS VDDA} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pitch [dbu $bump_pitch]
set pad [dbu $bump_pad]
set die [$block getDieArea]
set points {}
set column_low [expr {-(($vdda_bump_x - [$die xMin] - $pad / 2) / $pitch)}]
set row_low [expr {-(($vdda_bump_y - [$die yMin] - $pad / 2) / $pitch)}]
for {set column $column_low} {$vdda_bump_x + $column * $pitch + $pad / 2 <= [$die xMax]} {incr column} {
  for {set row $row_low} {$vdda_bump_y + $row * $pitch + $pad / 2 <= [$die yMax]} {incr row} {
    if {$column == 0 && $row == 0} {
      set net_name VDDA
    } elseif {($column + $row) % 2 == 0} {
      set net_name VDD
    } else {
      set net_name VSS
    }
    set x [expr {$vdda_bump_x + $column * $pitch}]
    if {$net_name ne "VDDA"} {
      set x [expr {$x + [dbu [expr {$mesh_pitch / 4}]]}]
    }
    set y [expr {$vdda_bump_y + $row * $pitch}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      if {abs($centre - $x) <= $pad / 2 && $y0 <= $y && $y <= $y1} {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} [microns $centre] [microns $y]]
      }
    }
  }
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
dict for {net_name net_points} $points {
  puts $sources "sources.$net_name = \[[join $net_points {, }]\]"
}
close $sources
flow_log "bumps at a $bump_pitch um pitch, feed points in power_sources.toml: [dict map {net_name net_points} $points {llength $net_points}]"

# Make the VDDA port from the straps under its bump
set vdda_port [odb::dbBTerm_create $vdda VDDA]
$vdda_port setIoType INOUT
$vdda_port setSigType POWER
set vdda_pin [odb::dbBPin_create $vdda_port]
set pad_x0 [expr {$vdda_bump_x - $pad / 2}]
set pad_x1 [expr {$vdda_bump_x + $pad / 2}]
set vdda_straps 0
foreach swire [$vdda getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box xMin] < $pad_x0 || [$box xMax] > $pad_x1} {
      continue
    }
    odb::dbBox_create $vdda_pin $m9 [$box xMin] [expr {$vdda_bump_y - $pad / 2}] [$box xMax] [expr {$vdda_bump_y + $pad / 2}]
    incr vdda_straps
  }
}
$vdda_pin setPlacementStatus FIRM
flow_log [format "VDDA bump at (%.3f, %.3f) um over %d straps" [microns $vdda_bump_x] [microns $vdda_bump_y] $vdda_straps]
if {$vdda_straps < 4} {
  error "VDDA bump covers $vdda_straps straps, fewer than four"
}

foreach net {VDD VSS VDDA} {
  check_power_grid -net $net
}
