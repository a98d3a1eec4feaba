Release 1.1 layouts after the speed grade change
================================================

The 1.2 GHz grade changed files that every layout reads. The functional
constraints now take the core period, the port budgets and the scan port
budget as variables with the base's values as defaults, the settings read
the grade's file when ``GRADE=fast`` is given, the floorplan can take a
fixed die width, and the Makefile builds the grade in a folder of its own.
For the three released layouts none of this changes a value, but the stage
sums hash the constraints and scripts, so synthesis and every stage ran
again. We checked that the base, the ECO revision and the compact
derivative came out as released.

We built release 1.1's commit, 232d6bf, from an empty build folder with
``make gds eco`` and ``make OUTLINE=compact gds`` at four threads (eight for
the router), and built commit 4cb8e4e, which has the changed files, the same
way. Every stage's DEF, the routed netlists and the synthesized netlist are
the same files, byte for byte:

.. list-table:: SHA-256 of the built files (first 12 digits)
   :header-rows: 1

   * - file
     - 232d6bf (release 1.1)
     - 4cb8e4e
   * - ``flow/synth/chiloe_rxp.v``
     - d682955c2d4d
     - d682955c2d4d
   * - ``flow/1_floorplan.def``
     - 2a77513ab301
     - 2a77513ab301
   * - ``flow/4_global_place.def``
     - 65fa2bac0aa5
     - 65fa2bac0aa5
   * - ``flow/6_place.def``
     - fd2cc8440434
     - fd2cc8440434
   * - ``flow/7_cts.def``
     - d5ca12d637a5
     - d5ca12d637a5
   * - ``flow/8_global_route.def``
     - 8a024c81f772
     - 8a024c81f772
   * - ``flow/9_route.def``, ``flow/9_route.v``
     - f8c5be4b93b1, 72cdc0c9433f
     - f8c5be4b93b1, 72cdc0c9433f
   * - ``flow/eco_route.def``, ``flow/eco_route.v``
     - ca390809e569, ad25e711d07e
     - ca390809e569, ad25e711d07e
   * - ``compact/1_floorplan.def``
     - efdaebfbac6b
     - efdaebfbac6b
   * - ``compact/6_place.def``
     - 5b2f750e465e
     - 5b2f750e465e
   * - ``compact/9_route.def``, ``compact/9_route.v``
     - e055b529a8f7, b43ffb0bf332
     - e055b529a8f7, b43ffb0bf332

The hashes of release 1.0's base files are the same as in its own rebuild,
so the base and the ECO revision are still the files of 1.0. The three GDS
files differ only in the date stamps of their library and structure
headers. We read both copies of each with scripts/gds_records.py, with the dates of
the BGNLIB and BGNSTR records set aside, and every other record is the same
(11,933,787 records in the base's, 11,955,187 in the ECO revision's and
10,170,876 in the derivative's).
