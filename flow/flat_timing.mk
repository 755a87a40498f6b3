# Flat timing across both levels

.PHONY: flat-timing flat-timing-case flat-timing-ports-case port-budgets port-budgets-case

FLAT_TIMING_DIR ?= build/flat_timing
FLAT_TOP_NETLIST ?= $(CLUSTER_DIR)/final.v
FLAT_TOP_SPEF ?= $(CLUSTER_DIR)/5_route.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/5_route.spef
FLAT_SDC_DIR ?= constraints
FLAT_JOBS ?= 2
FLAT_MODES ?= func bypass shift capture
FLAT_CASE = tests/cases/flat_timing_bad
FLAT_TIMING_RUN ?=
PORT_BUDGETS_DOC ?= doc/integration.rst
PORT_BUDGETS_CASE = tests/cases/port_budgets_bad

# The slices are read from their netlist, so the top needs no slice LEF or Liberty
flat_timing = python3 scripts/flat_timing.py --command "$(CHECK_CMD)" --top $(CLUSTER) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) --sdc-dir $(FLAT_SDC_DIR) \
  --lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PLL_LEF)" \
  --corner ss="$(SLOW_LIBS) $(MACRO_LIBS) $(PLL_LIB)" \
  --corner ff="$(FAST_LIBS) $(MACRO_LIBS) $(PLL_LIB_FAST)" \
  --jobs $(FLAT_JOBS)

# Bring the routed netlists up to date first, since the parasitics come with them
flat-timing:
	$(MAKE) --no-print-directory $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)
	$(flat_timing) --out $(FLAT_TIMING_DIR) --modes $(FLAT_MODES)

# The check must fail on a cut-off report, and on a core clock and
# electrical limits tightened below what the layout meets with nothing pending
flat-timing-case:
	@mkdir -p $(FLAT_TIMING_DIR)_case
	python3 scripts/flat_timing.py --parse-only $(FLAT_CASE)/func_ss_cut_off.rpt \
	  > $(FLAT_TIMING_DIR)_case/cut_off.log; status=$$?; cat $(FLAT_TIMING_DIR)_case/cut_off.log; \
	  test $$status -eq 1 && grep -q '^FAIL flat_timing_run_func_ss: .* ends early' $(FLAT_TIMING_DIR)_case/cut_off.log \
	  && echo "flat-timing-case: cut-off report failed as it must"
	$(flat_timing) --out $(FLAT_TIMING_DIR)_case --modes func --corners ss \
	  --sdc func=$(FLAT_CASE)/hhd_cluster_func.sdc --pending $(FLAT_CASE)/pending \
	  > $(FLAT_TIMING_DIR)_case/check.log; status=$$?; cat $(FLAT_TIMING_DIR)_case/check.log; \
	  test $$status -eq 1 && grep -q '^FAIL flat_timing_setup_func_ss:' $(FLAT_TIMING_DIR)_case/check.log \
	  && grep -q '^FAIL flat_timing_slew_func_ss:' $(FLAT_TIMING_DIR)_case/check.log \
	  && grep -q '^FAIL flat_timing_capacitance_func_ss:' $(FLAT_TIMING_DIR)_case/check.log \
	  && grep -q '^FAIL flat_timing_fanout_func_ss:' $(FLAT_TIMING_DIR)_case/check.log \
	  && echo "flat-timing-case: tightened core clock, slew, capacitance and fanout failed as they must"

# The check must fail on the capture mode without its reset case analysis, since
# the asynchronous core reset then joins rst_n to m_axis_tvalid. The constraints
# are cut from the committed file, so the case follows it.
FLAT_RESET_CASE = set_case_analysis 1 [get_ports {rst_n rst_parser_n rst_reg_n}]
flat-timing-ports-case:
	@mkdir -p $(FLAT_TIMING_DIR)_ports_case
	awk -v line='$(FLAT_RESET_CASE)' '$$0 == line { found++; next } { print } END { exit found != 1 }' \
	  $(FLAT_SDC_DIR)/$(CLUSTER)_capture.sdc > $(FLAT_TIMING_DIR)_ports_case/$(CLUSTER)_capture.sdc \
	  || { echo "flat-timing-ports-case: no single reset case analysis line in $(FLAT_SDC_DIR)/$(CLUSTER)_capture.sdc"; exit 1; }
	$(flat_timing) --out $(FLAT_TIMING_DIR)_ports_case --modes capture --corners ss ff \
	  --sdc capture=$(FLAT_TIMING_DIR)_ports_case/$(CLUSTER)_capture.sdc --pending /dev/null \
	  > $(FLAT_TIMING_DIR)_ports_case/check.log; status=$$?; cat $(FLAT_TIMING_DIR)_ports_case/check.log; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL flat_timing_port_paths_capture_ss: .*rst_n -> m_axis_tvalid' $(FLAT_TIMING_DIR)_ports_case/check.log \
	  && grep -q '^FAIL flat_timing_port_paths_capture_ff: .*rst_n -> m_axis_tvalid' $(FLAT_TIMING_DIR)_ports_case/check.log \
	  && echo "flat-timing-ports-case: capture without the reset case analysis, rst_n to m_axis_tvalid, failed as it must"

# Name the run that wrote the reports, since the table in the integration notes cites it.
# An empty PORT_BUDGETS_DOC writes the budget file alone.
port-budgets:
	python3 scripts/port_budgets.py $(FLAT_TIMING_DIR) --run "$(FLAT_TIMING_RUN)" \
	  $(if $(PORT_BUDGETS_DOC),--doc $(PORT_BUDGETS_DOC)) --csv $(FLAT_TIMING_DIR)/port_budgets.csv

# The table must not be written from a report that lacks a port group
port-budgets-case:
	@mkdir -p $(FLAT_TIMING_DIR)_budgets_case
	@rm -f $(FLAT_TIMING_DIR)_budgets_case/port_budgets.csv
	python3 scripts/port_budgets.py $(PORT_BUDGETS_CASE) --run port-budgets-case \
	  --csv $(FLAT_TIMING_DIR)_budgets_case/port_budgets.csv > $(FLAT_TIMING_DIR)_budgets_case/check.log; \
	  status=$$?; cat $(FLAT_TIMING_DIR)_budgets_case/check.log; \
	  test $$status -eq 1 && grep -q '^FAIL port budgets: .*func_ss.rpt lacks port group report out' \
	    $(FLAT_TIMING_DIR)_budgets_case/check.log \
	  && test ! -e $(FLAT_TIMING_DIR)_budgets_case/port_budgets.csv \
	  && echo "port-budgets-case: report without the report outputs failed as it must"
