Sedona-CHEST specification
==========================

Sedona-CHEST is the joint serving-and-interferer DMRS channel estimator of the NR
handset modem. It is hardened on ASAP7 as one flat block, ``chest``, clocked at
1.0625 GHz (941 ps). For each window of two PRBs of one CDM group it builds the
12 x 12 pilot covariance of up to four ports, factors it as L D L^H, solves it for
four receive antennas and sends the joint channel estimates of every RE and
antenna to the equalizer. The modem places two copies, one per carrier, from one
netlist.

Ports, registers and beats are specified in the interface description
(Sedona-CHEST interface). This document fixes the arithmetic, the pipeline, the
memories, the clocks and resets, and the floorplan.

Rates
-----

=========================  ===================  ==========================================
Figure                     Value                Derivation
=========================  ===================  ==========================================
core clock                 1.0625 GHz, 941 ps   SDC period 941 ps
cycles per slot            531,250              0.5 ms at 30 kHz
windows per slot           548                  137 windows of two PRBs, four DMRS symbols
window interval            969 cycles or less   531,250 / 548
accepted interval          940 cycles or less   3% margin, used to choose ``LANES``
window latency             1,900 cycles         last pilot beat in to last estimate out
input beats per window     12 pilot, 12 symbol  one pilot RE for four antennas a beat
output beats per window    96                   24 REs times four antennas
=========================  ===================  ==========================================

A carrier of 273 PRBs has 136 full windows and one PRB left over per DMRS symbol.
The extractor sends the last window of a symbol as PRBs 271 and 272, so every
window has 12 pilot REs, and the equalizer uses only PRB 272 from that window.

Pipeline
--------

A window passes three stages, and each stage holds one window.

=====  ===========================================  =====================================
Stage  Units                                        Work
=====  ===========================================  =====================================
1      ``chest_ingest``, ``chest_cov``              symbols, configuration record,
                                                    profile lags, covariance R into the
                                                    WMRF, pilot REs into the y buffer
2      ``chest_seq``, ``chest_wmrf``,               LDL^H with forward substitution,
       ``chest_lane`` x LANES, ``chest_recip``      scaling, back substitution, joint
                                                    estimates at the 12 pilot REs
3      ``chest_interp``, ``chest_out``              serving ports interpolated to the
                                                    12 REs without a pilot, 96 beats out
=====  ===========================================  =====================================

Stage 2 sets the interval. The covariance builder writes R of the next window into
the working-matrix register file (WMRF) once back substitution of the current
window is done, while the lanes compute the current window's estimates. The
symbol stream is independent of the pilot stream and may run ahead of it.

Window index and pairing
~~~~~~~~~~~~~~~~~~~~~~~~

Every beat of the pilot and symbol streams carries the window index
(``pilot_window``, ``sym_window``, 8 bits, modulo 256), and every estimate beat
carries the index of its window (``est_window``). ``chest_ingest`` pairs a symbol
window with the pilot window of the same index. When the first beat of the next
pilot window is offered and the index of the symbol window held in stage 1
differs, the older of the two is discarded. The pilot window is older when
``(sym_index - pilot_index) mod 256`` lies in 1 to 127, and the symbol window
is older otherwise. A discarded pilot window is accepted and dropped. A discarded
symbol window releases stage 1, and the next symbol window is taken. A pilot
window offered while no symbol window is held is taken under the admission rule
and paired by the same rule at the first beat of the next symbol window. Each
discard sets the sticky ``WINDOW_DROP`` status bit. The equalizer learns from
``est_window`` which windows are missing.

Without the index, a core reset that falls between the acceptance of a window's
symbols and of its pilots would pair every later pilot window with the next
window's symbols, and no framing error would show it.

Admission
~~~~~~~~~

``pilot_ready`` rises for the next window only when the y buffer is empty and the
lanes will need its y within 52 cycles (12 beats and 40 cycles of margin), that
is when stage 2 is idle or its estimate phase has 40 cycles or fewer left. Symbols
and R go ahead as soon as there is room. The latency is then about
52 + stage 2 + 240 + 20 cycles.

Framing
~~~~~~~

Each stream carries a ``last`` flag on the final beat of a window: the 12th pilot
beat, the 12th symbol beat and the 96th estimate beat. A ``last`` on any other
input beat, a 12th input beat without it, or a change of the window index within
a window drops that window, sets the sticky framing error of its stream and
resynchronizes the stream after the next ``last``. After a core reset the first
beat of each stream is taken as the first of a window.

Configuration record
~~~~~~~~~~~~~~~~~~~~

When a window's first symbol beat is accepted, the core copy of the configuration
(noise variance, slot enables and ports, CDM group, profile selects, weight
selects) is copied into the window's configuration record. The record travels with
the window through all three stages, and no stage reads the live configuration.

The configuration reaches the core only as one committed block (see Clocks and
resets). A change therefore applies from the first window whose first symbol is
accepted after the block has reached the core. Every record in flight when a new
block arrives is marked stale. ``STATUS.CFG_BUSY`` is set from the commit until
the block has reached the core and no stale record is left in any stage, and
software must see it clear before it rewrites a profile or weight set that it has
just deselected.

Arithmetic
----------

Every value is two's complement fixed point. A complex value has an I part and a
Q part of the same format, and each part is rounded and saturated on its own.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0`` and ``x`` for
``s = 0``, which is rounding half up. ``satN(x)`` clamps ``x`` to
``[-2^(N-1), 2^(N-1) - 1]``. Every narrowing below is written with both. Sums
written with Σ are exact, so their order of evaluation is free. Every other step
is applied in the order written.

Formats
~~~~~~~

==========  ======  ===============  ===================================================
Quantity    Bits    Fraction bits    Notes
==========  ======  ===============  ===================================================
y input     16      0                ``pilot_data``, per antenna, input LSB units
r lag       16      14               profile RAM, lag k of slot s, 1.0 = 16384
V           16      14               noise variance, unsigned
G weight    16      14               weight RAM
A           24      18               WMRF matrix: R and its updates
L           24      16               factor entries below the diagonal
X           17      16               reciprocal mantissa, unsigned, 2^15 to 2^16
p           5       integer          reciprocal exponent, 0 to 22
Q           46      34               squared magnitude, unsigned
Y, Z, W     30      4                y, forward result, solution, input LSB units
E           32      8                estimate at a pilot RE, estimate RAM
O           16      0                ``est_data``, per slot, input LSB units
==========  ======  ===============  ===================================================

Pilot symbols
~~~~~~~~~~~~~

The two bits of a port in ``sym_data`` are ``b0`` (low) and ``b1`` (high). The
symbol is ``x = (a + jb) / sqrt(2)`` with ``a = 1 - 2 b0`` and ``b = 1 - 2 b1``.
Slot ``s`` takes the port ``port(s)`` of its configuration. Write ``a(s,i)`` and
``b(s,i)`` for slot ``s`` at pilot RE ``i``.

For pilot REs ``i`` and ``j`` the product ``x(s,i) conj(x(s,j))`` is one of
1, -1, j and -j, with

* ``c = (a(s,i) a(s,j) + b(s,i) b(s,j)) / 2``
* ``d = (b(s,i) a(s,j) - a(s,i) b(s,j)) / 2``

and the rotation of a complex value ``r`` by it is
``rot(r) = (c rI - d rQ) + j(c rQ + d rI)``, which is exact.

Covariance
~~~~~~~~~~

The lag of slot ``s`` is ``r(s,k)`` for k = 0 to 11, read from the profile that
the record selects. For ``i > j`` (lower triangle, row ``i``, column ``j``)::

    A(i,j) = sat24( 16 * Σ_{s enabled} rot_{s,i,j}( r(s, i-j) ) )
    A(i,i) = sat24( 16 * ( Σ_{s enabled} rI(s,0) + V ) ),   Q part 0

The WMRF holds only the lower triangle and the diagonal, 78 entries.

Reciprocal
~~~~~~~~~~

A pivot ``d`` is the I part of the diagonal entry. A pivot of zero or less is
replaced by 1 (the smallest positive value), and the sticky ``PIVOT_CLAMP`` status
bit is set. The reciprocal of ``d`` is the pair ``(X, p)``:

1. ``p`` is the position of the leading one of ``d`` (0 to 22).
2. ``n = d * 2^(22 - p)``, so that ``2^22 <= n < 2^23``.
3. ``T = table[ floor(n / 2^15) mod 128 ]``, with
   ``table[i] = floor( 2^24 / (257 + 2i) + 1/2 )`` for i = 0 to 127.
4. ``M = min( rnd(n, 6), 2^17 - 1 )``.
5. One Newton-Raphson step: ``e = rnd(M * T, 16)``, ``f = 2^17 - e``,
   ``X = min( rnd(T * f, 16), 2^16 )``.

The real value of ``1/d`` is ``X * 2^(2 - p)`` in units of A, so a value ``v`` is
scaled by ``1/d`` as ``rnd(v * X * 4, p)`` when ``v`` and the result share a
format, and ``rnd(v * X, p)`` when ``v`` is in A and the result is in L. This
scaling by a positive real through one reciprocal, with no division, follows
*Efficient Symbol Detection Algorithm for Space-Frequency OFDM Transmit Diversity
Scheme*, section V.

