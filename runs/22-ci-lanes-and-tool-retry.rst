Run 22: the mutant check tried again, and CI in two lanes with ECO 1's stage
============================================================================

Two things were run on one machine on 2026-12-25, with sign-off 1.6d: the
mutant check of both tops again, since its ``pce_top_eco1:mutants`` row
names a fault of the check (``tool:``), and a local CI run of the CI
targets as changed in ``80307c8``, which now run ECO 1's stage.

The mutant check, four more readings
------------------------------------

``signoff run signoff/pce_top_eco1.toml --only mutants`` ran three times
and ``signoff run signoff/pce_top.toml --only mutants`` once, one after
another with nothing else on the machine, in the checkout at ``01669d5``
(the patched sources from ``make eco1-sources``). Each run reads the RTL
anew.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - verdict
   * - ECO top, first
     - 337 s
     - ``fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)``
   * - ECO top, second
     - 355 s
     - the same
   * - ECO top, third
     - 94 s
     - ``error run: with no mutant on, run test=workload of pce_top_tb does
       not pass on the RTL as Yosys reads it: BENCH FAIL (6143 errors),
       after: [50278.305 ns] BENCH ERROR THROUGHPUT: update 0 batch 0 not
       drained at a strobe 14 cycles after its bound (last beat at cycle 646)``
   * - released top
     - 338 s
     - ``fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)``

The three runs that read the RTL right left the same eleven survivors as
runs 19 to 21 (20, 23 and 33 of the full draw; 93, 95, 97, 100, 102, 104,
107 and 108 of the control draw), read from each run's
``mutants/mutants.csv``. The third run of the ECO top is the fault of run
19 again: all twelve bench runs failed with no mutant on (the workload and
modulo runs with 6,143 errors each), with run 19's message. Its
``mutants/mutated.v`` declares ``u_tile0.u_tctl.coef_entry`` and reads it,
but has no statement that writes it, while tiles 1 to 3 keep their write;
it has 2,658 non-blocking assignments against 2,667 in the second run's
netlist, which was read from the same files. So the check's reading fault
is still there in version 1.6d, and it has now shown in two of thirteen
readings of the patched RTL (run 19: one of five; run 20: none of four;
run 21: none of one; run 22: one of three). The ``pce_top_eco1:mutants``
row of ``signoff/pending`` says so, and keeps its ``tool:`` reason. The
design, the draw and sign-off's configuration are unchanged, and the
figure that stands is 12 of 20 control mutants, as before.

CI in two lanes, with ECO 1's stage
-----------------------------------

Before this run, CI ran its twelve steps one after another and took 32 to
38 minutes on landing (1,934 to 2,310 s), against an aim of 30, so ECO 1's
stage ran in ``make signoff`` only. The stage itself takes about a minute
(run 20's build: the patched synthesis, the cone copy, placement, routing
of the touched nets, extraction and GDS in 50 s), and the steps that need
only the sources do not wait for the layout. ``make ci`` now runs two
lanes side by side and then the mutant check alone:

* layout lane: ``flow-ci``, ``ci-eco1`` (new), ``ci-early``,
  ``ci-floorplan``, ``ci-checks``, ``ci-eco1-checks`` (new);
* function lane, with its compilers on 6 cores beside the flow's 8:
  ``model``, ``schedule-check``, ``unit``, ``xreset``, ``function``,
  ``bench-cases``, ``antenna-strict-cases``;
* then ``mutants``, alone, because the check's proofs stop at a wall-clock
  limit, and a loaded machine could leave a proof undecided that decides
  when alone.

A step's verdict is a file beside its log in ``build/ci-steps``; CI fails
if any step failed or left no verdict. ``ci-eco1`` runs ``make eco1`` on
the CI flow's top, which is built by the same targets as the released top,
with the patched sources in ``build/ci/eco1``. It then runs the stage
report on the ECO database, the equivalence script against the patched RTL,
and ``scripts/check_flow.py`` under the key ``pce_top_eco1``, which lists
the 13 unread AXI bits as pending. ``ci-eco1-checks`` runs the floorplan
check, the scan flush and flat timing on the ECO database.

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of ``01669d5`` with
the two changed files of ``80307c8`` (the same content) and an empty build
folder: ``ci: all steps passed``, exit 0 after 1,365 s (22.8 minutes).

