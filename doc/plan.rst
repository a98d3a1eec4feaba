Chiloe-RXP design plan
======================

Chiloe-RXP sits between the 200G MAC and the packet buffer of one NIC port.
Every frame passes through it unchanged at a fixed latency of four cycles,
and for every frame it emits one 96-bit descriptor. The descriptor says where
the frame goes (queue and policy from a GUE lookup on the outer UDP port and
the 32-bit virtual network ID), whether its outer and inner checksums are
good, and why it took the exception path if it did. The NIC has two of these
blocks on one register ring.

The block is one level, ``chiloe_rxp``, hardened flat in ASAP7 at 1.0 GHz
with eight ``fakeram_256x64`` SRAMs. At about 52,000 cells and eight macros it
fits one place-and-route run, and a partition boundary would cut the
west-to-east datapath without buying capacity. Because it is flat, the
sign-off timing of the block is its flat timing.

What the ports and registers show is specified in *Chiloe-RXP interface*.
The units and the streams between them are described in *Chiloe-RXP units
and their interfaces*. This document gives the clocking, the pipeline and its
budgets, the memories, the floorplan and the physical plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - ring node and its side of the crossings

The clocks are asynchronous. Each has its own reset, asserted asynchronously
and released through a two-flop synchroniser in its own domain. Only the
synchronisers use an asynchronous clear. Every other register that needs a
reset takes a synchronous one, because the ASAP7 scan flop (SDFH) has no
reset pin. Datapath registers that need no reset have none.

The modes are ``func`` and ``shift``. In ``shift`` the scan enable is 1, both
clocks run at 100 MHz, and every clock gate is held open through its test
enable.

Requests cross from the ring into the core by a four-phase handshake through
two-flop synchronisers, with the payload held steady beside it. Both
directions return to zero, so a reset on either side leaves the other side
able to finish or drop the request whole. The core side also holds a
core-active flag low from its reset until it has seen the request low, which
guarantees that the ring side notices every core reset, however short, and
withdraws a request that the reset caught.

Pipeline and latency
--------------------

The core takes one 64-byte beat and one lookup every cycle: 512 Gb/s, and
1,000 Mpps when every frame is one beat. Nothing in the core stalls. The
only place that can refuse an item is the descriptor FIFO, which drops and
counts.

.. list-table:: Descriptor latency after the edge that samples a frame's last beat
   :header-rows: 1

   * - step
     - cycles
   * - ingress register, window closes
     - 2
   * - parser (L2, outer L3, L4, GUE, inner L3, inner L4, result)
     - 7
   * - checksum finish (subtract, pseudo-header, fold, compare)
     - 3
   * - descriptor assembly, FIFO, output register
     - 2 to 3
   * - total, against the limit of 16
     - 14 to 15

The lookup (hash, SRAM read, compare, select) starts when the parser has
passed the GUE layer and runs beside the inner stages, so it does not add to
the total. The frame sum is ready three cycles after the last beat, long
before the parse result.

The checksum loop
~~~~~~~~~~~~~~~~~

Each beat's 32 words are summed in a two-stage carry-save tree, and the result
is folded into the frame's running sum once per cycle. That fold is the one
loop in the block that cannot be pipelined, because each fold needs the last.
It is one 16-bit ones'-complement adder with end-around carry, about 470 ps at
SS, so it closes at 1.0 GHz with room to spare.

Both checksum units need exactly the same running sum of the frame, because
the bytes that each one leaves out are taken away afterwards. We compute that
sum once and feed it to both units. Two identical trees would only be merged
by synthesis, or kept at twice the power. The outer and inner units are the
two finish pipelines, each with its own prefix, padding and pseudo-header.

The bytes to take away come from the parser, not from the capture register,
which later frames overwrite long before a frame's parse is done. The parser
sums the bytes ahead of each L4 header, the bytes after a short datagram, and
the IPv4 headers, all from the window of the frame it is working on, and
passes the 16-bit sums down the pipe.

Memories
--------

The table has two ways of 1,024 entries. Each way is four
``fakeram_256x64`` SRAMs (16.72 x 42.0 um, pins on the left edge on M4). A
lookup reads one SRAM in each way, chosen by the top two bits of that way's
hash.

.. list-table:: SRAM read path at SS
   :header-rows: 1

   * - step
     - ps
   * - clock to output, typical view
     - 218
   * - 10% derate on the typical-only view
     - 22
   * - wire from the channel to the capture register
     - 40
   * - setup and uncertainty
     - 60
   * - total, against 1,000
     - 340

The read data are registered next to the SRAMs, and the compare against the
key and the stash runs in the next cycle. The SRAM inputs are driven from
registers in the channels, which leaves the roughly 50 ps of hold that the
SRAMs need at every corner to a few buffers.

The kit's simulation model of the SRAM ORs on write, which would defeat the
clear sweep. The project keeps its own model with plain write semantics, and
sign-off is told to use it. All timing that involves the SRAMs rests on the
kit's typical-only view and is an estimate.

Floorplan
---------

The die is a rectangle 1.5 times as tall as wide, sized for 50% utilisation
(standard cells and SRAMs over the core) at the first placement. With
:math:`A_c` the standard-cell area after scan and :math:`A_m` = 8 x 16.72 x
42.0 = 5,618 um2 of SRAM, the core area is 2 (:math:`A_c` + :math:`A_m`) and
the width is the square root of that over 1.5. The plan's estimate of
7,300 um2 of cells gives about 131 x 197 um. The outline is taken from the
first synthesis and frozen at RTL freeze; the README gives the measured one.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - contents
   * - south band, about 105 um tall, full width
     - ingress against the west edge, pass-through running east to the
       egress registers against the east edge, capture, parser and checksum
       trees between them
   * - north-west, about 90 x 83 um
     - the eight SRAMs in two rows of four, lookup logic in the channels
   * - north-east corner
     - descriptor unit, next to its pins (as placed: ring node, registers
       and counters east of the SRAMs, the descriptor FIFO and output
       registers along the east edge below them)
   * - along the south edge
     - ring node, counters, reset synchronisers, clock gates under the
       ``clk`` pin (as placed: only the clock gates stay there, and the reset
       synchronisers sit mid-die, near x = 77 um, y = 105 um)

In each SRAM row two mirrored pairs face each other across an 8 um channel,
so every SRAM's pins open onto a channel: 4 x 16.72 + 2 x 8 = 82.9 um of
width, and 2 x 42.0 plus halos, about 90 um, of height. The lookup's address,
write-data and read-data registers sit in and just below those channels.

.. list-table:: Pins
   :header-rows: 1

   * - interface
     - edge
     - pins
     - pitch
   * - ``mac_*``
     - west, below the SRAM block
     - 579
     - about 0.18 um over 105 um, alternating M4 and M6
   * - ``pb_*``
     - east, the same band
     - 579
     - as the MAC pins
   * - ``desc_*``
     - east, at the top
     - 98
     - M4 and M6
   * - ``ring_*``, clocks, resets, scan
     - south, ``clk`` at the middle
     - 73
     - M4 and M6 are horizontal in ASAP7, so the south pins use M5 and M7

M4 has a 0.048 um pitch and M6 0.064 um, so the 0.18 um pitch leaves several
free tracks between pins on each layer.

The picture below is drawn by ``make unit-pictures`` from the routed base of
the RTL freeze (commit 4c9bb77, built by ``make``). Standard cells are
coloured by unit, and since the netlist keeps unit names only on registers,
clock gates and SRAMs, each logic cell takes the unit of the registers it
feeds. Clock-tree and repair buffers are grey, and each pin group is marked
outside its edge.

.. figure:: floorplan_units.png
   :width: 100%
   :alt: Placement of the routed base, standard cells coloured by unit

   Routed base by unit. The dashed box is the free north-east corner.

