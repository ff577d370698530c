Sedona-CHEST interface
======================

The block ``chest`` has three valid/ready streams on ``core_clk``, an AHB-Lite
slave on ``fabric_clk``, and scan ports. The arithmetic that relates the output
to the inputs is fixed in the Sedona-CHEST specification, section Arithmetic.

Ports
-----

=====================  ===  =====  ==========  ===============================================
Port                   Dir  Bits   Clock       Meaning
=====================  ===  =====  ==========  ===============================================
core_clk               in   1                  core clock, 1.0625 GHz
core_rst_n             in   1      async       core reset, active low
fabric_clk             in   1                  fabric clock, 400 MHz
fabric_rst_n           in   1      async       fabric reset, active low
pilot_valid            in   1      core_clk    pilot beat offered
pilot_ready            out  1      core_clk    pilot beat accepted when both are high
pilot_last             in   1      core_clk    12th pilot beat of a window
pilot_window           in   8      core_clk    window index, the same on every beat of a window
pilot_data             in   128    core_clk    antenna ``a`` in bits ``32a+31:32a``, I above Q
sym_valid              in   1      core_clk    symbol beat offered
sym_ready              out  1      core_clk    symbol beat accepted when both are high
sym_last               in   1      core_clk    12th symbol beat of a window
sym_window             in   8      core_clk    window index
sym_data               in   8      core_clk    port ``p`` in bits ``2p+1:2p``
est_valid              out  1      core_clk    estimate beat offered
est_ready              in   1      core_clk    estimate beat accepted when both are high
est_last               out  1      core_clk    96th estimate beat of a window
est_window             out  8      core_clk    window index of the beat
est_data               out  128    core_clk    slot ``s`` in bits ``32s+31:32s``, I above Q
ahb_hsel               in   1      fabric_clk  AHB-Lite slave select
ahb_haddr              in   16     fabric_clk  byte address
ahb_htrans             in   2      fabric_clk  transfer type
ahb_hwrite             in   1      fabric_clk  write
ahb_hsize              in   3      fabric_clk  transfer size, 2 (32 bits) only
ahb_hwdata             in   32     fabric_clk  write data
ahb_hready             in   1      fabric_clk  previous transfer has ended
ahb_hreadyout          out  1      fabric_clk  this slave's transfer has ended
ahb_hrdata             out  32     fabric_clk  read data
ahb_hresp              out  1      fabric_clk  0 OKAY, 1 ERROR
scan_en                in   1      both        scan shift enable, 0 in ``func``
scan_mode              in   1      both        scan test mode, 0 in ``func``
scan_in                in   16     both        chain inputs
scan_out               out  16     both        chain outputs
=====================  ===  =====  ==========  ===============================================

Every input is taken on the rising edge of its clock. ``pilot_ready``,
``sym_ready``, ``est_valid``, ``est_last``, ``est_window`` and ``est_data`` come
straight from registers.

Streams
-------

Pilot and symbol windows
~~~~~~~~~~~~~~~~~~~~~~~~

A window has 12 pilot beats and 12 symbol beats. Beat ``i`` (0 to 11) of each
carries pilot RE ``i``, the ``i``-th pilot RE of the window in subcarrier order.
``pilot_data`` carries ``y(i,a)`` for antennas ``a`` = 0 to 3. ``sym_data``
carries the pilot symbols of the extractor's ports 0 to 3 at that RE. Beat 11
carries ``last``. Every beat of a window carries the same window index. The
extractor counts windows modulo 256, so successive windows have successive
indices.

The two streams are independent, and the symbols of a window may be sent before,
during or after its pilots. The block holds at most one symbol window ahead of
the window that stage 2 is solving.

Estimate window
~~~~~~~~~~~~~~~

A window is sent as 96 beats. Beat ``4m + a`` carries RE ``m`` (0 to 23, in
subcarrier order) for antenna ``a``. ``est_data`` carries the four slots. At a
pilot RE, an enabled slot carries its joint estimate. At an RE without a pilot,
serving slots 0 and 1 carry the interpolated estimate and slots 2 and 3 carry 0.
A disabled slot carries 0 at every RE. Beat 95 carries ``est_last``, and every
beat carries the window's index.