Factorization and forward substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``k`` = 0 to 11, with ``(X_k, p_k)`` the reciprocal of pivot ``k``, and for
every row ``i > k``::

    L(i,k)   = sat24( rnd( A(i,k) * X_k, p_k ) )                      each part
    Q(i,k)   = rnd( AI(i,k)^2 + AQ(i,k)^2, 2 )
    A(i,i)   = sat24( AI(i,i) - rnd( Q(i,k) * X_k, p_k + 14 ) ),  Q part 0
    A(i,j)   = sat24( A(i,j) - rnd( L(i,k) * conj(A(j,k)), 16 ) )      for k < j < i
    Y(i,a)   = sat30( Y(i,a) - rnd( L(i,k) * Y(k,a), 16 ) )            for a = 0 to 3

``A(j,k)`` is column ``k`` before step ``k``, which step ``k`` does not change.
The complex products are exact before rounding:
``L conj(A) = (LI AI + LQ AQ) + j(LQ AI - LI AQ)``. The diagonal is updated from
the squared magnitude, not from ``L(i,k)``, so that the next pivot depends on
``L`` only through the reciprocal. That keeps the pivot recurrence short. ``Q``
keeps 34 fraction bits because its rounding error is multiplied by ``1/d``, which
is large for the small pivots of a window at high SNR.

The pilot REs are loaded as ``Y(i,a) = 16 * y(i,a)``.

Scaling and back substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Z(k,a) = sat30( rnd( 4 * Y(k,a) * X_k, p_k ) )                           each part
    W(k,a) = sat30( Z(k,a) - rnd( Σ_{i>k} conj(L(i,k)) * W(i,a), 16 ) )      k = 11 down to 0

with ``conj(L) W = (LI WI + LQ WQ) + j(LI WQ - LQ WI)``.

Joint estimates at the pilots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an enabled slot ``s``, pilot RE ``i`` and antenna ``a``::

    u(s,j,a) = (a(s,j) - j b(s,j)) * W(j,a)                 exact, 32 bits
    g(s,i,j) = r(s, i-j) for i >= j, conj( r(s, j-i) ) for i < j
    S        = Σ_{j=0..11} g(s,i,j) * u(s,j,a)              exact
    E(s,i,a) = sat32( rnd( S * 46341, 26 ) )                each part

46341 is ``1/sqrt(2)`` rounded to 16 fraction bits. A disabled slot has
``E = 0``.

Interpolation and output
~~~~~~~~~~~~~~~~~~~~~~~~

The window's REs are numbered 0 to 23 in subcarrier order. With CDM group ``g``
(0 or 1), RE ``m`` carries a pilot when ``m mod 2 = g``, and its pilot index is
``floor(m/2)``. Otherwise ``n = floor(m/2)`` is its index among the REs without a
pilot, and its taps are the pilot REs ``b(n)`` to ``b(n)+3`` with
``b(n) = min( max(n - 1 - g, 0), 8 )``.

=================================  ==============================================
Beat                               Output of slot ``s`` (``O``, each part)
=================================  ==============================================
pilot RE, enabled slot             ``sat16( rnd( E(s,i,a), 8 ) )``
RE without a pilot, serving slot   ``sat16( rnd( Σ_{t=0..3} G(s,n,t) * E(s, b(n)+t, a), 22 ) )``
RE without a pilot, slot 2 or 3    0
disabled slot                      0
=================================  ==============================================

``G(s,n,t)`` is tap ``t`` of RE ``n`` in the weight set that the record selects
for serving slot ``s``.

Memories
--------

Every SRAM sits behind a wrapper (``chest_ram_256x64``, ``chest_ram_64x256``). A
read returns its word on the clock edge after the address, and every write is a
whole word.

============  ===============  ==========  =================================  ==============  ==================
Instance      Macro            Words       Contents                           Written by      Read by
============  ===============  ==========  =================================  ==============  ==================
u_prof_ram0   fakeram_256x64   256 x 64    profiles of slots 0 and 1          AHB             ``chest_cov``
u_prof_ram1   fakeram_256x64   256 x 64    profiles of slots 2 and 3          AHB             ``chest_cov``
u_wgt_ram0    fakeram_256x64   256 x 64    weight sets of serving slot 0      AHB             ``chest_interp``
u_wgt_ram1    fakeram_256x64   256 x 64    weight sets of serving slot 1      AHB             ``chest_interp``
u_est_ram0    fakeram7_64x256  64 x 256    estimates, even windows            ``chest_seq``   ``chest_interp``
u_est_ram1    fakeram7_64x256  64 x 256    estimates, odd windows             ``chest_seq``   ``chest_interp``
============  ===============  ==========  =================================  ==============  ==================

Word layouts
~~~~~~~~~~~~

A 32-bit complex field holds I in its upper 16 bits and Q in its lower 16 bits.

* Profile ``q`` (0 to 31) occupies words ``8q`` to ``8q+5``. Word ``8q+h`` holds
  lag ``2h`` in bits 31:0 and lag ``2h+1`` in bits 63:32. Words ``8q+6`` and
  ``8q+7`` are not read.
* Weight set ``w`` (0 to 7) occupies words ``32w`` to ``32w+23``. Word
  ``32w+2n+h`` holds tap ``2h`` of RE ``n`` in bits 31:0 and tap ``2h+1`` in
  bits 63:32.
* Estimate word ``4i+a`` holds pilot RE ``i`` and antenna ``a``. Slot ``s``
  occupies bits ``64s+63`` to ``64s``, with I (32 bits) above Q (32 bits).
  Words 48 to 63 are not used.

The solver writes one estimate bank while stage 3 reads the other. Stage 3
releases a bank only after the last beat of its window has been accepted, so
output backpressure stalls the solver and then the ingest, and nothing is lost.

The AHB reaches the profile and weight RAMs through the core domain. The datapath
has priority, and an AHB access waits for a cycle in which its RAM is idle.

Clocks, resets and modes
------------------------

============  ============  ======  ==========================  =============================================
Clock         Port          Period  Uncertainty (setup, hold)   Domain
============  ============  ======  ==========================  =============================================
core_clk      core_clk      941 ps  28 ps, 8 ps                 datapath, SRAMs, core side of the crossings
fabric_clk    fabric_clk    2.5 ns  75 ps, 75 ps                AHB slave and the configuration registers
============  ============  ======  ==========================  =============================================

The two clocks are asynchronous in the functional mode. Each has an active-low
reset (``core_rst_n``, ``fabric_rst_n``) that is asserted asynchronously from
outside and released through a ``chest_rst_sync`` of its own clock. Registers use
a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
enable of every clock gate in front of registers with a reset is forced on while
its domain's synchronized reset is asserted, so the reset reaches registers whose
clock is stopped. Gates in front of held data registers, which have no reset, are
not forced, so that a reset does not reload them. The internal core
reset lasts at least 16 core cycles, whatever the length of the external pulse,
so that the fabric side always sees it.

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

The output of the core reset synchronizer goes to registers only. Every core unit
registers it once, and that copy resets the unit's registers, forces its clock
gates on and blocks its handshakes. The copies are:

=========================  ==================  ==============================================
Register                   Module              Serves
=========================  ==================  ==============================================
``reset_q``                ``chest_ingest``    framing, pairing, records, y buffer, ports
``reset_q``                ``chest_cov``       profile reads, lag copy, covariance pipeline
``seq_reset_q``            ``chest``           ``chest_seq`` and everything inside it
``reset_q``                ``chest_interp``    stage 3 reads, products and beats
``reset_q``                ``chest_out``       skid buffer and the estimate port
``core_reset_q``           ``chest_cdc``       core side of both handshakes, status levels
``reset_q``                ``chest_ram_arb``   one in each of the four arbiters
=========================  ==================  ==============================================

Each copy sits in its own module, so synthesis keeps them apart, and a copy with
more than 48 loads is replicated from placed timing like any other register. The
copy of ``chest_seq`` is made in the top and feeds nothing else, so that stage 2
sees the same delay without a register of its own. Because every core register
enters and leaves reset on the same edge, the order of events at the release is
the same as with one reset net.

``pilot_ready``, ``sym_ready`` and ``est_valid`` are cleared by the synchronizer
output as well as by their unit's copy. They fall one cycle before the logic
behind them enters reset and can rise only after it has left it, so no port
transfers a beat while that logic is in reset. The edges below are counted from
the first rising edge of ``core_clk`` that samples ``core_rst_n`` low, or high for
the release.

==============================================  ================  ================
Point                                           asserted at edge  released at edge
==============================================  ================  ================
``chest_rst_sync`` output                       3                 18
``pilot_ready``, ``sym_ready``, ``est_valid``   4 (forced low)    held by the copy
unit copies, so every core register and gate    4                 19
==============================================  ================  ================

The copies add one cycle to the reset latency, and nothing to the 16 cycles of
the stretch. In scan mode the synchronizer is bypassed and the copies are ordinary
scan flops, so the tester sets each unit's reset through the chains.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Software writes the staged configuration registers and then ``COMMIT``. The
commit copies the staged registers into the committed set and sets a dirty flag.
The core reports through a status synchronizer whether it holds a configuration,
and the fabric sends the committed set again whenever it sees a core out of reset
without one, so the last committed block follows every core reset. While a block is
due, the handshake is idle and the fabric sees the core out of reset, the fabric
loads the committed set into held registers, clears the flag and raises its
request. The core copies the held
registers on the rising edge of its synchronized request, marks every record in
flight stale, and raises its acknowledge. The handshake has four phases.

