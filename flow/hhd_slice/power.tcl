# Port slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Strap M5 at the SRAM grid's pitch. At 4.32 um a row cut by an SRAM halo
# could start 3.7 um from its first VDD strap, and the clock leaf buffers
# placed at such row ends dropped 8.9 mV (1.3%) through the thin rails.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: M5 straps across the macros' M4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 0.96
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
