Chiloe-RXP integration notes
============================

The NIC places two Chiloe-RXP blocks, one for each 200G port. Each block
takes its port's frames from the MAC on its west edge, passes them to the
packet buffer on its east edge four cycles later, and hands one 96-bit
descriptor for every frame to the queue manager. Both blocks are nodes of the
NIC's register ring, through which software writes their lookup tables and
reads their counters. The two instances are the same hard macro with eight
``fakeram_256x64`` SRAMs inside, in one of three layouts: the base and its
ECO revision on a die of 142.56 x 213.84 um, or the compact derivative on
120.96 x 181.44 um. A fourth layout, the 1.2 GHz speed grade
``chiloe_rxp_fast``, is meant for a NIC that places one block on a 400G
port. It has the base's die and pins and runs its core clock at 833 ps.

Since release 1.3 each of the four layouts carries spare cells in its base
layers, and integration takes each one with a metal-only fix made on those
spares: ``chiloe_rxp_rco``, ``chiloe_rxp_eco_rco``,
``chiloe_rxp_compact_rco`` and ``chiloe_rxp_fast_rco``. The fix changes one
descriptor field for GUE version 0 frames with R set and nothing at the
pins, so a fixed layout drops into its parent's place in the top (section
`Spare cells and the metal fix`_).

.. list-table:: Layout revisions
   :header-rows: 1
   :widths: 12 22 30 36

   * - revision
     - descriptor pins
     - port budgets outside the block
     - status
   * - base
     - east edge, top part
     - MAC 400 ps, data and descriptor 400 ps
     - signed off (``SIGNOFF PASS``) in the release run of 1.4
   * - ECO
     - north edge, next to the north-east corner
     - MAC 500 ps, data and descriptor 550 ps
     - signed off (``SIGNOFF PASS``) in the release run of 1.4
   * - compact
     - east edge, top part
     - MAC 400 ps, data and descriptor 400 ps
     - not signed off in release 1.4: 49.05 mW against its power goal of 48.9 mW, pending
   * - 1.2 GHz grade
     - east edge, top part
     - MAC 333 ps, data and descriptor 333 ps
     - signed off (``SIGNOFF PASS``) in the release run of 1.4
   * - each of the four with the metal fix (``_rco``)
     - as its parent
     - as its parent
     - signed off in the release run of 1.4 but the compact one, which misses its power goal as its parent; delivered

All four have the RTL of commit 4c9bb77 and the same registers. The base and
the ECO revision share their clock tree, since the ECO revision is a script on
the routed base, described in the *Chiloe-RXP ECO revision summary*. The
compact derivative is its own layout of the same netlist, with the base's pin
edges and budgets, so it serves the top's present floorplan only.

The 1.2 GHz grade is a synthesis of its own at 833 ps, with regular, low and
super-low Vt cells, placed and routed on the base's die with the base's pin
edges (*Chiloe-RXP design plan*, section 1.2 GHz speed grade). It too serves
only the top's present floorplan, with the descriptor pins on the east edge.
With 65-byte frames in two beats and 20 bytes of preamble and gap, a 400G
port delivers 588 Mpps, or 1,176 M beats/s, and the grade takes up to
1,200 M beats/s. In the release run its testbench reached 614.6 Gb/s and
1,200.5 Mpps at 833 ps, with a descriptor latency of 10 cycles for the worst
frame.

The figures of the sections from `Register ring`_ to `Scan`_ come from the
release run of 1.2 or from runs on the build that it left, as the table
below names them, and describe the layouts without spares. The spares, the
fix and the recovery of release 1.4 moved them by little (the latest clock
pin by up to 13 ps). The section `Spare cells and the metal fix`_ gives
each fixed layout's own figures from release 1.4, the section `Power`_ its
power at each corner and the section on the power grid its IR drop, and the
hand-off figures are those of the fixed layouts of release 1.4. Release
1.4's Liberty views read up to 5.16 ps better than sign-off at a few
``ring_out_data`` ports of the fixed grade (0.30 ps on the fixed base and
ECO revision), so for those ports the top must take sign-off's figures, not
the views' (run record *Hand-off views against sign-off*).

.. list-table:: Runs quoted
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it is
   * - release run
     - ``make signoff SIGNOFF_ARGS=--release`` of release 1.2 from an empty
       build folder at commit 9732c67: the whole sign-off of each of the four
       layouts in both modes at SS, TT and FF, then its project checks (clock
       insertion at SS, scan shift, four-state start-up, idle power) and its
       power at SS, TT and FF. The base, the ECO revision and the compact
       derivative rebuild byte for byte and gave the same figures as in
       release 1.1 (run record *Release 1.1 sign-off*). The 1.2 GHz grade
       gave ``SIGNOFF PASS`` with 29 checks passed, and its project checks
       passed.
   * - fast-corner insertion
     - the clock-insertion check at FF on each layout, on sign-off's
       parasitics (``make clock-insertion INSERTION_CORNER=FF``)
   * - hand-off of the release build
     - ``make handoff`` and ``make handoff-timing`` on the release build of
       1.2 (run record *Hand-off views against sign-off*)
   * - record runs of 1.3
     - the whole sign-off with ``--record`` of each of the eight layouts of
       1.3, with its project checks and its power at SS, TT and FF (run
       records *Base layers of release 1.3* and *Remote-offload metal fix*)
   * - release run of 1.3
     - ``make signoff SIGNOFF_ARGS=--release`` of release 1.3 from an empty
       build folder (run record *Release 1.3 sign-off*)
   * - hand-off of 1.3
     - ``make handoff`` and ``make handoff-timing`` of the four fixed
       layouts on the build of the record runs
   * - record runs of 1.4
     - the whole sign-off with ``--record`` of each of the eight layouts of
       1.4 built at commit 2e676cd, with its project checks and its power at
       SS, TT and FF (run record *Power and area recovery, release 1.4*)
   * - release run of 1.4
     - ``make signoff SIGNOFF_ARGS=--release`` of release 1.4 from an empty
       build folder, which repeated the record runs' figures
   * - hand-off of 1.4
     - ``make handoff`` and ``make handoff-timing`` of the four fixed
       layouts on the build of the record runs of 1.4

