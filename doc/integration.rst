Lehigh-PCE integration notes
============================

``pce_top`` is a hard macro of 3,741.12 x 1,870.56 um in IHP SG13G2. Its
signals use Metal1 to TopMetal1, and its grid uses Metal5, TopMetal1 and
TopMetal2. It holds four copies of the hardened tile ``pce_tile`` and twelve
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs, and it runs ``clk`` at 150 MHz
and ``aclk`` at 75 MHz. The floorplan, grid, clock trees and scan chains are
derived in the specification. You integrate the block from the views below,
and the interface specification tells you what its ports do.

Views
-----

``make handoff`` writes every view of both levels from the final databases
of the flow build, into ``build/handoff/pce_tile`` and
``build/handoff/pce_top``. It then runs the hand-off check and writes its
report to ``build/handoff/handoff_check.txt``. In the names below, ``LEVEL``
is ``pce_tile`` or ``pce_top``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout; the top's is merged with the layouts of its four tiles and
       twelve SRAMs
   * - ``LEVEL.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (the
       SRAM's fast view is at -55 C)
   * - ``LEVEL_synth.v``
     - synthesized netlist
   * - ``LEVEL_final.v``
     - final netlist without the cells that have no output (fill, decap and
       antenna diodes)
   * - ``LEVEL_final_physical.v``
     - final netlist with every cell and the supply connections
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics of each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as they resolve on the routed block
   * - ``pce_tile_register_file.txt``, ``pce_top_register_file_u_tileK.txt``
     - register-file report of the tile alone and of each tile copy in the
       top

Each Liberty corner is written in its own session from the routed database,
with the parasitics extracted once and scaled to that corner. A model is
timed with propagated clocks and no source latency, from a copy of the
level's constraints without ``set_driving_cell`` and without the derates,
because your level applies its own derates to the model's arcs. The models
carry timing only, with no power.

To time a level that uses ``pce_top``, read its LEF after the technology LEF
and the kit's cell and SRAM LEFs, and one Liberty model a corner. To time
``pce_top`` flat, read ``pce_tile_final.v`` and ``pce_top_final.v`` with the
SPEF of both levels at the same corner, one tile SPEF for each of
``u_tile0`` to ``u_tile3``. ``make flat-timing`` does this.

The hand-off check reads each LEF and Liberty model back, reads each SDC
back on the final netlist, counts the macros in the top's GDS, and compares
each level's port timing from its own Liberty model with flat timing of both
levels at every corner, within 0.025 ns either way.
In run 26 the largest difference is -0.0086 ns, the top's ``coef_data[0]``
setup at the slow corner, where the model is pessimistic. Flat timing
counts the port budgets from the register nearest the mean clock arrival of
both levels' registers, so it can leave an input less hold than the top
timed alone. In run 26 the worst hold of flat timing at the fast corner is
+0.060 ns, at an SRAM write data input, so every input keeps at least that.
Give ``coef_ready`` no less than the 0.0 ns minimum budget, because an
earlier build of the same flow left it only +0.004 ns.

The reset inputs are the exception. Their bound is a path delay that ignores
clock latency, which a Liberty arc cannot carry, so the model times them as
recovery checks and has no removal arc. In the check's run, the model read
``rst_n`` up to 2.3 ns and ``aresetn`` up to 1.1 ns more slack than flat
timing (slow corner). You must therefore time ``rst_n`` and ``aresetn`` by
the 6.666 ns bound below, not by the model.

Pins
----

Every signal pin is a 0.2 x 0.8 um shape on the die edge. The positions are
those of the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
   * - north
     - ``est_*`` (68)
     - Metal4
     - x 802.08 to 981.12
   * - north
     - ``scan_in``, ``scan_en``, ``test_mode``, ``clk``, ``rst_n``,
       ``aclk``, ``aresetn``, ``scan_out`` (46)
     - Metal4
     - x 1,782.24 to 1,958.88
   * - north
     - ``s_axi_*``, ``irq`` (107)
     - Metal4
     - x 2,759.04 to 2,940.00
   * - south
     - ``coef_*`` (133)
     - Metal4
     - x 1,810.08 to 1,931.04
   * - west
     - ``sym_in`` (268)
     - Metal5 (238), Metal3 (30)
     - y 1,711.08 to 1,858.92
   * - east
     - ``sym_out`` (268)
     - Metal5 (238), Metal3 (30)
     - y 1,711.08 to 1,858.92

Bit n of ``sym_in`` and bit n of ``sym_out`` are at the same height, so the
chip's symbol bus can run straight through the block's row.

``VDD`` and ``VSS`` are the straps of the top's grid. On TopMetal2 they run
the full width of the block, 2.2 um wide, with ``VDD`` and ``VSS``
alternating every 37.8 um (24 ``VDD`` and 25 ``VSS`` straps). On TopMetal1
they run north to south at a pitch of 75.6 um. The chip's grid joins the
block on the TopMetal2 straps, which is also where the IR checks put the
supply. The abstract obstructs every layer over the whole block, so your
wires meet it only at its pins.

The tile's own supply pins are its Metal5 straps (2.2 um wide, 37.8 um
pitch), which the top joins from TopMetal1 above them.

