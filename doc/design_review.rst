Chiloe-RXP design review
========================

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it. A second reading of the plan
added the cases S1 to S4. Each of these was fixed in the plan and the
specification before the RTL was written, and each is covered by a named
testbench run or flow run. E1 and E2 came from timing the first routed base
at the ECO revision's budgets, and were fixed in the RTL before its freeze.
C1 to C4 came from the review of the compact derivative's section of the plan,
G1 to G4 from the review of the 1.2 GHz grade's section, M1 to M7 from
the review of the section on spare cells and metal-only changes, and P1 to
P7 from the review of the section on power and area recovery. Each of these
reviews started from the requirements and the section alone, apart from the
section's writing, and worked cases through them on the first build's
reports. Testbench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-beat frame then idle: a root gate enabled by ``mac_tvalid``
       alone stops after one edge and strands the beat; the descriptor group
       closes with the FIFO full; the lookup group never clocks the clear
       sweep while the MAC is idle.
     - serious
     - Every valid bit is on the always-on group. A group's enable is
       ``mac_tvalid``, the core reset and every valid or busy bit it depends
       on, held two cycles.
     - ``idle``, ``core_reset``
   * - R2
     - Back-to-back one-beat frames: frame *k*'s parse ends about six windows
       later, when the capture register already holds frame *k+6*.
     - serious
     - The parser sums the bytes it consumes from its own copy of the window
       and passes 16-bit sums down the pipe; the checksum units keep one sum
       per frame.
     - ``minimum``
   * - R3
     - ``desc_ready`` registered at the port takes a descriptor twice or
       loses one when ready drops for a cycle, or halves the rate.
     - serious
     - ``desc_ready`` drives the FIFO pop and the output register's load
       enable directly; that path is budgeted on its own.
     - ``backpressure``
   * - R4
     - A table write retried just after reset meets the 256-cycle clear
       sweep on a single-port SRAM, and either the write or the clear of a
       row is lost.
     - serious
     - Table accesses are answered not ready until the sweep ends.
     - ``core_reset``
   * - R5
     - A toggle handshake replays the last request after either side
       resets.
     - serious
     - Four-phase handshake; after its own reset each side acts only after
       seeing the other idle.
     - ``core_reset``, ``ring_reset``
   * - R6
     - A node that leaves reset mid-frame takes a data flit for a command
       flit and puts the next node out of step.
     - serious
     - A first-flit bit on the ring; a node drops flits after reset until a
       first flit, and discards a frame cut short.
     - ``ring_reset``
   * - R7
     - A core reset cuts frames at both data ports, and the MAC side resumes
       mid-frame.
     - serious
     - Exact edge count to the first beat looked at; drop until a frame
       boundary; a null beat with ``tlast`` and ``terr`` closes the cut
       frame.
     - ``core_reset``
   * - R8
     - The ECO's 550 ps outputs timed from the clock port against a frozen
       300 ps tree.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels. The routed base is also timed at the
       ECO's budgets in a what-if run.
     - ``make eco-what-if`` on the first routed base (the run's record in
       ``runs/``); it found E1 and E2
   * - R9
     - One flow at line rate reads the same two SRAMs every cycle, so a ring
       write waits for ever.
     - moderate
     - The wait is bounded at 16 cycles; the write then takes the SRAM and
       the lookup uses the other way and the stash, or reports table busy.
     - ``contention``
   * - R10
     - Zero UDP checksums counted as failures over IPv4, and for GUE over
       IPv6 where tunnels allow them.
     - moderate
     - Zero over IPv4 means no checksum; over outer IPv6 only where the GUE
       port's zero-checksum enable is set.
     - ``exceptions``, ``workload``
   * - R11
     - A controller that fills every slot with retried requests leaves no
       gap for a node's response.
     - moderate
     - The controller keeps one request outstanding per node.
     - ``ring``
   * - R12
     - Two rows of SRAMs with halos need about 90 um, more than the
       northern 40% of the die.
     - moderate
     - The SRAMs take the northern 90 um and the data band the southern
       105 um, with the MAC pins below the SRAM block.
     - floorplan check in CI, placement run
   * - S1
     - A node starts its six-flit response when its input is idle, and the
       next cycle another node's request arrives and must leave while the
       output is busy.
     - serious
     - An eight-flit bypass queue holds arriving flits while a response is
       sent; a response starts only between output frames.
     - ``ring``
   * - S2
     - After a core reset an idle cycle inside a frame is taken for a
       boundary, and the frame's tail is parsed as a new frame.
     - serious
     - Only a beat with ``tlast`` marks a boundary after reset; the first
       frame to end after a reset is dropped. Gaps inside frames are legal.
     - ``core_reset``
   * - S3
     - A core reset while the ring side waits for acknowledge leaves both
       sides waiting for ever.
     - serious
     - The core holds a core-active flag low until it sees the request low;
       the ring side withdraws a request on seeing that flag low and answers
       it not ready.
     - ``core_reset``
   * - S4
     - After a core reset the packet buffer holds frames without
       descriptors, and a consumer cannot pair frames and descriptors again.
     - serious
     - The null beat is a resynchronisation mark: the consumer discards it
       and every earlier frame without a descriptor, and the next descriptor
       has sequence number 0.
     - ``core_reset``
   * - E1
     - At the ECO revision's 550 ps on ``desc_ready``, the path into the
       descriptor FIFO's pop and the output register's load enable misses
       setup by 95.6 ps on the routed base, and by 130.4 ps with the
       descriptor pins on the north edge.
     - serious
     - Fixed in the RTL: the FIFO store writes every accepted descriptor at
       the write pointer whatever ``desc_ready`` does, and ``desc_ready``
       selects between two next states computed from registers, held as
       kept wires. On the rebuilt base the path misses by 20.4 ps (57.2 ps
       from the north edge); what is left is hold buffering on the port's
       trunk, with 52.8 ps of hold slack at FF, which the ECO revision can
       trim (see the ECO what-if record).
     - ``make eco-what-if``
   * - E2
     - At the ECO revision's 500 ps on the MAC inputs, ``mac_tvalid`` into
       the OR of the root clock-gate enables misses setup by 46.5 ps.
     - serious
     - Fixed in the RTL: the root gates take the registered beat valid, and
       the ingress register hangs from the always-on clock behind its own
       gate on ``mac_tvalid``. The MAC inputs now hold 137.3 ps at the ECO
       revision's budget on the rebuilt base.
     - ``make eco-what-if``, ``idle``, ``workload``

