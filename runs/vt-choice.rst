Threshold flavors
=================

The same RTL went through synthesis and placement twice, once with regular
Vt alone and once with regular and low Vt (flip-flops regular Vt in both,
since only the regular ``DFFHQN`` cells have an ``SDFH`` twin here). Timing is
at SS with 5% derates, 30 ps of uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - flavors
     - synthesis estimate
     - placed WNS
     - placed area (um2)
     - LVT instances
   * - RVT
     - -33 ps
     - +30.0 ps
     - 14,197
     - 0
   * - RVT and LVT
     - +3 ps
     - +44.1 ps
     - 14,111
     - 8.1%

Both meet the placement target. Regular Vt alone buys its slack by upsizing
(2,292 cells up against 1,129), and the tree, hold repair and routing still
have to come out of 30 ps. With low Vt on 8% of the cells the placed design
is smaller and has 14 ps more. Low-Vt leakage at TT is about ten times that
of regular Vt, which at this share is far below the clock tree's idle power.

We use regular and low Vt and leave super-low Vt out for now. Its leakage is
a hundred times that of regular Vt, and the 28% share it is allowed is better
spent on the repairs after the clock tree, where the SRAM hold buffers and
the tree's skew will take slack. No SLVT cell is in the netlist, so the share
is 0%.
