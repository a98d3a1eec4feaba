Release 1.1 sign-off
====================

Release 1.1 rests on one ``make signoff SIGNOFF_ARGS=--release`` from an
empty build folder at commit 232d6bf. It synthesized the RTL once, built the
base and the ECO revision on it and the compact derivative to GDS, one after
the other (6 minutes), and then ran the three whole sign-offs side by side
at four threads each, each followed by its project checks and its power at
SS, TT and FF. Each sign-off compared its figures with ``runs/signoff.csv``,
and ``signoff/pending`` was empty. The rows of the base and the ECO revision
are release 1.0's, and the compact derivative's come from its whole run with
``--record`` (``runs/signoff-compact.rst``).

Verdicts
--------

::

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project checks, revision base: PASS
    project checks, revision eco: PASS
    project checks, revision compact: PASS

The whole command took 1 hour 25 minutes, of which the sign-offs took
76 minutes (base), 74 (ECO revision) and 68 (compact derivative), side by
side. ``record`` compared 20 figures of the base, 21 of the ECO revision and
20 of the compact derivative, each within 2% of its row. The goals held the
die area to 30,486 um2 for the base outline and 22,000 um2 for the compact
one, and the ECO revision's changed cells to 1,911 (407 counted).

The built DEF files and routed netlists of all three layouts are the same
files, byte for byte, as those that the recorded runs read (and, for the base
and the ECO revision, as a rebuild of release 1.0, ``runs/rebuild-1.0.rst``),
so every figure came out as recorded:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
     - compact derivative
   * - setup WNS at SS, own budgets
     - +46.1 ps
     - +32.5 ps
     - +59.8 ps
   * - hold WNS at FF
     - +13.1 ps
     - +13.2 ps
     - +13.3 ps
   * - clock latency (mean at SS), skew, port skew
     - 268.0, 24.6, 13.2 ps
     - 268.2, 24.5, 13.2 ps
     - 240.9, 28.0, 12.0 ps
   * - standard-cell area, wire
     - 10,190 um2, 523 mm
     - 10,181 um2, 529 mm
     - 10,040 um2, 490 mm
   * - die area, utilisation after routing
     - 30,485 um2, 53.6%
     - 30,485 um2, 53.6%
     - 21,947 um2, 74.0%
   * - power on the workload, IR drop
     - 50.4 mW, 0.47%
     - 50.4 mW, 0.47%
     - 50.0 mW, 0.48%
   * - DRC windows sampled
     - 66 of 330
     - 66 of 330
     - 50 of 247
   * - clock insertion at SS, latest and mean (project check)
     - 309.9, 289.1 ps
     - 309.9, 289.4 ps
     - 288.6, 260.6 ps
   * - idle standard-cell power at TT (project check)
     - 10.1%
     - 10.1%
     - 10.3%

The project checks' figures and the power at each corner came out equal to
the committed ``runs/project-checks.csv`` and ``runs/power-corners.csv``.

A first release run
-------------------

The first try, at commit 55507a8, built the ECO GDS but not the base's,
because ``make signoff`` called ``make eco`` for the base outline, which
streams only the ECO revision. The base's sign-off then stopped at DRC and
LVS::

    ERROR drc          0 of 1 items passed, 279 s
    SIGNOFF FAIL chiloe_rxp (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

Its 27 other checks passed, with ``record`` 20 of 20, and its project checks
and power passed beside the other two sign-offs. We stopped that run before
the ECO revision and the compact derivative finished, made ``make signoff``
build the base's GDS as well (commit 232d6bf), and started again from an
empty build folder.

A repeat at the last commit
---------------------------

The same command ran again from an empty build folder at commit 38997fa,
whose changes since 232d6bf are documents and run records only, with nothing
else running on the machine. It gave the same verdicts::

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project checks, revision base: PASS
    project checks, revision eco: PASS
    project checks, revision compact: PASS

and every figure of the table above to its last digit (setup +46.1, +32.5
and +59.8 ps, hold +13.1, +13.2 and +13.3 ps; ``record`` 20 of 20, 21 of 21
and 20 of 20), with the project checks' and the power corners' rows equal
to the committed CSV files. The routed DEF files of the base and the ECO
revision hash as in ``runs/rebuild-1.0.rst`` (f8c5be4b93b1 and
ca390809e569); the compact derivative's hashes to e055b529a8f7, which no
earlier record lists. The whole command took 42 minutes 33 seconds: synthesis and the
three layouts in 3 minutes 17 seconds, then the sign-offs in 39 (base),
39 (ECO revision) and 34 minutes (compact derivative) side by side, against
76, 74 and 68 minutes in the run at 232d6bf. The largest single process
held 10.0 GB. The hand-off views and their timing
(``runs/handoff-timing.rst``) were made on this build.

Memory
------

The three sign-offs side by side peaked at 39.3 GB of the machine's 47 GB,
sampled every 20 s, against about 15 GB for one whole sign-off.
