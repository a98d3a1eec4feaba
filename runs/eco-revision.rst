ECO revision script
===================

``make eco`` runs ``flow/eco.tcl`` on the routed base (``9_route.odb`` of
RTL 4c9bb77). It moves the 98 descriptor pins to the north edge, spread over
the 40 um next to the north-east corner on M5, reads the SDC at the ECO
revision's budgets (MAC in 500 ps, ``pb_*`` and ``desc_*`` 550 ps), repairs
timing, places only the new cells, routes again only the nets of touched
cells, and fills. Clock tree, SRAMs and every other pin stay as they are.
Each try below ran the whole script from the same base with eight threads;
slacks are the flow's own, at SS and FF on the global-route estimate.

Before repair, with the pins moved, the worst path is ``desc_ready`` into
the descriptor output register at -69.7 ps (107 endpoints miss, TNS
-5,095 ps). As the ECO what-if record shows, most of that is hold buffering
on the port's trunk that the base put there for its input-port hold guard.

.. list-table::
   :header-rows: 1

   * - try
     - setup repair allowed to
     - added, resized or moved, removed
     - share of 68,101 instances
     - setup WNS after routing (ps)
     - hold WNS (ps)
   * - 1
     - size, swap threshold voltage, buffer, unbuffer; hold repair pads every end
     - 520, 1,868, 102
     - 3.66%
     - +26.0
     - +14.7
   * - 2
     - change a few cells at a time, no threshold swaps
     - 0, 27, 0
     - 0.04%
     - -38.0
     - +15.1
   * - 3
     - size, buffer, unbuffer, no threshold swaps; hold repair only where missed
     - 84, 661, 124
     - 1.28%
     - +21.4
     - +14.5
   * - 4 (chosen)
     - buffer and unbuffer only; hold repair only where missed
     - 146, 53, 168
     - 0.54%
     - +13.7
     - +14.9

The counts in this table are the script's own: distinct instances added,
changed in master or place, and removed, against all 68,101 instances of the
base including its 4,377 tap cells. Sign-off's ``frozen`` check counts
standard cells only and gives a resized cell as moved too. For try 4 it
found 146 added, 40 resized, 53 moved and 168 removed (sum 407, 0.64% of the
base's 63,724 cells and SRAMs), and our own comparison of the two DEF files
agrees: every resized cell was also placed again. The sign-off goal now
bounds that sum at 3% of 63,724, which is 1,911.

Try 1 broke the 3% limit. Its sizing step resized 967 cells, 560 of them to
another threshold voltage, for 52 ps, and hold repair then put 447 buffers
and 575 resizes on ends that already met their margin, for one end that
missed. Try 2 stopped 38 ps short, since sizing a few cells can't take the
hold buffers out. In try 3 the sizing step resized 551 cells and gained
13 ps, and the buffering step that followed closed the rest.

Try 4 lets setup repair only take out and put in buffers. It removed 173
buffers and inserted 150 (18 of the removed were hold buffers, and the rest
repair buffers of the base), and hold repair then added one. The
``desc_ready`` path now passes one hold buffer instead of seven::

   550.0  856.3 ^ input external delay
    25.6  881.9 ^ desc_ready (in)
    63.9  945.8 ^ hold14596/Y (BUFx4_ASAP7_75t_R)
    21.9  967.7 ^ input4961/Y (BUFx3_ASAP7_75t_L)
    ...
    56.5 1163.2 ^ _086699_/Y (AO32x1_ASAP7_75t_R)
   +24.0   slack (MET), u_descriptor.u_fifo.desc_data[20]

The worst path after routing is inside the parser's sum stage
(``s2_outer[2]`` to ``s3_outer_prefix[7]``, +13.7 ps), whose buffers the
repair also reworked. The router finished with no violation and no antenna
fault. The worst port paths are ``pb_tdata[149]`` at +22.9 ps and
``desc_ready`` at +24.0 ps.

Sign-off
--------

``make eco-signoff`` ran the whole sign-off of ``signoff/chiloe_rxp_eco.toml``
on this layout at commit 0afb5c6 (82 minutes, four threads). Setup at SS came
out at +32.5 ps at the ECO budgets and hold at FF at +13.2 ps; ``frozen``
found 146 cells added, 40 resized, 53 moved, 168 removed and 650 nets
rerouted, within the goals, with ports, logic, clock tree and outline as in
the base. The verdict, in the order in which the checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 98 s
    PASS  design       14 of 14 items passed, 151 s
    PASS  placement    4 of 4 items passed, 264 s
    PASS  frozen       4 of 4 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  crossings    7 of 7 items passed, 1043 s
    PASS  grid         7 of 7 items passed, 1093 s
    PASS  equiv        6 of 6 items passed, 1292 s
    PASS  macros       7 of 7 items passed, 1536 s
    PASS  parasitics   3 of 3 items passed, 1772 s
    PASS  electrical   13 of 13 items passed, 1772 s
    PASS  slack        42 of 42 items passed, 1777 s
    PASS  corners      11 of 11 items passed, 1777 s
    PASS  coverage     3 of 3 items passed, 2186 s
    PASS  rtl          7 of 7 items passed, 2538 s
    PASS  power        4 of 4 items passed, 2771 s
    PASS  routing      6 of 6 items passed, 2885 s
    PASS  bench        15 of 15 items passed, 3331 s
    PASS  ir           2 of 2 items passed, 3337 s
    PASS  exceptions   3 of 3 items passed, 4313 s
    PASS  gatesim      22 of 22 items passed, 4314 s
    PASS  clocks       16 of 16 items passed, 4315 s
    PASS  constrained  19 of 19 items passed, 4315 s
    PASS  sdc          23 of 23 items passed, 4317 s
    PASS  drc          3 of 3 items passed, 4736 s
    PASS  mutants      2 of 2 items passed, 4919 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL chiloe_rxp_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The one failure is the record check, which found no row of the ECO
revision in ``runs/signoff.csv`` because the run was made without
``--record``. It stands in ``signoff/pending``; ``make signoff`` passes its
arguments to both revisions now, so the next run with ``--record`` writes
the row.
