Run 07: first function sign-off
===============================

Commit ``86ff77d``. ``signoff run --only lock,design,bench`` at both levels
and ``signoff run --only mutants`` at the top.

The first attempt failed in ``design``: the register file's port check used
``$isunknown`` in a loop condition, outside its assertion. Moving the test
into the assertion cleared it. The bench check then passed at both levels::

    PASS  bench        14 of 14 items passed, 78 s
    figures: bench_tone_cycles=388

The tile is tested where it stands, as ``dut.u_tile0`` to ``dut.u_tile3`` of
the top-level testbench. All ten runs together take 78 s in sign-off's
Verilator build, over the 40 s that the bench rules aim at. The design costs
about 83% of that time (3,800 core cycles a second, against 21,400 with the
tiles replaced by a port model), mostly in the gated clocks of the tiles'
queues and register files.

The mutant check failed on control logic::

    FAIL  mutants      1 of 2 items passed, 343 s
        fail control: 60 % (at least 70), 12 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bar
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - 85%
   * - mutants, control
     - 12 of 20 (60%)
     - 70%

The survivors are lost resets (``irq``, the feeder's fill bank, a tile's
issue register, a rotation unit's counter) and tile-control terms that the
runs do not reach. They stand in ``signoff/pending`` until the testbench
reaches them.
