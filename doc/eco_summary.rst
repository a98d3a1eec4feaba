Chiloe-RXP ECO revision summary
===============================

The ECO revision follows the top's next floorplan, which moves the queue
manager north. It is built by a script on the routed base (``make eco``),
with the RTL (commit 4c9bb77) and the clock tree of the base unchanged, so
both revisions have the same function, netlist registers and clocks. Both
are delivered, since the floorplan awaits approval.

What changed
------------

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - ``desc_valid``, ``desc_ready``, ``desc_data[95:0]``
     - east edge, top part
     - north edge, M5, x = 100.48 um (``desc_data[0]``) to 140.46 um
       (``desc_valid``), in bus order, ``desc_ready`` at 140.08 um
   * - MAC input budget (``mac_*``)
     - 400 ps
     - 500 ps
   * - data and descriptor budgets (``pb_*``, ``desc_*``)
     - 400 ps
     - 550 ps
   * - ring and scan ports, SRAMs, every other pin, die, clock tree
     - as built
     - unchanged

Budgets count from the mean clock arrival at the block's registers, as in
the base. The ECO revision's functional SDC is the base's, read with the
three budgets set (``mac_input_budget``, ``data_output_budget``,
``ready_input_budget``, in ps).

What the script did
-------------------

It moved the 98 descriptor pins, routed their nets again, and then let
timing repair only take buffers out and put them in, so that the hold
buffers that the base had put on ``desc_ready`` could go. Hold was repaired
where it missed. Only new cells were placed, and only the nets of touched
cells were routed again.

Sign-off's ``frozen`` check compares the ECO layout with the routed base
and counts the changed standard cells (taps and fill left out). A resized
cell is legalized again, so it is counted as moved as well.

.. list-table::
   :header-rows: 1

   * - change (sign-off's ``frozen`` check)
     - cells
   * - added (buffers)
     - 146
   * - resized (all of them also moved)
     - 40
   * - moved
     - 53
   * - removed (buffers)
     - 168
   * - sum of the four counts, of the base's 63,724 cells and SRAMs
     - 407 (0.64%, limit 3% or 1,911)
   * - distinct cells touched (added, moved, removed)
     - 367 (0.58%)
   * - nets routed again
     - 650

The sum is what the sign-off goal bounds. The script's own log counts 304
nets routed again, those whose wires it destroyed. Sign-off's 650 counts
every net whose wiring differs from the base's, so it also takes in
neighbours that the router moved aside.

.. figure:: eco_pins.png
   :width: 100%
   :alt: Placement of the ECO revision, descriptor unit and pins highlighted

   ECO revision, with every unit but the descriptor faded.

The picture is drawn by ``make unit-pictures`` from the ECO revision built
by ``make eco``. The 98 ``desc_*`` pins are on the north edge, while their
port buffers stay in their column at the east edge (x = 141.1 um, y = 122.6
to 211.1 um), since only new cells were placed. Each descriptor net now runs
from that column to the north edge, up to 130 um for ``desc_data[0]``
against about 1 um in the base.

Sign-off
--------

``signoff/chiloe_rxp_eco.toml`` holds the ECO revision to the base's limits,
with the budgets above, a ``[frozen]`` table that keeps ports, logic, clock
tree and outline against the routed base, and a goal on the sum of the
changed cells. Its whole run with ``--record`` at commit 4bc8a78 wrote its row
of ``runs/signoff.csv`` and said ``SIGNOFF PASS chiloe_rxp_eco: 29 passed``,
and the release run (``make signoff SIGNOFF_ARGS=--release`` from an empty
build folder, commit 40487d2) signed off both revisions, comparing
each with its recorded row.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, release run)
     - base revision
     - ECO revision
   * - setup WNS at SS, at the revision's own budgets
     - +46.1 ps
     - +32.5 ps
   * - hold WNS at FF, both modes
     - +13.1 ps
     - +13.2 ps
   * - clock latency, skew, port skew
     - 268.0, 24.6, 13.2 ps
     - 268.2, 24.5, 13.2 ps
   * - standard-cell area, wire
     - 10,190 um2, 523 mm
     - 10,181 um2, 529 mm
   * - power on the workload, IR drop
     - 50.4 mW, 0.47%
     - 50.4 mW, 0.47%
   * - DRC, LVS, routing, equivalence, bench, gate simulation
     - pass
     - pass
   * - frozen: cells added, resized, moved, removed; nets rerouted
     - 
     - 146, 40, 53, 168; 650
   * - verdict of the release run
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``

Hand-off
--------

``make handoff`` writes both revisions' views into ``build/handoff/base``
and ``build/handoff/eco``: GDS, routed netlist, abstract LEF, the SPEF that
each revision's sign-off run extracted and timed, Liberty timing views at SS,
TT and FF written from it, and the SDC of the functional and shift modes. The
SRAM has typical timing views only, so every path through it is an estimate
in both revisions, and the SRAM is an empty cell in the GDS. The *Chiloe-RXP
integration notes* give the port timing, clocks and power of both revisions.

Release 1.3
-----------

In release 1.3 the same script runs on the base with its spare cells, and
leaves every spare where it stands. It touches 285 cells there (89 added,
35 resized, 43 moved, 118 removed) and the revision signs off with setup
+41.0 ps at SS and hold +11.9 ps at FF. Integration takes it with the
remote-offload metal fix on top, as ``chiloe_rxp_eco_rco``, whose views
``make handoff`` writes into ``build/handoff/eco_rco`` (*Chiloe-RXP
remote-offload metal fix summary*).

Release 1.4
-----------

In release 1.4 the same script runs on the recovered base (smaller cells,
fewer hold buffers, the SDC read again on the estimated wires before the
repair). It touches 134 of 66,802 instances (72 added, 6 resized or moved,
56 removed, 0.20%) and routes 114 nets again. The revision signs off at
48.88 mW and 9,337 um2, with setup +26.7 ps at SS and hold +11.2 ps at FF
(record run at commit 2e676cd's flow). With the metal fix on top the fix's
nets keep +576.0 ps of setup and +33.0 ps of hold.
