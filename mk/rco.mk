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
