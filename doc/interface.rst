Lehigh-PCE interface specification
==================================

This document gives what is seen at the ports and registers of ``pce_top``
and of its hardened tile ``pce_tile``, fully enough to verify the block from.
The arithmetic that produces the results is in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - north
     - core reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, 75 MHz, asynchronous to ``clk``
   * - ``aresetn``
     - in
     - 1
     -
     - north
     - AXI4-Lite reset, active low, asserted asynchronously
   * - ``est_valid``, ``est_ready``
     - in, out
     - 1, 1
     - clk
     - north
     - estimate stream handshake
   * - ``est_first``, ``est_last``
     - in
     - 1, 1
     - clk
     - north
     - first beat of an update, last beat of a batch
   * - ``est_data``
     - in
     - 64
     - clk
     - north
     - two complex estimate elements a beat
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - aclk
     - north
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - aclk
     - north
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - aclk
     - north
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - aclk
     - north
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - aclk
     - north
     - read data channel
   * - ``irq``
     - out
     - 1
     - aclk
     - north
     - interrupt, level, from an ``aclk`` flop
   * - ``coef_valid``, ``coef_ready``
     - out, in
     - 1, 1
     - clk
     - south
     - coefficient stream handshake
   * - ``coef_first``, ``coef_last``
     - out
     - 1, 1
     - clk
     - south
     - first beat of an update, last beat of a batch
   * - ``coef_data``
     - out
     - 128
     - clk
     - south
     - four results a beat
   * - ``coef_sym_strobe``
     - in
     - 1
     - clk
     - south
     - symbol-boundary strobe, one cycle
   * - ``sym_in``
     - in
     - 268
     - clk
     - west
     - symbol bus from the framer
   * - ``sym_out``
     - out
     - 268
     - clk
     - east
     - symbol bus to the precoder, two cycles after ``sym_in``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - clk, aclk
     - north
     - scan chains: bits 3 to 0 are the top's, bits 4k+7 to 4k+4 tile k's

Top-level scan chain 0 holds the ``aclk`` flops; chains 1 to 3 hold the
top's ``clk`` flops.

Tile ports
----------

Every tile input goes straight into a flop and every output comes straight
from one, so a path between tiles is one channel crossing.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock, synchronized core reset
   * - ``cfg_mode``
     - in
     - 1
     - north
     - 0 linear, 1 modulo; static while tones are in the chain
   * - ``cfg_tile``
     - in
     - 2
     - north
     - tile index k, tied at the top
   * - ``sts_busy``
     - out
     - 1
     - north
     - a tone is in the tile
   * - ``fwd_in_valid``, ``fwd_in_data``, ``fwd_in_tag``
     - in
     - 1, 32, 10
     - west
     - elements from the west
   * - ``ret_out_valid``, ``ret_out_data``, ``ret_out_tag``
     - out
     - 1, 32, 10
     - west
     - elements to the west
   * - ``fwd_out_valid``, ``fwd_out_data``, ``fwd_out_tag``
     - out
     - 1, 32, 10
     - east
     - elements to the east
   * - ``ret_in_valid``, ``ret_in_data``, ``ret_in_tag``
     - in
     - 1, 32, 10
     - east
     - elements from the east
   * - ``res_valid``, ``res_data``, ``res_tag``
     - out
     - 1, 32, 10
     - south
     - results to output RAM k
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - north
     - scan; ``scan_out`` is driven once the chains are stitched

Estimate stream
---------------

