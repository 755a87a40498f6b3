# ECOs on the released top

.PHONY: eco-src eco-synth eco-cluster gds-eco views-eco check-routed-eco check-clock-eco scan-sim-eco \
  flat-timing-eco port-budgets-eco ir-sum-eco four-state-eco handoff-eco eco-slice

ECO ?= lock_lost
ECO_DIR ?= build/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))

# Copy the RTL, benches and models, and apply the ECO's patches to the copy
$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f models/*),$(ECO))

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched spine, as the top's own
ECO_TOP_DIR = $(ECO_DIR)/$(CLUSTER)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(CLUSTER_RTL))

$(ECO_TOP_DIR)/rtl.f: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(ECO_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP_DIR)/1_synth.stamp: $(ECO_TOP_DIR)/rtl.f $(SLICE_LIB) FORCE
	$(call stamp,$(ECO_RTL) $(CLUSTER_SDC) $(CLUSTER_SDC_PARTS) $(PLL_LIB) $(SLICE_LIB) tools/synth.tcl tools/tools.mk,$(SYNTH_EFFORT) $(CLUSTER_DONT_USE) $(SLOW_LIBS))

$(ECO_TOP_DIR)/1_synth.v: $(ECO_TOP_DIR)/1_synth.stamp
	@mkdir -p $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/logs
	cp $(CLUSTER_SDC) $(ECO_TOP_DIR)/1_synth.sdc
	$(if $(CLUSTER_SDC_PARTS),cp $(CLUSTER_SDC_PARTS) $(ECO_TOP_DIR)/)
	/usr/bin/time -f 'synthesis: %e s, %M kB' -o $(ECO_TOP_DIR)/logs/1_synth.time \
	  env DESIGN=$(CLUSTER) SYNTH_OUT=$(ECO_TOP_DIR) RTL_LIST=$(ECO_TOP_DIR)/rtl.f \
	  SDC_FILE=$(CLUSTER_SDC) SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE_CELLS="$(CLUSTER_DONT_USE)" \
	  MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" MACRO_LIBS="$(CLUSTER_MACRO_LIBS)" \
	  $(SYNTH_CMD) > $(ECO_TOP_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/1_synth.log; exit 1; }
	@cat $(ECO_TOP_DIR)/logs/1_synth.time $(ECO_TOP_DIR)/reports/synth_summary.rpt

eco-synth: $(ECO_TOP_DIR)/1_synth.v

# ECO stage of the top, on the released routed database
ECO_FROM_DIR = $(CLUSTER_DIR)
ECO_SCRIPT = eco/$(ECO)/eco.tcl

eco_env = $(subst RESULTS_DIR=$(CURDIR)/$(CLUSTER_DIR),RESULTS_DIR=$(CURDIR)/$(ECO_TOP_DIR),\
  $(subst REPORTS_DIR=$(CURDIR)/$(CLUSTER_DIR)/reports,REPORTS_DIR=$(CURDIR)/$(ECO_TOP_DIR)/reports,\
  $(subst LOGS_DIR=$(CURDIR)/$(CLUSTER_DIR)/logs,LOGS_DIR=$(CURDIR)/$(ECO_TOP_DIR)/logs,$(cluster_env)))) \
  ECO_FROM=$(CURDIR)/$(ECO_FROM_DIR)/5_route.odb ECO_SDC=$(CURDIR)/$(ECO_FROM_DIR)/1_synth.sdc \
  ECO_NETLIST=$(CURDIR)/$(ECO_TOP_DIR)/1_synth.v ECO_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) \
  ECO_CHAINS_FROM=$(CURDIR)/$(ECO_FROM_DIR)/reports/scan_chains.txt

# One layout stage of the ECO'd top
define eco_stage
	@mkdir -p $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/logs
	/usr/bin/time -f '$(1): %e s, %M kB' -o $(ECO_TOP_DIR)/logs/$(1).time \
	  env $(eco_env) $(3) $(LAYOUT_CMD) $(LAYOUT_LOG) $(ECO_TOP_DIR)/logs/$(1).log \
	  $(CLUSTER_FLOW)/$(2).tcl > /dev/null 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/$(1).log; exit 1; }
	@cat $(ECO_TOP_DIR)/logs/$(1).time
endef

$(ECO_TOP_DIR)/5_route.stamp: $(CLUSTER_DIR)/5_route.odb $(ECO_TOP_DIR)/1_synth.v FORCE
	$(call stamp,$(CLUSTER_DIR)/5_route.odb $(CLUSTER_DIR)/1_synth.sdc $(ECO_TOP_DIR)/1_synth.v $(CLUSTER_SCRIPTS) \
	  $(SLICE_LIB) $(SLICE_LIB_FAST) $(PLL_LIB_FAST) $(CLUSTER_SHIFT_SDC) $(CLUSTER_FLOW)/eco.tcl flow/eco_lib.tcl \
	  scripts/eco_cones.py $(ECO_SCRIPT),$(LAYOUT_EFFORT))

$(ECO_TOP_DIR)/5_route.odb $(ECO_TOP_DIR)/5_route.def &: private THREADS = $(ROUTE_THREADS)
$(ECO_TOP_DIR)/5_route.odb $(ECO_TOP_DIR)/5_route.def &: $(ECO_TOP_DIR)/5_route.stamp
	$(call eco_stage,5_eco,eco,MACRO_LIBS_FAST="$(MACRO_LIBS) $(abspath $(PLL_LIB_FAST) $(SLICE_LIB_FAST))")

eco-cluster: $(ECO_TOP_DIR)/5_route.odb

# Final database, netlist and GDS of the ECO'd top, as for the released one
$(ECO_TOP_DIR)/6_final.stamp: $(ECO_TOP_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_TOP_DIR)/5_route.odb $(ECO_TOP_DIR)/5_route.sdc $(CLUSTER_SCRIPTS) \
	  $(CLUSTER_FLOW)/finish.tcl scripts/def2gds.py,$(CELL_GDS))

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v &: $(ECO_TOP_DIR)/6_final.stamp
	$(call eco_stage,6_final,finish)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(SLICE_GDS)
	/usr/bin/time -f 'gds: %e s, %M kB' -o $(ECO_TOP_DIR)/logs/6_gds.time \
	  env DESIGN=$(CLUSTER) GDS_DEF=$(ECO_TOP_DIR)/final.def GDS_OUT=$@ GDS_ALLOW_EMPTY='$(CLUSTER_GDS_ALLOW_EMPTY)' \
	  MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" BLOCK_GDS="$(SLICE_GDS)" \
	  python3 scripts/def2gds.py > $(ECO_TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/6_gds.log; exit 1; }
	@cat $(ECO_TOP_DIR)/logs/6_gds.log $(ECO_TOP_DIR)/logs/6_gds.time

gds-eco: $(ECO_TOP_DIR)/final.gds

# Abstract and timing views of the ECO'd top, one session per corner
$(ECO_TOP_DIR)/$(CLUSTER).lef $(ECO_TOP_DIR)/$(CLUSTER)_ss.lib &: $(ECO_TOP_DIR)/5_route.odb $(CLUSTER_FLOW)/views.tcl
	$(call eco_stage,7_views_ss,views,VIEW_CORNER=SLOW)

$(ECO_TOP_DIR)/$(CLUSTER)_ff.lib: $(ECO_TOP_DIR)/5_route.odb $(SLICE_LIB_FAST) $(CLUSTER_FLOW)/views.tcl
	$(call eco_stage,7_views_ff,views,VIEW_CORNER=FAST MACRO_LIBS="$(MACRO_LIBS) $(abspath $(PLL_LIB_FAST) $(SLICE_LIB_FAST))")

$(ECO_TOP_DIR)/$(CLUSTER)_tt.lib: $(ECO_TOP_DIR)/5_route.odb $(SLICE_LIB_TYPICAL) $(CLUSTER_FLOW)/views.tcl
	$(call eco_stage,7_views_tt,views,VIEW_CORNER=TYPICAL MACRO_LIBS="$(MACRO_LIBS) $(abspath $(PLL_LIB_TYPICAL) $(SLICE_LIB_TYPICAL))")

views-eco: $(ECO_TOP_DIR)/$(CLUSTER).lef $(ECO_TOP_DIR)/$(CLUSTER)_ss.lib $(ECO_TOP_DIR)/$(CLUSTER)_ff.lib \
  $(ECO_TOP_DIR)/$(CLUSTER)_tt.lib

# The project's checks on the ECO'd top. Each runs the release's own target
# with the ECO's files in place of the released top's.
ECO_SIGNOFF_NAME = $(CLUSTER)_$(ECO)
ECO_SIGNOFF_VIEW = $(SIGNOFF_DIR)/release-$(ECO)
ECO_FLAT_TIMING_DIR = build/flat_timing_$(ECO)
eco_checks = $(MAKE) --no-print-directory ECO_CHECK=1

check-routed-eco: $(ECO_TOP_DIR)/5_route.odb
	python3 scripts/check_routed.py --level $(CLUSTER) --reports $(ECO_TOP_DIR)/reports
	python3 scripts/check_floorplan_top.py --def $(ECO_TOP_DIR)/5_route.def \
	  --setup $(CLUSTER_FLOW)/setup.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS)

check-clock-eco: $(ECO_TOP_DIR)/5_route.odb $(SLICE_CLOCK_DB) $(SLICE_LIB_FAST)
	$(subst --top-db $(CLUSTER_DIR)/4_clock.odb,--top-db $(ECO_TOP_DIR)/5_route.odb,$(clock_check)) \
	  --out $(CLOCK_CHECK_DIR)_$(ECO)

scan-sim-eco: private SCAN_STAGES = 5_route
scan-sim-eco: $(ECO_TOP_DIR)/5_route.odb abstract-slice
	$(call scan_netlist,$(ECO_TOP_DIR),$(SCAN_DIR)/$(ECO),$@,$(CLUSTER))
	@echo "$@: slice netlist of $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb"
	env NETLIST_DB=$(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb NETLIST_OUT=$(SCAN_DIR)/$(ECO)/$(SLICE).v \
	  $(CHECK_CMD) scripts/write_netlist.tcl > $(SCAN_DIR)/$(ECO)/$(SLICE).log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/$(ECO)/$(SLICE).log; exit 2; }
	$(scan_shift) --netlist $(SCAN_DIR)/$(ECO)/$(CLUSTER).v --top $(CLUSTER) --block $(SCAN_DIR)/$(ECO)/$(SLICE).v \
	  --model models/hhd_pll.sv --chain-report $(ECO_TOP_DIR)/reports/scan_chains.txt \
	  --block-stitch-log $(SLICE_DIR)/logs/3_place.log --clock clk_scan --hold rst_parser_n --hold rst_reg_n \
	  --out $(SCAN_DIR)/$(ECO)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/final.v \
	  FLAT_TOP_SPEF=$(ECO_TOP_DIR)/5_route.spef FLAT_TIMING_DIR=$(ECO_FLAT_TIMING_DIR)

port-budgets-eco:
	$(MAKE) --no-print-directory port-budgets FLAT_TIMING_DIR=$(ECO_FLAT_TIMING_DIR)

ir-sum-eco:
	$(MAKE) --no-print-directory ir-sum IR_TOP_DIR=$(SIGNOFF_DIR)/$(ECO_SIGNOFF_NAME)/ir

# Four-state runs of the patched RTL
four-state-eco: $(ECO_SRC)/patched
	@mkdir -p $(ECO_DIR)
	sed 's|^rtl/\(hhd_pll_ctrl\|hhd_regport\|hhd_cluster\)\.sv$$|$(ECO_SRC)/rtl/\1.sv|' $(FOUR_STATE_FILES) > $(ECO_DIR)/four_state.f
	$(four_state) cluster_$(ECO) $(ECO_DIR)/four_state.f +level=cluster +mode=functional
	$(four_state) cluster_$(ECO)_bypass $(ECO_DIR)/four_state.f +level=cluster +mode=bypass

# Hand-off set from the ECO'd top, through the release's target with the
# ECO's sign-off run in place of the top's
handoff-eco: views-eco
	rm -rf $(ECO_SIGNOFF_VIEW)
	mkdir -p $(ECO_SIGNOFF_VIEW)
	ln -s ../$(SLICE) $(ECO_SIGNOFF_VIEW)/$(SLICE)
	ln -s ../$(ECO_SIGNOFF_NAME) $(ECO_SIGNOFF_VIEW)/$(CLUSTER)
	$(MAKE) --no-print-directory handoff CLUSTER_DIR=$(ECO_TOP_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF_VIEW) \
	  FLAT_TIMING_DIR=$(ECO_FLAT_TIMING_DIR)

# ECO stage of the slice, on its released routed database. It runs only when
# the ECO has a script for the slice, and release 1.1 has none.
ECO_SLICE_SCRIPT = eco/$(ECO)/slice.tcl
ECO_SLICE_DIR = $(ECO_DIR)/$(SLICE)

eco_slice_env = $(subst $(CURDIR)/$(SLICE_DIR),$(CURDIR)/$(ECO_SLICE_DIR),$(slice_env)) \
  ECO_FROM=$(CURDIR)/$(SLICE_DIR)/5_route.odb ECO_SDC=$(CURDIR)/$(SLICE_DIR)/5_route.sdc \
  ECO_SCRIPT=$(CURDIR)/$(ECO_SLICE_SCRIPT)

eco-slice:
	@if [ ! -f $(ECO_SLICE_SCRIPT) ]; then echo "eco-slice: the ECO $(ECO) changes no slice"; exit 0; fi; \
	  $(MAKE) --no-print-directory route-slice && mkdir -p $(ECO_SLICE_DIR)/reports $(ECO_SLICE_DIR)/logs && \
	  env $(eco_slice_env) $(LAYOUT_CMD) $(LAYOUT_LOG) $(ECO_SLICE_DIR)/logs/5_eco.log $(SLICE_FLOW)/eco.tcl \
	  > /dev/null 2>&1 || { tail -20 $(ECO_SLICE_DIR)/logs/5_eco.log; exit 1; }
