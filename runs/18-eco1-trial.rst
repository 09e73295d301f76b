Run 18: ECO 1 on the closure build
==================================

The ECO stage (``make eco1-synth eco1-patch eco1-layout``, commit
``8348645``) ran on the released top's final database of the closure build
(run 17, ``d56cdc3``), copied into this checkout's build folder. It is a
trial of the stage, not the release run: the clean ``make signoff`` with
ECO 1 has not been made.

Patch
-----

Synthesis of the patched RTL gives 9,274 cells against 9,265, but it maps
much of the top differently, so registers are not compared by structure. The
patch script simulates the patched synthesis netlist and the routed netlist
on the same 65,536 random vectors at every register, macro and port, and
takes a register as changed where its input values differ. The first attempt
with 2,048 vectors missed ``held_read_data[4]`` and took rare decode nets for
constants, because a 10-bit address decode is true in one vector in 1,024;
16,384 and 65,536 vectors gave the same patch. The equivalence of the final
netlist against the patched synthesis is the proof, not the simulation.

======================  ==========================================================
changed registers       ``u_cdc.held_read_data`` bits 0, 1, 3, 4, ``u_regs.irq_level``
new registers           ``u_regs.irq_enable`` bits 3 and 4 (scan flops)
new gates               24
released nets reused    38, each given one isolation buffer
cells swept             17
======================  ==========================================================

Layout
------

Three fixes came out of the first layouts, each read from the paths:

* New cells on released decode nets, placed 300 um away, slowed the
  released ``irq_enable[2]`` path from +1.73 to -0.39 ns (path-delay group
  of the bridge's qualified crossing). Every released net that a new cell
  reads now drives the new loads through one ``sg13g2_buf_2`` beside its
  driver, and new flops are placed with the released bits of their own
  register. All new paths then met (worst new endpoint +1.17 ns setup,
  +0.29 ns hold).
* The router moved 216 untouched neighbour nets. Every wire within 40 um of
  a touched net is now held as a special wire during the route and given
  back after it, and the lower-layer wires of 98 nets that crossed the new
  cells are taken off and routed with them. The router's antenna cure runs
  inside the held route: a plain route afterwards rewrote 53 clock nets as
  taper.
* Sign-off's frozen check then reads 215 nets rerouted, of which 6 are
  outside the nets the stage touched.

* Sign-off then found 8 nets at the new flops without parasitics: the
  flops were named with bare brackets, the released registers with escaped
  ones. And ``u_pass.stage_two``'s clock arrived 0.13 ns late (port skew
  0.62 ns against 0.5): nets rerouted off the new cells ran beside clock
  trunks, whose held copies kept only the default spacing, and added up to
  0.03 pF of coupling to them (SPEF of ``clknet_1_1_0_clk``: 0.128 pF
  released, 0.151 pF). Fixed in ``91a66f1``: escaped names, new cells kept
  off clock wires on Metal1 and Metal2, held copies of nets with a
  non-default rule widened by one spacing a side.

Result
------

Sign-off on the ECO database of ``91a66f1`` (``--only structure, frozen,
equiv, rtl, parasitics, slack, clocks, electrical, antenna, routing,
goals``): every group passes but goals, which has no bench figure in a
partial run. Setup +0.415 ns, hold +0.078 ns; cells added 64, removed 17,
moved 0, resized 0; nets rerouted 219. The flow's own timing reads +0.144 /
+0.079 ns, against +0.149 / +0.079 ns on the released database.

One run of every sign-off check on that database (``signoff run
signoff/pce_top_eco1.toml``, in this checkout's build folder, not a clean
one):

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    ERROR lvs          11 of 12 items passed
            error inside/pce_tile: nothing shows that this macro is clean
    OPEN  mutants      1 of 2 items passed

Verdict: SIGNOFF FAIL, 28 passed (DRC main rules among them, 31 min, no
marker; goals 7 of 7); failed lvs, levels and record; open mutants. LVS and
levels failed on the tile: this build folder held no sign-off run of the
tile's GDS, which ``make signoff`` runs first. record failed because
``runs/signoff.csv`` has no row for ``pce_top_eco1`` before a run with
``--record``.

The project's checks with ``TOP_VARIANT=eco1`` on the same database:
floorplan and scan targets pass, scan flush passes (and its plain-flop case
fails as it must), flat timing func slow +0.414 / +0.042 ns and fast hold
+0.004 ns, IR 0.459% (VDD) and 0.403% (VSS) at the top with no EM failure.

The first result, at ``8348645``:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 17 changes
            note: clock_tree: frozen.except allows 2 changes
    figures: cells_added 64, cells_removed 17, cells_resized 0, cells_moved 0, nets_rerouted 215

The flow's timing after the ECO reads worst setup +0.038 ns (scan enable into
the tiles, which sign-off holds at 0 in the functional mode) and worst hold
+0.039 ns (``u_pass.stage_two``, whose stage-one nets crossed the new cells
and were rerouted), against +0.149 and +0.079 ns on the released database.
The project's checks with ``TOP_VARIANT=eco1`` on this database: floorplan
and scan targets pass (chains of 95, 1,383, 1,385 and 1,383 flops), scan
flush passes, flat timing func slow +0.392 / +0.029 ns and fast hold
+0.003 ns, IR drop 0.460% (VDD) and 0.409% (VSS) at the top with worst EM
ratio 0.374, register-file report as released, hand-off views pass
(largest difference -0.0083 ns).

Not run here: sign-off's full run on ``pce_top_eco1`` (equivalence, RTL,
slack, DRC, LVS, gate simulation, power, IR, bench, mutants), the timing
residual, and ``--release``.
