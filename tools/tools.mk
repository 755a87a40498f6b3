# Tool command lines

# Synthesis
SYNTH_CMD = gatesyn $(CURDIR)/tools/synth.tcl
SYNTH_EFFORT ?= medium
SDC_READ_DIR ?= /opt/signoff

# Layout
LAYOUT_CMD = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_LOG = -log
LAYOUT_EFFORT ?= normal
FLOW_HOOKS = $(CURDIR)/tools/hooks

# Scripts that only read a layout
CHECK_CMD = laypnr -threads $(THREADS) -no_splash -exit

export SYNTH_EFFORT SDC_READ_DIR LAYOUT_EFFORT FLOW_HOOKS

# Equivalence targets
include tools/eqcheck.mk

# Scan shift bench on a layout netlist, four-state and without the cells' timing
SCAN_SIM_CMD = poppy sim --threads $(THREADS) --seed 1 -nospecify --top scan_shift_tb -f
export SCAN_SIM_CMD

# Four-state runs of the RTL benches from an unknown start, without the kit cells' timing
FOUR_STATE_SIM_CMD = poppy sim --threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps --top four_state_tb -f
export FOUR_STATE_SIM_CMD
