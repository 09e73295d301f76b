Run 20: strict antenna check, the mutant check tried again, extra rules on the ECO top
=======================================================================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a fresh
clone of commit ``7611b9c`` with an empty build folder, on a new machine. It
is run 19's release run with one project check more: the strict antenna
check of each top's merged layout (``make antenna-strict``). Beside it, from
the same build folder, ``make drc-extra TOP_VARIANT=eco1`` ran sign-off's DRC
on the ECO top with the kit's extra rules on, and after both,
``signoff run signoff/pce_top_eco1.toml --release`` ran once more.

Verdicts
--------

The run took 114 minutes: the rebuild of both levels and the ECO 6
minutes, sign-off of the three levels 46, and the project's checks on both
tops 62, with the extra-rules run beside them (the two strict antenna runs
24 and 21 of those). It ended with ``signoff: every check passed``.

.. code-block:: text

   SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 729 s
   SIGNOFF OPEN pce_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 734 s
   SIGNOFF OPEN pce_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   antenna-strict: /work/final4/build/flow/pce_top/results/ihp-sg13g2/pce_top/base/6_final.gds (pce_top)
   rules in the report: 31; markers: 0
   antenna-strict: /work/final4/build/flow/pce_top/results/ihp-sg13g2/pce_top/eco1/6_final.gds (pce_top)
   rules in the report: 31; markers: 0
   signoff: every check passed

The record left ``runs/signoff.csv`` unchanged: every figure of the three
levels came out equal to run 19's (top setup +0.54318 ns, ECO top +0.41452
ns, hold +0.078497 ns at both, tile +0.56683 / +0.041701 ns, power 32.85,
176.92 and 176.95 mW). Every project check of run 19 passed again on both
top databases. Those whose figures were compared gave run 19's: flat
timing, func slow setup / hold and fast hold, +0.528 / +0.041 / +0.004 ns
(released) and +0.414 / +0.042 / +0.004 ns (ECO); IR drop at the top 0.459%
VDD and 0.403% VSS at both; the register file +0.702 / +0.236 ns in every
tile copy; the timing residual's worst slacks. The floorplan and scan
targets, the scan flushes, the four-state reset check and the hand-off
views passed, and their figures were not compared line by line.

Strict antenna check
--------------------

The kit's antenna deck sets one flag a net: a diode of more than 0.16 um2
anywhere on the net lets every layer's ratio use the protected limit. A net
that crosses a tile edge meets the tile's input gate on Metal2 or lower
inside the tile, and may meet its driver or its top-level diode only on a
higher metal, which the kit's deck then counts as protection of the lower
layers too. The router's antenna check sees the tile through its abstract
only. ``scripts/antenna_strict.py`` makes a copy of the kit's deck at run
time with three edits, each of which must apply exactly once: no global
flag, a diode input for each layer's ratio, and a ratio of zero only where a
diode joins at that layer or below. It runs that copy on the merged GDS,
with the tiles and SRAMs read flat, and fails on any marker, on a missing
rule in the report, or on a deck run that does not end.