* Held data registers have no reset, and the receiver copies them only on the
  rising edge of its synchronized request.
* The fabric holds its requests low while it sees the core in reset. A request
  that is high when the core enters reset is dropped, and the dirty flag is set
  again, so that the block is sent once the core is out of reset.
* After its own reset each side waits until it sees the other side's signal low
  before it acts, and every acknowledge synchronizer resets to the busy value.

SRAM accesses from the AHB use a second handshake of the same kind, and the core's
status bits cross through ``chest_sync`` instances as levels. Every synchronizer
is a ``chest_sync`` instance. Crossing paths are bounded by
``set_max_delay -ignore_clock_latency`` of one core period.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other running.

* **Core reset.** Every window in flight is dropped, including one whose estimate
  beats are being sent. ``pilot_ready``, ``sym_ready`` and ``est_valid`` are low
  during the reset and stay low after it until the committed configuration has
  reached the core again. The sticky status bits are cleared. SRAM contents are
  kept. An SRAM access ends with ERROR when the fabric sees the core in reset
  before it sees the access done, and with OKAY otherwise. A half 1 write that the
  core performed stays written either way. The configuration registers are not
  affected.
* **Fabric reset.** The staged and committed configuration registers return to
  their reset values and the AHB slave returns to idle. The core keeps running on
  the last block that it received, and no block is sent until the next
  ``COMMIT``. An SRAM write that the core has taken completes once with the data
  that was written, and an SRAM access that the core has not taken is dropped.

Modes
~~~~~

=======  ===========================  =============================  ===================================
Mode     SDC                          Clocks                         Held
=======  ===========================  =============================  ===================================
func     constraints/chest_func.sdc   both as above                  ``scan_en`` = 0, ``scan_mode`` = 0
shift    constraints/chest_shift.sdc  both at 5 ns from the tester   ``scan_en`` = 1, ``scan_mode`` = 1
=======  ===========================  =============================  ===================================

Scan is full, with 16 chains balanced within 5% of their length. Flops are
stitched by clock group (the clock gate in front of a flop, or the free tree of
its clock) and then by location, which keeps the scan links between two
branches of a tree to a few hundred. ``scan_mode``
forces every clock gate open through its test enable, bypasses the reset
synchronizers and holds the SRAM enables low. A chain that crosses from one clock
to the other passes a lockup latch.

Stage 2 schedule
----------------

Stage 2 (``chest_seq`` with ``chest_wmrf``, ``LANES`` instances of ``chest_lane``
and ``chest_recip``) solves one window at a time. It factors the matrix, runs the
forward substitution, scales, runs the back substitution for the four antennas and
forms the joint estimates, all with the arithmetic of the specification. Every
lane is a pipelined complex multiplier with a subtractor and an accumulator, and
all lanes execute the same operation in the same cycle, each on its own row.

Row banking
~~~~~~~~~~~

The 12 rows are spread over the lanes in slots of ``LANES`` rows. With
``SLOTS = ceil(12 / LANES)`` and ``PAD = SLOTS * LANES - 12``, row ``i`` belongs to
lane ``(i + PAD) mod LANES`` in slot ``(i + PAD) / LANES``. The padding puts the
empty positions in slot 0, so the rows that stay active longest (the high rows)
fill whole slots.

========  =======  ===  ======================================
LANES     SLOTS    PAD  slots (rows)
========  =======  ===  ======================================
4         3        0    0 to 3, 4 to 7, 8 to 11
5         3        3    0 to 1, 2 to 6, 7 to 11
========  =======  ===  ======================================

An operation names a slot, and every lane whose row in that slot exists and lies
above the operation's row threshold takes part. A lane reads only its own rows,
the broadcast operand of the operation and, in the estimate phase, its own lag
rotated by its pilot symbol.

Working-matrix register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =========================  ==========================================
Part              Size                       Written by
================  =========================  ==========================================
A, then L         66 entries, 2 x 24 bits    ``r_we`` (below the diagonal), lanes
diagonal          12 entries, 25 bits        ``r_we`` (diagonal), pivot walk
Y, then Z, W      48 entries, 2 x 30 bits    ``s2_take`` (Y = 16 y), lanes, reduction
reciprocals       12 entries, X and p        reciprocal pipeline
column buffers    38 entries, 2 x 24 bits    first update of each column, ``r_we``
================  =========================  ==========================================

L overwrites A in place. The updates of step ``k`` need column ``k`` as it was
before the step, so the first update of every column also writes the column into
a column buffer (column ``c`` in buffer ``c mod 4``), and the broadcast of every
update reads the buffer. Four buffers are needed because the bulk updates of a
step may run up to two steps behind the pivots (see the streams below). The
buffer of column ``c`` is next written by the first update of column ``c + 4``,
which by the stream order cannot start before every update of step ``c`` has
been issued. Buffer ``b`` holds rows ``b + 1`` to 11 only, because the columns
that it holds have no entries in rows 0 to ``b``.

The lane reads are selected by one-hot registers that the sequencer decodes from
each candidate operation before it chooses one: one bit for each slot and column
of A, and one for each slot and antenna of Y, Z and W. The read multiplexers are
therefore AND-OR trees with no decoder in front of them.

The broadcast read of Y, Z and W (``g_data``) is selected in the same way, by 48
one-hot register bits, one for each row and antenna. The sequencer loads them
with the entry that the streams will name in the next cycle, which it forms from
the stream counters both for a taken and for a refused candidate. An assertion
(``broadcast_select``) fails if the select differs from the entry named by the
counters while the factorization, back substitution or estimate phase runs.

The column buffer reads of the pivot, bulk and walk streams and the reciprocal
read of the pivot stream are one-hot too: 44 bits for each buffer read (buffer
and row) and 12 for the reciprocal. They are decoded every cycle from the
counters as they will stand after the cycle, rather than held, so a select bit
drives its 48 or 22 multiplexer inputs and nothing else, and the counters drive
only the decisions. Assertions (``pivot_selects``, ``bulk_select`` and
``walk_select``) fail if a select differs from the counters while a window is
processed. Each buffer read has inputs only for the rows that its stream can
name: the walk of column ``c`` reads rows ``c + 1`` to 11, the pivot stream rows
``c + 1`` and ``c + 2`` up to row 10, and the bulk stream rows ``c + 3`` to 10.
The own-row read that serves G (``t``) has no inputs for column 0, which no step
updates, and leaves the sign extension of A to the lane.

Every entry (66 of A, 12 of the diagonal, 48 of Y, Z and W, 12 reciprocals and 38
column buffer rows) sits behind its own ``chest_clock_gate``, enabled by a write
to that entry. Its flops then take one of the entry's sources and need no hold
path, which removes a multiplexer input from each of the 8,424 flops. No part of
the matrix is written from two sources in one cycle. R is loaded only while
``r_free`` is high, the pivot walk and the lane writes of A, Y and Z belong to the
factorization, the reduction writes W during back substitution, and Y is loaded
at ``s2_take``. The rows of a lane therefore share one multiplexer between R and
the lane's result and one between the reduction and the lane's result, the
diagonal has one between R and the walk, and each entry's gate alone picks the
source. Only the Y load has a multiplexer at each entry. An assertion
(``write_sources``) fails if two sources of one part are written in one cycle.
The lanes register their write selects one-hot (slot, column or antenna, column
buffer), so each enable is an AND of two register bits. The window copy (lags and
symbols) is gated by ``s2_take``, which comes from a register and is the copy's
only enable, so the Y load of all 48 entries and the copy fan out from a flop.
Every gate has ``force_on = rst`` and ``test_enable = scan_mode``. The working
matrix has no reset, and what a reset loads into it is overwritten by the next
window's R and Y before it is read.

Lane pipeline
~~~~~~~~~~~~~

An operation is decided in cycle ``d`` and held in the issue register. The lanes
read their own rows in ``d + 1`` and write the result at the end of ``d + 5``.

=========  =====================================================================
Cycle      Work
=========  =====================================================================
d + 1      own-row read, operand select (30 x 24 bit complex operands), product
           signs and the third addend
d + 2      radix-4 Booth partial products of the four real products, reduced
           with the addend to two carry-save rows for each part
d + 3      carry propagation
d + 4      shift right by ``p`` (L, Z) or 16 (G, Y) and saturation into the
           write register, or accumulate (B, E)
d + 5      write into the own row
=========  =====================================================================

Each part of the result is one sum, ``±P1 ± P2 + c``, of two real products and
an addend, formed in a single carry-save tree. The signs are those of the
operation, inverted for G, Y and B so that the tree forms ``-P``, and for E also
by the signs that come with the rotated lag. The addend
``c`` makes the rounding part of the sum, which is exact:

* L and Z: ``c = 2^(p-1)`` (0 for ``p = 0``), so ``rnd(P, p)`` is ``(P + c) >> p``.
  Z multiplies by ``4 X``, which has 19 bits.
* G and Y: ``c = t 2^16 + 2^15 - 1``, with ``t`` the own entry, so that
  ``(c - P) >> 16`` equals ``t - rnd(P, 16)``.
* B and E: ``c = 0``, and the accumulator adds the sum.

