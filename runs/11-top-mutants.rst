Run 11: control mutants at the top and the bench's run time
===========================================================

Sign-off's mutant check at the top caught 12 of 20 control mutants (bar 14)
and 27 of 30 over all modules, with eight control survivors. Three test
attempts followed, each judged with
``signoff run signoff/pce_top.toml --only mutants --out build/mutants/mutants_N``.
None of them moved the control figure. The bench then got faster, because
half of its time went into trigger expressions and waiting processes that
the bench itself had multiplied.

Starting point
--------------

The run before any change (``build/mutants/mutants_0``, 399 s)::

    OPEN  mutants      1 of 2 items passed, 399 s
        fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - survivor
     - change
   * - 93
     - ``'!mode_q'`` stuck at 1 in ``u_tile2.u_tctl.drain_allowed``
   * - 95
     - ``low_absorb`` inverted in ``u_tile2.u_tctl.high_final_owed``
   * - 97
     - ``u_feeder.fill_bank`` never reset
   * - 100
     - ``u_tile3.u_rot0.count`` never reset
   * - 102
     - ``bnd_write_address == 0`` stuck at 1 in ``u_tile1.u_rf.bnd_hit``
   * - 104
     - ``rot1_write_address == 3`` stuck at 0 in ``u_tile0.u_rf.rot1_hit``
   * - 107
     - ``job_state == JOB_RELEASE`` stuck at 1 in ``u_tile0.u_tctl.vector_hold``
   * - 108
     - bit 2 of the busy branch inverted in ``u_tile2.u_bnd.u_sqrt.count``

To find the first cycle in which a survivor changes a top output, a copy of
the bench (kept in ``build/mutants/diff``, not in the project) placed the
unmutated top beside the mutated one, drove both from the same inputs and
printed the first difference of every output at every ``clk`` and ``aclk``
edge, resets and cycles with valid low included. It ran every survivor in
all ten runs, from zeros and from ones. None of the eight control survivors
changed any output in any cycle. Of the full draw's survivors (20, 23 and
33) only 23 did: its first drain in the workload run starts 24 cycles late
(cycle 7,283 instead of 7,259), with the same data.

Attempt 1: outputs outside a transfer
-------------------------------------

The interface specification did not say what ``coef_data``, ``coef_first``,
``coef_last``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp``,
``est_ready`` and ``irq`` hold outside a transfer or in reset. Its new
section "Outputs outside a transfer" states it from what the RTL does, and
the bench checks each rule in every cycle. The first bench run found that
an ``aresetn`` in the cycle after a read response was loaded clears
``s_axi_rvalid`` but leaves the data, because the data register has no
reset, so the rule on ``s_axi_rdata`` skips a cycle in which ``aresetn``
fell.

Result (``mutants_1``, 435 s): 12 of 20 control, 27 of 30 in all.

Attempt 2: resets from a random start state
-------------------------------------------

Two runs start from randomized registers and memories, with fixed seeds:

.. list-table::
   :header-rows: 1

   * - run
     - power-on
     - then
   * - ``+test=coldstart +seed=11 +verilator+rand+reset+2 +verilator+seed+11``
     - both resets released together after 80 ns
     - ``rst_n`` alone, ``aresetn`` alone and both, 80 ns each, with a
       register write and read in the first ``aclk`` cycle after every
       release and every register checked, then one modulo update
   * - ``+test=coldstart +seed=12 +verilator+rand+reset+2 +verilator+seed+12``
     - ``aresetn`` released after 80 ns, ``rst_n`` 80 ns later
     - the same, then one linear update

From a random start the RTL assertions fired at the first clock edge,
before the synchronized reset had reached the tiles. Every run now holds
both resets high for the first picosecond, so that their fall resets every
flop asynchronously before the first edge.

Result (``mutants_2``, 437 s): 12 of 20 control, 27 of 30 in all. The two
lost resets among the survivors (97, 100) are overwritten before they are
read, so a random start does not show them.

Attempt 3: drain latency bound
------------------------------

The interface specification's new section "Coefficient latency" gives how
long after a batch's last estimate beat its coefficients can be drained,
from the slot grid and the longest measured tone latency (655 cycles). The
bench keeps the start bound of every batch that will drain and, at every
strobe after the bound with no drain running, requires a drain within 12
cycles. The smallest margins seen (drain start ahead of the bound) were:

.. list-table::
   :header-rows: 1

   * - run
     - margin (cycles)
   * - workload, modulo
     - 245, 312
   * - updates, stalls
     - 41, 76
   * - axi, framing, numeric, resets, irq
     - 324, 209, 230, 355, 376
   * - coldstart, seeds 11 and 12
     - 199, 142

The strobes run holds its strobes back on purpose, so it never reaches a
bound. Result (``mutants_3``, 635 s): 12 of 20 control, 27 of 30 in all.
The bound is the first error of eight caught mutants (4, 7, 10, 28, 30, 90,
91, 99), for example::

    BENCH ERROR THROUGHPUT: update 0 batch 0 not drained at a strobe 14 cycles after its bound (last beat at cycle 1708)

Survivor 23 stays, because its 24 cycles are inside the bound's margin.

Final bench
-----------

