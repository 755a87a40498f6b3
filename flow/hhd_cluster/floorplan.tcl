# Cluster top floorplan

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)

# Swap in the scan flops before reading the constraints, whose exceptions
# name flops and would lose them when a flop is rebuilt
source $::env(SCRIPTS_DIR)/scan_swap_top.tcl

read_constraints $::env(RESULTS_DIR)/1_synth.sdc
set_wire_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Round a length to whole sites or rows
proc snap_up {length pitch} {
  return [expr {ceil($length / $pitch - 1e-6) * $pitch}]
}

# Measure the macros and the site
set slice_master [$db findMaster hhd_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set pll_master [$db findMaster hhd_pll]
set pll_width [microns [$pll_master getWidth]]
set pll_height [microns [$pll_master getHeight]]
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set site_master [[$db findMaster $tap_cell] getSite]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
flow_log "slice $slice_width x $slice_height um, PLL $pll_width x $pll_height um"

# Stack the south band and the two slice rows, the north row flush with the core top
set pll_x [expr {$core_margin + [snap_up [expr {$pll_halo - $core_margin}] $site_width]}]
set pll_y [expr {$core_margin + [snap_up [expr {$pll_halo - $core_margin}] $row_height]}]
set band_top [expr {$core_margin + [snap_up [expr {$pll_y + $pll_height + $pll_halo - $core_margin}] $row_height]}]
set core_top [expr {$band_top + [snap_up [expr {2 * $slice_height + $column_channel}] $row_height]}]
set south_row_y $band_top
set north_row_y [expr {$core_top - $slice_height}]

# Put the spine between the two columns, the east column flush with the core edge
set west_x $core_margin
set spine_left [expr {$west_x + [snap_up [expr {$slice_width + $slice_halo}] $site_width]}]
set spine_right [expr {$spine_left + [snap_up $spine_width $site_width]}]
set core_right [expr {$spine_right + [snap_up [expr {$slice_halo + $slice_width}] $site_width]}]
set east_x [expr {$core_right - $slice_width}]

set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
flow_log [format "die %.3f x %.3f um, south band %.2f um, spine %.2f to %.2f um" \
  $die_width $die_height $band_top $spine_left $spine_right]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the slices with their pin edges towards the spine
set placed_slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hhd_slice"} {
    continue
  }
  if {![dict exists $slice_places [$inst getName]]} {
    error "slice instance [$inst getName] has no place in the floorplan"
  }
  lassign [dict get $slice_places [$inst getName]] column row orient
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_row_y : $north_row_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  incr placed_slices
}
if {$placed_slices != [dict size $slice_places]} {
  error "found $placed_slices slices for [dict size $slice_places] places"
}

# Place the PLL in the south-west corner
set pll_name [get_full_name [get_cells -hierarchical -filter "ref_name == hhd_pll"]]
place_macro -macro_name $pll_name -location [list $pll_x $pll_y] -orientation R0 -exact

# Place the report queue SRAMs at the north end, pins facing the spine
set sram_y [expr {$core_top - [snap_up $sram_height $row_height]}]
set sram_east_x [expr {$spine_right - [snap_up $sram_width $site_width]}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
place_macro -macro_name [lindex $srams 0] -location [list $spine_left $sram_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list $sram_east_x $sram_y] -orientation R0 -exact
# Lower each macro onto the M4 tracks. Rows are 0.27 um apart and the
# tracks 0.048 um, so a macro placed on the rows has its M4 pins between
# tracks, where the router finds no access point.
set m4 [$tech findLayer M4]
set pitch [dbu $m4_pitch]
set offset [dbu $m4_offset]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shift -1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {
      if {[$geometry getTechLayer] eq $m4} {
        set box [$iterm getBBox]
        set shift [expr {(([$box yMin] + [$box yMax]) / 2 - $offset) % $pitch}]
        break
      }
    }
    if {$shift >= 0} {
      break
    }
  }
  if {$shift < 0} {
    error "macro [$inst getName] has no signal pin on M4"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $shift}]
  flow_log [format "%s lowered by %d nm onto the M4 tracks" [$inst getName] $shift]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells off the PLL and its halo
