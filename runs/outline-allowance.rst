Outline and first-placement utilization
=======================================

The outline is sized from the synthesized netlist: cell area, the growth of
the scan swap (SDFH against DFFHQN for each flop outside the synchronizers)
and the eight SRAMs, over 50%, in a die 1.5 times as tall as wide. The first
real-RTL run rounded the width to the nearest 0.54 um step and counted
nothing else::

    floorplan: cells 6983.9 um2, scan growth 863.6 um2, SRAMs 5617.9 um2, die 135.000 x 202.500 um
    Design area 13810 um^2 52% utilization.

The taps and endcaps (about 3,300 cells, 97 um2) and the buffers of
timing-driven global placement (GPL-1013: +237.6 um2, +3.0%) come on top of
that before the first placement is measured. We now add a 4% allowance for
both to the cell area and round the width up.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - first placement
   * - nearest step, no allowance
     - 135.00 x 202.50
     - 51.9%
   * - step up, 4% allowance
     - 137.70 x 206.55
     - 50.5%

``scripts/check_floorplan.py`` holds the first placement to 50% within two
points. The allowance is a measured figure and will need a look if the RTL's
timing changes much, since the placement buffers follow the slack.
