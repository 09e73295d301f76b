04: symbol bus on its lanes, tile routed
========================================

The tile was routed in detail and its views were written again from the
routed database. The top's global route was then brought from 1,706 to 335
tracks of overflow. It is not yet free of overflow. The top was synthesized
again against the routed tile views. The tile netlist is that of the third
RTL snapshot.

Tile route
----------

Detailed routing ended with no violations. The antenna repair put in four
diodes and left none. Timing is from extracted parasitics.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.604     (slow, u_tctl.ret_out_data[2])
   worst slack min 0.057     (fast, u_tctl.fwd_tag_q[1])

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - slow
     - +0.604
     - +0.23
   * - fast
     - +1.96
     - +0.06

The views are written from ``6_final`` with the extraction handed to the
timer (``extract_parasitics -for_timing``). Without that option the
extraction reached only a SPEF, and a view would have been timed without
wires.

Cause of the top's overflow
---------------------------

The congestion report was read by area and by net. In the third snapshot
the overflow lay in the band below ``u_fbank1_ram0`` and ``u_fbank1_ram1``
and on TopMetal1 over them. The nets there were the bus between the stages
(``u_pass.stage_one``), ``sym_out``, the AXI4-Lite nets and the feeder's
read and write data of bank 1. Three causes were found:

- Repeaters on the bus. 147 of the 268 nets from stage one to stage two had
  a buffer, and the only rows between the gaps are in the band below the
  SRAM. Each such bit left its Metal5 lane, went down over the macro on
  TopMetal1 and ran in the band.
- The port buffers were pushed out of the fenced stage regions. Legalization
  put the ``sym_out`` buffers 40 to 170 um below their lanes and beside the
  east gap, and the bits ran in the band under ``u_fbank1_ram1``.
- The stage regions fenced off the whole band below the east gap, so the
  AXI4-Lite slave, the bridge and the register bank were placed 400 to
  800 um east of their pins. Their nets ran in the north margin above the
  strip and in the band.

The lanes over the strip were also packed onto the 208 southern tracks of
the 252 free ones. A gcell filled with lanes has no room under the router's
derated capacity (0.1), and the router moved bits off their lanes.

Fixes
-----

- ``post_global_place_top.tcl`` places each bit's port buffer and register
  on the row of its lane inside the stage's gap, adds the port buffer to the
  stage's group, and marks the long bus nets (the port nets and stage one's
  outputs) as not to be touched, so that repair can size their drivers but
  adds no repeater.
- ``symbol_bus.tcl`` spreads the 208 strip bits evenly over the 252 free
  tracks (one in 1.21) and puts the 60 band bits one to a track, Metal3 and
  Metal5 in turn.
- ``regions_top.tcl`` ends each stage region six rows (``STAGE_SPARE_ROWS``)
  below the lowest band lane, which leaves the band below the east gap to
  the AXI4-Lite slave, the bridge and the register bank.

Figures
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow
     - result
   * - third snapshot (run 03)
     - 1,706
     - failed (GRT-0116)
   * - bus cells on their lanes' rows, bus nets kept free of repeaters
     - 3,921
     - port buffers pushed out of the gaps, mended by the next row
   * - port buffers in the stage groups
     - 1,257
     - finished with overflow
   * - strip lanes spread, band lanes one bit a track
     - 1,217
     - finished with overflow
   * - stage regions end below the band lanes
     - 335
     - finished with overflow, kept
   * - 24 band bits moved to the north margin above the strip
     - 400
     - finished with overflow, taken back

.. code-block:: text

   Total          1768774        516535           29.20%             4 /  6 / 335
   [INFO GRT-9011] Tightest area (2736.0, 1656.0) (2764.8, 1684.8) um: 123% of what detailed routing can fill; 2.6% of the die is above 100%.

Timing of the kept layout, at the slow and fast corners together:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - placement
     - +0.377
     - 0
     - -0.690 (no tree yet)
   * - clock tree
     - +0.137
     - 0
     - +0.055
   * - global route
     - +0.143
     - 0
     - +0.080

The 335 tracks left lie in the band west of the east gap (141), in the
north of the west half (86) and in the east gap (43). Their nets are the
band bits between the stages, the bank 1 read and write data on their way to
the feeder, and the register bank.

Not checked
-----------

The top was not routed in detail in these runs. ``make check-floorplan`` and
``make early`` passed on the kept placement. Top timing rests on the tile's
views and is an estimate.

First run of the CI flow
------------------------

``make flow-ci`` then built both levels from the fifth RTL snapshot in 172 s
on 4 threads, with the layout of this record. Both levels were routed in
detail with no router violation and no wiring fault, and the equivalence check proved both
final netlists equal to the RTL (exit 0). The target failed on two checks
of the top:

.. code-block:: text

   FAIL pce_top unconstrained: 13 unconstrained endpoints
   FAIL pce_top setup: worst slack -0.176 ns
   u_feeder.fwd_data[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.85    8.03   -0.18 (VIOLATED)

The unconstrained endpoints are AXI4-Lite inputs that nothing reads
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:24]``,
``s_axi_wstrb[3]``). The top's global route left 304 tracks of overflow,
which detailed routing resolved. The tile's cell area grew to 902,971 um2
(82%) in this snapshot, so its outline is not checked against the
floorplan targets here.
