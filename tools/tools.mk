# Tool commands of the flow. The Makefile and the flow scripts name only these.

# Synthesis: gatesyn with the Tcl script beside this file, then a hierarchical
# elaboration from which the synchronizer instances are listed for the scan flow
SYNTH_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SYNTHESIS = gatesyn tools/synth.tcl \
  && gatesyn elab --keep-hier --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -o $(SYNTH_OUT)/hierarchy.sv $(SYNTH_FILES) \
  && tclsh tools/synchronizers.tcl $(SYNTH_OUT)/hierarchy.sv $(SYNTH_TOP) $(SYNTH_OUT)/synchronizers.txt $(SYNTH_SYNCHRONIZERS)

# Layout: laypnr runs each stage script of flow/ and exits
LAYOUT = laypnr -exit

# Equivalence: gatesyn writes the reference and eqcheck proves the netlist against it
EQUIVALENCE = python3 tools/equivalence.py

# Every tool present, with its version
TOOLS_CHECK = gatesyn --version && laypnr -version && eqcheck --version && poppy --version
