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

## Release 1.0

Release 1.0 hands both layout revisions to chip integration: the base, and the
ECO revision with the descriptor pins on the north edge and the larger port
budgets of the top's next floorplan. The release is the commit that carries
this section, tagged `release-1.0`. Its figures come from one
`make signoff SIGNOFF_ARGS=--release` from an empty build folder at commit
40487d2, which rebuilt both revisions from synthesis to GDS and gave

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every project check passing on both revisions and `signoff/pending`
empty. A release run compares its figures with `runs/signoff.csv` and can't
write it, so the rows there come from the recorded runs before it: the base's
from commit a0e0627 and the ECO revision's from commit 4bc8a78, each a whole
sign-off with `--record` of the same layout. The run, its verdict lines and the
figures beside the earlier runs are in
[runs/signoff-release.rst](runs/signoff-release.rst). No file that sign-off
reads has changed since 40487d2. Only documents, run records, the hand-off
recipe and scripts, the picture script and a corner option of the
clock-insertion check (whose default, SS, is unchanged) have, and the hand-off
views and the fast-corner insertion figures were made on the release build.

The integration notes are [doc/integration.rst](doc/integration.rst), the ECO
revision on one page is [doc/eco_summary.rst](doc/eco_summary.rst), and
`make handoff` writes both revisions' views (GDS, netlist, abstract LEF,
sign-off's SPEF, Liberty at SS, TT and FF, SDC of both modes).

Estimates, not measurements: every path into or out of an SRAM and the SRAM
power, because `fakeram_256x64` has a typical view only, and the SRAM is an
empty cell in the GDS because the kit has no layout for it. Sign-off's power
figure adds the limits' 2 mW for each SRAM to the typical view's own figure,
so its 50.4 mW counts the SRAMs twice. The integration notes give one figure
for each corner.

## Targets and results

From the release run at commit 40487d2, unless the last column
says otherwise. The ECO revision is held to the same limits at its own port
budgets.

| target | limit | base | ECO revision | where |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS +46.1 ps, TNS 0 | WNS +32.5 ps, TNS 0 | sign-off |
| hold at FF | 8 ps uncertainty | WNS +13.1 ps, both modes | WNS +13.2 ps, both modes | sign-off |
| ring clock and shift mode | 5.0 ns, 10 ns | slack passes in every mode and corner | the same | sign-off |
| port budgets (MAC in, data and descriptor out, ring) | base 400, 400, 2,000 ps; ECO 500, 550, 2,000 ps | met | met | sign-off |
| descriptor pins | east (base), north (ECO) | east edge, M4 and M6 | north edge, M5, x = 100.48 to 140.46 um | `scripts/check_floorplan.py` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | sign-off |
| static IR drop | 3% per rail, 2 mW per SRAM (estimate) | 0.47% | 0.47% | sign-off |
| DRC, LVS, routing | no marker | pass, 0 router violations | pass, 0 router violations | sign-off |
| outline | 30,486 um2 (locked goal) | 142.56 x 213.84 um, 30,485 um2 | the same | sign-off |
| ECO change | 3% of the base's 63,724 cells and SRAMs (1,911) | | 146 added, 40 resized, 53 moved, 168 removed: 407 (0.64%) | sign-off `frozen`, goal |
| line rate, packet rate | 512 Gb/s, 1,000 Mpps | 512 Gb/s, 1,000 Mpps | the same RTL | testbench |
| descriptor latency | 16 cycles | 10 cycles (worst frame) | the same RTL | testbench |
| SLVT share | 28% of cells | 0% | 0% | project check |
| clock insertion at SS | 350 ps (plan budget 300 ps) | 309.9 ps latest (an SRAM clock pin), 289.1 ps mean; port registers within 15.9 ps | 309.9 ps latest, 289.4 ps mean; port registers within 15.7 ps | project check |
| idle standard-cell power at TT | 15% of full load | 10.1% (3.61 of 35.86 mW) | 10.1% (3.61 of 35.86 mW) | project check |
| scan shift | every chain | 16 chains, 13,881 flip-flops | the same | project check |
| four-state start-up | no unknown at the ports | pass, RTL and routed netlist | pass | project check |
| floorplan and scan targets | the plan's | pass | pass, descriptor pins north | project check |
| size | about 52,000 cells | 50,864 synthesized at `HDR_BYTES` = 176 | the same | [runs/header-depth.rst](runs/header-depth.rst) |
| coverage | 90% of lines and branches | 100.0%, 100.0% | the same | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | the same | sign-off |

