Sign-off DRC on further window draws
====================================

Sign-off's DRC on ASAP7 runs the deck on a sample of the die's windows of
10 um: 66 of the base outline's 330 and 50 of the compact outline's 247.
Its note says that ``--seed`` draws others. To see more of each layout
than one draw, we ran the DRC check alone on four further draws of each of
the three layouts of the release build of 1.1 (the repeat at commit 38997fa,
*Release 1.1 sign-off*), at four threads, two runs side by side:

::

    signoff run signoff/chiloe_rxp.toml --only drc --seed N -j 4 --out build/drc-seeds/base-N
    signoff run signoff/chiloe_rxp_eco.toml --only drc --seed N -j 4 --out build/drc-seeds/eco-N
    signoff run signoff/chiloe_rxp_compact.toml --only drc --seed N -j 4 --out build/drc-seeds/compact-N

for N = 2 to 5. Such a run is no sign-off (it prints ``SIGNOFF PARTIAL``),
and each one's verdict is the DRC check's own.

Results
-------

Every one of the twelve runs passed, each with ``PASS drc 3 of 3 items
passed``, in 558 to 614 s on the base outline and 424 to 457 s on the compact
one. Like the release run, each left 30,251 to 39,585 markers in 13 to 16
rules that stock blocks break too, which sign-off does not judge.

``scripts/drc_windows.py`` counts the distinct windows that the draws took,
from the window clips that each run leaves. It knows a window by the
bounding boxes of its shapes on every layer, so two windows that differ only
in shapes that it can't see (over an SRAM, say) count as one, and the counts
are lower bounds:

.. list-table::
   :header-rows: 1

   * - layout
     - windows of the die
     - release run
     - new in draws 2, 3, 4, 5
     - distinct in all
   * - base
     - 330
     - 66
     - 48, 36, 15, 10
     - at least 175 (53%)
   * - ECO revision
     - 330
     - 66
     - 48, 36, 15, 10
     - at least 175 (53%)
   * - compact derivative
     - 247
     - 50
     - 40, 24, 20, 6
     - at least 140 (57%)
   * - 1.2 GHz grade
     - 330
     - 66
     - 50, 33, 16, 14
     - at least 179 (54%)

The base and the ECO revision, on the same outline, gave the same counts
for each seed. Each seed brought fewer new windows than independent draws
would (33 expected at the fifth draw of the base, 10 counted), either
because the draws favour some windows or because the count merges windows
it can't tell apart. Either way further seeds add less and less, and about
half of each die has not been through the deck.

The 1.2 GHz grade
-----------------

The grade's release build (*Release 1.2 sign-off*) went through the same
four draws with ``signoff run signoff/chiloe_rxp_fast.toml --only drc
--seed N -j 4``, one after the other beside the release run's last
sign-off. All four passed, in 602 to 637 s each, and left 38,957 to 41,023
markers in 13 to 16 of the rules that are not judged. With the release
run's own draw they took at least 179 of the 330 windows, as the table
shows. The grade's die draws other windows than the base's, since its
cells lie elsewhere.

The fixed layouts of release 1.3
--------------------------------

The spared and fixed layouts of release 1.3 are new in every window: the
spares stand among the cells, and the metal fix rerouted 22 to 25 nets on
each. The four fixed layouts, which integration takes, went through the
same four draws on the release build of 1.3 (commit fdea008, *Release 1.3
sign-off*), two runs side by side at four threads each, from a clone of
that commit:

::

    signoff run signoff/chiloe_rxp_rco.toml --only drc --seed N -j 4 --out build/drc-seeds/rco-N

and likewise for ``chiloe_rxp_eco_rco``, ``chiloe_rxp_compact_rco`` and
``chiloe_rxp_fast_rco``, for N = 2 to 5. All sixteen passed, each with
``PASS drc 3 of 3 items passed`` (0 wires, vias or pins missing from the
GDS, 0 cells differing, the deck's 258 rules run), in 593 to 732 s on the
base outline and 442 to 465 s on the compact one. Each left 30,331 to
41,732 markers in 14 to 16 rules that stock blocks break too, which
sign-off does not judge, as in the release run.

``scripts/drc_windows.py`` counted the distinct windows, with the release
run's own draw, and with ``--points`` the fix's eleven spares of each
layout (its spares report, ``reports/rco_route_spares.txt`` or
``eco_rco_route_spares.txt``) that a drawn window holds. It takes a
window's box from its V1, V2 and V3 cuts, which the clip cuts at the
window's edge; a window with no cut holds no point, so both counts are
lower bounds. On three points off the logic (a die corner, the SRAM field,
the east edge) it gave 0 of 3.

.. list-table::
   :header-rows: 1

   * - layout
     - windows of the die
     - release run
     - new in draws 2, 3, 4, 5
     - distinct in all
     - fix's spares in a drawn window (release run alone)
   * - ``chiloe_rxp_rco``
     - 330
     - 66
     - 48, 35, 14, 10
     - at least 173 (52%)
     - 11 of 11 (7)
   * - ``chiloe_rxp_eco_rco``
     - 330
     - 66
     - 48, 35, 14, 10
     - at least 173 (52%)
     - 11 of 11 (7)
   * - ``chiloe_rxp_compact_rco``
     - 247
     - 50
     - 40, 25, 20, 6
     - at least 141 (57%)
     - 11 of 11 (9)
   * - ``chiloe_rxp_fast_rco``
     - 330
     - 66
     - 50, 32, 16, 13
     - at least 177 (54%)
     - 11 of 11 (5)

So every spare that the fix took, and the ends of the wires that it
rerouted there, has been through the deck on each fixed layout; the rest of
those nets' wires, between the spares and the cells they join, was not
followed window by window. Two of the base outline's drawn windows and one
of the compact outline's had no cut (they lie over SRAMs). The spared base
layers without the fix were not drawn again: they differ from their fixed
layouts only in the fix's wires, and the release run drew them once.

Not done
--------

The deck was not run on the whole die in one piece, nor on every window;
about half of each layout's windows, those of 1.3 included, have not been
through it.
The rules that stock blocks break too were not judged here either.
