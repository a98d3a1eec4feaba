First placement of the real RTL
===============================

The first RTL that elaborated whole went through the flow unchanged from the
stand-in's runs: synthesis at SS with regular and low Vt, the outline from its
area, the SRAM block, scan swap and stitch, and repair at the slow corner.
Timing is at SS with ideal clocks, the scan flops and root clock gates in
place, 5% derates and 30 ps of setup uncertainty::

    floorplan: cells 7091.5 um2, scan growth 909.9 um2, SRAMs 5617.9 um2, die 137.700 x 206.550 um
    scan swap: 12481 flip-flops swapped, 6 synchronizer stages kept, 0 clock gates tied to scan_en
    scan stitch: chain lengths 813 813 814 813 814 813 813 814 813 814 813 813 814 813 814 281
    worst slack max 36.48
    worst slack min -5.74

The placement target (WNS no worse than -50 ps) is met with 36 ps to spare.
The run before it left the six root clock gates to the placer, which put them
35 to 70 um from the pin among their enable logic; it also had nine registers
fewer, as the RTL moved on between the two, so the 8 ps between them is not
the gates' alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run before, gates free
     - gates at the pin
   * - setup WNS at SS (ps)
     - +44.1
     - +36.5
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS at FF, ideal clocks (ps)
     - -5.8
     - -5.7
   * - standard-cell area (um2)
     - 8,493
     - 8,484
   * - utilization at the first placement
     - 50.5%
     - 50.5%

Longest paths
-------------

Every path within 70 ps of the clock lies in one of four places of the RTL,
and they are the ones to shorten first if the tree and routing take more than
the slack.

.. list-table::
   :header-rows: 1

   * - RTL path
     - slack (ps)
     - what is long
   * - ``rxp_parser_sums`` stage 2 to 3: ``s2_outer`` to
       ``s3_outer_header_zero``, ``s2_padding`` to ``s3_padding``
     - 36 to 70
     - the outer IPv4 header sum folded and tested for zero, and the padding
       sum, each in one cycle
   * - ``rxp_parser_sums`` stage 3 to 4: ``s3_outer_pseudo`` to
       ``s4_outer_pseudo``
     - 37 to 62
     - the outer pseudo-header sum
   * - ``rxp_beat_sum`` stage 1: ``u_ingress.data_q`` and ``keep_q`` to
       ``s1_words`` and ``s1_bytes``
     - 43 to 65
     - the keep mask and the first carry-save levels, seven full-adder cells
       (FAx1, about 100 ps each at SS) deep
   * - ``rxp_parser_sums`` stage 5: ``s4_p``, ``s4_i`` to ``parse_result``
       (inner pseudo-header and prefix)
     - 63 to 69
     - a carry-save tree, a choice by ``s4_inner_v6`` and the end-around
       adder in one cycle

The running frame sum (``u_beat_sum.running`` to ``frame_sum``) follows at
52 ps. The port paths have room: ``desc_ready`` to the FIFO 162 ps and
``pb_tvalid`` 281 ps.

Checks
------

The placed netlist is equivalent to the RTL (38 s). Sign-off's early
run passed lock, placement (taps), sdc, constrained and exceptions in both
modes; it was run against a stand-in ``design.json`` in the build folder,
because the project has none yet. ``check_floorplan`` and the placed-design
checks found nothing. Hold is not repaired at this stage: the misses are the
SRAM write-data inputs, which need about 50 ps of hold and are left to the
repair after the clock tree.