==========  =========================================================  ================
Operation   Result                                                     Broadcast
==========  =========================================================  ================
L           ``L(i,k) = sat24(rnd(A(i,k) X_k, p_k))``                   ``X_k, p_k``
G           ``A(i,j) = sat24(A(i,j) - rnd(L(i,k) conj(A(j,k)), 16))``  ``A(j,k)``
Y           ``Y(i,a) = sat30(Y(i,a) - rnd(L(i,k) Y(k,a), 16))``        ``Y(k,a)``
Z           ``Z(i,a) = sat30(rnd(4 Y(i,a) X_i, p_i))``                 none (own X)
B           accumulate ``-conj(L(i,k)) W(i,a)``                        none
E           accumulate ``g'(s,i,j) W(j,a)``                            ``W(j,a)``
==========  =========================================================  ================

The sequencer holds the last seven decided operations in a scoreboard and issues
an operation only when its reads see the results they depend on. An own-row read
must come at least 5 cycles after the decision of a lane operation that writes
the entry, and 7 cycles after a back-substitution result. A broadcast read must
come at least 6 and 8 cycles after them.

Estimate operations are issued in every cycle of the estimate phase without a
scoreboard check. Their only source is W. The last W entries are written by the
end of the seventh cycle after the last back-substitution operation is decided,
and the bank check and the broadcast order (row 0 is read twelfth in a round)
put the first read of these entries later. An assertion (``estimate_order``)
fails if an estimate operation would have met a scoreboard hazard.

Pivot walk and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~

The pivot walk of step ``m`` reads column ``m`` from its buffer one row per cycle,
forms ``Q(j,m) = rnd(AI^2 + AQ^2, 2)`` and updates
``A(j,j) = sat24(AI(j,j) - rnd(Q X_m, p_m + 14))`` for ``j = m + 1`` to 11. Row
``m + 1`` goes first, and its new diagonal is the next pivot.

=====  ===========================================  =======
Cycle  Work                                         Count
=====  ===========================================  =======
w0     column buffer read
w1     squares as two carry-save rows
w2     ``Q``, ``X_m`` read
w3     ``Q X`` as two carry-save rows               Q X: 2
w4     ``Q X``
w5     shift by ``p + 14``, overflow flag,          subtract: 2
       diagonal read
w6     subtract, diagonal write
w7     clamp into the pivot register                1
+7     ``chest_recip``: leading one, normalize,     7
       table and mantissa, M T and f, T f, clamp
+1     reciprocal store, visible to walk and lanes  1
=====  ===========================================  =======

From ``X_m`` in ``w2`` to ``X_{m+1}`` the chain is 13 cycles. In its store cycle
a reciprocal reaches the walk through a bypass, so a walk can start when its
first row has been written into the buffer six cycles before and ``X_m`` will be
stored by ``w2``. The subtraction in ``w6`` adds ``2^23`` to ``d``, so
its carry out is clear exactly when the result lies below ``-2^23``. The WMRF
stores that flag beside the 24-bit sum and reads such an entry as ``-2^23``,
which is the saturated value, so no compare follows the sum on the write path.
The diagonal entry is read in ``w5``, a cycle before it is
written. That is safe because a walk's rows are issued in order and the next walk
waits for the next reciprocal, so no entry is written between its read and its
write. An assertion (``walk_diagonal_order``) fails if the read in ``w5`` meets a
write of the same row. The squares, ``Q X`` and the two Newton-Raphson products
of ``chest_recip`` are radix-4 Booth trees whose carry propagation falls in the
next cycle, and the rounding constants are part of each tree. Pivot 0 is read
from the diagonal, through a port of the WMRF that carries entry 0 alone, in the
first cycle after ``s2_take``. An assertion in
``chest_seq`` (``pivot_interval``) fails when two successive pivot registrations
of a window lie more than 16 cycles apart.

Factorization streams
~~~~~~~~~~~~~~~~~~~~~

The factorization and forward substitution are issued from three streams, in this
priority:

1. pivot stream, for each step ``k``: the L operations of step ``k`` (after
   ``X_k``), the update of column ``k + 1`` (which fills the column buffer and lets
   walk ``k + 1`` start), then the update of column ``k + 2``;
2. bulk stream, for each step ``k``: the updates of columns ``k + 3`` to 10;
3. solution stream: the Y operations of each step in order, and the Z operations
   of a slot once its last row has served as the broadcast row of Y.

The update of column ``k + 2`` waits until the bulk stream has issued the
update of column ``k + 2`` by step ``k - 1``. A bulk or Y operation of step
``k`` waits until the L operations of step ``k`` have been issued. With this
order, only the pivot chain and two short lane passes lie between pivots, while
the Y operations fill the free cycles and form the tail.

Back substitution
~~~~~~~~~~~~~~~~~

For ``k = 10`` down to 0 and each antenna, every lane accumulates
``-conj(L(i,k)) W(i,a)`` over its rows ``i > k`` (slots in descending order). In
the cycle after the last slot, the lanes' accumulators and
``Z(k,a) 2^16 + 2^15 - 1`` are reduced in one carry-save tree to two rows, which
are registered, because the accumulators come from every lane of the block. The
next cycle propagates the carry and registers ``W(k,a) = sat30(sum >> 16)``, and
the cycle after writes it into row ``k``. The result equals the specified
``sat30(Z - rnd(sum of products, 16))``. ``W(11,a)`` is ``Z(11,a)``. ``r_free``
rises when the last back-substitution operation has been issued.

Estimates
~~~~~~~~~

Outputs ``o = 4i + s`` of one antenna are taken ``LANES`` at a time (a round),
lane ``l`` computing output ``o = round * LANES + l``. A round broadcasts
``W(j,a)`` for ``j = 11`` down to 0, one per cycle, and each lane accumulates
``g'(s,i,j) W(j,a)``, where ``g' = (a(s,j) - j b(s,j)) g(s,i,j)`` is its own lag
rotated by the pilot symbol. The complex products are exact, so ``g' W`` equals
``g u`` and the sum ``S`` is the specified one. Rotating the lag rather than
``W`` keeps the multiplicand at the 30 bits of ``W`` (``u`` would need 32). Each
part of ``g'`` is ``±(x + y)`` or ``±(x - y)`` of the two lag parts and has 18
bits. The sequencer selects the lag, its conjugation and the symbol of the next
operation a cycle ahead, from counters that run one operation ahead of the
estimate stream. In the decision cycle it forms ``x ± y`` for each part from those
registers and passes the outer sign to the lane, which inverts the Booth digits of
the products of that part. A lane of a disabled
slot adds nothing, so its estimate is 0. At the end of a round the accumulators
are held, and one shared scaler forms ``sat32(rnd(S 46341, 26))`` for one output a
cycle in four stages: a carry-save tree of ``S`` shifted by the seven set bits of
46341 and the rounding constant, whose first level is formed in the cycle that
selects the accumulator, the carry propagation of the low 34 bits, that of the
high 34 bits, and the saturation. Slot
3 of a word completes it, and the word is written to the estimate bank. The
estimate phase starts only while fewer than two banks are full. ``s3_push``
follows the 48th word.

Window handshakes
~~~~~~~~~~~~~~~~~

===========  ====================================================================
Signal       Behaviour
===========  ====================================================================
s2_take      from a register, set after a cycle in which ``s1_ready`` is high and
             stage 2 is idle or ends its drain; the record, lags, symbols and Y
             are copied in the ``s2_take`` cycle, and the stale bit is set if
             ``cfg_new`` is high; ``s1_ready`` must still be high then, which an
             assertion (``take_ready``) checks
r_free       high after reset, low from the cycle after ``s2_take`` until the last
             back-substitution operation has been issued
admit        stage 2 idle, or estimate phase with 40 or fewer operations left,
             or the final drain
s3_push      one cycle after the 48th estimate word, with the record
stale_busy   a window is held and its stale bit is set
pivot_clamp  sticky, set when a pivot of 0 or less is replaced by 1, cleared by
             reset or ``sticky_clear.pivot_clamp`` (a set in the same cycle wins)
===========  ====================================================================

Cycle counts
~~~~~~~~~~~~

The counts below are for a window with four slots enabled and no wait for a bank.
Operations are lane issue cycles. The measured figures come from the unit
testbench of ``chest_seq`` (Verilator 5.046), driving ``r_we`` and the ``s1_*``
inputs directly, on the generated workload case; the other generated cases and 20
random windows give the same counts, because the schedule does not depend on the
data.

===========================  ===================  ===================
Phase                        LANES = 4            LANES = 5
===========================  ===================  ===================
``s2_take`` to first pivot   1                    1
pivot 0 to ``X_0``           9                    9
L operations                 21                   18
column updates               79                   70
Y operations                 84                   72
Z operations                 12                   12
factorization, measured      214                  192
back substitution ops        84                   72
back substitution, measured  96                   not measured
bank check                   1                    1
estimate ops                 576                  480
drain to ``s3_push``         15                   14
``s2_take`` to ``s3_push``   903                  not measured
``s2_take`` interval         903                  775
pivot interval, largest      16                   15
===========================  ===================  ===================

