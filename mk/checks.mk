# Project checks in simulation
# The Makefile sets TOP, BUILD, THREADS, PLATFORM_DIR, RTL_FILES, FUNC_SDC,
# LAYOUT and SIGNOFF_OUT, and includes this file after PLATFORM_DIR is set.

SIM_THREADS ?= $(THREADS)
include tools/sim.mk

CHECKS := build/checks/$(REVISION)
CHECK_TIMES := $(CHECKS)/times.txt

.PHONY: sim-checks sim-checks-bad scan-shift scan-shift-bad four-state four-state-bad idle-power idle-power-bad corner-power

sim-checks: scan-shift four-state idle-power
sim-checks-bad: scan-shift-bad four-state-bad idle-power-bad

# Cell models
# The kit models regular Vt cells only. Low and super low Vt cells have the
# same function, so their models are copies with the names changed, less the
# primitives that the regular Vt file already defines.
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(CHECKS)/cells/models.f

$(CELL_MODELS): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_CELL_MODELS))" \
	  || { echo "checks: FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for model in $(KIT_CELL_MODELS); do \
	  echo $$model; \
	  for flavor in L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavor.v; \
	    awk -v flavor=$$flavor '/^primitive/ { skip = 1 } \
	      !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavor); print } /^endprimitive/ { skip = 0 }' $$model > $$copy; \
	    echo $$copy; \
	  done; \
	done > $@.new && mv $@.new $@

BENCH_PACKAGES := model/rxp_model_pkg.sv tb/rxp_bench_pkg.sv
SRAM_MODEL := model/fakeram_256x64.sv
CLOCK_GATE_MODEL := model/ICGx4_ASAP7_75t_R.sv

# Every file of a list must be there: $(1) check, $(2) files
define require
	@for file in $(2); do test -f $$file || { echo "$(1): FAIL: no file $$file"; exit 1; }; done
endef

# Elapsed time of a check, kept beside its results
define note_time
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(CHECK_TIMES)
endef

# Scan shift
# The placed netlist now. The routed one is taken with SCAN_NETLIST=$(BUILD)/9_route.v,
# since the tree and the router keep the chains.
SCAN_NETLIST ?= $(BUILD)/6_place.v
SCAN_STITCH_LOG ?= $(BUILD)/logs/5_scan_stitch.log
SCAN_SHIFTS ?= 2048
SCAN_DIR ?= $(CHECKS)/scan_shift

scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	$(call require,scan_shift,$(SCAN_NETLIST) $(SCAN_STITCH_LOG) $(SRAM_MODEL) tb/scan_shift_tb.sv)
	@{ cat $(CELL_MODELS); printf '%s\n' $(SRAM_MODEL) $(SCAN_NETLIST) tb/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f
	@echo "== scan shift of $(SCAN_NETLIST)"
	@start=$$(date +%s); status=0; \
	$(call SIMULATE_NETLIST,$(SCAN_DIR)/files.f,scan_shift_tb) +shifts=$(SCAN_SHIFTS) \
	  > $(SCAN_DIR)/simulation.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py --log $(SCAN_DIR)/simulation.log --status $$status \
	  --stitch-log $(SCAN_STITCH_LOG) --netlist $(SCAN_NETLIST) $(FIGURES_ARGS) > $(SCAN_DIR)/result.txt; verdict=$$?; \
	cat $(SCAN_DIR)/result.txt; $(call note_time,scan_shift); exit $$verdict

# One flop of chain 5 bypassed: the chain is one short and the wrong way round
scan-shift-bad:
	@mkdir -p $(CHECKS)/scan_shift_bad
	@python3 tests/cases/scan_shift/break_chain.py $(SCAN_NETLIST) --chain 5 --out $(CHECKS)/scan_shift_bad/netlist.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_NETLIST=$(CHECKS)/scan_shift_bad/netlist.v \
	  SCAN_DIR=$(CHECKS)/scan_shift_bad > $(CHECKS)/scan_shift_bad/make.log 2>&1; status=$$?; \
	grep -E '^ +5 |^scan_shift:' $(CHECKS)/scan_shift_bad/make.log; \
	if [ $$status -ne 0 ] && grep -q '^ *5 clk .*FAIL length differs' $(CHECKS)/scan_shift_bad/make.log \
	  && grep -q '^scan_shift: FAIL (' $(CHECKS)/scan_shift_bad/make.log; then \
	  echo "scan_shift failed the broken chain, as it should"; \
	else tail -n 20 $(CHECKS)/scan_shift_bad/make.log; echo "scan_shift did not fail the broken chain (exit $$status)"; exit 1; fi

# Four-state start-up of the RTL and of the synthesized netlist
FOUR_STATE_NETLIST ?= $(SYNTH_BUILD)/synth/$(TOP).v
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_RUNS ?= rtl netlist
FOUR_STATE_DIR ?= $(CHECKS)/four_state

four-state: $(CELL_MODELS)
	@mkdir -p $(FOUR_STATE_DIR)
	$(call require,four_state,$(BENCH_PACKAGES) $(SRAM_MODEL) $(CLOCK_GATE_MODEL) $(FOUR_STATE_RTL) tb/four_state_tb.sv)
	$(if $(filter netlist,$(FOUR_STATE_RUNS)),$(call require,four_state,$(FOUR_STATE_NETLIST)))
	@printf '%s\n' $(BENCH_PACKAGES) $(CLOCK_GATE_MODEL) $(SRAM_MODEL) $(FOUR_STATE_RTL) tb/four_state_tb.sv \
	  > $(FOUR_STATE_DIR)/rtl.f
	@{ printf '%s\n' $(BENCH_PACKAGES); cat $(CELL_MODELS); \
	  printf '%s\n' $(SRAM_MODEL) $(FOUR_STATE_NETLIST) tb/four_state_tb.sv; } > $(FOUR_STATE_DIR)/netlist.f
	@echo "== four-state start-up: $(FOUR_STATE_RUNS)"
	@start=$$(date +%s); runs=""; \
	for run in $(FOUR_STATE_RUNS); do \
	  status=0; \
	  if [ $$run = rtl ]; then \
	    $(call SIMULATE,$(FOUR_STATE_DIR)/rtl.f,four_state_tb) > $(FOUR_STATE_DIR)/rtl.log 2>&1 || status=$$?; \
	  else \
	    $(call SIMULATE_NETLIST,$(FOUR_STATE_DIR)/netlist.f,four_state_tb) > $(FOUR_STATE_DIR)/netlist.log 2>&1 || status=$$?; \
	  fi; \
	  runs="$$runs --run $$run $(FOUR_STATE_DIR)/$$run.log $$status"; \
	done; \
	python3 scripts/four_state.py $$runs > $(FOUR_STATE_DIR)/result.txt; verdict=$$?; \
	cat $(FOUR_STATE_DIR)/result.txt; $(call note_time,four_state); exit $$verdict

# The RTL with the reset of the descriptor FIFO's count taken out
FOUR_STATE_BAD := $(CHECKS)/four_state_bad

four-state-bad:
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)
	@tar -cf - $(RTL_FILES) | tar -xf - -C $(FOUR_STATE_BAD)
	@patch -s -p1 -d $(FOUR_STATE_BAD) -i $(CURDIR)/tests/cases/four_state/fifo_count_reset.patch \
	  || { echo "four_state: the patch no longer applies to the RTL"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) four-state FOUR_STATE_RUNS=rtl FOUR_STATE_DIR=$(FOUR_STATE_BAD) \
	  FOUR_STATE_RTL="$(addprefix $(FOUR_STATE_BAD)/,$(RTL_FILES))" > $(FOUR_STATE_BAD)/make.log 2>&1; status=$$?; \
	grep '^four_state:\|desc_valid' $(FOUR_STATE_BAD)/make.log; \
	if [ $$status -ne 0 ] && grep -q '^four_state: FAIL: rtl: .*desc_valid unknown' $(FOUR_STATE_BAD)/make.log; then \
	  echo "four_state failed the RTL without the count reset, as it should"; \
	else tail -n 20 $(FOUR_STATE_BAD)/make.log; echo "four_state did not fail the RTL without the count reset (exit $$status)"; exit 1; fi