set pll_inst [$block findInst $pll_name]
set pll_box [$pll_inst getBBox]
set halo_x0 [expr {[$pll_box xMin] - [dbu $pll_halo]}]
set halo_y0 [expr {[$pll_box yMin] - [dbu $pll_halo]}]
set halo_x1 [expr {[$pll_box xMax] + [dbu $pll_halo]}]
set halo_y1 [expr {[$pll_box yMax] + [dbu $pll_halo]}]
odb::dbBlockage_create $block $halo_x0 $halo_y0 $halo_x1 $halo_y1

# Find the span of the PLL signal pins on its east edge
set pin_y0 $halo_y1
set pin_y1 $halo_y0
foreach iterm [$pll_inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$iterm getBBox]
  set pin_y0 [expr {min($pin_y0, [$pin_box yMin])}]
  set pin_y1 [expr {max($pin_y1, [$pin_box yMax])}]
}
set corridor_y0 [expr {$pin_y0 - [dbu $corridor_margin]}]
set corridor_y1 [expr {$pin_y1 + [dbu $corridor_margin]}]
flow_log [format "PLL corridor %.2f to %.2f um on the east side" [microns $corridor_y0] [microns $corridor_y1]]

# Block M1 to M7 over the PLL and its halo, except the corridor east of its pins.
# The corridor ends at the PLL on one side and at blocked halo above and below,
# so only nets that end on a PLL pin can enter it.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer $halo_x0 $halo_y0 [$pll_box xMax] $halo_y1
  odb::dbObstruction_create $block $layer [$pll_box xMax] $halo_y0 $halo_x1 $corridor_y0
  odb::dbObstruction_create $block $layer [$pll_box xMax] $corridor_y1 $halo_x1 $halo_y1
}

# Take the rows out of the PLL halo, keeping their part east of it
set site_step [$site_master getWidth]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $halo_y1 || [$row_box yMax] <= $halo_y0} {
    continue
  }
  set sites_cut [expr {($halo_x1 - [$row_box xMin] + $site_step - 1) / $site_step}]
  set row_x [expr {[$row_box xMin] + $sites_cut * $site_step}]
  set row_sites [expr {[$row getSiteCount] - $sites_cut}]
  odb::dbRow_create $block [$row getName]_east $site_master $row_x [$row_box yMin] \
    [$row getOrient] HORIZONTAL $row_sites $site_step
  odb::dbRow_destroy $row
}

# Close the channels between the two slices of each column
foreach column_x [list $west_x $east_x] {
  set channel_y0 [dbu [expr {$south_row_y + $slice_height}]]
  set channel_y1 [dbu $north_row_y]
  odb::dbBlockage_create $block [dbu $column_x] $channel_y0 [dbu [expr {$column_x + $slice_width}]] $channel_y1
}

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# Place the ports: descriptors, test and scan at the south end of the spine,
# the report stream and register port at the north end
set_io_pin_constraint -pin_names [get_ports $south_ports] -region [format "bottom:%.3f-%.3f" $spine_left $spine_right]
set_io_pin_constraint -pin_names [get_ports $north_ports] -region [format "top:%.3f-%.3f" $spine_left $spine_right]

# Put clk_ref beside the PLL, just east of its halo
set clk_ref_x [expr {[microns $halo_x1] + 1.0}]
place_pin -pin_name clk_ref -layer $pin_ver_layer -location [list $clk_ref_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -group_pins [get_ports {desc0_valid desc0_data*}] \
  -group_pins [get_ports {desc1_valid desc1_data*}] \
  -group_pins [get_ports {desc2_valid desc2_data*}] \
  -group_pins [get_ports {desc3_valid desc3_data*}] \
  -group_pins [get_ports {m_axis_*}] \
  -group_pins [get_ports {reg_*}]

# Build the power grid
source $::env(BLOCK_DIR)/power.tcl

report_stage 2_floorplan
write_stage 2_floorplan