The two-cycle reduction lengthens the wait of a back-substitution operation for
the W entry before it, which costs 4 cycles a window at ``LANES = 4``. With it,
the ``LANES = 4`` figures of back substitution and the totals were measured in the
block testbench on the workload case (state changes of ``chest_seq``), and the
``LANES = 5`` ones were not measured. The fourth scaler stage added one cycle to
the drain afterwards. The totals with it (903) are the interval that the top-level
bench measures on the workload run, and the drain row is derived from it, not
measured in a unit run. The same bench run with ``LANES = 5`` measures 775
(run record "Bench at five lanes").
``LANES = 4`` meets the accepted interval of 940 cycles. At ``LANES = 4`` the
pivot interval reaches the limit of 16 in step 6, where the bulk stream is
furthest behind.

Floorplan
---------

The outline is a 3:2 box less its north-east quarter, where the modem places the
FFT buffer and the DMRS extractor. For a box of width ``W`` and height ``2W/3``
the L has the area ``W^2/2``, so ``W = sqrt(2A)`` for an L area ``A``. ``A`` is the
cell area of the netlist that enters the floorplan, scan flops included, plus the
macro area, at a starting utilization of 52%. ``W`` is rounded up to a multiple of
0.864 um, so that ``W/2`` falls on the site grid, and ``H`` to a multiple of
2.16 um, so that ``H/2`` falls on whole rows.

The RTL is frozen at 8deceb0, and the outline below is final. From here an RTL
change needs a reason from a report, a review or a failing test. The one logic
change since, in ``chest_ahb`` at 37b2b79, answers a failing gate-level
simulation: a reset hold of an AHB transfer now ends after three cycles of reset
(Sedona-CHEST interface, section AHB responses). At 39f96a6 the assertions of
``chest_seq`` and ``chest_wmrf`` wait for the first core reset, since they fired
on random start values before it; the flag they read has no load in synthesis.
The floorplan
stage takes the box as fixed figures, not from the netlist, so that a later
netlist moves no pin or macro, and the floorplan check fails on any other box.

==============================  ===============================================
Quantity                        Value (commit 489bb5b, ``make place``)
==============================  ===============================================
cells at synthesis              151,065, of them 23,721 flops
cell area entering the outline  23,609 um2 of footprints, scan flops included
macro area                      5,921 um2
L area at 52%                   56,789 um2
box                             337.824 x 226.800 um
notch                           from (168.912, 113.400) to the north-east corner
L area as built                 57,464 um2, starting utilization 51.4%
==============================  ===============================================

==============================  ===============================================
Outline                         Corners, counter-clockwise from the origin (um)
==============================  ===============================================
die                             (0, 0), (337.824, 0), (337.824, 113.400),
                                (168.912, 113.400), (168.912, 226.800), (0, 226.800)
core                            (0.270, 0.270), (337.554, 0.270), (337.554, 113.130),
                                (168.642, 113.130), (168.642, 226.530), (0.270, 226.530)
==============================  ===============================================

The die's L has 57,464 um2 and the core's 57,159 um2. The bounding box, which
sign-off reports as ``die_area_um2``, has 76,618 um2.

The die and the core are the L polygon. The notch also carries a hard placement
blockage and M1 to M7 obstructions, because the placer and the router work on the
bounding box. The plan's first outline of 247 x 165 um assumed 10,000 um2 of cells
and does not hold at this size.

==================================  ==================================================
Zone                                Contents
==================================  ==================================================
north-west corner                   ``u_est_ram0`` over ``u_wgt_ram0`` in MY and
                                    ``u_est_ram1`` over ``u_wgt_ram1`` in R0, pin edges
                                    facing a 12 um channel
west edge below the macros          ``chest_out`` and the estimate pins
north-west arm, east of the macros  pilot ingest, pilot pins on the notch's west edge
south-east arm, east end            ``u_prof_ram0`` and ``u_prof_ram1`` in R0, pins
                                    facing ``chest_cov``; symbol pins on the notch's
                                    south edge
south edge                          AHB pins in the west half, clocks and resets, scan
                                    pins in the east half
==================================  ==================================================

Each pin stands on a track of its layer, at least two tracks from the next, and
clear of the power grid by 72 nm: on M5 of the strap pairs, whose ends lie
0.25 um inside the die edge, and on M4 of the rail vias' pads at every row
boundary. A pin beside a supply shape leaves the router a spacing or end-of-line
violation that it can't mend.

Stage 2 holds 77% of the cell area (see Cells by unit), so its lanes and WMRF fill
the south bar and the centre of the L.

Cells by unit
~~~~~~~~~~~~~

The tables are made by ``scripts/unit_cells.py`` from the build of ``make signoff``
of 37b2b79::

    scripts/unit_cells.py build/flow/1_synth.v --def build/flow/6_final.def

The first counts the synthesized netlist (``1_synth.v``) by unit, with the Liberty
area of each cell at SS. The RTL has changed since only in assertions, which
synthesis does not map, so the current RTL gives the same logic. A row with copies
sums them. MAJ cells are the carries of full adders, and XOR and XNOR cells their
sums and the Booth selects. The column with scan flops counts each flop as the
SDFHx1 that replaces its DFFHQNx1 in the floorplan stage, and the shares are of
the 23,605 um2 of standard cells so counted.

======================  ======  =======  ======  ===========  ======  =========  ==================  ===========  ==========  =====================  =====
Unit                    Copies  Cells    Flops   Clock gates  MAJ     XOR, XNOR  Buffers, inverters  Other logic  Area (um2)  With scan flops (um2)  Share
======================  ======  =======  ======  ===========  ======  =========  ==================  ===========  ==========  =====================  =====
u_seq/g_lane[*].u_lane  4       58,765   3,076   0            6,120   20,900     9,729               18,940       7,805.2     8,029.4                34.0%
u_seq/u_wmrf            1       25,381   8,436   176          0       0          3,551               13,218       4,426.4     5,041.4                21.4%
u_seq                   1       29,435   5,597   1            2,018   5,969      4,918               10,932       4,229.7     4,637.7                19.6%
u_interp                1       20,230   1,417   5            2,049   7,156      2,942               6,661        2,737.8     2,841.1                12.0%
u_est_ram0              1       3        0       0            0       0          1                   1            1,517.6     1,517.6
u_est_ram1              1       3        0       0            0       0          1                   1            1,517.6     1,517.6
u_ingest/u_cov          1       7,471    2,092   12           97      256        2,380               2,634        1,138.3     1,290.8                5.5%
u_ingest                1       2,728    1,893   14           0       27         426                 368          621.5       759.5                  3.2%
u_prof_ram0             1       3        0       0            0       0          1                   1            688.1       688.1
u_prof_ram1             1       3        0       0            0       0          1                   1            688.1       688.1
u_wgt_ram0              1       3        0       0            0       0          1                   1            688.1       688.1
u_wgt_ram1              1       3        0       0            0       0          1                   1            688.1       688.1
u_seq/u_recip           1       3,083    291     0            252     907        451                 1,182        412.4       433.6                  1.8%
u_cdc                   1       1,560    446     6            0       0          683                 425          208.2       240.7                  1.0%
u_out                   1       1,066    279     0            0       0          224                 563          153.9       174.3                  0.7%
u_ahb                   1       779      162     6            0       1          301                 309          97.9        109.7                  0.5%
g_arb[*].u_arb          4       380      12      0            0       0          272                 96           33.6        34.5                   0.1%
chest                   1       57       1       0            0       0          22                  34           5.1         5.2                    0.0%
u_core_rst_sync         1       28       7       0            0       1          7                   13           3.9         4.4                    0.0%
u_fabric_rst_sync       1       13       4       0            0       0          3                   6            1.8         2.1                    0.0%
total                           150,994  23,713  220          10,536  35,217     25,915              55,387       27,663.4    29,392.1
======================  ======  =======  ======  ===========  ======  =========  ==================  ===========  ==========  =====================  =====

The second counts the cells of the final database by the step that put them there.

===========================  =======
Cells in the final database  Count
===========================  =======
synthesized cells            147,570
SRAM macros                  6
replicated register copies   634
scan enable buffers          1,092
lockup latches               2
hold buffers                 10,121
clock tree cells             4,509
repair buffers               1,954
port buffers                 421
tie cells                    55
placed standard cells        166,358
===========================  =======

Taps and fillers are left out, as in the sign-off's count of placed cells.

The requirements estimate about 50,000 placed cells, and the architecture derived
10,000 um2 of cells from about 12,000 scan flops. The netlist has 150,988 standard
cells of 23,605 um2, three times the count and 2.4 times the area, and layout
brings the count to 166,358. The gap follows from the design:

* Flops. There are 23,713, twice the estimate. The y buffer of ``chest_ingest``
  (1,536), the two lag copies of ``chest_cov`` (1,536), the window's lags that
  ``chest_seq`` copies at ``s2_take`` (1,536) and the WMRF (8,436) alone come to
  13,044. The WMRF holds A and L (3,168), Y, Z and W (2,880), the column buffers
  (1,824), the diagonal (300) and the reciprocals (264). The other 4,061 flops of
  ``chest_seq`` are its pipeline and select registers, and each lane has 769
  pipeline flops. As SDFHx1 the flops take
  8,643 um2, 37% of the cell area and most of the estimate's 10,000 um2.
* Lanes. Each lane forms four real products of 30 x 24 bits, with radix-4 Booth
  partial products and the addend in one carry-save tree per part, so the four
  lanes hold 16 multipliers. A lane maps to about 14,690 cells, 1,530 of them MAJ
  and 5,225 XOR or XNOR. The lanes are 39% of the cells and 34% of the area.
