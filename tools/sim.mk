# Simulator commands of the project checks. mk/checks.mk names only these.

SIM_THREADS ?= 4

# Poppy in four states: $(1) is a file list, $(2) the top modules
SIMULATE = poppy sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps -f $(1) $(addprefix --top ,$(2))

# A gate-level netlist runs from X with the kit's cell models, timing off
SIMULATE_NETLIST = $(call SIMULATE,$(1),$(2)) -nospecify

# Net activity below scope $(2) as SAIF $(1), from $(3) ns until the run ends.
# Poppy counts time in ticks of the finest precision, 1 ps here.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $$(python3 -c "print(round($(3) * 1000))")
