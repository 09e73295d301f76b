Runs 25 and 26: both tops rebuilt with the mended output bank drain
===================================================================

The writer of releases 1.1 and 1.2 (``rtl/pce_writer.sv`` before
``a7429a3``) had two faults in its drain control. Its ``older_bank`` was set
only when a bank completed while the other was not complete, so when a bank
completed while the other was already waiting, ``older_bank`` still named
the bank that had just been drained and refilled, and the later batch
drained first. It also registered the strobe and judged it in the next
cycle, against a state that the sampling edge had already changed: a strobe
in the cycle of a drain's last beat started the next drain 7 cycles later
and was not counted, and a strobe in the cycle of a bank's last half write
started that bank.

``a7429a3`` sets ``older_bank`` to the other bank when a bank completes
while the other is complete, and to the completing bank otherwise. It keeps
the last-beat acceptance and the per-bank completion of the strobe's own
cycle beside ``strobe_q``, and the drain start reads them. Three flops were
added, and no port, register or stream timing changed. The tile is
unchanged.

Tests
-----

The bench checks both faults in two of its twelve runs, written by an
engineer who did not write the mend. The ``strobes`` run goes on with two
updates strobed only once ``BATCHES_DONE`` shows the banks complete: a
strobe in the cycle that accepts batch 0's last beat, which must start
nothing and count in ``STROBE_MISSES``, then the first refill order (batch
2 in bank 0 while batch 1 waits) and the case across updates (the next
update's batch 0 while batch 3 waits). The ``updates`` run ends with the
mirror order (batch 3 in bank 1 while batch 2 waits). On the earlier drain
control (``tests/cases/bench_drain_order.patch``) both runs fail, the
``updates`` run at its mirror step alone:

.. code-block:: text

   BENCH ERROR ORDER: batches 0 and 1 complete: the strobe in the cycle of update 1 batch 0's last beat started a drain 7 cycles later
   BENCH ERROR REGISTER: STROBE_MISSES after the strobe in the cycle of the last beat: register 0x020 reads 00000008, expected 00000009
   BENCH ERROR ORDER: next update's batch 0 complete in bank 0 while batch 3 waits in bank 1: the drain carried update 2 batch 0 instead of update 1 batch 3, the next in order (416 of 416 beats differ)
   BENCH ERROR ORDER: batch 3 complete in bank 1 while batch 2 waits in bank 0: the drain carried update 3 batch 3 instead of update 3 batch 2, the next in order (416 of 416 beats differ)

With the older-bank half of the mend reverted alone, the strobes run fails
at the first refill order; with the strobe half reverted alone, it fails at
the last-beat strobe. ``make bench-cases`` requires both runs to catch the
earlier control. A strobe in the exact cycle of a bank's last half write,
the other half of the strobe rule, cannot be timed from the ports, and no
run gives one.

The scenarios were first four runs of their own (``d3f2996``). Sign-off
allows a bench twelve runs at most, and run 25's design check failed on
``bench/runs: 16 runs (at most 12)``, so they were folded into the
``strobes`` run (``1f69201``). There the mirror step did not fail on the
earlier control, because the first fault had already changed the order of
completion, and it moved to the ``updates`` run (``9febc9c``). The
``strobes`` run now takes 51,096 cycles (14,856 before) and the ``updates``
run 50,250 (22,674), and sign-off's bench at the top gave 38.2 s of
simulation in all in run 26 (aim 40 s).

The top's SRAM clock taps
-------------------------

With the mended writer the synthesized top changed by 23 cells, and the
tree builder gave a different tree. Six levels above their read registers'
leaves, all eight output-bank SRAMs reached one tree net, which had three
loads of its own, and the two SRAMs of each feeder bank shared another.
Sign-off slack and electrical on that first build:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_7_1__f_clk/X 11 (at most 8)
   fail hold/func/slow_1p08V_125C: -0.25904 ns (at least 0), u_pass.stage_one[158]$_DFF_P_/Q to u_pass.stage_two[158]$_DFF_P_/D; 7 of 10268 endpoints miss

``clkbuf_7_2_0_clk``, a ``sg13g2_buf_1`` that the tree had sized for three
loads, drove 199 fF of wire to two feeder SRAM clock buffers at a 1.25 ns
slew, so its branch came 1.2 ns late, and symbol-bus ``stage_two`` flops on
it missed hold. The flow's hold repair could not mend them. The unmended RTL
at ``2778b50``, built on the same day with the same script, passed both
groups (+0.543 / +0.078 ns), so the misses came from the new tree.

``ab76239`` makes ``flow/scripts/post_cts_top.tcl`` step a tap back towards
the leaf while its net already drives ``SRAM_CLOCK_FANOUT`` (8) pins, and
size each tapped net's tree buffer up to ``SRAM_CLOCK_BUFFER``
(``sg13g2_buf_8``) where it was weaker. In the new build three SRAMs moved
one level down and three tree buffers were sized up.

.. list-table::
   :header-rows: 1

   * - build (sign-off slack and electrical)
     - setup (ns)
     - hold (ns)
     - fanout
   * - unmended RTL, old taps (``2778b50``)
     - +0.543
     - +0.078
     - pass
   * - mended RTL, old taps
     - +0.223
     - -0.259 (7 endpoints)
     - 11 at ``clkbuf_7_1__f_clk``
   * - mended RTL, new taps (``ab76239``)
     - +0.331
     - +0.060
     - pass
   * - ECO 1 on it
     - +0.312
     - +0.064
     - pass

The worst setup path of the new top is the ``est_data[56]`` input to
``u_fbank1_ram1.write_data_q[56]`` (+0.331 ns), where release 1.1 had
+0.543 ns on another path.

ECO 1
-----

ECO 1 ran unchanged on the new top's final database. Its cone script found
the same change as on release 1.1: 5 registers with a changed next state,
2 new, 24 new gates and 18 routed nets reused. No ECO script or patch of
the tree became unneeded.

Run 25
------

Run 25 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a fresh
clone of ``d3f2996`` with an empty build folder. It took 6,586 s and
ended with ``signoff: failed: pce_top pce_top_eco1``.

.. code-block:: text

   SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   fail bench/runs: 16 runs (at most 12)
   SIGNOFF FAIL pce_top (not signed off): 28 passed; failed: design; open: mutants; not applicable: frozen, rebuilt, faults, record
   fail placement: 17 changes: _06370_ (removed), _06527_ (removed), _06532_ (removed), _06535_ (removed), _06536_ (removed) and 12 more
   fail listed: 15 frozen.except names that match no change: _06504_, _06509_, _06514_, _06517_, _06518_ and 10 more
   SIGNOFF FAIL pce_top_eco1 (not signed off): 28 passed; failed: design, frozen; open: mutants; not applicable: rebuilt, faults, record

Every project check passed on both tops. The ``frozen`` check of ECO 1
named the cells that the patch had swept from release 1.1, and the rebuilt
top has other gate names. ``a3f1ee9`` lists the 19 cells that the patch
sweeps from the new top (17 on release 1.1), and ``frozen`` then passed 7
of 7 on run 25's database. Its records in ``runs/signoff.csv`` were not
kept.

A run of ``make signoff`` at ``1f69201``, with the scenarios in the strobes
run, was stopped after the tile's sign-off (PASS) when the mirror step was
moved. CI at the same commit failed in its ECO 1 step:

.. code-block:: text

   FAIL pce_top_eco1 hold: worst slack -0.010 ns

The flow's stage report read the constraints before the extracted wires,
so that the port budgets counted from a clock arrival taken before
routing, and gave ``sym_out[119]`` -0.010 ns of hold, where sign-off gives
the ECO top +0.064 ns. ``74e53aa`` reads them after the wires: on the same
CI databases the report then gives +0.345 / +0.038 ns (top) and +0.326 /
+0.039 ns (ECO 1 top), against +0.348 / +0.060 and +0.305 / -0.010 before.

Survivor 5
----------

Sign-off's mutant check at both tops now has a survivor among all mutants
that the mended writer brought: survivor 5, ``u_writer.last_accepted_q``
never reset. All mutants stay above their bar (26 of 30 at 85%). The flop is
loaded at every edge after a reset, and it can differ from the design only
in the first cycle after the release, when ``strobe_q`` still holds its
reset value 0, so no drain start reads it. No test can tell it apart. A
miter of the writer and a copy with the mutant, with the writer's inputs
free and from a start of zeros (SymbiYosys with ABC's PDR), ran 14 minutes
to frame 238 without a verdict and was stopped, and so did its planted
variant, whose difference needs a complete bank, deeper than the engine
reached. Neither is part of ``make survivor-proofs``.

Run 26
------

Run 26 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a fresh
clone of ``9febc9c`` with an empty build folder, with CI running beside it
for its first 35 minutes. Its layouts are those of run 25 (the final DEFs
of both tops are byte for byte the same).

.. code-block:: text

   SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN pce_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN pce_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Both mutant checks read the RTL right, and all mutants gave 26 of 30 at
each top. The record renewed ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top (run 23)
     - top (run 26)
     - release 1.2 top (run 23)
     - ECO 1 top (run 26)
   * - setup / hold slack (ns)
     - +0.543 / +0.078
     - +0.331 / +0.060
     - +0.415 / +0.078
     - +0.312 / +0.064
   * - synthesized cells
     - 9,249
     - 9,272
     - 9,258
     - 9,283
   * - cell area (um2)
     - 433,727
     - 423,251
     - 434,266
     - 423,779
   * - power (mW)
     - 176.92
     - 176.90
     - 176.95
     - 176.93

The tile's figures are those of run 23, but for its power, 32.849 mW
against 32.850 mW, since its bench now runs the longer strobes and updates
runs (37.2 s of simulation at the tile, 38.2 s at the top).

The run took 6,836 s (114 minutes) and ended with ``signoff: every check
passed``. The project's checks gave run 25's figures on both tops:

.. code-block:: text

   flat timing, top:  func slow setup 0.479, hold 0.230; func fast hold 0.060 ns
   flat timing, ECO:  func slow setup 0.425, hold 0.232; func fast hold 0.064 ns
   IR drop, top:      VDD 0.712%, VSS 0.572% (ECO 0.713%, 0.573%); worst EM ratio 0.481
   hand-off:          largest difference -0.0086 ns at pce_top slow, coef_data[0] setup
   residual, top:     slow setup flow +0.3358, sign-off +0.3309; fast hold flow +0.0484, sign-off +0.0600 ns
   residual, ECO:     slow setup flow +0.3167, sign-off +0.3118; fast hold flow +0.0485, sign-off +0.0643 ns
   bench-design:      12 passed, 0 failed on each top, row read pointer below 24 in every buffer
   antenna-strict:    no marker in either top's merged layout

The top's worst VDD drop sits under a cluster of clock tree buffers in the
north band (near x = 2,743 um), and stays under the 1.0% limit. It rose
from 0.459% on release 1.1 at the same total power (143.5 mW in the check's
estimate); its cause was not traced further.

Not run here
------------

``--release`` was not run (its bars fail on the open control mutants).
The kit's extra DRC rules (``make drc-extra``) and metal density were not
run on the new tops.
