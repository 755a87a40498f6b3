# IR drop maps and bump feed points

.PHONY: ir-maps ir-sum ir-sum-case power-sources-cluster check-power-sources-cluster check-power-sources-case

# Sign-off ir folders and the layouts that they read
IR_TOP_DIR ?= build/signoff/hhd_cluster/ir
IR_SLICE_DIR ?= build/signoff/hhd_slice/ir
IR_TOP_DEF ?= $(CLUSTER_DIR)/final.def
IR_SLICE_DEF ?= $(SLICE_DIR)/final.def
IR_LEFS = $(MACRO_LEFS) $(SLICE_LEF) $(PLL_LEF)
IR_SUPPLY ?= 0.7

# Full scale at each level's share of the drop: 2% of 0.7 V at the top, 1% in the slice
IR_TOP_SCALE ?= 14.0
IR_SLICE_SCALE ?= 7.0

ir_map = python3 scripts/ir_map.py $(1)/$(2).voltage.csv doc/images/ir_$(3)_$(4).png --def $(5) \
  --lef $(IR_LEFS) --supply $(IR_SUPPLY) --net $(2) --full-scale $(6)

ir-maps:
	@mkdir -p doc/images
	$(call ir_map,$(IR_TOP_DIR),VDD,cluster,vdd,$(IR_TOP_DEF),$(IR_TOP_SCALE))
	$(call ir_map,$(IR_TOP_DIR),VDDA,cluster,vdda,$(IR_TOP_DEF),$(IR_TOP_SCALE))
	$(call ir_map,$(IR_SLICE_DIR),VDD,slice,vdd,$(IR_SLICE_DEF),$(IR_SLICE_SCALE))

# The drops of both levels add at a slice: the top's at each slice instance
# and the slice's own worst, against 3% of VDD, and the top's at the PLL
# against 2% of VDDA
IR_SUM_CASE = tests/cases/ir_sum_bad

ir-sum:
	python3 scripts/ir_sum.py --top-dir $(IR_TOP_DIR) --slice-dir $(IR_SLICE_DIR) --supply $(IR_SUPPLY)

# The check must fail on the bad case kept for it, naming both misses
ir-sum-case:
	@mkdir -p build/ir_sum_case
	python3 scripts/ir_sum.py --top-dir $(IR_SUM_CASE)/top/ir --slice-dir $(IR_SUM_CASE)/slice/ir \
	  --supply $(IR_SUPPLY) > build/ir_sum_case/check.log; status=$$?; cat build/ir_sum_case/check.log; \
	  test $$status -eq 1 && grep -q '^FAIL ir_sum_VDD_u_slice3:' build/ir_sum_case/check.log \
	  && grep -q '^FAIL ir_sum_VDDA_u_pll:' build/ir_sum_case/check.log && echo "ir-sum-case: failed as it must"

# The top's sign-off configuration includes the bump feed points that the
# floorplan writes. Copy them after a change of the bump array or the mesh.
CLUSTER_BUMPS = signoff/hhd_cluster.bumps.toml
bumps_header = \# Power sources of the top at its bumps, copied by make power-sources-cluster from the floorplan's power_sources.toml

power-sources-cluster: $(CLUSTER_DIR)/2_floorplan.odb
	{ echo "$(bumps_header)"; cat $(CLUSTER_DIR)/power_sources.toml; } > $(CLUSTER_BUMPS)
	@echo "power-sources-cluster: $(CLUSTER_BUMPS)"

# The committed feed points must equal the floorplan's
check_bumps = { echo "$(bumps_header)"; cat $(1)/power_sources.toml; } | diff -q - $(CLUSTER_BUMPS) > /dev/null \
  && echo "$(CLUSTER_BUMPS) matches $(1)/power_sources.toml" \
  || { echo "FAIL: $(CLUSTER_BUMPS) differs from $(1)/power_sources.toml, run make power-sources-cluster"; exit 1; }

check-power-sources-cluster: $(CLUSTER_DIR)/2_floorplan.odb
	@$(call check_bumps,$(CLUSTER_DIR))

check-power-sources-case:
	@mkdir -p build/power_sources_case
	sed '$$d' $(CLUSTER_BUMPS) | tail -n +2 > build/power_sources_case/power_sources.toml
	@( $(call check_bumps,build/power_sources_case) ); test $$? -eq 1 && echo "check-power-sources-case: failed as it must"
