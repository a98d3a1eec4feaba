SRAM clock buffers
==================

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree afterwards, so that the tree builder doesn't put
them on a macro tree of their own. In the first routed layout each SRAM was
connected straight to the nearest leaf net of the lookup gate, and the new
clock insertion check failed on 51 pins::

    clock_insertion: clk, 12212 pins, latest 362.1 ps at u_lookup.g_sram[2].u_sram.u_macro/clk, earliest 257.6 ps, mean 274.1 ps
    clock_insertion: FAIL: clk: 358.4 ps at u_lookup.g_sram[0].u_sram.u_macro/clk, over 350 ps
    clock_insertion: FAIL: clk: 351.3 ps at u_lookup.compare_stage[64]$_DFF_P_/CLK, over 350 ps
    clock_insertion: FAIL: clk: 40 more pins over 350.0 ps

The late pins were the SRAMs and the registers on the same leaves. Two SRAMs
usually shared a leaf, and the SRAM clock pin is 25 fF, about fifty register
clock pins. One such leaf at SS::

    Fanout  Cap   Slew   Delay    Time   Description
        22  59.6  190.2   91.6  1302.5 ^ clkbuf_leaf_6__013007_/Y (BUFx4f_ASAP7_75t_L)

A 190 ps edge is three times the sign-off limit on clock slew, and the leaf
took 92 ps where its neighbours take about 40.

Each SRAM now gets its own BUFx6f (low Vt) beside its clock pin, fed from the
net that feeds the nearest leaf buffer. The SRAM then hangs at the same depth
as the registers around it, and no register leaf carries an SRAM pin.

.. list-table::
   :header-rows: 1

   * - figure, routed layout at SS
     - SRAMs on register leaves
     - SRAMs on their own buffers
   * - latest clock arrival (ps)
     - 362.1
     - 294.4
   * - mean clock arrival (ps)
     - 274.1
     - 273.5
   * - clock pins over 350 ps
     - 51
     - 0
   * - setup WNS on global routes (ps)
     - +38.3
     - +30.6
   * - hold WNS at FF on global routes (ps)
     - +15.0
     - +15.0

The arrivals are the latest ones with the 5% late derate, on the global-route
estimate of the routed block.
