Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second review of the
plan followed. Each finding below was shown with a failing case. The table
gives the fix that the specification now carries and the test or run that
covers it. A row stays open until its test has been run on the design.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - START leaves request and acknowledge at 1 in the bridge; a core reset
       alone clears acknowledge, and after release the ``clk`` half repeats
       the START write into the reset bank. An ``aresetn`` pulse one cycle
       into a write makes a phantom access of address 0.
     - high
     - Each reset reaches the other domain, both bridge halves are cleared
       while either domain is in reset, the slave holds its ready signals
       low while the core is in reset and ends an accepted transfer with
       SLVERR.
     - bench run ``resets``; bridge unit test
   * - DR-2
     - ``irq`` was timed as an ``aclk`` output but raised in ``clk`` with no
       synchronizer.
     - medium
     - The interrupt level passes through ``pce_sync`` and one ``aclk``
       flop; the crossing is listed with its bound.
     - bench run ``irq``; crossings check at the top
   * - DR-3
     - Batch 40 with ``est_last`` on beat 511 is dropped, and every later
       batch lands 16 tones early.
     - high
     - A framing error ends the update with ``FRAME_ERR`` and an interrupt;
       beats are discarded and counted until the next start.
     - bench run ``framing``
   * - DR-4
     - The last tone of a linear update is still back-substituting when the
       first tone of a modulo update enters the chain.
     - medium
     - Mode, order, scaling and count are latched at the start; an update
       starts only once the chain is empty.
     - bench run ``updates``
   * - DR-5
     - The ordered identity was flagged SINGULAR; a small diagonal and an
       out-of-range norm saturated without SAT.
     - medium
     - SINGULAR from a final diagonal of zero; SAT from every saturation.
     - bench run ``numeric``; model self-test
   * - DR-6
     - Tile 3 must hold 19 elements in transit with 3 free entries and no
       link write port.
     - high
     - Two link input buffers a tile (pivot, row and vector queues), sized by
       the schedule model, with overflow assertions.
     - schedule model; assertions in every run
   * - DR-7
     - 62% at the top and 7 mm2 cannot both hold with the planned content.
     - high
     - Utilization targets are minimums; above 7 mm2 the outline is the
       7 mm2 2:1 rectangle and the top runs denser.
     - utilization check at both levels at freeze
   * - DR-8
     - At ``M = 1`` tile 0 needs 599 cycles a tone.
     - medium
     - ``M`` is chosen among values that meet 400 cycles a tone.
     - bench figure ``tone_cycles``
   * - DR-9
     - Metal5 over the feeder strip has 247 tracks, not 283, less the straps;
       SRAM input hold reaches 1.2 ns.
     - medium
     - About 60 bits of the symbol bus stay in the north band; SRAM input
       hold is budgeted at 1.2 ns, and each SRAM is clocked ahead of its
       registers, so that few delay cells are needed there.
     - top global-route congestion map; hold at the fast corner
   * - DR-10
     - Synthesis warns (SV-276) that the link buffer's read of its row queue
       can pass entry 23.
     - low
     - The row read pointer wraps at the queue depth of 24; a checker bound
       into every link buffer fails the run if it ever reads 24 or more.
     - row read pointer check in every bench run of ``tests/run_bench.sh``
       (``make eco1-bench`` in CI, ``make bench-design`` for both tops in
       ``make signoff``), failing on the planted overrun in ``tests/cases``
       (``make bench-cases``, in CI)
   * - DR-11
     - The README's routed picture is mostly the top grid, and the SRAMs and
       strips are hard to see.
     - low
     - The README shows the placed floorplan with the macros, the tile row,
       the strips and the stage regions labelled; the routed picture stays in
       ``doc/images``.
     - ``make images`` (``scripts/floorplan_image.py``)
   * - R2-1
     - A 1+1j LSB pivot gives a truncated root of 1, and row 0 of ``Q^H`` has
       norm 1.414.
     - high
     - The energy is shifted left by an even count before the root, so the
       root has 16 significant bits; only the stored norm is shifted back.
     - model self-test; bench run ``numeric``
   * - R2-2
     - A reset of one domain lets a toggle reach the other half before the
       reset copy does, inventing an access or an OKAY for a lost write.
     - high
     - Reset copies act as synchronous clears; toggle synchronizers have two
       more flops than the copies.
     - bridge unit test; bench run ``resets``
   * - R2-3
     - After an aborted update, undrained batches and a restarted stream put
       later batches on the wrong tones with no error.
     - high
     - ``est_first`` and ``coef_first`` mark the first batch of an update;
       estimates are discarded after a start until ``est_first``.
     - bench run ``framing``
   * - R2-4
     - With ``r_ii = 4``, ``r_ij = 6`` and ``r_jj = 0.5`` the scaled sum is cut
       to 16 bits, saturates, and ``X_ij`` is -2.0 instead of -3.0.
     - medium
     - ``X`` is formed from ``U``: ``X_ij = -sum U_ik X_kj``, one rounded sum of
       exact products, which gives -3.0.
     - model self-test
   * - R2-5
     - A reordered identity saturates the reciprocal of a passing zero pivot
       and sets SAT on an exact result.
     - medium
     - Only the reciprocal of a final diagonal sets SAT.
     - bench run ``numeric``
   * - S-1
     - The specification's tile rules overflow the 16-entry row queues: in
       tile 3 the one boundary unit serves nine visits of rows 3 and 4, and
       23 elements wait.
     - high
     - Row queues of 24 and vector queues of 16 entries; the feeder sends a
       row every 34 cycles.
     - chain test and overflow assertions in every bench run
   * - S-2
     - Tile 1's shared Q set is written by row 1's absorb of tone t+1 while
       row 6's final visit of tone t still needs it, at a 340-cycle slot.
     - high
     - In tiles 1 and 2, row L's absorb waits until row H's final visit of
       the previous tone has started.
     - entry-clash assertion in the chain test and every bench run
   * - S-3
     - A back-substitution job that starts before its first element has
       arrived, or a vector interleaved with another tone's, deadlocks the
       chain.
     - high
     - A job is chosen by the head of a vector queue and starts only when
       that element is there; each queue receives whole vectors.
     - chain test, bench runs ``workload`` and ``updates``
   * - S-4
     - The identity returns ``X_ii = 4095`` because ``u`` is one LSB short at
       ``q = 2^15``.
     - medium
     - ``rq = floor(2^(24+z)/q)``, exact at ``q = 2^15``.
     - boundary unit test; bench run ``numeric``
   * - S-5
     - The ``est_first`` rules contradicted each other after discarded beats.
     - medium
     - The first ``est_first`` after a start is beat 0 of batch 0; the rules
       for a beat with both flags and for beats before ``START`` are stated.
     - bench run ``framing``; feeder unit test

The second group of rows (S) comes from a review of the specification
itself, made once it departed from the plan (17-bit multiplier operands,
``X`` formed from ``U``, the dataflow tile, bit-masked output writes and the
``est_first`` and ``coef_first`` markers).

Every bench run named in the table passed in sign-off's bench check of the
closure run (``runs/17``). The crossings check and hold at the SRAM inputs
at the fast corner pass in sign-off there too, so DR-2 and DR-9 rest on
sign-off as well as on the bench. Since run 16 each SRAM is clocked about
0.25 ns ahead of its registers at the fast corner, and 257 of the top's
1,680 hold cells sit on SRAM inputs. The symbol bus keeps 60 bits in the north
band (DR-9), and the band stays the top's most crowded place in global
routing (``runs/13``). The schedule model now follows the built tile, and
``make schedule-check`` shows it giving the chain test's verdicts at 375 and
380 cycles (S-1, S-2); the first failing slot is 376, 13 cycles under the
built 389.