The estimate stream is a valid/ready stream on ``clk``. A beat is accepted
when ``est_valid`` and ``est_ready`` are both high. A batch is 512 beats,
16 tones of 32 beats. Beat ``b`` of a tone carries ``H[r][2c]`` in bits 31:0
and ``H[r][2c+1]`` in bits 63:32, with ``r = b / 4`` and ``c = b mod 4``. An
element holds I in its low 16 bits and Q in its high 16 bits.

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - no update running, and no framing error since the last start
     - ``est_ready`` is low; beats wait
   * - update running, a feeder bank free, no ``est_first`` seen yet
     - the beat is discarded and counted in ``DISCARDS``, whatever its
       ``est_last``
   * - the first beat with ``est_first`` after the start
     - the beat is beat 0 of batch 0
   * - ``est_last`` on beat 511 of a batch
     - the batch is complete
   * - ``est_last`` on another beat (beat 0 included), no ``est_last`` on
       beat 511, or ``est_first`` on any beat after beat 0 of batch 0
     - framing error: ``STATUS.FRAME_ERR`` is set and the update ends; that
       beat is dropped with its batch, and every later beat is accepted,
       discarded and counted until the next start (``est_ready`` is high
       from the cycle after the error beat until the next start)
   * - all batches of the update received
     - ``est_ready`` is low until the next start
   * - core in reset
     - ``est_ready`` is low

The bank that a batch is filling counts as free until its beat 511 is
accepted, so ``est_ready`` stays high within a batch.

Beats are accepted from the cycle after the register write of ``START``. A
core reset ends the update in progress. The source then withdraws any beat
it offers and starts the next update's stream after the next ``START``.
After a framing error the source must hold the next update's beats until
the ``START`` write has completed, because beats offered earlier are still
discarded.
Batches that had started before a framing error finish normally, and their
results drain as usual. The batch in error, and a complete batch that had not
started yet, are dropped.

Coefficient stream
------------------