* WMRF. Besides its flops it has 13,218 other logic cells, mostly the AND-OR read
  multiplexers that select each lane's own rows and the broadcast operands with
  one-hot registers, and 3,551 buffers and inverters. It has no adder.
* Other arithmetic. ``chest_seq`` (the pivot walk's squared magnitudes and the
  scaling products) and ``chest_interp`` (the interpolation products) hold 4,067
  MAJ and 13,125 XOR or XNOR cells between them.
* Small cells. The mapping for delay gives many two-input cells, so the average
  cell has 0.156 um2 against the 0.2 um2 that the estimate's figures imply, and
  the count grows faster than the area.
* Layout. Hold buffers (10,121), the clock trees (4,509), repair (1,954), the
  scan enable tree (1,092), the replicated register copies (634) and the port
  buffers (421) are added. The synthesized cells fall by 3,418, most of them
  buffers, since replication takes away the buffer tree of each register that it
  copies.

Clock tree
----------

Each clock has one tree. It starts at a buffer beside the clock pin on the south
edge and reaches every register, clock gate and SRAM of its domain through the
same sequence of stages, so that the tree is balanced by its structure and not by
added delay. The insertion delay of a tree is the mean clock arrival at its
registers (SRAMs left out), which is also the point from which sign-off times the
port budgets. Figures are at SS unless a corner is named. Measured figures come
from the sign-off run of 37b2b79 (``make signoff``, func mode) and from paths
timed on that run's routed database and extracted parasitics in OpenROAD
(``report_checks -format full_clock_expanded``).

Structure
~~~~~~~~~

A path from the pin to a register passes the root buffer, the trunk, the
distribution levels, one cell of the gate level and a leaf buffer, in that order.

============  ==========================================  ======================  ======================
Level         Cells                                       Load                    core_clk, SS, late
============  ==========================================  ======================  ======================
root          one BUFx24 beside the pin                   the trunk               100 ps with the trunk
trunk         one BUFx24 at the first split               distribution
distribution  three levels of BUFx16f or BUFx24           4 to 8 cells each       120 ps
gate level    a clock gate, or a buffer in a free branch  1 to 5 leaf buffers     50 ps
leaf          BUFx12f within 30 um of its sinks           up to 24 clock pins     50 ps
total                                                                             320 ps
============  ==========================================  ======================  ======================

The last column is the budget of each level, with the pin in the root and the
leaf wire in the leaf. The root and the trunk were first given 40 ps each. On
the tree as built they take 98.4 ps, and the levels below meet their budgets
(Design review, C14). The late figures then add to about 320 ps, while the
insertion limit of 300 ps stands on the mean arrival, which lies below them
(289.5 ps at the clock stage of c9a4fa8). The budgets are estimates taken from the BUFx24 stages of
37b2b79, which take 25 to 50 ps (the first, ``clkbuf_0_core_clk``, 48.7 ps with
12 fF, and distribution buffers with five to nine loads 37 to 42 ps). A trunk that
runs from the south edge to the centroid and drives four to eight buffers needs
about 40 ps. The levels then add up to the insertion limit and leave no reserve.
A level can't be dropped, because two distribution levels of at most eight cells
reach at most 64 gate-level cells, fewer than the 176 gates of the WMRF alone.
``fabric_clk`` has the same levels with one distribution level, 220 ps in all,
since it clocks only the AHB slave and the fabric side of the crossings.

The root buffer stands 0.3 um above the pin, so the port's driver (a BUFx2 in the
constraints) sees one buffer input and no wire. The trunk has no sink and no gate.
It runs from the root to the centroid of the clock's registers, which for
``core_clk`` lies in the south bar among the stage 2 units, and for ``fabric_clk``
in the AHB zone of the south edge. The tree splits for the first time there.
Everything above the split is common to every register path, so the timer's
reconvergence credit removes its variation. Trunk and distribution nets are routed
at twice the spacing on M6 and M7 (about 12 ohm/um), and leaf nets on M4 and M5.

Every ``chest_clock_gate`` takes its clock straight from the tree and none sits
behind another, so there is one gate level. A gate is placed at the centroid of
its registers and drives leaf buffers, never clock pins. A free branch has a buffer
at the same level, and the gate and the buffer are sized (ICGx1 to ICGx4,
BUFx12f to BUFx24) so that their delays match within 5 ps. A gate whose registers
need more than five leaves is cloned by location, each clone driving at most five
leaves, with its enable buffered as a signal. The copy gate of ``chest_seq`` is
the main case. The WMRF has one gate for each of its 176 entries, of 22 to 60
flops, which need one to three leaves.

The six SRAMs are clocked by ``core_clk`` and are never gated. The clock pin of
each lies on M4 at the north end of its pin edge, facing the channel for the four
macros of the north-west corner and facing ``chest_cov`` for the two profile RAMs.
Each pin has a leaf buffer of its own beside it, driven from the lowest node
common to the registers that launch into the SRAM. These are taken from the timing
paths of the placed design, not from the RTL. They fill several leaves, so an SRAM
parts from them at the gate level or above (see SRAM clocks).

The clock stage builds this structure by location (``flow/clock.tcl``) and departs
from it in three places. A group of port registers more than 160 um from the trunk
that comes out late at either corner is fed by a chain of three buffers from the
trunk instead of a shared distribution net, because a long distribution wire is
as slow at FF as at SS while the cells speed up, so such a branch can't be
centred at both corners by sizing. The chain buffers are BUFx16f, except the last,
which the balance resizes (BUFx5 or BUFx8). A gate-level cell whose port registers
still lie more than 15 ps early gets one delay buffer in front of it. Each SRAM
takes a copy of the nearest free-branch leaf buffer, not a buffer on the lowest
node common to its launchers (``runs/clock-tree-trial.rst``). The root, trunk,
distribution and chain cells of ``core_clk`` are SLVT, which takes the mean
insertion at SS from 277.5 ps to 250.0 ps on the extracted wires of the first
route (304.4 ps in LVT on the global routes); the route ECO swaps them on the
routed database (Design review, C15).

The route ECO also mends clock pin slew on the extracted wires of the first
route. The sinks of a leaf net over 42 ps at SS move, a cluster of sinks within
20 um at a time, to a BUFx12f among them. Port registers stay on their leaf net,
since a buffer in front of one puts it about 30 ps later: on the layout of
dfb6ebd, with port registers moved too, one lay 25.2 ps from the mean at SS
(``runs/route-eco-slew.rst``). The limit leaves room for the second route, which
lays every clock wire again (a WMRF pin went from 49.8 ps at SS on the first
route's wires to 64.5 ps on the second's). With the flow of 254fb5b, 129 buffers
took 914 sinks, the port registers lay within 14.0 ps of the mean at SS, and
every clock pin was within 60 ps at TT in sign-off, while the flow's SS reading
kept four WMRF port registers of one leaf net at 60.1 to 62.7 ps
(``runs/route-eco-clock.rst``). Copies of the leaf buffer were tried in place of
the buffers. Placed among the sinks, their input wires loaded the clock gates,
and a port register lay 55.8 ps from the mean; placed beside the leaf buffer, 132
of them kept the global router's overflow after the repair.

The balance and the chains centre the port registers only. Other branches keep
the latency that their structure gives: the branch of ``core_clk_level_0_4``,
which serves the north-west macro corner, lies 30 to 40 ps behind the mean at SS.
The skew rows of the targets are budgets that sign-off judges path by path, and a
pair beyond them is accepted where its path has slack (Design review, C13).

Targets
~~~~~~~

==================================================  ============  ============  ======================
Figure                                              core_clk      fabric_clk    Judged by
==================================================  ============  ============  ======================
insertion delay, SS                                 300 ps        220 ps        clock check
port register from the mean, SS and FF              20 ps         20 ps         clock check
skew of register pairs that part at the gate level  10 ps         not set       sign-off timing
or below
skew of other register pairs                        20 ps         not set       sign-off timing
setup kept by ``u_wgt_ram0`` ``addr_in[7]``,         15 ps         no SRAM       sign-off timing
which sets the weight RAM clock
estimate or profile RAM clock pin before its        0 to 15 ps    no SRAM       sign-off timing
latest launcher
clock pin slew, TT                                  60 ps         60 ps         sign-off clocks check
==================================================  ============  ============  ======================

The clock check (``make clock_check``, and the own checks of ``make signoff``)
measures the first two rows at SS and FF. It judges the registers that a
``pilot_``, ``sym_``, ``est_``, ``ahb_`` or ``scan_`` port reaches through logic,
as the sign-off clocks check does in func mode. The skews and the SRAM offsets are
not measured by a script of the project. They are targets for the clock stage,
and sign-off judges the paths that they serve. ``fabric_clk`` has no skew target,
because its 2.5 ns period leaves its register paths far more room than the
core's, and its 75 ps of hold uncertainty calls for hold delay on most of its
paths whatever the skew.

Every target rests partly on estimates: the level delays above, the derate
percentages below (each read from one or two paths of a tree of another
structure), and the SRAM timing, which comes from a typical-only view. What is
measured is the time that each interface and path of 37b2b79 leaves to the tree.
The targets are checked again on the first build of this structure.

On-chip variation
~~~~~~~~~~~~~~~~~