Constraints and port budgets
----------------------------

The constraints are ``constraints/pce_top.sdc`` and
``constraints/pce_tile.sdc``. Each reads its mode from ``SIGNOFF_MODE``
(``func`` or ``shift``). Without it, as in the layout flow, the func clocks
apply and ``scan_en`` is left free, so that shift paths get hold repair. The
top's flow holds ``test_mode`` low, because it is static in every mode and,
left free, it would time the reset bypass from its north pin across the die.
Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, in and out (ns)
     - shift, in and out (ns)
   * - ``est_*``
     - ``clk``
     - 2.7
     - 10
   * - ``coef_*``
     - ``clk``
     - 3.3
     - 10
   * - ``sym_in``, ``sym_out``
     - ``clk``
     - 3.0
     - 10
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - 5.3
     - 10
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``aclk``
     - 2.7
     - 10
   * - other scan ports, ``scan_en``, ``test_mode``
     - ``clk``
     - 2.7
     - 10
   * - ``rst_n``, ``aresetn``
     - none
     - 6.666 path delay, no hold check
     - 6.666 path delay, no hold check
   * - tile ports (inside the top)
     - ``clk``
     - 3.6
     - 10

Every port is driven by a ``sg13g2_buf_4`` and loaded with 15 fF. The minimum
delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - clock
     - func period (ns)
     - shift period (ns)
     - setup uncertainty (ns)
   * - ``clk``
     - 6.666
     - 40
     - 0.2 func, 1.2 shift
   * - ``aclk``
     - 13.332
     - 40
     - 0.4 func, 1.2 shift

Hold uncertainty is 0.05 ns, and the derates are 5% early and late.
``aclk`` is set to exactly twice the core period, 1 ps under its limit,
because the timer finds no common period for 6.666 ns and 13.333 ns and
then times paths between the clocks over 0 ns.

The tile's budgets follow from the top's paths. Every tile input goes into
a flop and every output comes from one, so a path from tile k to tile k+1 is
the output half of one tile, one channel crossing and the input half of the
next. With a budget B on both sides, each half keeps 6.666 - B inside its
tile, and the channel gets 2B - 6.666, out of which the setup uncertainty
(0.2 ns) and the clock arrival difference between the tiles are paid. B =
3.6 ns leaves each half 3.07 ns and the channel 0.53 ns. The top's own paths
to and from a tile (feeder, writer, register bank) get the same 3.6 ns.

Every crossing between the clocks keeps a bound of one core period
(``set_max_delay -ignore_clock_latency 6.666``) with its hold check removed,
and each has its reason beside it in the constraints. They find the
crossings by these instance names, and a synchronizer's first stage is bit 0
of its ``stage`` register:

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

Resets and test mode
--------------------

