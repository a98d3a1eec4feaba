SRAM pairs back to back
=======================

The first detailed route of the block ended with two violations that no
iteration could clear. The router's report::

    violation type: Metal Spacing
        srcs: inst:u_lookup.g_sram\[5\].u_sram.u_macro inst:u_lookup.g_sram\[6\].u_sram.u_macro
        bbox = (42.5320, 114.4800) - (42.5520, 156.4800) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_lookup.g_sram\[1\].u_sram.u_macro inst:u_lookup.g_sram\[2\].u_sram.u_macro
        bbox = (42.5320, 162.0000) - (42.5520, 204.0000) on Layer M4

In each SRAM row the two mirrored pairs stood back to back with no gap, so
the M4 obstructions that the SRAM's view draws up to its outline came 20 nm
apart along the whole 42 um height. The router can't move a macro's own
metal, and the sign-off routing check allows no marker.

The floorplan now leaves 1.08 um (20 sites) between the pairs. The SRAM
block grows from 82.9 to 84.0 um of width, well within the 137.7 um die,
and nothing else moves: the pin channels, the rows and the pins stay as they
were.

.. list-table::
   :header-rows: 1

   * - figure
     - pairs abutted
     - 1.08 um between pairs
   * - router violations after detailed routing
     - 2
     - 0
   * - SRAM block width (um)
     - 82.9
     - 84.0
   * - die (um)
     - 137.70 x 206.55
     - 137.70 x 206.55