Register ring
-------------

A block has no ring address of its own. There is no strap, pin or parameter
for it, and both instances carry the same netlist. A request is addressed by
the hop count in its command flit (the specification, section Register ring,
Flits and frames). Every node that forwards a request lowers the count by one,
and the node that receives it with a count of 0 answers it. The controller
therefore sets the hop count to the number of nodes between its own output
and the block it wants.

.. list-table:: Hop counts with the two blocks next to each other after the controller (an example order)
   :header-rows: 1

   * - position
     - ``ring_in_*`` from
     - ``ring_out_*`` to
     - hop count of its requests
   * - first block
     - the controller
     - the second block
     - 0
   * - second block
     - the first block
     - the controller, or the next node
     - 1

Any other node placed ahead of the blocks adds one to both counts. A request
whose count is still above 0 after the last node comes back to the
controller as a request.

A node forwards a flit in two ``ring_clk`` cycles (sampled at ``ring_in_*``
at edge *n*, at ``ring_out_*`` at edge *n+2*), so a request for the second
block passes the first one in 10 ns. It takes longer while the first block's
eight-flit bypass queue holds flits behind a response of its own. Responses
carry hop count 0 and pass every node unchanged, so the first block's
responses reach the controller through the second block.

The block at which the count reaches 0 performs the access and returns a
response with the request's tag and address. It answers in place, without
taking the frame off the ring, with status retry when it already holds a
request, and with status not ready while its core is in reset or has not yet
resynchronised with the ring side. The controller must keep at most one
request outstanding for each block, so that a response finds a gap on the
ring, and can set its time-out from the response time in the specification
(section Register ring, Node). A response that waits behind a frame cut
short by a reset upstream is freed by that time-out too: it follows the next
frame through the block, such as the request sent again.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - place
     - functional period
     - shift period
     - clocks
   * - ``clk``
     - south edge, M5, x = 71.29 um (compact 60.49 um)
     - 1.0 ns (1.2 GHz grade 833 ps)
     - 10 ns
     - everything but the ring node, chains 0 to 14
   * - ``ring_clk``
     - south edge, M5, x = 65.48 um (compact 54.73 um)
     - 5.0 ns (1.2 GHz grade timed at 4,165 ps)
     - 10 ns
     - the ring node, chain 15

The two clocks are asynchronous, and every path between them is handled
inside the block by synchronisers and a four-phase handshake, so the top
needs no phase relation between them. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both modes, with 5% on-chip variation.

On the 1.2 GHz grade the limit for ``ring_clk`` is 5.0 ns (200 MHz), as on
the base, but the functional constraints time it at 4,165 ps, five core
periods. The locked testbench runs the ring clock at five core periods, and
sign-off's power check accepts no workload clock faster than the SDC's, so
the SDC follows the testbench. The grade is thus timed tighter than its
limit and serves a 200 MHz ring like the other layouts.

The port budgets count from the mean clock arrival at the block's registers.
The top should therefore balance each clock pin as a sink with the mean
latency below, so that its own registers at the MAC, packet buffer and queue
manager see the clock at about the time the block's registers do. The latest
pin is given for the top's skew budget. In shift mode the same trees run with
every clock gate held open, and sign-off found the same arrivals as in the
functional mode.

.. list-table:: Clock latency from the pin (ps)
   :header-rows: 1
   :widths: 11 26 8 9 9 9 9 19

   * - clock
     - figure
     - corner
     - base
     - ECO
     - compact
     - 1.2 GHz
     - run
   * - ``clk``
     - mean arrival at the registers
     - SS
     - 268.0
     - 268.2
     - 240.9
     - 246.8
     - release run (sign-off)
   * - ``clk``
     - mean arrival at the registers
     - FF
     - 158.7
     - 158.8
     - 141.3
     - 144.2
     - release run (sign-off)
   * - ``clk``
     - latest pin (an SRAM clock pin)
     - SS
     - 309.9
     - 309.9
     - 288.6
     - 297.1
     - release run (clock insertion)
   * - ``clk``
     - latest pin (an SRAM clock pin)
     - FF
     - 188.6
     - 188.6
     - 174.1
     - 178.7
     - fast-corner insertion
   * - ``clk``
     - port registers, furthest from the mean
     - SS, FF
     - 8.8, 13.2
     - 8.9, 13.2
     - 12.0, 7.0
     - 9.2, 8.4
     - release run (sign-off)
   * - ``ring_clk``
     - mean arrival at the registers
     - SS
     - 158.3
     - 158.3
     - 151.8
     - 145.5
     - release run (sign-off)
   * - ``ring_clk``
     - mean arrival at the registers
     - FF
     - 100.6
     - 100.6
     - 87.9
     - 91.2
     - release run (sign-off)
   * - ``ring_clk``
     - latest pin
     - SS
     - 171.7
     - 171.7
     - 164.6
     - 158.6
     - release run (clock insertion)
   * - ``ring_clk``
     - latest pin
     - FF
     - 111.9
     - 112.0
     - 95.5
     - 101.2
     - fast-corner insertion

