Run 21: the control survivors 95, 102 and 104 against the tile control's schedules
===================================================================================

Sign-off's mutant check at the top leaves eight control survivors (runs 11,
19 and 20). Run 11 showed five of them equivalent in every reachable state
and left three "not proven": 95, 102 and 104. This run asks whether any
stimulus at the top's ports can reach those three, and so whether a better
test could catch them. It is ``make survivors`` (``tests/survivors``) in a
fresh clone of commit ``29fce7d`` with an empty build folder, for the
released RTL and bench and, with ``TOP_VARIANT=eco1``, for the revision 2
RTL and bench. Before it, ``signoff run signoff/pce_top.toml --only mutants``
at ``d85fadf`` gave the figures of the earlier runs again (411 s)::

    OPEN  mutants      1 of 2 items passed, 411 s
        fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

with the same eight control survivors. After it, the same check on the
ECO top (``signoff run signoff/pce_top_eco1.toml --only mutants`` at
``5b8ed88``, 365 s) gave 12 of 20 control and the same survivors, with its
no-mutant baseline passing: the check's reading fault of run 19 did not
show, so it has now shown once in ten readings of the patched RTL. The
design, the mutant draw and sign-off's configuration are unchanged.

The three survivors
-------------------

The changes, as sign-off's check names them, with the compared value that
its mutated netlist shows:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - what it does
   * - 95
     - ``u_tile2.u_tctl.low_absorb`` inverted where ``high_final_owed`` is
       set
     - In tile 2, the hold that keeps the low row's absorb of a tone behind
       the high row's final visit of the tone before is armed by the low
       row's other visits instead of its absorb.
   * - 102
     - ``bnd_write_address == 0`` stuck at 1 in ``u_tile1.u_rf.bnd_hit``
     - In tile 1, every boundary write also writes register file entry 0,
       the low row's diagonal of even tones.
   * - 104
     - ``rot1_write_address == 3`` stuck at 0 in ``u_tile0.u_rf.rot1_hit``
     - In tile 0, rotation unit 1 can no longer write entry 3.

``tests/survivors/survivorN.patch`` makes each of them by hand in a copy of
the RTL, for one tile only (the register file gets the tile number by a
port that only the copy has).

Why the control's timing is fixed
---------------------------------

The tile chain takes no ready signal: a tile's ports carry valid and data
only (``pce_tile``). Tones enter at slot boundaries of the free-running
389-cycle grid (``pce_seq``), in batches of 16 consecutive slots, and the
rotation, boundary and drain units have fixed latencies, which the tile
control's own assertion holds (every unit output falls in the slot it
reserved). The mode changes only with an empty chain. So the cycle of every
control decision of a tone can depend only on the mode and on where the tone
stands after an idle slot, not on the data, the estimate stream's gaps, the
coefficient stream's back-pressure, strobes, framing errors or register
traffic. This is reasoning from the RTL. The measurement below tests it on
every run of the bench.

The probe
---------

``tests/survivors/probe_tctl.sv``, bound into every ``pce_tctl``, prints each
boundary choice, drain choice and rotation-unit issue with its ``clk`` cycle
and context. ``tests/survivors/schedule_classes.py`` starts a tone at tile
0's absorb of its low row and takes as its schedule the list of every
decision of all four tiles for that tone, with its cycle counted from that
start. It fails if a mode has more than five schedules. The probe also
counts, in tiles 1 and 2, the cycles in which the absorb hold is on, and
the cycles in which survivor 95's version of the hold would decide a
boundary choice differently (hold differs, boundary free, no high-row pivot
waiting).

Results
-------

Both variants ran all twelve bench runs with the probe, and every run
passed. Released RTL and bench:

.. code-block:: text

   linear mode: 5 schedules over 332 tones
     schedule 0: 528 events, last at +609 cycles, 149 tones; after 389 149; in 10 runs
     schedule 1: 528 events, last at +609 cycles, 133 tones; after 389 133; in 10 runs
     schedule 2: 528 events, last at +644 cycles, 17 tones; after first 10, gap 7; in 10 runs
     schedule 3: 528 events, last at +609 cycles, 17 tones; after 389 17; in 10 runs
     schedule 4: 528 events, last at +585 cycles, 16 tones; after 389 16; in 10 runs
   modulo mode: 5 schedules over 192 tones
     schedule 0: 444 events, last at +542 cycles, 88 tones; after 389 88; in 8 runs
     schedule 1: 444 events, last at +542 cycles, 80 tones; after 389 80; in 8 runs
     schedule 2: 444 events, last at +542 cycles, 8 tones; after first 4, gap 4; in 8 runs
     schedule 3: 444 events, last at +542 cycles, 8 tones; after 389 8; in 8 runs
     schedule 4: 444 events, last at +528 cycles, 8 tones; after 389 8; in 8 runs
   tones cut by a core reset and left out: 11
   tile 1: absorb hold on 6138 cycles, 452 of them with the boundary free; survivor 95's term changed 0 choices
   tile 2: absorb hold on 534 cycles, 0 of them with the boundary free; survivor 95's term changed 0 choices
   tile 1: 534 low-row drains chosen 22 cycles after the row's final visit, with no boundary choice between
   SCHEDULE CLASSES PASS
   survivor 95: case survivor95.patch: 0 runs caught it, 12 missed it, 0 ended without a bench error
   survivor 102: case survivor102.patch: 0 runs caught it, 12 missed it, 0 ended without a bench error
   survivor 104: case survivor104.patch: 0 runs caught it, 12 missed it, 0 ended without a bench error