The dashed box, 49.4 x 17.8 um (877 um2) above the register block's counters
and the descriptor FIFO, holds no logic cell, only filler and taps. It has
full rows and no blockage, because the SRAM halos end at x = 87.1 um. Global
placement left it empty, since the design did not need the room. The cells
cover 45.0% of the 22,652 um2 of rows against a target density of 0.62, and
nothing connects into the corner but the port buffers of the top ``desc_*``
pins, which stand at the east edge.

Power grid
----------

M1 rails with M2 followpins carry power along the rows. M5 and M6 straps
form the mesh, and M5 straps cross each SRAM's M4 supply pins. M8 and M9
carry power only, and the block's supply pins are on M9. Signals route on M1
to M7. The static drop limit of the specification is 3% per rail at 2 mW per
SRAM (an estimate until the memories have their own views).

Clock tree and gating
---------------------

The clock enters at the middle of the south edge. The core clock is one
balanced tree under a small set of root gates that sit within about 10 um of
the pin:

.. list-table::
   :header-rows: 1

   * - group
     - registers
   * - always-on (gate tied enabled)
     - every valid bit, state machines, counters, crossings, reset
       synchroniser
   * - pass
     - pass-through data
   * - parse
     - capture and parser data
   * - csum
     - frame sum and checksum finish data
   * - lookup
     - lookup data and the SRAM clocks
   * - desc
     - descriptor data

Idle power must stay under 15% of full load, and the clock tree is most of
what an idle block burns, so the data groups stop when they have nothing to
do. A group's enable is the OR of the registered beat valid, the core reset
and every valid or busy bit its registers depend on, held for two cycles after
it falls. No input port reaches a root gate's enable: the ingress data
register hangs from the always-on clock through a gate of its own, enabled by
``mac_tvalid``, and the registered beat valid opens the groups in time for
the units that take the beat at the next edge. A group therefore never closes on work in flight and always sees the
synchronous reset. Because every valid bit is always clocked, a frame's
progress never depends on a gate. The always-on group hangs from a gate of
its own so that every register sees the same gate delay. Synthesis may add
fine-grained gates below the root gates.

The insertion delay is budgeted at 300 ps at SS against the limit of 350 ps:
about 40 ps for the root gate, four levels of large buffers on M5 and above
at about 50 ps each, and 60 ps of leaf wiring and gating. The SRAM clock pins
are disconnected while the tree is built and hung on the register tree
afterwards, so that the tree builder does not balance them on a macro tree of
their own. Port budgets count from the mean clock arrival at the port
registers, so the insertion delay cancels out of them.

Port budgets
------------

Every input goes straight into a register and every output comes straight
from one, with at most a buffer between. There are two exceptions.
``desc_ready`` must act in the same cycle for valid/ready to move one
descriptor a cycle: it drives the load enable of the descriptor output
register and the FIFO's read pointer and count, and nothing else. The FIFO
store writes every accepted descriptor whatever ``desc_ready`` does, and the
output register's next value is selected from registers only.
``mac_tvalid`` also enables the ingress beat gate, whose enable is checked
at the gate's own clock pin, some 230 ps before the mean register sees the
clock, so it keeps about 230 ps less inside than the other MAC inputs.

.. list-table::
   :header-rows: 1

   * - path
     - budget outside
     - left inside at 1.0 ns
   * - ``mac_*`` to the ingress register
     - 400 ps
     - 570 ps for a buffer and setup
   * - ``mac_tvalid`` to the ingress beat gate's enable
     - 400 ps
     - about 340 ps
   * - ``desc_ready`` to the FIFO and output register
     - 400 ps
     - about 530 ps for a select and a load enable
   * - output registers to ``pb_*``, ``desc_*``
     - 400 ps
     - about 570 ps for clock to output and a buffer
   * - ring ports
     - 2.0 ns of 5.0 ns
     - 2.9 ns

The ECO revision raises the MAC input delay to 500 ps and the data outputs to
550 ps, which leaves about 420 ps inside for the outputs and 470 ps for the
inputs, about 240 ps for ``mac_tvalid``'s gate enable (+137.3 ps of slack in
the ECO what-if run, after the RTL changes) and about 390 ps for
``desc_ready``.

Scan
----

Flip-flops are swapped to SDFH after the floorplan and stitched by location
after global placement into 16 chains: 15 on ``clk`` and one on
``ring_clk``, so that no chain crosses domains. Synchroniser flops stay out of
the chains. SDFH has only an inverted output, so the chains invert. A project
script shifts a pattern through every chain in simulation.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - judged by
   * - core clock
     - 1.0 ns at SS 0.63 V 100 C, hold also at FF, 30 and 8 ps uncertainty
     - sign-off
   * - ring and shift clocks
     - 5.0 ns, 10.0 ns
     - sign-off
   * - ports
     - MAC in 400 ps, data and descriptor out 400 ps, ring 2.0 ns
     - sign-off
   * - static IR drop
     - 3% per rail with 2 mW per SRAM
     - sign-off
   * - throughput
     - 512 Gb/s and 1,000 Mpps
     - sign-off goals on the testbench's figures
   * - descriptor latency
     - 16 cycles without contention
     - sign-off goal
   * - SLVT share
     - 28% of cells at most
     - project script
   * - clock insertion
     - 350 ps at most
     - project script
   * - idle power
     - 15% of full load at most
     - project script, from the workload's idle window
   * - outline
     - 1.5:1, 50% starting utilisation
     - project script in CI

ECO revision
------------

The top's next floorplan moves the queue manager north. The ECO revision
moves the ``desc_*`` pins to the north edge at 550 ps, raises the MAC input
delay to 500 ps and the data output delay to 550 ps. It is a script on the
routed base database, with the RTL and the clock tree frozen, that moves the
descriptor pins, reroutes their nets and resizes or buffers the port paths,
touching at most 3% of instances. The SRAMs and every other pin stay where
they are. Both revisions are built by ``make`` and both are signed off.

The descriptor pins take the 40 um of the north edge next to the north-east
corner, above the descriptor unit, on M5 and in the same order as on the
east edge (``desc_data[0]`` at x = 100.48 um up to ``desc_valid`` at
140.46 um). The functional SDC is the base's, read with the three budgets set
to the ECO's values. Setup repair may only take buffers out and put them in:
the base's hold buffers on ``desc_ready`` are what the larger budget has to
win back, and sizing or threshold swaps cost far more instances for little.
Hold is then repaired only where it misses, with the base's margins. Only the
new cells are placed, the other cells are locked, and only the nets of
touched cells are routed again.

Compact derivative
------------------

The NIC carries two of these blocks, and the base leaves room: its cells
cover 45% of the rows, and the north-east corner stayed empty. The compact
derivative ``chiloe_rxp_compact`` is the frozen RTL of commit 4c9bb77 on a
die 1.5 times as tall as wide at 70% utilisation at the first placement,
with the base's pin edges, port budgets and every other target. Its own
limits hold the die area to 22,000 um2. It serves the top's present
floorplan, with the descriptor pins on the east edge. The base and the ECO
revision stay as released. The same scripts build both outlines, and the
make variable ``OUTLINE=compact`` selects the derivative's settings and its
own build folder.

Area budget
~~~~~~~~~~~

The outline formula of the floorplan, at 70% instead of 50%, gives a die
120.42 um wide. The standard-cell area is the frozen netlist's 7,977 um2
plus 1,012 um2 for the scan flops, with the 4% allowance for taps and
placement buffers, and the SRAMs add 5,618 um2. The formula counts the core
margin once on each axis where the core loses it twice, so at that width the
utilisation would come out at 70.9%. The die-area goal leaves one more width
step of 0.54 um, and routing needs every row it can get, so the derivative's
floorplan takes the widest step within the goal: 120.96 um, at 70.3%.

