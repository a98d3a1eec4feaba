# Chiloe-RXP

Chiloe-RXP is the GUE receive demultiplexer and inner checksum engine of one
200G NIC port, in ASAP7 at 1.0 GHz. It passes every frame from the MAC to the
packet buffer unchanged, four cycles later, and for each frame emits one
96-bit descriptor with the queue and policy found by a two-way cuckoo lookup
on the outer UDP port and the GUE virtual network ID, the status of the outer
and inner checksums, and the exception class of a frame that could not be
parsed. A register ring on its own 200 MHz clock writes the table and reads
the counters. The block is one flat level of 50,864 synthesized cells with eight
`fakeram_256x64` SRAMs, on a 142.56 x 213.84 um die.

![Routed layout of Chiloe-RXP: SRAMs in the north-west, data band in the south](doc/layout.png)

## Targets and results

Layout and sign-off figures are from the whole sign-off (`make signoff`,
recorded in [runs/signoff-freeze.rst](runs/signoff-freeze.rst) and
`runs/signoff.csv`) of the frozen RTL, commit 4c9bb77, run again at commit
a0e0627 with the open rows of `signoff/pending` brought up to date. Testbench,
coverage and mutant figures are sign-off's, from the same run.

| target | limit | measured | where |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS +46.1 ps, TNS 0 | whole sign-off |
| hold at FF | 8 ps uncertainty | WNS +13.1 ps, both modes | whole sign-off |
| ring clock and shift mode | 5.0 ns, 10 ns | slack passes in every mode and corner | whole sign-off |
| port budgets | MAC in 400 ps, data and descriptor out 400 ps, ring 2.0 ns | met (sdc and slack pass) | whole sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | whole sign-off |
| static IR drop | 3% per rail, 2 mW per SRAM (estimate) | 0.47% | whole sign-off |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | whole sign-off |
| line rate | 512 Gb/s | 512 Gb/s | testbench `workload` |
| packet rate | 1,000 Mpps | 1,000 Mpps | testbench `minimum` |
| descriptor latency | 16 cycles | 10 cycles (worst frame) | testbench `workload` |
| SLVT share | 28% of cells | 0% | `scripts/slvt_share.py` |
| clock insertion at SS | 350 ps (plan budget 300 ps) | 309.9 ps latest (an SRAM clock pin), 289.1 ps mean; port registers within 15.9 ps | `scripts/clock_insertion.tcl` |
| idle standard-cell power | 15% of full load | 10.1% (3.61 of 35.86 mW, routed, TT) | `scripts/idle_power.py` |
| outline | 1.5:1, 50% at first placement | 142.56 x 213.84 um, 1.50; 50.6% of a 29,720 um2 core at first placement | `scripts/check_floorplan.py` |
| size | about 52,000 cells | 50,864 synthesized at `HDR_BYTES` = 176 | [runs/header-depth.rst](runs/header-depth.rst) |
| coverage | 90% of lines and branches | 100.0% of lines, 100.0% of branches | whole sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 (95.0%) | whole sign-off |

The clock insertion is over the plan's budget of 300 ps by 9.9 ps, at an
SRAM clock pin hung on the register tree after the tree was built, and
within the limit of 350 ps.

## RTL freeze

The RTL is frozen at commit 4c9bb77. Its outline, from 50% utilization at
the first placement, is a die of 142.56 x 213.84 um (30,485 um2) around a
core of 140.40 x 211.68 um (29,720 um2). From here on an RTL change needs a
reason from a report, a review finding or a failing test, and CI runs
coverage as well as the bench and mutants. The last RTL changes before the
freeze came from the ECO what-if run ([runs/eco-what-if.rst](runs/eco-what-if.rst),
review findings E1 and E2).

## ECO revision

The ECO revision moves the descriptor pins to the north edge and raises the
MAC input budget to 500 ps and the data and descriptor budgets to 550 ps.
`make eco` builds it by a script on the routed base (`flow/eco.tcl`), with
the RTL and clock tree frozen, and it touches 367 of the base's 68,101
instances (0.54%, limit 3%). Its sign-off configuration is
`signoff/chiloe_rxp_eco.toml`, with the same limits, the budgets as SDC
variables, a `[frozen]` table against the routed base and goals on the
number of changed cells. [doc/eco_summary.rst](doc/eco_summary.rst) is the
one-page summary for integration, and
[runs/eco-revision.rst](runs/eco-revision.rst) the record of the script's
tries.

