Remote-offload metal fix
========================

``flow/remote_offload.tcl`` makes the fix of *Chiloe-RXP interface*, section
"Remote checksum offload", on a routed layout with the spares of release
1.3 (``make rco`` and ``make eco-rco``). It finds the parser's stage-1 GUE
registers and the two inner L4 mode bits of the parse result by name, takes
the nearest unused spares of each kind, rewires them, routes the touched
nets again incrementally and checks that no cell of the base layers changed.
The gate-level form is in *Chiloe-RXP design plan*, section "Spare cells and
metal-only changes". Slacks below are the stage's own at SS and FF on the
global-route estimate, unless they name sign-off.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try (commit)
     - what happened
     - fix that followed
   * - 1 (6638f0c)
     - The stage stopped at once: no register
       ``u_parser.u_outer.s1_gue_first[7]``. The database keeps the escapes
       of the names (``s1_gue_first\[7\]``).
     - Register names are looked up without their escapes.
   * - 2 (6638f0c)
     - No register matched ``u_parser.u_outer_delay.pipe[0]*``: the pattern
       was written without braces, so Tcl took the escapes out of it.
     - Patterns in braces.
   * - 3 (6638f0c)
     - The fix went through on the base: 11 spares, 25 nets routed again, no
       router violation, base layers unchanged, hold through the new nets
       +27.4 ps at FF. A first sign-off of the fixed base (``--only
       logic,timing,layout``) passed ``frozen``, ``equiv``, ``rtl``,
       ``slack``, ``electrical`` and ``routing``, with the spare flip-flops
       matched to the patched RTL's three new registers. Its ``power`` and
       ``ir`` checks could not run, because the workload on the fixed
       netlist failed against the unpatched model (frame 6, inner L4 status
       0 where the old rule gives 2), which shows the fix at gate level.
     - The patched model and testbench.
   * - 4 (16a1214)
     - The plan's review (M1 in *Chiloe-RXP design review*) found that the
       stage-3 and stage-4 flip-flops hung on leaves 45.6 and 43.8 um from
       their nearest sinks: the delay line is one flattened 128-bit register,
       so each stage pattern matched a single bit.
     - Each flip-flop joins the parse group's leaf whose nearest register is
       closest, found by walking the tree down from the group's gate.
   * - 5 (3c78e20)
     - The stage stopped: no parse leaf within 10 um of
       ``spare_83_dffhqnx1_0``, the spare flip-flop nearest the parse
       result, which stands among the descriptor's registers.
     - Only a spare flip-flop within 10 um of a parse leaf is taken.
   * - 6 (3c78e20)
     - The fix goes through on all four layouts; the figures below.
     -

As built
--------

.. list-table:: The fix as built (stage log and report of each layout, commit 3c78e20)
   :header-rows: 1

   * - layout
     - spares used (islands)
     - farthest spare from its point (um)
     - flip-flops to their leaf's nearest register (um)
     - nets routed again
     - router violations
     - setup SS / hold FF through the new nets, routed estimate (ps)
   * - ``chiloe_rxp_rco``
     - 11 (35, 51, 52, 67, 83, 84)
     - 14.1
     - 0.7, 2.0, 8.3
     - 25
     - 0
     - +666.7 / +35.5
   * - ``chiloe_rxp_eco_rco``
     - the same 11
     - 14.1
     - 0.7, 2.0, 8.3
     - 25
     - 0
     - +666.7 / +35.7
   * - ``chiloe_rxp_compact_rco``
     - 11 (29, 35, 47, 61)
     - 18.4
     - 0.8, 4.5, 2.2
     - 23
     - 0
     - +663.0 / +25.2
   * - ``chiloe_rxp_fast_rco``
     - 11 (34, 51, 66, 67, 83)
     - 15.9
     - 0.3, 0.7, 9.2
     - 24
     - 0
     - +483.4 / +25.4

Every fixed layout kept all cells of its parent, fill included, in place
(the stage's own check, and sign-off's ``frozen`` with 0 cells added,
removed, resized or moved). The ECO revision's fix takes the same spares as
the base's, because the ECO script left every spare where it stood.

.. list-table:: Sign-off of each parent and its fix, from the record runs (ps)
   :header-rows: 1

   * - layout
     - WNS setup SS, parent / fixed
     - WNS hold FF, parent / fixed
     - cone setup SS, parent / fixed
     - cone hold FF, parent / fixed
     - worst new path
   * - base
     - +50.2 / +50.2
     - +11.9 / +11.9
     - +748.3 / +677.4
     - +34.7 / +32.8
     - hold, stage 2 to stage 3 flip-flop
   * - ECO revision
     - +41.0 / +41.0
     - +11.9 / +11.9
     - +748.3 / +675.2
     - +34.7 / +31.6
     - hold, stage 2 to stage 3 flip-flop
   * - compact
     - +74.4 / +74.4
     - +8.2 / +8.2
     - +763.5 / +672.4
     - +30.6 / +25.6
     - hold, ``s1_gue_first[6]`` to the stage-2 flip-flop
   * - 1.2 GHz grade
     - +33.0 / +33.0
     - +11.6 / +11.6
     - +584.2 / +500.4
     - +34.0 / +23.9
     - hold, stage 3 to stage 4 flip-flop

The cone is every path that ends at the two inner L4 mode bits of the parse
result, or at one of the new flip-flops. Before the fix its worst setup path
comes from the outer delay line into the mode bits; the fix adds the
clearing NAND2 and inverter there, and that path loses 71 to 91 ps of its
500 to 760 ps. The closest new path is hold between two rewired flip-flops,
at +23.9 ps on the grade, which needs no repair. The whole block's worst
setup and hold are unchanged on every layout. All four fixed layouts gave
``SIGNOFF PASS`` with 28 checks passed in their record runs at 72e7d01, and
all their project checks passed.

What was not done
-----------------

No repair from spare buffers was written, because no new path missed; the
stage stops on a negative slack instead. The fix's three flip-flops are not
in a scan chain, so their faults are left to functional patterns.