# Idle power
# The placed layout with estimated parasitics now. The routed one needs its
# extracted parasitics at the typical corner, by default sign-off's:
# make idle-power POWER_STAGE=9_route
POWER_STAGE ?= 6_place
POWER_NETLIST ?= $(BUILD)/$(POWER_STAGE).v
POWER_DEF ?= $(BUILD)/$(POWER_STAGE).def
POWER_SPEF ?= $(if $(filter 9_route,$(POWER_STAGE)),$(SIGNOFF_OUT)/parasitics/TT.spef)
IDLE_POWER_DIR ?= $(CHECKS)/idle_power
WORKLOAD_BENCH ?= $(BENCH_PACKAGES) tb/chiloe_rxp_tb.sv

# The plain workload run gives the windows. Each window is then run again with
# activity from its start, and the monitor ends the run at the window's end.
idle-power: $(CELL_MODELS)
	@mkdir -p $(IDLE_POWER_DIR)/activity
	$(call require,idle_power,$(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) $(FUNC_SDC) $(WORKLOAD_BENCH) $(SRAM_MODEL) \
	  scripts/idle_power_window.sv)
	@if [ -n "$(POWER_SPEF)" ] && [ $(POWER_SPEF) -ot $(POWER_DEF) ]; then \
	  echo "idle_power: FAIL: $(POWER_SPEF) is older than $(POWER_DEF)"; exit 1; fi
	@{ printf '%s\n' $(filter-out %_tb.sv,$(WORKLOAD_BENCH)); cat $(CELL_MODELS); \
	  printf '%s\n' $(SRAM_MODEL) $(POWER_NETLIST) $(filter %_tb.sv,$(WORKLOAD_BENCH)) scripts/idle_power_window.sv; } \
	  > $(IDLE_POWER_DIR)/files.f
	@echo "== idle power of $(POWER_NETLIST) on $(POWER_DEF)$(if $(POWER_SPEF), with $(POWER_SPEF))"
	@date +%s > $(IDLE_POWER_DIR)/start
	@$(call SIMULATE_NETLIST,$(IDLE_POWER_DIR)/files.f,chiloe_rxp_tb idle_power_window) +test=workload $(BENCH_PERIOD_ARGS) \
	  > $(IDLE_POWER_DIR)/workload.log 2>&1; echo "idle_power: workload run exit $$?"
	@python3 scripts/idle_power.py windows $(IDLE_POWER_DIR)/workload.log --out $(IDLE_POWER_DIR)/windows.txt \
	  $(if $(BENCH_PERIOD_NS),--period-ns $(BENCH_PERIOD_NS))
	@for window in busy idle; do \
	  set -- $$(grep "^$$window " $(IDLE_POWER_DIR)/windows.txt); \
	  $(call SIMULATE_NETLIST,$(IDLE_POWER_DIR)/files.f,chiloe_rxp_tb idle_power_window) +test=workload $(BENCH_PERIOD_ARGS) +stop_ns=$$3 \
	    $(call SIM_ACTIVITY,$(IDLE_POWER_DIR)/$$window.nets.saif,chiloe_rxp_tb.dut,$$2) \
	    > $(IDLE_POWER_DIR)/$$window.log 2>&1 || { echo "idle_power: FAIL: the $$window run ended with exit $$?"; exit 1; }; \
	  python3 scripts/idle_power.py annotate --netlist $(POWER_NETLIST) --saif $(IDLE_POWER_DIR)/$$window.nets.saif \
	    --window-ns $$(python3 -c "print($$3 - $$2)") --out $(IDLE_POWER_DIR)/activity/$$window.saif || exit 1; \
	done
	@IDLE_POWER_DEF=$(POWER_DEF) IDLE_POWER_SPEF=$(POWER_SPEF) IDLE_POWER_SDC=$(FUNC_SDC) \
	  IDLE_POWER_ACTIVITY=$(IDLE_POWER_DIR)/activity IDLE_POWER_THREADS=$(THREADS) \
	  $(LAYOUT) scripts/idle_power.tcl > $(IDLE_POWER_DIR)/power.log 2>&1; \
	echo "idle_power: power analysis exit $$?"
	@start=$$(cat $(IDLE_POWER_DIR)/start); \
	python3 scripts/idle_power.py judge $(IDLE_POWER_DIR)/power.log --activity $(IDLE_POWER_DIR)/activity $(FIGURES_ARGS) \
	  > $(IDLE_POWER_DIR)/result.txt; verdict=$$?; \
	cat $(IDLE_POWER_DIR)/result.txt; $(call note_time,idle_power); exit $$verdict