The clock-insertion check takes the late arrival, derates included, at every
register and SRAM clock pin. Its mean for ``clk`` is 289.1 ps at SS and
170.4 ps at FF on the base (289.4 and 170.5 ps on the ECO revision, 260.6 and
152.0 ps on the compact derivative, 267.5 and 155.3 ps on the 1.2 GHz grade),
and for ``ring_clk`` 169.9 and 107.6 ps (compact 162.8 and 94.1 ps, grade
156.9 and 97.7 ps), above sign-off's mean. The top balances
against sign-off's mean, because that is what the budgets count from.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - pin
     - place
     - resets
     - assertion
     - minimum low time
   * - ``rst_n``
     - south edge, M7, x = 79.25 um (compact M5, 68.46 um)
     - the core (everything on ``clk``)
     - asynchronous, active low
     - four ``ring_clk`` periods (20 ns), with ``ring_clk`` running
   * - ``ring_rst_n``
     - south edge, M5, x = 65.58 um (compact 54.83 um)
     - the ring node
     - asynchronous, active low
     - none beyond the synchroniser's clear pin pulse width, about 50 ps at
       SS (specification, section Ring reset)

Each reset is released through a two-flop synchroniser in its own domain, so
its rising edge needs no timing from the top. The SDC bounds the path from
either pin to its synchroniser at one core period (1.0 ns, or 833 ps on the
1.2 GHz grade) and gives it no hold check. The two
resets need no order at start-up, because after its own reset each side of
the ring crossing acts only once it has seen the other side idle (*Chiloe-RXP
design review*, findings R5 and S3). The testbench and the four-state
start-up check both release ``ring_rst_n`` first, shortly before ``rst_n``.
Both clocks should run while the resets are low, since the outputs are cleared
at clock edges and the 20 ns of ``rst_n`` are counted in ``ring_clk`` periods.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset of one block leaves the other block and the ring running. In the
reset block, the first ``clk`` edge after ``rst_n`` falls, or the second if it
falls just before the first, clears ``pb_tvalid`` and ``desc_valid``, so the
packet buffer and the queue manager see them low from the edge after that.
Descriptors that were waiting are lost and ``desc_ready`` is ignored. The ring
node keeps forwarding other frames, answers requests for this block with not
ready, and answers not ready to a request that was crossing into the core when
the reset came.

The table below follows the specification, section Resets, for ``rst_n``
rising between ``clk`` edges *E0* and *E1*, at least one core period before
*E1* reaches the ``clk`` pin. If it rises closer to *E1*, every edge in the
table comes one edge later.

.. list-table:: After a core reset
   :header-rows: 1
   :widths: 24 76

   * - ``clk`` edge
     - at the ports
   * - *E3*
     - The ingress looks at its first beat. It drops every beat up to and
       including the first one with ``mac_tlast`` set.
   * - *E7*
     - The null beat is sampled at ``pb_*``, with ``tdata`` and ``tkeep``
       zero and ``tlast`` and ``terr`` set. It has no descriptor.
   * - 256 cycles after *E3*
     - The clear sweep of the table ends. Until then lookups report table
       not ready (lookup code 5) and table accesses from the ring are
       answered not ready.

The queue manager takes the null beat as its resynchronisation mark. It
discards the null beat and every frame before it that has no descriptor, and
the next descriptor has sequence number 0. The null beat also closes a frame
that the reset cut on the packet buffer side.

The first frame to end after *E3* is always dropped, even when the reset
ended between frames, because only ``mac_tlast`` marks a frame boundary and
``mac_tvalid`` may fall inside a frame. For example, if the MAC is idle at
release and frames F1 and F2 follow, F1 leaves no beat and no descriptor, and
F2 is the first frame on ``pb_*`` after the null beat, with sequence number 0.

The reset also clears the stash, the GUE port registers and the counters, and
the sweep clears the table. Software should wait for bit 0 of the status
register (``0x0820``, table ready) before it writes the table again.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset stops the node. It drops the frame it holds, and the first
``ring_clk`` edge after ``ring_rst_n`` falls, or the second if it falls just
before the first, clears ``ring_out_valid``, so the next node sees it low from
the edge after that. The first flit it looks at after release is the one
sampled at the third ``ring_clk`` edge after ``ring_rst_n`` rises, or at the
fourth if it rises less than one core period before the first of them reaches
the ``ring_clk`` pin, and it drops flits until one has the first-flit bit. A
request that was crossing into the core is performed once or not at all, and
its response is lost. The core's traffic on ``mac_*``, ``pb_*`` and
``desc_*`` is not disturbed.

Because the ring passes through the block, a ring reset of the first block
also cuts the second block and the controller off for its duration. A frame
that reaches the next node cut short is discarded there if it was for that
node and forwarded as far as it came otherwise. A request lost this way gets
no response, so the controller needs a time-out of its own to issue it again.

Port timing
-----------