Revision 2 gave the same ten schedules with the same events (331 linear
tones, 192 modulo, 7 cut by a reset; the lists of the two variants compared
equal), tile 1's hold on 6,090 cycles (452 with the boundary free) and tile
2's on 530 (none), no changed choice, 529 low-row drains of tile 1 with the
same 22 cycles and no choice between, and no run that caught any of the
three copies.

A tone's schedule is set by its place in a run of back-to-back slots: the
first after an idle slot (schedule 2), the second and third (3 and 4), and
from then on one of two that alternate with the tone's parity (0 and 1),
which picks the register file's entry set. A tone after one idle slot or
more has the first tone's schedule, since a tone's last decision comes at
most 644 cycles after its start, less than two slots. Every run that has
tones of a mode has all five of its schedules, whatever it drives: the
data of the numeric run, the gaps and back-pressure of the stalls run, the
strobes, framing errors and resets of theirs, and the random start of the
coldstart runs.

Survivor 95
   Tile 2's hold is on in 534 cycles, and in none of them could the boundary
   choose a visit anyway (it is busy, its issue register holds the visit
   chosen in the cycle before, or no coefficient credit is left), so in tile
   2 the hold itself never decides a choice. The survivor's version of the
   hold differs from the design's only between a low row's absorb and its
   next visit, when the head of the low row's pivot queue is not an absorb,
   and equals it once that visit is chosen, since the low row's pivots of a
   tone arrive in order and all before the high row's final pivot of that
   tone. In every schedule it therefore changes no boundary choice, which
   the probe counts (0 in tiles 1 and 2, in tile 1 over 452 cycles in which
   the hold does decide), and the mutant's tile runs the design's schedule.
   The argument about the pivot order is reasoning from the RTL; the counts
   are measured.

Survivor 102
   The hand-made copy passes every run in all ten schedules, with the data
   of every run. In tile 1 the low row's drain of a tone, which reads its
   diagonal from entry 0 or 7, is chosen 22 cycles after the row's final
   visit of the tone, with no other boundary choice between, in all 534
   drains; the next boundary write to another entry, which the survivor also
   puts into entry 0, comes after that read. The bench's checks of every
   output saw no difference. That no other read of entry 0 (a rotation or
   back-substitution operand) meets a stale value rests on the copy's runs
   alone; no probe watched the entry itself.

Survivor 104
   Rotation unit 1 of tile 0 is given the odd elements of each visit and
   scale job, and no back-substitution (which runs on unit 0). In tile 0 an
   odd element has an even column in the low row's R part and scale job
   (column = element + 1, elements 0 to 6), an even column in its Q part
   (column = element - 7), and an odd column in the high row, whose jobs
   are all Q part. Its register file writes therefore go to entries 2, 4,
   6, 10, 12 and 14 (low row's R part and scale, even and odd tones), 16,
   18, 20 and 22 (low row's Q part) or 17, 19, 21 and 23 (high row), and
   results go to the output, not to the file: never entry 3. This is read
   from the job logic (``pce_tctl``, the element operands and the job
   steps), not proven by a tool. The hand-made copy passes every run.

Checks seen to fail
-------------------

The grouping fails on two planted inputs, made in every run of ``make
survivors`` from copies of the probe's own logs:

.. code-block:: text

   planted case late failed the grouping, as it must: ERROR mode linear: 6 schedules, more than 5
   planted case choice failed the grouping, as it must: ERROR .../cases/choice/test=workload.log: survivor 95's term changed a boundary choice in tile 1 (1 cycles)

On the logs of an earlier probe, whose lines had another prefix, it failed
with "no probe line" for each log and "no tone" for each mode.

What this does not show
-----------------------

The three survivors rest on simulation of the bench's twelve runs and on
reasoning from the RTL, not on a proof. The completeness of the ten
schedules rests on the reasoning above; the bench runs agree with it but do
not prove it. Sign-off's own proofs decided none of the control survivors,
so its figure stays 12 of 20 against a bar of 14, and the row in
``signoff/pending`` stays open for both tops. No test can raise the figure
if the three are reached by no stimulus, and the design and the draw stay
as they are. The analysis ran on the RTL only, not on gate-level netlists.
The other five survivors' reasons are those of run 11; this run did not
repeat them.

Time
----

In the fresh clone, ``make survivors`` took 5 min 21 s and ``make survivors
TOP_VARIANT=eco1`` 5 min 40 s: four simulator builds side by side on four
threads each (233 to 240 s each in the first), then the twelve runs of each
build. The largest single process held 1.4 GB.
