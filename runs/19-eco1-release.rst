Run 19: release run with ECO 1
==============================

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``1c8f8da`` with an empty build folder, on 8 threads. It rebuilt
the released design from the frozen RTL (both levels to GDS, 12 minutes),
ran the ECO stage on the released top's final database, then the full
``signoff run`` of ``pce_tile``, ``pce_top`` and ``pce_top_eco1``, and the
project's own checks on both top databases. The whole run took 74 minutes
and ended with ``signoff: every check passed``. Its figures of
``pce_top_eco1`` went into ``runs/signoff.csv`` at ``08a0ce1``. The rows of
``pce_tile`` and ``pce_top`` came out equal to those of the closure run
(run 17), so the record left them unchanged, and release 1.1 still builds to
the same figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (record run)
   * - ``pce_tile``
     - SIGNOFF PASS, 28 checks passed
   * - ``pce_top`` (release 1.1, rebuilt)
     - SIGNOFF OPEN, 29 checks passed, only ``mutants`` open (control 12 of
       20, bar 14)
   * - ``pce_top_eco1``
     - SIGNOFF OPEN, 30 checks passed, only ``mutants`` open (control 12 of
       20, bar 14)

.. code-block:: text

   SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN pce_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 183 s
           note: placement: frozen.except allows 17 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  lvs          11 of 11 items passed, 648 s
   PASS  drc          3 of 3 items passed, 713 s
   OPEN  mutants      1 of 2 items passed, 746 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN pce_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The ECO's goals were set from the synthesized patch before the first layout
run and were not moved: cells added 64 (at most 64), cells moved 0 (at most
0), nets rerouted 219 (at most 296). Equivalence proved all 4,246 registers,
442 outputs and 3,772 macro inputs of the final netlist against the patched
synthesis, and the same counts against the patched RTL.

Before and after the ECO
------------------------

