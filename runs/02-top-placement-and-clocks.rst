02: top placement, read data rows and SRAM clocks
=================================================

The top was synthesized against the tile's views from run 01 and placed in
the 3,741.12 x 1,870.56 um outline (87% utilization, since the 7 mm2 limit
binds).

Causes
------

``test_mode`` was free in the flow, and its reset bypass was timed from the
north pin across the die into the output banks' reset pins. On the final
placement, with the case analysis taken off again:

.. code-block:: text

   worst slack max 0.371     (test_mode held low)
   worst slack max -1.690    (test_mode free)
   u_obank1_ram0.read_q$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    6.19    7.55   -1.35 (VIOLATED)

The macro placer leaves soft blockages of the platform's 40 um halo round
every macro, even where the floorplan has placed them all. They covered the
rows beside the SRAMs' data outputs, the tile channels and both ends of the
north band. A placement region for the read data registers inside them
stopped global placement:

.. code-block:: text

   [ERROR GPL-0303] Region u_fbank0_ram0.u_mem_capture has no free row area for its instances.

The tree builder gave the SRAMs and the tiles a tree apart from the
registers.

Fixes
-----

- The flow branch of ``pce_top.sdc`` holds ``test_mode`` low (scan_en stays
  free).
- ``regions_top.tcl`` removes the macro placer's soft blockages and puts the
  64 read data registers of each SRAM in four rows along its data-out edge.
- ``sram_clock_off.tcl`` takes the SRAM clock pins off before the tree, and
  ``post_cts_top.tcl`` puts each on the leaf net of its read data registers.
- ``repair_place.tcl`` repairs setup once after detailed placement. The
  feeder's element select, its discard counter and the writer's counters
  missed by up to 2.9 ns before it, from placement alone.

.. code-block:: text

   Placement regions: 768 SRAM read data registers at their macros' pins
   SRAM clocks: u_obank1_ram3.u_mem on clknet_leaf_106_clk, which had 1 loads
   [INFO CTS-0901]  Latency 928.7 - 2618.4 ps, skew 1689.7 ps, largest slew at a register 125.9 ps, wire 163924 um

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - placement, first snapshot, first try (read data rows, pass stages in
       the west and east gaps)
     - -0.167
     - -0.614
     - -0.677 (no tree yet)
   * - placement, first snapshot, bus buffers moved, no setup repair yet
     - -2.69
     - -954
     - -0.706
   * - placement, second snapshot, final
     - +0.371
     - 0
     - -0.677 (no tree yet)
   * - clock tree, second snapshot, final
     - -0.006
     - -0.006
     - +0.055

On the third RTL snapshot the tree left the read data paths worst, because
the SRAM's leaf was the one with the fewest loads, often a ``sg13g2_buf_1``,
and the macro's clock pin slowed it:

.. code-block:: text

   0.45    2.83 ^ clkbuf_leaf_310_clk/X (sg13g2_buf_1)
   5.61    8.46 ^ u_obank1_ram3.u_mem/A_DOUT[53] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.19    8.99 ^ clkbuf_leaf_337_clk/X (sg13g2_buf_4)    (capture, next edge)
  -0.09   slack (VIOLATED)

``post_cts_top.tcl`` now makes that leaf's driver a ``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - third snapshot
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - placement
     - +0.333
     - 0
     - -0.676 (no tree yet)
   * - clock tree, SRAM leaf as built
     - -0.087
     - -0.435
     - +0.062
   * - clock tree, SRAM leaf driver upsized
     - +0.197
     - 0
     - -0.006 (``coef_data[89]``, TNS -0.061)

At placement the read data path of ``u_fbank0_ram0`` had +0.30 ns
(5.42 ns from the clock to ``A_DOUT``, one buffer for the pin's capacitance
limit, then the register). With the SRAM on its registers' leaf net the
clock tree adds no skew to that path.

Not checked
-----------

The read data path was not measured without the rows. Flat timing across
the levels, and hold into the SRAMs at the fast corner after routing, were
not run.
