kanun-DEMOD interface
=====================

This document gives what is seen at the ports and registers of ``kanun_demod``. The arithmetic behind the
symbols is in the kanun-DEMOD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 48
     - clk
     - three samples (``LANES``), sample k in bits 16k+15:16k, Q in the high byte, I in the low byte, s8
       each
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - beat valid; there is no tready
   * - ``m_axis_tdata``
     - out
     - 48
     - clk
     - two symbols, symbol 0 (the earlier) in bits 23:0, each with Q in the high 12 bits and I in the low
       12 bits, s12
   * - ``m_axis_tuser``
     - out
     - 4
     - clk
     - flags (pilot1, frame1, pilot0, frame0), bit 0 is frame0
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - beat valid; there is no tready
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to clk
   * - ``presetn``
     - in
     - 1
     - async
     - pclk-domain reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero outside a read's last access cycle
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB3 completion and error
   * - ``irq_lock``
     - out
     - 1
     - pclk
     - lock interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - scan chain inputs (chain 15 is on pclk)
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - scan chain outputs, low in the RTL

Sample stream
-------------

Every cycle with ``s_axis_tvalid`` high delivers one beat of ``LANES`` samples (three), sample 0 first in time. Beats may
come in any pattern of valid and invalid cycles. Beats are dropped while the clk domain is in reset, and
after ``rst_n`` is released until the clk side has taken the configuration in the automatic load that
follows every clk reset (see resets). The first beat accepted is the one in the cycle after that load, and
``STATUS.CLK_RESET`` or ``LOAD_BUSY`` reads 1 until then.

Symbol stream
-------------

Each cycle with ``m_axis_tvalid`` high carries one pair of symbols. Pairs leave in the order in which the
packer formed them, each exactly once, delayed by at least ``DELAY_PAIRS`` pairs within a stream. The delay
can be longer after a change of ``DELAY_PAIRS`` (see configuration loads) and when the stream starts while a
longer delay drains (kanun-DEMOD specification, section Stream, fill and drain). After reset, and at
the start of every stream, ``m_axis_tvalid`` stays low until ``DELAY_PAIRS`` pairs of that stream have
entered the delay line. A stream ends when no beat has arrived for ``DRAIN_TIMEOUT`` cycles. Its last odd
symbol is then paired with a zero symbol, and 10 cycles later the remaining pairs leave one a cycle (the
drain), at most one cycle apart for each pair written by a new stream meanwhile. A pause shorter than
``DRAIN_TIMEOUT`` cycles inserts no symbol. The frame flag marks the first
PLHEADER symbol of a frame and the pilot flag each pilot symbol, both only while locked.

Register map
------------

