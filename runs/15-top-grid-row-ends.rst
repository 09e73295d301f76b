Run 15: top grid at the row ends
================================

In the release run (run 14) the top missed its share of the VSS drop at the
workload's activity: 17.34 mV (1.445%) against 12 mV (1.0%), from
``make ir-em``. This run found the cause in the grid and fixed it there.

Cause
-----

The worst cells were ``rebuffer82xx`` (``sg13g2_buf_4``), the drivers of
pass-through stage one's outputs onto the 2 mm symbol bus, between
x = 1,940 and 1,961 um and y = 1,814 and 1,845 um. That is the east end of
the feeder strip's middle gap, whose rows run from x = 1,775.5 to 1,965.1 um
between two SRAMs. The VSS voltage along the rail at y = 1,844.6 um rose from
1.6 mV at the VSS strap (x = 1,913.7 um) to 17.3 mV at x = 1,961 um: the
next VSS strap to the east lies over the SRAM, so the rail was fed from one
side, 47 um away, through 0.44 um of Metal1.

Every row span that the macros cut was then measured against the straps
(75.6 um a net, offset 13.6 um). Eleven spans had an end more than 20 um from
a strap of one net, up to 76 um, among them all three feeder gaps, the
output RAM columns and the core's east and west ends.

Attempts
--------

Each is a full top build on the release tile (flow, then ``make ir-em`` and
``signoff run signoff/pce_top.toml --only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - grid
     - VSS top (mV)
     - VDD top (mV)
     - overflow (tracks)
     - setup, hold (ns)
   * - release (run 14)
     - 17.34
     - 9.18
     - 539
     - +0.204, +0.054
   * - TopMetal1 pitch 37.8 um
     - 3.10
     - 7.03
     - 1,063
     - +0.169, +0.074
   * - row-end straps, full-height via stacks
     - 4.45
     - 7.55
     - 818
     - +0.212, +0.048
   * - row-end straps, via stacks trimmed to their spans (kept)
     - 6.54
     - 9.24
     - 630
     - +0.216, +0.078

The halved pitch put via stacks under every strap in every row and doubled
the overflow. The row-end straps (17 VSS, 15 VDD, from
``flow/scripts/pdn_top.tcl``) first raised it to 818, tightest at
(2,937.6, 1,656.0) um, because the VSS strap at x = 2,940.3 um, which the
east gap asked for, also dropped stacks into the north band below it.
``flow/scripts/pdn_trim_top.tcl`` now removes each such strap's vias and
Metal5 pads in rows that did not ask for it (9,552 shapes), which brought
the overflow to 630 and kept the drop under the share. The router ended with
0 violations in every attempt.

With the fix, the worst drops of both rails sit in clock buffers of the
north band below the gaps (VSS at x = 2,947 um, VDD at x = 1,763 um), half
way between straps of full-width rows. The ``ir_em.VSS.top`` row is removed
from ``signoff/pending``. Sign-off's own ``ir`` check, which feeds the grid
at every strap, passed before and after.
