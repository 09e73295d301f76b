Run 09: first full sign-off of pce_top and its fixes
====================================================

``signoff run signoff/pce_top.toml`` at commit ``2a4faca``, on the top
rebuilt on the signed-off tile (run 08) and repaired after routing by the
new ``eco-top`` stage. It took 69 minutes, 62 of them in DRC::

    FAIL  structure    fail unread_input: 13 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 3 crossings with no [[crossing]] entry
    FAIL  antenna      fail nets: 128 nets break an antenna rule: sym_in[100] on TopMetal1 at input6178/A (ratio 794.46, at most 200.00) ...
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fbank1_ram1.read_data[15]$_DFF_P_/Q 328.7 fF (at most 300)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.51284 ns, u_fbank1_ram1.read_data[15]$_DFF_P_/Q to u_feeder.row_buffer[207]$_DFF_P_/D; 42 of 10270 endpoints miss
    OPEN  mutants      fail control: 60 % (at least 70), 12 of 20 caught
    PASS  drc          3 of 3 items passed, 3696 s
    SIGNOFF FAIL pce_top (not signed off): 24 passed; failed: structure, crossings, antenna, slack, electrical; open: mutants

Structure and crossings
-----------------------

The 13 unread inputs are the AXI4-Lite address bits 1:0, write data bits
31:24 and strobe bit 3. No writable register has a bit above 23, so they
are allowed with that reason. Two crossing entries named signals that the
netlist no longer has (``core_rst_n``, ``irq_level``). They now name the
registers (``u_axi_reset_sync.stage[1]``, ``u_core_reset_sync.stage[1]``,
``u_regs.irq_level``).

Antennas
--------

124 of the 128 nets are symbol bus nets. They are kept free of repeaters,
so the router's antenna repair leaves them alone, and each runs about
1.9 mm from the west edge to stage one. An ``sg13g2_antennanp`` now sits
beside each bus sink inside its stage's fence. The other four nets end at
tile inputs, whose abstract has no antenna figures, so a diode now sits
beside each of the 384 tile input pins. The antenna check then passed.

Timing and load
---------------

The worst paths run along the feeder strip, from an SRAM's read data
register to the feeder's row buffer about 1 mm away, through cells of the
smallest size::

     2  254.8610    1.3234    1.2395    3.9283 v u_fbank1_ram1.read_data[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1   83.5644    1.1924    1.6120    5.5403 ^ _10592_/Y (sg13g2_a22oi_1)
     1  233.0489    1.4718    1.3605    6.9008 ^ rebuffer8916/X (sg13g2_buf_1)

The flow's own extraction timed the same path at +0.273 ns where sign-off
gave -0.431 ns. The slow corner in sign-off takes 1.12 times the extracted
capacitance, and on wire-dominated paths that was 0.6 to 0.7 ns. Each
attempt below was judged with ``signoff run --only slack,electrical,antenna``
on the rebuilt top.

.. list-table::
   :header-rows: 1

   * - attempt
     - worst setup (sign-off)
     - other misses
   * - post-route repair on extracted wires, setup margin 0.05 ns
     - -0.513 ns
     - 1 load
   * - setup margin 0.25 ns, slew and load margins 15%, diodes
     - -0.297 ns
     - 1 load, 4 paths into the register bank in shift mode
   * - as above, wires over 500 um buffered at placement
     - -0.414 ns
     - 1 slew, 4 ports left unbuffered; overflow 323 to 604 tracks
   * - max wire length dropped, post-route margin 0.6 ns
     - -0.431 ns
     - 2 loads
   * - setup margin 0.8 ns before routing
     - met
     - 2 loads (a repair buffer, a stage two driver)
   * - buffers on nets over 800 um sized up after the post-route repair,
       port buffers kept, stage two drivers set to buf_4
     - met
     - none

Buffering for wire length made placement worse, because the band between
the feeder strip and the tile row has little room, and the new buffers were
legalized away from their nets. A wide setup margin before routing, with
the long-net drivers sized up after the post-route repair (which had sized
them down again), closed setup and load. The repair had also folded the
``coef_ready`` port buffer into the logic behind it, so the port buffers are
now kept from repair.

The cost is global-route overflow against the derated capacity, which rose
from 323 to 554 tracks in the final build (every edge still has free tracks, and detailed
routing ends with 0 violations), and 1,025 hold buffers in the
post-route repair.
