# Chiloe-RXP sign-off: the ECO revision with the remote-offload metal fix
include = "signoff/chiloe_rxp.limits.toml"
design = "design_rco.json"

[files]
synth = "build/rco/synth/chiloe_rxp.v"
def = "build/flow/eco_rco_route.def"
gds = "build/flow/chiloe_rxp_eco_rco.gds"

# The ECO revision's port budgets (ps), read by the functional SDC
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { mac_input_budget = "500", data_output_budget = "550", ready_input_budget = "550" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# The fix rewires spare cells of the routed parent and changes no base layer
[frozen]
start = "build/flow/eco_route.def"
keep = ["ports", "pins", "outline", "base_layers"]
reason = "a metal-only change: the base layers, ports, pins and outline are those of the routed parent"

# The ECO revision's bound on touched cells, counted here against the ECO
# revision itself: a metal-only change touches none
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 1911

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between the core and the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.cross_ack", "u_registers.cross_core_active", "u_ring_node.cross_request"]
reason = "four-phase request, acknowledge and core-active flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "ring reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.slot_write", "u_ring_node.slot_payload"]
to = ["u_registers.request_write", "u_registers.request_address", "u_registers.request_data"]
reason = "request held steady from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cross_read_data", "u_registers.cross_status"]
to = ["u_ring_node.slot_payload", "u_ring_node.response_status"]
reason = "response held steady from before the acknowledge rises until the request falls"

[power]
workload = "test=workload"
to_ns = "idle_start_ns"