Every input goes straight into a register and every output comes straight from
one, with at most a buffer between, except two inputs. ``desc_ready`` drives
the load enable of the descriptor output register and the FIFO's read pointer
and count in the same cycle. ``mac_tvalid`` also drives the enable of the
ingress beat clock gate, which is checked at the gate's own clock pin, about
230 ps before the mean register sees the clock, so ``mac_tvalid`` keeps about
230 ps less inside than the other MAC inputs. A budget is the share of the
period that the top may use outside the block, counted from the mean clock
arrival at the block's registers. For example, at the base revision the MAC's
clock to output and the wire to ``mac_*`` may take 400 ps together, at the ECO
revision 500 ps and on the 1.2 GHz grade 333 ps. For an output, the budget
covers the wire from the pin and the receiving register's setup. At the ECO
revision's 500 ps, 470 ps remain inside for the MAC inputs and about 240 ps
for ``mac_tvalid``, which kept +137.3 ps of slack there in the ECO what-if run
(run record *ECO revision what-if*, after the RTL changes).

.. list-table:: Functional mode (budgets in ps)
   :header-rows: 1
   :widths: 22 24 20 9 9 16

   * - ports
     - base: edge and layers
     - ECO: edge and layers
     - base
     - ECO
     - clock
   * - ``mac_*`` (579, in)
     - west, y = 2.17 to 120.01 um, M4 and M6 alternating
     - as the base
     - 400
     - 500
     - ``clk``
   * - ``pb_*`` (579, out)
     - east, y = 2.17 to 120.01 um, M4 and M6 alternating
     - as the base
     - 400
     - 550
     - ``clk``
   * - ``desc_valid``, ``desc_data`` (97, out)
     - east, y = 122.56 to 211.28 um, M4 and M6 alternating
     - north, x = 100.48 to 140.46 um, M5
     - 400
     - 550
     - ``clk``
   * - ``desc_ready`` (in)
     - east, y = 123.47 um, M6
     - north, x = 140.08 um, M5
     - 400
     - 550
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*`` (36)
     - south, x = 65.68 to 69.04 um, M5
     - as the base
     - 2,000
     - 2,000
     - ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out`` 0 to 14
     - south, spread over x = 2.80 to 133.90 um, M5 and M7
     - as the base
     - 400
     - 400
     - ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south, x = 69.13 and 69.23 um, M5
     - as the base
     - 2,000
     - 2,000
     - ``ring_clk``

.. list-table:: Compact derivative, functional mode (budgets in ps)
   :header-rows: 1
   :widths: 26 52 10 12

   * - ports
     - edge and layers
     - budget
     - clock
   * - ``mac_*`` (579, in)
     - west, y = 2.17 to 91.98 um, M4 and M6 alternating
     - 400
     - ``clk``
   * - ``pb_*`` (579, out)
     - east, y = 2.17 to 91.98 um, M4 and M6 alternating
     - 400
     - ``clk``
   * - ``desc_valid``, ``desc_data`` (97, out)
     - east, y = 94.48 to 178.90 um, M4 and M6 alternating
     - 400
     - ``clk``
   * - ``desc_ready`` (in)
     - east, y = 95.38 um, M6
     - 400
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*`` (36)
     - south, x = 54.92 to 58.28 um, M5
     - 2,000
     - ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out`` 0 to 14
     - south, spread over x = 2.06 to 113.04 um, M5 and M7
     - 400
     - ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south, x = 58.38 and 58.48 um, M5
     - 2,000
     - ``ring_clk``

The 1.2 GHz grade has every pin where the base has it. Its budgets are 40%
of the 833 ps period on ``clk``, the share that 400 ps is of 1.0 ns.

.. list-table:: 1.2 GHz grade, functional mode (budgets in ps)
   :header-rows: 1
   :widths: 26 52 10 12

   * - ports
     - edge and layers
     - budget
     - clock
   * - ``mac_*`` (579, in)
     - west, y = 2.17 to 120.01 um, M4 and M6 alternating
     - 333
     - ``clk``
   * - ``pb_*`` (579, out)
     - east, y = 2.17 to 120.01 um, M4 and M6 alternating
     - 333
     - ``clk``
   * - ``desc_valid``, ``desc_data`` (97, out)
     - east, y = 122.56 to 211.28 um, M4 and M6 alternating
     - 333
     - ``clk``
   * - ``desc_ready`` (in)
     - east, y = 123.47 um, M6
     - 333
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*`` (36)
     - south, x = 65.68 to 69.04 um, M5
     - 2,000
     - ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out`` 0 to 14
     - south, spread over x = 2.80 to 133.90 um, M5 and M7
     - 333.2
     - ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south, x = 69.13 and 69.23 um, M5
     - 2,000
     - ``ring_clk``

Pin places are those of the hand-off LEF (hand-off of the release build). The ECO
descriptor pins keep the bus order of the base, from ``desc_data[0]`` at
x = 100.48 um to ``desc_valid`` at 140.46 um. In shift mode every port of
every layout is budgeted at 4,000 ps of the 10 ns period on its own clock.

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF
on every output, and the sign-off limits hold the same driver and load.
Every port also has a minimum delay of 0 ps, so the block meets hold at its
inputs with nothing added outside. The block's outputs change no earlier
than 54.4 ps (base), 54.6 ps (ECO), 51.1 ps (compact) and 50.1 ps (1.2 GHz
grade, on ``pb_tdata[120]``) after the reference at FF, which is their output
hold slack (release run). The worst output setup slack at SS is +206.1 ps at
the base, +66.6 ps at the ECO revision and +212.6 ps at the compact
derivative, each on ``pb_tdata``, and +128.7 ps on the grade, on
``pb_tkeep[9]``.

