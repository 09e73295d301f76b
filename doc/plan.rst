Lehigh-PCE specification
========================

Lehigh-PCE computes the precoder coefficients of an eight-line G.fast
vectoring processor. For every tone it orders the columns of the 8x8 complex
channel estimate ``H`` by a firmware table, reduces the ordered matrix to an
upper triangle ``R`` with complex Givens rotations while the same rotations
turn an appended identity into ``Q^H``, and then inverts ``R`` by
back-substitution. The block is hardened in IHP SG13G2 at 150 MHz as a
two-level macro: the top level ``pce_top`` holds four copies of the hardened
tile ``pce_tile`` and twelve ``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs.

You read this document to build or verify the block. Ports, registers and
stream formats are in the interface specification, and the views that chip
integration receives are described in the integration notes.

Function
--------

For each tone the engine takes ``H`` (8x8 complex) and the column order
``ORDER`` (eight 3-bit source columns) and forms the ordered matrix
``Hp[j][c] = H[j][ORDER[c]]``. Entries of ``ORDER`` need not form a
permutation; a repeated column is used as given.

The rows of ``[Hp | I]`` are inserted one after another into an 8-row
triangular array (row-insertion QR). Incoming row ``j`` visits array rows
``0`` to ``j``. At array row ``i < j`` the row is rotated against the stored
row ``i``; at array row ``j`` it is absorbed and stored. After incoming row 7
has passed array row ``i``, that row holds row ``i`` of ``R`` in its R part
(columns ``i`` to 7) and row ``i`` of ``Q^H`` in its Q part (columns 0 to 7).

The engine returns ``Q^H`` with one of two sets, chosen per update by
``CTRL.MODE``:

* Linear mode: ``X = R^-1`` (upper triangle with its diagonal).
* Modulo mode: the unit-diagonal triangle ``U = D^-1 R`` above the diagonal,
  and the diagonal's reciprocals ``1/r_ii``.

Both sets are formed from ``U``. Linear mode uses ``X_ii = 1/r_ii`` and, for
``i < j``, ``X_ij = -sum_{k=i+1..j} U_ik X_kj``, which follows from
``R X = I`` and keeps every stored value one rounded sum of exact products.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - data (``H``, ``R``, ``Q^H``, ``U``, ``X``, ``1/r``)
     - 16-bit two's complement, 12 fraction bits (Q3.12); a complex value
       is 32 bits, I in bits 15:0 and Q in bits 31:16
   * - rotation coefficients ``c`` and ``s``, absorb phase ``p``
     - 16-bit two's complement, 14 fraction bits (Q1.14)
   * - energy ``e``
     - 32-bit unsigned, 24 fraction bits, exact
   * - normalized root ``q`` and reciprocal ``u``
     - 16-bit unsigned, most significant bit set, with a shared shift ``z``
       (0 to 15)

Products are exact. Each stored value is one exact sum of exact products,
rounded once and saturated:

* ``rnd(v, k) = floor((v + 2^(k-1)) / 2^k)``, round to nearest with ties
  toward plus infinity.
* ``sat(v)`` clamps to -32768..32767. A clamp sets the tone's SAT flag.

Boundary arithmetic
-------------------

The boundary unit serves one visit at a time. Its inputs are the stored
diagonal ``r`` (Q3.12, never negative; 0 for an absorb) and the incoming
pivot ``x`` (complex Q3.12).

1. Energy: ``e = r*r + x.re*x.re + x.im*x.im`` (exact, below 2^32).
2. Normalization: ``z`` is the largest value in 0..15 with
   ``e * 4^z < 2^32``, and ``e' = e * 4^z``.
