Release 1.3 sign-off
====================

Release 1.3 rests on one ``make signoff SIGNOFF_ARGS=--release`` from an
empty build folder at commit fdea008. It ran the four syntheses (the frozen
RTL and the patched RTL, each at 1.0 ns and at 833 ps), built the base with
its spares, the ECO revision on it, the compact derivative and the 1.2 GHz
grade to GDS, and the metal fix on each of the four, one after the other,
and then ran the eight whole sign-offs three at a time at four threads
each, each followed by its project checks and its power at SS, TT and FF.
Each sign-off compared its figures with ``runs/signoff.csv``, whose rows
come from the record runs of the same layouts (*Base layers of release 1.3:
spare cells* and *Remote-offload metal fix*), and ``signoff/pending`` was
empty. The lock check ran against the locked limits beside the checkout.

Verdicts
--------

::

    SIGNOFF PASS chiloe_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_eco_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_compact_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chiloe_rxp_fast_rco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    project checks, revision base: PASS
    project checks, revision eco: PASS
    project checks, revision compact: PASS
    project checks, revision fast: PASS
    project checks, revision rco: PASS
    project checks, revision eco_rco: PASS
    project checks, revision compact_rco: PASS
    project checks, revision fast_rco: PASS

The whole command took 2 hours 13 minutes 21 seconds, of which the
layout stages took under 6 minutes. It ran beside ``make handoff-timing``
on the record build for its first 90 minutes. The compact derivative,
the ECO revision and the base finished their sign-off, project checks and
power at 37, 40 and 42 minutes after the start of the command, the grade
at 73, the fixed base and ECO revision at 87 and 90, the fixed compact
derivative at 114 and the fixed grade at 133.

``record`` found every recorded figure measured and none missing, each
within 2% of its row, on all eight. The goals held the die areas, the ECO
revision's changed cells to 1,911 (285 counted, 0 on its fix) and the
grade's rates. Each fixed layout's ``frozen`` check found its ports, pins,
outline and base layers unchanged against its parent's routed layout.

The routed DEF files of all eight are the same files, byte for byte, as
those of the record runs, and every sign-off figure came out as recorded,
but for the RTL simulation's run time. The figures are therefore those of
*Base layers of release 1.3: spare cells* and *Remote-offload metal fix*,
and the README's table gives them by layout.

Not checked
-----------

DRC ran on its sampled windows only (66 of 330 on the base outline, 50 of
247 on the compact one), as in the record runs. The hand-off views were made
and timed on the record build, whose layouts are the release's byte for
byte, not on the release build.