The constraints of both modes derate every cell and net delay by 5% early and
late, and the fakerams by 10%, because they have a typical view only (group
"on-chip variation"). These are the derates that the sign-off command requires
(``signoff help timing``, check sdc). The late and early clock arrivals that the
timer uses lie further apart than 5% either side, because the early and late
analyses also see different loads and slews (5.01 and 4.44 fF at the output of
the first delay buffer of ``core_clk``).

================================================  ==========  ==========  ===========
Clock path of 37b2b79                             Mean        Arrival     Derate
================================================  ==========  ==========  ===========
launch of the worst setup path, late, SS          476.0 ps    509.5 ps    7.0%
capture of the worst setup path, early, SS        474.3 ps    440.8 ps    7.1%
reference of the binding ``est_ready`` path,      471.7 ps    507.6 ps    7.6%
behind an ICGx1, late, SS
``fabric_clk`` paths, late and early, FF                                  7.3%, 7.4%
worst scan link in shift, below its split at                              9% a side
``clkbuf_4_2_0`` (about 61 ps a side), FF
================================================  ==========  ==========  ===========

The derivations below count 7% of a latency on each side, 7.6% on the side of a
register behind a clock gate, and 9% a side at FF on the part below the
distribution levels, where fixed differences of load and slew weigh more.

A register path pays this only on the part of each clock path below the last pin
that launch and capture share, because the timer credits the common part (30.8 ps
on the worst setup path). A port path gets no such credit. Its budget counts from
the clock pin of the register nearest the mean (``signoff help timing``, port
budgets), and the timer treats that reference and the port register as two
separate clock paths. On ``ahb_hsel`` at FF the reference and the capture register
hang on the same leaf buffer, and the credit is 0.0 ps. On the binding
``est_ready`` path the reference is behind a clock gate, so a port path pays
``0.147 I`` of the insertion delay ``I``, plus the offset ``δ`` of its register
from the mean.

Port registers
~~~~~~~~~~~~~~

The part of the cycle that an interface leaves to the tree is the slack of its
worst path in the sign-off run of 37b2b79 plus the clock term of that path,
computed from the mean arrivals of its two registers with the derates above. The
rest is the pin stage, which the port budget and the pin registers fix
(Sedona-CHEST architecture, Ports, and Design review, R14).

============================  ==================================  ==========  ==============
Interface and check           Time inside the block               Pin stage   Left to tree
============================  ==================================  ==========  ==============
``est_ready`` in, setup SS    941 - 28 - 470 = 443 ps             376.2 ps    66.8 ps
``est_*`` out, setup SS       443 ps                              240.3 ps    202.7 ps
``pilot_*``, ``sym_*`` in,    941 - 28 - 330 = 583 ps             394.6 ps    188.4 ps
setup SS
``ahb_*``, setup SS           2,500 - 75 - 1,100 = 1,325 ps       602.1 ps    722.9 ps
``pilot_*`` in, hold FF       input delay 0, so the input path    input path  46.3 ps
                              covers the clock term
============================  ==================================  ==========  ==============

``est_ready`` binds, so ``δ + 0.147 I`` must stay within 66.8 ps at SS. At 300 ps,
``0.147 * 300 = 44.1`` ps, which leaves 22.7 ps for the offset. The window is set
at 20 ps, keeping 2.7 ps for the pin stage to vary between runs.

The pin stage of ``est_ready`` is partly hold delay. Its 376.2 ps include two hold
buffers (``hold3730`` 28.6 ps and ``u_out/hold3731`` 45.8 ps) that hold repair
set against the FF clock term of 37b2b79, so the path has 25.8 ps of hold slack
at FF. Without them the pin stage is 301.8 ps, and the path leaves 141.2 ps to the
tree and its hold delay together. The tree takes 64.1 ps of that, so the hold
delay on the path may reach 77.1 ps at SS. At FF the new tree costs a register at
the edge of the window ``0.147 * 193 + 20 = 48.4`` ps, about what the capture
register of 37b2b79 cost (5.2 ps behind the mean at SS, 303.8 ps of insertion at
FF), so the path should need about the 74.4 ps that it has. This is measured again
after the tree is built.

At FF the insertion delay is 0.644 of that at SS (303.8 against 471.7 ps in
37b2b79), so the pilot and symbol inputs also need ``28.4 + 20 = 48.4`` ps of
minimum delay beyond the hold time and the 8 ps of hold uncertainty, 2.1 ps more
than they have in 37b2b79 (46.3 ps). Hold delay on these inputs costs only setup
time that they have to spare (188.4 ps).

The earlier window of 30 ps with 300 ps of insertion counted the derate once, on
the port register alone (15 ps, Sedona-CHEST architecture, Ports). Counted as the
timer does, 300 ps costs 44.1 ps, and ``30 + 44.1 = 74.1`` ps is more than the
66.8 ps that ``est_ready`` leaves.

The AHB budget leaves ``fabric_clk`` 722.9 ps at SS, so its limits are set by
hold at FF, where its uncertainty is 75 ps. In 37b2b79 ``ahb_hsel`` to
``u_ahb/dp_valid_q`` had 8.9 ps of hold slack with a clock term of 17.0 ps on one
leaf buffer, and ``ahb_hrdata[4]`` had 7.3 ps of output hold slack, with port
paths paying about 27 ps to the tree. Its one distribution level gives 220 ps at
SS and about 139 ps at FF (0.633 of SS, 137.2 against 216.7 ps in 37b2b79). With
a 20 ps window a port path pays up to ``0.147 * 139 + 20 = 40.4`` ps at FF, about
13 ps more than in 37b2b79. Hold repair adds that on the AHB paths with less hold
slack, about 6 ps on ``ahb_hrdata[4]`` and 5 ps on ``ahb_hsel``, out of setup time
that the AHB paths have to spare. The earlier limits of 300 ps and 30 ps would
have cost up to 58 ps at FF.

Register paths
~~~~~~~~~~~~~~

Two registers that part at latency ``C`` from the pin pay the derates on ``I - C``.
The worst pair parts at the first split, where ``C`` is the latency of the pin,
the root and the trunk, 80 ps in this derivation and 98.4 ps late on the tree as
built.

=========================================  ==========  ==============  ====================
Register pair                              Uncommon    Variation       Source
=========================================  ==========  ==============  ====================
worst setup path of 37b2b79, two free      245.5 ps,   36.2 ps, and    sign-off run
registers below the delay buffers, SS      243.8 ps    1.7 ps of skew
a gated and a free register in 37b2b79,    about       about 61 ps     the 7% rule, borne
parting at the root, SS                    436 ps                      out by a read path
two registers parting at the first split   220 ps      30.8 ps, 32.3   the derates above
of a 300 ps tree, SS                                   ps if gated
two registers parting at the gate level,   100 ps      14.0 ps         the 7% rule
SS
the same, FF                               64 ps       11.5 ps         9% a side
=========================================  ==========  ==============  ====================

The logic of 37b2b79 was repaired against the first row, 37.9 ps in all, and
reaches -22.0 ps at SS. A pair that parts at the first split of the new tree
pays no more than that only within ``37.9 - 32.3 = 5.6`` ps of skew. The clock
stage balances latencies and not paths, so it can't hold the pairs of the
critical paths to that. The skew target for pairs above the gate level is 20 ps,
and timing repair after the tree must recover up to ``32.3 + 20 - 37.9 = 14.4``
ps, about 15 ps, on setup paths that part at the first split. Paths between a
gated and a free register gain about 29 ps, because they no longer part at the
root. The read path from ``u_wgt_ram1`` to ``u_interp/digits[1][4]``, which parts
at the root (credit 6.9 ps), pays 113.3 ps of clock term in 37b2b79.

The hold side sets the target for near pairs. The worst scan link in shift at FF
(``u_ingest/record_cfg[46]`` to the scan input of
``u_seq/g_lane[1].u_lane/s2_v_q[18]``) covers ``34.2 - 5.6 - 8 = 20.6`` ps (clock
to QN and hold time, less the hold uncertainty). A pair that parts at the gate
level pays 11.5 ps of variation at FF, so 10 ps of skew at SS (6.4 ps at FF)
leaves such links, most scan links among them, without hold buffers, with 2.7 ps
to spare. Links between far branches need a hold buffer anyway, which is why the
chains are stitched by clock group first (see Modes).

SRAM clocks
~~~~~~~~~~~

The fakeram views give 218 ps from clock to output, 50 ps of setup and 50 ps of
hold, at every corner, so every figure below that rests on them is an estimate.
The constraints derate the output delay by 10% (240 ps late, 196 ps early).

An SRAM can't part from all its launching registers at the leaf, because they fill
more than one leaf of 24 pins. The level at which it parts sets the variation of
its input paths.

=========================  =========================  ==============  ==========  ==========
SRAM                       Launching registers        Parts at        SS          FF
=========================  =========================  ==============  ==========  ==========
estimate RAMs              264 inputs, at least 11    a distribution  19.6 ps     15.1 ps
                           leaves                     level
weight and profile RAMs    74 inputs, at least 4      the gate level  14.0 ps     11.5 ps
                           leaves                     or above
weight RAMs, one input     copy 5 of                  the first       30.8 ps
                           ``u_out/spare_valid``, a   split
                           port register on the west
                           edge
=========================  =========================  ==============  ==========  ==========

