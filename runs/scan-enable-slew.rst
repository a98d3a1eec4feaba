Slew on the scan enable tree
============================

The whole sign-off of the routed block failed the slew limit at SS on 54
pins, in both modes::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 54 pins over; worst rebuffer116/A 0.3586 ns (at most 0.32), rebuffer134/A 0.3586 ns (at most 0.32)

Every pin over the limit is on the ``scan_en`` tree: the buffers that repair
put in at placement, and the SE pins of scan flops behind them
(``u_lookup.g_sram[6].u_sram.write_data_q[0]$_SDFF_PP0_/SE`` at 355 ps). Both
SDC files hold ``scan_en`` by case analysis. Repair leaves the nets of such a
port alone, and the flow's timer gives a held net no edges, so neither
repair nor the flow's reports saw these slews. Sign-off checks the limit on
held nets too.

Before each slew and load repair after the clock tree, the flow now lifts the
case analysis on ``scan_en``, repairs with a 15% margin on the slew limits,
and sets the case analysis again. Timed with the case analysis lifted, one
corner to a session, the same database reads 51 pins over on sign-off's
parasitics and on the flow's own extraction, so that check stands in for
sign-off's.

.. list-table::
   :header-rows: 1

   * - figure, routed layout, SS, extracted
     - signed-off layout
     - scan_en repaired
   * - input pins over 320 ps (case analysis lifted)
     - 51 (sign-off: 54)
     - 0
   * - worst slew on the scan_en tree (ps)
     - 374.8
     - 266.5
   * - setup WNS at SS (ps)
     - +51.9 (sign-off: +58.9)
     - +40.3
   * - hold WNS at FF (ps)
     - +13.4 (sign-off)
     - +13.9

The margin applies to every net, so the repair also buffers nets that were
within the limit, and the repaired layout gives up 11 ps of setup by the
flow's extraction. Sign-off's own slack and electrical checks passed on it::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.049662 hold_slack_ns=0.013576

It has not yet been through a whole sign-off run.
