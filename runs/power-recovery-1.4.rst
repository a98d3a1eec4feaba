Power and area recovery, release 1.4
====================================

Release 1.4 takes back power and area on all four layouts with the RTL, the
patches and the testbench unchanged (*Chiloe-RXP design plan*, section
"Power and area recovery"). We first rebuilt release 1.3's base and grade
from commit d4cc6bd, whose flow is that of fdea008, ran their whole
sign-offs and split them with ``make power-breakdown``. Both rebuilt layouts
gave release 1.3's figures (50.30 and 57.09 mW, 10,340 and 10,337 um2) and
failed only the two new goals. The levers were then judged at global route
on the base, and the ones that gained were taken through trial sign-offs of
timing, power and area (``signoff run ... --only slack,power,goals,...``)
before the release run.

Release 1.3 measured
--------------------

.. list-table:: Power at TT on the workload (mW) and area (um2) by group, sign-off's per-instance power
   :header-rows: 1

   * - group
     - base cells
     - base area
     - base mW
     - grade area
     - grade mW
   * - registers
     - 13,891
     - 5,087
     - 12.07
     - 5,085
     - 14.54
   * - clock tree buffers and wires
     - 691
     - 110
     - 4.36
     - 111
     - 5.25
   * - logic, capture and parser
     - 17,913
     - 2,036
     - 1.16
     - 2,038
     - 1.29
   * - hold buffers
     - 6,816
     - 598
     - 0.75
     - 616
     - 0.98
   * - setup repair buffers
     - 3,675
     - 305
     - 0.70
     - 268
     - 0.82
   * - logic, ingress and pass-through
     - 2,261
     - 148
     - 0.46
     - 141
     - 0.64
   * - port buffers
     - 1,324
     - 98
     - 0.41
     - 97
     - 0.50
   * - logic, checksum units
     - 1,669
     - 237
     - 0.28
     - 238
     - 0.34
   * - logic, lookup, descriptor, ring node and registers
     - 14,840
     - 1,528
     - 0.19
     - 1,543
     - 0.23
   * - clock gates, slew buffers, spares
     - 1,537
     - 189
     - 0.02
     - 194
     - 0.03
   * - SRAMs, with 2 mW each added
     - 8
     - \-
     - 29.91
     - \-
     - 32.48
   * - total
     - 64,692
     - 10,340
     - 50.30
     - 10,337
     - 57.09