3. Square root: ``q = floor(sqrt(e'))``, 16 bits, non-restoring and
   truncated. For ``e > 0``, ``q`` lies in 2^15..2^16-1.
4. Reciprocal: ``u = floor((2^31 - 1) / q)``, 16 bits, non-restoring and
   truncated; ``u`` lies in 2^15..2^16-1.
5. Norm: ``n = q >> z`` (Q3.12, truncated); a value above 32767 is
   saturated to 32767 and sets SAT. Such a norm is 8.0 or more.
6. Q3.12 reciprocal: ``rq = floor(2^(24+z) / q)``, saturated to 32767. For
   ``z >= 7`` it always saturates. For ``z < 7`` it is ``u >> (7-z)``, except
   that ``q = 2^15`` gives ``2^(9+z)``, because ``u`` is one LSB short of
   ``2^31/q`` only there (so a diagonal of 1.0 returns exactly 4096). Saturation of
   ``rq`` sets SAT only for a final diagonal, that is for the last visit of
   an array row (visit ``(i, 7)``).
7. Coefficients, with ``k = 17 - z``:

   * rotation: ``c = rnd(r*u, k)``, ``s.re = rnd(x.re*u, k)``,
     ``s.im = rnd(-x.im*u, k)``, so that ``s = conj(x)/n``;
   * absorb: ``p.re = rnd(x.re*u, k)``, ``p.im = rnd(-x.im*u, k)``.

   These values never exceed the Q1.14 range, so they are not saturated.

For ``e = 0`` the unit gives ``c = 16384``, ``s = 0`` (``p = 16384``),
``n = 0``, ``u = 65535``, ``z = 15`` and ``rq = 32767``. A zero final diagonal
counts as a saturated reciprocal, so it sets SAT as well as SINGULAR.

The multipliers (``pce_mul``) take 17-bit signed operands and give exact
34-bit products, so that the unsigned 16-bit ``u`` and the negated
``-32768`` pass without a correction term.

After each visit the diagonal entry of the array row holds ``n`` in I and
``rq`` in Q. The last visit's ``u`` and ``z`` are also kept for the row's
scaling step.

Rotation unit arithmetic
------------------------

A rotation of a stored element ``e`` and an incoming element ``x`` by
``(c, s)`` gives the new stored element ``r'`` and the element passed on,
``x'``. Each component is one three-term sum, shifted by 14:

* ``r'.re = sat(rnd(c*e.re + s.re*x.re - s.im*x.im, 14))``
* ``r'.im = sat(rnd(c*e.im + s.re*x.im + s.im*x.re, 14))``
* ``x'.re = sat(rnd(c*x.re - s.re*e.re - s.im*e.im, 14))``
* ``x'.im = sat(rnd(c*x.im - s.re*e.im + s.im*e.re, 14))``

That is 12 real products per element pair. An absorb scales an element
``y`` by the phase ``p``:

* ``y'.re = sat(rnd(p.re*y.re - p.im*y.im, 14))``
* ``y'.im = sat(rnd(p.re*y.im + p.im*y.re, 14))``

The scaling step of a final row ``i`` forms, for columns ``c = i+1..7``,
``U_ic.re = sat(rnd(r_ic.re*u, 19 - z))`` and
``U_ic.im = sat(rnd(r_ic.im*u, 19 - z))`` with the row's last ``u`` and
``z``. The stored ``r_ic`` is replaced by ``U_ic``.

A back-substitution step of row ``i`` for column ``j`` forms
``S = sum_{k=i+1..j} U_ik * X_kj`` exactly (complex products) and
``X_ij.re = sat(rnd(-S.re, 12))``, ``X_ij.im = sat(rnd(-S.im, 12))``.
``X_ii`` is ``rq_i`` with a zero imaginary part.

Flags
-----

Each tone carries two flags.

* SINGULAR is set when a final diagonal ``n_ii`` (after visit ``(i, 7)``) is
  zero. A zero pivot on the way does not set it, so an ordered identity is
  not singular.
* SAT is set when any saturation above occurs for the tone: a rotation,
  absorb, scaling or back-substitution sum, a norm ``n`` at any visit, or the
  Q3.12 reciprocal of a final diagonal.

Output scaling
--------------

``SCALE`` (0 to 7), latched at the start of an update, divides the
R-side results (``X`` in linear mode, ``U`` and ``1/r`` in modulo mode) by
``2^SCALE`` with ``rnd(v, SCALE)`` on each component; 0 leaves them as they
are. ``Q^H`` and the flags are never scaled. The shift cannot overflow, so
it sets no flag.

Array mapping
-------------

Tile ``k`` (``u_tile0`` to ``u_tile3``, west to east) holds the low row
``L = k`` and the high row ``H = 7 - k``. An incoming row visits array rows
0 to 7, which are tiles 0, 1, 2, 3, 3, 2, 1, 0. A back-substitution vector
travels from row ``j`` toward row 0 and visits the tiles in the same order.

.. list-table::
   :header-rows: 1

   * - traffic
     - from
     - to
     - link
   * - row elements of row ``L``
     - row ``L - 1`` (tile ``k - 1``) or the feeder
     - row ``L``
     - ``fwd_in``
   * - row elements of row ``H``
     - row ``H - 1`` (tile ``k + 1``, or row 3 of tile 3)
     - row ``H``
     - ``ret_in``
   * - vector elements for row ``H``
     - row ``H + 1`` (tile ``k - 1``)
     - row ``H``
     - ``fwd_in``
   * - vector elements for row ``L``
     - row ``L + 1`` (tile ``k + 1``, or row 4 of tile 3)
     - row ``L``
     - ``ret_in``

Row ``L`` sends its rotated elements on ``fwd_out`` and its vector elements on
``ret_out``. Row ``H`` sends its rotated elements on ``ret_out`` and its
vector elements on ``fwd_out``. The top wires ``fwd_out`` of tile 3 to its
own ``ret_in``, so all four tiles are identical, and tile 0 takes
``fwd_in`` from the feeder and leaves ``ret_out`` open.

Visits and element order
------------------------

A visit is the passage of incoming row ``j`` through array row ``i``. Its
elements arrive in a fixed order: the pivot (column ``i``) first, then the R
columns ``i+1`` to 7, then the Q columns 0 to ``j``.

* Absorb (``j = i``): the boundary unit forms ``n``, ``rq``, ``u``, ``z`` and
  the phase ``p`` from the pivot. The other ``8`` elements are scaled by
  ``p`` and stored as R columns ``i+1..7`` and Q columns ``0..i``.
* Rotation (``j > i``): the boundary unit forms ``c`` and ``s`` from the
  stored diagonal and the pivot. The ``(7 - i) + (j + 1)`` element pairs are
  rotated. The stored Q column ``j`` is structurally zero and is read as 0.
  The rotated elements ``x'`` leave in the same order toward row ``i + 1``;
  the first of them is that row's pivot.
* Final visit (``j = 7``): after the last pair, the scaling step replaces
  ``r_ic`` by ``U_ic`` for ``c = i+1..7``. The Q^H row of the final visit is
  a result and goes to the result port instead of the register file.

A visit of row 0 by incoming row ``j`` therefore has ``7 + (j + 1)`` pairs,
84 for the whole tone, and the whole array has 308, besides the eight
absorbs.

Back-substitution (linear mode only) starts at row ``j`` once that row is
final: ``X_jj = rq_j`` is a result and, for ``j > 0``, leaves as a vector of
one element toward row ``j - 1``. Row ``i`` processes the columns
``j = i+1..7`` in increasing order. For column ``j`` it receives
``X_jj, X_{j-1,j}, ..., X_{i+1,j}`` (in that order), multiplies each by its
stored ``U_ik``, passes each on unchanged toward row ``i - 1``, and then sends
the new ``X_ij`` after them. ``X_ij`` is also a result. Row 0 sends nothing.
In modulo mode the final row's ``U_ic`` and ``rq_i`` are results directly.

Tile organization
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - boundary unit
     - ``pce_bnd``
     - one visit at a time: energy on three multipliers, ``pce_sqrt``,
       ``pce_recip``, coefficients on the same multipliers
   * - rotation units 0 and 1
     - ``pce_rot``
     - ``M`` multipliers (``pce_mul``) each; an element pair takes ``12/M``
       cycles, an absorb element or back-substitution product ``ceil(4/M)``,
       a scaling ``ceil(2/M)``
   * - register file
     - ``pce_rf``
     - 25 complex entries; read ports for rotation unit 0, rotation unit 1
       and the boundary unit, and a fourth read port for the result path;
       write ports for the two rotation units and the boundary unit
   * - link input buffers
     - ``pce_lbuf`` (two)
     - one on ``fwd_in`` and one on ``ret_in``; each files arriving elements by
       tag kind into a pivot queue (4), a row queue (24) and a vector queue
       (16)
   * - tile control
     - ``pce_tctl``
     - job selection, entry map, link output and result ports, flags

The tile is a dataflow machine with a fixed order of work. Nothing in it
applies backpressure to its links. The order of elements in each queue is
the order in which the upstream row produced them, and every job consumes its
queue in that order, so the results do not depend on the timing.

The boundary unit takes the pivot at the head of row ``H``'s pivot queue
when there is one, and otherwise the head of row ``L``'s, provided that the
coefficient queue has room. For a rotation it reads the stored diagonal (the
boundary read port). Twenty-one cycles after it takes the pivot it writes
``n`` and ``rq`` back to the diagonal entry and pushes the coefficient set
(row, ``j``, tone, ``c``, ``s`` or ``p``, ``u``, ``z``, ``rq``) into the
coefficient queue of four entries, so the next visit of the same row reads
the written diagonal. In tiles 1 and 2, row ``L``'s absorb of a tone waits
until row ``H``'s final visit of the previous tone has started, because the
two rows share one set of Q entries there.

The two rotation units run one job at a time, and a job is chosen only when
the units are idle, with two dead cycles between jobs.

* A visit job takes the head coefficient set and issues its elements in
  order, alternating between rotation unit 0 and rotation unit 1, one issue
  a cycle, stalling on each element that has not yet arrived. A final visit
  goes straight on to its scaling step. Every visit job has at least eight
  elements, so the next access to an entry comes after its write.
* A back-substitution job runs on rotation unit 0 alone, because its sum is
  held in that unit's accumulator. It is chosen by the element at the head
  of a vector queue (its tone and column), row ``H`` first, and starts only
  when that element is there, the row is final for that tone, its ``X_ii``
  has been sent and the scaling step has written ``U``.
* Visit jobs go before back-substitution jobs.
* ``X_ii`` (linear mode) is read through the result read port and sent once
  the row's back-substitution of the previous tone has finished.

The tile has one output slot a cycle, shared by both units, passed vector
elements, ``X_ii`` and the flags word. Each queue receives whole jobs and
whole vectors, because each kind of element on one link comes from one row,
whose jobs run in order. Elements of different kinds may interleave on a
link. An entry is free after its last read: a final visit's read of the Q
part, the last back-substitution's read of ``U``, the modulo scaling read,
and the diagonal's result read.

The register-file read path runs from a registered address through the
25:1 multiplexer into the operand register of the rotation or boundary unit
in one cycle, with no timing exception.

Register-file entry map
-----------------------

Entries are assigned by a fixed map from the row, the column and the tone
parity ``tone[0]``. The diagonal is R column ``i``.

.. list-table::
   :header-rows: 1

   * - part
     - tiles 0, 1 and 2
     - tile 3
   * - row ``L`` R part, column ``c``
     - ``(8-k)*parity + (c-k)`` (two sets)
     - ``c - 3``
   * - row ``L`` Q part, column ``c``
     - ``2*(8-k) + c`` (shared with row ``H``)
     - ``5 + c``
   * - row ``H`` R part, column ``c``
     - ``2*(8-k) + 8 + (c-7+k)``
     - ``13 + (c - 4)``
   * - row ``H`` Q part, column ``c``
     - ``2*(8-k) + c`` (shared with row ``L``)
     - ``17 + c``

The map holds because the Q part of row ``L`` is final before the first
visit of row ``H`` in tiles 0 to 2, and because a tone's use of every single
set ends before the next tone's first write there. The register file never
holds more than 25 entries. The RTL asserts in every run that no entry is
written by one tone while another tone still needs it.

Results
-------

Each tile returns 25 results and one flags word for every tone through its
result port. The result tag gives the bank, the tone in the batch and the
half-word index in the tone's 13 output words (26 halves).

.. list-table::
   :header-rows: 1

   * - halves
     - content
   * - 0 to 7
     - ``Q^H`` row ``L``, columns 0 to 7
   * - 8 to 15
     - ``Q^H`` row ``H``, columns 0 to 7
   * - 16 to ``23 - k``
     - R side of row ``L``: index ``m = c - L`` for ``c = L..7``
   * - ``24 - k`` to 24
     - R side of row ``H``: index ``m = c - H`` for ``c = H..7``
   * - 25
     - flags of the tone in this tile: bit 0 SAT, bit 1 SINGULAR, others 0

On the R side, index 0 is the diagonal (``X_ii``, or ``rq_i`` in modulo mode,
with a zero Q half), and index ``m > 0`` is ``X_{i,i+m}`` (linear) or
``U_{i,i+m}`` (modulo). The flags word of a tile covers the saturations and
diagonals that the tile computed, so the tone's flags are the OR of its four
flags words. A tile sends the flags word after its other 25 results of that
tone. The order of results is otherwise free.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - feeder
     - ``pce_feeder``
     - fills the feeder banks from the estimate stream and sends each tone's
       rows into tile 0 in column order
   * - output scaler and writer
     - ``pce_scaler``, ``pce_writer``
     - scales the R-side results, writes the four tiles' results into the
       output banks, and drains a complete bank at a strobe
   * - batch sequencer
     - ``pce_seq``
     - updates, batches, the slot grid, status and interrupt
   * - registers
     - ``pce_axil``, ``pce_cdc``, ``pce_regs``
     - AXI4-Lite slave on ``aclk``, a one-transaction bridge, and the register
       bank on ``clk``
   * - pass-through
     - ``pce_pass``
     - the 268-bit symbol bus in exactly two register stages
   * - wrappers
     - ``pce_sram``, ``pce_cgate``, ``pce_sync``
     - SRAM with its output register, clock gate (``sg13g2_slgcp_1``),
       two-flop synchronizer and reset synchronizer

Feeder
~~~~~~

Each feeder bank (``u_fbank0_ram0/1``, ``u_fbank1_ram0/1``) holds one batch of
16 tones. Beat ``n`` (0 to 511) of a batch belongs to tone ``n / 32`` and is
word ``n mod 32`` of it. Tones 0 to 7 are in RAM 0 and tones 8 to 15 in RAM 1,
at address ``32*(tone mod 8) + word``. The estimate stream fills the banks in
turn, starting with bank 0 at each update.

At the start of a tone the feeder sends its eight rows into tile 0, row ``j``
starting ``ROW_CYCLES*j`` cycles after the tone's slot starts. For row ``j``
it reads the row's four words, then sends one element a cycle: the pivot
``Hp[j][0]`` (kind pivot), ``Hp[j][1..7]`` and the identity's Q columns
``0..j`` (``4096`` at column ``j``, zero elsewhere), all with the tag of the
tone and index ``j``. A feeder bank is free again once the last row of its
last tone has been read, at most 247 cycles after that tone's slot starts.

Output banks and drain
~~~~~~~~~~~~~~~~~~~~~~

Output bank ``b`` (``u_obank{b}_ram0..3``) holds one batch. Tile ``k`` writes
RAM ``k``. A result with half index ``h`` of tone ``t`` goes to address
``13*t + h/2``, in bits 31:0 for an even ``h`` and 63:32 for an odd one,
written through the SRAM bit mask. This departs from the plan's all-ones
masks, because a tile returns 32-bit results in any order.

A bank is complete once all 1,664 halves of its batch are written. At
``coef_sym_strobe``, if the oldest complete bank is waiting and no drain is
running, that bank starts to drain. A strobe that finds no complete bank, or
a drain still running, changes nothing and is counted. The drain reads word
``w`` of tone ``t`` from the four RAMs at once and sends two beats,
``{ram1, ram0}`` then ``{ram3, ram2}``, for ``t = 0..15`` and ``w = 0..12``,
416 beats a batch. A bank is free once its last beat has been accepted.

Batch sequencer and slot grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts tones on a grid of ``SLOT_CYCLES`` cycles. A batch
starts at a slot boundary when its feeder bank is full and its output bank
(batch number mod 2) is free, and its 16 tones take 16 consecutive slots. A
slot without a ready batch stays empty. While the ``aclk`` domain is in reset
the sequencer finishes the batch in progress and starts no other.

The mode, the column order, the scaling and the batch count are latched at
the start of an update and hold for all its tones. An update starts only
after the last tone of the previous update has left the chain.

Schedule and throughput
-----------------------

The work of a tone does not depend on its data, so with tones on every slot
of the grid every unit, link cycle, register-file port and entry is used at
fixed offsets from the tone's start. Empty slots move later tones' offsets
within those bounds, which the model checks by sweeping slot patterns. The
reservation table of the schedule document is generated by the schedule
model (``model/schedule.py``) from the tile's
rules and latencies. The model checks that no unit, port, entry or queue is
over-subscribed, for tones on consecutive slots and with empty slots between
them, and prints the steady-state slot ``P``. The RTL asserts the same
limits in every simulation.

The built tiles show the same in the project's survivor analysis (``make
survivors``, runs 21 and 26), which records every boundary choice, drain
choice and rotation-unit issue of the four tiles. Over every tone of the
bench's twelve runs, the control of each mode takes one of five cycle schedules:
one for the first tone after one or more empty slots, one each for the
second and the third, and two that alternate with the tone parity from the
fourth on. The
data, the stream gaps and back-pressure, strobes, framing errors, resets
and register traffic of the runs change none of them, since the tile chain
takes no ready signal.

``SLOT_CYCLES`` and ``ROW_CYCLES`` are set in ``pce_pkg`` for the chosen
``M``. The throughput limit is 400 cycles a tone.

``M = 4`` is the only size that meets it: the schedule model needs 425 cycles
at ``M = 3`` and 594 at ``M = 2``. With ``M = 4`` the four-tile chain test
passes every tone with no assertion at ``SLOT_CYCLES = 389`` (the setting)
and at 380, and overflows tile 3's row queue at 375, with ``ROW_CYCLES = 34``.
The measured tone latency is 539 to 655 cycles. The schedule model in
``model/schedule.py`` still follows the first tile rules (16-entry row
queues, 8-entry vector queues, no shared-Q hold), so the reservation table
is an estimate of the built tile, not its exact table.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 150 MHz (6.666 ns): tiles, feeder, writer, sequencer, register bank,
       pass-through
   * - ``aclk``
     - 75 MHz (13.333 ns), asynchronous to ``clk``: AXI4-Lite slave and the
       bridge's ``aclk`` half
   * - uncertainty
     - setup 3% of the period, hold 50 ps; 5% OCV derates, early and late
   * - modes
     - ``func`` (``scan_en = 0``, ``test_mode = 0``) and ``shift``
       (``test_mode = 1``, ``scan_en`` free, both clocks at 25 MHz)

Register bridge
~~~~~~~~~~~~~~~

``pce_cdc`` carries one register access at a time. The ``aclk`` half holds
the address, write data, strobes and direction in flops without reset and
then toggles ``request``. The ``clk`` half sees the toggle through a
four-flop synchronizer, performs the access in ``pce_regs`` in one cycle,
holds the read data and response, and toggles ``acknowledge``, which the
``aclk`` half sees through a four-flop synchronizer.

Each domain's reset is released through its own two-flop reset
synchronizer (``pce_sync`` with a constant 1 input), and each domain also
receives a two-flop synchronized copy of the other domain's reset state. The
copy acts as a synchronous clear of that half of the bridge. Because the
toggle synchronizers have two more flops than the copies, a reset in one
domain always clears the other half before the toggle's change can reach it,
so neither half can replay or invent a transfer. The held command and data
are read only while a request is pending, so they need no reset.

While the core is in reset (its copy in ``aclk``), the AXI slave keeps
``awready``, ``wready`` and ``arready`` low and ends an accepted transfer with
SLVERR. The interrupt is raised in the ``clk`` domain and reaches ``irq``
through ``pce_sync`` and one ``aclk`` flop.

Every crossing is bounded by ``set_max_delay`` of one ``clk`` period.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Flops are replaced by mux-D scan flops (``sg13g2_sdfrbpq_1``) after
synthesis. Each tile has four chains and the top four more, chain 0 of the top
holding the ``aclk`` flops; no chain holds over 2,000 flops or crosses a
domain. In ``test_mode`` the reset synchronizers are bypassed, so that the
tester controls every flop's reset. Clock gates are ``sg13g2_slgcp_1`` behind
``pce_cgate``, with their test enable from ``scan_en``. Each register-file
entry, each link-queue entry and each pipeline register with an enable is
gated.

Clock trees
~~~~~~~~~~~

Each level has one tree a clock, built after placement with clusters of at
most eight sinks within 60 um. The tile's tree starts at its ``clk`` pin in
the middle of the north edge. At the top, ``clk`` reaches the four tile
clock pins, the SRAMs and the top's own registers, and ``aclk`` only its 95
flops.

Each SRAM's clock pin is taken off the clock net before the tree is built.
Afterwards the leaf net of the SRAM's own read data registers is found, and
the SRAM is clocked from the tree net six levels above that leaf, through a
``sg13g2_buf_8`` placed beside its clock pin. The SRAM then sees the edge
about 0.25 ns before its registers at the fast corner and 0.65 ns before at
the slow one. Its write, address and mask inputs had over 2.8 ns of setup to
spare, and its hold time is 0.29 ns at the fast corner, so the early edge
spares most of the delay cells that hold repair put on those inputs (1,915
of 3,012 hold cells sat there when the SRAM was on the leaf, 257 of 1,680
after). The read paths gain the same time: the worst SRAM read path went
from +0.22 to +0.99 ns of setup. The tile's timing views
carry its insertion delay, which the top's tree builder counts when it
balances, so the top's skew report includes the tiles' own delay.

.. list-table::
   :header-rows: 1

   * - tree
     - latency (ns)
     - skew (ns)
   * - tile ``clk``
     - 1.55 to 1.67
     - 0.121
   * - top ``clk``, tile insertion delay included
     - 0.77 to 2.55
     - 1.778
   * - top ``aclk``
     - 1.07 to 1.10
     - 0.028

These are the tree builder's figures in the closure run (run 17), before the SRAM clocks are joined. Flat timing across both levels shows what the tile views hide
(see the README's table).

Floorplan
---------

The floorplan follows the data flow. Estimates and register accesses enter
at the north edge, the feeder sends rows into tile 0 at the west end of the
tile row, elements move east and back west along the row, and each tile
writes its results into the output RAM below it. The writer drains the
output banks to the south edge, and the symbol bus crosses from west to east
above the tiles.

Outline
~~~~~~~

The specification asks for at most 7 mm2 in a 2:1 rectangle, at 64%
utilization in the tiles and 62% at the top. The sizes at RTL freeze give:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - top cells
     - 449,930
   * - four tiles of 887.52 x 1,273.86 um
     - 4,522,305
   * - twelve SRAMs of 784.48 x 118.78 um
     - 1,118,166
   * - sum
     - 6,090,401
   * - core at 62%
     - 9,823,227

The core at 62% does not fit in 7 mm2, so the outline is the 2:1 rectangle
of the limit, snapped to the site grid: 3,741.12 x 1,870.56 um (6.998 mm2).
The core leaves 10.08 um at each side and two rows (7.56 um) at the south
and north edges, which gives 3,720.96 x 1,852.20 um (490 rows of 3.78 um).
The top then runs at 88.4% (macros included).

Strips and tile row
~~~~~~~~~~~~~~~~~~~

From south to north the core holds the two output banks, the tile row and
the feeder:

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
     - contents
   * - lower output strip
     - 118.78
     - bank 1 (``u_obank1_ram0..3``), mirrored so that its pins face north
   * - writer channel
     - 80.00
     - writer, scaler, read data registers of both strips
   * - upper output strip
     - 118.78
     - bank 0 (``u_obank0_ram0..3``), pins facing south
   * - gap to the tile row
     - 30.00
     - one channel
   * - tile row
     - 1,273.86
     - ``u_tile0`` to ``u_tile3``, west to east
   * - north band
     - 112.00 (at least 110)
     - feeder logic, sequencer, register bank, bridge, AXI4-Lite slave,
       both pass-through stages and 60 symbol bus bits
   * - feeder strip
     - 118.78
     - ``u_fbank0_ram0/1``, ``u_fbank1_ram0/1``, flush with the north edge of
       the core, pins facing south

Both output strips face the writer channel, so one channel serves the
writer's ports of all eight output RAMs. Each RAM's 64 read data registers
stand in four rows along its data-out edge, outside its 5 um halo, so the
two strips take 2 x (5 + 4 x 3.78) = 40.2 um of the channel and leave about
40 um for the writer and its wires. The upper strip has no pins on its north
edge, so a single 30 um channel separates it from the tiles. The north band
keeps at least 110 um for its logic and the 536 pass-through registers.

The tile's height is what remains:
1,852.20 - 3 x 118.78 - 80 - 30 - 110 = 1,275.86 um. With two rows of margin
at each edge that is 333 rows, a core of 1,258.74 um and a die of
1,273.86 um.

Across, four tiles, three channels and two corridors fill the core. The
corridors at the ends carry the feeder's link down into tile 0 and tile 3's
loop from ``fwd_out`` back to ``ret_in``, and are given 40 um, the most that
the specification allows for a channel. The channels between tiles carry
only straight link wires, because the facing link edges of neighbouring
tiles hold the same pins in the same order, and are 30 um wide. A tile is
then at most
(3,720.96 - 3 x 30 - 2 x 40) / 4 = 887.74 um wide, and at least 784.48 um,
the width of the output RAM below it. At 64% the synthesized
tile (731,800 um2) would need a core of 1,143,438 um2, that is 908 um of
core width at this height, so the tile is held at 1,817 sites (872.16 um of
core, 887.52 um of die) and runs denser: 82.2% of the core after scan,
clock tree and repair (sign-off of run 08). The tile row has 0.9 um left
across, so any growth of the tile's cells raises its utilization instead of
its width.

Each output RAM column is centred under its tile. The feeder RAMs are
spaced evenly from the west end of the core to its east end, which leaves
three gaps of (3,720.96 - 4 x 784.48) / 3 = 194.35 um in the strip for the
north pins, the feeder's and slave's logic and the pass-through stages.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - layer and pitch
   * - top
     - north, west gap of the feeder strip
     - ``est_*``
     - Metal4, spread evenly
   * - top
     - north, middle gap
     - ``scan_in``, ``scan_en``, ``test_mode``, ``clk``, ``rst_n``, ``aclk``,
       ``aresetn``, ``scan_out``
     - Metal4, spread evenly
   * - top
     - north, east gap
     - ``s_axi_*``, ``irq``
     - Metal4, spread evenly
   * - top
     - south, between output columns 1 and 2
     - ``coef_*``
     - Metal4, spread evenly
   * - top
     - west and east
     - ``sym_in``, ``sym_out``, bit n of both on one lane
     - Metal5 (208 bits) over the feeder strip; Metal3 and Metal5 in turn
       (60 bits) in the north band
   * - tile
     - west
     - ``fwd_in_*``, ``ret_out_*``
     - Metal3, 1.68 um
   * - tile
     - east
     - ``fwd_out_*``, ``ret_in_*``, in the west edge's order
     - Metal3, 1.68 um
   * - tile
     - south
     - ``res_*``
     - Metal4, 1.68 um
   * - tile
     - north
     - scan, test, configuration, ``clk`` in the middle, ``rst_n``,
       ``sts_busy``
     - Metal4, 3.36 um

The symbol bus runs the die's width above the tile row, where the feeder
RAMs block Metal1 to Metal4. The grid leaves 252 free Metal5 tracks over the
strip, too few for 268 bits, so 208 bits are spread evenly over them and the
other 60 take the 60 tracks of the north band just below the strip's halo.
Packed lanes would fill every track of their gcells, which the router's
derated capacity does not allow, and it would then move bits off their
lanes. Stage one of the pass-through sits in the middle gap of the feeder
strip and stage two in the east gap, each bit on the row of its lane, and
the nets between the stages take no repeater.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch (um)
     - use
   * - tile
     - Metal1
     - 0.44
     - each row
     - rails
   * - tile
     - Metal4
     - 1.8
     - 50.4
     - upright straps
   * - tile
     - Metal5
     - 2.2
     - 37.8
     - straps, which are the tile's supply pins
   * - top
     - Metal1
     - 0.44
     - each row
     - rails
   * - top
     - Metal5
     - 2.2
     - one VDD and one VSS strap for each SRAM supply zone
     - joins the SRAMs' Metal4 supply pins to TopMetal1
   * - top
     - TopMetal1, TopMetal2
     - 2.2
     - 75.6
     - core grid; the top's supply pins
   * - top
     - TopMetal1
     - 2.2
     - one strap of a net at each far row end
     - row-end straps, tied only to the rows of their span

The top's TopMetal1 straps cross every tile's Metal5 straps and are tied to
them with vias. The SRAMs take their supply through the Metal5 straps, two
a supply zone, so that the rest of Metal5 over the feeder strip is free for
the symbol bus.

The macros cut the rows into spans, and a span may end far from the nearest
regular strap of a net. Its rails then carry the current of every cell on
them from one side only. Where a span's end lies more than 20 um from a
strap of either net, a strap of that net is added 4 um inside the end, and
a span with no strap of a net gets one in its middle. The top has 17 such
VSS and 15 VDD straps, in the feeder strip's gaps, the tile channels, the
output RAM columns and at the core's east and west ends. Each runs the full
height, but its via stacks are removed after the grid is built in every row
that did not ask for it, so that the north band and the writer channel keep
their routing tracks. Untrimmed, the straps raised the global router's
overflow from 539 to 818 tracks. Trimmed, it was 630.

IR drop
~~~~~~~

The specification allows 3% a rail (36 mV at 1.2 V), and the drops of the
two levels add at a tile cell. The tile takes 2.0% (24 mV) and the top 1.0%
(12 mV). The tile's share is the larger because its current flows through
thin layers only (Metal1 to Metal5), while the top reaches every tile pin on
the thick TopMetal1 and TopMetal2 straps, and because most of the power is
drawn in the tiles.

``make ir-em`` runs the static drop and the grid currents of both levels at
the typical corner. It takes the activity of every net from the testbench's
sustained workload run (``+test=workload``, 26,394 cycles), simulated on the
final netlists of both levels, which is also where sign-off's power check
takes its activity. The tile takes the nets of ``u_tile0``, as sign-off's
tile bench does. At the top each tile draws the power of the tile's run,
and each SRAM that of its typical view, through the pins of its abstract,
so the top's figures are estimates. ``make ir-em IR_EM_ACTIVITY=0.2`` gives
every net 0.2 transitions a cycle instead, the figure assumed before the
workload was read.

In the workload the data nets switch 0.064 times a cycle on average in the
tile and 0.074 at the top, but the symbol bus, which carries random data,
switches 0.50 times a cycle. The workload figures below come from the
closure run (run 17), those at 0.2 from an earlier build of the same flow,
before the row-end straps.

.. list-table::
   :header-rows: 1

   * - figure
     - workload
     - 0.2 a cycle
     - limit
   * - power of one tile
     - 26.5 mW
     - 91.8 mW
     -
   * - power of the top's cells and SRAMs
     - 37.7 mW
     - 121.1 mW
     -
   * - power in all
     - 143.5 mW
     - 488.4 mW
     -
   * - tile drop, VDD and VSS
     - 0.147%, 0.167%
     - 0.258%, 0.246%
     - 2.0%
   * - top drop anywhere, VDD and VSS
     - 0.459%, 0.403%
     - 0.735%, 0.646%
     - 1.0%
   * - sum at a tile cell, VDD and VSS
     - 0.154%, 0.176%
     - 0.304%, 0.275%
     - 3%
   * - worst electromigration ratio, tile and top
     - 0.12, 0.37
     - 0.20, 0.43
     - 1

Sign-off's power check gave 32.85 mW for the tile and 176.92 mW for the top
with its tiles in the closure run.

At the workload's activity the top first missed its share on VSS, 17.34 mV
(1.445%) in the release run (run 14), in cells at the east end of the feeder strip's
middle gap. Pass-through stage one and its ``sg13g2_buf_4`` drivers sit
there within twelve rows of the core's north edge, and their rails reached
the nearest VSS strap 64 um to the west, on one side only. The row-end
straps above brought that drop to 6.54 mV (0.545%) in run 15, and the
closure run, whose SRAM clocks also moved, reads 4.83 mV (0.403%). The
worst drops of both rails now lie in the north band below the east gap,
in an output port buffer (VSS) and in clock leaf buffers (VDD).
The 0.2 figure had hidden the miss, because it gave the bus less than half
of its switching. The drop at any tile cell stays far inside the 3% a rail.

Scan chains
-----------

Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after global placement. Each clock's flops are split
into vertical bands by x, one band a chain, and each band is walked upward
eight rows at a time, in alternate directions, so that each hop is short. A chain never
ends on the first stage of a synchronizer, which is moved to its front. No
chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
   * - tile
     - 0 to 3
     - ``clk``
     - 1,842 each
   * - top
     - 0
     - ``aclk``
     - 95
   * - top
     - 1 to 3
     - ``clk``
     - 1,383 each

These are the lengths that the stitching reported in the closure run (run 17). The tile chains are not joined to the top's. Each tile's
four chains have ports of their own at the top, so the top has 20 chains,
none over the specification's 2,000 flops. Shift runs at 25 MHz.

Layout flow
-----------

The flow is OpenROAD-flow-scripts with the project's hooks in
``flow/scripts`` and the settings of each level in ``flow/LEVEL/config.mk``.
The tile is built first, and the top reads the tile's LEF and one Liberty
view a corner, written from the routed tile.

The long wires of the north band decide the top's timing. Repair buffers
there are legalized away from their nets, and sign-off's slow corner, which
takes 1.12 times the extracted capacitance, read a read data path along the
feeder strip 0.6 to 0.7 ns later than the flow's estimate. The flow
therefore times each corner with sign-off's spread of wire capacitance,
repairs setup to a margin before routing, and keeps 15% of every slew and
load limit in hand. After detailed routing, ``make eco-top`` repairs the
routed top on extracted wires, sizes the small buffers of nets over 800 um
up to ``sg13g2_buf_4``, and routes the changed nets again. The symbol bus
port buffers are kept from repair, because it folded one into the logic
behind it, and the stage two drivers of ``sym_out`` are ``sg13g2_buf_4``,
since they drive the millimetre to the east edge.

The symbol bus nets take no repeater, so antenna repair leaves them alone,
and an ``sg13g2_antennanp`` sits beside each bus sink inside its stage's
region. A diode also sits beside each of the 384 tile input pins at the
top, because the tile's abstract did not carry antenna figures when the
top's flow was set up.

The kit's antenna deck takes a net as protected as soon as a diode or a
driver joins it on any layer, and the router's own check sees a tile pin
only through the tile's abstract. A net that crosses a tile edge can meet
its driver only on a higher metal, so neither check bounds the ratio of its
lower layers. ``make antenna-strict``, part of ``make signoff``, runs a copy
of the kit's deck, derived from it at run time, in which each layer's ratio
counts as protected only where a diode joins the net at that layer or
below, on each top's merged GDS with the tiles and SRAMs read flat. Any
marker fails it. ``make antenna-strict-cases`` shows it failing on two
planted layouts, one of which the kit's deck passes.

``make flow-ci`` builds both levels from synthesis in ``build/ci``, the tile
through fill and its views, and the top through detailed routing and its
post-route repair, and then reports and checks each level's last database
and proves its netlist equal to the RTL. It fails on a stage that stops, an
unconstrained endpoint, a constraint that matches nothing, an illegal
placement, an unconnected supply, a wiring fault or unrouted net, a router
violation, negative setup or hold slack, or an equivalence check that does
not pass, unless ``signoff/pending`` lists the miss under ``LEVEL.KEY`` (for
example ``pce_top.drc``). The equivalence check holds ``scan_en`` low and
leaves the scan outputs out. At the top, with two clocks, it does not check
glitches or crossings.

``make ci-eco1``, the next step of CI, runs ECO 1's stage (``make eco1``)
on the CI flow's top, with the patched RTL copied into ``build/ci/eco1``,
and reports, checks and proves the ECO's database in the same way under
the key ``pce_top_eco1``; its equivalence is with the patched RTL. CI runs
the layout steps and the function steps side by side, and the mutant check
after both, alone, since its proofs stop at a wall-clock limit.
