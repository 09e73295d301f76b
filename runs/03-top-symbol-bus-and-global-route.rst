03: top symbol bus lanes and global route
=========================================

The top's global route overflows. This record keeps the attempts so far,
failed ones included. Overflow is the router's total over its derated
capacity.

Cause
-----

The first top placement put the symbol bus pins at the west and east edges
of the north band, 268 of them at 0.34 um, below the Metal3 pitch, and the
placer left the port buffers at the band's ends. The bus then climbed from
the band to its pins through the core's 10 um margin:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 323% near (3686.4, 1742.4) um.
   Total           1366370        533918           39.08%            14 / 17 / 21324

The SRAM grid had twelve Metal5 straps over each feeder SRAM, which left 128
free tracks there for the 208 bits that the plan puts over the strip.

Fixes
-----

- ``pdn_top.tcl`` keeps one VSS and one VDD strap a supply zone (four a
  macro), which leaves 252 free tracks.
- ``symbol_bus.tcl`` (after the grid) puts bit n of ``sym_in`` and
  ``sym_out`` on one lane: 208 bits on free Metal5 tracks over the strip,
  and 60 in the band on 30 tracks, Metal3 and Metal5.
- The two pass-through stages sit in the middle and east gaps of the
  feeder strip, where the bus can come down. The west gap holds the
  estimate pins and the feeder.
- ``post_global_place_top.tcl`` moves each bus port buffer onto its stage
  register.
- ``layers.tcl`` derates the top's layers by 0.1, the tile's by 0.3.
- Soft blockages keep logic out of the tile channels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow
     - result
   * - bus pins in the band only, buffers at its ends
     - 21,324
     - failed (GRT-0116)
   * - lanes over the strip, port buffers grouped with their stages during
       placement
     - 12,703
     - finished with overflow
   * - stage one in the middle gap, derate 0.15
     - 2,748
     - failed (GRT-0232, after repair)
   * - writer side held below the tile row by a region
     - 254,144
     - failed, taken back
   * - port buffers moved after placement, setup repair at placement
     - 3,568
     - failed (GRT-0116)
   * - derate 0.1 (first RTL snapshot)
     - 1,576
     - finished, -0.045 ns setup and -0.051 ns hold
   * - second RTL snapshot, same settings
     - 3,000
     - failed (GRT-0116)
   * - stage regions widened by 250 um into the band
     - 26,647
     - failed, taken back
   * - placement density 0.45
     - 5,523
     - failed, taken back
   * - soft blockages over the tile channels
     - 2,149
     - failed (GRT-0116), kept
   * - 80 bits in the band
     - 2,088
     - failed (GRT-0232), taken back
   * - AXI4-Lite pins moved to the middle gap, east gap left to stage two
     - 2,597
     - finished with overflow, -0.694 ns setup, taken back
   * - third RTL snapshot, SRAM leaf drivers upsized
     - 1,706
     - failed (GRT-0116), kept

A failed layout was written past the failure for timing
(``GENERATE_ARTIFACTS_ON_FAILURE=1``), so its global-route timing has had no
repair. On the second snapshot that gave -0.820 ns setup (TNS -4.80) and
-0.099 ns hold (TNS -3.29), worst on the feeder's discard counter
(``u_feeder.discards[7]`` to ``discards[10]``, 16 cells), pulled between the
estimate pins in the west gap and the register bank in the east gap. On the
third it gave -0.541 ns (TNS -3.77) and -0.257 ns hold (TNS -6.62), worst
on ``u_fbank1_ram0.read_data[62]``. There the SRAM's leaf arrives 0.31 ns
after the register's, and the buffer behind ``A_DOUT`` (``sg13g2_buf_1``)
takes 0.80 ns on its routed wire.

.. code-block:: text

   Total          1768774        586725           33.17%             6 /  9 / 2149    (second snapshot)
   Total          1768774        555103           31.38%             6 /  7 / 1706    (third snapshot)
   [INFO GRT-9011] Tightest area (2707.2, 1756.8) (2736.0, 1785.6) um: 204% of what detailed routing can fill; 4.2% of the die is above 100%.

The crowded places are the feeder strip and band round the east gap, which
hold stage two, the AXI4-Lite pins and logic and the register bank, and the
east end of the strip, where the bus reaches its pins.

Not checked
-----------

The top was not routed in detail. Its global route does not close, so no
top figure after the clock tree is final.
