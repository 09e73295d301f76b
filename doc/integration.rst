Lehigh-PCE integration notes
============================

Constraints
-----------

The constraints are ``constraints/pce_top.sdc`` and
``constraints/pce_tile.sdc``. Each reads its mode from ``SIGNOFF_MODE``
(``func`` or ``shift``). Without it, as in the layout flow, the func clocks
apply and ``scan_en`` and ``test_mode`` are left free, so that shift paths
get hold repair. Port delays count from the mean clock arrival at the
registers, through ``at_mean_arrival``.

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk``
     - 6.666 ns
     - 40 ns
   * - ``aclk``
     - 13.332 ns
     - 40 ns
   * - setup uncertainty
     - 0.2 ns (clk), 0.4 ns (aclk)
     - 1.2 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - top port budgets
     - the specification's, by interface
     - 10 ns
   * - tile port budgets
     - 3.6 ns
     - 10 ns

``aclk`` is set to exactly twice the core period, 1 ps under its limit,
because the timer finds no common period for 6.666 ns and 13.333 ns and
then times paths between the clocks over 0 ns.

The tile's budgets follow from the top's paths. Every tile input goes into
a flop and every output comes from one, so a path from tile k to tile k+1 is
the output half of one tile, one channel crossing and the input half of the
next. With a budget B on both sides, each half keeps 6.666 - B inside its
tile, and the channel gets 2B - 6.666, out of which the setup uncertainty
(0.2 ns) and the clock arrival difference between the tiles are paid. B =
3.6 ns leaves each half 3.07 ns and the channel 0.53 ns, of which 0.33 ns
for its 30 um of wire and the arrival difference. The top's own paths to
and from a tile (feeder, writer, register bank) get the same 3.6 ns.

Every crossing keeps a bound of one core period (``set_max_delay
-ignore_clock_latency 6.666``) with its hold check removed, and each has its
reason beside it in the file. The constraints find the crossings by these
instance names, and a synchronizer's first stage is bit 0 of its ``stage``
register:

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
   * - bridge request toggle
     - aclk
     - ``u_cdc.u_request_sync`` first stage
   * - bridge command words
     - ``u_cdc.held_write``, ``held_address``, ``held_write_data``,
       ``held_strobe``
     - clk
   * - AXI reset state
     - aclk
     - ``u_axi_running_sync`` first stage
   * - bridge acknowledge toggle
     - clk
     - ``u_cdc.u_acknowledge_sync`` first stage
   * - bridge response words
     - ``u_cdc.held_read_data``, ``held_error``
     - aclk
   * - core reset state
     - clk
     - ``u_core_running_sync`` first stage
   * - interrupt
     - clk
     - ``u_irq_sync`` first stage
   * - ``rst_n``, ``aresetn``
     - port
     - the reset synchronizers (every reset pin in test mode)
