# Latest input delay of cfg_capture[0] moved from its resolved budget to 300 ps
set_input_delay 300 -clock [get_clocks {clk_core}] -max [get_ports {cfg_capture[0]}]
