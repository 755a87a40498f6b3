# ECO stage of each level

.PHONY: route-eco-slice route-eco-cluster

# The edits come from ECO_SCRIPT, a Tcl file sourced on the routed database
# (see flow/eco_lib.tcl). The stage writes into its own folder beside the
# level's build, so the released database stays as it is.
ECO_SCRIPT ?=
ECO_NETLIST ?=

define eco_stage
	@test -n "$(ECO_SCRIPT)" || { echo "$@: give ECO_SCRIPT, the edits to apply"; exit 1; }
	@mkdir -p $(1)/eco/reports $(1)/eco/logs
	/usr/bin/time -f '5_eco: %e s, %M kB' -o $(1)/eco/logs/5_eco.time \
	  env $(subst $(CURDIR)/$(1),$(CURDIR)/$(1)/eco,$(2)) \
	  ECO_FROM=$(CURDIR)/$(1)/5_route.odb ECO_SDC=$(CURDIR)/$(1)/5_route.sdc \
	  ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) \
	  ECO_CHAINS_FROM=$(CURDIR)/$(1)/reports/scan_chains.txt $(3) \
	  $(LAYOUT_CMD) $(LAYOUT_LOG) $(1)/eco/logs/5_eco.log $(4)/eco.tcl > /dev/null 2>&1 \
	  || { tail -20 $(1)/eco/logs/5_eco.log; exit 1; }
	@cat $(1)/eco/logs/5_eco.time
endef

route-eco-slice: private THREADS = $(ROUTE_THREADS)
route-eco-slice: $(SLICE_DIR)/5_route.odb
	$(call eco_stage,$(SLICE_DIR),$(slice_env),,$(SLICE_FLOW))

route-eco-cluster: private THREADS = $(ROUTE_THREADS)
route-eco-cluster: $(CLUSTER_DIR)/5_route.odb
	$(call eco_stage,$(CLUSTER_DIR),$(cluster_env),ECO_SDC=$(CURDIR)/$(CLUSTER_DIR)/1_synth.sdc MACRO_LIBS_FAST="$(MACRO_LIBS) $(abspath $(PLL_LIB_FAST) $(SLICE_LIB_FAST))",$(CLUSTER_FLOW))
