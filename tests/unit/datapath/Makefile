# Datapath smoke test: ingress, pass-through, frame sum and descriptor units
HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/datapath/sim
SEED ?= 1

UNITS := $(ROOT)/rtl/rxp_ingress.sv \
         $(ROOT)/rtl/rxp_passthrough.sv \
         $(ROOT)/rtl/rxp_beat_sum.sv \
         $(ROOT)/rtl/rxp_checksum.sv \
         $(ROOT)/rtl/rxp_descriptor_queue.sv \
         $(ROOT)/rtl/rxp_descriptor_fifo.sv \
         $(ROOT)/rtl/rxp_descriptor.sv

SOURCES := $(ROOT)/rtl/rxp_pkg.sv \
           $(ROOT)/model/ICGx4_ASAP7_75t_R.sv \
           $(ROOT)/rtl/rxp_clock_gate.sv \
           $(ROOT)/rtl/rxp_clock_control.sv \
           $(ROOT)/rtl/rxp_reset_sync.sv \
           $(UNITS) \
           $(HERE)/tb_datapath.sv

# Unknown values and the start state are random, so that a register read
# before it was loaded, or never reset, shows up as a mismatch.
run: $(BUILD)/Vtb_datapath
	$(BUILD)/Vtb_datapath +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/Vtb_datapath: $(SOURCES)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-SYMRSVDWORD -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  --x-assign unique --x-initial unique --top-module tb_datapath --Mdir $(BUILD) $(SOURCES)

# The units alone, every warning on
lint:
	verilator --lint-only -Wall -Wno-SYMRSVDWORD -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module rxp_ingress $(ROOT)/rtl/rxp_pkg.sv $(ROOT)/rtl/rxp_clock_gate.sv $(ROOT)/model/ICGx4_ASAP7_75t_R.sv $(ROOT)/rtl/rxp_ingress.sv
	verilator --lint-only -Wall -Wno-SYMRSVDWORD -Wno-UNUSEDPARAM --top-module rxp_passthrough $(ROOT)/rtl/rxp_pkg.sv $(ROOT)/rtl/rxp_passthrough.sv
	verilator --lint-only -Wall -Wno-SYMRSVDWORD -Wno-UNUSEDPARAM --top-module rxp_beat_sum $(ROOT)/rtl/rxp_pkg.sv $(ROOT)/rtl/rxp_beat_sum.sv
	verilator --lint-only -Wall -Wno-SYMRSVDWORD -Wno-UNUSEDPARAM --top-module rxp_descriptor $(ROOT)/rtl/rxp_pkg.sv $(ROOT)/rtl/rxp_checksum.sv \
	  $(ROOT)/rtl/rxp_descriptor_queue.sv $(ROOT)/rtl/rxp_descriptor_fifo.sv $(ROOT)/rtl/rxp_descriptor.sv

.PHONY: run lint
