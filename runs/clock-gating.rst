Clock gating in synthesis
=========================

The RTL gates the core clock at the root (always-on, pass, parse, csum,
lookup, desc) and the ingress data register by ``mac_tvalid``. We tried
synthesis's own gating below those, with ``ICGx2_ASAP7_75t_R`` as the gate,
on the same RTL. Synthesis put in 283 gates for 3,424 register bits and kept
no enable multiplexer behind them (log lines in
``tools/logs/clock-gating.txt``).

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area with SRAMs (um2)
     - estimate at 1.0 GHz
   * - root gates only
     - 45,610
     - 12,587
     - 6 ps short
   * - with inferred gates
     - 42,661
     - 12,249
     - 3 ps to spare

The gates save 6.5% of the cells and 4.9% of the standard-cell area, but put
283 more gated branches under the tree. The tree builder balances gated
branches only coarsely against free ones (the sign-off closing notes, section
"Clock gates, trunks and fences", saw skew rise from 20 to 133 ps on a small
block), and at 1.0 GHz with 30 ps of uncertainty that skew, and the hold
repair on every gated group, would cost more than the area saves. The gates
also cut full-load power and so raise the idle share, which is the power
target here, and the equivalence check then needs synthesis's record of
every gate.

We leave inferred gating off. The scan swap already ties the test enable of
any gate that synthesis adds to ``scan_en``, so turning it on later is a
change to ``tools/synth.tcl`` alone.
