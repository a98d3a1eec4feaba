# Chiloe-RXP implementation flow

include tools/tools.mk

TOP := chiloe_rxp
THREADS ?= 4
ROUTE_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# RTL in the order of design.json, else the package first and every other unit
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || echo rtl/rxp_pkg.sv $(filter-out rtl/rxp_pkg.sv,$(sort $(wildcard rtl/*.sv))))

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Outline: the base, or the compact derivative with its own settings on top of
# the base's and its own build folder. Both start from the one synthesis.
# Speed grade: the base's 1.0 GHz, or the 1.2 GHz grade (GRADE=fast) on the
# base's outline, with a synthesis, settings, cell flavors and a build folder
# of its own.
REVISION ?= base
GRADE ?= $(if $(filter fast fast_rco,$(REVISION)),fast,base)
OUTLINE ?= $(if $(filter compact compact_rco,$(REVISION)),compact,base)
ifeq ($(filter base fast,$(GRADE)),)
$(error GRADE must be base or fast, not $(GRADE))
endif
ifeq ($(GRADE)$(OUTLINE),fastcompact)
$(error the fast grade has the base's outline only)
endif
LAYOUT_VARIANT := $(if $(filter fast,$(GRADE)),fast,$(OUTLINE))
BUILD_base := build/flow
BUILD_compact := build/compact
BUILD_fast := build/fast
SYNTH_BUILD := $(if $(filter fast,$(GRADE)),$(BUILD_fast),$(BUILD_base))
BUILD := $(BUILD_$(LAYOUT_VARIANT))
ifeq ($(BUILD),)
$(error OUTLINE must be base or compact, not $(OUTLINE))
endif
OUTLINE_SETTINGS := $(if $(filter compact,$(OUTLINE)),flow/compact.tcl)
GRADE_SETTINGS := $(if $(filter fast,$(GRADE)),flow/fast.tcl)
LAYOUT_SETTINGS := $(OUTLINE_SETTINGS) $(GRADE_SETTINGS)

# Sign-off configuration and output of each revision
SIGNOFF_CONFIG_base := signoff/chiloe_rxp.toml
SIGNOFF_CONFIG_eco := signoff/chiloe_rxp_eco.toml
SIGNOFF_CONFIG_compact := signoff/chiloe_rxp_compact.toml
SIGNOFF_CONFIG_fast := signoff/chiloe_rxp_fast.toml
SIGNOFF_CONFIG_rco := signoff/chiloe_rxp_rco.toml
SIGNOFF_CONFIG_eco_rco := signoff/chiloe_rxp_eco_rco.toml
SIGNOFF_CONFIG_compact_rco := signoff/chiloe_rxp_compact_rco.toml
SIGNOFF_CONFIG_fast_rco := signoff/chiloe_rxp_fast_rco.toml
SIGNOFF_OUT_base := build/signoff-full
SIGNOFF_OUT_eco := build/signoff-eco
SIGNOFF_OUT_compact := build/signoff-compact
SIGNOFF_OUT_fast := build/signoff-fast
SIGNOFF_OUT_rco := build/signoff-rco
SIGNOFF_OUT_eco_rco := build/signoff-eco-rco
SIGNOFF_OUT_compact_rco := build/signoff-compact-rco
SIGNOFF_OUT_fast_rco := build/signoff-fast-rco
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(LAYOUT_VARIANT))
SIGNOFF_OUT := $(SIGNOFF_OUT_$(LAYOUT_VARIANT))

# The grade's core period and port budgets are the functional mode's variables
# in its sign-off configuration. The flow reads them from there, as lines set
# ahead of the functional constraints in a file of the build folder, and its
# simulations run the testbench at the grade's core period.
mode_vars = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(f"{k}={v}" for m in modes if m["name"] == sys.argv[2] for k, v in m.get("vars", {}).items()))' $(1) $(2))
SDC_VARS_fast := $(call mode_vars,$(SIGNOFF_CONFIG_fast),func)
ifeq ($(filter core_period=%,$(SDC_VARS_fast)),)
$(error no core_period among the func mode's variables of $(SIGNOFF_CONFIG_fast))
endif
SHIFT_SDC_VARS_fast := $(call mode_vars,$(SIGNOFF_CONFIG_fast),shift)
ifeq ($(GRADE),fast)
GRADE_SDC_VARS := $(SDC_VARS_fast)
GRADE_SHIFT_SDC_VARS := $(SHIFT_SDC_VARS_fast)
BENCH_PERIOD_NS := $(shell python3 -c 'print($(patsubst core_period=%,%,$(filter core_period=%,$(GRADE_SDC_VARS))) / 1000)')
BENCH_PERIOD_ARGS := +period_ns=$(BENCH_PERIOD_NS)
FUNC_SDC := $(BUILD)/constraints/func.sdc
SHIFT_SDC := $(BUILD)/constraints/shift.sdc
endif
export BENCH_PERIOD_ARGS BENCH_PERIOD_NS

# Cells: regular and low Vt, flip-flops regular Vt only, no clock gates or
# latches from synthesis or repair. Since release 1.4 the smallest sizes
# (xp33 to xp67) are in, for area and power (Chiloe-RXP design plan, section
# "Power and area recovery"); the kit's hold cells (HB) are kept for the hold
# repair alone, which lifts their bar for its own call. Synthesis makes no scan
# flops; repair may size the SDFH flops of the scan swap. The fast grade adds
# super low Vt.
VT_base := RVT LVT
VT_fast := RVT LVT SLVT
VT ?= $(VT_$(GRADE))
DONT_USE := *x1p*_ASAP7* HB*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDFL* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
SYNCHRONIZER_MODULES := rxp_sync rxp_reset_sync

export PLATFORM_DIR
export SYNTH_TOP := $(TOP)
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_OUT := $(SYNTH_BUILD)/synth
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
export FLOW_NETLIST := $(SYNTH_BUILD)/synth/$(TOP).v
export FLOW_SYNCHRONIZERS := $(SYNTH_BUILD)/synth/synchronizers.txt
export FLOW_OUTLINE := $(OUTLINE)
export FLOW_GRADE := $(GRADE)

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FUNC_SDC) tools/tools.mk $(LAYOUT_SETTINGS)

.PHONY: path-classes all function ci-rco-bench tools-check synth floorplan place cts global-route route gds eco eco-signoff handoff picture checks early check-floorplan \
  check-floorplan-bad floorplan-routed ci ci-flow equivalence signoff project-checks slvt-share clock-insertion slvt-share-bad \
  clock-insertion-bad eco-what-if clean-flow signoff-revision power-breakdown power-breakdown-bad FORCE
.DELETE_ON_ERROR:

all: gds

# The grade's constraints of each mode: its variables, then the base's file.
# A file is rewritten only when its content changes.
define grade_sdc
	@mkdir -p $(@D)
	@{ echo "# Generated by the Makefile: the $(1) mode's variables of $(SIGNOFF_CONFIG_fast)"; \
	  echo "# ahead of constraints/$(1).sdc, whose copy follows"; \
	  for var in $(2); do echo "set $${var%%=*} $${var#*=}"; done; \
	  cat constraints/$(1).sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
ifeq ($(GRADE),fast)
$(FUNC_SDC): constraints/func.sdc $(SIGNOFF_CONFIG_fast) FORCE
	$(call grade_sdc,func,$(GRADE_SDC_VARS))
$(SHIFT_SDC): constraints/shift.sdc $(SIGNOFF_CONFIG_fast) FORCE
	$(call grade_sdc,shift,$(GRADE_SHIFT_SDC_VARS))
endif

tools-check:
	@$(TOOLS_CHECK)

# A stage reruns when the content of its inputs changes. Each stage has a sum of
# its input files and settings, rewritten only when it differs, and the stage's
# output depends on that sum instead of on the files' dates.
define inputs
$(or $(4),$(BUILD))/sums/$(1).sum: FORCE | $(2)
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

# Synthesis, shared by both outlines
$(eval $(call inputs,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/synchronizers.tcl tools/tools.mk,$(VT) $(DONT_USE) $(SYNCHRONIZER_MODULES),$(SYNTH_BUILD)))
$(SYNTH_BUILD)/synth/$(TOP).v: $(SYNTH_BUILD)/sums/synth.sum
	$(call timed,synth,$(SYNTHESIS))
$(SYNTH_BUILD)/synth/synchronizers.txt: $(SYNTH_BUILD)/synth/$(TOP).v ;
synth: $(SYNTH_BUILD)/synth/$(TOP).v

# Layout stages, each from the one before
$(eval $(call inputs,1_floorplan,$(SYNTH_BUILD)/synth/$(TOP).v $(SYNTH_BUILD)/synth/synchronizers.txt flow/floorplan.tcl $(FLOW_COMMON),$(VT) $(DONT_USE)))
$(eval $(call inputs,2_power_grid,$(BUILD)/1_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON),))
$(eval $(call inputs,3_scan_swap,$(BUILD)/2_power_grid.odb flow/scan_swap.tcl $(FLOW_COMMON),))
$(eval $(call inputs,4_global_place,$(BUILD)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call inputs,5_scan_stitch,$(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),))
$(eval $(call inputs,6_place,$(BUILD)/5_scan_stitch.odb flow/place_repair.tcl flow/spares.tcl $(FLOW_COMMON),$(THREADS)))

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

$(eval $(call inputs,7_cts,$(BUILD)/6_place.odb flow/clock_tree.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call inputs,8_global_route,$(BUILD)/7_cts.odb flow/global_route.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call inputs,9_route,$(BUILD)/8_global_route.odb flow/detail_route.tcl $(FLOW_COMMON),$(ROUTE_THREADS)))

$(BUILD)/7_cts.odb: $(BUILD)/sums/7_cts.sum
	$(call timed,7_cts,$(LAYOUT) flow/clock_tree.tcl)
$(BUILD)/8_global_route.odb: $(BUILD)/sums/8_global_route.sum
	$(call timed,8_global_route,$(LAYOUT) flow/global_route.tcl)
$(BUILD)/9_route.odb: $(BUILD)/sums/9_route.sum
	$(call timed,9_route,FLOW_THREADS=$(ROUTE_THREADS) $(LAYOUT) flow/detail_route.tcl)

$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/6_place.v: $(BUILD)/6_place.odb ;
$(BUILD)/9_route.v: $(BUILD)/9_route.odb ;

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
global-route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_route.odb

# GDS: the routed DEF streamed with the kit's cell layouts and layer map. The
# SRAM has no layout in the kit and stays an empty cell.
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(if $(filter SLVT,$(VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
$(eval $(call inputs,gds,$(BUILD)/9_route.def flow/stream_gds.py,$(GDS_CELLS)))
$(BUILD)/$(TOP).gds: $(BUILD)/sums/gds.sum
	$(call timed,gds,klayout -zz -r flow/stream_gds.py -rd def=$(BUILD)/9_route.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty=$(SRAM_MASTER))
gds: $(BUILD)/$(TOP).gds

# ECO revision: a script on the routed base, and its GDS
$(eval $(call inputs,eco_route,$(BUILD)/9_route.odb flow/eco.tcl flow/north_pins.tcl $(FLOW_COMMON),$(ROUTE_THREADS)))
$(BUILD)/eco_route.odb: $(BUILD)/sums/eco_route.sum
	$(call timed,eco_route,FLOW_THREADS=$(ROUTE_THREADS) $(LAYOUT) flow/eco.tcl)
$(BUILD)/eco_route.v: $(BUILD)/eco_route.odb ;

$(eval $(call inputs,eco_gds,$(BUILD)/eco_route.def flow/stream_gds.py,$(GDS_CELLS)))
$(BUILD)/$(TOP)_eco.gds: $(BUILD)/sums/eco_gds.sum
	$(call timed,eco_gds,klayout -zz -r flow/stream_gds.py -rd def=$(BUILD)/eco_route.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty=$(SRAM_MASTER))
eco: $(BUILD)/$(TOP)_eco.gds

# Hand-off views of each revision: GDS, netlist, LEF, SPEF, Liberty at each
# corner in a session of its own, and the SDC of each mode. The SPEF of each
# corner is the one that the revision's own sign-off run extracted and timed,
# and each corner's Liberty view is written from it, so make signoff must have
# run on this build. Each entry of HANDOFF_REVISIONS is name:layout:GDS:sign-off
# output, with the routed layout named without its extension, and may end in the
# core period and port budgets (name=ps, between commas) that the revision's
# functional SDC sets ahead of the base's file. The fast grade's views read its
# three cell flavors. The Liberty views are written from that SDC without
# its driving cells.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_REVISIONS = \
  rco:$(BUILD_base)/rco_route:$(BUILD_base)/$(TOP)_rco.gds:$(SIGNOFF_OUT_rco) \
  eco_rco:$(BUILD_base)/eco_rco_route:$(BUILD_base)/$(TOP)_eco_rco.gds:$(SIGNOFF_OUT_eco_rco):mac_input_budget=500,data_output_budget=550,ready_input_budget=550 \
  compact_rco:$(BUILD_compact)/rco_route:$(BUILD_compact)/$(TOP)_rco.gds:$(SIGNOFF_OUT_compact_rco) \
  fast_rco:$(BUILD_fast)/rco_route:$(BUILD_fast)/$(TOP)_rco.gds:$(SIGNOFF_OUT_fast_rco):$(subst $(space),$(comma),$(SDC_VARS_fast))
comma := ,
space := $(subst ,, )
handoff_field = $(word $(1),$(subst :, ,$(2)))

# The layouts are read as make signoff left them; nothing is built here
handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
	  set -- $$(echo $$revision | tr : ' '); \
	  for file in $$2.odb $$3; do \
	    test -f $$file || { echo "handoff: FAIL: no $$file (run make signoff first)"; exit 1; }; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    test -f $$4/parasitics/$$corner.spef \
	      || { echo "handoff: FAIL: no $$4/parasitics/$$corner.spef (run make signoff first)"; exit 1; }; \
	  done; \
	done
	@rm -rf $(HANDOFF)
	@set -e; for revision in $(HANDOFF_REVISIONS); do \
	  set -- $$(echo $$revision | tr : ' '); \
	  name=$$1; layout=$$2; gds=$$3; signoff=$$4; budgets=$$5; out=$(HANDOFF)/$$name; \
	  echo "== handoff $$name"; \
	  mkdir -p $$out; \
	  { if [ -n "$$budgets" ]; then \
	      echo "# Core period and port budgets of the $$name revision (ps), ahead of the base's functional constraints"; \
	      for budget in $$(echo $$budgets | tr , ' '); do echo "set $${budget%%=*} $${budget#*=}"; done; \
	    fi; \
	    cat constraints/func.sdc; } > $$out/$(TOP)_func.sdc; \
	  grep -v '^set_driving_cell' $$out/$(TOP)_func.sdc > $$out/liberty.sdc; \
	  export FLOW_VT="$$(case $$name in fast|fast_rco) echo $(VT_fast);; *) echo $(VT_base);; esac)"; \
	  HANDOFF_LAYOUT=$$layout HANDOFF_OUT=$$out HANDOFF_CORNER=none \
	    $(LAYOUT) flow/handoff.tcl > $$out/views.log 2>&1 || { tail -n 20 $$out/views.log; exit 1; }; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$signoff/parasitics/$$corner.spef $$out/$(TOP)_$$corner.spef; \
	    HANDOFF_LAYOUT=$$layout HANDOFF_OUT=$$out HANDOFF_CORNER=$$corner HANDOFF_SDC=$$out/liberty.sdc \
	      HANDOFF_SPEF=$$out/$(TOP)_$$corner.spef $(LAYOUT) flow/handoff.tcl > $$out/liberty_$$corner.log 2>&1 \
	      || { tail -n 20 $$out/liberty_$$corner.log; exit 1; }; \
	    grep '^handoff: ' $$out/liberty_$$corner.log | sed "s/^handoff: /handoff: $$corner /"; \
	  done; \
	  { if [ $$name = fast -o $$name = fast_rco ]; then \
	      echo "# Core period of the fast revision (ps), ahead of the base's shift constraints"; \
	      for var in $(SHIFT_SDC_VARS_fast); do echo "set $${var%%=*} $${var#*=}"; done; \
	    fi; \
	    cat constraints/shift.sdc; } > $$out/$(TOP)_shift.sdc; \
	  cp $$gds $$out/$(TOP).gds; \
	  ls -l $$out; \
	done

SRAM_MASTER := fakeram_256x64
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(if $(filter SLVT,$(VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef

# Picture of the routed block
picture: $(BUILD)/9_route.def
	$(call timed,picture,QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl)

# Project checks on a routed revision: floorplan, SLVT share, clock insertion
# at SS, scan shift, four-state start-up and idle power. REVISION=base takes the
# routed base, REVISION=eco the ECO revision and REVISION=compact the compact
# derivative, each with the parasitics of its own sign-off run. Each check's verdict and figures go to runs/project-checks.csv
# under the revision's name.
PROJECT_FIGURES := runs/project-checks.csv
ECO_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_eco)
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT_eco)
SIGNOFF_ARGS ?=
STAGE_base := 9_route
STAGE_eco := eco_route
STAGE_compact := 9_route
STAGE_fast := 9_route
STAGE_rco := rco_route
STAGE_eco_rco := eco_rco_route
STAGE_compact_rco := rco_route
STAGE_fast_rco := rco_route
REVISION_STAGE = $(STAGE_$(REVISION))
REVISION_SIGNOFF = $(SIGNOFF_OUT_$(REVISION))
REVISION_CONFIG = $(SIGNOFF_CONFIG_$(REVISION))
INSERTION_CORNER ?= SS
SIGNOFF_SPEF = $(wildcard $(REVISION_SIGNOFF)/parasitics/$(INSERTION_CORNER).spef)
# Figures are written only where a revision is named for them
FIGURES_REVISION ?=
FIGURES_ARGS = $(if $(FIGURES_REVISION),--figures $(PROJECT_FIGURES) --revision $(FIGURES_REVISION))
INSERTION_SKIP_PORTS := scan_en rst_n ring_rst_n
export INSERTION_SKIP_PORTS
PROJECT_CHECKS := floorplan-routed slvt-share clock-insertion scan-shift four-state idle-power

# A layout with the metal fix is simulated with the patched RTL, model and bench
RCO_REVISIONS := rco eco_rco compact_rco fast_rco
REVISION_SOURCES = $(if $(filter $(RCO_REVISIONS),$(REVISION)),FOUR_STATE_RTL="$(RCO_RTL_FILES)" \
  BENCH_PACKAGES="$(RCO_BENCH_PACKAGES)" WORKLOAD_BENCH="$(RCO_BENCH_PACKAGES) $(RCO_SOURCES)/tb/chiloe_rxp_tb.sv")

# They read the routed revision as it stands and build nothing, so that they
# judge the layout that sign-off has just read. All run, and any failure fails.
project-checks:
	@test -n "$(REVISION_STAGE)" || { echo "project checks: FAIL: no revision $(REVISION)"; exit 1; }
	@failed=""; for check in $(PROJECT_CHECKS); do \
	  echo "== project check $$check, revision $(REVISION)"; \
	  if $(MAKE) --no-print-directory $$check REVISION=$(REVISION) OUTLINE=$(OUTLINE) FIGURES_REVISION=$(REVISION) $(REVISION_SOURCES) \
	    SCAN_NETLIST=$(BUILD)/$(REVISION_STAGE).v FOUR_STATE_NETLIST=$(BUILD)/$(REVISION_STAGE).v \
	    POWER_STAGE=$(REVISION_STAGE) POWER_SPEF=$(REVISION_SIGNOFF)/parasitics/TT.spef; then verdict=pass; \
	  else verdict=fail; failed="$$failed $$check"; fi; \
	  python3 scripts/figures.py $(PROJECT_FIGURES) $(REVISION) check_$$check "" "" $$verdict; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks, revision $(REVISION): FAIL:$$failed"; exit 1; fi; \
	echo "project checks, revision $(REVISION): PASS"

SLVT_NETLIST ?= $(BUILD)/$(REVISION_STAGE).v
slvt-share:
	python3 scripts/slvt_share.py $(SLVT_NETLIST) --top $(TOP) --macros $(SRAM_MASTER) $(FIGURES_ARGS)

clock-insertion:
	INSERTION_DB=$(BUILD)/$(REVISION_STAGE).odb INSERTION_SDC=$(FUNC_SDC) INSERTION_CORNER=$(INSERTION_CORNER) \
	  $(if $(FIGURES_REVISION),INSERTION_FIGURES=$(PROJECT_FIGURES) INSERTION_REVISION=$(FIGURES_REVISION)) \
	  $(if $(SIGNOFF_SPEF),INSERTION_SPEF=$(SIGNOFF_SPEF)) $(LAYOUT) scripts/clock_insertion.tcl

# The floorplan check on the routed revision: the ECO revision's descriptor
# pins belong on the north edge, and every other pin where the base has it.
# The compact derivative is held to its own outline.
FLOORPLAN_SETTINGS = $(addprefix --settings ,flow/settings.tcl $(LAYOUT_SETTINGS)) --outline $(LAYOUT_VARIANT)
floorplan-routed:
	@test -f $(BUILD)/$(REVISION_STAGE).def || { echo "check_floorplan: FAIL: no $(BUILD)/$(REVISION_STAGE).def"; exit 1; }
	python3 scripts/check_floorplan.py $(FLOORPLAN_SETTINGS) --lef-dir $(PLATFORM_DIR)/lef \
	  --first $(BUILD)/4_global_place.def --placed $(BUILD)/$(REVISION_STAGE).def \
	  --synchronizers $(SYNTH_BUILD)/synth/synchronizers.txt --revision $(REVISION)

# Where a parent layout's power, area and hold buffers go: sign-off's power
# of each instance and hold slack of each endpoint at FF, against the flow's
# own hold table of the same layout on its global routes (Chiloe-RXP design
# plan, section "Power and area recovery"). Reads the layout as make signoff
# left it and builds nothing.
BREAKDOWN_OUT = $(BUILD)/reports/power_breakdown.txt
power-breakdown:
	@test -n "$(filter base compact fast,$(REVISION))" || { echo "power_breakdown: FAIL: REVISION must be base, compact or fast"; exit 1; }
	@mkdir -p $(BUILD)/reports
	$(call timed,hold_endpoints,HOLD_STAGE=8_global_route HOLD_OUT=$(BUILD)/reports/hold_endpoints.tsv $(LAYOUT) scripts/hold_endpoints.tcl)
	python3 scripts/power_breakdown.py --signoff $(REVISION_SIGNOFF) --def $(BUILD)/$(REVISION_STAGE).def --lef-dir $(PLATFORM_DIR)/lef \
	  --flow-hold $(BUILD)/reports/hold_endpoints.tsv --label $(notdir $(basename $(REVISION_CONFIG))) --out $(BREAKDOWN_OUT)

# The same checks on known-bad inputs must fail by their own verdict
power-breakdown-bad:
	@python3 scripts/power_breakdown.py --signoff tests/cases/power_breakdown/no_leakage --def /dev/null --lef-dir /dev/null \
	  --flow-hold /dev/null --label bad --out /dev/null; status=$$?; \
	if [ $$status -eq 1 ]; then echo "power_breakdown failed the table without its leakage column, as it should"; \
	else echo "power_breakdown did not fail the table without its leakage column (exit $$status)"; exit 1; fi

slvt-share-bad:
	@python3 scripts/slvt_share.py tests/cases/slvt_share/bad.v --top slvt_heavy; status=$$?; \
	if [ $$status -eq 1 ]; then echo "slvt_share failed the bad netlist, as it should"; \
	else echo "slvt_share did not fail the bad netlist (exit $$status)"; exit 1; fi

clock-insertion-bad:
	@mkdir -p $(BUILD)/logs
	@INSERTION_NETLIST=tests/cases/clock_insertion/bad.v INSERTION_TOP=late_clock INSERTION_SDC=tests/cases/clock_insertion/bad.sdc \
	  FLOW_VT=RVT $(LAYOUT) scripts/clock_insertion.tcl > $(BUILD)/logs/clock_insertion_bad.log 2>&1; status=$$?; \
	grep '^clock_insertion:' $(BUILD)/logs/clock_insertion_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^clock_insertion: [1-9][0-9]* failures$$' $(BUILD)/logs/clock_insertion_bad.log; then \
	  echo "clock_insertion failed the late clock, as it should"; \
	else tail -n 20 $(BUILD)/logs/clock_insertion_bad.log; echo "clock_insertion did not fail the late clock (exit $$status)"; exit 1; fi

# Whole sign-off of every revision, each followed by its project checks and its
# power at SS, TT and FF. The layouts are built first, one after the other,
# and the revisions' sign-offs then run side by side at THREADS each, at most
# SIGNOFF_JOBS at a time for memory, with a log each in build/logs. All run to
# the end, and any failure fails the target.
SIGNOFF_REVISIONS ?= base eco compact fast rco eco_rco compact_rco fast_rco
SIGNOFF_JOBS ?= 3

signoff:
	$(MAKE) --no-print-directory OUTLINE=base gds eco rco eco-rco
	$(MAKE) --no-print-directory OUTLINE=compact gds rco
	$(MAKE) --no-print-directory GRADE=fast gds rco
	$(MAKE) --no-print-directory rco-synth
	@mkdir -p build/logs && rm -f build/logs/signoff_*.status
	@printf '%s\n' $(SIGNOFF_REVISIONS) | xargs -P $(SIGNOFF_JOBS) -n 1 sh -c 'revision=$$0; \
	  case $$revision in compact|compact_rco) outline=compact;; *) outline=base;; esac; \
	  $(MAKE) --no-print-directory signoff-revision REVISION=$$revision OUTLINE=$$outline \
	    > build/logs/signoff_$$revision.log 2>&1; echo $$? > build/logs/signoff_$$revision.status'
	@status=0; for revision in $(SIGNOFF_REVISIONS); do \
	  echo "== $$revision"; \
	  grep -E '^SIGNOFF |^project checks|^(FAIL|corner_power)' build/logs/signoff_$$revision.log; \
	  test "$$(cat build/logs/signoff_$$revision.status)" = 0 || status=1; \
	done; exit $$status

# One revision: its sign-off, project checks and power at each corner, on the
# layout as built
signoff-revision:
	@test -n "$(REVISION_CONFIG)" || { echo "signoff: FAIL: no revision $(REVISION)"; exit 1; }
	@mkdir -p $(REVISION_SIGNOFF)
	@status=0; \
	signoff run $(REVISION_CONFIG) --out $(REVISION_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory project-checks REVISION=$(REVISION) OUTLINE=$(OUTLINE) || status=1; \
	$(MAKE) --no-print-directory corner-power REVISION=$(REVISION) OUTLINE=$(OUTLINE) $(REVISION_SOURCES) || status=1; \
	exit $$status

# The ECO revision's sign-off alone
eco-signoff: $(BUILD)/$(TOP)_eco.gds
	@mkdir -p $(ECO_SIGNOFF_OUT)
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)

# Timing of the routed base at the ECO revision's port budgets, tree and layout as built
eco-what-if:
	$(call timed,eco_what_if,$(LAYOUT) flow/eco_what_if.tcl)

# Worst path of each path class of the plan on one stage, with the flavors on
# it. A routed stage is timed on the SS extraction of its sign-off run.
STAGE ?= 6_place
PATH_CLASSES_SPEF = $(if $(filter 9_route eco_route,$(STAGE)),$(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef))
path-classes:
	@test -f $(BUILD)/$(STAGE).odb || { echo "path classes: no $(BUILD)/$(STAGE).odb"; exit 1; }
	@test -z "$(filter 9_route eco_route,$(STAGE))" -o -n "$(PATH_CLASSES_SPEF)" \
	  || { echo "path classes: no $(SIGNOFF_OUT)/parasitics/SS.spef for the routed stage"; exit 1; }
	$(call timed,path_classes_$(STAGE),PATH_CLASSES_STAGE=$(STAGE) PATH_CLASSES_OUT=$(BUILD)/reports/path_classes_$(STAGE).tsv \
	  PATH_CLASSES_SPEF=$(PATH_CLASSES_SPEF) $(LAYOUT) flow/path_classes.tcl)
	@grep '^path classes:' $(BUILD)/logs/path_classes_$(STAGE).log

# Checks on the placed design in each mode: constraints, macros and supplies
$(eval $(call inputs,checks,$(BUILD)/6_place.odb flow/checks.tcl $(SHIFT_SDC) $(FLOW_COMMON),))
$(BUILD)/checks.ok: $(BUILD)/sums/checks.sum
	$(call timed,checks_func,CHECK_SDC=$(FUNC_SDC) $(LAYOUT) flow/checks.tcl)
	$(call timed,checks_shift,CHECK_SDC=$(SHIFT_SDC) $(LAYOUT) flow/checks.tcl)
	@touch $@
checks: $(BUILD)/checks.ok

# Equivalence of the placed netlist with the RTL
$(eval $(call inputs,equivalence,$(RTL_FILES) $(SYNTH_BUILD)/synth/$(TOP).v $(BUILD)/6_place.v tools/equivalence.py,$(THREADS)))
$(BUILD)/equivalence.ok: $(BUILD)/sums/equivalence.sum
	$(call timed,equivalence,$(EQUIVALENCE) --top $(TOP) --netlist $(BUILD)/6_place.v \
	  --stages $(SYNTH_BUILD)/synth/stages --out $(BUILD)/equivalence --threads $(THREADS) $(RTL_FILES))
	@touch $@
equivalence: $(BUILD)/equivalence.ok

# Sign-off's early checks on the placed layout
early: $(BUILD)/6_place.odb
	$(call timed,early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def --out $(BUILD)/early -j $(THREADS))

# Floorplan and scan targets
check-floorplan: $(BUILD)/6_place.odb
	python3 scripts/check_floorplan.py $(FLOORPLAN_SETTINGS) --lef-dir $(PLATFORM_DIR)/lef \
	  --first $(BUILD)/4_global_place.def --placed $(BUILD)/6_place.def \
	  --synchronizers $(SYNTH_BUILD)/synth/synchronizers.txt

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
	@python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --first $(BUILD_base)/4_global_place.def --placed $(BUILD_base)/6_place.def --revision eco \
	  --synchronizers $(SYNTH_BUILD)/synth/synchronizers.txt > $(BUILD)/logs/check_floorplan_bad_eco.log 2>&1; status=$$?; \
	grep FAIL $(BUILD)/logs/check_floorplan_bad_eco.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: 98 descriptor pins on the north edge' $(BUILD)/logs/check_floorplan_bad_eco.log; then \
	  echo "check_floorplan failed the base's east descriptor pins taken as the ECO revision, as it should"; \
	else tail -n 20 $(BUILD)/logs/check_floorplan_bad_eco.log; echo "check_floorplan did not fail the east descriptor pins as the ECO revision (exit $$status)"; exit 1; fi
	@python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings flow/compact.tcl --outline compact \
	  --lef-dir $(PLATFORM_DIR)/lef --first $(BUILD_base)/4_global_place.def --placed $(BUILD_base)/6_place.def \
	  --synchronizers $(SYNTH_BUILD)/synth/synchronizers.txt > $(BUILD)/logs/check_floorplan_bad_compact.log 2>&1; status=$$?; \
	grep FAIL $(BUILD)/logs/check_floorplan_bad_compact.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: first placement: utilization' $(BUILD)/logs/check_floorplan_bad_compact.log; then \
	  echo "check_floorplan failed the base's placement taken as the compact derivative, as it should"; \
	else tail -n 20 $(BUILD)/logs/check_floorplan_bad_compact.log; echo "check_floorplan did not fail the base's placement as the compact derivative (exit $$status)"; exit 1; fi
	@sed -e '/^ *- spare_0_dffhqnx1_0 /d' $(BUILD_base)/6_place.def > $(BUILD)/logs/spares_bad.def
	@python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings tests/cases/floorplan/tight_spares.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --first $(BUILD_base)/4_global_place.def --placed $(BUILD)/logs/spares_bad.def \
	  --synchronizers $(SYNTH_BUILD)/synth/synchronizers.txt > $(BUILD)/logs/check_floorplan_bad_spares.log 2>&1; status=$$?; \
	grep 'FAIL: spares' $(BUILD)/logs/check_floorplan_bad_spares.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: spares: .* islands (at least 200)' $(BUILD)/logs/check_floorplan_bad_spares.log \
	  && grep -q '^FAIL: spares: every island holds' $(BUILD)/logs/check_floorplan_bad_spares.log \
	  && grep -q '^FAIL: spares: .* logic cells outside the SRAM field within .* of a DFFHQNx1 spare (limit 5.0 um)' $(BUILD)/logs/check_floorplan_bad_spares.log; then \
	  echo "check_floorplan failed the placed base with a spare flip-flop taken out and bounds it cannot meet, as it should"; \
	else tail -n 20 $(BUILD)/logs/check_floorplan_bad_spares.log; echo "check_floorplan did not fail the bad spares (exit $$status)"; exit 1; fi

# Function checks of sign-off: lock, design.json, every bench run on the RTL,
# coverage (run since the RTL freeze) and mutants
function:
	$(call timed,function,signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/ci/function -j $(THREADS))
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# CI runs the patched design's bench on RTL; its coverage and mutants run in
# make signoff, with the rest of the fixed layouts' sign-off. The two function
# runs read only their sources and write only their own folders, so they run
# side by side. The flow starts after both, because sign-off's function run
# also reads the base's netlist and routed DEF whenever they exist.
ci:
	@status=0; \
	$(MAKE) --no-print-directory ci-rco-bench & bench=$$!; \
	$(MAKE) --no-print-directory function || status=1; \
	wait $$bench || status=1; \
	exit $$status
	$(MAKE) --no-print-directory ci-flow

ci-rco-bench:
	$(MAKE) --no-print-directory rco-function RCO_FUNCTION_CHECKS=design,bench

ci-flow:
	@rm -f $(BUILD)/logs/times.txt $(BUILD_compact)/logs/times.txt $(BUILD_fast)/logs/times.txt
	$(MAKE) place
	$(MAKE) checks
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) OUTLINE=compact place
	$(MAKE) OUTLINE=compact early
	$(MAKE) OUTLINE=compact check-floorplan
	$(MAKE) GRADE=fast place
	$(MAKE) GRADE=fast early
	$(MAKE) GRADE=fast check-floorplan
	$(MAKE) GRADE=fast equivalence
	$(MAKE) GRADE=fast slvt-share SLVT_NETLIST=$(BUILD_fast)/6_place.v
	$(MAKE) gds
	$(MAKE) slvt-share clock-insertion scan-shift four-state
	$(MAKE) slvt-share-bad clock-insertion-bad scan-shift-bad four-state-bad
	@cat $(BUILD)/logs/times.txt $(BUILD_compact)/logs/times.txt $(BUILD_fast)/logs/times.txt
	@echo "ci: 26 passed, 0 failed"

clean-flow:
	rm -rf $(BUILD)

# Simulation-based project checks
include mk/checks.mk

# Remote-offload metal fix
include mk/rco.mk

# Placement pictures by unit
include mk/pictures.mk

# Hand-off views timed against sign-off
include mk/handoff_timing.mk
