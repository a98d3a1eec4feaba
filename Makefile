# Chiloe-RXP implementation flow

include tools/tools.mk

TOP := chiloe_rxp
BUILD := build/flow
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# RTL in the order of design.json, else the package first and every other unit
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || echo rtl/rxp_pkg.sv $(filter-out rtl/rxp_pkg.sv,$(sort $(wildcard rtl/*.sv))))

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/chiloe_rxp.toml

# Cells: regular and low Vt, flip-flops regular Vt only, no clock gates or
# latches from synthesis or repair, and none of the smallest cells. Synthesis
# makes no scan flops; repair may size the SDFH flops of the scan swap.
VT ?= RVT LVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDFL* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
SYNCHRONIZER_MODULES := rxp_sync rxp_reset_sync

export PLATFORM_DIR
export SYNTH_TOP := $(TOP)
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_OUT := $(BUILD)/synth
export SYNTH_VT := $(VT)
export SYNTH_DONT_USE := $(DONT_USE) SDF*
export SYNTH_THREADS := $(THREADS)
export SYNTH_SYNCHRONIZERS := $(SYNCHRONIZER_MODULES)
export FLOW_TOP := $(TOP)
export FLOW_BUILD := $(BUILD)
export FLOW_VT := $(VT)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_NETLIST := $(BUILD)/synth/$(TOP).v
export FLOW_SYNCHRONIZERS := $(BUILD)/synth/synchronizers.txt

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FUNC_SDC) tools/tools.mk

.PHONY: all tools-check synth floorplan place checks early check-floorplan check-floorplan-bad ci ci-flow equivalence \
  clean-flow FORCE
.DELETE_ON_ERROR:

all: place

tools-check:
	@$(TOOLS_CHECK)

# A stage reruns when the content of its inputs changes. Each stage has a sum of
# its input files and settings, rewritten only when it differs, and the stage's
# output depends on that sum instead of on the files' dates.
define inputs
$(BUILD)/sums/$(1).sum: FORCE | $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run a stage, log it and note its time
define timed
	@mkdir -p $(BUILD)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(BUILD)/logs/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt; \
	tail -n 5 $(BUILD)/logs/$(1).log; \
	exit $$status
endef

# Synthesis
$(eval $(call inputs,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/synchronizers.tcl tools/tools.mk,$(VT) $(DONT_USE) $(SYNCHRONIZER_MODULES)))
$(BUILD)/synth/$(TOP).v: $(BUILD)/sums/synth.sum
	$(call timed,synth,$(SYNTHESIS))
$(BUILD)/synth/synchronizers.txt: $(BUILD)/synth/$(TOP).v ;
synth: $(BUILD)/synth/$(TOP).v

# Layout stages, each from the one before
$(eval $(call inputs,1_floorplan,$(BUILD)/synth/$(TOP).v $(BUILD)/synth/synchronizers.txt flow/floorplan.tcl $(FLOW_COMMON),$(VT) $(DONT_USE)))
$(eval $(call inputs,2_power_grid,$(BUILD)/1_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON),))
$(eval $(call inputs,3_scan_swap,$(BUILD)/2_power_grid.odb flow/scan_swap.tcl $(FLOW_COMMON),))
$(eval $(call inputs,4_global_place,$(BUILD)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call inputs,5_scan_stitch,$(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),))
$(eval $(call inputs,6_place,$(BUILD)/5_scan_stitch.odb flow/place_repair.tcl $(FLOW_COMMON),$(THREADS)))

$(BUILD)/1_floorplan.odb: $(BUILD)/sums/1_floorplan.sum
	$(call timed,1_floorplan,$(LAYOUT) flow/floorplan.tcl)
$(BUILD)/2_power_grid.odb: $(BUILD)/sums/2_power_grid.sum
	$(call timed,2_power_grid,$(LAYOUT) flow/power_grid.tcl)
$(BUILD)/3_scan_swap.odb: $(BUILD)/sums/3_scan_swap.sum
	$(call timed,3_scan_swap,$(LAYOUT) flow/scan_swap.tcl)
$(BUILD)/4_global_place.odb: $(BUILD)/sums/4_global_place.sum
	$(call timed,4_global_place,$(LAYOUT) flow/global_place.tcl)
$(BUILD)/5_scan_stitch.odb: $(BUILD)/sums/5_scan_stitch.sum
	$(call timed,5_scan_stitch,$(LAYOUT) flow/scan_stitch.tcl)
$(BUILD)/6_place.odb: $(BUILD)/sums/6_place.sum
	$(call timed,6_place,$(LAYOUT) flow/place_repair.tcl)

$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/6_place.v: $(BUILD)/6_place.odb ;

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/6_place.odb

# Checks on the placed design in each mode: constraints, macros and supplies
$(eval $(call inputs,checks,$(BUILD)/6_place.odb flow/checks.tcl $(SHIFT_SDC) $(FLOW_COMMON),))
$(BUILD)/checks.ok: $(BUILD)/sums/checks.sum
	$(call timed,checks_func,CHECK_SDC=$(FUNC_SDC) $(LAYOUT) flow/checks.tcl)
	$(call timed,checks_shift,CHECK_SDC=$(SHIFT_SDC) $(LAYOUT) flow/checks.tcl)
	@touch $@
checks: $(BUILD)/checks.ok

# Equivalence of the placed netlist with the RTL
$(eval $(call inputs,equivalence,$(RTL_FILES) $(BUILD)/synth/$(TOP).v $(BUILD)/6_place.v tools/equivalence.py,$(THREADS)))
$(BUILD)/equivalence.ok: $(BUILD)/sums/equivalence.sum
	$(call timed,equivalence,$(EQUIVALENCE) --top $(TOP) --netlist $(BUILD)/6_place.v \
	  --stages $(BUILD)/synth/stages --out $(BUILD)/equivalence --threads $(THREADS) $(RTL_FILES))
	@touch $@
equivalence: $(BUILD)/equivalence.ok

# Sign-off's early checks on the placed layout
early: $(BUILD)/6_place.odb
	$(call timed,early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def --out $(BUILD)/early -j $(THREADS))

# Floorplan and scan targets
check-floorplan: $(BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --first $(BUILD)/4_global_place.def --placed $(BUILD)/6_place.def \
	  --synchronizers $(BUILD)/synth/synchronizers.txt

# The same check on a known-bad floorplan must fail, by its own verdict and not by a crash
check-floorplan-bad:
	@mkdir -p $(BUILD)/logs
	@python3 scripts/check_floorplan.py --settings tests/cases/floorplan/bad_settings.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --first tests/cases/floorplan/bad.def --placed tests/cases/floorplan/bad.def \
	  > $(BUILD)/logs/check_floorplan_bad.log 2>&1; status=$$?; \
	grep FAIL $(BUILD)/logs/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^check_floorplan: [1-9][0-9]* failures$$' $(BUILD)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan failed the bad floorplan, as it should"; \
	else tail -n 20 $(BUILD)/logs/check_floorplan_bad.log; echo "check_floorplan did not fail the bad floorplan (exit $$status)"; exit 1; fi

ci: ci-flow

ci-flow:
	@rm -f $(BUILD)/logs/times.txt
	$(MAKE) place
	$(MAKE) checks
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	@cat $(BUILD)/logs/times.txt

clean-flow:
	rm -rf $(BUILD)
