Port delays after the clock tree
================================

The first run through global routing repaired hold on 1,829 endpoints and
added 8,993 hold buffers, where the clock tree stage before it had needed
3,899. Before repair the global-route stage read::

    worst slack max -47.46
    worst slack min -225.39
    [INFO RSZ-0046] Found 1829 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8993 hold buffers.

The worst hold paths all started at input ports (``mac_tdata``,
``scan_in``, ``ring_in_data``) and ended one buffer later at a register,
with the whole clock latency (about 180 ps at FF) on the capture side and
none on the launch side::

    0.0    0.0 v input external delay
   15.9   16.4 v input4400/Y (BUFx2_ASAP7_75t_R)
    ...
  181.1 ^ clkbuf_leaf_0__013006_/Y (BUFx4f_ASAP7_75t_L)
  -138.7   slack (VIOLATED)

The cause was in the stage set-up. Each stage reads the SDC again when it
loads its database, and only the clock tree stage had set
``::clock_tree_built`` before that. Every later stage therefore read the port
delays against the ideal clock instead of the registers' mean arrival, so
the port budgets lost the insertion delay and hold repair padded every port
path by it.

The stage loader now sets ``::clock_tree_built`` for every stage from the
clock tree on, and propagates the clocks, so the port delays carry the
reference pin that the mean-arrival helper picks.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - SDC read as before the tree
     - SDC read as after the tree
   * - setup WNS at SS before repair (ps)
     - -47.5
     - -0.6
   * - hold WNS at FF before repair (ps)
     - -225.4
     - +3.5
   * - hold buffers added at global route
     - 8,993
     - 1,199
   * - design area after repair (um2)
     - 15,385
     - 14,670
   * - setup WNS at SS after repair (ps)
     - +13.7
     - +33.7

The hold buffers that remain at global route are for the 15 ps margin kept
at FF, mostly on the scan paths between neighbouring flops.