Its whole sign-off (commit 0afb5c6) passed 29 checks, setup +32.5 ps at SS
at the ECO budgets and hold +13.2 ps at FF, with `frozen` and the goals
passing. It failed one check, `record`, only because `runs/signoff.csv` had
no row for the ECO revision: the run was made without `--record`. So the
ECO revision is **not yet signed off**, and that row stands in
`signoff/pending`.

## Status

The base revision is **signed off**: the whole sign-off of the frozen RTL,
run by `make signoff` at commit a0e0627, said
`SIGNOFF PASS chiloe_rxp: 28 passed`, in both modes at SS, TT and FF, and
the project's own checks that `make signoff` runs after it all passed. The
paths and power through the SRAMs are estimates, because the SRAM has
typical timing views only and its power is the 2 mW per macro that the
limits state.

Timed at the ECO revision's budgets without any change, the rebuilt base
misses setup by 20.4 ps from `desc_ready` into the descriptor output
register (57.2 ps with the descriptor pins on the north edge). The RTL no
longer limits that path: it passes one gate, a fan-out buffer and a select,
and the rest was 173 ps of hold buffering on the port's trunk, which the
ECO script takes out. `mac_tvalid` now holds +137.3 ps at 500 ps.

Three mutants survive sign-off's mutant check, within its bars, and no
port-level test can see them (the bench may not reach inside the block):

- Mutant 13 inverts a hold bit of the descriptor group's clock enable. It
  changes only `desc_data` while `desc_valid` is low, which the
  specification leaves undefined.
- Mutant 24 inverts the frame sum's busy bit in the csum group's clock
  enable. Since the root gates take the registered beat valid, its two
  cycles of hold-over cover the frame sum's three stages, so the bit is
  redundant in that enable and the mutant only changes when the group's
  clock runs.
- Mutant 93 loads the ring request's data register in every cycle instead
  of on a taken request. The ring side holds that data steady for as long as
  the core can use it, even across a ring reset (swept in 0.3 ns steps).

Closed: the specification, reference model, full RTL and testbench (eleven
runs, all passing), constraints for both modes, the flow from RTL through
placement, clock tree, routing and GDS, the layout picture, the whole
sign-off in both modes, the project's own checks (SLVT share, clock
insertion, idle power, scan shift through all 16 chains, four-state
start-up, floorplan and scan targets), each seen to fail on its bad case
under `tests/cases/`, the RTL freeze, the ECO revision's script and layout,
and `make handoff` for both revisions.

Open: the ECO revision's sign-off with `--record` (one whole run of
`make signoff SIGNOFF_ARGS=--record`, which now records both revisions), and
a hand-off SPEF from sign-off's own extraction (the one that `make handoff`
writes comes from the flow with the platform's rules).

The block is flat, so sign-off's own timing of it is its flat timing and no
separate flat-timing script is needed.


## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, `design.json`, every testbench run
on the RTL, coverage and mutants), then the flow from synthesis to GDS, the
placed-design checks in both modes, the equivalence proof of the placed
netlist against the RTL, sign-off's early checks on the placed DEF, and the
project's own checks (floorplan, SLVT share, clock insertion, scan shift,
four-state start-up), each also on its known-bad case. It takes about
20 minutes here.

`make signoff` rebuilds the block from a clean checkout to GDS, builds the
ECO revision on it, and runs the whole sign-off of both revisions and the
project's own checks. `make handoff` then writes both revisions' hand-off
views (GDS, netlist, LEF, SPEF, Liberty at SS, TT and FF, SDC) into
`build/handoff/`. Both run outside CI.

The project needs the machine's `signoff` command, which is its sign-off, and
the tools listed with their versions in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Only `SIGNOFF PASS` counts as
signed off. Open items stand in `signoff/pending`.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: clocks, pipeline and budgets, memories, floorplan, power grid, clock tree, port budgets, ECO revision |
| [doc/interface.rst](doc/interface.rst) | ports, frame and parse rules, lookup, descriptor, ring and register map, resets, contention |
| [doc/units.rst](doc/units.rst) | units and the streams between them |
| [doc/design_review.rst](doc/design_review.rst) | findings of the plan's reviews, their fixes and the runs that cover them |
| [doc/eco_summary.rst](doc/eco_summary.rst) | the ECO revision on one page, for integration |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model, the SRAM model and the clock-gate cell model |
| `tb/` | the top-level testbench |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | unit smoke tests and the inputs of the project's own checks |
