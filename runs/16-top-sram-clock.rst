Run 16: top SRAM clock ahead of its registers
=============================================

After run 15 the top held 3,012 hold cells (36,900 um2, 8% of its cell
area). Each SRAM was clocked from the leaf net of its own read registers,
and the tree's arrival at the SRAM came 0.08 ns after its write registers'
at the fast corner, against the SRAM's 0.29 ns hold time. Traced forward to
their first real sink, 1,915 of the hold cells drove SRAM inputs (938 drove
flops, 159 other sinks). Those inputs had 2.80 ns of setup to spare at the
slow corner, while the SRAM read paths had only +0.22 ns.

Fix
---

``flow/scripts/post_cts_top.tcl`` still finds the read registers' leaf, but
now takes the tree net ``SRAM_CLOCK_LEVELS`` levels above it and drives the
SRAM's clock pin from there through a ``sg13g2_buf_8`` placed beside the pin.
The trials are full top builds from the clock tree on, at commit ``175b932``
with the change, judged by ``signoff run signoff/pce_top.toml --only
slack,electrical``.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - hold cells (um2)
     - at SRAM inputs
     - setup, hold (ns)
     - worst SRAM read (ns)
     - overflow
   * - leaf of the read registers (run 15)
     - 3,012 (36,900)
     - 1,915
     - +0.216, +0.078
     - +0.22
     - 630
   * - four levels above
     - 2,871 (31,700)
     - 1,137
     - −0.038, +0.055
     -
     - 805
   * - six levels above (kept)
     - 1,680 (14,900)
     - 257
     - +0.543, +0.078
     - +0.99
     - 640

At six levels the SRAM clock arrives at 0.78 ns at the fast corner against
about 1.04 ns at its registers, and at 1.86 ns against about 2.5 ns at the
slow corner. The worst SRAM input setup stays at +2.81 ns. Hold cells that
feed flops rose from 938 to 1,135, because the read data now arrives earlier
at its capture registers. The four-level build missed setup on one estimate
input path that passes no SRAM (``est_data[13]`` to
``u_fbank1_ram1.write_data_q[13]``, −0.038 ns) and the slew limit at two
``sym_in`` port buffer pins (2.603 ns against 2.507 ns). Both came from a
different placement of port logic, not from the SRAM clock, and the build
was not taken further.

The full sign-off of the kept layout is run 17.
