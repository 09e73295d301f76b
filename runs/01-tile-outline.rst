01: tile outline from the top's budget
======================================

The tile was synthesized from the current RTL and floorplanned with its
height taken from the top's vertical budget (see the integration notes,
section Floorplan) and its width from the cell area at 64%. It was then
placed, given its clock tree and routed globally, and its abstract was
written from the global route.

Cause
-----

A tile sized from utilization at a fixed aspect cannot be checked against
the top's tile row until the top's floorplan runs. The first try here took
the die height as 1,245.8 um, and the tile's floorplan stopped:

.. code-block:: text

   Tile floorplan: cell area 698377 um2, core 888.48 x 1228.50 um, die 903.84 x 1243.62 um, aspect 1.383
   [ERROR FLW-0912] The tile is 903.84 um wide, outside 784.48 to 887.7 um.

Fix
---

The floorplan now takes ``TILE_HEIGHT`` (1,275.8 um, the top's limit with a
30 um gap below the tile row and 110 um of north band) and holds the width at
``TILE_MAX_WIDTH`` (887.7 um) if utilization asks for more. The top's
floorplan puts the tile row one channel above the upper output strip
instead of two.

.. code-block:: text

   Tile floorplan: cell area 708953 um2, core 872.16 x 1258.74 um, die 887.52 x 1273.86 um, aspect 1.443, utilization 64.6%
   [WARNING FLW-0913] The tile needs 1834 sites a row at 0.64 utilization, the row allows 1817.
   [INFO CTS-0901]  Latency 1343.0 - 1483.8 ps, skew 140.8 ps, largest slew at a register 86.0 ps, wire 171222 um
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Figures
-------

Slow corner with 5% OCV, 0.2 ns setup and 0.05 ns hold uncertainty, scan
flops and clock gates in. Hold is the worst of both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - RTL snapshot
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - area (um2)
   * - synthesis
     - first
     - 41,972
     - -0.69 (ideal)
     - -76.9
     -
     - 659,201
   * - placement
     - first
     -
     - +0.364
     - 0
     - +0.088
     - 772,356 (71%)
   * - clock tree
     - first
     -
     - +0.519
     - 0
     - +0.048
     - 795,810 (73%)
   * - global route
     - first
     -
     - +0.319
     - 0
     - +0.062
     - 798,454 (73%)
   * - synthesis
     - second
     - 42,248
     -
     -
     -
     - 668,250
   * - placement
     - second
     - 45,901
     - +0.367
     - 0
     - +0.087
     - 784,153 (71%)
   * - clock tree
     - second
     -
     - +0.533
     - 0
     - +0.052
     - 808,286 (74%)
   * - global route
     - second
     - 48,450
     - +0.602
     - 0
     - +0.074
     - 814,680 (74%)

A third snapshot, after another change to the tile control, gave 42,222
cells and the same outline: +0.417 ns and +0.101 ns hold at placement,
+0.532 ns and +0.054 ns after the tree (107 ps of skew), and +0.634 ns and
+0.065 ns at global route (815,281 um2, 74%). Its views are the ones the top
now reads.

The second snapshot took the RTL after the tile control was changed
(``pce_tctl.sv``). In both, the worst register path is the square root's
digit recurrence, three digits a cycle, into ``u_bnd.u_sqrt.root_q[0]``. It
runs over 30 cells at placement (+0.40 ns, then +0.37 ns) and 33 at global
route (+0.61 ns). In the first snapshot the reset input into
``u_rot0.count`` was worst of all (recovery, +0.36 ns). Nothing in the tile
misses.

Not checked
-----------

Detailed routing, extraction and the sign-off timing were not run. The
tile's views come from global-route parasitics and are estimates. The tile
row now has 0.9 um of room across, so any growth of the tile's cells raises
its utilization.
