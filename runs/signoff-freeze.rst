Whole sign-off of the frozen RTL
================================

``make signoff --record`` rebuilt the block from synthesis to GDS on the RTL
of commit 4c9bb77, the one that closed E2 and restructured the descriptor
FIFO for E1, and ran the whole sign-off in both modes (func and shift) at SS,
TT and FF, then the project checks. The flow itself was unchanged, so the
``scan_en`` slew repair that the earlier record describes was in it for the
first time in a whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole sign-off (RTL 0c462c5)
     - this run (RTL 4c9bb77)
   * - die
     - 142.56 x 213.84 um (30,485 um2)
     - the same
   * - cells synthesized, placed (without fill and taps)
     - 50,825, 63,703
     - 50,864, 63,716
   * - standard-cell area, utilisation
     - 10,238 um2, 53.8%
     - 10,190 um2, 53.6%
   * - setup WNS at SS, func
     - +58.9 ps
     - +46.1 ps
   * - hold WNS at FF, func and shift
     - +13.4 ps
     - +13.1 ps
   * - clock latency, skew, port skew, clock slew (sign-off)
     - 246.7, 24.7, 11.4, 29.6 ps
     - 268.0, 24.6, 13.2, 30.1 ps
   * - slew over the limit
     - 54 pins on the ``scan_en`` tree
     - none
   * - global-route overflow, router violations
     - 2 tracks, 0
     - 1 track, 0
   * - wire, vias
     - 525 mm, 642,804
     - 523 mm, 637,879
   * - power on the workload, IR drop
     - 50.3 mW, 0.47%
     - 50.4 mW (29.9 mW of it SRAM estimate), 0.47%
   * - clock insertion at SS (project check)
     - 288.6 ps latest, 266.6 ps mean
     - 309.9 ps latest, 289.1 ps mean
   * - idle standard-cell power (project check)
     - 10.2%
     - 10.1% (3.61 of 35.86 mW)
   * - coverage, lines and branches
     - failed on an intermediate testbench
     - 100.0%, 100.0%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The verdict of the first run on this RTL::

    SIGNOFF FAIL chiloe_rxp (not signed off): 26 passed; failed: rtl, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures were rows of ``signoff/pending`` under which nothing failed
any more::

    fail pending/registers: nothing fails under the pending row chiloe_rxp:rtl:registers: remove the row
    fail pending/slew/func/SS: nothing fails under the pending row chiloe_rxp:electrical:slew/func/SS: remove the row
    fail pending/slew/shift/SS: nothing fails under the pending row chiloe_rxp:electrical:slew/shift/SS: remove the row

The rows went (commit a0e0627) and the same command ran again on the same
RTL and flow. It gave the same layout and figures, and the verdict, in the
order in which the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 65 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 539 s
    PASS  lvs          7 of 7 items passed, 671 s
    PASS  equiv        6 of 6 items passed, 890 s
    PASS  crossings    7 of 7 items passed, 968 s
    PASS  grid         7 of 7 items passed, 969 s
    PASS  macros       7 of 7 items passed, 1254 s
    PASS  bench        15 of 15 items passed, 1262 s
    PASS  parasitics   3 of 3 items passed, 1597 s
    PASS  electrical   13 of 13 items passed, 1597 s
    PASS  slack        42 of 42 items passed, 1600 s
    PASS  corners      11 of 11 items passed, 1600 s
    PASS  coverage     3 of 3 items passed, 1811 s
    PASS  routing      6 of 6 items passed, 2324 s
    PASS  power        4 of 4 items passed, 2487 s
    PASS  rtl          7 of 7 items passed, 2521 s
    PASS  ir           2 of 2 items passed, 2865 s
    PASS  gatesim      22 of 22 items passed, 3724 s
    PASS  exceptions   3 of 3 items passed, 4186 s
    PASS  clocks       16 of 16 items passed, 4187 s
    PASS  constrained  19 of 19 items passed, 4187 s
    PASS  sdc          23 of 23 items passed, 4189 s
    PASS  drc          3 of 3 items passed, 4274 s
    PASS  mutants      2 of 2 items passed, 4514 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chiloe_rxp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran the project checks on the same layout, and each
passed: SLVT share 0%, insertion 309.9 ps, scan shift through all 16 chains,
four-state start-up on the RTL and the netlist, idle power 10.1%. The run
took 77 minutes with four threads.

Changes in the figures
----------------------

Setup lost 12.8 ps against the first run. The worst path is now inside the
parser's sum stage (``u_parser.u_sums.s2_outer[44]`` to
``s3_outer_header_zero``), not at a port, and moves by this much between
placements. The clock latency rose 21 ps, and the ring clock's latest pin
rose 18 ps with it, although its tree and RTL did not change. Sign-off's
extraction was used for both insertion figures. The latest pin of the core
clock is now an SRAM clock pin (``u_lookup.g_sram[2].u_sram.u_macro/clk``),
9.9 ps over the plan's budget of 300 ps and within the limit of 350 ps.

Mutant 24 is a new survivor. It inverts the frame sum's busy bit in the csum
group's clock enable. With the root gates on the registered beat valid, the
two cycles of hold-over after the last beat cover the frame sum's three
stages, so that bit no longer decides when the group's clock runs on a
frame, and only the clock's idle running changes. The bench may not reach
inside the block, so no test of it can see the group clock.

Not checked
-----------

The SRAM has typical timing views only, so every path through it is an
estimate. Its power in sign-off's figure is the typical view's 13.9 mW for
the eight SRAMs plus the 2 mW for each macro that the limits add on top, so the
SRAMs are counted twice in the 50.4 mW (``power/instances.tsv`` of the run). Its
layout is a black box in the GDS. The deck ran on 66 of the die's 330
windows.
