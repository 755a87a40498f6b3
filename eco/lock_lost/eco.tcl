# Lock lost record

# Bring in the cones of the new register and of the STATUS read bit
set registers {
  {u_pll_ctrl.lock_lost$_SDFFE_PP0P_}
  {u_regport.reg_rdata[3]$_SDFFE_PP0P_}
}
eco_import_cones $::env(ECO_NETLIST) $registers eco_lock_lost_

# Stitch the new register into the clk_reg chain, after the flop that feeds it
eco_stitch {u_pll_ctrl.lock_lost$_SDFFE_PP0P_} {u_pll_ctrl.lock_seen$_SDFFE_PP0P_} {scan_in[19]}

# Start the new cells beside the PLL control
eco_place_near {u_pll_ctrl.*}