The SRAM block is the base's arrangement, with two changes that give rows
back. The top row sits on the highest 2.16 um grid line below the core top
(0.12 um below it here, against 1.47 um in the base), and the two rows stand
1.2 um apart instead of 5.52 um. The SRAM pins are on the side edges only,
so the top and bottom edges need no more than the M4 spacing and the halos.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - compact
   * - die
     - 142.56 x 213.84 um, 30,485 um2
     - 120.96 x 181.44 um, 21,947 um2
   * - core (1.08 um margin)
     - 140.40 x 211.68 um, 29,720 um2
     - 118.80 x 179.28 um, 21,298 um2
   * - utilisation at the first placement, estimated
     - 50.4% (50.6% measured)
     - 70.3%
   * - SRAM rows (lower edges)
     - y = 123.12 and 170.64 um
     - y = 95.04 and 138.24 um
   * - SRAM block with halos
     - 86.0 x 91.6 um, 27% of the core
     - 86.0 x 87.3 um, 35% of the core
   * - rows outside SRAMs and halos
     - 22,691 um2
     - 14,489 um2
   * - cells over those rows, first placement (9,350 um2)
     - 41%
     - 65%
   * - cells over those rows after tree and repair (about 10,200 um2)
     - 45%
     - 70%

The floorplan check measures the utilisation at the first placement, taps
and placement buffers included, and holds it to 70% within 2 points.

Everything but the SRAM block shrinks. The data band below the block,
118.8 x 92.0 um (10,930 um2), must take what the base's band held: at the
first placement of the base 6,830 um2 of cells lay below the SRAM block
(parser 4,090, ingress 980, descriptor assembly and FIFO 990, checksum 330,
buffers 210 um2), and 7,510 um2 after the tree and repair. In the compact
band that is 63% at the first placement and 69% after repair. The strip east
of the SRAM block, 32.8 x 87.3 um (2,860 um2), must take the ring node, the
registers and counters (1,270 um2), the descriptor output registers
(450 um2) and part of the lookup (260 um2): 73% at the first placement and
76% after, so some of it will spill into the band's north-east corner. The
channels between the SRAM pairs hold the lookup's address, write-data and
read-data registers as in the base (about 400 um2 at the first placement,
510 after, in 700 um2 of rows).

The base placed at a target density of 0.62 and left free rows, but 0.62 of
the compact's free rows is 8,980 um2, less than the cells. The derivative
places at 0.72, above the 65% mean, so that placement can spread the cells
over every free row and not pack the band above what routing can take.

Placement against the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions are the base's, each smaller:

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - size in the compact outline
   * - data band, south, full width
     - ingress at the west edge next to the ``mac_*`` pins, pass-through
       running east to the egress registers at the ``pb_*`` pins, capture,
       parser and checksum trees between them, descriptor assembly towards
       the north-east
     - 118.8 x 92.0 um
   * - SRAM block, north-west corner
     - eight SRAMs in two rows of four, the lookup's SRAM-side registers in
       the two 8 um channels
     - 86.0 x 87.3 um
   * - east strip, beside the SRAM block
     - descriptor FIFO and output registers under the ``desc_*`` pins, ring
       node, register block and counters
     - 32.8 x 87.3 um
   * - south edge, under the ``clk`` pin
     - the six root clock gates
     - within 10 um of the pin

The beats enter at the west edge and leave at the east edge four cycles
later. The parser works on the capture register in the middle of the band,
and sends the lookup key north to the hash and the channel registers. The
read data come back south to the compare, and the result and the checksum
status go north-east to the descriptor unit, which drives the ``desc_*`` pins
on the upper east edge. The ring node and registers take the ring pins at
the south edge on a 5 ns clock with 2.9 ns inside, so their place in the east
strip costs nothing that matters (about 180 um of wire, some 60 ps).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - edge and span, compact
     - pins
     - pitch, compact (base)
   * - ``mac_*``
     - west, y = 2.08 to 92.04 um, below the SRAM block's halo
     - 579
     - 0.155 um (0.204 um), alternating M4 and M6
   * - ``pb_*``
     - east, the same span
     - 579
     - as the MAC pins
   * - ``desc_*``
     - east, y = 94.04 to 179.36 um, beside the east strip
     - 98
     - 0.87 um, M4 and M6
   * - ``ring_*``, ``clk``, resets, scan
     - south, ``clk`` at x = 60.5 um, the ring group from 30.5 to 58.5 um
     - 73
     - M5 and M7

The west edge below the SRAM block is 28 um shorter than the base's, so the
579 MAC pins stand 0.155 um apart. Each layer then has a pin every 0.31 um,
six M4 tracks or nearly five M6 tracks, which leaves free tracks between
pins on both layers. The port buffers and the ingress registers stand in a
column about 3 um deep behind the west pins, two of each to a row.

Routing at the centre
~~~~~~~~~~~~~~~~~~~~~

A vertical cut through the band crosses 92 um of horizontal tracks: about
2,040 on M2 (six to a row once the followpin is left out), 1,920 on M4 and
1,280 on M6 (less the M6 straps), some 3,930 once the global router keeps
back its 25%. The pass-through carries 579 nets across every such cut, and
the parser's 1,024-bit window and its field selects about as many again, so
a cut through the parser is about 40% full before any local wiring. The risk
is local. The parser's byte-select muxes fill the middle of the band, and in
the base they sat at the 0.62 density with an overflow of one or two at
global route. At 0.70 they can overflow. We judge the floorplan at global
placement and global route, with the congestion map and the worst paths,
before any detailed route.

SRAM paths
~~~~~~~~~~

The SRAM block, its channels and its halos are the base's but for the row
gap, and the band meets the block 93 um above the die's south edge instead
of 121 um. The SRAM read path (340 ps of 1,000 at SS, table above) and the
SRAM inputs from the channel registers do not change. The lookup key's path
from the parser to the hash registers is some 28 um shorter.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's: M5 and M6 straps at a 5.4 um pitch, M7, M8 and M9 at
10.8 um, supply pins on M9. The SRAMs and their power do not shrink, but the
logic's rows shrink 1.57 times and the band 1.54 times. With the supply pins
on the M9 straps over the whole block and the strap pitches unchanged, the
drop follows the local current density, so the base's 0.47% (at 50.4 mW,
sign-off's figure with 2 mW per SRAM) should rise to about 0.75%, within the
3% limit.

Clock tree
~~~~~~~~~~

The base's latest clock pin is an SRAM clock pin at 309.9 ps at SS, about
270 um of wire from the ``clk`` pin. In the compact outline the farthest
SRAM is about 60 + 178 = 238 um away, and the mean register is 15 to
20 um closer, so we expect an insertion of 280 to 300 ps at SS, within the
350 ps limit and near the plan's 300 ps budget.

As placed
~~~~~~~~~

The picture below is drawn by ``make unit-pictures`` from the routed
derivative, in the same colours as the base's. The regions came out as
planned. The band holds 7,100 um2 of cells at the first placement (65%) and
7,700 um2 after the tree and repair (70%), the east strip 1,770 and 1,850 um2
(62% and 65%), and the channels 390 and 490 um2. The ring node and registers
spilled 200 um2 into the band's north-east corner, and the lookup's hash and
compare 240 um2 into the band under the channels. The global router's six
congested edges, one track over each, sat in the parser's muxes and at the
pin edge of SRAM 7 (``runs/compact-floorplan.rst``).

.. figure:: compact_units.png
   :width: 100%
   :alt: Placement of the routed compact derivative, standard cells coloured by unit

   Routed compact derivative by unit.

If 70% does not close
~~~~~~~~~~~~~~~~~~~~~

