# Slice settings with a routing layer too many

set core_utilization 0.62
set core_aspect 1.6
set core_margin 1.08
set signal_layers M2-M7
set clock_layers M4-M6
set scan_chains 4
set sram_master fakeregfile_128x64
set sram_halo_x 1.08
set sram_halo_y 0.54
set sram_gap 1.152
set bank_pattern {*u_bitarray*}
set tap_row_least 14.0
set tap_cell TAPCELL_ASAP7_75t_R
