Closure of the 1.2 GHz grade
============================

The grade is the frozen netlist synthesized afresh at 833 ps with regular,
low and super-low Vt, laid out on the base's die with the base's settings.
Each run below was built with ``make GRADE=fast`` at four threads (eight
for the router), every stage from synthesis on, since each change touched
the constraints or the settings that all stages read. Each was judged at
placement and global route with ``make GRADE=fast path-classes`` and the
congestion map before the detailed route.

First run
---------

The first run is the layout of commit 4cb8e4e. The first synthesis at 833 ps gave 50,960 cells, 4,050 (7.9%) of them super
low Vt, and synthesis's own estimate missed the clock by 18 ps on a path
from the descriptor FIFO to ``desc_data``, which the layout does not bear
out. The placement met setup with the flow's 10 ps margin left over::

    6_place         worst slack max 4.75
    7_cts           worst slack max 17.50   worst slack min 15.02
    8_global_route  worst slack max 30.28   worst slack min 15.01

The narrowest classes at placement were the parser's padding sum (+4.8 ps)
and the beat sum's first stage (+7.9 ps), both carry-save trees with an
adder at the end and most of their last levels already in super-low Vt.
After the tree and the repair on the global routes the worst core path was
+26.1 ps, and the global router left 10 gcell edges one track over the
adjusted capacity, all with free tracks, in the parser's muxes. The run went
on to the detailed route, which stopped at the filler: the settings named
regular and low-Vt filler only, and the rows of super-low-Vt cells need
their own (``DPL-0050 No fillers found for SLVTN``). The grade's settings
add the super-low-Vt filler, and the route then finished with no violation.

A whole sign-off of that layout passed setup (+45.0 ps at SS) and hold
(+13.3 ps at FF) in both modes, with 24 checks passing, and failed four:

- ``power`` and ``ir``: the testbench runs the ring clock at five core
  periods, 4.166 ns at 833 ps, and the power check takes no clock faster
  than the SDC's 5.0 ns. The testbench is locked, so the grade's functional
  mode now times the ring clock at five core periods (4,165 ps), tighter
  than its 5.0 ns limit.
- ``sdc``: the shift mode's crossing bounds were still 1.0 ns against the
  grade's 0.833 ns limit. The shift constraints now take the core period as
  well.
- ``exceptions``: the shift constraints were edited while the run was
  going, and the check read the new file's line numbers against the old
  file's exceptions. The check was not failed by the constraints themselves.
- ``record``: no row of the grade in ``runs/signoff.csv`` yet.

Second run
----------

The second run is the layout of commit 5f2d92e, with the ring clock timed at
five core periods and the super-low-Vt filler. The faster ring clock
changed the synthesis a little (50,756 cells), and the layout came out
slightly better at placement and with half the congested edges at global
route::

    6_place         worst slack max 6.76
    7_cts           worst slack max 24.79   worst slack min 14.97
    8_global_route  worst slack max 23.97   worst slack min 15.08
    [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.

.. list-table:: Worst path of each class at global route, SS, wires from the global routes (ps)
   :header-rows: 1

   * - class
     - first run
     - second run
     - flavors on the second run's path (R, L, SL)
   * - beat sum, first stage
     - +30.6
     - +23.6
     - 4, 5, 1
   * - beat sum, second stage
     - not reported
     - +96.5
     - 4, 7, 6
   * - beat sum, fold
     - +60.3
     - +65.9
     - 2, 0, 23
   * - parser sums
     - +26.1
     - +21.5
     - 2, 4, 7
   * - parser, other fields
     - +47.5
     - +56.0
     - 3, 1, 10
   * - checksum finish
     - +117.1
     - +94.8
     - 7, 2, 1
   * - SRAM read
     - +107.0
     - +95.0
     - 2, 1, 8
   * - ``mac_tvalid`` to the beat gate's enable
     - +86.2
     - +125.8
     - 1, 0, 1
   * - ``desc_ready``
     - +32.2
     - +50.1
     - 7, 1, 2
   * - outputs to ``pb_*``, ``desc_*``
     - +105.5
     - +98.4
     - 3, 0, 0

The five congested edges lie in the parser's muxes in the middle of the
data band, as in the base, each one track over the adjusted capacity with
free tracks left (``runs/fast-global-route.png``, drawn with
``scripts/unit_picture.py --congestion`` from the global route's DEF and
congestion report). The detailed route finished with no violation, and a
whole sign-off with ``--record`` gave ``SIGNOFF PASS chiloe_rxp_fast: 28
passed``. Setup is +38.1 ps at SS and hold +11.4 ps at FF. Sign-off's
extraction is kinder than the global route's estimate on the worst core
path (+38.1 against +21.5 ps), as it was on the base (+46.1 against
+26.5 ps at 1.0 GHz).

No path missed after routing, so the grade needs no repair stage on the
routed database, and none of the three attempts that the plan allows for a
missed class was called for. The grade closes at 833 ps with the base's
layout settings, the super-low-Vt flavor and the filler alone.

.. figure:: fast-global-route.png
   :width: 100%
   :alt: The grade at global route, cells coloured by unit, the five congested gcell edges ringed

   The second run at global route, with the congested gcell edges ringed.