We change the cause and not the target: the density and its spread at
placement first, then the router's adjustments by layer, then where the
regions lie. Only after three different attempts, each with its reason from
the reports, does the die-area goal go to the pending list with its best
figure and cause.

1.2 GHz speed grade
-------------------

The next NIC puts one block on a 400G port. With 65-byte frames in two beats
and 20 bytes of preamble and gap, such a port carries 588 Mpps, or
1,176 M beats/s, so the block needs a grade at 1.2 GHz, a period of 833 ps.
The grade ``chiloe_rxp_fast`` is the frozen RTL of commit 4c9bb77 on the
base's die (142.56 x 213.84 um) and pin edges, with every target of the
specification at the faster clock: its own limits set the core clock to
833 ps, the ``mac_*``, ``pb_*`` and ``desc_*`` budgets to 333 ps (40% of the
period, the share that the base's 400 ps is of 1.0 ns), every crossing and
asynchronous input to one core period, the line and packet rate goals to
614 Gb/s and 1,200 Mpps and the die area to the base's. The ring clock stays
at 5.0 ns with its 2.0 ns budgets, and shift at 10 ns. The base, the ECO
revision and the compact derivative stay as released.

The make variable ``GRADE=fast`` selects the grade: a synthesis of its own
at 833 ps, the layout settings of the base with the grade's few on top, and
a build folder of its own. The functional constraints are the base's file,
read with the core period and the port budgets set ahead of it; the grade's
sign-off configuration holds those values, and the flow reads them from it.
The testbench runs at the period that sign-off passes it, 0.833 ns, with the
ring clock at five core periods (4.165 ns, faster than the 5.0 ns that the
constraints hold, so the functional runs are no easier than the target).

Period budget by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between core registers has 833 ps less 30 ps of uncertainty. The
flip-flops stay regular-Vt ``SDFH`` cells after the scan swap (only those
have a scan twin here), and at SS with the 5% late derate their clock to
output is about 95 ps and their setup about 30 ps, which leaves about 680 ps
for logic and wire, against 850 ps at 1.0 GHz. The figures below are the
worst path of each class from the first synthesis and placement at 833 ps,
with the base's flavors plus super-low Vt and the base's settings, and from
the same classes on release 1.1's base at 1.0 GHz; the grade's run records
give them again for every run that decided something.

.. list-table:: Worst setup slack by path class at SS, wires estimated, ideal clock at placement (ps)
   :header-rows: 1

   * - class
     - what limits it
     - base at 1,000, placed
     - grade at 833, placed
   * - beat sum, first stage (masks, compress 32 words to 4, byte count)
     - three carry-save levels and the keep masks; the byte count from
       ``tkeep`` fans out from the ingress register
     - +41.3
     - +7.9
   * - beat sum, second stage (running pair, frame length, flags)
     - four 3:2 levels into the pair, and the 14-bit length add that
       saturates
     - +83.2
     - +49.4
   * - running carry-save pair alone (the first loop)
     - two 3:2 levels and the first-beat mask, six cells
     - +504.3
     - +314.8
   * - frame length alone (the second loop)
     - a 14-bit carry chain and its saturation
     - +83.2
     - +107.5
   * - beat sum, end-around fold after the last beat
     - one 16-bit adder and its carry select, about 25 cells
     - +81.6
     - +49.5
   * - parser padding, prefix and header sums
     - a carry-save tree of the window's words, then an end-around adder
     - +84.6
     - +4.8
   * - parser, other fields
     - length and version checks
     - +73.8
     - +20.7
   * - checksum finish
     - subtract, pseudo-header and compare of each unit
     - +110.8
     - +75.6
   * - SRAM read to the lookup result
     - 218 ps clock to output of the typical-only view, 10% derate, compare
     - +115.8
     - +102.1
   * - channel registers to the SRAM inputs
     - a register and a wire
     - +665.9
     - +491.9

The beat sum's second stage holds the block's two loops, since each beat's
values need the last. The running sum is a carry-save pair, two 3:2 levels
whose carry out of bit 15 wraps to bit 0, so it has no carry chain and
closes with about 310 ps to spare at 833 ps. The frame length is a 14-bit
add that saturates, a real carry chain, and closes with about 110 ps. The
stage as a whole is limited by the path from the first-beat flag into the
length (+49.4 ps at placement). The end-around fold, the one 16-bit adder on
the sum, runs once after the frame's last beat from the registered pair and
is not in a loop. It must still close in one cycle, since the next frame's
pair can arrive on the next edge, and it does with about 50 ps. (The base's
section "The checksum loop" describes the fold as the loop. That text
predates the carry-save form of the RTL.)

The two narrow classes are the beat sum's first stage and the parser's
sums, near 5 to 10 ps at placement. Both are wide carry-save trees of
regular structure with an adder at the end. Synthesis already put the last
ten cells of the parser's worst path in super-low Vt, so the lever left is
the full-adder levels that are still low Vt. At SS a super-low-Vt full adder
is about 19% faster than the low-Vt one and 38% faster than the regular one
(``FAx1``: 45.3, 55.8 and 73.8 ps). Neither class needs a change of RTL at
833 ps.

Port paths at 333 ps
~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
clock tree cancels out of them, as in the base, but for one path:

.. list-table::
   :header-rows: 1

   * - path
     - left inside at 833 ps
     - worst at placement (base at 1,000)
   * - ``mac_*`` to the ingress registers
     - 470 ps for a buffer and setup
     - +278.1 (+420.5) data, +260.4 (+353.9) valid
   * - ``mac_tvalid`` to the ingress beat gate's enable
     - about 240 ps, since the enable is checked at the gate's own clock
       pin, early in the tree
     - not seen at placement (ideal clocks); +86.2 at the first global
       route
   * - ``desc_ready`` to the FIFO and the output register
     - about 440 ps for a buffer tree of some 150 loads, a select and a
       load enable
     - +139.8 (+195.6)
   * - output registers to ``pb_*``, ``desc_*``
     - about 470 ps for clock to output and a buffer
     - +141.0 (+201.0)

Two port paths are to be watched. ``desc_ready`` loads the FIFO's read
pointer, its count and the output register's load enables, and its buffer
tree and the hold buffers that the FF corner puts on it take from the
440 ps. The ECO revision showed the same path at 390 ps inside with the pins
north, and on the base's edge the grade has 50 ps more. ``mac_tvalid``
enables the ingress beat gate, which hangs near the root of the tree, so its
enable sees the clock some 230 ps before the mean register does, and the
hold buffers that the FF corner puts on the port take from what is left.
The ECO what-if run found the same path at a 500 ps budget, the time inside
that the grade leaves it too.

Threshold flavors and the 28% share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gets regular, low and super-low Vt for every combinational cell
and picks by slack; flip-flops stay regular Vt. The repairs after placement,
after the tree and on the global routes may also use all three. We hold the
share by measuring it, not by a cap in the tools: the SLVT share check
counts the routed netlist against 28%, and CI counts the placed one. The
first synthesis at 833 ps put 4,050 of 50,960 cells (7.9%) in super-low Vt,
and the first placement 3,213 of 55,828 (5.8%), so the share has a margin of
about four times. Should a run approach 28%, the remedy is a swap back to
regular Vt on paths with slack after routing, as a scripted stage.

Super-low Vt leaks about a hundred times as much as regular Vt. Summed over
the kit's typical Liberty (the mean of each cell's state-dependent leakage)
the first routed grade leaks about 44 uW in standard cells (34 uW in its
4,668 super-low-Vt cells) against 10 uW for release 1.1's base. The base's
full load at TT was 35.9 mW of cells and its idle window 3.6 mW (10.1%);
at 1.2 GHz the switching power, and with it both figures, rises by about a
fifth, while the leakage stays near 0.04 mW, about 1% of the idle window.
The idle limit of 15% is set by the clock tree and the always-on group, not
by leakage, and we expect the grade near the base's 10%.

