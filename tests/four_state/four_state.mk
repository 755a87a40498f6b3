# Four-state runs

.PHONY: four-state-slice four-state-cluster four-state-case

FOUR_STATE_FILES = tests/four_state/files.f
FOUR_STATE_LIMIT ?= 20
export FOUR_STATE_LIMIT

four_state = tests/four_state/run.sh

four-state-slice:
	$(four_state) slice $(FOUR_STATE_FILES) +level=slice

four-state-cluster:
	$(four_state) cluster $(FOUR_STATE_FILES) +level=cluster +mode=functional
	$(four_state) cluster_bypass $(FOUR_STATE_FILES) +level=cluster +mode=bypass

# The checks must fail on a copy of the RTL with one register left without reset
# The bit array's write_flip is reloaded before the slice checks start, so the
# slice case is caught where its unknown value reaches the rows' write enables.
four-state-case:
	$(four_state) slice_case $(FOUR_STATE_FILES) --drop rtl/hhd_recovery.sv rep_valid --expect rep_valid +level=slice
	$(four_state) cluster_case $(FOUR_STATE_FILES) --drop rtl/hhd_regport.sv reg_ack --expect reg_ack \
	  +level=cluster +mode=functional
	$(four_state) slice_sram_case $(FOUR_STATE_FILES) --drop rtl/hhd_bitarray.sv write_flip \
	  --expect 'dut.g_row[0].u_row.u_sram.u_macro.wen_in' +level=slice
	$(four_state) cluster_sram_case $(FOUR_STATE_FILES) --drop rtl/hhd_report_queue.sv readable \
	  --expect 'dut.u_queue.g_bank[0].u_sram.u_macro.ren_in' +level=cluster +mode=functional
