# Equivalence of the last layout netlist with the RTL

EQUIV_STAGES ?= 3_place 4_clock 5_route 6_final
EQUIV_BUDGET ?= 900
EQUIV_MEMORY ?= 8
EQUIV_CHECK = tools/eqcheck.sh --threads $(THREADS) --budget $(EQUIV_BUDGET) --memory $(EQUIV_MEMORY) --stages "$(EQUIV_STAGES)" \
  --constant scan_en=0 --drop scan_out

equiv_slice = $(EQUIV_CHECK) --level slice --top $(SLICE) --results $(SLICE_DIR) --rtl $(SLICE_RTL_LIST) \
  --design designs/$(SLICE).json --libs "$(SLOW_LIBS) $(MACRO_LIBS)"

# The spine alone, with the slices and the PLL compared at their pins
equiv_cluster = $(EQUIV_CHECK) --level cluster --top $(CLUSTER) --results $(CLUSTER_DIR) \
  --rtl $(CLUSTER_DIR)/rtl.f --design design.json --libs "$(SLOW_LIBS) $(CLUSTER_MACRO_LIBS)"

.PHONY: equivalence-slice equivalence-cluster equivalence-case-slice equivalence-case-cluster

equivalence-slice: place-slice
	$(equiv_slice)

equivalence-cluster: place-cluster
	$(equiv_cluster)

# Each check must fail on its netlist with one gate altered
equivalence-case-slice: place-slice
	$(equiv_slice) --alter; test $$? -eq 1 && echo "equivalence-case-slice: failed as it must"

equivalence-case-cluster: place-cluster
	$(equiv_cluster) --alter; test $$? -eq 1 && echo "equivalence-case-cluster: failed as it must"
