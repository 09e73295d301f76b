Run 17: closure sign-off of both levels
=======================================

The closure run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``d56cdc3`` with an empty build folder: both levels built to GDS,
the full ``signoff run`` of the tile and then of the top, each recorded in
``runs/signoff.csv``, and the project's own checks. It took 49 minutes on 8
threads. ``signoff run NAME.toml --release`` followed on each level in the
same clone. The layout carries the row-end straps of run 15 and the SRAM
clock of run 16; ``d56cdc3`` only renames the SRAM clock buffers of the
layout that run 16 judged, which left every slack the same.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - pce_tile
     - pce_top
   * - ``make signoff`` (record run)
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF OPEN, 29 checks passed, only ``mutants`` open (control 12
       of 20, bar 14, listed in ``signoff/pending``)
   * - ``--release``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL, 30 checks passed, only ``mutants`` failed (a release
       allows nothing open)

.. code-block:: text

   SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 800 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  mutants      1 of 2 items passed, 846 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN pce_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's DRC ran the kit's main rules. ``signoff/pce_top.toml`` now sets
``extra_rules = false``, as a release run of over 10,000 cells does, because
the extra rules run on one core and had not ended after 140 minutes in the
release run. The tile runs both. A separate run of the extra rules on the
closure run's top (``signoff run`` of a copy of ``pce_top.toml`` with
``extra_rules = true``, ``--only drc``) passed with no marker in 82
minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4903 s
   SIGNOFF PARTIAL pce_top (not signed off): 1 passed; not run: ...

Figures against the release
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 14, ``20fd869``)
     - closure (run 17, ``d56cdc3``)
   * - tile setup, hold (ns), power (mW)
     - +0.567, +0.042, 32.85
     - +0.567, +0.042, 32.85 (same tile layout)
   * - top setup, hold (ns)
     - +0.204, +0.054
     - +0.543, +0.078
   * - top cell area (um2), power (mW)
     - 448,081, 177.73
     - 433,727, 176.92
   * - top hold cells (um2)
     - 2,845 (run 12) to 3,012 (run 15)
     - 1,680 (14,900)
   * - top wire length (um)
     - 3,676,440
     - 3,652,410
   * - top global-route overflow (tracks)
     - 539
     - 640
   * - top static IR drop, VDD and VSS, workload activity
     - 0.765%, **1.445%**
     - 0.459%, 0.403%
   * - flat timing, func slow setup, func fast hold (ns)
     - +0.204, +0.054
     - +0.528, +0.004

The project's own checks
------------------------