Connect ``rst_n`` and ``aresetn`` to resets that are asserted
asynchronously and held for at least 80 ns. Each is released inside the
block through a two-flop synchronizer of its own clock, and the interface
specification gives what each does alone. ``test_mode`` must be tied low in
function. In scan test it is held high, which bypasses the reset
synchronizers, so that the tester drives the reset pin of every flop through
``rst_n`` and ``aresetn``. ``scan_en`` is low in function and selects shift
in scan test, with both clocks at 25 MHz.

Inside the top, each tile takes the core reset on its ``rst_n`` (the
synchronized one in function, ``rst_n`` itself in test mode), its index tied
on ``cfg_tile``, and ``scan_en`` and ``test_mode`` from the top's ports. The
tile has no reset synchronizer, so nothing in it reads ``test_mode``.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chain
     - clock
     - flops
   * - 0
     - top chain 0
     - ``aclk``
     - 95
   * - 1 to 3
     - top chains 1 to 3
     - ``clk``
     - 1,383 each
   * - 4k+4 to 4k+7
     - tile k chains 0 to 3
     - ``clk``
     - 1,842 each

The 20 chains have their own ports and are not joined, so no chain holds
more than 1,842 flops. Every flop is a mux-D scan flop
(``sg13g2_sdfrbpq_1`` or ``_2``) that shifts on the rising edge of its
clock. ``make scan-flush`` shifts a pattern through every chain of both
final netlists and reads it back bit-exact.

What the views leave out
------------------------

Both abstracts obstruct every layer that the level uses over its whole
outline (Metal1 to Metal5 for the tile, Metal1 to TopMetal2 for the top), so
they show no free track and no wire inside. They carry the antenna figures
of their pins: the gate area of every input that reaches a gate (all but
``test_mode`` in the tile and the 13 unread AXI4-Lite input bits at the
top), and the diffusion and partial metal areas. Inside the block, the
merged GDS of each top, tiles and SRAMs read flat, shows no marker in a
strict antenna check that counts a diode only from the layer where it
joins the net (``make antenna-strict``, run 26). They carry no metal
density. The GDS of both levels carries no metal fill. Over the top's whole
GDS, Metal1 is at 33.0%, Metal2 to Metal5 at 14.5 to 20.8% (minimum 35%),
and TopMetal1 and TopMetal2 at 9.4% and 5.8% (minimum 25%), measured on
release 1.1 (run 17) and not since. You
must fill the chip, and check density on the filled chip.

The Liberty models carry no power, so a chip power or IR tool must take the
block's current from the figures below. They have no removal arcs on the
reset inputs (see Views).

Figures
-------

Any figure that rests on an abstract or on a typical-only SRAM view is
marked as an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power at the workload's activity, typical corner
     - 26.5 mW a tile, 37.7 mW of top cells and SRAMs, 143.5 mW in all
     - ``make ir-em`` in run 26; estimate
   * - power at 0.2 transitions a cycle, typical corner
     - 91.8 mW a tile, 121.1 mW of top cells and SRAMs, 488.4 mW in all
     - ``make ir-em IR_EM_ACTIVITY=0.2`` on an earlier build of the same flow; estimate
   * - power, sign-off
     - 176.90 mW (pce_top), 32.85 mW (pce_tile)
     - sign-off ``power`` of run 26, the testbench's workload on the
       final netlist; the top's figure is an estimate, because it charges
       each tile with the tile's own run
   * - static IR drop at the workload's activity
     - tile 0.147% (VDD), 0.167% (VSS); top 0.712% (VDD), 0.572% (VSS);
       at a tile cell 0.154% (VDD), 0.176% (VSS)
     - ``make ir-em`` in run 26; estimate
   * - static IR drop at 0.2 transitions a cycle
     - tile 0.258%, 0.246%; top 0.735%, 0.646%; at a tile cell 0.304%,
       0.275%
     - ``make ir-em IR_EM_ACTIVITY=0.2`` on an earlier build of the same flow,
       before the top's row-end straps; estimate
   * - electromigration, worst ratio to the technology LEF's DC limit
     - 0.48 at the workload (top VSS Metal1 rail), 0.43 at 0.2 on the
       earlier build; tile 0.12 and 0.20
     - ``make ir-em`` in run 26; estimate at the top
   * - port timing, model against flat
     - within 0.025 ns at every corner, reset inputs excepted; largest
       -0.0086 ns (``pce_top`` slow, ``coef_data[0]`` setup)
     - ``make handoff`` in run 26
   * - register file, worst read setup and write hold
     - +0.702 ns (``rot1_read``, slow), +0.236 ns (``rot0_write``, fast), in
       the tile and in each copy
     - register-file reports of ``make handoff`` in run 26

