# Scan shift and capture simulations

.PHONY: scan-sim-slice scan-sim-cluster scan-sim-case scan-capture-slice scan-capture-cluster scan-capture-case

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

# Scan capture simulation

SCAN_SEED ?= 1
SCAN_PATTERNS ?= 4
SCAN_LOCK_MODEL = tests/cases/scan_capture/hhd_pll_lock_unknown.sv

scan_capture = python3 scripts/scan_capture.py --period $(SCAN_PERIOD) --seed $(SCAN_SEED) --patterns $(SCAN_PATTERNS) \
  --model models/fakeregfile_128x64.v --hold test_mode --reset rst_n

scan_capture_cluster = $(scan_capture) --netlist $(1)/$(CLUSTER).v --top $(CLUSTER) --block $(1)/$(SLICE).v \
  --clock clk_scan --reset rst_parser_n --reset rst_reg_n

# Netlists of the top and of the slice stage that its views came from
define scan_cluster_netlists
	$(call scan_netlist,$(CLUSTER_DIR),$(1),$(2),$(CLUSTER))
	@echo "$(2): slice netlist of $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb"
	env NETLIST_DB=$(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb NETLIST_OUT=$(1)/$(SLICE).v \
	  $(CHECK_CMD) scripts/write_netlist.tcl > $(1)/$(SLICE).log 2>&1 || { tail -5 $(1)/$(SLICE).log; exit 2; }
endef

scan-capture-slice: place-slice
	$(call scan_netlist,$(SLICE_DIR),$(SCAN_DIR)/capture/slice,$@,$(SLICE))
	$(scan_capture) --netlist $(SCAN_DIR)/capture/slice/$(SLICE).v --top $(SLICE) --clock clk \
	  --out $(SCAN_DIR)/capture/slice

scan-capture-cluster: place-cluster abstract-slice
	$(call scan_cluster_netlists,$(SCAN_DIR)/capture/cluster,$@)
	$(call scan_capture_cluster,$(SCAN_DIR)/capture/cluster) --model models/hhd_pll.sv --out $(SCAN_DIR)/capture/cluster

# The check must fail, each time for its own reason, on the top with the SRAM
# read data unmasked, with the PLL lock unmasked behind a PLL model that
# leaves it unknown, and with scan_en held at 1 through the capture pulse
scan-capture-case: place-cluster abstract-slice
	$(call scan_cluster_netlists,$(SCAN_DIR)/capture/case,$@)
	@for fault in sram-unmasked lock-unmasked scan-en-held; do \
	  pll=models/hhd_pll.sv; [ $$fault = lock-unmasked ] && pll=$(SCAN_LOCK_MODEL); \
	  echo "$@: $$fault"; \
	  { $(call scan_capture_cluster,$(SCAN_DIR)/capture/case) --model $$pll --fault $$fault \
	      --out $(SCAN_DIR)/capture/case/$$fault; echo $$? > $(SCAN_DIR)/capture/case/$$fault.status; } \
	    | tee $(SCAN_DIR)/capture/case/$$fault.log; \
	  status=$$(cat $(SCAN_DIR)/capture/case/$$fault.status); \
	  [ $$status -eq 1 ] || { echo "$@: $$fault ended with $$status, not 1"; exit 1; }; \
	  grep -q "fault $$fault seen" $(SCAN_DIR)/capture/case/$$fault.log \
	    || { echo "$@: $$fault failed, but not for its own reason"; exit 1; }; \
	done; echo "$@: failed as it must in all three cases"