Every check of ``make signoff`` passed (``signoff: every check passed``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - both levels pass; top 7 mm2 at aspect 2.000, tile chains 4 x 1,842,
       top chains 95 and 3 x 1,383
   * - scan flush
     - every chain of both levels bit-exact; both cut-chain cases fail as
       they must
   * - flat timing
     - func slow setup +0.528 ns flat (top alone +0.545, tile alone
       +0.567); func fast hold +0.004 ns flat (top alone +0.079); shift slow
       setup +0.602 ns
   * - register file
     - worst read setup +0.702 ns, write hold +0.236 ns, in the tile and
       each copy
   * - IR and EM
     - VDD 0.147% tile, 0.459% top, 0.154% at a tile cell; VSS 0.167%,
       0.403%, 0.176%; worst EM ratio 0.37 (top VSS Metal1)
   * - four-state reset
     - both designs pass, the three bad cases fail
   * - hand-off views
     - every view read back; largest model-against-flat difference
       -0.0083 ns (``pce_top`` slow, ``sym_out[132]`` setup)
   * - flow against sign-off
     - parasitics equal at every endpoint of both levels; in the run, the
       top's setup read +0.292 ns in the flow's timer against +0.543 ns in
       sign-off's; within 1.7 ps at both levels once the check read its
       constraints after the wires (see below)

Port budget reference
---------------------

The worst flat hold, +0.004 ns, is ``coef_ready`` to
``u_writer.coef_valid``. The port budgets count from a reference register
that the SDC's helper picks as the one nearest the mean clock arrival at
the registers, and flat timing, which sees every tile register as well,
picks one that the clock reaches at 0.960 ns at the fast corner, against
1.169 ns in the flat-timing script's run of the top alone with the tile
views. Flat timing is what a chip that uses ``pce_top`` will see, so this
margin is thin, though met.

In the closure run the flow-against-sign-off check read the top's input
paths 0.25 ns apart (flow +0.292 ns setup, sign-off +0.543 ns, on the same
parasitics). The cause was the check itself: it read the constraints
before the wires, so the helper chose its reference register on cell delays
alone (``u_fbank1_ram1.read_data[34]``, 3.033 ns at the slow corner once
the wires were read, against sign-off's ``u_seq.batch_last[0]`` at
2.783 ns). ``scripts/timing_residual.tcl`` now reads the SPEF first. Run
again on the closure run's layout, the flow's timer and sign-off agree
within 1.7 ps at both levels:

.. code-block:: text

   timing_residual: pce_tile slow setup: worst slack flow +0.5665, sign-off parasitics +0.5665, sign-off report +0.5668 ns
   timing_residual: pce_tile fast hold: worst slack flow +0.0418, sign-off parasitics +0.0418, sign-off report +0.0417 ns
   timing_residual: pce_top slow setup: worst slack flow +0.5449, sign-off parasitics +0.5449, sign-off report +0.5432 ns
   timing_residual: pce_top fast hold: worst slack flow +0.0786, sign-off parasitics +0.0786, sign-off report +0.0785 ns

The flow's own constraints count the top's input budgets from
``u_writer.queue_data[229]``, chosen after the tree, whose clock arrives
at 2.46 to 2.72 ns at the slow corner, within 0.06 ns of the mean of
2.648 ns, so the flow's repairs were not misled.

Global-route overflow
---------------------

The top ends global routing 640 tracks over the derated capacity, 516 of
them horizontal in the north band between x = 2,000 and 3,100 um, where the
cell density is 34%. A third attempt at the cause moved 20 um from the
writer channel, which had no overflow, to the band (``WRITER_CHANNEL`` 80
to 60 um, on ``08cbd4d``). The band's horizontal overflow fell to almost
none, but vertical overflow on Metal2 and Metal4 rose along the core's west
and east corridors, carrying ``sym_in`` nets among others, to 1,397 tracks
in all, and the global router's wire length grew by 0.9 m. The cause of that was not read,
and the change was taken back. Detailed routing of the kept layout ends
with 0 violations.

Metal density
-------------

Sign-off's DRC leaves density out unless the configuration asks for it.
Runs of copies of ``pce_tile.toml`` and ``pce_top.toml`` with ``density =
true`` (``--only drc``) on the closure run's layouts fail the kit's minimum
density rules, as expected of blocks without fill (the top's figures are
over its whole GDS, tiles and SRAMs included):

.. list-table::
   :header-rows: 1

   * - layer
     - tile
     - top
     - limits
   * - Activ, GatPoly
     - 38.3%, 16.5%
     - 35.2%, 16.9%
     - 35 to 55%, at least 15%
   * - Metal1
     - 35.4%
     - **33.0%**
     - 35 to 60%
   * - Metal2, Metal3
     - **11.5%, 14.5%**
     - **14.5%, 19.1%**
     - 35 to 60%, and 25% in any 800 um window
   * - Metal4, Metal5
     - **18.6%, 16.9%**
     - **20.8%, 17.1%**
     - 35 to 60%, and 25% in any 800 um window
   * - TopMetal1, TopMetal2
     - **0%, 0%** (the tile draws none)
     - **9.4%, 5.8%**
     - 25 to 70%

The blocks carry no metal fill, and fill is left to the chip. The failing
items are the global minimums and, at the top, 34 to 36 of the 800 um
windows on each of Metal2 to Metal5. No maximum is broken.

What was not checked
--------------------

The top's control mutants stay open after three attempts (run 11).
