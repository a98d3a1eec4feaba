Sign-off of the compact derivative
==================================

The compact derivative was signed off as a whole, with ``--record``, on the
layout of the chosen floorplan (``runs/compact-floorplan.rst``), built by
``make OUTLINE=compact`` at commit 763d18f:

::

    make signoff-revision REVISION=compact SIGNOFF_ARGS=--record

That runs ``signoff run signoff/chiloe_rxp_compact.toml`` at four threads,
then the project checks and the power at SS, TT and FF on the same layout.
It took 74 minutes for sign-off, beside a CI rehearsal and other runs on the
machine, and said::

    SIGNOFF PASS chiloe_rxp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    project checks, revision compact: PASS

``record`` wrote the derivative's 18 figures into ``runs/signoff.csv`` and
compared nothing, as it does when it writes. The release run compares them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.0)
     - compact
   * - die, core
     - 142.56 x 213.84 um, 140.40 x 211.68 um
     - 120.96 x 181.44 um (21,947 um2), 118.80 x 179.28 um
   * - die-area goal
     - 30,486 um2
     - 22,000 um2
   * - setup WNS at SS, TNS
     - +46.1 ps, 0
     - +59.8 ps, 0
   * - hold WNS at FF
     - +13.1 ps
     - +13.3 ps
   * - clock latency (mean at SS), skew, port skew
     - 268.0, 24.6, 13.2 ps
     - 240.9, 28.0, 12.0 ps
   * - standard-cell area, wire
     - 10,190 um2, 523 mm
     - 10,040 um2, 490 mm
   * - utilisation after routing (sign-off)
     - 53.6%
     - 74.0%
   * - power on the workload, IR drop (VDD, VSS)
     - 50.4 mW, 0.47%, 0.45%
     - 50.0 mW, 0.48%, 0.47%
   * - DRC windows sampled, markers judged
     - 66 of 330, 0
     - 50 of 247, 0
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - clock insertion at SS, latest and mean (project check)
     - 309.9, 289.1 ps
     - 288.6, 260.6 ps
   * - idle standard-cell power at TT (project check)
     - 10.1% (3.61 of 35.86 mW)
     - 10.3% (3.62 of 35.02 mW)

The derivative times better than the base. Its cells sit closer together,
so the wire is 6% shorter and the tree 27 ps shallower, and repair had less
to do. The IR drop came out at 0.48%, below the plan's estimate of 0.75%: the
drop's worst place is at SRAM 0 in both layouts, which the smaller die brings
no nearer to a denser band, and the grid's pitch is unchanged.

Left out or estimated
---------------------

Sign-off's own notes, which its verdict accepts:

- The DRC deck ran on 50 of the die's 247 windows, and left 32,257 markers in
  13 rules that stock blocks break too unjudged.
- The SRAM is a black box in DRC and LVS, taken as its LEF pins, and its
  power is only what its typical view and the limits state, so power and IR
  drop are estimates.
- The proof of the routed netlist against the RTL left 8 of 42,968 compare
  points (SRAM address registers) to 64 random runs of 20,000 cycles. The
  base's left 7.
- The mutants left the same three survivors as the base (13, 24, 93).
