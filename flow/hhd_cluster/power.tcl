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

# Mesh from M7 up to the bumps. M8 and M9 carry a strap of each net every
# half mesh pitch, as wide as the 1 um spacing of wide wires allows, and
# every VSS strap of M9 stays where the PLL grid expects one.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] \
  -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
set strap_pitch [expr {$mesh_pitch / 2}]
set strap_spacing [expr {$strap_pitch / 2 - $mesh_width}]
set strap_offset [expr {$mesh_offset + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps of their own onto their M6 supply pins, in groups of
# VSS, VDD, VSS, VDD with one group on each slice's centre line. The drop
# analysis draws a slice's whole current from the middle of each supply
# pin, so a via there keeps the thin M6 pin out of the path. The halo takes
# the top's M7 out of the channels between the slices.
set slice_group [expr {0.544 + $slice_strap_gap}]
define_pdn_grid -name slices -macro -cells hhd_slice -voltage_domains CORE \
  -halo [list 0 $core_margin 0 $core_margin]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing $slice_strap_gap -pitch $mesh_pitch \
  -offset [expr {fmod($slice_width / 2 - 1.5 * $slice_group, $mesh_pitch)}] -nets {VSS VDD VSS VDD}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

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

# Check that each slice has a VDD and a VSS strap next to its centre line
set m7 [$tech findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hhd_slice"} {
    continue
  }
  set bbox [$inst getBBox]
  set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  foreach net_name {VDD VSS} {
    set nearest -1
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box yMin] > [$bbox yMin] + [dbu 10] || [$box yMax] < [$bbox yMax] - [dbu 10]} {
          continue
        }
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest < 0 || $nearest > [dbu $slice_group]} {
      error "[$inst getName] has no $net_name strap on its centre line"
    }
  }
}

# Collect the M9 straps of each net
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

# Centre the bump array on the die, with the die's centre lines midway
# between bump rows and columns, and move the columns to the nearest place
# midway between a VDD and a VSS strap
set pitch [dbu $bump_pitch]
set pad [dbu $bump_pad]
set die [$block getDieArea]
set array_x [expr {([$die xMin] + [$die xMax] - $pitch) / 2}]
set array_y [expr {([$die yMin] + [$die yMax] - $pitch) / 2}]
set quarter [dbu [expr {$strap_pitch / 4}]]
set snapped_x 0
foreach strap [dict get $straps VDD] {
  lassign $strap x0 y0 x1 y1
  foreach x [list [expr {($x0 + $x1) / 2 - $quarter}] [expr {($x0 + $x1) / 2 + $quarter}]] {
    if {abs($x - $array_x) < abs($snapped_x - $array_x)} {
      set snapped_x $x
    }
  }
}
set array_x $snapped_x

# Give VDDA the array site nearest the PLL centre, with its bump over the
# four VDDA straps nearest that site
set pll_centre_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set pll_centre_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
set site_x [expr {$array_x + round(double($pll_centre_x - $array_x) / $pitch) * $pitch}]
set site_y [expr {$array_y + round(double($pll_centre_y - $array_y) / $pitch) * $pitch}]
set vdda [$block findNet VDDA]
set vdda_centres {}
foreach strap [dict get $straps VDDA] {
  lassign $strap x0 y0 x1 y1
  lappend vdda_centres [expr {($x0 + $x1) / 2}]
}
set vdda_centres [lsort -integer -unique $vdda_centres]
set vdda_bump_x 0
for {set first 0} {$first + 3 < [llength $vdda_centres]} {incr first} {
  set middle [expr {([lindex $vdda_centres $first] + [lindex $vdda_centres [expr {$first + 3}]]) / 2}]
  if {abs($middle - $site_x) < abs($vdda_bump_x - $site_x)} {
    set vdda_bump_x $middle
  }
}
set vdda_bump_y $site_y

# Lay VDD and VSS bumps on a checkerboard around it. The pad joins every
# strap of its net under it, so the feed points tile each such strap over
# the pad's height, one strap width apart.
set points {}
set column_low [expr {-(($site_x - [$die xMin] - $pad / 2) / $pitch)}]
set row_low [expr {-(($site_y - [$die yMin] - $pad / 2) / $pitch)}]
for {set column $column_low} {$site_x + $column * $pitch + $pad / 2 <= [$die xMax]} {incr column} {
  for {set row $row_low} {$site_y + $row * $pitch + $pad / 2 <= [$die yMax]} {incr row} {
    if {$column == 0 && $row == 0} {
      set net_name VDDA
      set x $vdda_bump_x
    } else {
      set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set x [expr {$site_x + $column * $pitch}]
    }
    set y [expr {$site_y + $row * $pitch}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      if {abs($centre - $x) > $pad / 2 || $y < $y0 || $y > $y1} {
        continue
      }
      set width [expr {$x1 - $x0}]
      set count [expr {int(ceil(double($pad) / $width))}]
      set strap_points {}
      for {set step 0} {$step < $count} {incr step} {
        set point_y [expr {$y - ($pad - $width) / 2 + $step * ($pad - $width) / ($count - 1)}]
        if {$point_y - $width / 2 >= $y0 && $point_y + $width / 2 <= $y1} {
          lappend strap_points [format {["M9", %.3f, %.3f]} [microns $centre] [microns $point_y]]
        }
      }
      if {[llength $strap_points] > 0} {
        dict lappend points $net_name $strap_points
      }
    }
  }
}

# Write the feed points as the sign-off power sources, a line for each strap under a pad
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
set counts {}
dict for {net_name net_lines} $points {
  puts $sources "sources.$net_name = \["
  foreach line $net_lines {
    puts $sources "  [join $line {, }],"
  }
  puts $sources "\]"
  lappend counts $net_name [llength [concat {*}$net_lines]]
}
close $sources
flow_log "bumps at a $bump_pitch um pitch, feed points in power_sources.toml: $counts"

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