The coefficient stream is a valid/ready stream on ``clk``. A batch drains as
416 beats after a strobe (see the specification, section "Output banks and
drain"). Beat ``2*(13*t + w)`` carries word ``w`` of tone ``t`` from output
RAMs 0 (bits 63:0) and 1 (bits 127:64); the next beat carries RAMs 2 and 3.
``coef_last`` marks the last beat of each batch and ``coef_first`` the first
beat of the first batch of an update. ``coef_valid`` is low while the core
is in reset. Once a drain has started, ``coef_valid`` stays high until each
beat is accepted.

Word ``w`` of RAM ``k`` holds halves ``2w`` (bits 31:0) and ``2w+1`` (bits
63:32) of tile ``k``'s results, as listed in the specification, section
"Results". Halves 16 to 24 are scaled by ``2^-SCALE``.

Coefficient latency
-------------------

A batch's coefficients can be drained at most 6,493 ``clk`` cycles after its
start bound. The start bound of batch ``n`` is the latest of these times:

* 389 cycles after its last estimate beat is accepted,
* 389 cycles after the last beat of the previous drain from its output bank
  (batch number mod 2, counted from 0 at each update) is accepted,
* 397 cycles after the release of ``aresetn``,
* the start bound of the batch before it plus 6,224 cycles.

From the cycle after its start bound plus 6,493 cycles, a strobe that finds
no drain running and no older batch waiting starts the drain of the batch,
and ``coef_valid`` is high at the latest at the twelfth ``clk`` edge after
the edge that samples the strobe. A batch whose banks are free therefore
waits at most 6,882 cycles from its last beat, and batches that arrive back
to back can be drained every 6,224 cycles.

The figures come from the slot grid. A ready batch starts at the next slot
boundary, at most ``SLOT_CYCLES`` (389) cycles later, and its 16 tones take
consecutive slots, so the start of batch ``n`` is also at least 16 slots
(6,224 cycles) after that of batch ``n - 1``. The last tone starts 15 slots
(5,835 cycles) after the first, and its last result leaves tile 3 at most 655
cycles after its slot starts, the longest tone latency measured in the
four-tile chain test (the schedule model gives 619). The scaler and the writer
take 3 more cycles to mark the bank complete. While ``aresetn`` is asserted,
and for 8 cycles after its release while the reset state crosses into
``clk``, no batch starts.

Symbol bus
----------

``sym_out`` equals ``sym_in`` two ``clk`` cycles earlier. The bus has no
reset and no handshake.

Registers
---------

The register bank is reached through AXI4-Lite on ``aclk`` with 12-bit byte
addresses and 32-bit data. Address bits 1:0 are ignored. Bits not listed read
0 and ignore writes. Write strobes are honoured byte by byte. An access to an
address not listed ends with SLVERR (``2'b10``) and read data 0, and a write
there changes nothing. Writes to read-only registers are ignored and end with
OKAY.

The bank exists in two revisions. Revision 1 is the bank of release 1.1.
Revision 2 comes with ECO 1 and adds two interrupt enables, ``IRQ_ENABLE``
bits 3 (``SAT``) and 4 (``SINGULAR``). Every other register, every port and
the timing of every stream are the same in both.
Software tells the revisions apart by reading ``ID``, which holds 0x50434501
in revision 1 and 0x50434502 in revision 2. The table gives both revisions,
and the bits that only revision 2 has are marked as such. In revision 1 those
bits are bits not listed, so they read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x50434501 (revision 1), 0x50434502 (revision 2)
     - identification and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - bit 0 ``START`` (write 1 to start an update when idle; reads 0),
       bit 1 ``MODE`` (0 linear, 1 modulo), bits 10:8 ``SCALE``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x00000000
     - bit 0 ``BUSY`` (RO), bit 1 ``DONE``, bit 2 ``FRAME_ERR``, bit 3
       ``SAT``, bit 4 ``SINGULAR`` (write 1 to clear)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - bit 1 ``DONE``, bit 2 ``FRAME_ERR``, bit 3 ``SAT`` (revision 2
       only), bit 4 ``SINGULAR`` (revision 2 only)
   * - 0x010
     - ``COUNT``
     - RW
     - 0x0000007F
     - bits 7:0: batches in an update, minus one (128 batches is 2,048 tones)
   * - 0x014
     - ``ORDER``
     - RW
     - 0x00FAC688
     - bits ``3c+2:3c``: source column of ordered column ``c``
   * - 0x018
     - ``BATCHES_DONE``
     - RO
     - 0x00000000
     - batches of the current or last update whose results are complete
   * - 0x01C
     - ``DISCARDS``
     - RO
     - 0x00000000
     - estimate beats discarded since the last start, 32 bits, stops at
       0xFFFFFFFF
   * - 0x020
     - ``STROBE_MISSES``
     - RO
     - 0x00000000
     - strobes that found no complete bank or a drain running, since reset,
       32 bits, stops at 0xFFFFFFFF

A write of ``START`` while ``BUSY`` is high is ignored. ``MODE``, ``SCALE``,
``COUNT`` and ``ORDER`` may be written at any time and take effect at the
next start. A ``CTRL`` write that sets ``START`` starts the update with the
``MODE`` and ``SCALE`` of that write. A start leaves the ``STATUS`` flags as
they are, and only a W1C write or a reset clears them. ``BUSY`` is high from
a start until the last tone of the update has left the chain. ``DONE`` is set when ``BUSY`` falls, also after a
framing error, which then leaves both ``DONE`` and ``FRAME_ERR`` set.
``SAT`` and ``SINGULAR`` are set when a flags word of a tone of the update
has the bit, in both revisions. When a W1C write and the setting of the same
bit meet in one cycle, the bit is set.

``irq`` is high while a ``STATUS`` flag and the ``IRQ_ENABLE`` bit of the
same number are both set. In revision 1 that is ``STATUS`` bits 2:1 AND
``IRQ_ENABLE`` bits 2:1 not zero, so ``SAT`` and ``SINGULAR`` never raise
``irq``. In revision 2 it is bits 4:1 of both registers, so each of
``DONE``, ``FRAME_ERR``, ``SAT`` and ``SINGULAR`` raises ``irq`` when
enabled. ``BUSY`` never raises it. ``irq`` follows both registers through a synchronizer and one ``aclk``
flop, so it lags a change of either by up to four ``aclk`` cycles. Every bit
of ``IRQ_ENABLE`` may be written at any time, during an update too, and
takes effect on ``irq`` with that lag. Its revision-2 bits are written and
read like bits 2:1, through byte 0 of the write strobes.

A strobe is judged against the state at the start of its cycle: a drain
whose last beat is accepted in that cycle is still running, and a bank whose
last half is written in that cycle is not yet complete.

Outside resets, once the previous response has been taken, the slave accepts
a write (takes both AW and W) within two ``aclk`` cycles of ``AWVALID`` and
``WVALID`` both being high, and a read within two ``aclk`` cycles of
``ARVALID`` being high while ``AWVALID`` is low. It answers a transfer within
ten ``aclk`` cycles of its acceptance. Each ``STATUS`` bit and counter
follows its event within four ``clk`` cycles: ``FRAME_ERR`` the error beat,
``SAT`` and ``SINGULAR`` a flags word, ``BATCHES_DONE`` a bank's completion,
and ``BUSY`` and ``DONE`` the completion of the last started batch or, when
no started batch is incomplete, the framing error.

When a write and a read reach the AXI slave in the same cycle, the write is
served first. The slave serves one transaction at a time, so the order of
two accesses to one register is the order in which the slave accepted them.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer in
its own domain. Each reset also reaches the other domain through a two-flop
synchronizer, and both halves of the register bridge are held in reset while
either domain is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 80 ns
     - The core, register bank, feeder, writer and tiles return to reset
       values and the output banks are empty. Every bit of ``IRQ_ENABLE``,
       the revision-2 bits included, returns to 0. ``est_ready`` and
       ``coef_valid`` are low. The AXI slave keeps running, holds
       ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low. A
       transfer accepted eight or more ``aclk`` cycles before ``rst_n`` is
       asserted ends with OKAY, and one accepted later ends with OKAY or
       with SLVERR and read data 0.
   * - ``aresetn`` alone
     - 80 ns
     - The AXI slave, the bridge and the ``irq`` flop return to reset values
       (``irq`` is low while ``aresetn`` is asserted); a transfer in
       progress is dropped, as AXI4 requires of a master reset with the
       slave. The core keeps computing, finishes the batch in progress, and
       starts no other until ``aresetn`` is released. Register values are
       kept, all bits of ``IRQ_ENABLE`` included.
   * - both
     - 80 ns
     - Everything returns to reset values.

The minimum length covers two edges of each clock in the other domain's
synchronizer and the bridge's clearing, with margin. A write accepted three
or more ``aclk`` cycles before ``aresetn`` is asserted is performed, though
its response is dropped, and one accepted later may or may not be performed.
No access is performed twice. A transfer that starts in the first ``aclk``
cycle after a release waits for ``awready`` or ``arready`` and then completes
normally. In ``test_mode`` the synchronizers
are bypassed and both resets act directly.

Outputs outside a transfer
--------------------------

Outside a transfer, and while their domain is in reset, the outputs hold the
values below in every cycle. You can rely on these values and on no others.

.. list-table::
   :header-rows: 1

   * - output
     - while not valid
     - while its domain is in reset
   * - ``est_ready``
     - as in the estimate stream's table
     - low, and low after the release until the next write of ``START``
   * - ``coef_first``, ``coef_last``
     - low
     - low
   * - ``coef_data``
     - the last beat's data, because it changes only at an edge that leaves
       ``coef_valid`` high
     - kept, with no reset; undefined from power-up to the first beat
   * - ``s_axi_rdata``
     - the last read response's data, because it changes only at an edge
       that raises ``s_axi_rvalid``
     - kept, with no reset
   * - ``s_axi_rresp``, ``s_axi_bresp``
     - the last response of the channel
     - OKAY, and OKAY after the release until the next response
   * - ``sym_out``
     - ``sym_in`` two cycles earlier
     - ``sym_in`` two cycles earlier
   * - ``irq``
     - set by ``STATUS`` and ``IRQ_ENABLE`` as in the registers section, in
       each revision, and after the release of ``aresetn`` it follows them
       again within six ``aclk`` cycles
     - low while ``aresetn`` is asserted; from the fourth ``aclk`` edge after
       ``rst_n`` is asserted, low until the next write of ``START``, in both
       revisions, because only an update sets a ``STATUS`` flag

Note that ``coef_data`` and ``s_axi_rdata`` have no reset, so a beat or a
read response that a reset cuts in its first cycle leaves its data on the bus.
