# Port slice ECO

source $::env(BLOCK_DIR)/setup.tcl

read_kit
read_stage $::env(ECO_FROM)
set_routing_layers -signal $signal_layers -clock $clock_layers

flow_log "ECO edits from $::env(ECO_SCRIPT)"
source $::env(ECO_SCRIPT)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $::env(ECO_TO)
write_stage $::env(ECO_TO)
