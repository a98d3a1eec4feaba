# Chiloe-RXP 1.2 GHz speed grade sign-off limits: the specification's targets
# with the core clock at 833 ps and the core's port budgets at 40% of it
kind = "block"
kit = "asap7"

# A ceiling for synthesis, twice the planned 52,000 cells, because synthesis
# settings alone move the count by half.
cells = 104000

[limits]
ir_drop_pct = 3

# SRAM power is an estimate until the memories have their own views.
[power]
macro_mw.fakeram_256x64 = 2.0

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs are bounded by one core period.
[timing]
max_delay_ns = 0.833

# Core clock: 1.2 GHz (833 ps) at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Ring clock: 200 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# MAC input, west edge: 40% of the core period
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.333]

# Packet buffer and descriptor, east edge: 40% of the core period
[[timing.port]]
name = ["pb_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port, and every port in scan shift: 40% of its clock's period,
# the share that the functional budgets above give.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Line rate: a beat every cycle at 833 ps (FIGURE gbps, from the workload run
# with the testbench's core period at 833 ps)
[[goal]]
figure = "bench_gbps"
min = 614

# Packet rate: a one-beat frame and a lookup every cycle at 833 ps (FIGURE mpps)
[[goal]]
figure = "bench_mpps"
min = 1200

# Descriptor within 16 cycles of the last beat, without contention
# (FIGURE desc_latency_cycles, the workload run's worst frame)
[[goal]]
figure = "bench_desc_latency_cycles"
max = 16

# The base outline: 142.56 x 213.84 um, 1.5 times as tall as wide, from 50%
# utilization at the first placement of the 1.0 GHz netlist
[[goal]]
figure = "die_area_um2"
max = 30486

# Power and area recovery, from release 1.4 on. The workload's power at TT
# holds 32.5 mW of SRAMs at 833 ps (16.5 mW from their typical view and 2 mW
# each), so the standard cells' 24.6 mW of release 1.3 must fall by at least
# 5%. Their area of 10,337 um2, spare cells included, must fall by at least 3%.
[[goal]]
figure = "power_mw"
max = 55.8

[[goal]]
figure = "cell_area_um2"
max = 10025
