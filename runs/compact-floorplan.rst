Compact floorplan at global placement and global route
======================================================

The compact derivative places the frozen netlist on a die 1.5 times as tall
as wide at 70% utilisation at the first placement, under a die-area goal of
22,000 um2. We judged two floorplans at global placement and global route,
both built with ``make OUTLINE=compact global-route`` at four threads from
the same synthesis, and routed the second one.

The first floorplan was the plan's first draft: the outline formula at 70%
(120.42 x 180.63 um) and the base's SRAM block, whose rows stand 5.52 um
apart and whose top row sits 1.47 um below the core top. The review of that
draft (finding C2) showed that every region but the SRAM channels would end
above the placement density of 0.72 after repair. The second floorplan takes
the widest width step within the goal (120.96 x 181.44 um) and puts the SRAM
rows 1.2 um apart, the top one on the highest 2.16 um grid line below the
core top. That gives 517 um2 more free rows, 815 um2 of them in the data band.

What the runs showed
--------------------

Both floorplans place at a density of 0.72 with the overflow of global
placement at 0.10, and the timing at placement was met in both. The global
router's first routes overflowed on 8,588 gcell edges in the first floorplan
and on 6,742 in the second. After its rip-up passes and the repair on the
routes, the first ended with 13 edges over capacity by one track each, and
the second with 6::

    first   [INFO GRT-9038] Overflow: 31 tracks on 31 gcell edges, 0 edges short of tracks.
    second  [INFO GRT-9038] Overflow: 18 tracks on 18 gcell edges, 0 edges short of tracks.
    second  8_congestion_repaired.rpt: 6 edges, capacity 6 to 18, usage one over

In both, the congested edges lie in the parser's muxes in the west half of
the band (x = 38 to 50 um) and at the pin edge of SRAM 7 in the eastern
channel, where the read-data and address wires turn into the pins. The
pictures ring each edge over capacity.

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.0)
     - compact, first floorplan
     - compact, chosen floorplan
   * - die
     - 142.56 x 213.84 um
     - 120.42 x 180.63 um
     - 120.96 x 181.44 um
   * - utilisation at the first placement (floorplan check)
     - 50.6%
     - 71.0%
     - 70.3%
   * - WNS at placement, SS (estimated)
     - +41.3 ps
     - +65.4 ps
     - +37.9 ps
   * - gcell edges over capacity, first routes
     - 5,257
     - 8,588
     - 6,742
   * - gcell edges over capacity, after repair
     - 1
     - 13
     - 6
   * - wire at global route
     - 660 mm
     - 635 mm
     - 623 mm
   * - WNS and TNS at global route, SS (estimated)
     - +34.0 ps, 0
     - +35.7 ps, 0
     - +38.5 ps, 0
   * - hold WNS at global route, FF (estimated)
     - +15.1 ps
     - +15.0 ps
     - +15.0 ps
   * - cell area and utilisation at global route
     - 15,936 um2, 54%
     - 15,738 um2, 75%
     - 15,759 um2, 74%

.. figure:: compact-floorplan-first.png
   :width: 100%
   :alt: First compact floorplan at global route, congested edges ringed

   First floorplan at global route.

.. figure:: compact-floorplan-chosen.png
   :width: 100%
   :alt: Chosen compact floorplan at global route, congested edges ringed

   Chosen floorplan at global route.

Detailed routing
----------------

Six edges one track over, with setup and hold met at global route, were
close enough to start the detailed router, which had routed the base from
one such edge. It finished the chosen floorplan in 22 s at eight threads
with no violation left and no antenna fault::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

We then started sign-off's placement, slack, electrical, IR and routing
checks alone on this layout. The placement check passed, and the timing
reports gave +59.8 ps of setup at SS and +13.3 ps of hold at FF in the
functional mode, with no pin over its slew or capacitance limit. We stopped
that run before its verdict, while it simulated the workload for power, and
started the whole sign-off instead, which is recorded in
``runs/signoff-compact.rst``.

Not tried
---------

70% closed on the first floorplan that the review left, so the fallbacks of
the plan (another density, per-layer adjustments, other regions) were not
needed and not run. The first floorplan was not routed in detail.