Windows leave in the order in which their pilots were accepted. A window that is
dropped (framing error, pairing discard, core reset) sends no beat, and a core
reset during a window's estimate beats cuts it there, without ``est_last``.

Framing
~~~~~~~

=======================================================  =============================================
Event on an input stream                                 Outcome
=======================================================  =============================================
``last`` on beats 0 to 10                                window dropped, framing error set, stream
                                                         resynchronized after that ``last``
beat 11 without ``last``                                 window dropped, framing error set, stream
                                                         resynchronized after the next ``last``
window index changes within a window                     window dropped, framing error set, stream
                                                         resynchronized after the next ``last``,
                                                         which can be that beat's own
pilot and symbol indices differ                          the older window discarded, ``WINDOW_DROP``
                                                         set (specification, Window index and pairing)
=======================================================  =============================================

The framing rules apply to every window, also to one that pairing discards, so a
discarded window with a misplaced ``last`` sets both ``WINDOW_DROP`` and the
framing error of its stream.

A pilot window dropped for framing leaves its symbol window held, and pairing
discards that when the next pilot window is offered (``WINDOW_DROP``). A pilot
window whose symbol window is dropped for framing is dropped too and sets
``WINDOW_DROP``.

Latency and rate
~~~~~~~~~~~~~~~~

With ``est_ready`` held high and both inputs offered as soon as the block is
ready, the latency from the acceptance of a window's last pilot beat to the
acceptance of its last estimate beat is 1,900 cycles or less, and successive
windows end 969 cycles apart or less.

Readiness after reset
~~~~~~~~~~~~~~~~~~~~~

``pilot_ready``, ``sym_ready`` and ``est_valid`` are low while the core is in
reset and stay low until the committed configuration has reached the core after
the reset. They are low after the fourth rising edge of ``core_clk`` that samples
``core_rst_n`` low, one cycle before the logic behind them is reset, so no beat is
transferred into or out of logic in reset. After a fabric reset alone they are
not affected.

Registers
---------

The registers are 32 bits wide, on ``fabric_clk``, at the byte offsets below.
Bits not listed read as 0 and ignore writes.

=======  =========  ======  ===========  =========================================================
Offset   Name       Access  Reset        Fields
=======  =========  ======  ===========  =========================================================
0x0000   NOISE_VAR  RW      0x00000000   15:0 ``V``, noise variance, 14 fraction bits
0x0004   SLOTS      RW      0x0000E400   3:0 ``SLOT_EN`` (bit ``s`` enables slot ``s``);
                                         9:8, 11:10, 13:12, 15:14 ``PORT`` of slots 0 to 3;
                                         16 ``CDM_GROUP``
0x0008   PROF_SEL   RW      0x00000000   4:0, 12:8, 20:16, 28:24 profile of slots 0 to 3
0x000C   WGT_SEL    RW      0x00000000   2:0 weight set of slot 0; 10:8 weight set of slot 1
0x0010   COMMIT     W       0x00000000   0 ``GO``: writing 1 commits the staged registers
0x0014   STATUS     R/W1C   see below    0 ``CORE_READY``, 1 ``CFG_BUSY``, 2 ``CFG_PENDING``,
                                         8 ``PIVOT_CLAMP``,
                                         9 ``PILOT_FRAME``, 10 ``SYM_FRAME``, 11 ``WINDOW_DROP``
=======  =========  ======  ===========  =========================================================

NOISE_VAR, SLOTS, PROF_SEL and WGT_SEL are staged registers. Reads return the
staged value. They reach the core only through ``COMMIT`` (specification,
Configuration crossing), so a write to them alone changes nothing in the core.
COMMIT reads as 0.

STATUS bits:

=============  ===================================================================
Bit            Meaning
=============  ===================================================================
CORE_READY     the fabric sees the core out of reset
CFG_BUSY       a commit has not reached the core yet, or a window whose record is
               older than the last block received is still in the block
CFG_PENDING    a commit or a clear request has not reached the core yet
PIVOT_CLAMP    sticky: a pivot was zero or negative and was replaced by 1
PILOT_FRAME    sticky: a pilot window was dropped for framing
SYM_FRAME      sticky: a symbol window was dropped for framing
WINDOW_DROP    sticky: a pilot or symbol window was discarded by pairing, or a
               pilot window lost its symbol window to a framing error
=============  ===================================================================

