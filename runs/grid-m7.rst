Supply grid above M6
====================

The trial sign-off's DRC failed two rules that stock blocks don't break::

    fail rule/M7.W.2: 34 of 'Max. horizontal width of M7 : 640nm' at (68.93, 72.18) in chiloe_rxp ...
    fail rule/V6.S.1-2-3: 9783 of 'Min. spacing between V6 : 45nm' at (83.58, 72.29) in chiloe_rxp ...

The markers of M7.W.2 run across the whole core, 0.26 um tall, on the M6
straps (for example from x = 1.1 to 136.7 um at y = 72.05 um). The grid laid
M8 over the M6 straps and joined the two directly. pdngen makes such a
connection with M7 drawn along the whole overlap and V6 and V7 arrays under
it, which gives horizontal M7 135 um wide on a vertical layer, and V6 cuts
closer than the deck's 45 nm.

The grid now has vertical M7 straps (0.544 um wide, 10.8 um pitch) and joins
M6 to M7 and M7 to M8 only where they cross, with the cut pitches spread to
the deck's spacing (``{0.34 0.08}`` for V6, 0.114 um for V7 and V8). M8 and
M9 are unchanged. The straps take about 5% of M7, which carried 5.5% of the
signal demand at global route.

The kit's deck, run on a 20 x 20 um window of the new grid (streamed from the
power-grid stage), reported no M7.W.2 or V6.S.1-2-3 marker. Its V1.W.1 and
V8.W.1 markers all lie on the window's edges, where the clip cuts vias, and
the rest are rules that stock blocks also break. The whole-die result is in
the sign-off record.
