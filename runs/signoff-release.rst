Release sign-off of both revisions
==================================

Release 1.0 rests on one ``make signoff SIGNOFF_ARGS=--release`` from an empty
build folder at commit 40487d2. It built the base from synthesis to GDS and the
ECO revision on it (4 minutes), then ran the whole sign-off of each with the
release bars, each followed by its project checks and its power at SS, TT and
FF. Both runs compared their figures with ``runs/signoff.csv``, and
``signoff/pending`` was empty.

Sign-off refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the rows
came from runs of their own before it. The base's row is from the whole run
with ``--record`` at commit a0e0627, on the same RTL and flow. The ECO
revision had none, so ``make eco-signoff SIGNOFF_ARGS=--record`` ran at commit
4bc8a78 on the layout then built (the release build gave the same DEF files,
byte for byte) and said ``SIGNOFF PASS chiloe_rxp_eco: 29 passed``, with
``record`` not applicable while it writes.

Verdicts
--------

::

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base took 77 minutes and the ECO revision 71, at four
threads, and the whole command 2 hours 37 minutes. ``record`` compared 20 figures of the base and 21 of the
ECO revision, each within 2% of its row. The goals held the die area to the
locked 30,486 um2 in both, and the ECO revision's changed cells to 1,911
(407 counted: 146 added, 40 resized, 53 moved, 168 removed).

The project checks passed on both revisions (``runs/project-checks.csv``),
among them the floorplan check with the descriptor pins on the east edge for
the base and on the north edge for the ECO revision::

    check_floorplan: 0 failures
    project checks, revision base: PASS
    check_floorplan: 0 failures
    project checks, revision eco: PASS

The power at SS, TT and FF that ``make signoff`` then measured on each
revision is in ``runs/power-corners.csv``. After the run, the clock-insertion
check ran at FF on the same build for the integration notes (``make
clock-insertion INSERTION_CORNER=FF``): 188.6 ps latest and 170.4 ps mean for
``clk`` on the base, 188.6 and 170.5 ps on the ECO revision.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, a0e0627
     - base, release
     - ECO, 0afb5c6
     - ECO, 4bc8a78 recorded
     - ECO, release
   * - setup WNS at SS, own budgets
     - +46.1 ps
     - +46.1 ps
     - +32.5 ps
     - +32.5 ps
     - +32.5 ps
   * - hold WNS at FF
     - +13.1 ps
     - +13.1 ps
     - +13.2 ps
     - +13.2 ps
     - +13.2 ps
   * - clock latency (mean at SS), skew, port skew
     - 268.0, 24.6, 13.2 ps
     - 268.0, 24.6, 13.2 ps
     - 268.2, 24.5, 13.2 ps
     - 268.2, 24.5, 13.2 ps
     - 268.2, 24.5, 13.2 ps
   * - standard-cell area, wire
     - 10,190 um2, 523 mm
     - 10,190 um2, 523 mm
     - 10,181 um2, 529 mm
     - 10,181 um2, 529 mm
     - 10,181 um2, 529 mm
   * - power on the workload, IR drop
     - 50.4 mW, 0.47%
     - 50.4 mW, 0.47%
     - 50.4 mW, 0.47%
     - 50.4 mW, 0.47%
     - 50.4 mW, 0.47%
   * - frozen: added, resized, moved, removed
     -
     -
     - 146, 40, 53, 168
     - 146, 40, 53, 168
     - 146, 40, 53, 168
   * - clock insertion at SS, latest and mean (project check)
     - 309.9, 289.1 ps
     - 309.9, 289.1 ps
     - not run
     - not run
     - 309.9, 289.4 ps
   * - idle standard-cell power at TT (project check)
     - 10.1%
     - 10.1%
     - not run
     - not run
     - 10.1%

The release run rebuilt the same layouts as before, so its figures equal the
earlier runs'. Sign-off's power adds the limits' 2 mW for each SRAM to the
typical view's 13.9 mW for the eight SRAMs, so its 50.4 mW counts the SRAMs
twice. The integration notes take the project's power figures instead, one
for each corner (``runs/power-corners.csv``).

Left out or estimated
---------------------

Sign-off's own notes in both runs, which its verdict accepts:

- Every path into or out of an SRAM, its power and the IR drop are estimates,
  because ``fakeram_256x64`` has typical views only. The SRAM is an empty
  cell in the GDS.
- The DRC deck ran on 66 of the die's 330 windows, and left about 38,000
  markers in 15 rules that stock blocks break too unjudged.
- One set of RC rules serves the slow and the fast corner, so the three SPEF
  files are the same.
- The proof of the routed netlist against the RTL left 7 of 42,968 compare
  points (SRAM address registers) to 20,000 random cycles, and compared with
  ``scan_en`` at 0, without the scan outputs.
- Activity comes from a run without cell delays, so glitch power is left out.

Nothing failed.