The standard cells take 20.39 mW on the base and 24.62 mW on the grade. Of
the registers' 12.07 mW, 10.96 mW is internal power, nearly all of it on
their clock pins. The tree's wires hold 2.7 pF on the base's TT extraction,
2.0 pF of it on leaf nets. The standard cells leak 0.015 mW at TT and
0.176 mW at SS on the base, and 0.044 and 0.348 mW on the grade, where
super-low Vt takes 4.32% of the cells (2,812 of 65,165). The idle window is
10.1% of full load at TT on both (3.59 of 35.64 mW and 4.37 of 43.01 mW in
the idle check's own windows).

.. list-table:: Hold buffers by the endpoint class that they pad, delay at FF on the flow's estimate
   :header-rows: 1

   * - class
     - base buffers
     - base area
     - ends padded
     - delay per end
     - grade buffers
     - grade delay per end
   * - input ports
     - 2,548
     - 227
     - 598
     - 63 ps
     - 3,223
     - 77 ps
   * - scan shift (SI pins)
     - 2,774
     - 232
     - 1,866
     - 25 ps
     - 2,495
     - 24 ps
   * - SRAM pins
     - 1,399
     - 132
     - 592
     - 39 ps
     - 1,265
     - 36 ps
   * - register to register
     - 95
     - 8
     - 68
     - 20 ps
     - 170
     - 21 ps

.. list-table:: Hold slack at FF in the functional mode, sign-off less the flow on its global routes, worst (ps)
   :header-rows: 1

   * - class
     - base, all ends
     - base, ends under 20 ps in the flow
     - grade, all ends
     - grade, ends under 20 ps
   * - input ports
     - -12.9 (609)
     - none
     - -9.6 (609)
     - none
   * - scan shift
     - -9.9 (13,881)
     - -5.1 (681)
     - -17.4 (13,881)
     - -6.9 (603)
   * - SRAM pins
     - -9.5 (592)
     - -3.8 (91)
     - -14.7 (592)
     - -4.7 (145)
   * - register to register
     - -16.3 (13,274)
     - -2.3 (2)
     - -25.6 (13,274)
     - +0.2 (32)

The endpoints that the repair pads to its margin lose at most 7 ps at
sign-off. The large losses are on endpoints that keep 50 ps or more.

Levers and trials
-----------------

Each trial is the base unless named, built from the flow of the row above
with the one change, and timed by a trial sign-off of slack and power (area
from the routed DEF).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cell area
     - hold cells
     - power (mW)
     - setup SS, hold FF (ps)
   * - release 1.3
     -
     - 10,340
     - 6,816 (598 um2)
     - 50.30
     - +50.2, +11.9
   * - E1, global route only
     - hold cells HB1xp67 to HB4xp67 in the hold repair
     - 10,048
     - 4,651 (331 um2)
     -
     -
   * - E2
     - margin 15 to 11 ps, guard 25 to 6 ps, power recovery
     - 9,972
     - 3,828 (261 um2)
     - 49.62
     - +35.9, +11.9
   * - xp
     - sizes xp33 to xp67, margin 8 ps, 30 sinks to a leaf
     - 9,330 (global route)
     - 4,187
     - 48.78
     - +39.7, +2.4
   * - t2
     - port buffers kept out of the hold repair, margin 10 ps, 24 sinks
     - 9,335
     - 4,366 (287 um2)
     - 49.01
     - +36.5, +11.1
   * - t3
     - the base's die held (t2 ran on a smaller die)
     - 9,431
     - 4,890
     - 49.26
     - +39.5, +10.6
   * - d70, d74
     - placement density 0.70, 0.74 (was 0.62)
     - 9,431, 9,325
     -
     - 49.05, 48.88
     - +43.3, +10.2; +50.2, +11.1
   * - m2
     - port buffers before the spares, route repair
     - 9,323
     - 4,150 (290 um2)
     - 48.87
     - +29.9, +5.9
   * - q6
     - the SDC read again on the estimated wires
     - 9,336
     - 4,539 (302 um2)
     - 48.87
     - +35.2, +11.2
   * - grade, f2
     - t2's flow with super-low-Vt recovery at 60 ps
     - 9,403
     - 4,619
     - 55.69
     - +30.5, +11.4
   * - compact, q7 at 0.72 and 0.78
     - q6's flow, the derivative's own density, and 0.78
     - 9,343, 9,423
     - 3,913, 3,733
     - 49.05, 49.52
     - +56.6, +9.5; +70.4, +8.4

Cause and fix of what failed
----------------------------

**Port buffers made into hold cells (xp).** With the hold cells open to the
whole hold repair, it sized port buffers down to ``HB1xp67``. Sign-off then
read the input ports up to 25.7 ps worse than the flow, and in the xp trial
the worst hold was +2.4 ps at ``u_ingress.data_q[97]``::

    mac_tdata[97] (in)                         0.1432
    hold10361/Y (HB1xp67_ASAP7_75t_R)          0.1549
    input6406/Y (HB1xp67_ASAP7_75t_L)   5.01 fF 0.1778
    u_ingress.data_q[97]$_DFF_P_/D             0.1808
    slack (MET)                                0.0024

On one such bit the flow estimated the port buffer's load at 7.1 fF against
3.5 fF extracted, and a weak driver turns that into 11 ps. The hold repair
now keeps the port buffers as they are.

**The port delays' reference (m2).** After the recovery the worst hold was
+5.9 ps at ``u_ingress.data_q[393]``, an input port, where the flow had
+31.5 ps. The flow launched the port from ``u_lookup.g_sram[0].u_sram.address_q[0]``,
which arrives at 159.9 ps (early) at FF on the global routes, while the mean
register arrives at 156.9 ps (midway) and sign-off's reference at 141.4 ps
(early). The SDC's helper picks the register nearest the mean as the SDC is
read, and every stage read it before estimating its wires, so it ranked
arrivals without wires. The stages now read the SDC again on the estimated
wires, and the same endpoint class then lost a median of 6.6 ps against the
flow (q6), with the worst input port at +15.2 ps at sign-off.

**A smaller die (t2).** The floorplan sizes the die from the netlist's area
at 50% utilization, so the smaller cells gave 139.32 x 208.98 um. The
outline is frozen, so the base now holds 142.56 x 213.84 um, and the
compact derivative its die of release 1.1. On the larger die the same flow
took 0.25 mW more (t3), which the denser placement took back.

**Spares out of reach.** On the held die and the denser placement the
floorplan check failed the spares' bound at the south-west corner::

    FAIL: spares: 57685 logic cells outside the SRAM field within 57.6 um of a BUFx2 spare (limit 55.0 um)

The cells there were port buffers of ``mac_tlast`` and the south pins,
which are made after the islands, so their bins held too few cells for an
island. With the port buffers made first, the base had 108 islands and its
farthest cell 32.7 um from a ``BUFx2`` spare.

**Router markers on the compact derivative.** The router left two
``Lef58EolKeepOut`` markers on M2 at a pin of
``u_parser.u_outer.s1_vni[7]`` after its six rounds, and routing the nets
at the markers again three times left them. Moving the flip-flop by one
free site and routing its nets again cleared them; the stage now does that.

**Larger clusters at the leaves.** 30 sinks in 30 um gave 597 leaf buffers,
an insertion of 328 ps and 1,065 more hold cells on the netlist with the
smallest sizes (480 leaf buffers on release 1.3's netlist). 30 sinks in 35
and 40 um gave 500 leaf buffers for 583 and 774 more hold cells, and no
lower power at global route. The tree keeps 24 sinks in 30 um. Clock
buffers in regular Vt took 896 clock cells and an insertion of 365 ps.

**The compact derivative's power.** The derivative came to 49.05 mW against
its goal of 48.9 mW. Its standard cells take 0.2 mW more than the base's,
spread over its setup repair buffers (+0.07 mW), the ingress and
pass-through logic (+0.13 mW) and its registers (+0.07 mW), while its
SRAMs take the same. A denser placement (0.78) raised it to 49.52 mW with
more clock and repair buffers.

Release 1.4 beside 1.3
----------------------

From the whole sign-offs with ``--record`` of the eight layouts built at
commit 2e676cd, their project checks and their power at each corner, which
the release run repeated (*README*, section "Release 1.4"). The fixed
layouts give their parents' figures to within 0.003 mW and 0.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.3
     - base 1.4
     - ECO 1.4
     - compact 1.3
     - compact 1.4
     - grade 1.3
     - grade 1.4
   * - power at TT, sign-off (goal)
     - 50.30
     - 48.87 (49.2)
     - 48.88 (49.2)
     - 49.94
     - 49.05 (48.9)
     - 57.09
     - 55.35 (55.8)
   * - standard cells in it (mW)
     - 20.39
     - 18.97
     - 
     - 
     - 19.17
     - 24.62
     - 22.90
   * - busy and idle at TT (mW), idle share
     - 35.64, 3.59, 10.1%
     - 32.92, 3.53, 10.7%
     - 32.95, 3.53, 10.7%
     - 34.91, 3.61, 10.3%
     - 33.26, 3.60, 10.8%
     - 43.01, 4.37, 10.1%
     - 39.71, 4.32, 10.9%
   * - standard-cell leakage at TT, SS (mW)
     - 0.015, 0.176
     - 0.011, 0.132
     - 0.011, 0.131
     - 0.015, 0.178
     - 0.013, 0.144
     - 0.044, 0.348
     - 0.043, 0.331
   * - cell area (goal), um2
     - 10,341
     - 9,336 (10,030)
     - 9,338 (10,030)
     - 10,131
     - 9,343 (9,825)
     - 10,337
     - 9,396 (10,025)
   * - standard cells placed
     - 64,684
     - 62,417
     - 62,433
     - 
     - 61,783
     - 65,165
     - 63,656
   * - hold buffers (area)
     - 6,816 (598)
     - 4,539 (302)
     - 
     - 
     - 3,913 (261)
     - 7,153 (616)
     - 5,209 (341)
   * - setup repair buffers
     - 3,675
     - 3,640
     - 
     - 
     - 3,850
     - 3,766
     - 3,901
   * - super-low-Vt share
     - 0%
     - 0%
     - 0%
     - 0%
     - 0%
     - 4.32%
     - 6.51% (4,146)
   * - setup WNS at SS, hold WNS at FF (ps), TNS 0
     - +50.2, +11.9
     - +35.2, +11.2
     - +26.7, +11.2
     - +74.4, +8.2
     - +56.6, +9.5
     - +33.0, +11.6
     - +37.8, +8.3
   * - clock insertion at SS, latest (ps)
     - 296.9
     - 305.2
     - 305.2
     - 284.0
     - 297.5
     - 300.3
     - 301.7
   * - wire length (mm)
     - 522.6
     - 471.8
     - 478.3
     - 
     - 468.4
     - 524.9
     - 473.0
   * - static IR drop, worst rail
     - 0.47%
     - 0.47%
     - 0.47%
     - 0.48%
     - 0.48%
     - 0.60%
     - 0.51%

Hold and setup are positive in both modes on all eight, and setup keeps the
2% margin (20 ps, 16.7 ps on the grade) with the ECO revision closest at
+26.7 ps. The repaired global routes left 3 overflowing tracks on the base, 119 on
the compact derivative and 26 on the grade (2 and 4 on release 1.3's base
and grade), all on single gcell edges, and the detailed router cleared
every one: no layout had a marker, so the route repair had nothing to do on
the final layouts. The compact derivative's denser packing is where the
overflow grew. Against 1.3 the insertion grew by
8.3 ps on the base and 1.4 ps on the grade, past the plan's 300 ps budget
and within the 350 ps limit. The grade's super-low-Vt share rose from
4.32% to 6.51% although the recovery took 6,304 cells off super-low Vt,
because synthesis with the smallest sizes put far more of them in (7,573
at global route without the recovery); its leakage at TT still fell
slightly.

Not done or not checked
-----------------------

* The compact derivative and its fix miss the power goal by 0.15 mW
  (``signoff/pending``). The base's levers took the derivative from 49.94 to
  49.05 mW, and a denser placement (0.78) went the wrong way.
* The hold margin of 10 ps holds on every layout at sign-off, but it is not
  sized by class (review finding P2), and the input ports' guard rests on
  the padding's overshoot (P3). The flow's setup margin of 10 ps lies under
  sign-off's 2% margin, which the layouts keep only because the repairs
  overshoot (P4).
* The power of the levers was measured one on top of another on the base,
  not each alone, and the grade and the compact derivative only with the
  full set.
