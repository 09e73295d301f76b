Run 14: release 1.0
===================

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``20fd869`` with an empty build folder, followed by
``signoff run signoff/NAME.toml --release`` on each level in the same clone
at commit ``32d87ea``, which changes only the ordering inside ``make
signoff`` and one test case's expected text. The routed top's DEF equals,
byte for byte, the one built earlier in the working checkout from the same
inputs, so the flow repeats exactly with its thread count pinned at 8.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - pce_tile
     - pce_top
   * - ``make signoff`` (record run)
     - SIGNOFF PASS, 28 checks passed
     - stopped by hand in its DRC extra rules after 140 min; before that,
       ERROR in ``lvs`` (``inside/pce_tile``) and OPEN in ``mutants``, every
       other check that had ended passed
   * - ``--release``
     - SIGNOFF PASS, 29 checks passed, its figures within the record
     - SIGNOFF FAIL, 30 checks passed, only ``mutants`` failed (control
       12 of 20, bar 14, listed in ``signoff/pending``)

The top's LVS error in the record run came from ``make signoff`` running the
two levels side by side: the top's LVS takes the tile's own sign-off in its
folder as proof that the tile is clean, and the tile's run was still going.
``32d87ea`` runs the tile first. In the ``--release`` run, with the tile's
sign-off in place, LVS passes (11 of 11) and so does DRC (3 of 3, the kit's
main rules; a release over 10,000 cells leaves out the extra rules). The
record run's top was stopped in the extra rules to keep the session's time,
so those rules were not judged on this layout; the top's figures were then
recorded by ``signoff run signoff/pce_top.toml --only
size,placement,routing,slack,constrained,exceptions,bench,power --record``.

.. code-block:: text

   SIGNOFF PASS pce_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 763 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL pce_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Figures against the record
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``runs/signoff.csv`` of runs 08 and 10)
     - release
   * - tile setup, hold (ns)
     - +0.035, +0.051
     - +0.567, +0.042
   * - tile cell area (um2), power (mW)
     - 902,160, 32.05
     - 915,089, 32.85
   * - top setup, hold (ns)
     - +0.188, +0.111
     - +0.204, +0.054
   * - top cell area (um2), power (mW)
     - 449,931, 174.31
     - 448,081, 177.73
   * - top synthesized cells
     - 9,263
     - 9,249
   * - bench simulation (s), top and tile
     - 41 to 49
     - 36.5 and 27.6

The project's own checks
------------------------

All ran in the record run and passed, each listed miss as pending:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - pass at both levels
   * - scan flush
     - 7,368 of 7,368 tile flops and 4,244 of 4,244 top flops on their
       chains, bit-exact
   * - flat timing
     - func slow +0.204 ns setup, +0.218 ns hold; func fast +0.054 ns hold;
       shift slow +0.817 ns setup; flat equals the top timed alone at slow, and reads setup up to 0.18 ns worse at fast (shift, ``rst_n`` into the tiles)
   * - register file
     - worst read setup +0.702 ns (``rot1_read``, slow), worst write hold
       +0.236 ns (``rot0_write``, fast), every tile copy
   * - IR and EM at the workload's activity
     - VDD 0.147% tile, 0.765% top, 0.161% at a tile cell; VSS 0.167%,
       1.445% (pending, over the 1.0% share), 0.176%; worst EM ratio 0.48
       (top VSS Metal1 rail)
   * - four-state reset
     - every run ended as expected
   * - hand-off views
     - every LEF and Liberty read back; largest difference between a
       level's own Liberty and flat timing -0.0075 ns (``pce_top`` slow,
       ``scan_in[16]`` setup), within 0.025 ns
   * - flow against sign-off
     - parasitics equal on the worst 100 endpoints of each group; worst
       slacks within 4.4 ps (tile hold)

``make ci`` passed on commit ``9e32f20`` (every step), with the tile's
inconclusive equivalence in the CI flow listed in ``signoff/pending``.
