# Scan shift simulation

.PHONY: scan-sim-slice scan-sim-cluster scan-sim-case

SCAN_DIR = build/scan_sim
SCAN_STAGES ?= 3_place 4_clock 5_route
SCAN_PERIOD ?= 10.0

scan_shift = python3 scripts/scan_shift.py --period $(SCAN_PERIOD) --model models/fakeregfile_128x64.v \
  --hold test_mode --hold scan_en --hold rst_n

# Netlist of a level's last stage: the last in SCAN_STAGES whose database
# is at least as new as the one before it
define scan_netlist
	@mkdir -p $(2)
	@stage=; for next in $(SCAN_STAGES); do \
	  [ -f $(1)/$$next.odb ] || break; \
	  [ -n "$$stage" ] && [ $(1)/$$next.odb -ot $(1)/$$stage.odb ] && break; \
	  stage=$$next; \
	done; \
	[ -n "$$stage" ] || { echo "$(3): no layout stage in $(1)"; exit 2; }; \
	echo "$(3): netlist of $(1)/$$stage.odb"; \
	env NETLIST_DB=$(1)/$$stage.odb NETLIST_OUT=$(2)/$(4).v $(CHECK_CMD) scripts/write_netlist.tcl \
	  > $(2)/$(4).log 2>&1 || { tail -5 $(2)/$(4).log; exit 2; }
endef

scan_slice = $(scan_shift) --netlist $(SCAN_DIR)/$(1)/$(SLICE).v --top $(SLICE) \
  --stitch-log $(SLICE_DIR)/logs/3_place.log --clock clk --out $(SCAN_DIR)/$(2)

scan-sim-slice: place-slice
	$(call scan_netlist,$(SLICE_DIR),$(SCAN_DIR)/slice,$@,$(SLICE))
	$(call scan_slice,slice,slice)

# The top runs with the slice netlist of the stage that its views came from
scan-sim-cluster: place-cluster abstract-slice
	$(call scan_netlist,$(CLUSTER_DIR),$(SCAN_DIR)/cluster,$@,$(CLUSTER))
	@echo "$@: slice netlist of $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb"
	env NETLIST_DB=$(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb NETLIST_OUT=$(SCAN_DIR)/cluster/$(SLICE).v \
	  $(CHECK_CMD) scripts/write_netlist.tcl > $(SCAN_DIR)/cluster/$(SLICE).log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/cluster/$(SLICE).log; exit 2; }
	$(scan_shift) --netlist $(SCAN_DIR)/cluster/$(CLUSTER).v --top $(CLUSTER) --block $(SCAN_DIR)/cluster/$(SLICE).v \
	  --model models/hhd_pll.sv --chain-report $(CLUSTER_DIR)/reports/scan_chains.txt \
	  --block-stitch-log $(SLICE_DIR)/logs/3_place.log --clock clk_scan --hold rst_parser_n --hold rst_reg_n \
	  --out $(SCAN_DIR)/cluster

# The check must fail on slice netlists with two chain links swapped, one
# scan input tied to 0, and one flop fed from another chain
scan-sim-case: place-slice
	$(call scan_netlist,$(SLICE_DIR),$(SCAN_DIR)/broken,$@,$(SLICE))
	@for fault in swap tie fork; do \
	  echo "$@: $$fault"; \
	  $(call scan_slice,broken,broken/$$fault) --break-chain $$fault; status=$$?; \
	  [ $$status -eq 1 ] || { echo "$@: $$fault ended with $$status, not 1"; exit 1; }; \
	done; echo "$@: failed as it must on all three netlists"
