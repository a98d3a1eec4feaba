Project checks in simulation: first figures
===========================================

The scan shift, four-state and idle power checks (``make scan-shift``,
``four-state``, ``idle-power`` and their ``-bad`` twins) first ran on the
layout built from commit 0c462c5: its synthesized netlist, the placed netlist
``6_place.v`` with 13,881 scan flip-flops, and the routed netlist
``9_route.v`` with sign-off's typical-corner parasitics. The testbench was the
working tree's on top of 0c462c5. Netlists run in four states from X with the
kit's cell models and no timing. Power is computed by the router with
OpenROAD's power commands at TT, standard cells only.

Scan shift
----------

Each chain took 2,048 random bits at 10 ns, the core chains with ``ring_clk``
stopped and the ring chain with ``clk`` stopped. Every chain delivered its
pattern at the stitched length and polarity, and no chain moved while its
clock was stopped.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - polarity
     - result
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 906
     - true
     - pass
   * - the other ten of 0 to 14
     - ``clk``
     - 907
     - inverting
     - pass
   * - 15
     - ``ring_clk``
     - 281
     - inverting
     - pass

::

  scan_shift: 13881 flip-flops on chains, 13881 stitched, 13881 in the netlist
  scan_shift: PASS

The routed netlist gives the same table. With flop 452 of chain 5 bypassed,
the check measures 906 flops where the stitch made 907, with the polarity
reversed, and fails:

::

      5 clk            907    906 true            1143   yes  FAIL length differs from the stitch
  scan_shift: FAIL (2 failures)

Four-state start-up
-------------------

Both resets are held from time zero and released, and 44 frames, five ring
requests and a stalling queue manager follow. The RTL and the synthesized
netlist both fail, in the same way: ``pb_tlast`` and ``pb_terr`` are unknown
in the 23 cycles from the release to the first beat, with ``pb_tvalid`` low.
Every other output is known throughout.

::

  FOUR_STATE unknown pb_tlast at 27.000 ns: X
  four_state: FAIL: rtl: pb_tlast unknown 23 times, pb_terr unknown 23 times
  four_state: FAIL: netlist: pb_tlast unknown 23 times, pb_terr unknown 23 times

The ingress port registers load only at edges that sample ``mac_tvalid``
high, so ``last_q`` and ``err_q`` hold X until the first beat. The
pass-through stages load at every tick of the group clock, which runs during
reset, so that X reaches the ports. Taking ``beat_valid`` into stage 0 of
``rxp_passthrough`` (``last[0] <= (beat.last && beat_valid) || null_valid``
and the same for ``err``) removes it in a copy of the RTL. That change is
not made, because the RTL is another engineer's and the null beat timing
should be checked with it.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``pb_tlast`` unknown
     - ``pb_terr`` unknown
     - others unknown
   * - 0c462c5
     - 23
     - 23
     - 0
   * - stage 0 qualified by ``beat_valid``
     - 0
     - 0
     - 0

With the reset of the descriptor FIFO's count removed, ``desc_valid`` is
unknown in 1,024 of 1,027 cycles and the check fails, as it should.

Idle power
----------

The workload run gives a busy window of 1,801 cycles at 512 Gb/s
(1,749.5 to 3,550.5 ns) and an idle window of 320 cycles (3,584.5 to
3,904.5 ns). Each window is simulated again with activity recorded from its
start, and the net activity is put on every cell pin of the net.

.. list-table::
   :header-rows: 1

   * - layout
     - parasitics
     - busy (mW)
     - idle (mW)
     - idle share
   * - placed
     - estimated
     - 30.914
     - 3.021
     - 9.8%
   * - routed
     - sign-off's TT SPEF
     - 35.594
     - 3.621
     - 10.2%
   * - routed, group gates forced open
     - sign-off's TT SPEF
     - 35.594
     - 22.643
     - 63.6%

The SRAMs take 22.6 mW busy and 1.0 mW idle and are left out. On the routed
layout the idle power is the flip-flops that stay clocked (2.5 mW) and the
clock tree (1.1 mW).

On an earlier layout (synthesized before 5a8cbef) both the router and
OpenROAD itself gave 31.26 mW and 3.58 mW on the extracted parasitics. On the
placed layout they differ in the clock network alone: OpenROAD prices the
ideal clock nets with ``set_wire_rc -clock`` and gave a 7.2% idle share, the
router prices them on the layers the tree will use and gave 11.0%, closer to
the routed 11.5%. The placed figure is therefore an estimate only.

Activity comes from a simulation without delays, so glitches are missing.
They would add to the busy power more than to the idle power, which makes the
share above a little high.

Run times
---------

.. list-table::
   :header-rows: 1

   * - target
     - seconds
   * - ``scan-shift``
     - 3
   * - ``scan-shift-bad``
     - 6
   * - ``four-state``
     - 5
   * - ``four-state-bad``
     - 4
   * - ``idle-power``, placed
     - 40
   * - ``idle-power``, routed
     - 44
   * - ``idle-power-bad``
     - 37 placed, 51 routed

OpenROAD itself took 6 to 7 minutes for the same power analysis, against
5 seconds in the router, which is why the check runs in the router.