The IR drop at a tile cell is the top's drop at that tile's supply pins
added to the tile's own drop. The activity is that of the testbench's
sustained workload run on the final netlists, the source that sign-off's
power check also uses. At the top, each tile is a block that draws the power
of the tile's own run through the pins of its abstract, and each SRAM draws
the power of its typical view through its pins, so the top's figures are
estimates. The SRAMs' internal grids are not modelled. The symbol bus
switches 0.50 times a cycle in the workload, and its stage drivers at the
north edge of the core were the top's worst VSS load until the grid fed the
far ends of their rows (run 15). If your symbol data switch less, the drop
there falls with them. In run 26 the top's worst VDD drop is under a cluster
of clock tree buffers in the north band, near x = 2,743 um.

Revision 2 (ECO 1)
------------------

``pce_top_eco1`` carries revision 2 of the register bank, made by ECO 1 on
the routed top. The tile is unchanged. ``make handoff`` writes the views of
the revision 2 top into ``build/handoff_eco1/pce_top``, with the same file
names as above, and checks them as it checks the revision 1 views. Use the
views of the revision that you integrate, because the two differ in
netlist, parasitics and port timing. The figures below compare the two tops
of run 26.

.. list-table::
   :header-rows: 1

   * - item
     - revision 2 against revision 1
   * - registers
     - ``IRQ_ENABLE`` bits 3 (``SAT``) and 4 (``SINGULAR``) are new, and
       ``ID`` reads 0x50434502 (see the interface specification, section
       Registers)
   * - ports, pins, outline, obstructions
     - unchanged
   * - LEF antenna figures
     - changed on ``s_axi_araddr[7]``, ``s_axi_rready``, ``s_axi_wdata[22]``
       and ``scan_out[16]``
   * - Liberty models
     - the same 1,756 timing groups a corner, with new values
   * - top scan chain 3 (``scan_in[3]``, ``clk``)
     - 1,386 flops instead of 1,384; ``u_regs.irq_enable[3]`` and ``[4]``
       are flops 817 and 818 from ``scan_in[3]``, ahead of
       ``u_regs.irq_enable[1]``, so every later flop of the chain moves two
       places towards ``scan_out[3]``
   * - other scan chains
     - unchanged (95, 1,384 and 1,384 at the top, 1,842 in each tile chain)
   * - power and IR drop
     - 176.93 mW against 176.90 mW (sign-off ``power``); IR drop 0.713%
       (VDD) and 0.573% (VSS) against 0.712% and 0.572% at the top

In the hand-off check's flat timing, the port slack of revision 2 differs
from revision 1 by more than 5 ps at 153 of 1,746 port checks at the slow
corner, 105 at typ and 65 at fast. The largest changes are at the
AXI4-Lite ports, from 0.087 ns more setup slack at ``s_axi_awaddr[6]`` to
0.072 ns less at ``scan_out[16]`` (slow). The worst port slack of each kind
moved by at most 5 ps, and the model of revision 2 stays within 0.025 ns of
flat timing (largest -0.0086 ns, ``coef_data[0]`` setup, slow). The budgets
in the constraints are the same for both revisions.

Your scan patterns for chain 3 must be regenerated from the revision 2
netlist. Software should read ``ID`` before it writes ``IRQ_ENABLE`` bits 3
and 4, since revision 1 ignores those writes and reads the bits as 0.
