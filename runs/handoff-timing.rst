Hand-off views against sign-off
===============================

``make handoff`` gives the integrator each layout of the routed block, the
base, the ECO revision (descriptor pins on the north edge, larger port
budgets) and the compact derivative, as a netlist with its SPEF, as a
Liberty timing view at SS, TT and FF, and as GDS, abstract LEF and SDC. We
timed these views again in sessions of our own and set the worst slacks
beside sign-off's, to see what an integrator who reads them would find.

We ran the comparison four times. The first run read the views as ``make
handoff`` then wrote them, with a SPEF from the layout tool's own
extraction. That extraction was the whole of the netlist's difference, so
``make handoff`` now takes each revision's SPEF from its sign-off run and
writes each corner's Liberty view from it. The second run read the views
that the changed target wrote on the release build, after the release run
of both revisions. The third changed how the views state the clock latency
and made ``make handoff-timing`` a gate that fails where any port of a view
reads better than sign-off. The fourth read all three layouts on a release
build of 1.1.

What was run
------------

``make handoff-timing`` runs
``flow/handoff_timing.tcl`` in OpenROAD, one session for each revision, corner
and view, one after the other with four threads, and then a summary in tclsh.
It builds nothing and reads the views and the sign-off outputs as they stand.
The whole run took 19 minutes, about 2 minutes for each netlist session and
10 s for each Liberty session. For each revision, at SS and at FF (and at TT
from the fourth run on), it times:

