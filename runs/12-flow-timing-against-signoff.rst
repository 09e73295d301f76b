Run 12: flow timing against sign-off
====================================

Run 10 closed the top only with 0.8 ns of setup margin before routing and
0.6 ns after, because the flow read the long feeder-strip wires about 0.6 ns
earlier than sign-off. This run found the cause, made the flow time the wires
as sign-off does, and set the margins from what was left.

Cause
-----

Sign-off's slow corner takes the extracted capacitance 1.12 times (0.88 at
fast), and the flow took it once. Giving the flow the same spread
(``flow/scripts/corner_rc.tcl``, on its estimates and on its extracted SPEF)
left most of the gap in place:

.. list-table::
   :header-rows: 1

   * - top layout
     - flow after post-route repair (ns)
     - sign-off ``--only slack`` (ns)
   * - capacitance spread only, margins 0.3/0.15 ns, first build
     - +0.247
     - +0.112
   * - same, after the port-buffer fix
     - +0.289
     - +0.003

Sign-off's worst path ran from ``est_data[60]`` to
``u_fbank1_ram1.write_data_q[60]``, across 2 mm of the feeder strip. The
last net of that path reads:

.. code-block:: text

   flow      rebuffer20080/X  499 fF  wire 0.277 ns  slew at D 0.939 ns
   sign-off  rebuffer20080/X  499 fF  wire 0.824 ns  slew at D 1.659 ns

The two SPEF files give that net the same capacitance (0.4416 and 0.4407 pF)
but 1,188 ohm against 3,749 ohm. Over the top's 2,685 nets above 200 ohm,
sign-off's resistance is a median 2.04 times the flow's (10th percentile
1.43, 90th 2.76), with capacitance equal to 0.5%. Sign-off extracts with
OpenROAD's extractor and the kit's rules. The flow extracted with the
router's own command and the same rules file, which gives about half the
resistance, so the flow saw every long wire too fast.

Fix
---

The flow now writes the routed layout as DEF and extracts it with
OpenROAD's extractor (``flow/scripts/extract.tcl``) in the post-route repair,
for the tile's timing views and for each level's final SPEF, which the
project's own checks read. Before routing, the estimates keep the kit's
per-layer values with the corner spread. Cutting wires at 800 um with
repeaters was tried first and dropped: timing repair rebuffered the cut nets,
and the top ended at -0.24 ns and then -0.13 ns at sign-off.

Residual
--------

``make timing-residual`` times the worst 100 endpoints of every path group
at slow (setup) and fast (hold), func mode, once on the flow's final SPEF
with the flow's corner scaling and once on sign-off's own SPEF, in the same
timer, and prints sign-off's reported worst slack beside them. On the final
layouts (sign-off runs ``--only slack,electrical`` into
``build/so_tile_slack2`` and ``build/so_top_slack6``):

.. list-table::
   :header-rows: 1

   * - level, check
     - endpoints
     - flow minus sign-off parasitics (ns)
     - flow worst (ns)
     - sign-off report (ns)
   * - tile, setup
     - 200
     - 0.0000 on every endpoint
     - +0.5665
     - +0.5668
   * - tile, hold
     - 200
     - 0.0000
     - +0.0373
     - +0.0417
   * - top, setup
     - 396
     - 0.0000
     - +0.0537
     - +0.0523
   * - top, hold
     - 300
     - 0.0000
     - +0.0737
     - +0.0729

The parasitics are now the same, and what remains is the timer's own
difference, 4.4 ps at most (tile hold, where the flow is pessimistic).

Margins
-------

With a residual under 5 ps after routing, the top's post-route setup margin
is 0.15 ns (repair stopped at +0.20 ns in the final run) and its hold margin
0.05 ns, from 0.6 ns and 0.1 ns. Before routing the setup margin is 0.3 ns,
from 0.8 ns. It covers the estimates' error, which is still large on the
longest wires (the post-route repair starts from -0.81 ns and ends at
+0.20 ns), and the post-route repair takes the rest. The comment in
``flow/pce_top/config.mk`` that gave 0.25 ns for a value of 0.8 is replaced.

Final layout of this run, sign-off ``--only slack,electrical``
(``build/so_top_slack8``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=6.666 setup_slack_ns=0.20418 hold_slack_ns=0.053539

An electrical miss on the way (``output6612/X`` at 319.8 fF against 300 fF,
a symbol bus port buffer on a 0.9 mm wire) came from the port buffers being
kept from every repair. The post-route repair now lets load repair size them
and keeps them from timing repair only.

Hold buffers
------------

The top holds 2,845 hold buffers (4,092 with the 0.1 ns margin, 1,025 in
run 10's layout). Followed to their sinks, they feed the SRAMs' inputs
(1,635 data-in, 146 address, 64 bit-mask, 38 enable pins), scan inputs of
shift paths (333), flop data inputs (329), and buffers on the way to these.
At the fast corner the SRAM's library hold time is 0.292 ns, and its clock
pin is 0.08 ns later than the registers that feed it (for example
``u_fbank0_ram0.address_q[2]`` at 1.080 ns against the SRAM's clock at
1.158 ns), so every SRAM input needs about 0.25 ns more than a register's
clock-to-output. The shift paths are short register-to-register hops that
the flow repairs with ``scan_en`` free. Clocking the SRAMs earlier would
remove most of the first group and was not tried. The tile holds 75, all on
flop data inputs.

Not run here: a full sign-off of either level (see the release run).
