Hold at the input ports
=======================

The trial sign-off of the first routed layout missed hold at FF on one
endpoint, by 1.2 ps, in both modes::

    FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.001215 ns (at least 0), mac_tkeep[6] to u_ingress.keep_q[6]$_DFF_P_/D; 1 of 25562 endpoints miss

The flow had the same path at +27.7 ps, with hold repaired to a 15 ps margin.
The two disagree on the reference of the port delays. The flow times both
corners in one session, where the mean-arrival helper picks one register
nearest the mean at both corners (a lookup register at 149.7 ps at FF, on
global-route estimates). Sign-off times each corner in its own session on
extracted wires, and at FF its reference register
(``u_parser.u_inner.s2_data[432]``) arrives at 131.2 ps. The ingress
registers hang one clock gate deeper, under ``u_ingress.u_beat_gate``, and at
FF they arrive 22 ps after that reference::

    0.1312 ^ u_parser.u_inner.s2_data[432]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.1533 ^ u_ingress.keep_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0012   slack (VIOLATED)

The layout tool's own extraction, timed one corner to a session, gave
-1.4 ps on the same database, so that is what we now use to judge hold
before sign-off.

Before hold repair, the stages after the clock tree add 25 ps of hold
uncertainty on the clock pins of every register that captures from an input
port (1,391 registers). Only the repair sees it: each stage reads the SDC
afresh.

.. list-table::
   :header-rows: 1

   * - figure, routed layout
     - 15 ps margin everywhere
     - 25 ps more at the input ports
   * - hold WNS at FF, extracted, one corner (ps)
     - -1.4
     - +13.3
   * - setup WNS at SS, extracted, one corner (ps)
     - +57.4 (sign-off)
     - +46.5
   * - hold buffers at the clock tree stage
     - 1,365
     - 4,474
   * - design area after routing (um2)
     - 14,705
     - 14,852

The guard costs about 3,000 hold buffers and 11 ps of setup. The buffers sit
on the input paths, where the port budgets leave room at 400 ps but not at
the ECO revision's (see the ECO what-if record).
