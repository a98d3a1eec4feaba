# Chiloe-RXP

Chiloe-RXP is the GUE receive demultiplexer and inner checksum engine of one
200G NIC port, in ASAP7 at 1.0 GHz. It passes every frame from the MAC to the
packet buffer unchanged, four cycles later, and for each frame emits one
96-bit descriptor with the queue and policy found by a two-way cuckoo lookup
on the outer UDP port and the GUE virtual network ID, the status of the outer
and inner checksums, and the exception class of a frame that could not be
parsed. A register ring on its own 200 MHz clock writes the table and reads
the counters. The block is one flat level of 51,008 synthesized cells (50,864 before release 1.4) with eight
`fakeram_256x64` SRAMs. It is laid out on a 142.56 x 213.84 um die (the base
and its ECO revision) and, as the compact derivative, on 120.96 x 181.44 um.
The 1.2 GHz speed grade puts the same RTL on the base's die at an 833 ps
clock, for one block on a 400G port. Since release 1.3 every layout carries
spare cells in its base layers, and the four layouts that integration takes
add a metal-only fix on them: GUE version 0 frames with R set (remote
checksum offload) leave with the inner L4 checksum not checked.

![Routed layout of Chiloe-RXP: SRAMs in the north-west, data band in the south](doc/layout.png)

## Release 1.4

Release 1.4 takes back the power and area that the four layouts spent
without need, with the RTL, the fix's patches and the testbench unchanged.
Synthesis and repair may now use the kit's smallest sizes (xp33 to xp67),
the hold repair takes the kit's hold cells with a margin of 10 ps and a
guard of 6 ps at the input ports (15 and 25 ps before), both set from the
flow's hold slack against sign-off's endpoint by endpoint, the stages read
the SDC again on their estimated wires so that the port delays count from
the register nearest the mean clock arrival, power recovery follows setup
repair, the grade keeps super-low Vt only on paths with less than 60 ps of
setup slack, and the base's placement is denser (*Chiloe-RXP design plan*,
section "Power and area recovery", reviewed, findings P1 to P7 in
*Chiloe-RXP design review*). The spares, the ECO revision and the metal fix
are built by the same steps on the recovered layouts.

| layout | power at TT, 1.3 to 1.4 (goal) | cell area um2, 1.3 to 1.4 (goal) | setup SS, hold FF | verdict |
|---|---|---|---|---|
| `chiloe_rxp` | 50.30 to 48.87 mW (49.2) | 10,341 to 9,336 (10,030) | +35.2, +11.2 ps | `SIGNOFF PASS`, 29 checks |
| `chiloe_rxp_rco` | 50.30 to 48.87 mW (49.2) | 10,341 to 9,336 (10,030) | +35.2, +11.2 ps | `SIGNOFF PASS`, 30 |
| `chiloe_rxp_eco` | 50.30 to 48.88 mW (49.2) | 10,332 to 9,338 (10,030) | +26.7, +11.2 ps | `SIGNOFF PASS`, 30 |
| `chiloe_rxp_eco_rco` | 50.30 to 48.88 mW (49.2) | 10,332 to 9,338 (10,030) | +26.7, +11.2 ps | `SIGNOFF PASS`, 30 |
| `chiloe_rxp_compact` | 49.94 to 49.05 mW (48.9) | 10,131 to 9,343 (9,825) | +56.6, +9.5 ps | `SIGNOFF FAIL`, goals only (power pending) |
| `chiloe_rxp_compact_rco` | 49.93 to 49.05 mW (48.9) | 10,131 to 9,343 (9,825) | +56.6, +9.5 ps | `SIGNOFF FAIL`, goals only (power pending) |
| `chiloe_rxp_fast` | 57.09 to 55.35 mW (55.8) | 10,337 to 9,396 (10,025) | +37.8, +8.3 ps | `SIGNOFF PASS`, 29 |
| `chiloe_rxp_fast_rco` | 57.09 to 55.35 mW (55.8) | 10,337 to 9,396 (10,025) | +37.8, +8.3 ps | `SIGNOFF PASS`, 30 |

The compact derivative and its fix miss the power goal by 0.15 mW after
three attempts, so their goal stands in `signoff/pending` and the two are
not signed off in this release (see Status). Their area goal and every
other target pass.

![Hold buffers of the base, release 1.3 (6,816) on the left and 1.4 (4,539) on the right](doc/hold_buffers_1.3.png)
![](doc/hold_buffers.png)

