Run 23: make signoff with the bench's row read pointer check
==============================================================

Run 23 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a fresh
clone of commit ``47b5c5e`` with an empty build folder. Its one change from
run 20 is a project check more on each top: ``make bench-design``, every
run of the top's bench as sign-off runs it (the twelve plusargs entries of
the design description), with the row read pointer check of review finding
DR-10 bound into every link buffer, on the released RTL and on the patched
RTL of revision 2. Nothing that the run builds changed since run 20.

Verdicts
--------

The run took 5,871 s (98 minutes) and ended with ``signoff: every check
passed``.

.. code-block:: text

   SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 609 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN pce_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 587 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN pce_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The record left ``runs/signoff.csv`` unchanged: every figure of the three
levels came out equal to runs 19 and 20.

.. code-block:: text

   pce_tile      setup +0.56683 ns, hold +0.041701 ns, power 32.85 mW, 44,400 cells
   pce_top       setup +0.54318 ns, hold +0.078497 ns, power 176.92 mW
   pce_top_eco1  setup +0.41452 ns, hold +0.078497 ns, power 176.95 mW

Both mutant checks read the RTL right this time (the no-mutant baseline
passed, 12 of 20 control mutants caught), so the check's reading fault has
shown in two of fourteen readings of the patched RTL.

The project's checks
--------------------

Every check passed on both top databases. Those whose figures were
compared gave run 20's: flat timing, func slow setup / hold and fast hold,
+0.528 / +0.041 / +0.004 ns (released) and +0.414 / +0.042 / +0.004 ns
(ECO); static IR drop at the top, VDD 0.459% and VSS 0.403% at both; no marker in the strict
antenna check of either merged layout (31 rules in each report). The
floorplan and scan targets, the scan flushes of both tops, the four-state
reset check, the register-file report, the hand-off views and the timing
residual passed, and their figures were not compared line by line.

The new check, ``make bench-design``, passed all twelve runs on each top:

.. code-block:: text

   released top: all runs took 64.6 s, 12 passed, 0 failed
   ECO top:      all runs took 60.6 s, 12 passed, 0 failed

and in each of the 24 runs the check printed that the row read pointer
stayed below 24 in the 8 link buffers of the 4 tiles, highest 23, with 0
errors.

Not run here
------------

``--release`` was not run again (its bars fail on the open control
mutants, as in runs 19 and 20). The kit's extra DRC rules were not run
(``make drc-extra``, run 17 and run 20), nor metal density.
