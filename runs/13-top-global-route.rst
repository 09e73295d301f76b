Run 13: global-route overflow at the top
========================================

The top's global route ends over the router's derated capacity (90% of each
layer's tracks at this level). This run read where and why, tried two
changes at their cause, and keeps the overflow listed.

Map
---

With the layout of run 12 before its final margins, the router reported
351 tracks over on 325 gcell edges (Metal5 192, TopMetal1 73, Metal3 66),
every edge with free tracks left, and the tightest area at
(2937.6, 1656.0) to (2966.4, 1684.8) um, 124% of what detailed routing can
fill. Summed over the congestion report, the overflow lies in the north band
between the tile row's top (y = 1,631 um) and the feeder strip
(y = 1,741 um), horizontal, at x = 2,900 to 3,100 um (135 tracks) and 2,600
to 2,800 um (35), which is the mouth of the feeder strip's east gap
(x = 2,752 to 2,947 um) and the west end of the second feeder bank's second
RAM. The band west of x = 2,500 um has almost none.

457 nets cross the line x = 2,950 um inside the band:

.. list-table::
   :header-rows: 1

   * - nets
     - what
   * - 125
     - ``sym_out`` bits from the second pass-through stage to the east edge:
       the 60 band lanes, and 65 bits whose lanes run over the strip but
       which the router takes through the band
   * - 128
     - buffered nets without a module name (repeaters of the long nets)
   * - 83
     - nets of the feeder banks' RAMs (write data, address, read data), up
       to 1.4 mm long
   * - 37
     - AXI4-Lite and interrupt port nets, whose pins sit over the east gap
   * - 30
     - clock nets
   * - 27
     - AXI4-Lite slave, bridge and register bank nets
   * - 27
     - sequencer, feeder, writer, pass-through and scan nets

Routing the same placement with groups of nets left out shows what the
overflow rests on: without the AXI4-Lite slave's, the bridge's and the
register bank's 599 nets it fell from 351 to 64 tracks, without the feeder
banks' 2,717 nets to 80, without the pass-through stages' 1,212 nets to 161.
Of the 200 symbol bus bits with lanes over the strip, 77 leave their lanes
for the band. They keep doing so with Metal5's derating at 0 (82), with the
supply via stacks in the gap removed (77), and with the congestion
negotiation off (79), and stay on their lanes only with unlimited capacity
(1), so the cause of these detours is not the lanes' own tracks and was not
found. With every layer's derating at 0 the overflow is 0, which only
restates that every edge has free tracks.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - overflow (tracks)
   * - none (run 12 layout before its final margins)
     -
     - 351
   * - placement held to 50% density over the band from 150 um west of the
       east gap to 250 um east of it
     - spread the AXI4-Lite, bridge and register bank cells
     - 2,294, and global routing failed (GRT-0116): the cells moved into
       the gap and the strip's mouth at x = 2,606 um
   * - AXI4-Lite pins moved from the east gap to the middle gap, beside the
       clock and scan pins
     - bring the slave, bridge and register bank to the less loaded band
       under the middle gap
     - 2,152, tightest at the middle gap's mouth (x = 1,958 um)

Both were taken back. The final layout of run 12 ends at 539 tracks over on
497 gcell edges (Metal5 356, Metal3 110, TopMetal1 53, Metal2 12, Metal4 8),
all with free tracks, in the same place. Detailed routing of that layout and
its post-route repair end with 0 violations, because the overflow is counted
against 90% of the tracks and no edge is short of real ones. The row stays
open in the README with these figures.