Both columns come from this run. The released top is the database that the
ECO started from.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pce_top`` (released)
     - ``pce_top_eco1``
   * - cells added, removed, moved, resized
     - n/a
     - 64, 17, 0, 0
   * - nets rerouted
     - n/a
     - 219
   * - registers (scan flops), synthesized cells
     - 4,244, 9,249
     - 4,246, 9,258
   * - setup slack, func slow
     - +0.543 ns (``coef_ready`` to the writer's data clock gate)
     - +0.415 ns (``u_seq.batches_started[0]`` to ``u_feeder.est_ready``)
   * - setup slack, shift slow
     - +0.603 ns
     - +0.743 ns
   * - hold slack, fast
     - +0.078 ns (output bank 0 RAM 2 write data)
     - +0.078 ns (same path)
   * - port skew, ``clk``, func slow (at most 0.5 ns)
     - 0.4965 ns
     - 0.4999 ns (``u_pass.stage_two[204]``)
   * - clock skew, latency
     - 0.737 ns, 2.650 ns
     - 0.741 ns, 2.651 ns
   * - flat timing, func slow setup / hold, fast hold
     - +0.528 / +0.041 ns, +0.004 ns
     - +0.414 / +0.042 ns, +0.004 ns
   * - flow against sign-off, slow setup, fast hold
     - +0.5449 / +0.5432 ns, +0.0786 / +0.0785 ns
     - +0.4140 / +0.4145 ns, +0.0786 / +0.0785 ns
   * - power (sign-off, workload)
     - 176.92 mW
     - 176.95 mW
   * - IR drop at the top, VDD / VSS (``make ir-em``)
     - 0.459% / 0.403%
     - 0.459% / 0.403%
   * - IR drop (sign-off ``ir``)
     - 3.021 mV
     - 3.022 mV
   * - wire length, vias
     - 3,652,414 um, 200,383
     - 3,662,811 um, 202,123
   * - top scan chains
     - 95, 1,383, 1,383, 1,383
     - 95, 1,383, 1,385, 1,383

The new worst setup path runs through nets that the ECO rerouted around its
cells in the register bank area. The port skew of ``clk`` rose by 3.4 ps,
because rerouted nets run beside the clock wire of the stage-two register
``u_pass.stage_two[204]`` and add coupling to it. It now keeps 0.13 ps to
its limit, which is met but thin.

The project's checks on the ECO database passed: floorplan and scan targets
(chain 2 holds the two new flops, at places 832 and 833 from
``scan_in[2]``, ahead of ``u_regs.irq_enable[1]``), the scan flush of both
levels and its planted cases, flat timing with 0 failures, the
register-file reports (worst read setup +0.702 ns, write hold +0.236 ns in
every tile copy), IR and EM with 0 failures, the four-state reset check on
the patched RTL, the hand-off views and the timing residual.

Hand-off views of the ECO top
-----------------------------

``make handoff`` wrote the ECO top's views into ``build/handoff_eco1`` and
its check passed, with the largest difference between model and flat
timing at -0.0082 ns (``sym_out[132]`` setup, slow), against -0.0083 ns for
the released views. Compared with the released views:

* The LEF has the same outline, pins, pin shapes and obstructions. Only the
  antenna figures of three pins changed: ``s_axi_rdata[1]``, whose net the
  ECO rebuilt, and ``sym_in[28]`` and ``sym_in[37]``, whose nets were
  rerouted beside new cells (the largest is ``sym_in[28]``'s Metal5 area
  ratio, 1,683 to 1,710).
* The Liberty models have the same 3,510 arcs a corner. In the hand-off
  check's flat timing, port slack moved by more than 5 ps at 164 of 1,746
  port checks at the slow corner (65 at typ, 26 at fast), and by more than
  20 ps at 17 (9, 7). The largest moves are the setup of ``est_first`` and
  ``est_valid`` (up to -0.18 ns, with 3.6 ns left). The worst port slack of
  each kind moved by at most 6 ps.

Release run
-----------

``signoff run signoff/pce_top_eco1.toml --release`` ran twice in the same
clone, beside the record run.

.. list-table::
   :header-rows: 1

   * - commit
     - verdict
   * - ``1c8f8da``
     - SIGNOFF FAIL, 30 passed. ``mutants`` failed (control 12 of 20, which
       a release does not allow open). ``record`` failed, because the run
       compared the figures before the record run had written the ECO's
       row.
   * - ``08a0ce1`` (row recorded)
     - SIGNOFF FAIL, 31 passed, ``record`` among them. ``mutants`` failed
       with an error: with no mutant on, every one of the 12 bench runs
       failed on the check's own reading of the RTL.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 404 s
           error run: with no mutant on, run test=workload of pce_top_tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL (6143 errors), after: [50278.305 ns] BENCH ERROR THROUGHPUT: update 0 batch 0 not drained at
           a strobe 14 cycles after its bound (last beat at cycle 646)
   SIGNOFF FAIL pce_top_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The mutant check reads the RTL anew in every run, and its reading is not
the same from run to run: five runs on the same files (the record run, both
release runs and two runs of ``--only mutants``) gave five different
netlists, which first differ where the reading's clean-up removes unused
cells (2,887 against 2,857) and merges multiplexer inputs. Four passed with
no mutant on and gave 12 of 20 control mutants. The netlist of the second
release run hangs in every bench run: all 2,048 estimate beats are
accepted and no coefficient beat leaves. It fails the same way from three
random starts, so its logic differs, not its initial state.

The cause is in the mutant check's reading, not in the design. Registers of
both netlists were compared in every cycle of the numeric run, in the
project's own simulation of the two netlists with the same bench. They agree
up to cycle 842. At cycle 843 the first entry of tile 0's coefficient queue
(``u_tile0.u_tctl.coef_entry``, ``pce_tctl.sv`` lines 508 to 521) is
written in the good netlist and stays 0 in the bad one, and tile 0 then
rotates with zeros and never drains. The bad netlist lacks 31 cells, all in
tile 0: the queue's write port (its read port is kept), the write pointer,
and the boundary unit's output registers that feed the write. Tiles 1 to 3
keep the same logic. Removing a memory's write port while the memory is
still read and the write enable is live is not a legal clean-up. The RTL
there has no unknown value to resolve: the queue is 4 deep with 2-bit
pointers, which have an asynchronous reset.

The reading's first clean-up pass runs on several threads. Repeated 40
times on the netlist saved just before it, the pass removed 2,857 cells in
every repetition on one thread. On three threads it removed 2,887 cells in
two of about 65 repetitions, exactly the bad reading's count and cells,
once another wrong count (2,864), and it crashed once. On four threads it
crashed after 24 repetitions. The four good readings are identical apart
from their file paths. This is a fault of the sign-off command's mutant
check, listed as such in the ``pce_top_eco1:mutants`` row of
``signoff/pending``. The command is left as it is. The figure that stands
for the check is that of the four good readings, 12 of 20 control mutants
and 27 of 30 in all, which the release bars fail anyway.

Not run or not checked here: the kit's extra DRC rules on the ECO top (a
release of over 10,000 cells leaves them out, and ``pce_top_eco1.toml``
sets ``extra_rules = false`` as the top does), metal density, and the
hand-off check's planted cases on the ECO views (the cases edit the
released views).
