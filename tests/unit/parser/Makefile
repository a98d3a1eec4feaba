# Parser unit test: make -C tests/unit/parser [HDR=128] [FRAMES=20000] [SEED=1]
ROOT := $(abspath ../../..)
HDR ?= 128
FRAMES ?= 20000
SEED ?= 1
BUILD := $(ROOT)/build/parser/unit_$(HDR)

RTL := $(ROOT)/rtl/rxp_capture.sv $(wildcard $(ROOT)/rtl/rxp_parser*.sv)
TB := $(CURDIR)/tb_parser.sv
WARNINGS := -Wno-fatal -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY

.PHONY: run lint
run: $(BUILD)/tb_parser
	$(BUILD)/tb_parser +frames=$(FRAMES) +verilator+seed+$(SEED) +verilator+rand+reset+2

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD --top-module rxp_parser $(ROOT)/rtl/rxp_pkg.sv $(RTL)

# The window size is a package constant, so other sizes build from a copy of the package
$(BUILD)/rxp_pkg.sv: $(ROOT)/rtl/rxp_pkg.sv
	mkdir -p $(BUILD)
	sed 's/localparam int HDR_BYTES = [0-9]*;/localparam int HDR_BYTES = $(HDR);/' $< > $@

$(BUILD)/tb_parser: $(BUILD)/rxp_pkg.sv $(RTL) $(TB)
	cd $(BUILD) && verilator --binary --timing -j 3 --x-initial unique --x-assign unique $(WARNINGS) \
	  --top-module tb_parser -o tb_parser --Mdir obj_dir $(BUILD)/rxp_pkg.sv $(RTL) $(TB) > build.log 2>&1
	cp $(BUILD)/obj_dir/tb_parser $@
