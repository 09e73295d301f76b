Lehigh-PCE integration notes
============================

Constraints
-----------

The constraints are ``constraints/pce_top.sdc`` and
``constraints/pce_tile.sdc``. Each reads its mode from ``SIGNOFF_MODE``
(``func`` or ``shift``). Without it, as in the layout flow, the func clocks
apply and ``scan_en`` is left free, so that shift paths get hold repair. The
top's flow holds ``test_mode`` low, because it is static in every mode and,
left free, it times the reset bypass from its north pin across the die. Port
delays count from the mean clock arrival at the registers, through
``at_mean_arrival``.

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

Floorplan
---------

The top outline is the 2:1 rectangle of the 7 mm2 limit, 3,741.12 x
1,870.56 um, because the cells and macros at 62% would need more. Its core
leaves 10.08 um at each side and two rows (7.56 um) at the bottom and top,
which gives 3,720.96 x 1,852.20 um. The tile's outline is derived from that
core. From south to north the core holds:

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
   * - lower output strip
     - 118.78
   * - writer channel
     - 80.00
   * - upper output strip
     - 118.78
   * - gap to the tile row
     - 30.00
   * - tile row
     - H
   * - north band
     - 110 or more
   * - feeder strip
     - 118.78

The gap below the tile row is a single channel, because the upper strip's
pins face the writer channel and its north edge has none. The north band
keeps at least 110 um, since it holds the feeder, the sequencer, the
register bank and bridge, both pass-through stages (536 registers) and 60
bits of the symbol bus. The tile's die height is therefore at most 1,852.20 -
3 x 118.78 - 80 - 30 - 110 = 1,275.86 um (``TILE_HEIGHT``), which is 333 rows
and a die of 1,273.86 um.

Across, four tiles, three 30 um channels and two 40 um corridors must fit
in 3,720.96 um, so a tile is at most (3,720.96 - 170) / 4 = 887.74 um wide
(``TILE_MAX_WIDTH``). It must also cover its 784.48 um output RAM
(``TILE_MIN_WIDTH``). The tile's floorplan takes the height and sizes the
width from the synthesized cell area at 64%. Where that width passes the
limit, the tile is held at the limit and runs denser, and the floorplan
warns (FLW-913).

.. list-table::
   :header-rows: 1

   * - tile outline
     - value
   * - cell area (LEF, before scan)
     - 708,971 um2
   * - core
     - 872.16 x 1,258.74 um
   * - die
     - 887.52 x 1,273.86 um
   * - aspect (height over width)
     - 1.44
   * - utilization at the floorplan
     - 64.6%

Note that the tile row has 0.9 um left across. Any growth of the tile's
cell area now raises its utilization instead of its width.

Top placement
-------------

The top's floorplan and placement hooks place these groups of cells. Each
is found by query, from the SRAM outputs, the symbol bus ports or the macro
positions.

.. list-table::
   :header-rows: 1

   * - group
     - place
   * - read data registers of each SRAM (64 a macro)
     - four rows (``CAPTURE_ROWS``) along the macro's data-out edge, outside
       its 5 um halo
   * - pass-through stage one and its input buffers
     - the middle gap of the feeder strip, each bit on the row of its lane
   * - pass-through stage two and its output buffers
     - the east gap of the feeder strip, each bit on the row of its lane
   * - AXI4-Lite slave, bridge and register bank
     - by the placer, in the band below the east gap, which the stage
       regions leave free
   * - tile channels
     - soft blockages, kept clear of logic

The macro placer's soft blockages are removed, since every macro is placed
by the floorplan and those blockages would cover the read data rows and the
north band's ends. Each stage region reaches from the core's north edge
down to six rows (``STAGE_SPARE_ROWS``) below the lowest band lane. After
global placement each bit's port buffer and stage register are put on the
row of its lane, and the port buffer joins the stage's group, so that
legalization keeps it in the gap. The top then repairs setup once after
detailed placement.