Release 1.4 is commit 7957d7b. The commits after it add documents, run
records, pictures and the hand-off timing; none changes the flow, the
constraints or the sign-off configuration. One
`make signoff SIGNOFF_ARGS=--release` from an empty build folder at that
commit built all eight layouts and ran their whole sign-offs three at a
time, in 2 h 6 min, and gave

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL chiloe_rxp_compact (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL chiloe_rxp_compact_rco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every project check passing on all eight and every figure equal to
the record runs'. The compact pair fails on its power goal alone, which
stands in `signoff/pending`; the release bars count a pending item as a
failure. The record runs (whole sign-offs with `--record` of the same
layouts, built at 2e676cd, 2 h 7 min) wrote the rows of `runs/signoff.csv`.
Release 1.3's breakdown, the levers, the trials and the failed tries are in
[runs/power-recovery-1.4.rst](runs/power-recovery-1.4.rst). The layouts of
release 1.3 are superseded and still build at commit fdea008.

## Release 1.3

Release 1.3 designs spare cells into the base layers of all four layouts
and makes the first late fix with them, metal-only, on each. The spares are
101 islands of 15 cells on the base (84 on the compact derivative, 104 on
the grade): inverters, buffers, NAND2, NOR2, AOI22, OAI22, XOR2, AO22 as a
multiplexer and two flip-flops off the clock tree, each island tied low by
its own tie cell, laid over the logic with none in the SRAM field, 1.5 to
1.9% of the cell area (*Chiloe-RXP design plan*, section "Spare cells and
metal-only changes", reviewed, findings M1 to M7 in *Chiloe-RXP design
review*). The fix gives GUE version 0 frames with R set the inner L4
status 0 (*Chiloe-RXP interface*, section "Remote checksum offload"). It is
a patch of the frozen RTL, model and testbench in `eco/`, and on each layout
a scripted stage that rewires 11 spares and routes 22 to 25 nets again,
with no cell added, removed, moved or resized
([doc/rco_summary.rst](doc/rco_summary.rst)).

| layout | what it is | delivered |
|---|---|---|
| `chiloe_rxp_rco` | the base with the metal fix | yes |
| `chiloe_rxp_eco_rco` | the ECO revision with the metal fix | yes |
| `chiloe_rxp_compact_rco` | the compact derivative with the metal fix | yes |
| `chiloe_rxp_fast_rco` | the 1.2 GHz grade with the metal fix | yes |
| `chiloe_rxp`, `chiloe_rxp_eco`, `chiloe_rxp_compact`, `chiloe_rxp_fast` | the same layouts' base layers with spares, before the fix | signed off as the fixes' parents |

Release 1.3 is commit fdea008. The commits after it add documents, run
records and the hand-off timing; none changes the RTL, the patches, the
constraints, the layout scripts or the sign-off configuration. Its figures
come from one
`make signoff SIGNOFF_ARGS=--release` from an empty build folder at that
commit, which built all eight layouts and ran their whole sign-offs three at
a time, and gave

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every project check passing on all eight and `signoff/pending` empty
([runs/signoff-release-1.3.rst](runs/signoff-release-1.3.rst)). The rows of
all eight in `runs/signoff.csv` come from whole sign-offs with `--record` of
the same layouts, built at commits da158ed and 72e7d01. The base layers
beside release 1.2 are in [runs/base-layers-1.3.rst](runs/base-layers-1.3.rst)
and the fix's tries and figures in [runs/metal-fix.rst](runs/metal-fix.rst).
The layouts of release 1.2 are superseded by their spared forms and still
build at commit 9732c67.

![Placement of the fixed base with its spare cells in black and the 11 that the fix took ringed](doc/spares.png)

## Release 1.2

Release 1.2 adds the 1.2 GHz speed grade `chiloe_rxp_fast` beside the three
layouts of release 1.1, which are unchanged. The grade is the frozen RTL
synthesized afresh at 833 ps with regular, low and super-low Vt, on the
base's die and pin edges, with every target of the specification at the
faster clock: port budgets of 333 ps, crossings bounded at 833 ps, 614 Gb/s
and 1,200 Mpps (*Chiloe-RXP design plan*, section 1.2 GHz speed grade). A
400G port with 65-byte frames needs 588 Mpps, or 1,176 M beats/s.

Release 1.2 is commit 9732c67. The commits after it add documents, run
records, the grade's picture and the leakage rows of the three released
layouts; none changes the RTL, the constraints, the layout scripts or the
sign-off configuration. Its figures come from one
`make signoff SIGNOFF_ARGS=--release` from an empty build folder at that
commit, which built all four layouts and ran their whole sign-offs three at
a time, and gave

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every project check passing on all four and `signoff/pending` empty
([runs/signoff-release-1.2.rst](runs/signoff-release-1.2.rst)). The grade's
rows in `runs/signoff.csv` come from its whole sign-off with `--record` of
the layout built at commit 5f2d92e, and the other rows are those of release
1.1. The shared files changed for the grade (the constraints take the
periods and budgets as variables, the settings and the floorplan take the
grade's), and the three released layouts rebuild from them byte for byte as
in release 1.1 ([runs/rebuild-1.1.rst](runs/rebuild-1.1.rst)), as the
release run confirms.

The grade closed at 833 ps in its first layout, with the base's settings and
super-low Vt on 8.95% of its cells; what its runs decided is in
[runs/fast-closure.rst](runs/fast-closure.rst), and the grade beside the base
in [runs/fast-vs-base.rst](runs/fast-vs-base.rst). The plan's section for it
was reviewed before the release (findings G1 to G4 in *Chiloe-RXP design
review*).

![Placement of the 1.2 GHz grade with its super-low-Vt cells in black](doc/fast_slvt.png)

## Release 1.1

Release 1.1 adds the compact derivative `chiloe_rxp_compact` beside the two
revisions of release 1.0, which are unchanged. The derivative is the frozen
RTL on a die 28% smaller, 120.96 x 181.44 um (21,947 um2) at 70.3%
utilization at the first placement, with the base's pin edges, port budgets
and targets (*Chiloe-RXP design plan*, section Compact derivative).

Release 1.1 is commit 232d6bf. The commits between it and the grade's work
add documents and run records, the hand-off timing at TT and a count of the
DRC windows drawn. Its figures come from one
`make signoff SIGNOFF_ARGS=--release` from an empty build folder at that
commit, which built all three layouts from one synthesis and ran their whole
sign-offs side by side, and gave

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every project check passing on all three and `signoff/pending` empty.
The base's and the ECO revision's rows in `runs/signoff.csv` are those of
release 1.0, and the derivative's come from its whole sign-off with
`--record` on the same layout, built at commit 763d18f
([runs/signoff-compact.rst](runs/signoff-compact.rst)).
A first release run, at commit 55507a8, stopped the base at DRC and LVS
because `make signoff` did not stream the base's GDS; the run above is the
second, after that was mended. A repeat from an empty build folder at
commit 38997fa, which adds documents only, gave the same three verdicts and
every figure to its last digit, and the hand-off views were made and timed
on its build. All three runs are recorded in
[runs/signoff-release-1.1.rst](runs/signoff-release-1.1.rst),
and the derivative beside the base in [runs/compact-vs-base.rst](runs/compact-vs-base.rst).

The layout scripts changed for the derivative, and the base and the ECO
revision rebuild from them byte for byte as in release 1.0
([runs/rebuild-1.0.rst](runs/rebuild-1.0.rst)). The hand-off Liberty views
now state the clock latency so that no port reads better than sign-off at
SS, TT or FF in any of the three layouts ([runs/handoff-timing.rst](runs/handoff-timing.rst)).

## Release 1.0

Release 1.0 handed both layout revisions to chip integration: the base, and
the ECO revision with the descriptor pins on the north edge and the larger port
budgets of the top's next floorplan. Release 1.0 is commit 1e19248. Its
figures come from one `make signoff SIGNOFF_ARGS=--release` from an empty
build folder at commit 40487d2, which rebuilt both revisions from synthesis to
GDS and gave

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every project check passing on both revisions and `signoff/pending`
empty ([runs/signoff-release.rst](runs/signoff-release.rst)). The base's row
in `runs/signoff.csv` comes from commit a0e0627 and the ECO revision's from
commit 4bc8a78, each a whole sign-off with `--record` of the same layout.

The integration notes are [doc/integration.rst](doc/integration.rst), the ECO
revision on one page is [doc/eco_summary.rst](doc/eco_summary.rst), and
`make handoff` writes every layout's views (GDS, netlist, abstract LEF,
sign-off's SPEF, Liberty at SS, TT and FF, SDC of both modes).

Estimates, not measurements: every path into or out of an SRAM and the SRAM
power, because `fakeram_256x64` has a typical view only, and the SRAM is an
empty cell in the GDS because the kit has no layout for it. Sign-off's power
figure adds the limits' 2 mW for each SRAM to the typical view's own figure,
so its 50.4 mW counts the SRAMs twice. The integration notes give one figure
for each corner.

## Targets and results

From the whole sign-offs with `--record` of release 1.4's eight layouts,
built at commit 2e676cd, which the release run at commit 7957d7b repeated
(release 1.3's figures are in [runs/power-recovery-1.4.rst](runs/power-recovery-1.4.rst)
beside them). Each fixed layout is held to its parent's limits, mode
variables and outline: the ECO revision's port budgets, the compact
derivative's outline and the grade's clock and budgets. "=" means the same
figure as the column to its left, the fixed layout's parent.

| target | limit | base | base + fix | ECO | ECO + fix | compact | compact + fix | grade | grade + fix | where |
|---|---|---|---|---|---|---|---|---|---|---|
| power at TT on the workload | 49.2 mW; compact 48.9; grade 55.8 (goals from 1.4) | 48.87 mW | 48.86 | 48.88 | = | **49.05, missed** | **49.05, missed** | 55.35 | = | sign-off goal |
| standard-cell area | 10,030 um2; compact 9,825; grade 10,025 (goals from 1.4) | 9,336 um2 | = | 9,338 | = | 9,343 | = | 9,396 | = | sign-off goal |
| core clock, setup at SS 0.63 V 100 C | 1.0 ns (grade 833 ps), 30 ps uncertainty, 5% OCV; 2% of the period kept | WNS +35.2 ps, TNS 0 | = | +26.7 ps, 0 | = | +56.6 ps, 0 | = | +37.8 ps, 0 | = | sign-off |
| hold at FF | 8 ps uncertainty | WNS +11.2 ps, both modes | = | +11.2 ps | = | +9.5 ps | = | +8.3 ps | = | sign-off |
| the fix's cone, setup SS and hold FF | | | +575.9, +33.0 ps | | +576.0, +33.0 ps | | +596.6, +29.8 ps | | +504.8, +17.9 ps | fix stage report |
| ring clock and shift mode | 5.0 ns, 10 ns | pass in every mode and corner | = | = | = | = | = | ring at 4.165 ns | = | sign-off |
| port budgets (MAC in, data and descriptor out, ring) | 400, 400, 2,000 ps; ECO 500, 550, 2,000; grade 333, 333, 2,000 | met | = | met | = | met | = | met | = | sign-off |
| line rate, packet rate | 512 Gb/s, 1,000 Mpps (grade 614 Gb/s, 1,200 Mpps) | 512 Gb/s, 1,000 Mpps | = | = | = | = | = | 614.6 Gb/s, 1,200.5 Mpps | = | testbench |
| descriptor latency | 16 cycles | 10 cycles | = | = | = | = | = | 10 | = | testbench |
| inner L4 status of R frames | 0 with the fix | checked (2 if not valid) | 0 | checked | 0 | checked | 0 | checked | 0 | testbench |
| descriptor pins | east; ECO north | east, M4 and M6 | = | north, M5, x = 100.48 to 140.46 um | = | east | = | east | = | floorplan check |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | = | = | = | = | = | = | = | sign-off |
| static IR drop | 3% per rail, 2 mW per SRAM (estimate) | 0.47% | = | 0.47% | = | 0.48% | = | 0.51% | = | sign-off |
| DRC, LVS, routing | no marker | pass, 0 router violations | = | = | = | = | = | = | = | sign-off |
| die area | 30,486 um2; compact 22,000 um2 | 142.56 x 213.84 um | = | = | = | 120.96 x 181.44 um | = | the base's | = | sign-off goal |
| utilization, first placement and routed | 50%; compact 68% (70% before 1.4) | 48.5%, 50.7% | = | 48.5%, 50.8% | = | 67.6%, 70.7% | = | 48.5%, 50.9% | = | floorplan check, sign-off |
| spare cells | 1 to 2% of the cells (plan) | 97 islands, 1,455 cells | 11 used | = | 11 used | 85 islands, 1,275 cells | 11 used | 97 islands, 1,455 cells | 11 used | floorplan check, fix report |
| spares within reach | 55 um outside the SRAM field, 85 um in it (plan) | 39.0, 81.1 um | = | = | = | 25.3, 80.1 um | = | 39.4, 80.9 um | = | floorplan check |
| metal-only change | no cell added, removed, moved or resized | | 0 cells, 24 nets | | 0 cells, 24 nets | | 0 cells, 25 nets | | 0 cells, 22 nets | sign-off `frozen` |
| ECO change | 3% of the base's cells and SRAMs | | | 72 added, 2 resized, 6 moved, 56 removed: 136 | 0 | | | | | sign-off `frozen`, goal |
| SLVT share | 28% of cells | 0% | = | 0% | = | 0% | = | 6.51% (4,146 of 63,656) | = | project check |
| clock insertion at SS | 350 ps (plan budget 300 ps) | 305.2 ps latest, 275.9 ps mean | = | 305.2, 276.0 ps | = | 297.5, 274.9 ps | = | 301.7, 268.0 ps | = | project check |
| idle standard-cell power at TT | 15% of full load | 10.7% (3.53 of 32.92 mW) | = | 10.7% | = | 10.8% (3.60 of 33.26 mW) | = | 10.9% (4.32 of 39.71 mW) | = | project check |
| standard-cell leakage at TT | | 0.0114 mW | = | 0.0113 mW | = | 0.0127 mW | = | 0.0431 mW | = | power at each corner |
| scan shift | every chain | 16 chains, 13,881 flip-flops | = | = | = | = | = | = | = | project check |
| four-state start-up | no unknown at the ports | pass | = | = | = | = | = | = | = | project check |
| size | about 52,000 cells | 51,008 synthesized | 51,096 (patched RTL) | 51,008 | 51,096 | 51,008 | 51,096 | 51,271 at 833 ps | 51,255 | sign-off |
| coverage | 90% of lines and branches | 100.0%, 100.0% | = | = | = | = | = | = | = | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | = | = | = | = | = | = | = | sign-off |

The project checks' figures are in `runs/project-checks.csv` and the power at
SS, TT and FF, with the standard cells' leakage apart, in
`runs/power-corners.csv`, a row set for each layout. The latest clock pin, an
SRAM's, is over the plan's budget of 300 ps on the base, the ECO revision and
the grade, and within the limit; the compact derivative's is inside.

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
base's 63,724 cells and SRAMs. On the spared base of release 1.3 the same
script touches 285 cells (89 added, 35 resized, 43 moved, 118 removed) and
leaves every spare where it stands. Its sign-off configuration is
`signoff/chiloe_rxp_eco.toml`, with the same limits and the budgets as SDC
variables. [runs/eco-revision.rst](runs/eco-revision.rst) records the
script's tries.

## Compact derivative

The compact derivative puts the frozen RTL on a die 1.5 times as tall as wide
at 70% utilization at the first placement, against a locked die-area goal of
22,000 um2, for a NIC that wants the two blocks smaller. `make OUTLINE=compact`
builds it with the same scripts as the base, from the same synthesis, in
`build/compact`. Its settings (`flow/compact.tcl`) take the widest width step
within the goal, stand the SRAM rows 1.2 um apart, and place at a density of
0.72. Its sign-off configuration is `signoff/chiloe_rxp_compact.toml`, with
the base's limits and the smaller die. The plan's section for it was reviewed
before the layout (findings C1 to C4 in *Chiloe-RXP design review*), and
[runs/compact-floorplan.rst](runs/compact-floorplan.rst) records the floorplans
judged at global route. It keeps the base's pin edges, so it serves the top's
present floorplan; a compact form of the ECO revision is not built.

## 1.2 GHz grade

The grade `chiloe_rxp_fast` serves a NIC that puts one block on a 400G port.
`make GRADE=fast` builds it with the same scripts as the base, from a
synthesis of its own at 833 ps with super-low Vt added, in `build/fast`.
Its settings (`flow/fast.tcl`) take the base's die as it stands and add the
super-low-Vt filler. Its sign-off configuration is
`signoff/chiloe_rxp_fast.toml`, whose functional mode sets the core period,
the port budgets and the ring period ahead of the base's constraints, and
the flow reads the same values from it. The testbench runs at the grade's
period and the ring clock at five core periods (4.165 ns), so the grade's
functional mode times the ring clock at 4.165 ns, tighter than its 5.0 ns
limit, as its design file (`design_fast.json`) states beside the targets.
It keeps the base's pin edges, so it serves the top's present floorplan.

## Spare cells and the metal fix

The placement stage lays the spare islands (`flow/spares.tcl`), places them
with the logic and fixes them, so the tree's repairs, the ECO revision's
script and any later fix leave them where they stand. The floorplan check
holds their count of each kind, their fixed placement, their ties and the
distance bounds on the placed design, and fails a placement with a spare
taken out. The fix is `eco/remote_offload_rtl.patch` (and the model and
testbench patches beside it), which make applies to a copy of the frozen
sources in `build/rco/src`, and the stage `flow/remote_offload.tcl`:
`make rco` on each layout's routed database (`rco_route`), `make eco-rco` on
the ECO revision's (`eco_rco_route`), each with its own database and GDS.
The stage finds the parser registers and the nearest unused spares by query,
joins each spare flip-flop to the parse group's nearest clock leaf, routes
the touched nets again incrementally, stops if any cell of the base layers
changed or a new path has negative slack, and reports the spares used and
left. Each fixed layout has its own sign-off configuration
(`signoff/chiloe_rxp_rco.toml` and the three beside it) with its parent's
locked limits and mode variables, a `[frozen]` table that keeps ports, pins,
outline and base layers against the parent's routed layout, and the patched
RTL and its synthesis as the reference of its equivalence checks. The
patched testbench adds the `remote_offload` run, with directed R frames and
core resets with R frames in flight, and mixes R frames into the workload
and random runs.

## Status

Release 1.4 closed the power and area recovery on six of the eight
layouts: the base, the ECO revision, the 1.2 GHz grade and their fixes meet
the new power and area goals with every earlier target, in whole sign-offs
with `--record` and in the release run. The breakdown of release 1.3 was
measured, the plan's section was reviewed (P1 to P7), and the run record,
the hold-buffer pictures and the integration notes cover the recovery. The
hand-off views were written again, but their timing against sign-off fails
on a few ring outputs (see below). The compact derivative and its fix meet the area goal and
every other target but miss the power goal by 0.15 mW (49.05 against
48.9 mW) after three attempts, so that goal stands in `signoff/pending` and
the two are not signed off in release 1.4.

Closed: the specification, reference model, full RTL and testbench (eleven
runs, all passing), constraints for both modes, the flow from RTL through
placement, clock tree, routing and GDS for both outlines and both grades,
the RTL freeze, the ECO revision, the compact derivative at 70% and the
1.2 GHz grade at 833 ps, spare cells in the base layers of all four and the
remote-offload metal fix on each, every plan section reviewed, the whole
sign-off of all eight layouts (`SIGNOFF PASS` for each in the release run
of 1.3, with the record compared and nothing pending), the patched design's
bench (twelve runs), coverage and mutants, the project's own checks on all
eight (floorplan and spares, SLVT share, clock insertion, idle power, scan
shift through all 16 chains, four-state start-up), each seen to fail on its
bad case, the power at SS, TT and FF with the leakage apart, the hand-off
views of the four fixed layouts with sign-off's SPEF and their timing
against sign-off ([runs/handoff-timing.rst](runs/handoff-timing.rst)), the
integration notes, the fix's one-page summary and the placement pictures.

Open or estimated:

- The compact derivative and its fix are not signed off in release 1.4:
  their power at TT is 49.05 mW against the goal of 48.9 mW. The base's
  levers took them from 49.94 mW, a denser placement (0.78) went to
  49.52 mW, and their standard cells take 0.15 mW over the goal's share, in
  setup repair buffers and in the ingress and pass-through logic
  ([runs/power-recovery-1.4.rst](runs/power-recovery-1.4.rst)). Release
  1.3's compact layouts, signed off at fdea008, stay the ones to use until
  a lever closes the gap.
- The hold margin of 10 ps and the input ports' guard of 6 ps hold at
  sign-off on every layout (worst +8.3 ps on the grade), but the margin is
  not set by endpoint class and the ports' guard rests on the padding's
  overshoot; the flow's setup margin of 10 ps lies under sign-off's 2%, which
  every layout keeps only because the repairs overshoot (review findings P2
  to P4). A later layout change must read the breakdown's correlation rows
  again.
- The grade's super-low-Vt share rose from 4.32% to 6.51% with the smallest
  sizes in synthesis, although its recovery moved 6,304 cells to low Vt;
  its leakage at TT fell slightly (0.044 to 0.043 mW).
- The SRAM's timing and power are estimates (typical view only), and so are
  the total power and the IR drop at every corner.
- Sign-off's DRC deck runs on a sample of the die's windows (66 of 330 on
  the base outline, 50 of 247 on the compact one) and leaves 14 to 16 rules
  that stock blocks break too unjudged, as its notes say. The four fixed
  layouts of 1.3 went through four further draws each on the release build
  (commit fdea008), all sixteen passing, which with the release run's draw
  took at least 141 to 177 windows of each (52 to 57%) and every spare that
  the fix took ([runs/drc-draws.rst](runs/drc-draws.rst)); the spared base
  layers without the fix had the release run's draw only. The recovered
  layouts of 1.4, with the smallest cell sizes and the kit's hold cells, had
  the record runs' and the release run's draw only, so most of each die's
  windows have not been through the deck with those cells.
- Clock insertion is over the plan's 300 ps budget at an SRAM clock pin on
  the base and the ECO revision (305.2 ps, 296.9 in release 1.3) and the
  grade (301.7 ps), within the 350 ps limit. The compact derivative's
  (297.5 ps) is within the budget.
- The spares cover the logic outside the SRAM field to 55 um, but the
  lookup cells in the field's channels only to 85 um, because no
  island stands in the field. A fix there pays the longer wire.
- The fix's three flip-flops are spares without scan, so they are in no
  chain and their faults are left to functional patterns. The spare cells'
  own faults are untestable by design.
- The patched design's bench dropped no run but has one more than the
  frozen one's, within sign-off's twelve. The new `remote_offload` run holds
  both the directed R cases and the resets with R frames in flight, because
  a thirteenth run is over sign-off's bound. Its coverage and mutants run in
  `make signoff`, not in CI.
- Sign-off's proof of the routed netlist against the RTL left 4 to 6 of about
  42,970 compare points, SRAM address registers, to 20,000 random cycles, on
  every layout (in the record runs).
- The compact derivative keeps the descriptor pins on the east edge, so it
  fits the top's present floorplan only. A compact form of the ECO revision
  (descriptor pins on the north edge over the east strip) is not built
  (review finding C3).
- The 1.2 GHz grade's ring clock is signed off at 4.165 ns, five core
  periods, because the locked testbench runs it so and sign-off's power
  check takes no workload clock faster than the constraints'. That covers
  the 5.0 ns of the specification with 835 ps to spare, but the grade's
  views and constraints state 4.165 ns, not 5.0 ns.
- The grade's SRAM paths rest on the same typical-only view. At 833 ps the
  SRAM read path keeps +104.1 ps at SS on sign-off's extraction, against
  +133.6 ps on the base, so a real slow-corner view of the SRAM matters more
  to the grade.
- The requirements state one outline, 50% starting utilization, which the
  base, the ECO revision and the 1.2 GHz grade keep. The derivative's 70%
  and its 22,000 um2 come from its own locked limits (review finding C1).
  The requirements also state 1.0 GHz. The grade's 833 ps, its 333 ps port
  budgets and its rate goals come from its own locked limits, which set the
  specification's targets at the faster clock, and were not taken as a
  misstatement of the requirements.
- `make handoff-timing` fails on release 1.4's views: on the fixed base and
  ECO revision one `ring_out_data` bit reads 0.30 ps better in the view than
  sign-off in setup at SS, and on the fixed grade up to 8 such ports read
  up to 5.16 ps better in setup at SS and 3.45 ps in hold. The fixed compact
  derivative's views pass. The cause, on the ring clock's outputs, was not
  traced and the views were not made again with a wider margin, so those
  views are not validated for the ring outputs
  ([runs/handoff-timing.rst](runs/handoff-timing.rst)).
- In release 1.3 the hand-off Liberty views stayed pessimistic at every port by restating
  the clock tree tables from the derated arrivals and widening them by a
  fixed 2 ps, a figure taken from the runs, not a bound: the closest port
  reads 1.08 ps under sign-off (1.46 ps on the 1.2 GHz grade, whose faster
  cells the margin still covers). The views model the functional mode only,
  and their minimum period and pulse width checks and the LEF's geometry
  were not compared with sign-off
  ([runs/handoff-timing.rst](runs/handoff-timing.rst)).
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
four-state start-up), each also on its known-bad case. CI also places the
compact derivative and runs sign-off's early checks and the floorplan check
on it, and places the 1.2 GHz grade from its own synthesis, runs its early
checks and floorplan check, proves its placed netlist equal to the RTL and
counts its SLVT share. Every placement holds its spares, which the floorplan
check holds to their counts and bounds. CI also applies the fix's patches
and runs the patched design's bench on the RTL (sign-off's design and bench
checks); the patched design's coverage and mutants run in `make signoff`
only, to keep CI near 20 minutes. Since release 1.4 the function checks and
the patched design's bench run side by side, because each reads only its
own sources, and the flow starts after both, because the function checks
also read the base's netlist and routed DEF whenever they exist. That
took a clean-clone run from 20 min 13 s to 18 min 2 s on a machine busy
with other runs, every check kept. From a clean clone with an empty home
folder, `.ci/run` passed (`ci: 26 passed, 0 failed`) in 17 min 15 s at
commit 7957d7b, beside the release run of 1.4 and the hand-off timing. In
release 1.3 it passed in 23 minutes at commit 4764b57. It builds in a folder of its
own under `/var/cache/chiloe-ci`, removes it when it ends, and stops at once
if less than 6 GB is free there (a run leaves about 2.6 GB).

