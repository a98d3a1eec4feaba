Chiloe-RXP remote-offload metal fix summary
===========================================

A GUE version 0 frame with R set comes from a sender that uses remote
checksum offload, and its inner TCP or UDP checksum field holds no valid
checksum. The layouts up to release 1.3's base layers verify it anyway, so
such a frame leaves with inner L4 status 2 (bad) and the host drops it. The
metal fix gives it inner L4 status 0 (not checked) in ``desc_data[46:45]``,
whatever the field holds. Every other descriptor field, every frame with R
clear and every GUE version 1 frame are as before (*Chiloe-RXP interface*,
section "Remote checksum offload"). The RTL stays frozen at 4c9bb77; the
change is the patch ``eco/remote_offload_rtl.patch``, which the fixed
layouts are proved equal to.

.. list-table:: Layouts
   :header-rows: 1

   * - fixed layout (delivered)
     - built on
     - clock and budgets
   * - ``chiloe_rxp_rco``
     - ``chiloe_rxp``, release 1.3 base layers
     - 1.0 ns, the base's
   * - ``chiloe_rxp_eco_rco``
     - ``chiloe_rxp_eco``
     - 1.0 ns, the ECO revision's
   * - ``chiloe_rxp_compact_rco``
     - ``chiloe_rxp_compact``
     - 1.0 ns, the base's, on the compact outline
   * - ``chiloe_rxp_fast_rco``
     - ``chiloe_rxp_fast``
     - 833 ps, the grade's

What changed
------------

Only metal. The fix rewires 11 spare cells that stand in the base layers of
each layout: a NAND2 and a NOR2 decode "version 0 and R" from the parser's
stage-1 registers, three flip-flops carry the flag to stage 4 on leaves of
the parse group's clock, two inverters keep it true between them, and a
NAND2 and an inverter on each of the two inner L4 mode bits of the parse
result clear them. No cell was added, removed, moved or resized, and fill,
taps, the power grid, pins and outline are unchanged: sign-off's ``frozen``
check found 0 changes to ports, pins, outline and base layers on all four.
Only signal routing on M2 to M7 and its vias changed, on 22 to 25 nets of
each layout: the 11 new nets, the three stage-1 outputs that gained a load,
the two mode bits' old D nets, the three clock leaves that gained a sink,
and the tie nets of the islands whose spares were taken.

.. list-table:: Spares, used and left
   :header-rows: 1

   * - kind
     - used
     - left, base and ECO revision
     - left, compact
     - left, grade
   * - ``DFFHQNx1``
     - 3
     - 199
     - 165
     - 205
   * - ``INVx2``
     - 4
     - 198
     - 164
     - 204
   * - ``NAND2x1``
     - 3
     - 199
     - 165
     - 205
   * - ``NOR2x1``
     - 1
     - 201
     - 167
     - 207
   * - ``BUFx2``
     - 0
     - 202
     - 168
     - 208
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1``
     - 0
     - 101 each
     - 84 each
     - 104 each

Timing before and after
-----------------------

Sign-off at SS (setup) and FF (hold), both modes, from the record runs of
the parents and of the fixed layouts. The cone is every path that ends at the
two mode bits or at the three new flip-flops.

.. list-table:: Slack in ps, parent / fixed layout
   :header-rows: 1

   * - layout
     - block setup
     - block hold
     - cone setup
     - cone hold
   * - ``chiloe_rxp_rco``
     - +50.2 / +50.2
     - +11.9 / +11.9
     - +748.3 / +677.4
     - +34.7 / +32.8
   * - ``chiloe_rxp_eco_rco``
     - +41.0 / +41.0
     - +11.9 / +11.9
     - +748.3 / +675.2
     - +34.7 / +31.6
   * - ``chiloe_rxp_compact_rco``
     - +74.4 / +74.4
     - +8.2 / +8.2
     - +763.5 / +672.4
     - +30.6 / +25.6
   * - ``chiloe_rxp_fast_rco``
     - +33.0 / +33.0
     - +11.6 / +11.6
     - +584.2 / +500.4
     - +34.0 / +23.9

The block's worst paths do not pass through the fix, so they are unchanged.
Clock insertion, skew, IR drop, idle power and leakage are those of the
parent within 0.1 ps and 0.01 mW, since the fix adds three flip-flops to
three leaves and no cell. The four fixed layouts gave ``SIGNOFF PASS`` with
their parents' limits, mode variables and outlines, and every project check
passed on them (run record *Remote-offload metal fix*).

What integration must take again
--------------------------------

Against its own parent of release 1.3, each fixed layout needs a new GDS,
netlist, SPEF and Liberty views at SS, TT and FF. Its LEF and SDC are the
parent's. Against release 1.2, every view is new, because the base layers
now hold the spares. ``make handoff`` writes the four fixed layouts' views,
which are the ones to integrate.

Release 1.4
-----------

Release 1.4 recovers power and area in the base layers of all four layouts
(*Chiloe-RXP design plan*, section "Power and area recovery"), and the same
fix stage runs on each recovered layout unchanged. It takes the same 11
spares by kind and routes 22 to 25 nets again.

.. list-table:: The fix on the recovered layouts (fix stage's report, after routing)
   :header-rows: 1

   * - layout
     - nets routed again
     - setup at SS through the fix's nets
     - hold at FF through them
   * - ``chiloe_rxp_rco``
     - 24
     - +575.9 ps
     - +33.0 ps
   * - ``chiloe_rxp_eco_rco``
     - 24
     - +576.0 ps
     - +33.0 ps
   * - ``chiloe_rxp_compact_rco``
     - 25
     - +596.6 ps
     - +29.8 ps
   * - ``chiloe_rxp_fast_rco``
     - 22
     - +504.8 ps
     - +17.9 ps
