# The sign-off helper, which an integrator does not have
source /opt/signoff/sdc.tcl