Every layout and its hand-off views rebuild from a clean checkout with two
commands, outside CI. The times are those of the release run of 1.4 and of
the hand-off on the record build, at four threads for each sign-off:

| command | what it does | time |
|---|---|---|
| `make signoff SIGNOFF_ARGS=--release` | the four syntheses (frozen and patched RTL, at 1.0 ns and 833 ps), the base, the ECO revision on it, the compact derivative and the 1.2 GHz grade with their spares to GDS, the metal fix on each of the four, then for each of the eight layouts, three at a time, its whole sign-off, its project checks and its power at SS, TT and FF | 2 h 6 min (2 h 13 min in 1.3) |
| `make handoff` | the four fixed layouts' views into `build/handoff/`, after `make signoff` on the same build | 72 s |
| `make handoff-timing` | those views timed against sign-off at SS, TT and FF | 80 min beside the release run of 1.4 (28 min alone in release 1.2) |
| `make unit-pictures`, `make flavor-picture`, `make spares-picture`, `make hold-picture` | the placement pictures by unit, the grade's super-low-Vt cells, the fixed base's spares and the base's hold buffers, in `doc/` | under a minute each |
| `make power-breakdown REVISION=base` (or `compact`, `fast`) | power, area and hold buffers by group from sign-off's files, and the flow's hold slack against sign-off's by endpoint class, after `make signoff` on the same build | about a minute |