Bit n of ``sym_in`` and ``sym_out`` share one lane. Bits 0 to 59 run in the
north band on the 60 tracks just below the feeder strip's halo, one bit a
track on Metal3 and Metal5 in turn. Bits 60 to 267 run on Metal5 over the
feeder strip, spread evenly over the 252 tracks that the SRAM straps leave
free. Each SRAM has one VSS and one VDD strap on Metal5 for each of its
supply zones. Note that the bus must not fill a gcell's tracks, because the
router derates every layer by 0.1 and then moves bits off their lanes.

The port nets and the nets from stage one to stage two are marked as not
to be touched. Repair can size their drivers but adds no repeater, because
the only rows between the gaps are in the band below the SRAMs, away from
the lanes.

Timing repair and antennas
--------------------------

The long wires of the north band are where the top's timing is decided.
The band is about 110 um high and densely filled, so repair buffers are
legalized away from their nets, and sign-off's slow corner, which takes
1.12 times the extracted capacitance, read a read data path along the
feeder strip 0.6 to 0.7 ns later than the flow's own extraction. The top's
flow therefore repairs setup to 0.8 ns before routing
(``SETUP_SLACK_MARGIN``) and keeps 15% of every slew and load limit in hand.
After detailed routing, ``make eco-top`` repairs the routed database on
extracted wires to 0.6 ns of setup and 0.1 ns of hold, sizes the small
buffers on nets over 800 um up to ``sg13g2_buf_4`` (the repair sizes them
down again), and routes the changed nets again. The port buffers are kept
from repair, because it folded one into the logic behind it, and the stage
two drivers of ``sym_out`` are ``sg13g2_buf_4``, since they drive the
millimetre to the east edge.

The symbol bus nets are kept free of repeaters, so antenna repair leaves
them alone. An ``sg13g2_antennanp`` sits beside each bus sink inside its
stage's fence. The tile's abstract has no antenna figures, so a diode also
sits beside each of the 384 tile input pins.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built,
and each is then put on the leaf net of its own read data registers, so
that the macro and its capture registers see one edge. That leaf's driver
is then made a ``sg13g2_buf_16`` (``SRAM_CLOCK_BUFFER``), because the macro's
clock pin slowed a small leaf buffer by about 0.4 ns and made the read late. The tiles' timing
views give their clock insertion delay, which the tree builder counts when
it balances. It reaches the tile clock pins at about 1.0 ns, and its report
of 1.7 ns of skew (latencies of 0.93 to 2.62 ns) includes that delay. ``make flat-timing`` times both levels' final netlists and parasitics
together, with every tile copy annotated. On the build of ``make flow-ci``
at commit ``6b85990`` the flat figures equal the top's own at the slow
corner (+0.239 ns setup, +0.117 ns hold in func mode) and stay within 5 ps at
the fast one, so the tree's balance between the tiles' registers and the
top's costs nothing that the views hide. Paths through the tile ports read
up to 42 ps better in hold from the views than flat, and in shift mode the
reset paths into the tiles read 1.5 ns better in setup from the views.

Tile views
----------

``make views-tile`` writes the tile's LEF and one Liberty view a corner from
the routed database (``6_final``), each corner in its own session, timed by
extracted parasitics. ``ABSTRACT_SOURCE=5_1_grt`` writes them from the
global route instead. Top timing from such global-route views is an estimate.

CI flow
-------

``make flow-ci`` builds both levels from synthesis in ``build/ci``, the tile
through detailed routing, fill and its views, and the top through detailed
routing and its post-route repair. Each level's last database is then
reported and checked, and its netlist is proved equal to the RTL. The
target fails on a stage that stops, an unconstrained endpoint, a constraint
that matches nothing, an illegal placement, an unconnected supply, a wiring
fault or unrouted level, a router violation, negative setup or hold slack,
or an equivalence check that does not pass. A miss listed in
``signoff/pending`` under ``LEVEL.KEY`` (for example ``pce_top.drc``) is
reported and does not fail the target. The equivalence check holds
``scan_en`` low and leaves the scan outputs out. At the top, with two
clocks, glitches and crossings are not checked by it.
