The 1.2 GHz grade beside the base
=================================

The grade is the base's RTL and die at 833 ps instead of 1.0 ns. The table
sets the two routed layouts side by side. Sign-off figures are from each
layout's recorded sign-off (``runs/signoff.csv``), which the release run of
1.2 repeated, the project checks and power from the release run of 1.2, the
flavor mix from ``scripts/flavor_mix.py`` on the routed DEF, and the routing
figures from the global route's log.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.0 ns
     - grade, 833 ps
   * - cells from synthesis
     - 50,864
     - 50,756
   * - standard cells after routing (taps and fill left out)
     - 63,716
     - 63,264
   * - standard-cell area after routing
     - 10,190 um2
     - 10,165 um2
   * - utilisation after routing (sign-off)
     - 53.6%
     - 53.5%
   * - regular / low / super-low Vt, by count
     - 90.2% / 9.8% / 0
     - 81.6% / 9.4% / 8.9%
   * - regular / low / super-low Vt, by area
     - 92.7% / 7.3% / 0
     - 85.5% / 7.7% / 6.8%
   * - hold buffers (tree and global route)
     - 7,391
     - 6,788
   * - setup WNS and TNS at SS
     - +46.1 ps, 0
     - +38.1 ps, 0
   * - hold WNS at FF
     - +13.1 ps
     - +11.4 ps
   * - clock insertion at SS, latest and mean
     - 309.9 and 289.1 ps
     - 297.1 and 267.5 ps
   * - wire length, global route and sign-off
     - 660 and 523 mm
     - 663 and 526 mm
   * - gcell edges over capacity after repair
     - 1
     - 5
   * - standard cells at TT, full load and idle
     - 35.86 and 3.61 mW (10.1%)
     - 43.21 and 4.40 mW (10.2%)
   * - standard-cell leakage at TT
     - 0.015 mW
     - 0.078 mW
   * - standard-cell leakage at SS (0.63 V, 100 C)
     - 0.179 mW
     - 0.553 mW
   * - sign-off power check (2 mW a SRAM added)
     - 50.4 mW
     - 57.2 mW
   * - static IR drop, worst rail
     - 0.47%
     - 0.60%

The grade's full load is a fifth above the base's, as its clock is, and its
idle share is the same, since the idle window is the clock tree and the
always-on group at either clock. Super-low Vt on 5,660 cells raises the
standard-cell leakage about five times, from 0.015 to 0.078 mW at TT, which
is still under 2% of the idle window. Synthesis at 833 ps needed no more
cells than at 1.0 ns, because it bought its speed with flavors rather than
with size.

.. list-table:: Worst setup path of each class at SS (ps), at placement with estimated wires and ideal clocks, and after routing on sign-off's extraction
   :header-rows: 1

   * - class
     - base placed
     - base routed
     - grade placed
     - grade routed
     - grade routed, cells R / L / SL
   * - beat sum, first stage
     - +41.3
     - +66.0
     - +10.7
     - +38.2
     - 4 / 5 / 1
   * - beat sum, second stage
     - +83.2
     - +221.9
     - +101.3
     - +109.6
     - 4 / 7 / 6
   * - running pair (first loop)
     - +504.3
     - +512.5
     - +323.2
     - +332.9
     - 6 / 0 / 0
   * - frame length (second loop)
     - +83.2
     - +221.9
     - +131.9
     - +135.3
     - 4 / 8 / 4
   * - end-around fold
     - +81.6
     - +46.0
     - +6.8
     - +74.9
     - 2 / 0 / 23
   * - parser padding, prefix and header sums
     - +84.6
     - +60.6
     - +10.2
     - +39.4
     - 3 / 4 / 9
   * - parser, other fields
     - +73.8
     - +79.9
     - +14.2
     - +79.5
     - 3 / 3 / 16
   * - checksum finish
     - +110.8
     - +171.3
     - +81.9
     - +128.4
     - 7 / 2 / 1
   * - SRAM read to the lookup result
     - +115.8
     - +133.6
     - +48.4
     - +104.1
     - 2 / 1 / 8
   * - channel registers to the SRAM inputs
     - +665.9
     - +650.8
     - +455.2
     - +452.9
     - 4 / 0 / 0
   * - ``mac_*`` data to the ingress registers
     - +420.5
     - +250.0
     - +317.5
     - +170.7
     - 9 / 0 / 0
   * - ``mac_tvalid``
     - +353.9
     - +249.0
     - +241.9
     - +141.9
     - 1 / 0 / 1
   * - ``desc_ready``
     - +195.6
     - +128.7
     - +188.7
     - +52.9
     - 7 / 1 / 2
   * - outputs to ``pb_*``, ``desc_*``
     - +201.0
     - +174.7
     - +157.7
     - +103.1
     - 3 / 0 / 0

Placed figures have ideal clocks, and routed ones the built tree with the
derates, so ports and classes that end at a clock gate move the most
between the two. The classes that were narrowest at placement, the fold and
the parser's sums, gained most from the repairs after the tree, which put
super-low Vt on their last levels (23 of the fold's 25 cells). The grade's
worst routed path is the beat sum's first stage (+38.2 ps), where the base's
is the fold (+46.0 ps). ``desc_ready`` loses the most of any port path,
75.8 ps for 167 ps less of period, because its buffer tree and hold buffers
do not shrink with the clock.

The figures come from ``make path-classes STAGE=6_place`` and
``STAGE=9_route`` on each layout; the routed ones read the SS extraction of
each layout's sign-off and agree with sign-off's worst setup slack within
0.1 ps. Not compared: the TT and FF corners path by path, and the shift
mode, which both layouts pass at 10 ns with wide margins.