Only the ``irq`` rule was left unexercised, because no run had ``irq`` high
when ``rst_n`` fell. The resets run now keeps ``DONE`` enabled into its
``rst_n`` cut, so ``irq`` must fall within four ``aclk`` edges of it. The
changed run found the same case as above for ``coef_data``: a core reset in
the cycle after a beat was loaded, so that rule also skips a cycle with a
reset. With these changes and the faster bench below, sign-off's lock,
design, bench and coverage checks passed at both levels
(``build/mutants/bench_1`` for the top, ``build/mutants/function_tile`` for
the tile, which runs the same bench), and the mutant check
(``mutants_4``, 609 s) gave 12 of 20 control and 27 of 30 in all, with the
same survivors.

Checks seen to fail
-------------------

No mutant breaks the rules of attempt 1, so each was run once against a
copy of the RTL with a fault put in by hand (``build/mutants/faults``):

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first error
   * - ``coef_last`` kept high after the last beat
     - workload
     - ``coef_first 0, coef_last 1 while coef_valid is low``
   * - ``coef_data`` cleared after the last beat
     - workload
     - ``coef_data changed while coef_valid is low``
   * - ``s_axi_rdata`` cleared after the handshake
     - axi
     - ``s_axi_rdata changed from 50434501 to 00000000 while s_axi_rvalid is low``
   * - ``s_axi_bresp`` set to OKAY after the handshake
     - axi
     - ``s_axi_bresp changed while s_axi_bvalid is low``
   * - ``est_ready`` high in the idle feeder
     - workload
     - ``est_ready high after a core reset with no START since``
   * - interrupt level kept through a core reset
     - resets
     - ``irq high 5 aclk cycles after a core reset with no START since``

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - survivor
     - first output cycle searched
     - why no legal stimulus reaches it
   * - 93
     - the first diagonal of a modulo tone from tile 2
     - The term only counts in modulo mode, where no back-substitution runs,
       so ``back_pending`` stays low and ``vector_hold`` stays zero. A mode
       change waits for an empty chain, so no hold of a linear update is
       left over.
   * - 95
     - the first result of tile 2 after a tone whose low-row absorb waits
     - Not proven. The term only changes when tile 2 holds a low-row
       absorb, and no run from zeros or ones changed an output.
   * - 97
     - ``est_ready`` and the first bank write after the first ``START``
     - ``fill_bank`` is read only in the fill states, which are entered by a
       start, and the start forces it to 0 in that cycle.
   * - 100
     - the first result of tile 3 after a reset
     - ``count`` is read only while the unit is active, and every op that
       starts it loads 0.
   * - 102
     - the first read of entry 0 of tile 1 after a boundary write
     - Not proven. Each boundary write also writes entry 0, and no run
       changed an output.
   * - 104
     - the first read of entry 3 of tile 0 after rotation unit 1 writes
     - Not proven. No run changed an output, so unit 1 seems never to
       write entry 3 of tile 0 in the fixed job order.
   * - 107
     - the first high-row diagonal of tile 0
     - In tile 0 the low row (index 0) sends no vector, and the high row
       (index 7) has no back-substitution, so ``vector_hold`` is never
       armed.
   * - 108
     - the first column norm of tile 2
     - The mutated count runs 1, 6, 3, 0, 5 and reaches 5 in the same cycle
       as 1, 2, 3, 4, 5; an idle count is reloaded at the next start.

Bench run time
--------------

The ten runs took 41 to 49 s in sign-off's build. A profile of the axi run
in that build (instruction counts, which the machine's load does not
change) put 28% of the time into evaluating trigger expressions and 23%
into resuming waiting processes. The generated model held 826 trigger
expressions, 810 of them the condition of a wait on a served ticket, one
for every place that a register access was inlined. Each is computed in
every evaluation step, and the tiles' gated clocks make many steps a cycle.

The register access now waits on an event that the channel's process
raises after each transfer, so the model holds 16 trigger expressions. The
inputs of ``clk`` are also driven from one process a cycle instead of one
delayed assignment each (2.5% of the axi run). Both columns below use
sign-off's build options, the first with the bench at commit ``37f18b0``.
The CPU times come from one pass that ran the two builds one after the
other for each run, under the same load. Sign-off's own figure
(``rtl_simulation_s``) for the twelve runs was 31.0 s in ``bench_1`` and
32.2 s in ``build/mutants/bench_2``, and 29.6 s for the tile's ten runs.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - axi run, instructions
     - 7.13e9
     - 4.20e9
   * - workload run, instructions
     - 14.25e9
     - 8.42e9
   * - resets run, instructions
     - 34.54e9
     - 20.80e9
   * - the ten runs, CPU time
     - 41.1 s
     - 29.9 s
   * - the twelve runs, CPU time
     - no coldstart runs
     - 31.7 s

Not checked
-----------

Other runs kept the machine at a load average of 18 to 50 during this work,
so the wall times above are not those of a quiet machine. The bench ran in
the simulator for the coldstart (seed 11, from a random start), resets and
axi runs only. Gate-level simulation, the tile's mutant check and the
simulator's random start in the project's own bench script were not run.
The six faults were put into copies of the RTL outside the project and are
not kept as test cases.