Hold at FF, clock tree and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF does not depend on the period: the uncertainty (8 ps), the
derates and the flow's margins are the base's. Faster cells on short paths
make hold worse. The hold repair keeps the base's margins (15 ps, and 25 ps
more on the registers that capture from ports) and takes the slowest buffers
that meet them: in the first run 6,926 of its 6,930 hold buffers were
regular Vt. It inserted about 6,900 after the tree and on the routes, where
the base took 7,400.

The tree is the base's: the same root gates, buffers, skew bound and
layers, on the same die, so its insertion should stay near the base's
309.9 ps at SS, within the 350 ps limit. Skew matters more at 833 ps because
it is 4% of the period instead of 3%; the tree keeps the 30 ps bound.

The grid is the base's. Switching power grows with the clock, to about
1.2 times the base's 50.4 mW at sign-off with 2 mW per SRAM, and the static
drop with it, from 0.47% to about 0.6%, within the 3% limit.

As built
~~~~~~~~

The grade closed at 833 ps in its first layout, with the base's settings,
the super-low-Vt filler and the ring clock timed at five core periods
(run record *Closure of the 1.2 GHz grade*). Sign-off gave +38.1 ps of setup at SS and
+11.4 ps of hold at FF. Synthesis and the repairs left 5,660 of the 63,264
standard cells in super-low Vt (8.95%, 6.8% of the cell area), most of them
in the parser's trees in the data band and the rest spread over the
register block and the lookup's channels. The hold repair took regular-Vt
buffers almost only. The idle window is 10.2% of full load at TT,
where the standard cells leak 0.08 mW. The insertion delay is 297.1 ps at
SS and the static drop 0.60%, both as estimated above. The picture below is
drawn by ``make flavor-picture`` from the routed grade.

.. figure:: fast_slvt.png
   :width: 100%
   :alt: Placement of the routed 1.2 GHz grade, its super-low-Vt cells in black over the faded units

   Routed 1.2 GHz grade, super-low-Vt cells in black.

If 833 ps does not close
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL stays frozen. Where a path class misses, we change its cause in the
layout, in this order: flavors and sizing on the class's paths, placement
(density and the class's cells nearer each other), then the clock tree's
skew on the class's registers. Only after three different attempts, each
with its reason from the reports, does the period go to the pending list
with its best figure and cause, and the README then names the shortest
period that the grade closes at, from a run.

Spare cells and metal-only changes
----------------------------------

Release 1.3 puts spare cells into the base layers of all four layouts, so
that a late change of function can be made in metal alone. A metal-only
change rewires spare cells that already stand in the base layers. No cell is
added, removed, moved or resized, and the power grid stays as it is. The first
such change is the remote-offload fix, which gives a GUE version 0 frame with
R set the inner L4 status 0 (not checked), as *Chiloe-RXP interface*,
section "Remote checksum offload", specifies.

The island
~~~~~~~~~~

Spares come in islands of 15 cells, each laid as one row segment. Every input
of an island hangs on the island's own tie-low cell, and every output is left
open. Widths are from the kit's LEF.

.. table:: One island

   ========================  ======  ==========  ===================================
   cell                      count   width (um)  use
   ========================  ======  ==========  ===================================
   ``INVx2``                 2       0.216       inversion, buffer pairs, mux select
   ``BUFx2``                 2       0.270       hold and slew repair
   ``NAND2x1``, ``NOR2x1``   2 each  0.324       general logic
   ``AOI22x1``, ``OAI22x1``  1 each  0.540       two-level logic, or a NAND2
   ``XOR2x1``                1       0.648       compare and parity
   ``AO22x1``                1       0.486       2:1 mux with an island inverter
   ``DFFHQNx1``              2       1.080       new state
   ``TIELOx1``               1       0.162       ties all 30 inputs of the island
   island                    15      6.804       1.837 um2, 126 sites of one row
   ========================  ======  ==========  ===================================

ASAP7 has no MUX2 cell, hence the AO22. The flip-flops have no reset, as the
parser's data registers have none, and no scan. They are regular Vt in every
layout, since the flow allows only regular-Vt flip-flops. The combinational
spares are regular Vt on the base, the ECO revision and the compact
derivative. On the 1.2 GHz grade they are low Vt, which keeps them out of the
super-low-Vt share and is still fast enough at 833 ps (a low-Vt ``NAND2x1``
drives 9 fF in 62 ps at SS, a regular-Vt one in 78 ps, from the kit's
Liberty).

The mix is sized from what the block has needed. The ECO revision added 146
buffers (*Chiloe-RXP ECO revision summary*), and the remote-offload fix needs
11 cells. In the patched RTL the fix is a two-stage delay line behind a new
stage-2 flag register and a clear of the two bits of the parse result's
``inner_l4_mode``. DFFHQN has only an inverted output, so an inverter between
flip-flops keeps each one holding the value of its RTL register, which the
equivalence check can then match directly.

.. table:: Gate-level form of the remote-offload fix

   ===============  ======================================================  ============================
   gates            inputs                                                  output
   ===============  ======================================================  ============================
   NAND2            QN of ``s1_gue_first[7]`` and ``[6]``                   not version 0
   NOR2             the NAND2, QN of ``s1_gue_flags[0]``                    version 0 and R
   3 DFFHQN, 2 INV  stage 2, INV, stage 3, INV, stage 4                     ``!s4_remote_offload``
   2 NAND2, 2 INV   present D of ``parse_result[132]``, ``[133]``, and the  new D of each bit
                    last QN
   ===============  ======================================================  ============================

Bits 132 and 133 of ``parse_result`` are ``inner_l4_mode[0]`` and ``[1]``.
That makes 3 flip-flops, 3 NAND2, 1 NOR2 and 4 inverters, the 11 cells
expected. The fix takes each spare near the point it serves (below), so it
draws on several islands along the parser, six on the base.

How many islands
~~~~~~~~~~~~~~~~

The core is cut into bins of 18.9 um square (70 rows) from its lower left
corner. A bin that holds at least 40 logic cells (taps left out) at global
placement gets one island. It gets two when most of its registers belong to
the parser (``u_parser``), the frame sums (``u_beat_sum``) or the descriptor
with its checksum units (``u_descriptor``). Only registers carry their unit's
name in the flat netlist, so the registers decide. The ECO revision is a
script on the routed base and keeps the base's islands.

A first count with bins of 15.12 um gave 153 islands on the base, 3.0% of
the cells at global placement, above the target of 1 to 2%. Bins of 18.9 um
bring that to the figures below.

.. table:: Islands by layout, as placed in release 1.3

   ==========================================  ============  ============  ============
   figure                                      base and ECO  compact       1.2 GHz
   ==========================================  ============  ============  ============
   islands                                     101           84            104
   of them moved out of the SRAM field         11            10            11
   spare cells                                 1,515         1,260         1,560
   area (um2)                                  185.5         154.3         191.0
   share of the routed cells of release 1.2    1.82%         1.54%         1.88%
   ==========================================  ============  ============  ============

The routed cell areas of release 1.2 are 10,190, 10,040 and 10,165 um2
(``runs/signoff.csv``).

No island stands in the SRAM field, the box around the eight SRAMs and their
halos. The channels between the SRAM pairs hold the lookup's registers, and
their rows (4.0 um between halos) are narrower than an island. A bin whose
island would fall in the field, or within four rows of it, gets the island
just outside the field's nearest edge that has room in the core instead.

Placement
~~~~~~~~~

Each island is laid as one row segment at the centroid of its bin's logic
cells, and a bin's second island a quarter bin to each side of that point.
The detailed placer legalizes the islands with the rest of the cells. The
spares are then FIXED and dont_touch, so that the repairs after the clock
tree, the ECO revision's script (which locks every unchanged cell and
legalizes only new and resized ones) and every later fix leave them where
they stand.