# Power of a routed revision at SS, TT and FF, busy and idle, from the
# workload's activity and the revision's own sign-off parasitics at each corner.
# The 15% idle limit is judged at TT by the idle-power check, so the corners
# here are held only to a complete report.
CORNER_POWER_FIGURES := runs/power-corners.csv
CORNER_POWER_DIR = $(CHECKS)/power_$(REVISION)

corner-power:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) idle-power POWER_STAGE=$(REVISION_STAGE) \
	  POWER_SPEF=$(REVISION_SIGNOFF)/parasitics/TT.spef IDLE_POWER_DIR=$(CORNER_POWER_DIR)
	@for corner in SS TT FF; do \
	  spef=$(REVISION_SIGNOFF)/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "corner_power: FAIL: no $$spef"; exit 1; }; \
	  IDLE_POWER_DEF=$(BUILD)/$(REVISION_STAGE).def IDLE_POWER_SPEF=$$spef IDLE_POWER_SDC=$(FUNC_SDC) \
	    IDLE_POWER_ACTIVITY=$(CORNER_POWER_DIR)/activity IDLE_POWER_THREADS=$(THREADS) IDLE_POWER_CORNER=$$corner \
	    $(LAYOUT) scripts/idle_power.tcl > $(CORNER_POWER_DIR)/power_$$corner.log 2>&1 \
	    || { echo "corner_power: FAIL: power analysis at $$corner"; exit 1; }; \
	  echo "== $(REVISION) at $$corner"; \
	  python3 scripts/idle_power.py judge $(CORNER_POWER_DIR)/power_$$corner.log --activity $(CORNER_POWER_DIR)/activity \
	    --limit 100 --figures $(CORNER_POWER_FIGURES) --revision $(REVISION) --corner $$corner || exit 1; \
	done

# The five group gates forced open in a copy of the netlist
idle-power-bad:
	@mkdir -p $(CHECKS)/idle_power_bad
	@python3 tests/cases/idle_power/open_gates.py $(POWER_NETLIST) --out $(CHECKS)/idle_power_bad/netlist.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) idle-power POWER_NETLIST=$(CHECKS)/idle_power_bad/netlist.v \
	  IDLE_POWER_DIR=$(CHECKS)/idle_power_bad > $(CHECKS)/idle_power_bad/make.log 2>&1; status=$$?; \
	grep '^idle_power:' $(CHECKS)/idle_power_bad/make.log; \
	if [ $$status -ne 0 ] && grep -q '^idle_power: idle .* of full load' $(CHECKS)/idle_power_bad/make.log \
	  && grep -q '^idle_power: FAIL$$' $(CHECKS)/idle_power_bad/make.log; then \
	  echo "idle_power failed the open clock gates, as it should"; \
	else tail -n 20 $(CHECKS)/idle_power_bad/make.log; echo "idle_power did not fail the open clock gates (exit $$status)"; exit 1; fi