All registers are 32 bits wide and live in the pclk domain. Reserved bits read as zero and ignore writes.
Configuration registers are held: a write changes only the pclk copy, and the clk side takes every
configuration register at once when a load completes (see configuration loads).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B440003
     - [31:16] 0x4B44, [7:0] LANES
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] RESTART (held), [8] LOAD (write 1 to start a load, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000003 (load in progress, clk side not yet sampled)
     - [0] LOAD_BUSY, [1] CLK_RESET, [3:2] LOCK_STATE (0 search, 1 verify, 2 locked), [4] OUTPUT_ACTIVE
       (set by the first read of a stream, which comes with the write of pair ``DELAY_PAIRS`` + 1, and
       cleared when its drain starts), [5] DRAINING, [15:8] REF_COUNT (references since lock, since the
       start of the stream or since a restart, mod 256)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - [0] LOCK_GAINED, [1] LOCK_LOST
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [1:0] enables of IRQ_STATUS bits
   * - 0x020
     - ``NCO_FREQ_LO``
     - RW
     - 0
     - F[31:0] loaded at restart
   * - 0x024
     - ``NCO_FREQ_HI``
     - RW
     - 0
     - [15:0] F[47:32] loaded at restart
   * - 0x028
     - ``NCO_RATE``
     - RW
     - 0
     - [23:0] R loaded at restart, s24
   * - 0x02C
     - ``STEP_NOM``
     - RW
     - 0x01800000
     - [28:0] nominal interpolant step, u29 with 24 fractional bits, 1.0 to 32.0
   * - 0x030
     - ``TIMING_GAINS``
     - RW
     - 0x00001410
     - [4:0] TIMING_KP, [12:8] TIMING_KI (shift amounts). The reset values are placeholders, and software
       programs the gains for its symbol rate and signal level.
   * - 0x034
     - ``FRAME_SLOTS``
     - RW
     - 360
     - [8:0] slots a frame, 17 to 511. Values of the form 16k+1 and 16k+2 are not supported
       (kanun-DEMOD specification, section Frame structure).
   * - 0x038
     - ``SCRAMBLE_X0``
     - RW
     - 0x00001
     - [17:0] x generator state at index n
   * - 0x03C
     - ``SCRAMBLE_X1``
     - RW
     - 0x01008
     - [17:0] x generator state at index n + 131072
   * - 0x040
     - ``PLS_CODE_LO``
     - RW
     - 0
     - PLS code bits 31:0
   * - 0x044
     - ``PLS_CODE_HI``
     - RW
     - 0
     - PLS code bits 63:32 (bit 63 is sent first)
   * - 0x048
     - ``LOCK_CFG``
     - RW
     - 0x00030216
     - [4:0] SOF_THRESHOLD (1 to 25), [11:8] LOCK_FRAMES (1 to 15), [19:16] UNLOCK_FRAMES (1 to 15)
   * - 0x04C
     - ``FLL_GAINS``
     - RW
     - 0x00000C04
     - [5:0] FLL_KP, [13:8] FLL_KI (shift amounts, 0 to 47)
   * - 0x050
     - ``RECIP_HP``
     - RW
     - 0
     - [23:0] u24
   * - 0x054
     - ``RECIP_PP``
     - RW
     - 0
     - [23:0] u24
   * - 0x058
     - ``RECIP_PH``
     - RW
     - 0
     - [23:0] u24
   * - 0x05C
     - ``OUT_RECIP_HP``
     - RW
     - 0
     - [15:0] u16
   * - 0x060
     - ``OUT_RECIP_PP``
     - RW
     - 0
     - [15:0] u16
   * - 0x064
     - ``OUT_RECIP_PH``
     - RW
     - 0
     - [15:0] u16
   * - 0x068
     - ``RATE_SCALE``
     - RW
     - 0
     - [15:0] u16
   * - 0x06C
     - ``DELAY_PAIRS``
     - RW
     - 801
     - [9:0] D; bit 0 reads 1 and ignores writes, values below 801 act as 801, above 1,021 as 1,021
   * - 0x070
     - ``DRAIN_TIMEOUT``
     - RW
     - 256
     - [15:0] cycles; values below 48 act as 48
   * - 0x400 to 0x7FC
     - ``HIST_CORR[k]``
     - RO
     - undefined
     - correlation history word k = (offset - 0x400)/4
   * - 0x800 to 0xBFC
     - ``HIST_TRACK[k]``
     - RO
     - undefined
     - track history word k = (offset - 0x800)/4

Any other offset, a write to a read-only register and a read of ``CTRL[8]`` behave as the access rules say.

Access rules
~~~~~~~~~~~~

The response is registered. An access is judged in its setup cycle and completes in its first access cycle
(``apb_penable`` high) with ``apb_pready`` high, except a history read, which is judged in each of its access
cycles and holds ``apb_pready`` low until
its data returns from the clk domain (or for one cycle when it is refused). ``apb_pslverr`` is
high in the completing cycle, and the access has no effect, when:

* the offset is not in the map, or a read-only register is written;
* a configuration register or ``CTRL`` is written while ``LOAD_BUSY`` is 1;
* a history read or a write of ``CTRL.LOAD = 1`` is made while ``CLK_RESET`` is 1;
* a history read is pending when ``CLK_RESET`` becomes 1, which is at most four pclk cycles after ``rst_n``
  is asserted;
* a history read is pending when ``presetn`` is asserted. It is judged again in the first cycle out of reset,
  where ``CLK_RESET`` still reads 1, and completes in the cycle after.

A read with ``apb_pslverr`` returns zero.

Configuration loads
~~~~~~~~~~~~~~~~~~~

A write of ``CTRL.LOAD = 1`` sets ``LOAD_BUSY`` and sends a request to the clk domain with a four-phase
handshake. The clk side captures every configuration register in one cycle, takes the captured values three
clk cycles later, acknowledges, and ``LOAD_BUSY``
clears when the handshake has returned to idle (about nine pclk cycles). The values are stable throughout,
because writes are refused while ``LOAD_BUSY`` is 1. A write of ``CTRL`` with ``LOAD = 1`` also writes
``RESTART``, and that load uses the new value. If ``CTRL.RESTART`` is 1 at a load, the datapath restarts in
the first cycle that shows the new values: the oscillator takes ``NCO_FREQ`` and ``NCO_RATE`` with phase 0,
the timing loop takes ``STEP_NOM`` with its integrator, accumulator and strobe toggle cleared, the frame
tracker returns to SEARCH, and the FLL, predictor and pilot unit are cleared. Work already in the pipelines
(decisions, interpolants and pairs) completes, and the delay line and output derotator are not touched. A
restart is meant for a quiet datapath. A restart while beats arrive leaves the pairs formed before it
unchanged, except that the pairs which the packer emitted in the two cycles before it leave without flags,
because the frame tracker sets their lock state in the restart cycle or later. The symbols after a restart
are defined only for a restart made with no beat in the pipelines. After ``rst_n`` every pipeline is empty
as well, which is the starting state of the reference model.

The delay limits (801 to 1,021 pairs, and at least 48 idle cycles) are applied on the clk side, so a read of
``DELAY_PAIRS`` or ``DRAIN_TIMEOUT`` returns the value written (with bit 0 of ``DELAY_PAIRS`` set), until a
restore after ``presetn`` replaces it by the value in use. Within a stream each write brings a read once at
least ``DELAY_PAIRS`` pairs are unread, but only while that number is odd, since the write and the read must
fall in different banks (kanun-DEMOD specification, section Delay line). A smaller value loaded within a
stream therefore keeps the number of unread pairs that the stream has reached.
This is the old delay in steady flow, and while the line fills it is the pairs written so far (one more if
that number is even) or the new value, whichever is larger. A larger value pauses the output until that
many pairs are unread. No pair is lost or repeated either way.

The datapath uses the new values from the cycle after the load. A reference update in progress uses the
values present in each of its cycles, so a load that lands during a pilot block or an update can change the
gains or reciprocals for part of that update. Software that needs a clean change makes the load while the
frame tracker is in SEARCH, or accepts that the reference being processed may mix old and new values.

Only a load changes the clk side's copies, and the pclk side starts every load, so the clk side always holds
the values of the last load, with the ``CTRL.RESTART`` value that it took.

History reads
~~~~~~~~~~~~~

A read of ``HIST_CORR`` or ``HIST_TRACK`` is carried to the clk domain with a four-phase handshake, and the
carrier-loop clock gate is held open until its data is registered. The clk side reads the macro in the
first cycle in which the datapath does not use it. The datapath uses ``u_hist_corr`` in cycle c0+1 of each
reference update and ``u_hist_track`` for one read while a block arrives and in cycles c0+10 and c0+14.
When an APB read meets a datapath write to the same word, the write wins the cycle and the APB read returns
the newly written value. Words never written since power-up return undefined data.

Resets
------

Each domain's registers are cleared asynchronously only by that domain's own reset. The other domain's reset
reaches it as data through a synchronizer, and holds that domain's end of the crossings clear while it lasts
(kanun-DEMOD specification, section Clocks, resets and modes).

``rst_n`` alone resets the clk domain: the datapath, the loops, the frame tracker, the delay line's indices
and the clk end of both crossings. The macros keep their contents, and ``m_axis_tvalid`` stays low until a
new stream has filled. Configuration registers in the pclk domain keep their values. ``STATUS.CLK_RESET``
rises at most four pclk cycles after ``rst_n`` is asserted, and falls two to three pclk cycles after the
clk side has been out of reset for 16 clk cycles, so that even a short pulse is seen. A history read pending
when ``CLK_RESET`` rises, and any history read or load request made while it is 1, completes with
``apb_pslverr``. While ``CLK_RESET`` is 1 the status fields read zero. When ``CLK_RESET`` falls the pclk
side starts the automatic load, in which the clk side takes every configuration register once with a restart
(whatever ``CTRL.RESTART`` holds). ``LOAD_BUSY`` reads 1, and configuration and ``CTRL`` writes are refused,
from the cycle in which ``CLK_RESET`` falls until that load ends, and the pclk side then receives the current
status. Beats are accepted from the cycle after that
load. After it, the datapath is in the state of a restart with empty pipelines, all indices of the delay
line at zero and the output derotator's phase, step and reference queue at zero, which is the starting
state of the reference model.

A configuration write while ``CLK_RESET`` is 1 and ``LOAD_BUSY`` is 0 is accepted, and the automatic load
takes it when the clk side leaves reset.

``presetn`` alone resets the pclk domain: every register of the map returns to its reset value,
``irq_lock`` falls, and the pclk end of both crossings is reset. The clk side sees the pclk reset two to
three clk cycles after it is asserted and holds its end of the crossings clear until the same time after the
pclk domain leaves reset. This ends a pending history access on the clk side. The datapath and the clk
side's copies of the configuration are not touched.

After ``presetn`` ends, the pclk side restores the register file from the clk side instead of loading it.
It sends a restore request on the load handshake, and the clk side acknowledges it without taking the
configuration or restarting. When the handshake is idle again the pclk side copies every configuration
register and ``CTRL.RESTART`` from the clk side, which holds the values of the last load. The copy stands
once ``CLK_RESET`` has stayed 0 for three pclk cycles after it, and ``LOAD_BUSY`` then falls. ``CTRL.RESTART`` then reads the value that the pclk side held at the last load,
also when that was an automatic load, which restarts whatever that value is. The datapath sees no change,
so a running stream keeps its delay, scrambling code,
frame format and lock. ``IRQ_ENABLE`` and ``IRQ_STATUS`` keep their reset values, and the status is sent
again. ``DELAY_PAIRS`` and ``DRAIN_TIMEOUT`` read back the limited values in use.

If the clk domain is in reset when ``presetn`` ends, or enters reset before the restore is complete, the
register file returns to its reset values, and the restore waits for ``CLK_RESET`` to fall and then serves as the automatic load of that clk reset. The clk side
takes the pclk side's values, which are still the reset values because ``LOAD_BUSY`` has been 1 throughout,
and restarts, and the copy that ends the handshake returns the same values. A load in progress when
``presetn`` is asserted is taken by the clk side with the values written or with the reset values, or not at
all if the clk side has not yet seen its request, and never with a mixture. The clk side commits a captured
load only if it has not seen the pclk reset within three clk cycles, and otherwise takes the reset values
with the restore. The restore then shows which values are in use.

The pclk domain leaves reset two pclk cycles after ``presetn`` rises. Until then ``apb_pready`` is low, so
an access made meanwhile waits, is judged in the first cycle out of reset and completes in the cycle after.
For the first two cycles out of reset the pclk side has not yet sampled the clk side and ``CLK_RESET`` reads
1, so a history read whose access cycle falls there completes with ``apb_pslverr``. ``LOAD_BUSY`` is 1
from the first cycle until the restore ends (about twelve pclk cycles), so a configuration or ``CTRL`` write
judged meanwhile completes with ``apb_pslverr``. Other reads are served normally. Configuration registers
read their reset values until the restore's copy and the copied values after it. The copied values are
final when ``LOAD_BUSY`` falls, and they return to the reset values if ``CLK_RESET`` rises first.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

The clk side sends ``LOCK_STATE``, ``OUTPUT_ACTIVE``, ``DRAINING``, ``REF_COUNT`` and counts of lock-gained
and lock-lost events (mod 4) across a four-phase handshake, one snapshot after another. The pclk side
updates ``STATUS`` with each snapshot and sets ``IRQ_STATUS.LOCK_GAINED`` or ``LOCK_LOST`` when the
corresponding count differs from the previous snapshot. ``irq_lock`` is the OR of the enabled
``IRQ_STATUS`` bits, registered in pclk. Lock changes are at least a frame apart, so a snapshot never misses
one.

Clock gating and idle
---------------------

With no beats, the lanes gate closes 36 cycles after the last beat, the back-end gate once the drain has
finished, and the carrier-loop gate once the last reference update has landed. APB history reads and
configuration loads open the gates they need while they are served. The idle power is measured with all
three gates closed.