The sticky bits are kept in the core. They are cleared by a core reset, and by
writing 1 to them in STATUS. Such a write sends a clear request through the
configuration handshake and sets CFG_BUSY until it has reached the core. After a
clear request, the cleared bits can still read set for up to four fabric cycles
after CFG_PENDING reads clear.

CORE_READY and the sticky bits leave the core from a register and reach the
fabric through a two-stage synchronizer, whose output a read returns. The table
gives, for each bit, the port event that a change counts from, and the time from
that event to the end of a read's data phase from which every read shows the
change. Except for WINDOW_DROP set by pairing and for PIVOT_CLAMP, which can be
set inside the block before that event, a read that ends before the event shows the
earlier value.

===========  ======  ==================================================  ==================
Bit          Change  Counted from                                        Shown from
===========  ======  ==================================================  ==================
PILOT_FRAME  set     the pilot beat that breaks the framing              five fabric cycles
SYM_FRAME    set     the symbol beat that breaks the framing             five fabric cycles
WINDOW_DROP  set     the later of the first beats of the two windows     five fabric cycles
                     that pairing compares, or the symbol beat that
                     drops a pilot window's symbol window for framing
PIVOT_CLAMP  set     the offer of the window's first estimate beat       four fabric cycles
CORE_READY   clear   the fourth ``core_clk`` edge that samples           four fabric cycles
                     ``core_rst_n`` low
CORE_READY   set     the 19th ``core_clk`` edge from the first that      six fabric cycles
                     samples ``core_rst_n`` high, which releases the
                     unit registers
CFG_PENDING  set     the end of the data phase of a write of ``COMMIT``  one fabric cycle
                     or of 1 to a sticky bit
CFG_BUSY     set     the same as CFG_PENDING                             one fabric cycle
===========  ======  ==================================================  ==================

Each bound of a bit from the core adds the core cycles from the event to the
register at the crossing (at most two after a beat, one after the fourth reset
edge and four after the 19th), one core period for the crossing path, which its
maximum-delay constraint allows, and three fabric cycles: one for a first stage
that samples the bit as it changes, one for the second stage and one for the data
phase. A framing error, for example, gives 2 x 0.941 + 0.941 + 3 x 2.5 = 10.3 ns,
against five fabric cycles of 12.5 ns, and CORE_READY set gives 4 x 0.941 + 0.941
+ 3 x 2.5 = 12.2 ns against six fabric cycles of 15 ns. Every bound keeps at least
0.6 ns for the difference between the insertion delays of the two clocks.

CFG_BUSY reads clear once the configuration handshake has ended and no window
whose record is older than the last block received is left in the block. It can
still read set for up to four fabric cycles after the later of two events: the
first read that shows CFG_PENDING clear, and the acceptance of the last estimate
beat of the last such window. For such a window that is dropped instead, the
second event is the beat from which its SYM_FRAME or WINDOW_DROP row counts, with
that row's bound. The core's flag for these windows falls at the edge that accepts
the beat and reaches the crossing register one cycle later, which gives 0.941 +
0.941 + 3 x 2.5 = 9.4 ns against 10 ns. The fabric lowers its request at the edge
at which CFG_PENDING clears, at least one fabric cycle before the first read that
shows it clear ends. The acknowledge falls at most four core periods later (the
crossing path, two synchronizer stages and the acknowledge register) and reaches
the fabric's first stage within one more, 4.7 ns in all, so the third fabric edge
samples it with 2.8 ns to spare. The second stage, the handshake's phase register
and the data phase follow.

STATUS reports the core, so what a read returns after a reset depends on the
domain that was reset. While the core is in reset STATUS reads 0x00000006
(CFG_BUSY and CFG_PENDING, the sticky bits cleared), and once the core is out of
reset and has received the committed block again it reads 0x00000001.
A fabric reset alone leaves STATUS as the core holds it, and every read after
that reset, the first one included, returns the core's state.

SRAM window
~~~~~~~~~~~

===============  ===========  ============================================
Byte addresses   RAM          Word ``w`` (0 to 255), half ``h``
===============  ===========  ============================================
0x1000-0x17FF    u_prof_ram0  ``0x1000 + 8w + 4h``
0x1800-0x1FFF    u_prof_ram1  ``0x1800 + 8w + 4h``
0x2000-0x27FF    u_wgt_ram0   ``0x2000 + 8w + 4h``
0x2800-0x2FFF    u_wgt_ram1   ``0x2800 + 8w + 4h``
===============  ===========  ============================================