Power pins, grid and IR drop
----------------------------

``VDD`` and ``VSS`` are each 13 straps on M9 (11 on the compact derivative),
1.6 um wide at a 10.8 um pitch, running from y = 1.07 to 212.77 um (180.37 um
on the compact derivative). The first ``VDD`` strap starts at x = 5.58 um
and the first ``VSS`` strap at x = 2.98 um in every layout. The 1.2 GHz
grade keeps the base's grid. The top feeds them from above. Inside, M1 rails
with M2 followpins run along the rows, M5 and M6
straps at 5.4 um form the mesh, M7 and M8 at 10.8 um join it to M9, and the
SRAMs take power from M5 onto their M4 pins. Signals use M1 to M7 only, but
the abstract LEF blocks M1 to M9 over the whole die, so the top routes
nothing across the block.

The limit of 3% static drop on each rail covers the path from the supply to
the cells, so the block's drop and the top's add up.

.. list-table:: Static IR drop at TT, 0.70 V (release run)
   :header-rows: 1

   * - rail
     - block drop
     - worst place
     - left for the top
   * - ``VDD``
     - 0.47% (3.29 mV)
     - SRAM 0, at (9.44, 191.81) um
     - 2.53% (17.7 mV)
   * - ``VSS``
     - 0.45% (3.13 mV)
     - SRAM 2, at (51.99, 191.42) um
     - 2.55% (17.9 mV)
   * - ``VDD``, compact
     - 0.48% (3.37 mV)
     - SRAM 0, at (9.44, 159.41) um
     - 2.52% (17.6 mV)
   * - ``VSS``, compact
     - 0.47% (3.29 mV)
     - a repair buffer near the top of the east channel, at (62.61, 179.82) um
     - 2.53% (17.7 mV)
   * - ``VDD``, 1.2 GHz grade
     - 0.51% (3.58 mV)
     - SRAM 0, at (9.44, 191.81) um
     - 2.49% (17.4 mV)
   * - ``VSS``, 1.2 GHz grade
     - 0.60% (4.19 mV)
     - a clock tree buffer, at (62.96, 149.58) um
     - 2.40% (16.8 mV)

The table gives release 1.3's drop by rail. In release 1.4, at 48.9 mW
(base and ECO), 49.1 mW (compact) and 55.4 mW (grade) in the same power
check, the worst rail drops 0.47%, 0.48% and 0.51% (3.29, 3.37 and
3.58 mV), so the margin left for the top is at least 2.49%.

In release 1.3 the base and the ECO revision gave the same drop, and the compact
derivative 0.01 to 0.02 points more, at 50.0 mW. Sign-off fed each rail with ideal supplies
on its M9 straps, at the 50.4 mW of its power check. That power is an
average over the workload run and holds 16 mW of SRAM allowance (see Power
below). The line-rate window draws 58.4 mW at TT and 68.7 mW at FF, so if the drop
scales with the current it would be about 0.55% and 0.64% there.

The 1.2 GHz grade draws 57.2 mW in the same power check, with the same
allowance for the SRAMs, and on the base's grid its drop rises to 0.51% on
``VDD`` and 0.60% on ``VSS``. Its line-rate window draws 70.05 mW at TT and
82.45 mW at FF, which by the same scaling would give about 0.73% and 0.86%.
These scaled figures, for every layout, are estimates and were not run.

Power
-----

SRAM power in these notes is the kit's typical Liberty view of
``fakeram_256x64`` (0.7 V, 25 C), with the switching activity of the workload
run. The kit has no SS or FF view, so the same SRAM figure stands at every
corner and is an estimate. At line rate each SRAM's clock runs in every cycle
and costs 1.345 pJ on each edge, 2.69 mW at 1.0 GHz, plus 0.129 mW of
leakage. At the 1.2 GHz grade's 833 ps the same energy gives 3.23 mW, so the
eight SRAMs take 26.84 mW busy there against 22.55 mW at 1.0 GHz. When the
block is idle the lookup group's clock gate stops the SRAM clocks and only
the leakage is left, 1.03 mW in every layout.

Busy is the workload's line-rate window of 1,801 cycles at 512 Gb/s (1,749.5
to 3,550.5 ns) and idle the 320 cycles after the traffic stops (3,584.5 to
3,904.5 ns). The 1.2 GHz grade runs the same workload at 833 ps, and its
windows are 1,803 cycles at 614.6 Gb/s (1,458.2 to 2,960.3 ns) and the
320 cycles after the traffic (2,988.6 to 3,255.5 ns). The standard-cell
figures come from the router's power analysis of each routed layout with
sign-off's parasitics, at each corner with that corner's libraries.