The floorplan check holds the largest Manhattan distance from a logic cell
to the nearest spare of each kind on the placed design, apart for the cells
in the SRAM field. Outside the field the farthest cells are the port buffers
in the south-west corner of the base and the grade, and the bound is 55 um.
The 2,300 or so cells in the field's channels are up to 80 um from a spare,
and their bound is 85 um. These cells are the lookup's SRAM registers, whose
paths have over 100 ps to spare at SS.

.. table:: Largest distance from a logic cell to a spare of the kind, as placed in release 1.3 (um, Manhattan, make check-floorplan)

   ============  ===========  ==========  ===========  ==========  ===========  ==========
   kind          base, out    base, in    compact,     compact,    grade, out   grade, in
                                          out          in
   ============  ===========  ==========  ===========  ==========  ===========  ==========
   ``INVx2``     46.6         75.6        18.9         74.1        45.9         77.1
   ``NAND2x1``   47.6         76.6        18.9         75.2        46.6         77.2
   ``DFFHQNx1``  51.2         80.5        21.4         79.3        50.6         81.1
   ============  ===========  ==========  ===========  ==========  ===========  ==========

Half of the cells have a spare of every kind within about 7 um and 99% within
about 23 um.

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

A spare flip-flop has its clock pin tied low like every other input. It is
not on the clock tree and costs no insertion delay, skew or idle clock power
until used. The fix joins a used flip-flop's clock pin to a leaf clock net
of the parse group, the one whose nearest register is closest to the spare.
It finds the leaves by walking the tree down from the group's root gate, and
stops at any finer gate. Every such leaf has the stage registers' enable, so
the new state moves exactly with them and needs no reset, as they need none.
After a core reset the result is taken only with ``parse_valid``, whose stage
valid bits are on the always-on clock and are reset, so a stale flag is never
read.