Half 0 is bits 31:0 of the word and half 1 is bits 63:32.

* A write to half 0 goes to a 64-bit holding register and ends at once with OKAY,
  whatever the state of the core.
* A write to half 1 writes the whole word, its data above the holding register's
  half 0. The transfer waits until the core has written the word.
* A read of either half reads the whole word in the core and returns that half.
  The transfer waits until the word has arrived.

The holding register has no reset and keeps its value across a fabric reset. An
ERROR leaves it as it is.

AHB responses
~~~~~~~~~~~~~

Every transfer with ``ahb_hsel`` high, ``ahb_hready`` high and ``ahb_htrans`` of
NONSEQ or SEQ is taken. IDLE and BUSY transfers end at once with OKAY. An ERROR
takes two cycles, as AHB-Lite requires: ``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high.

=================================================================  ========
Transfer                                                           Response
=================================================================  ========
a listed register, 32 bits, aligned                                OKAY
an SRAM word half, 32 bits, aligned, core ready                    OKAY
``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0            ERROR
an address that is not listed                                      ERROR
a half 1 write or a read while the fabric sees the core in reset   ERROR
=================================================================  ========

A transfer that ends with ERROR has no effect, except a half 1 write that the core
has already performed (Requests that meet, core reset during an SRAM access).

The fabric reset is released through a two-stage synchronizer. With no transfer
pending, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY during the reset. A
transfer whose address phase falls while the internal fabric reset is asserted,
which includes the first two or three cycles after ``fabric_rst_n`` rises, or in
the two cycles after it ends, is held in its data phase with ``ahb_hreadyout`` low
through the third cycle after the internal reset ends, by which the status from the
core has been sampled again, and is then performed normally. The first transfer after
the reset is therefore never lost, and a STATUS read returns the core's state. A
hold that the internal reset meets again after it has ended is dropped at the
first cycle of that reset.

Such a hold lasts at most three cycles of the internal reset, the longest that the
synchronizer and the reset register can take after ``fabric_rst_n`` rises. A hold
that reaches three cycles is dropped: ``ahb_hreadyout`` goes high with OKAY and the
transfer has no effect. No transfer that AHB-Lite allows gets there, since its
masters drive IDLE while the reset is asserted. Only two states reach the limit: a
response register that powers up holding a transfer that was never taken, which
would otherwise keep ``ahb_hreadyout``, and with it the bus's ``ahb_hready``, low
through the whole reset; and a transfer taken while ``fabric_rst_n`` is low, or
during a release shorter than a cycle, which the synchronizer can miss.

Requests that meet
------------------

===========================================================  ==============================================
Case                                                         Outcome
===========================================================  ==============================================
AHB access and the datapath on one profile or weight RAM     the datapath goes first, and the AHB access
                                                             waits for a cycle in which the RAM is idle
rewrite of a set that an enabled slot of a record in         undefined for that window, so software
flight selects                                               rewrites only sets that no slot selects,
                                                             after ``CFG_BUSY`` has been seen clear
two half 0 writes before a half 1 write                      the second overwrites the holding register
half 1 write to another word than the last half 0 write      the word gets the holding register's value;
                                                             no address is compared
register write or SRAM read between the two halves           the holding register is kept
COMMIT while a block is still crossing                       the newest committed set is sent once the
                                                             handshake is idle; a set committed in between
                                                             may never reach the core
staged register write after COMMIT                           waits for the next COMMIT
commit that reaches the core while a window is in flight     the window keeps its record; later windows
                                                             take the new block at their first symbol
core reset during a configuration transfer                   the block is sent again after the reset
core reset while a block is pending at the fabric            the fabric waits until the core is out of
                                                             reset, then sends the block
fabric reset during an SRAM write that the core has taken    the word is written once, with the data of the
                                                             write
fabric reset during an SRAM access not yet taken             the access is dropped
core reset during an SRAM access                             an SRAM access ends with ERROR when the fabric
                                                             sees the core in reset before it sees the
                                                             access done, and with OKAY otherwise. A half 1
                                                             write that the core performed stays written
                                                             either way.
===========================================================  ==============================================
