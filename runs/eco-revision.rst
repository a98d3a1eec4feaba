ECO revision script
===================

``make eco`` runs ``flow/eco.tcl`` on the routed base (``9_route.odb`` of
RTL 4c9bb77). It moves the 98 descriptor pins to the north edge, spread over
the 40 um next to the north-east corner on M5, reads the SDC at the ECO
revision's budgets (MAC in 500 ps, ``pb_*`` and ``desc_*`` 550 ps), repairs
timing, places only the new cells, routes again only the nets of touched
cells, and fills. Clock tree, SRAMs and every other pin stay as they are.
Each try below ran the whole script from the same base with eight threads;
slacks are the flow's own, at SS and FF on the global-route estimate.

Before repair, with the pins moved, the worst path is ``desc_ready`` into
the descriptor output register at -69.7 ps (107 endpoints miss, TNS
-5,095 ps). As the ECO what-if record shows, most of that is hold buffering
on the port's trunk that the base put there for its input-port hold guard.

.. list-table::
   :header-rows: 1

   * - try
     - setup repair allowed to
     - added, resized or moved, removed
     - share of 68,101 instances
     - setup WNS after routing (ps)
     - hold WNS (ps)
   * - 1
     - size, swap threshold voltage, buffer, unbuffer; hold repair pads every end
     - 520, 1,868, 102
     - 3.66%
     - +26.0
     - +14.7
   * - 2
     - change a few cells at a time, no threshold swaps
     - 0, 27, 0
     - 0.04%
     - -38.0
     - +15.1
   * - 3
     - size, buffer, unbuffer, no threshold swaps; hold repair only where missed
     - 84, 661, 124
     - 1.28%
     - +21.4
     - +14.5
   * - 4 (chosen)
     - buffer and unbuffer only; hold repair only where missed
     - 146, 53, 168
     - 0.54%
     - +13.7
     - +14.9

Try 1 broke the 3% limit. Its sizing step resized 967 cells, 560 of them to
another threshold voltage, for 52 ps, and hold repair then put 447 buffers
and 575 resizes on ends that already met their margin, for one end that
missed. Try 2 stopped 38 ps short, since sizing a few cells can't take the
hold buffers out. In try 3 the sizing step resized 551 cells and gained
13 ps, and the buffering step that followed closed the rest.

Try 4 lets setup repair only take out and put in buffers. It removed 173
buffers and inserted 150 (18 of the removed were hold buffers, and the rest
repair buffers of the base), and hold repair then added one. The
``desc_ready`` path now passes one hold buffer instead of seven::

   550.0  856.3 ^ input external delay
    25.6  881.9 ^ desc_ready (in)
    63.9  945.8 ^ hold14596/Y (BUFx4_ASAP7_75t_R)
    21.9  967.7 ^ input4961/Y (BUFx3_ASAP7_75t_L)
    ...
    56.5 1163.2 ^ _086699_/Y (AO32x1_ASAP7_75t_R)
   +24.0   slack (MET), u_descriptor.u_fifo.desc_data[20]

The worst path after routing is inside the parser's sum stage
(``s2_outer[2]`` to ``s3_outer_prefix[7]``, +13.7 ps), whose buffers the
repair also reworked. The router finished with no violation and no antenna
fault. The worst port paths are ``pb_tdata[149]`` at +22.9 ps and
``desc_ready`` at +24.0 ps.

Not checked here
----------------

These are the flow's figures. The ECO revision's sign-off
(``make eco-signoff``, configuration ``signoff/chiloe_rxp_eco.toml``) judges
the result on extracted parasitics, and its ``frozen`` check compares the
layout with the routed base.