.. code-block:: text

   layout lane                      function lane
   flow-ci          347 s           model                 62 s
   ci-eco1           69 s           schedule-check       258 s
   ci-early          49 s           unit                  40 s
   ci-floorplan       1 s           xreset                 2 s
   ci-checks        336 s           function             451 s
   ci-eco1-checks    44 s           bench-cases          208 s
                                    antenna-strict-cases  10 s
   then: mutants    332 s

The layout lane ended after 846 s and the function lane after 1,031 s.
What ``ci-eco1`` printed:

.. code-block:: text

   check_flow: pce_top_eco1
   PENDING pce_top_eco1 unconstrained: 13 unconstrained endpoints
   PASS pce_top_eco1 setup: worst slack 0.144 ns
   PASS pce_top_eco1 hold: worst slack 0.079 ns
   PASS pce_top_eco1 equivalence
   check_flow: 0 failures

with 0 router violations in the ECO's last detailed routing pass and both
equivalence steps at exit 0 (the patched synthesis against the patched RTL,
and the ECO's netlist against the patched synthesis register by register).
The released top in the same CI run: setup +0.149 ns, hold +0.079 ns.
These are the flow's own figures at the stage report, not sign-off's. The
ECO database's chains traced at 95, 1,383, 1,385 and 1,383 flops, and the
flush passed every chain of both levels bit for bit; flat timing ended with
0 failures.

The ECO equivalence was also run once on a bad input: the CI flow's ECO
netlist against the released, unpatched RTL, with the same script and
settings. It failed as it must (``Verdict: NOT-EQUIVALENT (exit 1)``, a
difference found at ``s_axi_rdata[0]``, which carries bit 0 of the ID
register), at the synthesis step; the script's exit status was 1.

A second version of the lanes
-----------------------------

The first version ran no bench with the row read pointer check of the link
buffers (review finding DR-10) except the planted overrun, and neither did
``make signoff``: the check was bound in every run of the project's bench,
but nothing on a landing or in a release run called that bench. ``697ffe7``
adds ``make eco1-bench`` (every run of the revision 2 bench on the patched
RTL, with the check) and the four-state reset check on the patched RTL
(``ci-eco1-xreset``) to the function lane, and moves the two planted cases
to the layout lane, so that only the function lane writes ``build/eco1``,
which sign-off's function checks and the ECO bench read; the layout lane's
ECO stage uses its own copy in ``build/ci/eco1``. ``make signoff`` runs
``make bench-design``, the same bench runs, for both tops.

``.ci/run`` with an empty ``HOME``, in a fresh clone of ``5f691eb`` with the
two files of ``697ffe7`` and an empty build folder: ``ci: all steps
passed``, exit 0 after 1,387 s (23.1 minutes).

.. code-block:: text

   layout lane                      function lane
   flow-ci          348 s           model                 59 s
   ci-eco1           62 s           schedule-check       275 s
   ci-early          53 s           unit                  33 s
   ci-floorplan       1 s           xreset                 1 s
   ci-checks        290 s           function             425 s
   ci-eco1-checks    39 s           ci-eco1-xreset         1 s
   bench-cases      185 s           eco1-bench           255 s
   antenna-strict-cases 9 s
   then: mutants    335 s

The layout lane ended after 987 s and the function lane after 1,049 s. The
ECO bench passed all twelve runs (63.2 s of runs), each with the row read
pointer checked below 24 in the 8 link buffers of the 4 tiles, highest 23;
the reset check ran the design and both planted cases on the patched RTL
as expected (pass, fail, fail).

After run 23, ``.ci/run`` ran the same way in a fresh clone of ``addec46``
(later commits change only documents, run records and the pending row's
text): ``ci: all steps passed``, exit 0 after 1,179 s, with the machine
otherwise idle.

The lanes' verdict was seen to fail twice on bad inputs, with short lanes
of two quick steps: a last step that does not exist (``ci: no-such-step
FAILED``, ``ci: failed: no-such-step``, exit 2), and a step in the list
that no lane ran, so that it left no verdict (``ci: failed: model``, exit
2).

Not run here
------------

``make signoff`` was not run in this run; it ran afterwards at
``47b5c5e``, with ``make bench-design`` added, as run 23.
CI on the landing itself is the landing's own run. The function lane's
timing under load was seen on this one run only; the bench's figures were
not compared with an unloaded run.
