# Remote-offload metal fix
# The Makefile sets TOP, BUILD, SYNTH_BUILD, RTL_FILES, THREADS, LAYOUT and the
# stage macros, and includes this file after them.

# Patched sources
# The frozen RTL, model and testbench are copied to the build folder and the
# patches of eco/ applied to the copy. The copy is made again when a source or
# a patch changes.
RCO_PATCHES := $(sort $(wildcard eco/remote_offload_*.patch))
RCO := build/rco
RCO_SOURCES := $(RCO)/src
RCO_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/files.f))
RCO_RTL_FILES := $(addprefix $(RCO_SOURCES)/,$(RTL_FILES))

$(eval $(call inputs,rco_sources,$(RCO_ORIGINALS) $(RCO_PATCHES),,$(RCO)))
$(RCO_SOURCES)/applied: $(RCO)/sums/rco_sources.sum
	@rm -rf $(RCO_SOURCES) && mkdir -p $(RCO_SOURCES)
	@cp -r rtl model tb $(RCO_SOURCES)/
	@set -e; for patch in $(RCO_PATCHES); do echo "patch $$patch"; patch -s -p1 -d $(RCO_SOURCES) < $$patch; done
	@touch $@
$(RCO_SOURCES)/%: $(RCO_SOURCES)/applied ;

.PHONY: rco-sources rco-synth rco-function
rco-sources: $(RCO_SOURCES)/applied

# Synthesis of the patched RTL at the base's period and at the grade's, which
# sign-off's equivalence check takes as the fixed layouts' netlists
RCO_SYNTH_base := $(RCO)
RCO_SYNTH_fast := build/fast_rco
rco-synth: $(RCO_SOURCES)/applied
	$(MAKE) --no-print-directory synth SYNTH_BUILD=$(RCO_SYNTH_base) RTL_FILES="$(RCO_RTL_FILES)"
	$(MAKE) --no-print-directory GRADE=fast synth SYNTH_BUILD=$(RCO_SYNTH_fast) RTL_FILES="$(RCO_RTL_FILES)"

# Function checks of sign-off on the patched design: its bench runs on RTL,
# coverage and mutants
RCO_FUNCTION_CHECKS ?= design,bench,coverage,mutants
rco-function: $(RCO_SOURCES)/applied
	$(call timed,rco_function,signoff run signoff/chiloe_rxp_rco.toml --only $(RCO_FUNCTION_CHECKS) \
	  --out build/ci/function-rco -j $(THREADS))

# The fix on a routed layout: rco_route from the layout's own 9_route, and
# eco_rco_route from the ECO revision's eco_route. Each is a stage with its own
# database, netlist and GDS.
RCO_SCRIPTS := flow/remote_offload.tcl flow/metal_fix.tcl
$(eval $(call inputs,rco_route,$(BUILD)/9_route.odb $(RCO_SCRIPTS) $(FLOW_COMMON),$(ROUTE_THREADS)))
$(eval $(call inputs,eco_rco_route,$(BUILD)/eco_route.odb $(RCO_SCRIPTS) $(FLOW_COMMON),$(ROUTE_THREADS)))

$(BUILD)/rco_route.odb: $(BUILD)/sums/rco_route.sum
	$(call timed,rco_route,FIX_START=9_route FIX_STAGE=rco_route FLOW_THREADS=$(ROUTE_THREADS) $(LAYOUT) flow/remote_offload.tcl)
$(BUILD)/eco_rco_route.odb: $(BUILD)/sums/eco_rco_route.sum
	$(call timed,eco_rco_route,FIX_START=eco_route FIX_STAGE=eco_rco_route FLOW_THREADS=$(ROUTE_THREADS) $(LAYOUT) flow/remote_offload.tcl)
$(BUILD)/rco_route.v $(BUILD)/rco_route.def: $(BUILD)/rco_route.odb ;
$(BUILD)/eco_rco_route.v $(BUILD)/eco_rco_route.def: $(BUILD)/eco_rco_route.odb ;

$(eval $(call inputs,rco_gds,$(BUILD)/rco_route.def flow/stream_gds.py,$(GDS_CELLS)))
$(eval $(call inputs,eco_rco_gds,$(BUILD)/eco_rco_route.def flow/stream_gds.py,$(GDS_CELLS)))
$(BUILD)/$(TOP)_rco.gds: $(BUILD)/sums/rco_gds.sum
	$(call timed,rco_gds,klayout -zz -r flow/stream_gds.py -rd def=$(BUILD)/rco_route.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty=$(SRAM_MASTER))
$(BUILD)/$(TOP)_eco_rco.gds: $(BUILD)/sums/eco_rco_gds.sum
	$(call timed,eco_rco_gds,klayout -zz -r flow/stream_gds.py -rd def=$(BUILD)/eco_rco_route.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty=$(SRAM_MASTER))

.PHONY: rco eco-rco
rco: $(BUILD)/$(TOP)_rco.gds
eco-rco: $(BUILD)/$(TOP)_eco_rco.gds
RCO_BENCH_PACKAGES := $(RCO_SOURCES)/model/rxp_model_pkg.sv $(RCO_SOURCES)/tb/rxp_bench_pkg.sv
