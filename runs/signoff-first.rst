First whole sign-off of the routed block
========================================

``make signoff`` rebuilt the block from synthesis to GDS on the RTL of the
working tree at commit 0c462c5, and ran the whole sign-off on it, both modes
(func and shift) at SS, TT and FF, then the project checks. The layout is
the one in ``doc/layout.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 142.56 x 213.84 um (30,485 um2)
   * - cells (placed, without fill and taps)
     - 63,703, of which 50,757 logic
   * - standard-cell area, utilisation
     - 10,238 um2, 53.8%
   * - setup WNS at SS, func
     - +58.9 ps (TNS 0)
   * - hold WNS at FF, func and shift
     - +13.4 ps
   * - clock latency, skew, port skew, clock slew (sign-off)
     - 246.7 ps, 24.7 ps, 11.4 ps, 29.6 ps
   * - global-route overflow
     - 2 tracks on 2 gcell edges
   * - router violations, deck markers judged
     - 0, 0
   * - wire, vias
     - 525 mm, 642,804
   * - power on the workload, IR drop
     - 50.3 mW (29.9 mW of it SRAM estimate), 0.47%
   * - clock insertion at SS (project check)
     - 288.6 ps latest, 266.6 ps mean; port registers within 19.4 ps
   * - SLVT share (project check)
     - 0%

The verdict::

    SIGNOFF FAIL chiloe_rxp (not signed off): 24 passed; failed: bench, coverage, rtl, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passes in every mode and corner, and so do placement, macros, grid,
routing, lvs, drc, power, ir, clocks, sdc, constrained, exceptions, equiv,
gatesim, crossings and mutants. This run also wrote ``runs/signoff.csv``
(``--record``).

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
   * - electrical
     - ``slew/func/SS: 54 pins over; worst rebuffer116/A 0.3586 ns (at most
       0.32)``, the same in shift
     - the ``scan_en`` tree, which repair skipped under case analysis; mended
       in the flow (see the scan enable record), not yet signed off
   * - rtl
     - ``2 of 13892 registers' next states differ from the RTL:
       u_passthrough.err[0], u_passthrough.last[0]``
     - ``rxp_passthrough.sv`` changed after this layout was synthesized
   * - bench
     - ``run/test=ring_reset: BENCH FAIL no ring reset came while a forced
       table write waited (at 8725.070 ns)``
     - fails on the RTL, for the testbench's owners
   * - coverage
     - ``run test=ring_reset of chiloe_rxp_tb does not pass``
     - the same run

Each is a row of ``signoff/pending``.

Trial run before it
-------------------

A trial sign-off of the first routed layout (same flow, RTL of commit
e79efbd) found what the layout now fixes. Setup passed at +57.4 ps, but hold
missed at FF by 1.2 ps on one MAC input (see the record on hold at the input
ports), and the deck failed M7.W.2 (34 markers) and V6.S.1-2-3 (9,783) on
the supply grid (see the record on the grid above M6). Crossings failed until
the configuration listed the core-to-ring handshake, its held data and the
two resets. gatesim then failed on the final netlist at the first reset
edge, with a testbench that has changed since; in this run it passes.

Not checked
-----------

The SRAM has typical timing views only, so every path through it is an
estimate, and its power is the 2 mW for each macro that the limits state. Its
layout is a black box in the GDS. The deck ran on 66 of the die's 330
windows.