.. list-table:: Power of one block (mW, record runs of 1.4, repeated by the release run, ``runs/power-corners.csv``)
   :header-rows: 1

   * - revision
     - corner
     - standard cells, busy
     - standard cells, idle
     - standard-cell leakage, busy
     - SRAMs, busy
     - SRAMs, idle
     - total, busy
     - total, idle
   * - base
     - SS
     - 26.13
     - 2.95
     - 0.132
     - 22.55
     - 1.03
     - 48.68
     - 3.98
   * - base
     - TT
     - 32.92
     - 3.53
     - 0.011
     - 22.55
     - 1.03
     - 55.47
     - 4.56
   * - base
     - FF
     - 42.29
     - 4.52
     - 0.007
     - 22.55
     - 1.03
     - 64.84
     - 5.55
   * - ECO
     - SS
     - 26.15
     - 2.95
     - 0.131
     - 22.55
     - 1.03
     - 48.70
     - 3.98
   * - ECO
     - TT
     - 32.95
     - 3.53
     - 0.011
     - 22.55
     - 1.03
     - 55.50
     - 4.56
   * - ECO
     - FF
     - 42.33
     - 4.52
     - 0.007
     - 22.55
     - 1.03
     - 64.88
     - 5.55
   * - compact
     - SS
     - 26.42
     - 3.02
     - 0.144
     - 22.55
     - 1.03
     - 48.97
     - 4.05
   * - compact
     - TT
     - 33.26
     - 3.60
     - 0.013
     - 22.55
     - 1.03
     - 55.81
     - 4.63
   * - compact
     - FF
     - 42.72
     - 4.61
     - 0.008
     - 22.55
     - 1.03
     - 65.27
     - 5.64
   * - 1.2 GHz grade
     - SS
     - 31.78
     - 3.81
     - 0.331
     - 26.84
     - 1.03
     - 58.62
     - 4.84
   * - 1.2 GHz grade
     - TT
     - 39.71
     - 4.32
     - 0.043
     - 26.84
     - 1.03
     - 66.55
     - 5.35
   * - 1.2 GHz grade
     - FF
     - 51.03
     - 5.51
     - 0.027
     - 26.84
     - 1.03
     - 77.87
     - 6.55