- the hand-off netlist with the hand-off SPEF and the hand-off functional SDC
  (the ECO revision's with its budgets in front), on the platform's NLDM
  libraries of the corner, regular and low Vt, and the SRAM's typical view.
  The SPEF is read before the SDC, so that the port delays count from the mean
  clock arrival on the extracted tree. Clocks are propagated, the analysis is
  on-chip variation, and recovery and removal are checked.
- the same netlist with sign-off's SPEF of the corner, which separates the
  extraction from everything else.
- the block's Liberty view of the corner, as the one cell of a wrapper netlist
  that has the block's ports.

For the wrapper, the functional SDC is read into a scratch interpreter that
only records it. Its clocks, uncertainty, case analysis, BUFx4 drivers, 4 fF
loads, port delays and the two reset exceptions on ports are then applied at
the wrapper's ports. The derates are left out, because the view was written
with them, and so are the four exceptions on the block's own pins. The port
budgets count from the mean clock arrival at the registers, which the wrapper
doesn't have, so we take the latency that the view states instead. That is
its min and max clock tree path tables at the wrapper's clock slew, plus the
driver at the port, as ``report_clock_latency -include_internal_latency``
gives them (251.9 ps early and 294.3 ps late for ``clk`` at SS). Input delays
get the late latency added for setup and the early one for hold. Output delays
lose the early latency for setup and the late one for hold.

The platform's sequential library stops OpenSTA at ``u_clock_control.u_aon_gate``,
the ICG whose enable is tied high. The registers behind it, the ingress
registers among them, then have no clock, and ``mac_tvalid`` or ``mac_tdata[3]``
have no timed path at all. Our sessions therefore read a run-time copy of the
library without the enable condition on the gate's falling arc, as sign-off
does. The layout tool times these registers without help, and the Liberty
views have setup and hold arcs on every MAC input.

Sign-off's figures are ``setup_slack_func_<corner>_ns`` and
``hold_slack_func_<corner>_ns`` of each report.json. For the port paths we
took the worst endpoint in sign-off's own endpoint list
(``timing/func/<corner>/sta.tsv``) whose path starts at an input or ends at an
output. That list holds one path for each endpoint, so an input path behind a
worse register path at the same endpoint would not show there. Our netlist
runs with sign-off's SPEF give the same port figures to 0.01 ps, so none was
hidden this time.

The first run read these files.

.. list-table::
   :header-rows: 1

   * - revision
     - hand-off views read
     - sign-off report read
   * - base
     - ``build/handoff/base``, written 2026-12-21 01:28 UTC
     - ``build/signoff-full/report.json``, written 2026-12-21 00:20 UTC, PASS
   * - ECO
     - ``build/handoff/eco``, written 2026-12-21 01:29 UTC
     - ``build/signoff-eco/report.json``, written 2026-12-21 05:24 UTC, PASS

Both hand-off netlists are the same files as the flow's routed netlists
(``9_route.v`` and ``eco_route.v``), and both reports name the DEF files that
the flow holds now. The summary checks both and writes them, with the report
dates, to ``build/handoff-timing/inputs.txt``.

First run, views from the layout tool's extraction
--------------------------------------------------

Worst slack in ps, functional mode, with the difference to sign-off in
parentheses. The paths are either all paths or only those from an input or to
an output. The Liberty view has port paths only.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - check, paths
     - sign-off
     - netlist, hand-off SPEF
     - Liberty view
     - netlist, sign-off SPEF
   * - base, SS
     - setup, all
     - 46.1
     - 40.0 (-6.0)
     -
     - 46.1 (0.0)
   * - base, SS
     - setup, ports
     - 132.7
     - 128.4 (-4.3)
     - 123.6 (-9.1)
     - 132.7 (0.0)
   * - base, SS
     - hold, all
     - 30.7
     - 29.1 (-1.6)
     -
     - 30.7 (0.0)
   * - base, SS
     - hold, ports
     - 82.3
     - 85.6 (+3.3)
     - 91.0 (+8.6)
     - 82.3 (0.0)
   * - base, FF
     - setup, all
     - 352.8
     - 350.8 (-1.9)
     -
     - 352.8 (0.0)
   * - base, FF
     - setup, ports
     - 352.8
     - 350.8 (-1.9)
     - 342.2 (-10.6)
     - 352.8 (0.0)
   * - base, FF
     - hold, all
     - 13.1
     - 14.0 (+0.9)
     -
     - 13.1 (0.0)
   * - base, FF
     - hold, ports
     - 35.2
     - 33.9 (-1.3)
     - 35.1 (-0.1)
     - 35.2 (0.0)
   * - ECO, SS
     - setup, all
     - 32.5
     - 23.2 (-9.4)
     -
     - 32.5 (0.0)
   * - ECO, SS
     - setup, ports
     - 52.2
     - 53.7 (+1.5)
     - 46.1 (-6.1)
     - 52.2 (0.0)
   * - ECO, SS
     - hold, all
     - 30.7
     - 29.0 (-1.7)
     -
     - 30.7 (0.0)
   * - ECO, SS
     - hold, ports
     - 82.4
     - 85.6 (+3.3)
     - 91.0 (+8.6)
     - 82.4 (0.0)
   * - ECO, FF
     - setup, all
     - 235.2
     - 236.6 (+1.3)
     -
     - 235.2 (0.0)
   * - ECO, FF
     - setup, ports
     - 235.2
     - 236.6 (+1.3)
     - 223.8 (-11.4)
     - 235.2 (0.0)
   * - ECO, FF
     - hold, all
     - 13.2
     - 14.0 (+0.8)
     -
     - 13.2 (0.0)
   * - ECO, FF
     - hold, ports
     - 35.2
     - 33.9 (-1.3)
     - 35.2 (0.0)
     - 35.2 (0.0)

Where the figures differ
------------------------

Every difference in the netlist column comes from the parasitics. With
sign-off's SPEF the same netlist, libraries and SDC give sign-off's figures to
0.01 ps in all sixteen rows, on the same worst paths. The hand-off SPEF
is the layout tool's own extraction with the platform's rules file, while
sign-off extracts again in OpenROAD with the same rules and its own via
resistances. The layout tool's file has 9.1% more total capacitance on both
revisions (93.2 against 85.4 pF on the base, 14% more on the median net) and
1.7% less resistance. Register paths at SS lose 6.0 ps of setup on the base
and 9.4 ps on the ECO revision, and the ``ring_in_data`` inputs gain 3.3 ps of
hold. At FF every netlist figure is within 2 ps of sign-off's.

The Liberty views were written from the same hand-off SPEF, so they carry the
extraction too, and on top of it the way they state the clock latency. The
min and max clock tree path tables match the earliest and the latest clock pin
of the block without derates. At SS and zero clock slew the base view gives
241.7 and 282.4 ps. On the same parasitics, timed with the SDC that the views
were written from, the earliest register arrives at
229.7 ps early and the latest clock pin, an SRAM's, at 296.6 ps late, which is
241.8 and 282.5 ps without the 5% derates. The SDC counts instead from one
register near the mean arrival, with derates::

    289.4 ^ u_parser.u_inner.s2_data[302]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    289.4 ^ input external delay                      (netlist, base, SS)

    294.3 ^ input external delay                      (Liberty view, base, SS)

Input setup therefore reads 4.8 ps worse in the view than in the netlist with
the same SPEF at SS (294.3 against 289.4 ps), and 8.7 ps worse at FF (178.6
against 169.9 ps). On the ECO revision the same reading costs 5.4 ps at SS and
8.6 ps at FF, and the view's ``desc_ready`` arc costs another 2.2 and 4.2 ps.
That port now runs to the north edge and puts 10 fF on its driver. We did not
trace that rest further.

For hold the view's earliest ``ring_clk`` arrival is 150.8 ps at SS, while the
reference register of the ring inputs (``u_ring_node.frame_count[1]``) arrives
at 145.4 ps early. The view therefore reads the ``ring_in_data`` hold 5.4 ps
better than flat timing, which with the extraction makes the +8.6 ps of the
table. An integrator who times hold against the view's stated latency should
keep that in mind. At FF the worst hold of the view is an output
(``pb_tdata[334]``), and it agrees with sign-off.

The driving cell, the derates and the SRAM's typical-only view made no
difference that we could see. The views were written from an SDC without
``set_driving_cell``, and the wrapper drives every input, the clocks
included, with the SDC's BUFx4. The SRAM has a typical view only, and sign-off
and our sessions both read it with the SDC's 10% derate.

Second run, views from sign-off's parasitics
--------------------------------------------

``make handoff`` now copies each revision's ``parasitics/SS.spef``,
``TT.spef`` and ``FF.spef`` from its sign-off run into the views and writes
each corner's Liberty view from that corner's file, so it needs a finished
``make signoff`` on the same build. Sign-off has one set of RC rules for
ASAP7, so the three files are the same. The second run read the views that
``make handoff`` wrote on the release build (release run at commit 40487d2,
hand-off at commit 9e60f97, written 2026-12-21 08:09 UTC) against the release
run's reports (written 06:46 and 07:59 UTC). It took 20 minutes.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - check, paths
     - sign-off
     - netlist, hand-off SPEF
     - Liberty view
   * - base, SS
     - setup, all
     - 46.1
     - 46.1 (0.0)
     -
   * - base, SS
     - setup, ports
     - 132.7
     - 132.7 (0.0)
     - 126.0 (-6.7)
   * - base, SS
     - hold, all
     - 30.7
     - 30.7 (0.0)
     -
   * - base, SS
     - hold, ports
     - 82.3
     - 82.3 (0.0)
     - 88.2 (+5.8)
   * - base, FF
     - setup, all
     - 352.8
     - 352.8 (0.0)
     -
   * - base, FF
     - setup, ports
     - 352.8
     - 352.8 (0.0)
     - 343.4 (-9.4)
   * - base, FF
     - hold, all
     - 13.1
     - 13.1 (0.0)
     -
   * - base, FF
     - hold, ports
     - 35.2
     - 35.2 (0.0)
     - 32.8 (-2.4)
   * - ECO, SS
     - setup, all
     - 32.5
     - 32.5 (0.0)
     -
   * - ECO, SS
     - setup, ports
     - 52.2
     - 52.2 (0.0)
     - 42.6 (-9.6)
   * - ECO, SS
     - hold, all
     - 30.7
     - 30.7 (0.0)
     -
   * - ECO, SS
     - hold, ports
     - 82.4
     - 82.4 (0.0)
     - 88.2 (+5.8)
   * - ECO, FF
     - setup, all
     - 235.2
     - 235.2 (0.0)
     -
   * - ECO, FF
     - setup, ports
     - 235.2
     - 235.2 (0.0)
     - 221.6 (-13.7)
   * - ECO, FF
     - hold, all
     - 13.2
     - 13.2 (0.0)
     -
   * - ECO, FF
     - hold, ports
     - 35.2
     - 35.2 (0.0)
     - 32.9 (-2.3)

The netlist with the hand-off SPEF now gives sign-off's figures in every row.
The Liberty views keep the difference that comes from how they state the
clock latency, described above. Setup at the ports reads 6.7 to 13.7 ps worse
than sign-off, hold at FF 2.3 to 2.4 ps worse, and the ``ring_in_*`` hold at
SS 5.8 ps better. The third run below changes the way the views state the
latency.

Third run, clock latency stated with derates
--------------------------------------------

The second run left the Liberty views reading some ports better than
sign-off. The cause was the clock tree path tables. The timing model states
the min and max clock tree paths of ``clk`` and ``ring_clk`` from the
earliest and the latest clock pin without the 5% derates, while every arc of
the view carries them, and sign-off counts the port budgets from a register's
derated arrival. At SS the wrapper's early ``ring_clk`` latency was 152.2 ps,
but sign-off's reference register for the ring ports
(``u_ring_node.slot_tag[1]``) arrives at 146.5 ps early, and its late arrival
is 170.1 ps against the view's 164.0 ps. Once we compared every port rather
than only the worst, 632 of 1,324 ports read hold better at SS
(``mac_tvalid`` by 6.2 ps) and 38 ring inputs read setup better (by up to
6.9 ps). ``rst_n`` read 239 ps better, because its 1 ns bound ignores clock
latency while the view's recovery arc contains it.

``make handoff`` now writes the two tables of each clock pin again in the same
session as the view. For every clock slew of the table's index it sets that
slew on the clock port and takes the earliest early and the latest late
arrival over the clock's sinks, derates and SRAM clock pins included, rounded
outwards to 0.01 ps. The latency part of a port figure can then only be
pessimistic. The arcs are unchanged::

    handoff: SS clk max clock tree rise at 0 ps slew, 283.58 ps as written, 297.76 ps with derates
    handoff: SS ring_clk min clock tree rise at 0 ps slew, 138.86 ps as written, 131.91 ps with derates

``make handoff-timing`` now also writes the worst setup and hold slack of
every port (clocks and the constant ``scan_en`` aside) and fails, with exit 1,
where the worst port row or any single port of a view is better than
sign-off. The netlist run with sign-off's SPEF stands in for sign-off port by
port, because sign-off's endpoint list keeps one path for each register. It
agreed with that list on all 2,650 port figures of each revision and corner,
to 0.01 ps. The wrapper now subtracts the view's late latency from a bound
that ignores clock latency (the 1 ns on ``rst_n`` and ``ring_rst_n``).

``make handoff-timing-bad`` writes the base's SS view with the tables as the
model gives them, times it, and passes only if the summary then fails::

    handoff timing: FAIL: base SS hold: worst port of the view 88.2 ps against sign-off's 82.3 ps
    handoff timing: FAIL: base SS hold: 632 of 1324 ports read better in the view than sign-off, most mac_tvalid by +6.21 ps
    handoff timing failed the view without derates in its clock tree tables, as it should

This run was made on a build of the base and the ECO revision at commit
c34ad17, whose DEF files equal the release build's, with sign-off's slack
check alone run on each for the SPEF and the endpoint lists. Its sign-off
figures equal the release record to 0.1 ps. The compact derivative and the
release build of 1.1 follow in the next section.

.. list-table:: Worst port slack in ps, with the difference to sign-off
   :header-rows: 1

   * - revision, corner
     - check
     - sign-off
     - view before
     - view after
   * - base, SS
     - setup
     - 132.7
     - 126.0 (-6.7)
     - 111.5 (-21.2)
   * - base, SS
     - hold
     - 82.3
     - 88.2 (+5.8)
     - 80.9 (-1.4)
   * - base, FF
     - setup
     - 352.8
     - 343.4 (-9.4)
     - 334.5 (-18.2)
   * - base, FF
     - hold
     - 35.2
     - 32.8 (-2.4)
     - 24.0 (-11.3)
   * - ECO, SS
     - setup
     - 52.2
     - 42.6 (-9.6)
     - 28.1 (-24.0)
   * - ECO, SS
     - hold
     - 82.4
     - 88.2 (+5.8)
     - 80.9 (-1.4)
   * - ECO, FF
     - setup
     - 235.2
     - 221.6 (-13.7)
     - 212.7 (-22.5)
   * - ECO, FF
     - hold
     - 35.2
     - 32.9 (-2.3)
     - 24.1 (-11.1)

The views are now pessimistic at every port, by 18 to 24 ps in port setup and
by about 11 ps in output hold at FF, where the max table holds the SRAM's late
clock pin. The closest ports sit 0.9 ps (ring input setup at SS) and 1.2 ps
(ring input hold at FF) under sign-off. That rest comes from the wrapper's
port drivers, which see a lumped pin capacitance where sign-off sees the
routed port net, and from table interpolation, neither of which is bounded
by construction. An integrator who times ``rst_n`` or ``ring_rst_n`` against
a view should subtract its stated late latency from the 1 ns bound.

Fourth run, release build of 1.1
--------------------------------

Two changes came between the third run and this one. ``make handoff`` and
``make handoff-timing`` take the compact derivative as a third layout beside
the two revisions. A first run on the derivative's own build then found 19
``ring_in_*`` inputs that read up to 0.9 ps better in the view than
sign-off, with the derates alone, and so each restated clock tree table now
also takes a margin of 2 ps outwards (``flow/handoff.tcl``). The margin is a
figure chosen from that run, not a bound: it covers the wrapper's lumped port
load and the tables' interpolation as far as these layouts show them.

This run read the build of the repeat of the release run at commit 38997fa
(*Release 1.1 sign-off*, section A repeat at the last commit), on which all
three layouts had a whole sign-off with ``--release`` and ``SIGNOFF PASS``.
``make handoff`` took 43 s for the three layouts and printed, for the base
at SS::

    handoff: SS clk min clock tree rise at 0 ps slew, 241.76 ps as written, 227.66 ps with derates and margin
    handoff: SS clk max clock tree rise at 0 ps slew, 283.58 ps as written, 299.76 ps with derates and margin
    handoff: SS ring_clk min clock tree rise at 0 ps slew, 138.86 ps as written, 129.91 ps with derates and margin
    handoff: SS ring_clk max clock tree rise at 0 ps slew, 148.89 ps as written, 158.34 ps with derates and margin

``make handoff-timing`` at SS and FF took 13 minutes 26 seconds (about one
minute for each netlist session and 5 s for each Liberty session) and
passed. TT was then added to the target's corners, and the run at SS, TT and
FF took 19 minutes 48 seconds, passed, and gave the same SS and FF rows to
the last digit. In every layout and corner the hand-off netlist with either
SPEF gave sign-off's worst setup and hold, overall and at the ports, to
0.1 ps, and the netlist with sign-off's SPEF agreed with sign-off's endpoint
list on all 2,650 port figures. Its verdict::

    handoff timing: PASS: no port of the Liberty views reads better than sign-off in setup or hold

.. list-table:: Worst port slack in ps, view against sign-off, and the single
   port closest to sign-off
   :header-rows: 1

   * - layout, corner
     - check
     - sign-off
     - view (difference)
     - closest port, view minus sign-off
   * - base, SS
     - setup
     - 132.7
     - 109.5 (-23.2)
     - ring_in_data[10], -2.88
   * - base, SS
     - hold
     - 82.3
     - 78.9 (-3.4)
     - ring_in_valid, -3.32
   * - base, TT
     - setup
     - 278.2
     - 256.4 (-21.8)
     - ring_in_data[1], -5.11
   * - base, TT
     - hold
     - 54.0
     - 47.2 (-6.8)
     - ring_in_valid, -3.13
   * - base, FF
     - setup
     - 352.8
     - 332.5 (-20.2)
     - ring_out_data[9], -5.54
   * - base, FF
     - hold
     - 35.2
     - 22.0 (-13.3)
     - ring_in_data[0], -3.16
   * - ECO, SS
     - setup
     - 52.2
     - 26.1 (-26.0)
     - ring_in_data[10], -2.87
   * - ECO, SS
     - hold
     - 82.4
     - 78.9 (-3.4)
     - ring_in_valid, -3.33
   * - ECO, TT
     - setup
     - 168.9
     - 144.1 (-24.9)
     - ring_in_data[1], -5.11
   * - ECO, TT
     - hold
     - 54.0
     - 47.4 (-6.7)
     - ring_in_valid, -3.13
   * - ECO, FF
     - setup
     - 235.2
     - 210.7 (-24.5)
     - ring_out_data[9], -5.55
   * - ECO, FF
     - hold
     - 35.2
     - 22.1 (-13.1)
     - ring_in_data[0], -3.16
   * - compact, SS
     - setup
     - 134.4
     - 103.6 (-30.8)
     - ring_in_data[3], -1.51
   * - compact, SS
     - hold
     - 86.4
     - 66.5 (-20.0)
     - ring_in_data[12], -1.08
   * - compact, TT
     - setup
     - 281.2
     - 255.0 (-26.2)
     - ring_in_valid, -2.30
   * - compact, TT
     - hold
     - 55.4
     - 34.0 (-21.4)
     - ring_in_data[12], -2.41
   * - compact, FF
     - setup
     - 358.8
     - 334.8 (-24.0)
     - ring_in_data[0], -2.67
   * - compact, FF
     - hold
     - 36.2
     - 15.4 (-20.8)
     - ring_in_data[13], -3.27

Every port of every view is now worse than sign-off, by 1.08 ps at the
closest (a ring input of the compact derivative, at SS) and by up to 104 ps.
The worst port figure drops by 20 to 31 ps in setup. In hold at FF it drops
by 13 ps on the base and the ECO revision, where the view's worst port is
``scan_out[12]``, and by 21 ps on the compact derivative, at
``pb_tkeep[8]``; at TT by 7 and 21 ps. These are the figures of the
integration notes.

``make handoff-timing-bad`` then took 10 s and failed the base's SS view with
the tables as the model writes them, as it should::

    handoff timing: FAIL: base SS hold: worst port of the view 88.2 ps against sign-off's 82.3 ps
    handoff timing: FAIL: base SS setup: 38 of 1326 ports read better in the view than sign-off, most ring_in_data[10] by +6.93 ps
    handoff timing: FAIL: base SS hold: 632 of 1324 ports read better in the view than sign-off, most mac_tvalid by +6.21 ps
    handoff timing failed the view without derates in its clock tree tables, as it should

Fifth run, the 1.2 GHz grade
----------------------------

The grade's views come from the same script with its own SDC (the core
period, the ring period and the budgets set ahead of the base's file) and
its three cell flavors. Its cells are faster and its slews differ from the
base's, so the fixed 2 ps by which the clock tree tables are widened was
tried on it before the release run, on the grade's recorded sign-off build,
with ``make handoff`` and ``make handoff-timing`` given the grade alone.
The sessions took 7 minutes::

    handoff timing: fast SS setup: none of 1326 ports reads better in the view than sign-off, closest ring_out_data[14] at -1.46 ps
    handoff timing: fast SS hold: none of 1324 ports reads better in the view than sign-off, closest ring_in_first at -2.28 ps
    handoff timing: fast TT setup: none of 1326 ports reads better in the view than sign-off, closest ring_out_data[10] at -3.04 ps
    handoff timing: fast TT hold: none of 1324 ports reads better in the view than sign-off, closest ring_in_first at -2.36 ps
    handoff timing: fast FF setup: none of 1326 ports reads better in the view than sign-off, closest ring_out_data[10] at -3.86 ps
    handoff timing: fast FF hold: none of 1324 ports reads better in the view than sign-off, closest ring_in_data[11] at -2.62 ps

.. list-table:: Worst port slack of the grade, sign-off against the Liberty view (ps)
   :header-rows: 1

   * - corner
     - check
     - sign-off
     - view (difference)
   * - SS
     - setup
     - 58.1
     - 28.0 (-30.1)
   * - SS
     - hold
     - 84.5
     - 64.7 (-19.9)
   * - TT
     - setup
     - 201.8
     - 174.8 (-26.9)
   * - TT
     - hold
     - 51.9
     - 32.1 (-19.9)
   * - FF
     - setup
     - 273.4
     - 247.2 (-26.1)
   * - FF
     - hold
     - 31.4
     - 13.6 (-17.8)

The netlist with sign-off's SPEF gave sign-off's worst setup and hold to the
last digit at every corner, and agreed with sign-off's list on 2,650 port
figures. On the release build of 1.2, ``make handoff`` (60 s) and ``make
handoff-timing`` (28 min 14 s, all four layouts) gave the same lines and
figures for the grade, and for the other three layouts those of the fourth
run, and ended with::

    handoff timing: PASS: no port of the Liberty views reads better than sign-off in setup or hold

``make handoff-timing-bad`` failed the base's view without derates as
before, in 11 s. Every port of the grade's views reads worse than sign-off, the
closest by 1.46 ps, a ring output at SS, against 1.08 ps on the compact
derivative. The margin still covers what the derates leave, so it was not
changed. As before it is a figure from runs and not a bound: the closest
ports are again ring ports, whose arcs differ from sign-off by up to about
1 ps through the pin's lumped load.

Sixth run: the fixed layouts of release 1.3
-------------------------------------------

``make handoff`` now writes the views of the four layouts with the
remote-offload metal fix, which integration takes. On the build of their
record runs (commit fdea008 for the hand-off) it took 70 s, and ``make
handoff-timing`` took 88 minutes, at three threads beside the release run of
1.3. The netlist with the hand-off SPEF and with sign-off's gave sign-off's
worst setup and hold to the last digit on all four, at every corner, and
agreed with sign-off's list on 2,650 port figures each. It ended with::

    handoff timing: PASS: no port of the Liberty views reads better than sign-off in setup or hold

The closest port reads 0.92 ps worse in the view than in sign-off
(``ring_in_data[0]``, setup at SS on the compact derivative with the fix),
so the fixed 2 ps margin still covers every port. ``make handoff-timing-bad``
now takes the first layout of the list, the fixed base, and failed its view
without derates as it should (38 of 1,326 ports better in setup at SS, 632
of 1,324 in hold). The fixed base's LEF is byte for byte the LEF written
from its parent's routed database.

Not checked
-----------

The shift mode, which the views do not model (its SDC is handed off as it
stands), the views' minimum period and pulse width checks and the LEF's
geometry were not compared. The LEF was read, and the
wrapper linked against it and the view without a warning. The views
keep a setup arc on ``rst_n`` and ``ring_rst_n`` with the block's clock latency
inside it, while the SDC bounds these inputs with a max delay that ignores the
latency. Their slack in the view (774 ps at SS) can't be compared with
sign-off's recovery slack (542 ps), and both are far from the worst.

A new sign-off run of any layout changes the sign-off column, and the
target must be run again after it. ``build/handoff-timing/summary.csv`` holds
the rows of the table, and the make output ends with the same rows as plain
text.

Release 1.4
-----------

``make handoff`` wrote the four fixed layouts' views again on the build of
release 1.4's record runs (72 s), and ``make handoff-timing`` on them took
80 minutes beside the release run. The netlist with sign-off's SPEF still
agreed with sign-off's list on 2,650 port figures on every layout and
corner, but the views no longer stay pessimistic at every port::

    handoff timing: FAIL: rco SS setup: 1 of 1326 ports read better in the view than sign-off, most ring_out_data[6] by +0.30 ps
    handoff timing: FAIL: eco_rco SS setup: 1 of 1326 ports read better in the view than sign-off, most ring_out_data[6] by +0.29 ps
    handoff timing: FAIL: fast_rco SS setup: 8 of 1326 ports read better in the view than sign-off, most ring_out_data[12] by +5.16 ps
    handoff timing: FAIL: fast_rco SS hold: 5 of 1324 ports read better in the view than sign-off, most ring_out_data[11] by +3.45 ps
    handoff timing: FAIL: fast_rco TT setup: 2 of 1326 ports read better in the view than sign-off, most ring_out_data[11] by +0.14 ps

The compact derivative's view passed at every corner (closest port
0.47 ps under sign-off), and the fixed base and ECO revision passed at TT
and FF. Every port that reads better is a ``ring_out_data`` bit, on the
ring clock, so the fixed 2 ps margin over the restated clock tables no
longer covers the ring outputs of the recovered layouts. The cause was not
traced, and the views were not regenerated with a wider margin, so the
hand-off views of release 1.4 are not validated against sign-off for those
ports; release 1.3's views stand validated for release 1.3's layouts.
