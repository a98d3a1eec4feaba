Release 1.0 layouts after the outline change
============================================

The compact derivative changed the shared layout scripts: the settings read
the derivative's file when ``OUTLINE=compact`` is given, the floorplan can
take the widest width step within a die-area goal, and the Makefile builds
each outline in its own folder from one synthesis. For the base none of this
does anything, but the stage sums hash the scripts, so every stage ran again.
We checked that the base and the ECO revision came out as released.

The release build of 1.0 was not kept, so we rebuilt its commit, 40487d2,
from an empty build folder with ``make eco`` at four threads (eight for the
router), and built commit 763d18f, which has the changed scripts, the same
way. Every stage's DEF, both routed netlists and the synthesized netlist are
the same files, byte for byte:

.. list-table:: SHA-256 of the built files (first 12 digits)
   :header-rows: 1

   * - file
     - 40487d2 (release 1.0)
     - 763d18f
   * - ``synth/chiloe_rxp.v``
     - d682955c2d4d
     - d682955c2d4d
   * - ``1_floorplan.def``
     - 2a77513ab301
     - 2a77513ab301
   * - ``4_global_place.def``
     - 65fa2bac0aa5
     - 65fa2bac0aa5
   * - ``6_place.def``
     - fd2cc8440434
     - fd2cc8440434
   * - ``7_cts.def``
     - d5ca12d637a5
     - d5ca12d637a5
   * - ``8_global_route.def``
     - 8a024c81f772
     - 8a024c81f772
   * - ``9_route.def``, ``9_route.v``
     - f8c5be4b93b1, 72cdc0c9433f
     - f8c5be4b93b1, 72cdc0c9433f
   * - ``eco_route.def``, ``eco_route.v``
     - ca390809e569, ad25e711d07e
     - ca390809e569, ad25e711d07e

The GDS files differ, because the stream writer stamps the date into the
library header, and were not compared shape by shape. Sign-off reads the DEF,
the netlists and the GDS; the release run of 1.1 compares every recorded
figure of both revisions with its row in ``runs/signoff.csv`` as well.
