# Chiloe-RXP

Chiloe-RXP is the GUE receive demultiplexer and inner checksum engine of one
200G NIC port, in ASAP7 at 1.0 GHz. It passes every frame from the MAC to the
packet buffer unchanged, four cycles later, and for each frame emits one
96-bit descriptor with the queue and policy found by a two-way cuckoo lookup
on the outer UDP port and the GUE virtual network ID, the status of the outer
and inner checksums, and the exception class of a frame that could not be
parsed. A register ring on its own 200 MHz clock writes the table and reads
the counters. The block is one flat level of 50,833 synthesized cells with eight
`fakeram_256x64` SRAMs, on a 142.56 x 213.84 um die.

![Routed layout of Chiloe-RXP: SRAMs in the north-west, data band in the south](doc/layout.png)

## Targets and results

Layout and sign-off figures are from the first whole sign-off
(`make signoff`, recorded in [runs/signoff-first.rst](runs/signoff-first.rst)
and `runs/signoff.csv`), run on the RTL of commit 0c462c5. The RTL has changed
since in one place (`rxp_passthrough`, two registers, see Status). Testbench
figures are sign-off's, from the same run.

| target | limit | measured | where |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS +58.9 ps, TNS 0 | whole sign-off |
| hold at FF | 8 ps uncertainty | WNS +13.4 ps, both modes | whole sign-off |
| ring clock and shift mode | 5.0 ns, 10 ns | slack passes in every mode and corner | whole sign-off |
| port budgets | MAC in 400 ps, data and descriptor out 400 ps, ring 2.0 ns | met (sdc and slack pass) | whole sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 54 pins over the slew limit at SS on the `scan_en` tree (358.6 ps, limit 320 ps) | whole sign-off, open |
| static IR drop | 3% per rail, 2 mW per SRAM (estimate) | 0.47% | whole sign-off |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | whole sign-off |
| line rate | 512 Gb/s | 512 Gb/s | testbench `workload` |
| packet rate | 1,000 Mpps | 1,000 Mpps | testbench `minimum` |
| descriptor latency | 16 cycles | 10 cycles (worst frame) | testbench `workload` |
| SLVT share | 28% of cells | 0% | `scripts/slvt_share.py` |
| clock insertion at SS | 350 ps (budget 300 ps) | 288.6 ps latest, 266.6 ps mean | `scripts/clock_insertion.tcl` |
| idle standard-cell power | 15% of full load | 10.2% (3.62 of 35.59 mW, routed, TT) | `scripts/idle_power.py`, [runs/project-checks.rst](runs/project-checks.rst) |
| outline | 1.5:1, 50% at first placement | 142.56 x 213.84 um, 1.50; 50.6% of a 29,720 um2 core at first placement | `scripts/check_floorplan.py`, commit da358eb |
| size | about 52,000 cells | 50,833 synthesized at `HDR_BYTES` = 176 | [runs/header-depth.rst](runs/header-depth.rst) |
| coverage | 90% of lines and branches | 100.0% of lines, 100.0% of branches | sign-off `--only coverage`, commit 3a7a0cb |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | sign-off `--only mutants`, commit 10faa9b |


## Status

The design is **not signed off**: the last whole sign-off said `SIGNOFF FAIL`.
Its misses, each a row of `signoff/pending`:

- `electrical`: 54 pins of the `scan_en` buffer tree over the slew limit at
  SS. Repair had skipped that tree because the SDC holds `scan_en` by case
  analysis. The flow now repairs it, and sign-off's slack and electrical
  checks passed on the repaired layout (setup +49.7 ps, hold +13.6 ps,
  [runs/scan-enable-slew.rst](runs/scan-enable-slew.rst)), which has not yet
  been through a whole run.
- `rtl`: two registers of `rxp_passthrough` differ from the RTL, because the
  RTL changed after that layout was synthesized (the four-state check found
  `pb_tlast` and `pb_terr` unknown after reset). A rebuild mends it.
- The run's bench and coverage items failed on an intermediate testbench;
  the committed testbench passes all eleven runs on the RTL.
- `eco-revision` (project row): timed at the ECO revision's budgets, the
  routed base misses setup by 95.6 ps from `desc_ready` into the descriptor
  FIFO and by 46.5 ps from `mac_tvalid` into the root clock-gate enables
  ([runs/eco-what-if.rst](runs/eco-what-if.rst)). Both need RTL changes
  before the RTL can be frozen for the ECO, so RTL freeze is **not**
  declared yet and the ECO revision is not built.

Two mutants survive sign-off's mutant check, within its bars. One inverts a
hold bit of the descriptor group's clock enable; it changes only
`desc_data` while `desc_valid` is low, which the specification leaves
undefined, so no port-level test can see it. The other loads the ring
request's data register in every cycle instead of on a taken request; the
ring side holds that data steady for as long as the core can use it, even
across a ring reset (swept in 0.3 ns steps), so it too is invisible at the
ports. Both are listed here as weaknesses of the testbench's reach, not
hidden.

Closed: the specification, reference model, full RTL and testbench (eleven
runs, all passing), constraints for both modes, the flow from RTL through
placement, clock tree, routing and GDS, the layout picture, the project's
own checks (SLVT share, clock insertion, idle power, scan shift through all
16 chains, four-state start-up, floorplan and scan targets), each seen to
fail on its bad case under `tests/cases/`.

Open: the items above, a whole sign-off run on the current RTL, RTL freeze,
the ECO revision and its sign-off, and the hand-off views (LEF, Liberty,
SPEF).

The block is flat, so sign-off's own timing of it is its flat timing and no
separate flat-timing script is needed.


## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, `design.json`, every testbench run
on the RTL, and mutants), then the flow from synthesis through placement,
the placed-design checks in both modes, the equivalence proof of the placed
netlist against the RTL, sign-off's early checks on the placed DEF, and the
floorplan check with its known-bad case.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. It runs outside CI.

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