The leakage column is the standard cells' own, from the same analysis.
Against release 1.3 the standard cells take about 2.7 mW less busy at TT on
the base (32.92 against 35.64 mW), 1.6 mW less on the compact derivative
and 3.3 mW less on the grade, and 0.01 to 0.06 mW less idle, so the
idle share rises from 10.1% to 10.7% on the base (10.8% compact, 10.9%
grade), within the 15% limit (*Chiloe-RXP design plan*, section "Power and
area recovery").

Each corner's figure uses that corner's standard-cell libraries and the same
activity. The SS corner is at 0.63 V, so its switching power is the lowest of
the three, and leakage does not make up for it on these windows. The 1.2 GHz
grade takes about a fifth more busy power than the base, as its clock is a
fifth faster. Its leakage is about two and a half times the base's at SS
(0.33 against 0.13 mW), where the corner's 100 C and the super-low-Vt cells
add up, and four times at TT (0.043 against 0.011 mW), still about 1% of the
idle figure.

The two blocks of the NIC take twice the figures of the base or the compact
derivative, 129.7 mW busy and 11.1 mW idle at FF for the base (130.5 and
11.3 mW for the compact derivative). The 1.2 GHz grade serves its 400G port
as one block, with 77.87 mW busy and 6.55 mW idle at FF.

The three SRAM figures on record measure different things.

.. list-table:: SRAM power figures on record
   :header-rows: 1
   :widths: 18 30 52

   * - figure
     - where
     - what it is
   * - 29.9 mW of 50.4 mW (compact 50.0 mW, 1.2 GHz grade 32.5 of 57.2 mW)
     - the power check of sign-off (release run, every layout)
     - The workload run in functional mode at TT, with the activity averaged
       from 0 to 3,584.5 ns, which holds the start-up, the table set-up
       over the ring and the line-rate traffic. The typical view gives
       13.9 mW for the SRAMs, and sign-off adds the limits' 2.0 mW to each
       of the eight instances on top of it (16.0 mW). The SRAMs are counted twice, so
       this figure is not used for integration. The standard cells take
       20.5 mW of the 50.4 mW (20.1 of 50.0 mW on the compact derivative).
       On the 1.2 GHz grade the activity is averaged from 0 to 2,988.6 ns,
       the typical view gives 16.5 mW and the standard cells take 24.7 mW of
       the 57.2 mW.
   * - 22.6 mW busy (1.2 GHz grade 26.8 mW), 1.0 mW idle
     - the idle-power check and the power at each corner (release run)
     - The typical view alone, on the line-rate and idle windows at TT. This
       is the figure used above.
   * - 2 mW per SRAM, 16 mW
     - the sign-off limits and the design plan
     - A fixed allowance, with no activity or corner, set until the SRAM has
       views of its own. The plan's IR-drop target is stated at it, and
       sign-off adds it to the Liberty figure as described above.

Scan
----

The block has 16 chains of ``SDFH`` flip-flops, stitched by location. Chain
*i* runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flip-flop has only
an inverted output, so a chain of odd length inverts.

.. list-table:: Chains (scan-shift check, release run, every layout)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - polarity
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 906
     - true
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 907
     - inverting
   * - 15
     - ``ring_clk``
     - 281
     - inverting

That is 13,881 flip-flops, every scan flip-flop of the routed netlist. The
synchroniser stages are not scan flip-flops and are on no chain. The check
shifted 2,048 bits through each chain at 10 ns, the core chains with
``ring_clk`` stopped and chain 15 with ``clk`` stopped, on the routed netlist
of each layout. The ECO revision has the same chains, since its script
changed no register and sign-off's frozen check found no change of logic.
The compact derivative's and the 1.2 GHz grade's chains, each stitched by
location on its own placement, came out with the same lengths.

.. list-table:: ``scan_en`` in each mode
   :header-rows: 1
   :widths: 16 12 26 46

   * - mode
     - ``scan_en``
     - clocks
     - timing
   * - functional
     - 0
     - ``clk`` 1.0 ns, ``ring_clk`` 5.0 ns (1.2 GHz grade 833 ps and
       4,165 ps)
     - Held at 0 by case analysis. Its input budget is 400 ps on ``clk``
       (333.2 ps on the 1.2 GHz grade).
   * - shift
     - 1
     - both 10 ns
     - Held at 1 by case analysis. It selects every scan input and opens
       every clock gate through its test enable. Its input budget is
       4,000 ps on ``clk``.

Capture cycles take ``scan_en`` at 0 and are timed as the functional mode.
Both modes hold ``scan_en`` constant, so no path from a change of it is
timed. It should change only while ``clk`` and ``ring_clk`` are stopped. Its
tree was repaired for slew with the case analysis lifted, and its worst pin
has a slew of 205.8 ps at SS against the limit of 320 ps (sign-off).

Spare cells and the metal fix
-----------------------------

What the top sees
~~~~~~~~~~~~~~~~~

A GUE version 0 frame with R set leaves a fixed layout with inner L4 status
0 (not checked) in ``desc_data[46:45]``, where its parent gives 1 or 2
(*Chiloe-RXP interface*, section "Remote checksum offload"). Such a frame
comes from a sender that uses remote checksum offload, and the host is
expected to complete the checksum from the R option if it wants it checked.
Every other field and every other frame are as before, and so are the
counters: an R frame is no longer counted as an inner checksum failure.
Pins, die, port budgets, clocks, resets, scan chains and the register map
are the parent's, and the fixed layout's LEF is byte for byte its parent's.

Figures of the fixed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the record runs of release 1.4 (layouts built at commit 2e676cd), which
the release run repeated.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``chiloe_rxp_rco``
     - ``chiloe_rxp_eco_rco``
     - ``chiloe_rxp_compact_rco``
     - ``chiloe_rxp_fast_rco``
   * - setup WNS at SS, hold WNS at FF
     - +35.2, +11.2 ps
     - +26.7, +11.2 ps
     - +56.6, +9.5 ps
     - +37.8, +8.3 ps
   * - clock insertion at SS, latest and mean
     - 305.2, 276.0 ps
     - 305.2, 276.0 ps
     - 297.5, 274.9 ps
     - 301.7, 268.0 ps
   * - static IR drop, worst rail
     - 0.47%
     - 0.47%
     - 0.48%
     - 0.51%
   * - power in the workload, TT corner of sign-off's power check
     - 48.9 mW
     - 48.9 mW
     - 49.1 mW
     - 55.3 mW
   * - standard-cell area
     - 9,336 um2
     - 9,338 um2
     - 9,343 um2
     - 9,396 um2
   * - standard-cell power at TT, busy and idle
     - 32.92, 3.53 mW
     - 32.95, 3.53 mW
     - 33.26, 3.60 mW
     - 39.71, 4.32 mW
   * - standard-cell leakage at TT
     - 0.0114 mW
     - 0.0113 mW
     - 0.0127 mW
     - 0.0431 mW

Against release 1.3 the latest clock pin moved from 296.9 to 305.2 ps on
the base and the ECO revision, from 284.0 to 297.5 ps on the compact
derivative and from 300.3 to 301.7 ps on the grade, and the power in
sign-off's check fell from 50.3 to 48.9 mW (compact 49.9 to 49.1, grade
57.1 to 55.3). The grade's super-low-Vt share is 6.51% (4.32% in 1.3), and
its leakage at TT 0.043 mW. A top balanced to the release 1.3 latencies
must take the fixed layouts' Liberty views again, and the pins, die and LEF
are unchanged. The compact derivative and its fix miss their power goal of
48.9 mW and are not signed off in release 1.4 (see the README).

Spares for later fixes
~~~~~~~~~~~~~~~~~~~~~~

Each layout keeps 84 to 104 islands of spares (15 cells each: two
inverters, two buffers, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an
AO22 and two flip-flops without reset or scan, tied low by the island's own
tie cell). The fix used 11, and 1,504 are left on the base and the ECO
revision, 1,249 on the compact derivative and 1,549 on the grade. Every logic
cell outside the SRAM field has a spare of every kind within 55 um, and the
lookup cells in the field's channels within 85 um. A later metal-only
change is made the same way as this one, by a scripted stage on the routed
layout (*Chiloe-RXP design plan*, section "Spare cells and metal-only
changes"), and touches no base layer. The one-page summary of the fix is
*Chiloe-RXP remote-offload metal fix summary*.

Hand-off views
--------------

``make handoff`` writes the fixed layouts' views into ``build/handoff/rco``,
``build/handoff/eco_rco``, ``build/handoff/compact_rco`` and
``build/handoff/fast_rco``, after ``make signoff`` on the same build, whose
parasitics it takes. These are the views to integrate, and the figures below are theirs, from
the build of the record runs of 1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - view
     - files
     - notes
   * - layout
     - ``chiloe_rxp.gds``
     - The SRAM is an empty ``fakeram_256x64`` cell, because the kit has no
       layout for it.
   * - abstract
     - ``chiloe_rxp.lef``
     - Class BLOCK, pins as above, M1 to M9 blocked over the die.
   * - netlist
     - ``chiloe_rxp.v``
     - The routed netlist.
   * - parasitics
     - ``chiloe_rxp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's own extraction of the layout, which its timing read.
       One set of RC rules serves every corner, so the three files are the
       same.
   * - timing
     - ``chiloe_rxp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C,
       each made in a session of its own from that corner's SPEF. The SDC is
       read without its driving cells, and at the ECO revision and the
       1.2 GHz grade with their own settings ahead of it. The clock tree
       tables state the earliest early and the latest late arrival at the
       block's clock pins with the 5% derates, widened by a further 2 ps, so
       that the latency part of every port figure is pessimistic. The model
       leaves out path exceptions that name ``-through`` or ``-to`` points,
       so it can be tighter than the block.
   * - constraints
     - ``chiloe_rxp_func.sdc``, ``chiloe_rxp_shift.sdc``
     - The ECO revision's functional SDC sets its three budgets ahead of the
       base's file. The 1.2 GHz grade's sets the core period, the ring
       period and the budgets ahead of the base's functional file, and its
       shift SDC sets the core period ahead of the base's shift file.

The hand-off netlist, SPEF and SDC, timed in fresh sessions at SS, TT and
FF, give sign-off's worst setup and hold exactly in every layout (run record
*Hand-off views against sign-off*). The Liberty views read every port no
better than sign-off in setup or hold at SS, TT and FF, which ``make
handoff-timing`` checks port by port.

