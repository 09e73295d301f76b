Run 10: full sign-off of pce_top after the fixes
================================================

``signoff run signoff/pce_top.toml --record`` at commit ``6fe58d6``, on the
top rebuilt with the fixes of run 09 and timed with the views of the
signed-off tile (run 08).

A first attempt at commit ``6b85990`` was stopped during DRC, because it had
already failed on the layout's names::

    FAIL  parasitics   fail slow_1p08V_125C: 536 of 24477 loaded nets have no or partial parasitics (unrouted or open?): sym_in[0], sym_in[100], ...
    ERROR power        error run: the parasitics do not fit the layout (net sym_out_diode_\[70\] not found)
    ERROR ir           error run: the parasitics do not fit the layout (net sym_out_diode_\[70\] not found)
    OPEN  mutants      error run: Yosys cannot read the RTL: 7. Executing OPT_CLEAN pass (remove unused cells and wires).

The bus diodes carried the bit index in brackets in their instance names,
which the parasitics file does not map back to the layout. They were
renamed, and ``signoff run --only parasitics,power,ir,slack,electrical,antenna``
then passed. The mutant check's read of the RTL ended in the middle of its
log while several layout runs shared the machine, and it read the same RTL
without fault in the run below, so it was taken as a fault of the load, not
of the RTL. The full run was then made on an otherwise quiet machine.

Result::

    PASS  structure    7 of 7 items passed, 13 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        45 of 45 items passed, 96 s
    PASS  crossings    10 of 10 items passed, 94 s
    PASS  bench        14 of 14 items passed, 288 s
    PASS  gatesim      20 of 20 items passed, 306 s
    PASS  power        4 of 4 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  ir           2 of 2 items passed, 484 s
    PASS  lvs          11 of 11 items passed, 614 s
    OPEN  mutants      1 of 2 items passed, 744 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4416 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_tone_cycles=388 synth_cells=9263 die_area_um2=6.998e+06 core_area_um2=6.892e+06 cell_area_um2=4.4993e+05 wire_length_um=3.6683e+06 power_mw=174.31 period_ns=6.666 setup_slack_ns=0.18818 hold_slack_ns=0.11108 timed_endpoints=26550 exceptions=19 excepted_endpoints=1316 max_delays_ns=6.666 die_aspect=2
    SIGNOFF OPEN pce_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The worst setup path, at the slow corner in func mode, is the estimate
stream's input to the east feeder SRAM's write data register
(``est_data[56]`` to ``u_fbank1_ram1.write_data_q[56]``, +0.188 ns). The
run took 75 minutes, 74 of them in DRC, and the deck did not check density.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - verdict
     - FAIL (structure, crossings, antenna, slack, electrical)
     - OPEN (mutants, listed)
   * - setup slack
     - -0.513 ns
     - +0.188 ns
   * - hold slack
     - +0.097 ns
     - +0.111 ns
   * - failing endpoints
     - 42 of 10,270
     - 0
   * - antenna nets
     - 128
     - 0
   * - cell area (top's own cells)
     - 431,750 um2
     - 449,930 um2
   * - power
     - 173.25 mW
     - 174.31 mW

The control mutants stay open at 12 of 20 (bar 14). The eleven survivors
were analysed against the top-level testbench and the tile's internals, and
none can be made visible at the ports by a legal stimulus, so no test was
added for them. The reasons are in ``signoff/pending``.
