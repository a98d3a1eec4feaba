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

First routed base (RTL 0c462c5)
-------------------------------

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
of structure, which had to come before the RTL freeze, since the ECO revision
may only resize and buffer.

After the RTL changes (RTL 4c9bb77)
-----------------------------------

Two RTL changes followed (``git show 4c9bb77``):

- The root clock gates' enables take the registered beat valid instead of
  ``mac_tvalid``. The ingress data register hangs from the always-on clock
  behind its own gate, enabled by ``mac_tvalid``, so the port reaches only
  that gate and one register. The registered valid opens the groups one
  cycle later, which is when the units take the beat.
- The descriptor FIFO's store writes every accepted descriptor at the write
  pointer, whatever ``desc_ready`` does, and the write pointer moves only
  when the descriptor stays in the store. ``desc_ready`` then selects
  between two next states of the output register, pointers and count that
  are computed from registers and the write side; both are kept wires, so
  that synthesis doesn't fold the select back into the logic before it.

The base was rebuilt from synthesis with the flow unchanged and timed the
same way:

.. list-table::
   :header-rows: 1

   * - worst path, slack (ps)
     - plan budgets
     - ECO budgets, pins as built
     - ECO budgets, descriptor pins north
   * - setup WNS, all paths
     - +26.5
     - -20.4
     - -57.2
   * - setup TNS, all paths
     - 0
     - -128.2
     - -3,227.2
   * - ``mac_tvalid`` to the ingress register's gate enable
     - +228.4
     - +137.3
     - +137.3
   * - ``desc_ready`` to the descriptor output register
     - +120.7
     - -20.4
     - -57.2
   * - registers to ``pb_tdata``
     - +162.1
     - +4.4
     - +4.4
   * - registers to ``desc_data``
     - +289.6
     - +132.0
     - +102.7

E2 is closed: the MAC inputs keep 137 ps at 500 ps. ``desc_ready`` now
passes an input buffer, one gate for the load enable, a fan-out buffer and
the select in front of each register (208 ps at SS). The rest of the path is
hold buffering: seven hold buffers, 173 ps at SS, four of them on the
port's trunk. The flow put them there for its hold target on input-port
registers (15 ps margin and 25 ps more, see the port-hold record), and at FF
the path keeps 52.8 ps of hold slack on the same estimate, so about 13 ps
(FF) of it is over the flow's own target and all 52.8 ps over sign-off's
limit of zero. The FIFO registers are also clocked 47 ps before the
reference register at SS, and 31 ps after it at FF, which costs setup at
one corner and hold at the other.

Taking two trunk hold buffers out (about 60 ps at SS, about 25 ps at FF)
covers the miss with the pins as built and, only just, from the north edge,
and leaves some 28 ps of hold slack at FF; resizing the fan-out buffer and
the selects gives the rest. That is a resize-and-buffer
change of a handful of instances, which is the ECO revision's kind; the RTL
needs nothing more for it. The paths are in
``build/flow/reports/eco_what_if_*.txt``.