Compact derivative
------------------

The compact derivative's section of the plan was reviewed before its layout
by reading the requirements and that section only, working through area and
pin counts, the SRAM paths, routing at the centre, the grid and IR drop, and
the clock insertion. No fault was found in the pin counts, the SRAM paths or
the insertion estimate. The four findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The requirements set the outline at 50% starting utilisation, and a
       derivative at 70% departs from it.
     - serious
     - The base and the ECO revision keep the 50% outline, checked in CI as
       before. The derivative is held to its own locked limits (die area at
       most 22,000 um2) and to 70% by the floorplan check with
       ``--outline compact``. The requirements name one outline only, which
       is noted in the README.
     - floorplan check of both outlines in CI, sign-off goals
   * - C2
     - Placed at 0.72 with the first outline, every region but the SRAM
       channels ends at 72 to 74% after repair, against the 0.62 at which
       the base's parser already overflowed by one or two. The cut through
       the parser carried about 1,600 nets, not 1,160, and M2 and M6 had
       fewer free tracks than counted.
     - serious
     - The die takes the widest width step within the goal (120.96 um, 70.3%
       against 70.9%). The top SRAM row sits on the highest grid line below
       the core top, and the rows stand 1.2 um apart instead of 5.52 um.
       The free rows grow from 13,972 to 14,489 um2 and the band from 10,110
       to 10,930 um2, so the band ends near 69% after repair. The track
       count in the plan is corrected.
     - floorplan check, global placement and global route of the compact
       outline (``runs/compact-floorplan.rst``)
   * - C3
     - The next top floorplan puts the descriptor pins on the north edge at
       550 ps. The derivative fits only the present one, and the ECO
       revision's pin span (x = 100.48 to 140.46 um) runs past its east edge.
     - moderate
     - The derivative serves the present top floorplan, as the plan now
       says. A compact ECO revision would put the descriptor pins over the
       east strip (x = 87.1 to 119.3 um on M5); it is not built and is
       listed as open in the README.
     - open
   * - C4
     - The IR estimate scaled the drop by the whole core (1.4 times), but
       the SRAMs and their power don't shrink, and the logic's rows shrink
       about 1.6 times.
     - minor
     - The estimate is about 0.75%, still within 3%.
     - sign-off IR drop of the compact outline
   * - G1
     - The grade's section said that CI counts the super-low-Vt share of the
       placed grade, but CI's share check read the base's routed netlist,
       which has none, so the grade's 28% was judged only by the whole
       sign-off's project checks.
     - moderate
     - CI counts the share of the grade's placed netlist
       (``make GRADE=fast slvt-share`` on ``build/fast/6_place.v``), and
       the project checks count the routed one.
     - CI, project check of the grade
   * - G2
     - ``mac_tvalid`` also drives the enable of the ingress beat gate, whose
       enable is checked at the gate's own clock pin early in the tree, so
       the tree does not cancel out of that path. At sign-off of the first
       build the port delay ended at 603.3 ps and the enable was reached at
       754.6 ps, through two hold buffers, with 90.2 ps of slack: about
       240 ps inside, not the 470 ps that the port table gave all MAC pins.
     - moderate
     - The port table gives the gate's enable a row of its own at about
       240 ps inside and names it as a second port path to watch, and the
       path classes report ``mac_tvalid`` apart from the data pins.
     - path classes at every stage, sign-off slack
   * - G3
     - The beat sum's second stage also updates the frame length (a 14-bit
       add that saturates), the oversize flag and the MAC error in the same
       enabled stage as the running pair. The length add is a second loop
       with a carry chain, and the stage's worst path at sign-off was
       ``s1_first`` to ``length[8]`` at +126.2 ps, not the pair's +317 ps.
     - minor
     - The section names the length accumulator as the second loop and
       gives the whole stage a row, and the path classes report the stage,
       the pair and the length loop apart.
     - path classes at every stage
   * - G4
     - The parser's worst path at the first placement was the padding sum
       (``s2_padding`` to ``s3_padding``, a carry-save tree and an
       end-around adder), not the header or pseudo-header sum. Its last ten
       cells were already super-low Vt, and the section's "20 to 25%"
       misstated the gain: at SS a super-low-Vt full adder is about 19%
       faster than the low-Vt one and 38% faster than the regular one
       (``FAx1`` 45.3, 55.8 and 73.8 ps).
     - minor
     - The row names the padding, prefix and header sums, and the section
       puts the remaining lever on the full-adder levels that are still low
       Vt.
     - path classes at every stage
   * - M1
     - The fix hung each spare flip-flop on the clock of the nearest register
       of its parser stage, found by name, but the delay line is one
       flattened register of 128 bits, so each pattern matched a single bit.
       The stage-3 and stage-4 flip-flops of the base landed on leaves 45.6
       and 43.8 um from their nearest sinks, each leaf gained about 47 um of
       wire and 6.7 ps of clock delay at SS, and on the grade one flip-flop
       was 55 um from its leaf.
     - moderate
     - The fix walks the parse group's tree down from its root gate, hangs
       each flip-flop on the leaf whose nearest register is closest, and
       takes only a spare flip-flop within 10 um of a parse leaf (0.7, 2.0
       and 8.3 um on the base). The stage stops if none is left.
     - the fix stage on every layout, sign-off slack and clocks of the
       fixed layouts
   * - M2
     - The section's distance table still held names in place of figures.
     - minor
     - The table gives the placed figures of all three outlines, outside
       and inside the SRAM field, and the floorplan check holds them.
     - floorplan check (CI)
   * - M3
     - The section said that the fix takes two islands, with stages 2 and 3
       in one of them. The stage takes each spare near the point it serves,
       and used six islands on the base, four on the compact derivative and
       five on the grade.
     - moderate
     - The section lists where each gate's spare is taken, as the stage
       does it.
     - the fix stage's spare report
   * - M4
     - The section's regression rule against release 1.2 had no figures. On
       the grade the repaired global route had 4 congested edges against 1,
       and the asynchronous group's worst slack at placement fell from
       649.4 to 571.7 ps, both outside the rule.
     - moderate
     - The rule applies to the core-clock groups, since the ring crossings
       keep over 500 ps against their 1.0 ns bound. The grade's congestion
       miss is stated, with its 4 edges cleared by the detailed router and
       judged by sign-off's routing and DRC. The run record of the base
       layers gives the comparison of all three outlines.
     - run record of the base layers, sign-off routing and DRC
   * - M5
     - The section's last step repaired hold and slew with spare buffers,
       but the stage holds no such repair. Its hold estimate (about 30 ps
       of clock to output and inverter at FF) was low: the base's fix report
       gives 55.5 and 10.7 ps, and 135 ps of clock to output at SS.
     - moderate
     - The section states that the stage times every new net and stops on a
       negative slack, since this fix needed no repair, and takes the
       report's figures.
     - the fix stage on every layout, sign-off slack
   * - M6
     - An island has 45 signal pins, so 90 stuck-at faults, not 92.
     - minor
     - Corrected in the section.
     - none needed
   * - M7
     - The section said that after a core reset the flag is qualified by the
       stage's go-inner bit, which has no reset. It is the result's valid,
       whose stage bits are on the always-on clock and are reset, that keeps
       a stale flag from being read.
     - minor
     - Corrected in the section.
     - ``+test=remote_offload`` (core resets with R frames in flight)

