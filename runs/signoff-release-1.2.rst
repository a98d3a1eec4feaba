Release 1.2 sign-off
====================

Release 1.2 rests on one ``make signoff SIGNOFF_ARGS=--release`` from an
empty build folder at commit 9732c67. It ran both syntheses, built the base
and the ECO revision on it, the compact derivative and the 1.2 GHz grade to
GDS, one after the other (4 minutes 28 seconds), and then ran the four whole
sign-offs three at a time at four threads each, each followed by its project
checks and its power at SS, TT and FF. The grade's sign-off started when the
first of the other three finished. Each sign-off compared its figures with
``runs/signoff.csv``, and ``signoff/pending`` was empty. The rows of the
three released layouts are release 1.1's, and the grade's come from its
whole run with ``--record`` on the layout built at commit 5f2d92e
(*Closure of the 1.2 GHz grade*).

Verdicts
--------

::

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project checks, revision base: PASS
    project checks, revision eco: PASS
    project checks, revision compact: PASS
    project checks, revision fast: PASS

The whole command took 1 hour 13 minutes 52 seconds. The sign-offs took 34 minutes 47 seconds (base), 34 min 19 s (ECO
revision) and 32 min 5 s (compact derivative) side by side, then 34 min 5 s
(grade), which started when the compact derivative's project checks and
power were done. Each layout's project checks and power took under
2 minutes after its sign-off.
``record`` compared 20 figures of the base, 21 of the ECO revision, 20 of
the compact derivative and 20 of the grade, each within 2% of its
row. The goals held the die area to 30,486 um2 for the base outline and the
grade and to 22,000 um2 for the compact one, the ECO revision's changed
cells to 1,911 (407 counted), and the grade's line and packet rates to
614 Gb/s and 1,200 Mpps (614.6 and 1,200.5 measured).

The built DEF files and routed netlists of the three released layouts are
the same files, byte for byte, as release 1.1's (*Release 1.1 layouts after
the speed grade change*), and the grade's as those of its recorded run
(routed DEF f5503509e388, netlist db3d5cf486a1, and its GDS equal but for
the date stamps by ``scripts/gds_records.py``), so every figure came out as
recorded:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
     - compact derivative
     - 1.2 GHz grade
   * - setup WNS at SS, own budgets
     - +46.1 ps
     - +32.5 ps
     - +59.8 ps
     - +38.1 ps
   * - hold WNS at FF
     - +13.1 ps
     - +13.2 ps
     - +13.3 ps
     - +11.4 ps
   * - clock latency (mean at SS), skew, port skew
     - 268.0, 24.6, 13.2 ps
     - 268.2, 24.5, 13.2 ps
     - 240.9, 28.0, 12.0 ps
     - 246.8, 25.1, 9.2 ps
   * - standard-cell area, wire
     - 10,190 um2, 523 mm
     - 10,181 um2, 529 mm
     - 10,040 um2, 490 mm
     - 10,165 um2, 526 mm
   * - die area, utilisation after routing
     - 30,485 um2, 53.6%
     - 30,485 um2, 53.6%
     - 21,947 um2, 74.0%
     - 30,485 um2, 53.5%
   * - power on the workload, IR drop
     - 50.4 mW, 0.47%
     - 50.4 mW, 0.47%
     - 50.0 mW, 0.48%
     - 57.2 mW, 0.60%
   * - DRC windows sampled
     - 66 of 330
     - 66 of 330
     - 50 of 247
     - 66 of 330
   * - clock insertion at SS, latest and mean (project check)
     - 309.9, 289.1 ps
     - 309.9, 289.4 ps
     - 288.6, 260.6 ps
     - 297.1, 267.5 ps
   * - idle standard-cell power at TT (project check)
     - 10.1%
     - 10.1%
     - 10.3%
     - 10.2%

The project checks' figures and the power at each corner came out equal to
the committed ``runs/project-checks.csv`` and ``runs/power-corners.csv``,
and the power check now also writes each layout's standard-cell leakage,
which release 1.1 did not state (base 0.015 mW at TT, 0.179 mW at SS).

Not run or not judged
---------------------

Sign-off's DRC ran on a sample of each die's windows, as in release 1.1.
The grade's four further draws are in *Sign-off DRC on further window
draws*. The shift mode of every layout was timed at 10 ns, and its scan
chains shifted in simulation; no test patterns were generated.