.. list-table::
   :header-rows: 1

   * - layout
     - kit's deck
     - strict check
   * - ``pce_top``, release 1.1 (run 20)
     - not run on its own (sign-off's ``drc`` and ``antenna`` pass)
     - 0 markers, 31 rules reported, 24 minutes on 4 threads
   * - ``pce_top_eco1`` (run 20)
     - not run on its own (sign-off's ``drc`` and ``antenna`` pass)
     - 0 markers, 31 rules reported, 21 minutes on 4 threads
   * - planted ``plate_no_diode``: 40 um Metal2 plate on an inverter input
     - 12 markers
     - 12 markers: fails, as it must
   * - planted ``diode_on_metal3``: the same, with a diode joined by Metal3
     - 0 markers
     - 12 markers: fails, as it must
   * - planted ``diode_on_metal2``: the diode joined to the plate by Via1
     - 0 markers
     - 0 markers: passes

The plate's Metal2 ratio is 6,630, over the plain limit of 200 and under
the protected limit of 20,000. The planted cases run in CI
(``make antenna-strict-cases``, 12 seconds); the kit deck's column comes
from a run of the kit's deck as installed on the same three files. Both
tops pass the strict check, so no net that crosses a tile edge, and no
other net, relies on a diode above its own layer. The check takes the
kit's limits as they are; it does not judge the tiles' or SRAMs' internal
nets apart from the top's.

Timing views by corner
----------------------

The tile's views for the top's flow (``make views-tile``) and every level's
hand-off views (``make handoff``) are written by one session for each
corner, with only that corner's libraries and parasitics loaded, so no view
takes another corner's delays. The hand-off check compares each corner's
model with flat timing at the same corner, and its planted case
``fast_view_slow_delays`` (a fast view built with slow delays) fails it. In
run 20 the first table entry of every clock-to-output arc scales as a
corner should:

.. list-table::
   :header-rows: 1

   * - views
     - outputs
     - fast / slow
     - typ / slow
     - example, slow / typ / fast
   * - ``pce_tile`` (top flow and hand-off, identical)
     - 134
     - 0.398 to 0.422
     - 0.616 to 0.630
     - ``res_tag[6]`` 2.673 / 1.651 / 1.075 ns
   * - ``pce_top``, release 1.1
     - 462
     - 0.386 to 0.469
     - 0.609 to 0.666
     - ``sym_out[132]`` 4.855 / 2.956 / 1.875 ns
   * - ``pce_top``, release 1.2
     - 462
     - 0.386 to 0.469
     - 0.609 to 0.666
     - ``sym_out[132]`` 4.860 / 2.960 / 1.877 ns

The figures were read from the Liberty files by a short script that is not
kept; the hand-off check is the kept check.

The mutant check tried again
----------------------------

``signoff/pending`` lists one fault of the sign-off command (its ``tool:``
part): in run 19 the mutant check's own reading of the patched RTL dropped
the write port of tile 0's coefficient queue once, so its no-mutant
baseline failed. The check was run again:

.. list-table::
   :header-rows: 1

   * - run
     - baseline
     - control mutants
   * - run 20, ``pce_top_eco1`` in ``make signoff``
     - passed
     - 12 of 20 (survivors 93, 95, 97, 100, 102, 104, 107, 108)
   * - run 20, ``--release`` (below)
     - passed
     - 12 of 20 (the same survivors)
   * - ``--only mutants`` and a third ``--release`` at ``180709d``, on the
       machine before this one
     - passed, both
     - 12 of 20, both

The two runs at ``180709d`` ran on a machine that has since been replaced;
their output folders went with it, and only their verdicts, noted when they
ended, remain (the release run failed on ``mutants`` alone, 31 checks
passed). Of nine readings of the patched RTL by the mutant check, one (run
19) dropped the write port; the fault did not come back in the four runs
since, and the row keeps its ``tool:`` part, since a fault seen once in
nine readings can still recur. The released top's mutant check in run 20
passed its baseline too and gave 12 of 20.

Extra rules on the ECO top
--------------------------

``make drc-extra TOP_VARIANT=eco1`` ran sign-off's DRC alone on the ECO
top, from a copy of ``signoff/pce_top_eco1.toml`` with ``extra_rules =
true``. It passed with no marker, in 145 minutes beside the record run and
CI (the extra rules' longest part runs on one core):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8713 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   drc-extra: pce_top_eco1 passed the kit's main and extra rules

The deck item ran 862 rules, against 590 in the record run's DRC of the
same layout with the main rules only. The record run takes the tiles as
black boxes, passed in the tile's own sign-off in the same folder; this
run, in a folder of its own, listed only the SRAM as a black box, so it
read the four tiles' layouts inside the top as well. With run 17's run on the released
top, the kit's extra rules now pass on both top layouts. Density stays
unchecked, as at release 1.1.

Release run
-----------

``signoff run signoff/pce_top_eco1.toml --release`` ran in the run's clone
(``7611b9c``, whose ECO configuration is that of ``180709d``), on its build,
after the record run, in 13 minutes. It passed 31 checks, ``record`` among
them, and failed on the open control mutants alone, which a release does
not allow open:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 699 s
   PASS  drc          3 of 3 items passed, 762 s
   FAIL  mutants      1 of 2 items passed, 796 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pce_top_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Release 1.2 is therefore still not signed off at the release bars, for the
same reason as release 1.1: the control mutants of ``signoff/pending``.

CI
--

``make ci`` through ``.ci/run``, in a fresh clone of ``1630693`` with an
empty ``HOME``, passed every step in 40 minutes (beside the extra-rules
run), ``antenna-strict-cases`` among them.

Not run or not checked
----------------------

* The top's metal density is still left to the chip's fill (run 17).
* The strict antenna check was not run on the tile's GDS alone. The
  tiles' nets are judged inside each top's flat layout, where a net that
  stays inside a tile has the same wires and diodes as in the tile.
* Repeats do not settle the ``tool:`` reading fault of the mutant check:
  nine readings show it once, and it may come back in any run.