Power and area recovery
-----------------------

The plan's section on power and area recovery was reviewed after the trial
sign-offs and before the release run, by reading the requirements, the
recovery's goals and the section, and working through hold at FF with the
smaller margins by endpoint class, the ECO revision's budgets and change
bound on a recovered base, setup on the grade after the threshold
recovery, the idle share, the spares' counts and bounds and the metal fix's
cone, on the breakdowns and sign-off tables of release 1.3 and of the
trials. The ECO revision (0.34% of instances touched, worst port path
+35.3 ps in the flow), the idle share (about 10.6% on the base and 10.7% on
the grade, estimated from the groups), the spares (97 islands, 39.0 and
81.1 um on the base trial) and the metal fix (+32.8 ps hold, +572.6 ps
setup through its nets on the base trial) held. The seven findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The compact derivative misses its power goal in every trial: 49.05 mW
       with the final flow against 48.9 mW. With 29.89 mW of SRAMs its
       standard cells may take 19.01 mW and take 19.17 mW, 0.15 mW over.
       The levers were judged on the base only.
     - serious
     - The section and the run record give the derivative's figure and
       where its excess over the base sits (setup repair buffers, ingress
       and pass-through). Its attempts are recorded, and a miss in the
       release run goes into ``signoff/pending`` with its best figure and
       cause.
     - the derivative's sign-off goals, ``make power-breakdown``
   * - P2
     - The correlation table quoted the first trial, not the final flow, and
       said that endpoints with large losses keep 50 ps. On the final
       compact trial the padded endpoints lose up to 8.3 ps, and losses
       over 7 ps start at 20 to 25 ps of flow slack (an SRAM address pin of
       the 1.3 grade reads 28.5 ps in the flow and 14.9 ps at sign-off), so
       an endpoint with 10 to 20 ps of its own and such a loss would read
       below zero with a 10 ps margin.
     - moderate
     - The table now gives the base and compact trials of the final flow,
       and the section states that the margin stands only where each
       layout's sign-off reads hold positive in both modes, with margins
       by class from the layout's own correlation rows as the remedy.
     - hold at FF in both modes in each layout's sign-off
   * - P3
     - The input ports' guard of 6 ps follows the median loss (6.6 ps), not
       the tail (14.4 ps at the 1% point, 19.8 ps worst), and the ports
       keep 15 ps at sign-off only because the padding overshoots.
     - minor
     - The section says so. The ports' row of the breakdown is read on each
       layout.
     - input-port row of ``make power-breakdown``, sign-off hold
   * - P4
     - The flow's setup margin of 10 ps (5 ps in the ECO script) lies under
       the 2% margin that sign-off must keep (20 ps, 16.7 ps on the grade).
       Sign-off reads the worst paths only 3 to 5 ps better than the flow,
       so a path left at the flow's margin would read about 13 to 15 ps.
       The trials passed because the repairs overshoot.
     - moderate
     - Kept for this release, with each layout's setup at SS in its
       sign-off as the check against the 2% margin. A layout under it gets
       the reviewer's margins (15 ps, 14 ps on the grade and in the ECO
       script).
     - setup WNS at SS in each layout's sign-off
   * - P5
     - Super-low Vt leaks 0.030 mW of the grade's 0.047 mW at TT, not
       0.035 mW, so the threshold recovery is worth at most 0.03 mW.
     - minor
     - Corrected in the section.
     - none needed
   * - P6
     - The scan-order lever quoted the first trial's share (57%, 130 um2).
       On the final base trial the shift paths hold 1,657 of 4,539 hold
       buffers (37%), 99.5 um2.
     - minor
     - Corrected in the section.
     - none needed
   * - P7
     - The compact derivative's first-placement target moved from 70% to
       68% with the new netlist, while its section and its limits' comment
       say 70%.
     - minor
     - The section says that the derivative keeps its die of release 1.1
       and that its netlist now fills it to 68%, and the floorplan check
       holds the die itself as frozen. The die-area goal is unchanged.
     - floorplan check in CI
