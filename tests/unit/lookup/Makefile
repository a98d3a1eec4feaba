# Lookup unit smoke test
HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/lookup/sim
SEED ?= 1

SOURCES := $(ROOT)/rtl/rxp_pkg.sv \
           $(ROOT)/model/fakeram_256x64.sv \
           $(ROOT)/rtl/rxp_hash.sv \
           $(ROOT)/rtl/rxp_sram.sv \
           $(ROOT)/rtl/rxp_lookup.sv \
           $(HERE)/tb_rxp_lookup.sv

# Unknown values and the start state are random, so that a read the design
# never enabled or a register it never reset shows up as a mismatch.
run: $(BUILD)/Vtb_rxp_lookup
	$(BUILD)/Vtb_rxp_lookup +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/Vtb_rxp_lookup: $(SOURCES)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-SYMRSVDWORD --x-assign unique --x-initial unique \
	  --top-module tb_rxp_lookup --Mdir $(BUILD) $(SOURCES)

.PHONY: run
