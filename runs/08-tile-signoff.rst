Run 08: first full sign-off of pce_tile
=======================================

``signoff run signoff/pce_tile.toml`` on the tile of ``make flow-ci`` at
commit ``b54c20e`` (RTL of ``da6fb2b``), then on a rebuild after two fixes.

The first run failed two checks and reached every other one::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_out[0] and 3 more
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL pce_tile (not signed off): 25 passed; failed: structure, electrical, record

The flow buffers the ports before global placement, but the scan ports are
only connected when the chains are stitched after it, so they had no
buffer. The stitching script now puts a ``sg13g2_buf_2`` at each stitched
scan port. The tile has no reset synchronizer, so nothing in it reads
``test_mode``. The pin stays, to match the top's test pins, and is allowed
in ``signoff/pce_tile.toml`` with that reason. The record check had no row
to compare, so the second run was made with ``--record``.

The rebuilt tile signed off::

    PASS  slack        42 of 42 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 591 s
    PASS  drc          3 of 3 items passed, 1184 s
    figures: bench_tone_cycles=388 synth_cells=44400 die_area_um2=1.1306e+06 core_area_um2=1.0978e+06 cell_area_um2=9.0216e+05 wire_length_um=2.2096e+06 power_mw=32.046 period_ns=6.666 setup_slack_ns=0.03525 hold_slack_ns=0.05087 timed_endpoints=39277 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS pce_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - verdict
     - FAIL (structure, electrical, record)
     - PASS
   * - setup slack
     - +0.357 ns
     - +0.035 ns
   * - hold slack
     - +0.046 ns
     - +0.051 ns
   * - power
     - 32.71 mW
     - 32.05 mW
   * - run time
     - 16 min
     - 20 min

The setup slack that sign-off reports is the worst over every path,
including the port budgets, where the scan port buffers now sit. The flow's
own register-to-register figure stayed at +0.51 ns. Density was not checked
by the DRC deck (sign-off's note).
