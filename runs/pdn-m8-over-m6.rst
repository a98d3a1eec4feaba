Power grid: M8 straps over M6
=============================

The first power grid on the stand-in design had straps on M5, M6, M8 and M9,
with M6 joined to M8 by stacked vias. The grid generator stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (107.4600, 161.7390) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

and the connectivity check found all 3,064 cells and the eight SRAMs cut off
from the supply pins (the full lines are in ``tools/logs/power-grid.txt``).

M6 and M8 are both horizontal in ASAP7, and M7 carries no straps because it is
kept for signals. A via stack between M6 and M8 needs the two straps to lie on
top of each other, and with M8 at a 2.7 um offset none did, so the whole
standard-cell grid hung from nothing.

We now lay each M8 strap over an M6 strap of its own net. M6 pairs repeat
every 5.4 um (VDD at 0.513 um, VSS 0.384 um above it), so M8 takes a 10.8 um
pitch, 1.6 um straps at a 0.4 um offset and 3.8 um between VDD and VSS: the
VDD strap covers the M6 VDD strap of one pair and the VSS strap the M6 VSS
strap of the next. The cut pitch of 0.114 um on the stack keeps V6 and V8
cuts at the deck's spacing (the generator widens the V6 arrays to 0.322 um
by itself, PDN-9520).

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - M8 at 2.7 um offset, 1.0 um spacing
     - PDN-0179, standard cells cut off from the M9 pins
   * - M8 over M6 straps
     - ``All shapes on net VDD are connected``, the same for VSS

The SRAM macro grid leaves about 110 warnings (PDN-0110) where an M5 strap
only grazes an SRAM's edge; the other two straps over each SRAM carry the
vias. Drop and the deck's via rules are not checked before routing.