`make rco-sources` applies the fix's patches to a copy of the sources,
`make rco-synth` synthesizes the patched RTL at both periods, and `make rco`
(with `OUTLINE=compact` or `GRADE=fast`) and `make eco-rco` make the fixed
layouts. `make eco` builds the base's layouts alone, `make OUTLINE=compact` the
derivative's and `make GRADE=fast` the grade's. `make GRADE=fast
path-classes STAGE=8_global_route` reports the worst path of each path
class of the plan on a stage, with the flavors on it.
`make signoff-revision REVISION=fast SIGNOFF_ARGS=--record` signs off one
layout and writes its rows into `runs/signoff.csv` after a
change that moves the figures.

The project needs the machine's `signoff` command, which is its sign-off, and
the tools listed with their versions in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Only `SIGNOFF PASS` counts as
signed off. Open items stand in `signoff/pending`.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: clocks, pipeline and budgets, memories, floorplan, power grid, clock tree, port budgets, ECO revision, compact derivative, 1.2 GHz grade, spare cells and metal-only changes, power and area recovery |
| [doc/interface.rst](doc/interface.rst) | ports, frame and parse rules, lookup, descriptor, ring and register map, resets, contention |
| [doc/units.rst](doc/units.rst) | units and the streams between them |
| [doc/design_review.rst](doc/design_review.rst) | findings of the plan's reviews, their fixes and the runs that cover them |
| [doc/eco_summary.rst](doc/eco_summary.rst) | the ECO revision on one page, for integration |
| [doc/rco_summary.rst](doc/rco_summary.rst) | the remote-offload metal fix on one page, for integration |
| [doc/integration.rst](doc/integration.rst) | integration notes: ring, clocks, resets, port timing, power, scan, spares and the metal fix, hand-off views |
| [runs/](runs/) | the table of runs and a record of each run that decided something; [runs/power-recovery-1.4.rst](runs/power-recovery-1.4.rst) is release 1.4's breakdown, levers and trials |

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
| `eco/` | the remote-offload fix as patches of the frozen RTL, model and testbench |
