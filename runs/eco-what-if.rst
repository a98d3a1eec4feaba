ECO revision what-if
====================

The ECO revision raises the MAC input delay to 500 ps, the ``pb_*`` and
``desc_*`` delays to 550 ps, and moves the descriptor pins to the north edge
with the same delays. Before anyone writes the ECO script we timed the routed
base against those budgets, with the clock tree, the cells and every other
wire as built (``make eco-what-if``). Timing is at SS on the routed block's
global-route estimate, with the port delays counted from the registers' mean
clock arrival as in the SDC. ``desc_ready`` was taken at 550 ps, as a
descriptor port.

For the third column each ``desc_*`` pin was moved straight to the north
edge, spread over the 40 um next to the north-east corner in the same order,
and only its net was routed again.

.. list-table::
   :header-rows: 1

   * - worst path, slack (ps)
     - plan budgets
     - ECO budgets, pins as built
     - ECO budgets, descriptor pins north
   * - setup WNS, all paths
     - +40.8
     - -95.6
     - -130.4
   * - setup TNS, all paths
     - 0
     - -12,635
     - -35,599
   * - ``mac_tvalid`` to the lookup clock gate's enable
     - +49.4
     - -46.5
     - -46.5
   * - ``desc_ready`` to the descriptor FIFO
     - +50.4
     - -95.6
     - -130.4
   * - registers to ``pb_tdata``
     - +214.2
     - +60.6
     - +60.6
   * - registers to ``desc_data``
     - +271.7
     - +118.1
     - +94.2

The outputs hold the larger budget with 60 ps or more to spare, also from the
north edge. The two inputs don't.

``mac_tvalid`` feeds the enables of the root clock gates, which sit at the
``clk`` pin and are clocked about 230 ps before the registers that the port
delay counts from. With 500 ps outside, the enable logic, two hold buffers
and the gate's 48 ps of setup don't fit::

    281.6 ^ u_lookup.g_sram[4].u_sram.write_data_q[23]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    781.6 v input external delay
    806.3 v hold8186/Y (BUFx2_ASAP7_75t_L)
    846.2 v hold8187/Y (BUFx4_ASAP7_75t_R)
   1025.7 v u_clock_control.u_lookup_gate.u_cell/ENA (ICGx4_ASAP7_75t_R)
   1053.1 ^ u_clock_control.u_lookup_gate.u_cell/CLK (ICGx4_ASAP7_75t_R)
    -48.0  975.1   library setup time
    -50.6   slack (VIOLATED)

``desc_ready`` pops the FIFO and loads the output register, and reaches
several hundred FIFO entries through a wide select. Four hold buffers
(about 160 ps) sit on its worst path, because the port's minimum delay is 0
and the FIFO is clocked late. Moving the pin north adds 35 ps of wire to it.

A resize-and-buffer ECO can't recover 130 ps on these two paths within the 3%
of instances that the ECO revision allows. What would close them is a change
of structure: register ``mac_tvalid`` before it reaches the gate enables (one
cycle more of enable hold-over, which the two-cycle hold already covers), and
give ``desc_ready`` a skid register at the FIFO. Both are RTL changes, which
the frozen base of the ECO revision rules out, so this is for the plan's
review. The paths and both pin placements are in
``build/flow/reports/eco_what_if_*.txt``.