A parser leaf net in ``build/flow/9_route.def`` drives 6 to 24 SDFH clock
pins (24 for most) of about 0.44 fF each at SS, plus its wire. One spare
flip-flop adds 0.45 fF of pin and, 7 to 10 um from the leaf's registers, 1.0
to 1.4 fF of clock wire (0.145 fF/um in the kit's RC table). That delays the
leaf by about 2 ps at SS on a ``BUFx4f`` driver and 1 ps on a ``BUFx6f``
(estimates from the kit's Liberty), against the base's sign-off skew of
24.6 ps and the tree's bound of 30 ps. The fix takes only a spare flip-flop
within 10 um of a parse leaf, and stops if none is left.

The spare flip-flops are in no scan chain, so the scan shift check is
unchanged, and the fix's three flip-flops stay unscanned. The fix's 11 cells
have 29 pins, or 58 stuck-at faults, and most of them can only be caught by
patterns that clock the flag through three cycles. Against the roughly
504,000 faults on the 252,104 connected cell pins of the routed base that is
about 0.01% of coverage (estimate). The spares themselves, 90 faults an
island, are tied by design and are to be counted as unused, not as
undetected.

Cost
~~~~

.. table:: Leakage of the spares, the mean of the kit's state-dependent Liberty leakage (estimate)

   =====================  =======  ===============  ===============  ======================
   layout                 islands  island TT, SS    total TT, SS     of the cells at TT
   =====================  =======  ===============  ===============  ======================
   base and ECO           101      0.99, 13.5 nW    0.10, 1.36 uW    0.7% of 15.3 uW
   compact                84       0.99, 13.5 nW    0.08, 1.13 uW    0.6% of 14.8 uW
   1.2 GHz, low-Vt logic  104      7.55, 73.8 nW    0.79, 7.68 uW    1.0% of 78.0 uW
   =====================  =======  ===============  ===============  ======================

The cells' leakage at TT is sign-off's figure in ``runs/project-checks.csv``.
On the compact outline the spares add 154 um2 to the first placement's 70.3%
(cells, taps and SRAMs over the 21,298 um2 core), which gives 71.0%, inside
the floorplan check's 70% within 2 points. The check measures the first
placement, before the spares go in, so the figure with spares is given here.

Timing and global-route overflow are measured against release 1.2 at
placement and at global route. We count as a regression a core-clock path
group whose worst setup slack loses more than 10 ps, or more congested edges
after repair than release 1.2 had (1 in the base, 6 in the compact derivative
and 1 in the grade, from each build's ``8_congestion_repaired.rpt``). The
asynchronous group (the ring crossings, bounded by 1.0 ns of maximum delay)
keeps over 500 ps and is not held to the 10 ps. The measured figures are in
the run record of the base layers. The grade missed the congestion rule with
4 edges against 1, all of them cleared by the detailed router, so it is
judged by sign-off's routing and DRC checks.

Sign-off
~~~~~~~~

The spares have tied inputs and open outputs, and the spare flip-flops a
tied clock. Sign-off's structure check and both equivalence checks are run on
each spared layout. A first run on the spared base passed structure (unread
inputs, constant outputs, undriven nets) and both equivalence checks with no
entry, so no ``[[allow]]`` entry is listed. Should a later spare mix need one,
it names the spares by the instance pattern ``spare_*`` with its reason.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may change the signal routing on M2 to M7 and the vias V1
to V6. Cells, M1 pins, fill and the power grid stay. Each fix is a scripted
stage on each routed database, in these steps:

#. Read the routed database.
#. Find the fix's points by name, and the nearest unused spares of each kind
   by query and distance (a spare is unused while its inputs are on the tie
   net).
#. Disconnect the chosen spares' inputs from the tie net and make the new
   connections.
#. Destroy the wires of every touched net and route them again, by
   incremental global route and then detailed route. No filler is removed.
#. Time every new net at SS and FF. A miss would be repaired with spares
   only, a spare BUF or an INV pair inserted by rewiring. The remote-offload
   fix needed none, so the stage holds no such repair and stops on a
   negative slack instead.

The sign-off configuration of each fixed layout gets a ``[frozen]`` table
against its own routed release-1.3 database that keeps ports, pins, outline
and ``base_layers``. The clock tree is not kept, because the fix adds sinks
to leaf nets.

The remote-offload fix
~~~~~~~~~~~~~~~~~~~~~~

The cone runs east through the parser, from the stage-1 GUE registers to the
result registers about 45 um away. The delay line carries the flag along it,
so the long hop is a net between flip-flops with a whole cycle to spare.

.. table:: Gates of the fix and where their spares are taken

   ==========================================  ===========================  ==============================
   gates                                       spares                       nearest to
   ==========================================  ===========================  ==============================
   NAND2 and NOR2 (version 0 and R)            ``NAND2x1``, ``NOR2x1``      the stage-1 registers
   stage 2                                     ``DFFHQNx1``                 the stage-1 registers
   stage 3 and the first inverter              ``DFFHQNx1``, ``INVx2``      halfway to the result
   stage 4 and the second inverter             ``DFFHQNx1``, ``INVx2``      the result registers
   clear of ``inner_l4_mode[0]`` and ``[1]``   2 ``NAND2x1``, 2 ``INVx2``   the result registers
   ==========================================  ===========================  ==============================

In the placed base the spares that the fix takes lie 5 to 14 um from the
points they serve, well inside the 55 um bound, and its flip-flops 0.7, 2.0
and 8.3 um from a register of their leaves. Wire delay follows
from the kit's RC table for signal wires (0.0323 kOhm and 0.173 fF per um), so
even a net at the full bound adds only about 5 ps. The longest hop is between
stages, from the island by the stage-1 registers to the one by the result
registers, and it has a whole cycle.

.. table:: Stage 3 to stage 4 at SS, estimated before layout (ps)

   ==============================================  ======  =====
   item                                            base    grade
   ==============================================  ======  =====
   hop length (um)                                 59      47
   clock to output of the stage-3 flip-flop        83      83
   inverter driving the hop                        50      34
   wire (half of R times C)                        10      6
   setup of the stage-4 flip-flop                  30      30
   total                                           173     153
   available (period less 30 ps of uncertainty)    970     803
   ==============================================  ======  =====

The result registers' paths gain a NAND2 and an inverter, about 50 ps at SS
in regular Vt and 40 ps in low Vt (estimate). The fix's stage reports the
worst setup and hold through every net it made, and stops when either is
negative. Hold is the closer of the two: a rewired flip-flop pair with one
inverter between them has clock to output and the inverter (55.5 and 10.7 ps
at FF in the base's fix report) against the hold time, the 8 ps of hold
uncertainty and the skew between two leaves of the parse group (up to 30 ps
by the tree's bound). The estimates of the table above are low on the same
count: the stage-3 flip-flop's clock to output is 135 ps at SS in that
report, not 83. The figures as built are in the run record of the fix.

Power and area recovery
-----------------------

Release 1.4 takes back the power and area that the layouts of release 1.3
spend without need, on all four layouts, with the RTL, the patches in
``eco/`` and the testbench unchanged. Each outline's locked limits now hold
two goals for sign-off's figures: the workload's power at TT
(``power_mw``) and the standard-cell area (``cell_area_um2``, spares
included, fill and taps not).

.. table:: Goals against release 1.3's sign-off

   ===========================  ==========  ==========  ===========  ===========
   layouts                      1.3 power   goal (mW)   1.3 area     goal (um2)
   ===========================  ==========  ==========  ===========  ===========
   base, ECO and their fixes    50.30       49.2        10,340       10,030
   compact and its fix          50.0        48.9        10,131       9,825
   grade and its fix            57.09       55.8        10,337       10,025
   ===========================  ==========  ==========  ===========  ===========

The SRAMs hold 29.9 mW of the base's figure (32.5 mW on the grade), which
the layout can't change: the typical view's energies are flat in slew and
load, and sign-off adds 2 mW to each instance. The goals therefore ask for
5.4% of the base's 20.4 mW of standard-cell power and 3% of its area.

Where release 1.3 spends it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We rebuilt release 1.3's base and grade from commit d4cc6bd (its flow
unchanged), ran their whole sign-offs, and split sign-off's power of each
instance (``power/instances.tsv``) by group with ``make power-breakdown``.
Logic cells carry no unit in their names, so each takes the unit of the
nearest named registers in its fan-out. Power is at TT on the workload, in
mW; area in um2.

.. table:: Release 1.3 by group (sign-off at TT)

   ================================  ======  =======  =======  =======  =======
   group                             base                      grade
   --------------------------------  ------------------------  ----------------
   \                                 cells   area     mW       area     mW
   ================================  ======  =======  =======  =======  =======
   registers (clock pins included)   13,891  5,087    12.07    5,085    14.54
   clock tree buffers and wires      691     110      4.36     111      5.25
   logic, capture and parser         17,913  2,036    1.16     2,038    1.29
   hold buffers                      6,816   598      0.75     616      0.98
   setup repair buffers              3,675   305      0.70     268      0.82
   logic, ingress and pass-through   2,261   148      0.46     141      0.64
   port buffers                      1,324   98       0.41     97       0.50
   logic, checksum units             1,669   237      0.28     238      0.34
   logic, lookup, descriptor, ring   14,840  1,528    0.19     1,543    0.23
   clock gates                       7       2        0.02     2        0.02
   spares                            1,515   186      0.00     191      0.00
   SRAMs (2 mW each added)           8       \-       29.91    \-       32.48
   total                                     10,340   50.30    10,337   57.09
   ================================  ======  =======  =======  =======  =======

Most of the standard cells' power is the clock: 10.96 mW of internal power
in the registers, nearly all of it their clock pins, and 4.36 mW in the
tree, of which 2.98 mW is switching on its nets (the leaf wires hold 2.0 pF
of the tree's 2.7 pF of wire, the rest is the registers' clock pins). The
RTL sets those, with its root gates and the ingress beat gate. What the
layout adds on top is hold and repair buffering and the cells' sizes.

The hold buffers are the largest share that the layout alone decides. Each
was traced forward through the logic to the endpoint with the least hold
slack that it reaches, and classed by that endpoint. The delay is the
buffer's at FF on the flow's estimate.

.. table:: Hold buffers of release 1.3's base by what they pad

   ======================  =======  ======  =========  ====================
   endpoint class          buffers  area    endpoints  delay per endpoint
   ======================  =======  ======  =========  ====================
   input ports             2,548    227     598        63 ps
   scan shift (SI pins)    2,774    232     1,866      25 ps
   SRAM pins               1,399    132     592        39 ps
   register to register    95       8       68         20 ps
   ======================  =======  ======  =========  ====================

The input ports take 63 ps per endpoint because the repair pads them to
40 ps (15 ps of margin and 25 ps of guard) over the 8 ps of uncertainty. The
shift paths are short flop-to-flop hops whose two ends sit under different
leaves. The hold repair uses ``BUFx2`` and ``BUFx4`` only, since the kit's
hold cells (``HB1xp67`` to ``HB4xp67``) were barred with every other size
under ``x1``.

How much margin the flow needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold at FF on its own estimate of the wires, first on the
placement after the tree and then on the global routes. Sign-off times each
corner in a session of its own on extracted wires. We set the two side by side
endpoint by endpoint on the routed base and grade of release 1.3 (the
flow's slack on its global routes, without its guard or margin, against
sign-off's in the functional mode), and again on trial layouts of this
release with the final flow.

.. table:: Hold slack at FF, sign-off less the flow, on endpoints that the flow puts under 20 ps (ps)

   ======================  ==============  ==============  ==============  ================
   class                   1.3 base        1.3 grade       1.4 base trial  1.4 compact trial
   ======================  ==============  ==============  ==============  ================
   scan shift              -5.1 (681)      -6.9 (603)      -4.7 (994)      -8.3 (1,275)
   SRAM pins               -3.8 (91)       -4.7 (145)      -3.2 (26)       -5.0 (135)
   register to register    -2.3 (2)        +0.2 (32)       -0.4 (3)        +1.1 (18)
   input ports             none            none            +5.5 (1)        -1.9 (6)
   ======================  ==============  ==============  ==============  ================

Each cell gives the worst loss and, in brackets, the count of such
endpoints. The endpoints that the repair pads to its margin lose up to
8.3 ps, so a margin of 10 ps over the uncertainty leaves about 2 ps at
sign-off on the worst of them. Losses over 7 ps also occur on endpoints
that the flow puts at 20 to 28 ps, which a 10 ps margin no longer pads: on
the 1.3 grade an SRAM address pin reads 28.5 ps in the flow and 14.9 ps at
sign-off. An endpoint with 10 to 20 ps of its own and such a loss would read
below zero, so the margin stands only where each layout's sign-off reads
hold positive in both modes, and a layout that fails there gets margins by
class from its own correlation rows. The shift mode's hold checks are the
same SI hops with the same tree, and sign-off's FF hold was the same in
both modes at every endpoint of the 1.3 base, the 1.3 grade and the 1.4
base trial.

The input ports' guard stood in for a disagreement on the port delays'
reference, which release 1.0 traced to the flow's choice of reference
register. The cause is where the flow reads the SDC. The helper of the
constraints picks the register nearest the mean clock arrival when the SDC is
read, and every stage read it right after loading its database, before the
wires were estimated. With no wires the ranking is off, so on the recovered
base the flow picked a lookup register whose arrival at FF is 15.7 ps later
than the mean on the estimated wires, while sign-off picks on extracted
wires. A port path is launched from the reference, so the flow read its hold
about 18 ps better than sign-off. The stages now read the SDC again once the
wires are estimated. After that fix the input ports lose a median 6.6 ps
against the flow (the wire behind the port buffer is estimated at twice its
extracted load, 9.2 against 5.7 fF on one ``mac_tdata`` bit), 5 ps more than
other endpoints, so we keep a guard of 6 ps on top of the 10 ps margin, in
place of 25 ps. The tail is longer (14.4 ps at the 1% point on the base
trial), and the input ports keep their sign-off slack of 15 ps there
because the padding overshoots the target: one of 600 input endpoints
stands under 20 ps in the flow.

Levers
~~~~~~

Each lever was judged at global route on the base, against release 1.3's
figures, and the ones kept were then taken through a trial sign-off of its
timing, power and area, one on top of the other.

.. table:: Levers on the base, each on top of the ones above it (trial sign-offs)

   ====================================================  =========  ========  =========  ========
   step                                                  area       power     setup SS   hold FF
   ====================================================  =========  ========  =========  ========
   release 1.3                                           10,340     50.30     +50.2      +11.9
   hold cells in the hold repair, guard 25 to 6 ps,      9,972      49.62     +35.9      +11.9
   margin 15 to 11 ps, power recovery
   sizes ``xp33`` to ``xp67``, margin 10 ps, port        9,430      49.26     +39.5      +10.6
   buffers kept out of the hold repair
   placement density 0.62 to 0.74                        9,325      48.88     +50.2      +11.1
   port buffers before the spares, route repair at       9,323      48.87     +29.9      +5.9
   the router's markers
   SDC read again on the estimated wires                 9,336      48.87     +35.2      +11.2
   ====================================================  =========  ========  =========  ========

Area is in um2, power in mW at TT, slack in ps. The last two rows are fixes
described below and in the previous subsection. The fifth row's hold of
+5.9 ps is an input port, where the late reference still stood. The hold cells alone, with
the margins of release 1.3, took the hold buffers from 598 to 331 um2 at
global route. The power recovery resizes about 2,000 cells, nearly all of
them from low to regular Vt, and gains little area, since setup repair
already sizes for area before the routes.

The smallest sizes were barred by the kit's default list of the open flow,
for no reason of this design. They are the logic's commonest gates at the
loads that most nets have, so synthesis picks them for 57% of its cells and
the logic's area falls by a sixth. The hold cells come in with them, but only
the hold repair may use them: as buffers in setup repair or as port buffers
they would be slow drivers of long wires. In the first trial the hold repair
made port buffers into hold cells, and sign-off read those paths up to 25 ps
worse than the flow, because the flow's estimate of the wire behind a port
buffer is twice the extraction and a weak driver makes that error large. The
hold repair now keeps the port buffers as they are.

With the smaller netlist the floorplan's sizing rule gave the base a die of
139.32 x 208.98 um. The outline was frozen with the RTL, so the base keeps
142.56 x 213.84 um (the ECO revision and the grade share it), and the
compact derivative keeps the 120.96 x 181.44 um of release 1.1, which its
netlist now fills to 68% at the first placement instead of 70%. In the same
die the smaller cells would spread over more of the core at the old density,
so the global placement's target density rises from 0.62 to 0.74, which
shortens the routed wire from 523 to 472 mm. The compact derivative keeps
its own 0.72.

The spare islands are placed over the bins that hold enough cells at global
placement. With the logic packed tighter, the port buffers in the die's
south-west corner lay up to 62 um from an island, against the bound of
55 um, because they are made after the islands. The port buffers now come
first, so that their bins count, and the corner gets an island.

On the compact derivative the router left two end-of-line keep-out markers
on M2 at a flip-flop's pin beside the smallest cells, and routing the nets
again did not clear them. The detailed-routing stage now moves each cell at a
marker by the fewest free sites along its row and routes its nets again, up
to three times. One move of one site cleared them.

We judged these and left them out:

* Scan chains ordered by clock-gate group. The shift paths' hold buffers
  are 37% of those left after the levers above on the base trial (1,657 of
  4,539), 99.5 um2 and under 0.1 mW, and a new order changes every chain
  that sign-off and the integration notes describe.
* Clock buffers in regular Vt. The tree needs 30% more buffers and its
  insertion rises to 365 ps, over the 350 ps limit.
* Larger clusters at the leaves. On release 1.3's netlist, 30 sinks in
  30 um cut the leaf buffers from 601 to 480 and the tree's power by about
  5% at global route, but on the netlist with the smallest sizes the same
  setting gave 597 leaf buffers, an insertion of 328 ps and 1,065 more hold
  cells, and 30 sinks in 35 or 40 um gave 500 leaf buffers for 580 to 770
  more hold cells. Neither gains in total, so the tree keeps 24 sinks in
  30 um.
* The repair buffers on the beat's fanout. The enable trees of the ingress
  beat (``remap`` cells at their roots) hold 64 buffers and 0.13 mW; they
  meet the fanout and slew limits and cannot go.
* No setup margin in the repair. It changes neither the area nor the power
  at global route.

On the grade, synthesis and the repairs put super-low Vt wherever it gains
any slack. After setup repair on the tree and on the routes, every
super-low-Vt cell whose worst path keeps 60 ps of setup slack at SS takes
low Vt, and setup repair then mends any path that the swap cut too far.
The ring node and register block, whose paths keep over 500 ps, lose all
of theirs. In release 1.3 super-low Vt took 4.3% of the grade's cells and
0.030 mW of its 0.047 mW of standard-cell leakage at TT, so this lever is
worth at most 0.03 mW of power and stands mainly for the leakage at SS.

The figures also show power in the RTL's own switching. The capture window
and parser take 1.16 mW of logic power on the base, the largest unit, and
the pass-through and ingress 0.46 mW, while they compute on every beat
whether or not the frame's headers are in it. A later RTL revision can hold
the parser's input stage when the window holds no header bytes. This
release does not change the RTL.

Margins kept
~~~~~~~~~~~~

Every layout keeps at sign-off a setup slack at SS of at least 2% of its
period (20 ps at 1.0 GHz, 16.7 ps at 1.2 GHz) and a positive hold slack at
FF in both modes. The ECO revision keeps its port budgets (500 ps at the MAC
inputs, 550 ps at the packet-buffer outputs and descriptor ready) and its
bound of 3% of instances touched. The clock tree keeps its 30 ps skew bound
and an insertion within the 350 ps limit, and we aim at the plan's 300 ps. The spares keep their
counts and distance bounds, and the metal fix stops on a negative slack
through any net it makes. Idle power at TT stays under 15% of full load.

As built
~~~~~~~~

The record runs of release 1.4 (layouts built at commit 2e676cd) gave the
base 48.87 mW and 9,336 um2, the ECO revision 48.88 mW and 9,338 um2 (136
instances touched), the grade 55.35 mW and 9,396 um2 and the compact
derivative 49.05 mW and 9,343 um2, each fix within 0.003 mW of its parent.
Setup at SS kept +35.2, +26.7, +37.8 and +56.6 ps, hold at FF +11.2, +11.2,
+8.3 and +9.5 ps in both modes. The hold buffers fell from 6,816 to 4,539 on
the base, the routed wire from 523 to 472 mm, and the idle share rose from
10.1% to 10.7%. The compact derivative misses its power goal by 0.15 mW and
is not signed off in this release. The picture below marks the base's hold
buffers, drawn by ``make hold-picture``; release 1.3's, with 6,816, is
``hold_buffers_1.3.png`` beside it. The figures by layout are in the run
record *Power and area recovery, release 1.4*.

.. figure:: hold_buffers.png
   :width: 100%
   :alt: Placement of the release 1.4 base with its hold buffers in black over the faded units

   Release 1.4 base, hold buffers in black.
