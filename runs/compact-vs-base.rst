Compact derivative beside the base
==================================

The base and the compact derivative are the same netlist, synthesized once,
laid out by the same scripts on two outlines. The table sets the two side by
side, each from the release run of 1.1 at commit 232d6bf unless the figure
names another run. The base's figures equal release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - compact
     - change
   * - die
     - 142.56 x 213.84 um, 30,485 um2
     - 120.96 x 181.44 um, 21,947 um2
     - -28.0%
   * - core
     - 140.40 x 211.68 um, 29,720 um2
     - 118.80 x 179.28 um, 21,298 um2
     - -28.3%
   * - utilisation at the first placement (floorplan check)
     - 50.6%
     - 70.3%
     -
   * - utilisation after routing (sign-off)
     - 53.6%
     - 74.0%
     -
   * - standard-cell area after routing
     - 10,190 um2
     - 10,040 um2
     - -1.5%
   * - wire after detailed routing
     - 523 mm
     - 490 mm
     - -6.3%
   * - gcell edges over capacity at global route, after repair
     - 1
     - 6
     -
   * - router violations
     - 0
     - 0
     -
   * - setup WNS and TNS at SS
     - +46.1 ps, 0
     - +59.8 ps, 0
     - +13.7 ps
   * - hold WNS at FF
     - +13.1 ps
     - +13.3 ps
     - +0.2 ps
   * - clock insertion at SS, latest and mean (clock-insertion check)
     - 309.9, 289.1 ps
     - 288.6, 260.6 ps
     - -21.3 ps latest
   * - mean clock arrival at the registers, SS (sign-off)
     - 268.0 ps
     - 240.9 ps
     - -27.1 ps
   * - standard cells at TT, busy and idle (power at each corner)
     - 35.86, 3.61 mW
     - 35.02, 3.62 mW
     - -2.3% busy
   * - idle share at TT (idle-power check)
     - 10.1%
     - 10.3%
     -
   * - power on the workload (sign-off, SRAMs counted twice)
     - 50.4 mW
     - 50.0 mW
     -
   * - static IR drop, VDD and VSS (sign-off)
     - 0.47%, 0.45%
     - 0.48%, 0.47%
     -

The derivative loses 28% of the die and gains timing. Its cells sit closer
together, so the wire is shorter, the clock tree 27 ps shallower at the
registers, and repair left 150 um2 fewer buffers. The cost is at global
routing: six gcell edges one track over after repair, against one in the
base, all in the parser's muxes and at one SRAM's pin edge, which the
detailed router cleared (``runs/compact-floorplan.rst``).

The IR drop barely moves. The worst places are at an SRAM on VDD and near
the top of a channel on VSS in both layouts, the grid pitches are the same,
and the supplies sit on every M9 strap, so the drop follows the local current
density there, which the smaller die hardly changes. The plan's estimate of
0.75% scaled with the logic's rows and was too high.

The SRAMs' figures (22.55 mW busy, 1.03 mW idle at every corner) are the
same estimates in both layouts, from the typical view.