The project checks' figures are in `runs/project-checks.csv` and the power at
SS, TT and FF in `runs/power-corners.csv`, a row set for each revision. The
clock insertion is over the plan's budget of 300 ps at an SRAM clock pin hung
on the register tree after the tree was built, and within the limit.

## RTL freeze

The RTL is frozen at commit 4c9bb77. Its outline, from 50% utilization at
the first placement, is a die of 142.56 x 213.84 um (30,485 um2) around a
core of 140.40 x 211.68 um (29,720 um2), and the locked limits now hold the
die area to it. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and CI runs coverage as well as the bench
and mutants. The last RTL changes before the freeze came from the ECO what-if
run ([runs/eco-what-if.rst](runs/eco-what-if.rst), review findings E1 and E2).

## ECO revision

The ECO revision moves the descriptor pins to the north edge and raises the
MAC input budget to 500 ps and the data and descriptor budgets to 550 ps.
`make eco` builds it by a script on the routed base (`flow/eco.tcl`), with
the RTL and clock tree frozen. Sign-off's `frozen` check finds ports, logic,
clock tree and outline unchanged and counts 146 cells added, 40 resized (each
also moved), 53 moved and 168 removed, 407 in all, against a goal of 3% of the
base's 63,724 cells and SRAMs. Its sign-off configuration is
`signoff/chiloe_rxp_eco.toml`, with the same limits and the budgets as SDC
variables. [runs/eco-revision.rst](runs/eco-revision.rst) records the
script's tries.

## Status

Closed: the specification, reference model, full RTL and testbench (eleven
runs, all passing), constraints for both modes, the flow from RTL through
placement, clock tree, routing and GDS, the RTL freeze, the ECO revision, the
whole sign-off of both revisions (`SIGNOFF PASS` for both in the release run,
with the record compared and nothing pending), the project's own checks on
both revisions (floorplan, SLVT share, clock insertion, idle power, scan shift
through all 16 chains, four-state start-up), each seen to fail on its bad case
under `tests/cases/`, the hand-off views with sign-off's SPEF, their timing
against sign-off ([runs/handoff-timing.rst](runs/handoff-timing.rst)), the
integration notes and the placement pictures.

Open or estimated:

- The SRAM's timing and power are estimates (typical view only), and so are
  the total power and the IR drop at every corner.
- Sign-off's DRC deck ran on a sample of the die's windows (66 of 330) and
  left 15 rules that stock blocks break too unjudged, as its notes say.
- Clock insertion is 9.9 ps over the plan's 300 ps budget at an SRAM clock
  pin, within the 350 ps limit.
- The Liberty views state the clock latency from the earliest and latest
  clock pins without derates, so at the ports they read setup up to 13.7 ps
  worse than sign-off, hold at FF 2.4 ps worse, and the ring inputs' hold at
  SS 5.8 ps better ([runs/handoff-timing.rst](runs/handoff-timing.rst)). The
  hand-off netlist with its SPEF gives sign-off's figures exactly.
- Sign-off's proof of the routed netlist against the RTL left 7 of 42,968
  compare points (SRAM address registers) to 20,000 random cycles.
- Three mutants survive sign-off's mutant check, within its bars, and no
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
    of on a taken request. The ring side holds that data steady for as long
    as the core can use it, even across a ring reset (swept in 0.3 ns steps).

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
25 minutes here.

Both revisions and their hand-off views rebuild from a clean checkout with
two commands, outside CI. The times are those of the release run here, at
four threads:

| command | what it does | time |
|---|---|---|
| `make signoff SIGNOFF_ARGS=--release` | synthesis to GDS of the base (about 4 minutes), the ECO revision on it (1 minute), the whole sign-off of each, their project checks and their power at SS, TT and FF | 2 h 37 min |
| `make handoff` | both revisions' views into `build/handoff/`, after `make signoff` on the same build | about 1 minute |
| `make handoff-timing` | the hand-off views timed against sign-off at SS and FF | about 20 minutes |
| `make unit-pictures` | the placement pictures by unit in `doc/` | under a minute |

`make eco` builds the layouts alone, and `make signoff SIGNOFF_ARGS=--record`
writes new rows into `runs/signoff.csv` after a change that moves the
figures.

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
| [doc/integration.rst](doc/integration.rst) | integration notes: ring, clocks, resets, port timing, power, scan, hand-off views |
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