.. list-table:: Worst port slack in ps, sign-off against the Liberty view
   (build of the record runs of 1.3, ``make handoff-timing``)
   :header-rows: 1

   * - layout, corner
     - setup, sign-off
     - setup, view
     - hold, sign-off
     - hold, view
     - closest single port, view minus sign-off
   * - ``chiloe_rxp_rco``, SS
     - 121.9
     - 94.8
     - 86.5
     - 70.1
     - -3.81 (setup), -2.82 (hold)
   * - ``chiloe_rxp_rco``, TT
     - 266.8
     - 241.2
     - 53.4
     - 32.9
     - -4.41 (setup), -2.49 (hold)
   * - ``chiloe_rxp_rco``, FF
     - 344.4
     - 319.6
     - 35.3
     - 12.1
     - -4.87 (setup), -2.94 (hold)
   * - ``chiloe_rxp_eco_rco``, SS
     - 51.0
     - 21.5
     - 86.6
     - 70.1
     - -3.87 (setup), -2.78 (hold)
   * - ``chiloe_rxp_eco_rco``, TT
     - 173.0
     - 144.9
     - 53.5
     - 32.9
     - -4.40 (setup), -2.49 (hold)
   * - ``chiloe_rxp_eco_rco``, FF
     - 237.0
     - 210.2
     - 34.8
     - 12.1
     - -4.89 (setup), -2.92 (hold)
   * - ``chiloe_rxp_compact_rco``, SS
     - 158.5
     - 128.3
     - 89.1
     - 64.8
     - -0.92 (setup), -1.08 (hold)
   * - ``chiloe_rxp_compact_rco``, TT
     - 295.2
     - 267.8
     - 57.0
     - 30.3
     - -2.46 (setup), -2.05 (hold)
   * - ``chiloe_rxp_compact_rco``, FF
     - 367.4
     - 341.9
     - 38.3
     - 10.2
     - -3.33 (setup), -2.49 (hold)
   * - ``chiloe_rxp_fast_rco``, SS
     - 42.7
     - 7.4
     - 84.0
     - 61.9
     - -2.13 (setup), -1.62 (hold)
   * - ``chiloe_rxp_fast_rco``, TT
     - 191.2
     - 155.8
     - 55.7
     - 26.5
     - -3.68 (setup), -3.24 (hold)
   * - ``chiloe_rxp_fast_rco``, FF
     - 264.5
     - 231.4
     - 39.0
     - 5.5
     - -4.18 (setup), -4.20 (hold)

A top timed on the views therefore sees every port worse than the block has
it, the closest by 0.92 ps (``ring_in_data[0]``, setup at SS on the compact
derivative with the fix). The worst port figure drops by 25 to 35 ps in
setup and by 16 to 34 ps in hold, and hold at FF binds: 12.1 ps in the view
on the base and the ECO revision with the fix, 10.2 ps on the compact
derivative and 5.5 ps on the grade. A top that is close there should be
timed flat with the netlist and SPEF. The ``rst_n`` and
``ring_rst_n`` inputs are bounded at one core period from the pin to the
synchroniser, without clock latency, while the views' recovery arcs contain
the latency. A top that times them on a view should take the stated late
latency of ``clk`` or ``ring_clk`` off that bound.

The SRAM has a typical timing and power view only, so these figures are
estimates in every layout:

- every timing path into or out of an SRAM, at every corner, including the
  base's worst hold path (+13.1 ps at FF, into a data pin of SRAM 6) and the
  SRAM clock pin that is the latest ``clk`` pin (309.9 ps at SS on the base,
  288.6 ps on the compact derivative and 297.1 ps on the 1.2 GHz grade),
- the SRAM power and therefore the block's total power at every corner,
- the IR drop, which is taken at that power.

The worst hold paths of the compact derivative (+13.3 ps at FF, between two
parser registers) and of the 1.2 GHz grade (+11.4 ps at FF, from a
pass-through register into the parser) are scan paths that touch no SRAM.
Every port meets a register before any SRAM (*Chiloe-RXP design plan*,
section Port budgets), so the port arcs of the timing views do not rest on
the typical view.