=========================  ==========================================  ==================
SRAM path                  Budget                                      Worst in 37b2b79
=========================  ==========================================  ==================
register to SRAM, setup    941 - 28 - 50 = 863 ps, less an early       27.9 ps,
SS                         SRAM clock                                  ``u_wgt_ram0``
                                                                       ``addr_in[7]``
SRAM to register, setup    941 - 28 - 240 = 673 ps, less the           133.4 ps
SS                         flop's setup and a late SRAM clock
register to SRAM, hold     50 + 8 + 11.5 = 69.5 ps, plus a late SRAM   7.6 ps after
FF                         clock, less the launcher's clock to output  hold repair
=========================  ==========================================  ==================

The tightest input, ``u_wgt_ram0`` ``addr_in[7]``, is launched by copy 5 of
``u_out/spare_valid`` through ``u_interp`` and ``g_arb[2]``, not by the arbiter.
With its clock term in 37b2b79 (launch late at 535.8 ps, SRAM early at 459.8 ps,
after a credit of 53.1 ps) it leaves ``27.9 + 22.9 = 50.8`` ps to the tree. In the
new tree the port register and the weight RAM part at the first split, which takes
30.8 ps. The weight RAM clock is therefore set so that this input keeps 15 ps. It
was first set at 0 to 5 ps before the latest launcher, but that launcher
(``u_interp/beat_valid``) arrives 31.6 ps after ``u_out/spare_valid`` on the tree
as built, so the two targets can't both hold. With the clock 12.4 and 11.8 ps
after the latest launcher, the input has 20.4 ps, input hold at FF 10.3 ps and
the worst read path 113.3 ps, and these offsets are kept (Design review, C11). The estimate and profile RAMs keep the 0 to
15 ps of the earlier plan. Their tightest inputs are confirmed on the placed
design.

An early SRAM clock saves hold delay on every input and helps the read paths.
Each of the 824 SRAM inputs (264 on each estimate RAM, 74 on each of the others)
needs about ``69.5 - 34.2 = 35`` ps of hold delay at FF with the fastest clock to
output (SDFHx1), 39 ps on an estimate RAM, and every picosecond that the SRAM clock
arrives after a launcher adds one to that launcher's inputs. The worst hold path
of 37b2b79 (``u_seq/word_q[184]`` to ``u_est_ram1`` ``wd_in[184]``) has 46.0 ps
from clock to QN, and its SRAM clock arrived 25.4 ps after the launcher beyond a
credit of 27.9 ps. Where a port register of ``chest_out`` is the latest launcher,
an SRAM set against it can arrive up to 20 ps (13 ps at FF) after the launchers at
the mean, and their inputs need that much more hold delay.

Tree of 37b2b79
~~~~~~~~~~~~~~~

The clock stage builds the trees with ``clock_tree_synthesis`` on BUFx12f,
BUFx16f and BUFx24 with sink clustering, estimating every clock wire as M5
(19.3 ohm/um), and then puts a BUFx24 beside each pin as the root. The builder puts
the clock gates on a tree of their own below the root and the free registers on a
second tree, builds a tree below each gate, and balances the latencies. The SRAM
clock pins are taken off the net while it builds, and each is then driven by a
copy of the nearest free leaf buffer, fed from that leaf's own net. The clock file
then adds a BUFx4f in front of every gate whose registers arrive more than 12 ps
ahead of the mean and moves every gate more than 12 ps behind it one level up,
for up to four rounds, moves sinks beyond 30 um of a late leaf driver to a copy of
it, and routes every clock net that drives no register at twice the spacing on M4
to M7.

In the paths of the sign-off run of 37b2b79 every clock buffer is a BUFx24. A
free register of ``core_clk`` is clocked through the root, five delay buffers that
pad the whole register tree to the slowest gated group (150.1 ps late at SS), the
top of the register tree and eight levels down to the leaf, of which the upper
five drive one or two buffers each. That is 15 buffers in all.

=================================  ===============================  ===============
Figure (``make signoff``)          core_clk                         fabric_clk
=================================  ===============================  ===============
registers                          23,953                           396
insertion delay, SS                471.7 ps (422.6 to 519.5 ps)     216.7 ps
insertion delay, FF                303.8 ps                         137.2 ps
port register from the mean, SS    39.6 ps                          20.2 ps
port register from the mean, FF    37.0 ps                          9.9 ps
clock pin slew, TT                 3 pins over 60 ps, worst         within 60 ps
                                   116.9 ps, behind the cloned
                                   ``u_cdc`` gate
=================================  ===============================  ===============

The worst port registers are those of ``chest_out`` (``est_inverted[115]``,
39.6 ps late at SS). The ``core_clk`` tree misses each target that is measured:
the insertion delay, the port window and the clock pin slew. The ``fabric_clk``
tree meets its insertion limit and misses its window by 0.2 ps at SS.

Changes to the clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The trunk ends at the centroid of the clock's registers, and the gates join the
  register tree at the gate level. The separate gate tree, the five delay buffers
  at the top of the register tree and the BUFx4f buffers in front of early gates
  go. The gate-level cells are sized to the mean instead.
* Distribution buffers drive four to eight cells, so that a register is clocked
  through 7 cells instead of 15.
* Trunk and distribution nets are routed on M6 and M7 and estimated with their
  resistance (11.9 and 12.5 ohm/um) instead of M5's 19.3 ohm/um, so that the
  builder sizes the long nets for the wire that they get.
* Gates are cloned by the flow from placement, before the tree is built, with flat
  names. Each clone stands at the centroid of its leaves and drives at most five of
  them, so that no clock pin behind a clone exceeds 60 ps of slew at TT.
* Each SRAM gets its own leaf buffer on the lowest node common to its launching
  registers, found from the timing paths of the placed design, instead of a copy
  of the nearest free leaf.
* The far-leaf step stays.

Units
-----

Every unit is one module in one file under ``rtl/``. Core units take ``clk``
(``core_clk``) and ``rst`` (the synchronized core reset, active high, synchronous),
which each unit registers once before use (see Core reset distribution).
Fabric units take ``fabric_clk`` and their own synchronized reset. Types and widths
are in ``chest_pkg``.

================  ======================================================================
Unit              Role
================  ======================================================================
chest             top: ports, reset synchronizers, reset copy of ``chest_seq``, RAM instances
                  and their port muxes
chest_ahb         AHB-Lite slave, staged and committed registers, holding register
chest_cdc         fabric and core sides of the configuration, clear and SRAM handshakes
chest_sync        two-flop synchronizer
chest_rst_sync    reset synchronizer with the 16-cycle stretch on the core side
chest_clock_gate  wrapper of ICGx1_ASAP7_75t_R, enable forced on in reset
chest_ram_arb     datapath-first arbiter of one profile or weight RAM for the AHB
chest_ingest      pilot and symbol framing, pairing, records, y buffer, admission
chest_cov         profile reads, lag registers, covariance into the WMRF
chest_seq         stage 2 sequencer, estimate RAM writes, pivot assertion
chest_wmrf        working-matrix register file, banked by row over the lanes
chest_lane        complex multiply and accumulate lane
chest_recip       pivot reciprocal
chest_interp      estimate and weight reads, interpolation, stage 3 records
chest_out         output registers and the two-entry skid buffer
chest_ram_256x64  wrapper of fakeram_256x64
chest_ram_64x256  wrapper of fakeram7_64x256
================  ======================================================================

Internal boundaries
~~~~~~~~~~~~~~~~~~~

The units meet at these signals. A pulse is high for one cycle.

===========================  ===========  ===================================================
Signal                       From, to     Meaning
===========================  ===========  ===================================================
``cfg``, ``cfg_valid``       cdc, ingest  core copy of the configuration; valid once a
                                          block has arrived after the core reset
``cfg_new``                  cdc, all     pulse: a block has arrived; mark held records stale
``sticky_clear``             cdc, all     pulse mask (``sticky_t``): clear sticky bits
``sticky``                   units, cdc   sticky bits, ORed in the top
``stale_busy``               units, cdc   a stale record is held; ORed in the top
``s1_ready``                 ingest, seq  register: R is complete in the WMRF and the y
                                          buffer holds the pilots of the same window; low
                                          from the cycle after ``s2_take``
``s1_rec``, ``s1_sym``,      ingest/cov,  the window's record, its 12 symbol beats and the
``s1_lags``                  seq          48 lags of its four slots (32 bits each)
``s1_y``                     ingest, seq  y buffer, 12 REs x 4 antennas x 32 bits
``s2_take``                  seq, ingest  pulse: stage 2 has copied the window; stage 1 and
                                          the y buffer are free
``r_free``                   seq, cov     the WMRF matrix may be written
``r_we``, ``r_row``,         cov, wmrf    one lower-triangle entry of R a cycle, I above Q
``r_col``, ``r_data``
``admit``                    seq, ingest  the lanes will need the next y within 40 cycles
``est_we``, ``est_bank``,    seq, top     estimate RAM write
``est_addr``, ``est_wdata``
``s3_push``, ``s3_rec``      seq, interp  pulse: the bank written last is full, with its
                                          record; banks alternate from bank 0 after reset
``s3_release``               interp, seq  pulse: the oldest full bank is free
``ram_req`` and the rest     cdc, arb     one AHB SRAM access, see ``chest_ram_arb``
===========================  ===========  ===================================================
