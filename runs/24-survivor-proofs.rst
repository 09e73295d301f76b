Run 24: proofs of control survivors, and the mutant check read again
======================================================================

Sign-off's mutant check leaves eight control survivors at both tops (12 of
20 caught, bar 14), and its own proofs decide none of them (runs 11 and 19
to 23). Run 21 argued 95, 102 and 104 unreachable by simulation and
reasoning, and run 11 the other five by reasoning. This run asks which of
them a proof of the project's own can settle, and reads the mutant check
again, since its ``pce_top_eco1:mutants`` row names a fault of the check
(``tool:``). All of it ran on one machine on 2026-12-25 with sign-off 1.6d.
The design, the mutant draw and sign-off's configurations are unchanged.

The mutant check, three more readings
-------------------------------------

``signoff run signoff/pce_top_eco1.toml --only mutants`` twice and
``signoff run signoff/pce_top.toml --only mutants`` once, one after another
with nothing else on the machine, in the checkout at ``7293685`` (the
patched sources from ``make eco1-sources``):

.. list-table::
   :header-rows: 1

   * - run
     - time
     - verdict
   * - ECO top, first
     - 329 s
     - ``fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)``
   * - released top
     - 331 s
     - the same
   * - ECO top, second
     - 328 s
     - the same

Each read the RTL right (its no-mutant baseline passed) and left the eleven
survivors of runs 19 to 23 (20, 23 and 33 of the full draw; 93, 95, 97, 100,
102, 104, 107 and 108 of the control draw), read from each run's
``mutants/mutants.csv``. The reading fault of runs 19 and 22 has now shown in
two of sixteen readings of the patched RTL.

The equivalence checker first
-----------------------------

A survivor equals the design when no reachable state tells them apart. The
project's equivalence checker was run on survivor 104 at the tile, with the
synthesized copy of the survivor against the released RTL, from the reset
and with the tile number held at 0. Two runs gave no answer (exit 2, after
1,096 s and 1,642 s): it found no relation between the registers.
``tools/README.rst`` (section Survivor proofs) gives the job and the
verdicts. So the proofs below use the open SymbiYosys with ABC's PDR engine.

The proofs
----------

``make survivor-proofs`` (``tests/proofs``) reads the RTL from copies without
its 37 assert statements (the formal reader takes neither ``$isunknown`` nor
property implications), with a model of the kit's clock gate written from
its Liberty function and, at the top, SRAM macros whose read data is free in
every step. The formal reader runs on one thread: on several threads its
clean-up pass crashed on the top's model (the first start of the open set
below, and one of three repeats of that read), and on one thread none of
six repeats crashed. Its results in a fresh clone of ``8882606`` with an
empty build folder, beside the open set below (six runs), for the released
RTL and, with ``TOP_VARIANT=eco1``, the patched RTL:

.. code-block:: text

   RTL read from copies without assert statements: 37 statements in 22 files
   planted assert without an end failed the copy step, as it must
   survivor104: proved, 28 s
   survivor104-planted: failed, as it must, 70 s
   survivor108: proved, 13 s
   survivor108-planted: failed, as it must, 1 s
   SURVIVOR PROOFS PASS

The ECO variant gave the same verdicts (30, 80, 13 and 1 s). The two target
runs took 71 and 80 s; at ``146f14b``, with the reader on several threads
and nothing beside them, the same verdicts came in 57 and 54 s.

Survivor 104
   Property on one tile with every input free in every step, tile number 0,
   functional mode, reset in the first cycle: rotation unit 1 never writes
   register file entry 3. Proved, so the survivor's compare, which only
   stops that write, changes nothing in any reachable state of tile 0, for
   any traffic, not only the top's. The planted variant claims the same of
   entry 2 and fails.

Survivor 108
   Miter of the square root (``pce_sqrt``) and a hand-made copy of the
   survivor (``survivor108.patch``), every input free, from a start of zeros:
   every output equal in every cycle. Proved. The survivor's count runs 1,
   6, 3, 0, 5 where the design's runs 1 to 5, so the root is done in the
   same cycle; while idle its count changes, but nothing reads it then. The
   planted copy inverts bit 0 instead (1, 3, 5), and the proof fails.

Survivors 93, 95, 102 and 107
   Each has a property that would settle it (``tests/proofs/survivorN.sv``):
   93, that both forms of tile 2's vector term give the same drain choice;
   95, that a shadow of tile 2's absorb hold that follows the survivor's rule
   gives the same boundary choice; 102, that after a boundary write that the
   survivor also puts into entry 0, no unit of tile 1 takes entry 0's data
   before one port alone has written it again; 107, that shadows of tile 0's
   holds that follow the survivor's rule equal the design's (also with the
   compare stuck in both holds, in case synthesis shares it).

   ``make survivor-proofs PROOF_SET=open`` ran them in the same clone,
   six runs side by side. On one tile with free inputs every one of them
   has a counterexample: 93 after 835 s, 95 after 157 s, 102 after 622 s,
   107 after 636 s and 107 with both holds after 31 s. The runs write no
   traces. The same property of 102, run once with a trace before the
   target was written, showed one order that free inputs give: tile 1's low row takes a visit that reads
   entry 0, about 23 cycles after the reset, with no earlier write of entry
   0 by any port, just after the high row's boundary write to entry 23. The
   arguments for these four rest on the chain's order and timing (runs 11
   and 21), which only the whole top gives; which orders the other three
   counterexamples use was not looked at.

   On the whole top none decided: all five top runs (93, 95, 102, 107 and
   107 with both holds) ended at the hour's limit (3,601 to 3,602 s), with
   the engine at frame 61 to 101, and the target ended with ``SURVIVOR
   PROOFS FAIL`` after 70.6 minutes. A counterexample at the top needs a
   whole batch of estimates (over a thousand cycles) before a tile works,
   deeper than the engine reaches, so this set has no planted variants, and
   no run shows that the top harness reaches a working tile. These four
   stay argued, not proved.

What this does not show
-----------------------

The proofs are the project's own and do not change sign-off's figure: its
check still counts 12 of 20 control mutants, and the ``mutants`` rows of
``signoff/pending`` stay open at both tops. Survivors 97 (the feeder's fill
bank never reset) and 100 (a rotation unit's count never reset) have no
proof: a miter of the rotation unit with its count never reset had not
decided after 20 minutes, and the feeder was not tried. The proofs read
the RTL, not a netlist, and the clock gate and SRAM models are the
project's. The three survivors of the full draw (20, 23 and 33) were not
tried; that draw passes (27 of 30, bar 26).

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``8882606`` passed
every step in 1,579 s (``ci: all steps passed``; the mutant step 404 s),
beside the five top runs of the open set; ``make survivor-proofs`` is not
part of it.

Time
----

The three mutant readings took 16.5 minutes one after another, the two
equivalence runs 18 and 28 minutes, ``make survivor-proofs`` 71 and 80 s,
and ``make survivor-proofs PROOF_SET=open`` 70.6 minutes.
