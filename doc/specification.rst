kanun-DEMOD specification
=========================

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem. It takes ``LANES``
complex 8-bit samples a cycle at 80 MHz, removes the carrier Doppler and its rate, recovers symbol timing
with a Gardner loop, tracks the residual phase on the pilot blocks and on the PLHEADER, and delivers
phase-corrected 12-bit symbols in pairs, up to 36.25 MBd a lane. It is one flat block, ``kanun_demod``, on
sky130hd with six SRAM macros. The ports and registers are given in the interface document (kanun-DEMOD
interface). This document gives the arithmetic, the schedule and the physical plan, exactly enough for the
reference model to be bit-true with the RTL.

Lane count
----------

``LANES`` is 3, so the block takes 240 MS/s and delivers up to 108.75 MBd. The plan allowed 3 to 5 lanes
and asked for the value whose first synthesis comes nearest the 39,000-cell estimate. The first synthesis
(area mapping at the aged slow corner, before scan and repair) gave 70,987 cells with four lanes and 62,256
with three. The whole design came out about 1.6 times the estimate, mostly in the multipliers of the lanes,
the Gardner loop and the output derotator, so three lanes is the nearer value. Every formula below is
written for ``LANES``, and the RTL takes it as a parameter.

The planned size is therefore about 62,000 cells at three lanes, before scan and repair. The cell
ceiling of the sign-off limits (78,000) is twice the first estimate and stays as the bound on the
planned size, not as a target.

All arithmetic is two's complement. ``x >>> k`` is an arithmetic shift right (rounding toward minus
infinity). ``sat_n(x)`` clamps x to the range of an n-bit signed number. A width written ``u32`` is
unsigned and ``s24`` signed. Sums wrap at the width of their result unless saturation is stated.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``axis_input``
     - registers ``s_axis_tdata`` and ``s_axis_tvalid``
   * - oscillator
     - ``carrier_nco``
     - phase, frequency and rate registers, lane phases
   * - derotator lane (x4)
     - ``derotator_lane``
     - sine and cosine of a lane phase, complex multiply of one sample
   * - interpolator control
     - ``interp_control``
     - timing accumulator, base sample and fractional interval of up to ``LANES`` interpolants
   * - Farrow interpolator (x4)
     - ``farrow_lane``
     - piecewise-parabolic interpolant from four samples of the window of two beats
   * - Gardner loop
     - ``gardner_loop``
     - timing error, proportional-integral filter, interpolant step
   * - symbol packer
     - ``symbol_packer``
     - keeps strobe interpolants and forms symbol pairs
   * - frame tracker
     - ``frame_tracker``
     - SOF detection, frame and pilot positions, PL scrambler, lock state
   * - pilot unit
     - ``pilot_unit``
     - reference-block correlation, vectoring CORDIC, unwrap
   * - FLL
     - ``carrier_fll``
     - second-order frequency loop on the phase step between references
   * - rate predictor
     - ``doppler_predictor``
     - sliding least-squares slope of the frequency history
   * - delay line
     - ``symbol_delay``
     - 2,048-symbol delay in four 512x32 macros, fill and drain
   * - output derotator
     - ``output_derotator``
     - phase ramp between reference centres, two complex multiplies a cycle
   * - output stage
     - ``axis_output``
     - registers ``m_axis_*``
   * - register file
     - ``apb_regs``
     - APB3 registers (pclk), configuration and status crossings, lock interrupt
   * - top
     - ``kanun_demod``
     - wiring, root clock gates, reset synchronizers

Input samples
-------------

A beat is a cycle in which ``s_axis_tvalid`` is high at the input register. Sample k (0 to ``LANES`` - 1) of a beat is
``s_axis_tdata[16k+15:16k]``, with I in the low byte and Q in the high byte, each s8. Sample 0 is the
earliest in time. Invalid cycles carry no samples and advance no sample-rate state.

Cycle numbering
~~~~~~~~~~~~~~~

A beat captured by the input register at the rising edge that ends cycle ``t-1`` is *at the oscillator
stage* in cycle ``t``. Every schedule below counts from that cycle. A register "loaded in cycle c" takes
its new value at the rising edge that ends cycle c and shows it from cycle c+1 on.

Carrier oscillator
------------------

State: phase ``P`` (u32, 2^-32 cycle), frequency ``F`` (s48, 2^-48 cycle a sample) and rate ``R``
(s24, 2^-48 cycle a sample, per beat). The step per sample used for phases is ``f = F[47:16]``, the top 32
bits of F, taken mod 2^32.

For a beat at the oscillator stage in cycle t, the lane phases are

``theta_k = P + k * f   (mod 2^32),   k = 0..LANES-1``

with P and F as they stand in cycle t. They are formed in a register stage (loaded in cycle t), so the
recurrence itself drives only the adders for ``P + LANES*f`` and ``F + R``, and the lane offsets follow the
ramp.

In every cycle, in this order of priority:

1. Restart (a configuration load with restart, see the interface document, which lists everything a
   restart clears): P = 0, F = ``NCO_FREQ``, R = ``NCO_RATE``.
2. Otherwise, with a beat in cycle t: P = P + LANES*f. F = F + R + delta if a frequency correction ``delta``
   lands in cycle t, else F = F + R.
3. Without a beat: F = F + delta if a correction lands in cycle t, else F holds. P holds.

A rate update from the predictor landing in cycle t loads R (it does not change the F step of cycle t).

Derotator lanes
~~~~~~~~~~~~~~~

The lane phase selects a sine and cosine from a quarter-wave table of 256 entries,

``T[i] = round(2047 * sin(2*pi*(i + 0.5)/1024)),   i = 0..255``

With ``p = theta[31:22]`` (10 bits), quadrant ``q = p[9:8]`` and ``i = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - T[255-i]
     - T[i]
   * - 1
     - -T[i]
     - T[255-i]
   * - 2
     - -T[255-i]
     - -T[i]
   * - 3
     - T[i]
     - -T[255-i]

The derotated sample is ``d = x * exp(-j*2*pi*theta/2^32)``:

``dI = (xI*cos + xQ*sin) >>> 8,   dQ = (xQ*cos - xI*sin) >>> 8``

Both fit s12 without saturation (``|xI*cos + xQ*sin| <= 2*128*2047``). The products are registered inside the
multipliers (two cycles). The same table serves the output derotator.

Interpolator control
--------------------

The timing accumulator ``tau`` (u29: five integer bits, 24 fractional bits, in samples) and the step
``mu_step`` (u29, samples between interpolants, half a symbol) define the interpolant positions. The
control makes one decision per beat, in the beat's oscillator-stage cycle t, from the registered step
multiples ``m_k = k * mu_step`` (k = 0..LANES) as they stand in cycle t:

``c_k = tau + m_k,   k = 0..LANES``

``count`` is the number of k in 0..LANES-1 with ``c_k < LANES``. Interpolant k (k < count) has base
``b_k = floor(c_k)`` (0 to LANES-1) and fractional interval ``mu_k = frac(c_k)`` (24 bits). Then
``tau = c_count - LANES``. Because the step lies in [1.0, 32.0), ``tau`` stays in [0, mu_step) and count is 0
to LANES. A step of 32 samples gives the lowest symbol rate, 5 MBd.

Interpolants alternate between strobe (symbol) and midpoint. A toggle ``s`` (0 after reset and restart)
gives interpolant k of a decision the strobe flag ``(s + k) mod 2 == 0``, and ``s ^= count[0]``.

The step multiples are registered, so a step loaded in cycle u gives multiples in cycle u+1 and is used by
decisions from cycle u+2 on. After reset and restart ``tau = 0`` and the step is ``STEP_NOM``.

Farrow interpolators
--------------------

The derotated beats form a window ``w[0..2*LANES-1]``: the previous beat's derotated samples in
``w[0..LANES-1]`` and this beat's in ``w[LANES..2*LANES-1]``, sample 0 first. Before the first beat after reset the previous
beat reads as zeros. The decision for a beat applies to the window in which that beat is the newer half.

Interpolant k takes ``x0 = w[b_k]``, ``x1 = w[b_k+1]``, ``x2 = w[b_k+2]``, ``x3 = w[b_k+3]`` and lies between
x1 and x2 at ``mu_k``. With alpha = 1/2, each of I and Q is

``A = x3 - x2 - x1 + x0``  (s14)

``B = -x3 + 3*x2 - x1 - x0``  (s15)

``u = mu_k[23:14]``  (u10)

``u2 = (u * u) >> 10``  (u10)

``y = sat_12(x1 + ((A*u2 + B*u) >>> 11))``

This is ``x1 + v2*mu^2 + v1*mu`` with ``v2 = A/2`` and ``v1 = B/2``. The square ``u2`` is formed in the
control path in one cycle, so neither multiply waits on the other.

Gardner loop
------------

The interpolant stream, in order, alternates strobe and midpoint. For each strobe n that has a preceding
midpoint m and a preceding strobe n-1 (all since reset or restart), the timing error is

``e_n = (I_n - I_{n-1}) * I_m + (Q_n - Q_{n-1}) * Q_m``  (s26)

All errors of the interpolants of one decision are added, ``E = e_a + e_b`` (s27, zero, one or two terms).
The loop filter, with power-of-two gains ``TIMING_KP`` and ``TIMING_KI`` (shift amounts), is

``integ = integ + (E >>> TIMING_KI)``  (s32)

``mu_step = clamp(STEP_NOM - (E >>> TIMING_KP) - integ, 1.0, 32.0 - 2^-24)``

evaluated with the new integ, in s34 before the clamp. A late midpoint gives a positive error and a
shorter step, which brings the next interpolants earlier.

Schedule
~~~~~~~~

Relative to the oscillator-stage cycle t of the beat whose decision produced the interpolants:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t
     - decision (count, b_k, mu_k); lane phases loaded
   * - t+1
     - sine and cosine looked up; u2 formed
   * - t+2, t+3
     - derotator multiplies
   * - t+4
     - derotated beat formed and loaded
   * - t+5
     - window read, four samples an interpolant selected by b_k and loaded
   * - t+6
     - A, B and x1 loaded
   * - t+7, t+8
     - Farrow multiplies
   * - t+9
     - interpolants summed, saturated and loaded (with strobe flags)
   * - t+10
     - differences for the Gardner products loaded
   * - t+11, t+12
     - Gardner multiplies
   * - t+13
     - E loaded, with ``E >>> TIMING_KP`` and ``E >>> TIMING_KI``
   * - t+14
     - integ and mu_step loaded
   * - t+15
     - step multiples loaded
   * - t+16
     - first decision that uses the new step

So the errors of a decision in cycle t reach the decisions of cycle t+16 and later. From the interpolator
input (the window, cycle t+5) to the decision that uses the new fractional interval is 11 cycles, within the
budget of 12. An assertion in ``gardner_loop`` checks that every error reaches ``mu_step`` exactly 14
cycles after its decision.

Symbol pairs
------------

The packer keeps the strobe interpolants, in order, as symbols (I and Q, s12) and emits them in pairs
(symbol 0 the earlier). A pair is emitted in the cycle after the interpolants that complete it are loaded
(cycle t+10 for a decision in cycle t). A single symbol waits for the next one, also across a pause in the
beats. When the stream ends (no beat for ``DRAIN_TIMEOUT`` cycles, see Stream, fill and drain) and a symbol
waits, the packer completes the pair with a zero symbol (I = Q = 0), so the last symbol of a stream is not
held back. No symbol is inserted while a stream runs. Every later unit works on pairs, and numbers symbols
by a 16-bit *symbol index* n that counts every symbol leaving the packer since reset, the padding symbol
included.

Frame tracker
-------------

Frame structure
~~~~~~~~~~~~~~~

A PLFRAME starts with the 90-symbol PLHEADER (the 26-symbol SOF and the 64-symbol PLS code), followed by
``FRAME_SLOTS`` slots of 90 symbols. A 36-symbol pilot block follows every 16 slots unless it would end the
frame, so there are ``P = floor((FRAME_SLOTS - 1)/16)`` pilot blocks and
``FRAME_LEN = 90 + 90*FRAME_SLOTS + 36*P`` symbols. For a symbol at frame position s (0 at the first
header symbol):

* s < 90: header symbol, header index j = s.
* otherwise, with ``d = s - 90``, ``g = d div 1476`` and ``o = d mod 1476``: a pilot symbol with pilot index
  ``o - 1440`` if ``o >= 1440`` and ``g < P``, else a data symbol.
* The PL scrambler index is d for every symbol after the header, pilots included.

``FRAME_SLOTS`` must be 17 or more (every frame has pilot blocks). Values of the form 16k+1 and 16k+2 are not
supported, because their PH spacing (153 or 243 symbols, see reference centres) needs an ``OUT_RECIP_PH`` of
109,655 or 69,042, which does not fit in 16 bits. No DVB-S2 or DVB-S2X frame with pilots has such a slot
count. Examples: QPSK normal frames have 360
slots, 22 pilot blocks and 33,282 symbols. 8PSK normal frames have 240 slots, 14 pilot blocks and 22,194
symbols.

SOF detection
~~~~~~~~~~~~~

The SOF is found by the direction in which each symbol turns from the one before, which does not depend
on the residual carrier phase. pi/2-BPSK turns by +90 or -90 degrees from symbol to symbol. With
``Ih = I[11:6]`` and ``Qh = Q[11:6]`` (s6, the top six bits), the turn of symbol n is

``cross(n) = Qh(n)*Ih(n-1) - Ih(n)*Qh(n-1)``  (s13)

and for a symbol n,

``matches(n) = sum over i = 1..25 of [cross(n-25+i) * E_i > 0]``

with the expected turns of the SOF (0x18D2E82, sent MSB first in pi/2-BPSK), +1 for +90 degrees and -1 for
-90 degrees,

``E_1..E_25 = - - - - + + + + - + + + - + + - - + - - + - + + -``

A zero cross product matches neither. A *hit* at n is ``matches(n) >= SOF_THRESHOLD``, which marks n as
header index 25. Before 26 symbols have passed since reset, the cross products of the missing symbols read as
zero, and the symbol before the first reads as zero.

The top six bits cover the whole 12-bit range. The derotator's gain of 2047/256 takes an input magnitude of
128 to a symbol magnitude of 1024, so a signal near the full scale of the input gives symbols with Q at 1024
or more, or below -1024, in which Q[10] no longer repeats the sign bit. The run ``lockloss`` ends with the
case ``strong``, whose input has an RMS magnitude of 127 and whose carrier phase puts the SOF symbols that end
a pair near the Q axis, so that most of them lie beyond half scale. ``+test=strong`` runs the case alone.

Lock state
~~~~~~~~~~

The state is SEARCH, VERIFY or LOCKED (0, 1, 2). Symbols are processed one at a time, symbol 0 of a pair
first.

* SEARCH: a hit at n sets the frame position of n to 25 and the state to VERIFY, with a confirmation count
  of zero. The position then advances by one each symbol, wrapping at FRAME_LEN.
* VERIFY: at each symbol with position 25, a hit adds one confirmation, and the state becomes LOCKED when
  the count reaches ``LOCK_FRAMES`` (a lock-gained event). A miss returns to SEARCH.
* LOCKED: at each symbol with position 25, a hit clears the miss count and a miss adds one. When the miss
  count reaches ``UNLOCK_FRAMES`` the state returns to SEARCH (a lock-lost event).

Hits at other positions are ignored outside SEARCH. The state of a symbol is the state after its own
update. A symbol whose state is LOCKED carries its flags: *frame* at position 0 and *pilot* on every pilot
symbol. Other symbols carry no flags. Restart returns the state to SEARCH.

PL scrambler
~~~~~~~~~~~~

The scrambling sequences are those of the DVB-S2 standard (ETSI EN 302 307-1, section 5.5.4):
``x(i+18) = x(i+7) + x(i)`` and ``y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)`` (mod 2), with
``x(0) = 1, x(1..17) = 0`` and ``y(0..17) = 1``. For code number n,
``z(i) = x((i+n) mod (2^18-1)) + y(i)`` and ``R(i) = 2*z((i+131072) mod (2^18-1)) + z(i)``. A scrambled
symbol is the clean one times ``j^R(i)``.

The hardware keeps four 18-bit generators (bit k holds the sequence value k steps ahead): x from
``SCRAMBLE_X0`` (the x state at index n), x from ``SCRAMBLE_X1`` (at n + 131072), y from 0x3FFFF (index 0)
and y from 0x2FAA8 (index 131072). All four reload at each header symbol and step once for every symbol
after the header, two steps a cycle at most. The registers for code 0 are 0x00001 and 0x01008.

Pilot unit
----------

A *reference block* is a whole PLHEADER (90 symbols) or a whole pilot block (36 symbols) whose symbols all
carry the LOCKED state with a miss count of zero and belong to one stream (see the delay line). After a
missed SOF the blocks are not used, so a signal that has gone does not steer the loops while lock is still
held. A block that loses lock part way, or
in which a drain starts, is dropped. The references are numbered m = 0, 1, 2
... from the lock-gained event, and again from the start of each stream.

When the first pair of a new stream (see the delay line) reaches the pilot unit, the loop state is cleared as
at the lock-gained event. Numbering restarts, so the first reference of the stream is m = 0 and only sets
PHI_0, with no FLL step. fll_integ, S0, S1, the predictor's entry count and the history index start again from
zero. F and R keep their values. The oscillator advances only on beats, so it stood still through the gap, and
the old rate remains the best estimate until a window of 16 new entries refits it. A reference update in
progress completes first, because the first pair of a new stream reaches the pilot unit at least 48 cycles
after the last beat of the old one, and an update takes 19 cycles.

Correlation
~~~~~~~~~~~

Each symbol (I, Q) of a block adds a term to ``C = (CI, CQ)`` (s21 each).

* Pilot symbol with scrambling value R: first descramble, ``(dI, dQ)`` = (I, Q), (Q, -I), (-I, -Q) or
  (-Q, I) for R = 0, 1, 2, 3. The term is ``(dI + dQ, dQ - dI)``.
* Header symbol j with bit ``y_j`` (the SOF bits 25..0 for j < 26, then ``PLS_CODE`` bits 63..0) and
  ``a = 1 - 2*y_j``: the term is ``a*(I + Q, Q - I)`` for even j and ``a*(Q - I, -I - Q)`` for odd j.

Angle
~~~~~

A vectoring CORDIC gives the angle ``a_m`` (u16, 2^-16 cycle) of C:

1. x = CI, y = CQ (s24), z = 0 (u16). If x < 0: x = -x, y = -y, z = 0x8000.
2. For i = 0..13, with x and y of the previous iteration on the right: if y >= 0,
   ``x = x + (y >>> i)``, ``y = y - (x >>> i)``, ``z = z + A_i``; otherwise
   ``x = x - (y >>> i)``, ``y = y + (x >>> i)``, ``z = z - A_i``.

``A_0..A_13 = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1`` (``round(2^16 * atan(2^-i)/(2*pi))``).
Two iterations are done a cycle.

Unwrap
~~~~~~

``delta_m = (a_m - a_{m-1}) mod 2^16`` as s16, with ``delta_0 = 0``. The unwrapped phase is
``PHI_0 = a_0`` (zero-extended) and ``PHI_m = PHI_{m-1} + delta_m`` (s32, 16 integer and 16 fractional
bits of a cycle).

Reference centres
~~~~~~~~~~~~~~~~~

The angle of a block stands for the phase at its *anchor*: symbol 45 of a header and symbol 18 of a pilot
block (the half-symbol offset from the true centre is a fixed phase step of half a symbol, which the ramp
absorbs). The spacing kinds between consecutive references and their anchor spacings are:

.. list-table::
   :header-rows: 1

   * - kind
     - from, to
     - spacing (symbols)
   * - HP
     - header to first pilot block
     - 1,503
   * - PP
     - pilot block to pilot block
     - 1,476
   * - PH
     - last pilot block to next header
     - 63 + 90r, r = FRAME_SLOTS - 16P

Header to header does not occur, since every frame has pilot blocks. Anchors are at most 1,503 symbols
apart. When blocks between two references have been dropped, the kind still follows the types of the two
blocks (pilot block to pilot block PP, header to pilot block HP, pilot block to header PH), and the FLL and
the output derotator use that kind's reciprocal. QPSK 360-slot frames have r = 8 (PH spacing 783) and 8PSK
240-slot frames r = 16 (1,503).

FLL
---

For m >= 1, with the kind of the spacing from reference m-1 to m, the frequency error a sample is

``err = delta_m * RECIP_kind``  (s16 times u24, s40)

where ``RECIP_kind = round(2^32 / (spacing * samples_per_symbol))`` is programmed for HP, PP and PH. For
m = 0, err = 0. With shift gains ``FLL_KP`` and ``FLL_KI``,

``fll_integ = fll_integ + (err >>> FLL_KI)``  (s48)

``delta = (err >>> FLL_KP) + fll_integ``  (s48)

and delta is added to F as the oscillator section says. A residual phase that advances from block to block
means the carrier runs above the oscillator, so a positive delta raises F. fll_integ is cleared by reset,
restart, the lock-gained event and the start of a stream.

Pull-in range
~~~~~~~~~~~~~

The FLL sees only the wrapped phase step between references, so a frequency error is unambiguous only within
half a turn per anchor spacing. With the longest spacing of 1,503 symbols this is ``Rs / 3006``, about
+/-36 kHz at 108.75 MBd (+/-48 kHz at 145 MBd). The block is a tracking demodulator, and ``NCO_FREQ`` must be
loaded at restart with the acquisition stage's estimate, within that range of the true carrier. An offset of
a whole turn per pilot period (``Rs / 1476``, 73.7 kHz at 108.75 MBd and 98.2 kHz at 145 MBd) does not show
in the step between pilot blocks and can hold a false lock on 8PSK normal frames. The block has no frequency
detector on the header halves to catch this, and it remains an open weakness of the design.

Rate predictor
--------------

After the correction of reference m lands, the frequency history entry is ``x_m = F[47:16]`` (s32), F as
loaded in that cycle. The predictor keeps the sums over the last N = 16 entries,

``S0 = sum x_i``,  ``S1 = sum w*x_i``

with weights w = 0 for the oldest entry of the window and 15 for the newest. With the entry that leaves the
window ``x_old = x_{m-16}`` (zero for m < 16, so that no entry is subtracted that was never added):

``S1 = S1 - S0 + x_old + 15*x_m``  (s44, S0 before its update)

``S0 = S0 - x_old + x_m``  (s40)

The least-squares slope of a window of 16 evenly spaced entries is ``(12*S1 - 90*S0)/4080`` a reference,
and ``D = 2*S1 - 15*S0 = 680 * slope``. Then

``D24 = sat_24(D)``,   ``R = sat_24((D24 * RATE_SCALE) >>> 16)``

with ``RATE_SCALE = round(2^32 / (680 * beats_per_reference))`` (u16), programmed for the pilot period in
beats (1,476 symbols). R is loaded for m >= 15 only. Before that R keeps its value, which is ``NCO_RATE``
after a restart and the last fitted rate after a stream gap. S0, S1 and the entry count are cleared by reset,
restart, the lock-gained event and the start of a stream.

The fit assumes even spacing. At a frame boundary the window holds one HP spacing (1,503) and one PH
spacing (63 + 90r) in place of two PP spacings, so the sample times of the entries after the boundary are
off by ``27 - (1413 - 90r)`` symbols against the even grid, zero for r = 16 and -693 symbols for r = 8. A
frequency ramp of b a reference then gives a slope error of at most about ``|offset|/1476 * 12 * b * 8/4080``
for an entry in the window, a few percent of b for QPSK 360-slot frames, which the FLL removes at the next
references.

Reference update schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

Relative to cycle c0, in which the correlation term of the last symbol of block m is added to C:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - c0
     - last term added, C loaded
   * - c0+1
     - CORDIC pre-rotation loaded; C written to the correlation history
   * - c0+2 to c0+8
     - 14 CORDIC iterations, a_m loaded in c0+8
   * - c0+9
     - delta_m and PHI_m loaded; ``RECIP_kind`` loaded into the FLL's operand register
   * - c0+10
     - PHI_m written to the track history; the partial products of err with the low and high 12 bits of
       the operand loaded
   * - c0+11
     - err loaded as their sum, with ``err >>> FLL_KI`` and ``err >>> FLL_KP``
   * - c0+12
     - fll_integ and delta loaded
   * - c0+13
     - delta lands in F (the oscillator's rule for cycle c0+13)
   * - c0+14
     - S0 and S1 loaded; x_m written to the track history
   * - c0+15
     - D24 loaded; ``RATE_SCALE`` loaded into the predictor's operand register
   * - c0+16, c0+17
     - rate multiply
   * - c0+18
     - R lands (m >= 15)

For a pair produced by a decision in cycle t, the frame tracker holds the pair in cycles t+11 (quadrants and
differentials), t+12 (match counts), t+13 (lock state, positions and flags) and t+14 (scrambling values).
The pilot unit forms the terms in cycle t+15 and adds them in c0 = t+16. The last symbol of a block
reaches the pilot unit in cycle t+15, and R lands in cycle t+34: 19 cycles, within the budget of 26.
``x_old`` is read from the track history while the block is still arriving, so the one memory read in the
update is done before c0. An assertion in ``doppler_predictor`` checks that every update lands 18 cycles
after its c0.

History memories
~~~~~~~~~~~~~~~~

Both are circular buffers indexed by m, which restarts at the lock-gained event and at the start of each
stream, so each new stream writes again from word 0.

* ``u_hist_corr`` word ``m mod 256``: ``{CQ[20:5], CI[20:5]}`` (CI in the low half).
* ``u_hist_track`` word ``2*(m mod 128)``: PHI_m. Word ``2*(m mod 128) + 1``: x_m.

The read of ``x_old`` uses word ``2*((m-16) mod 128) + 1``.

Delay line
----------

Each pair from the frame tracker is written, one symbol a word, as
``{6'b0, pilot, frame, Q[11:0], I[11:0]}``. Pairs are numbered by a write index w (mod 1024). Pair w goes
to bank ``w mod 2`` (bank 0 is ``u_ram0`` and ``u_ram1``, bank 1 is ``u_ram2`` and ``u_ram3``, symbol 0 in
the lower-numbered macro) at address ``(w >> 1) mod 512``.

``DELAY_PAIRS`` (D, odd, 801 to 1,021) sets the delay. In steady flow each write of pair w is accompanied by
a read of pair w - D, which lies in the other bank because D is odd. D covers the longest anchor spacing
(1,503 symbols), half the longest block (45 symbols) and the reference update latency (at most 26 cycles,
52 symbols): 1,600 symbols or 800 pairs. So the reference after any anchor is always known when the output
reaches that anchor.

Stream, fill and drain
~~~~~~~~~~~~~~~~~~~~~~

A stream starts with the first pair after reset or after a drain has started. Every pair belongs to the
stream in which it was written, and the start of a stream also restarts the reference numbering of the
carrier loops (see the pilot unit). Its first D pairs are written
without reads, so ``m_axis_tvalid`` stays low until D pairs of the stream have been written and no stale
word leaves the macros. From then on each write brings a read of the pair written D pairs before it.

A stream ends when no beat has arrived for ``DRAIN_TIMEOUT`` cycles (48 or more). The input stage marks the
end in that cycle, the packer pads a waiting symbol at once, and the line drains 10 cycles later, between
the write of the padded pair (6 cycles after the end) and the first pair of a stream that starts with the
next beat, which reaches the line at least 12 cycles after the end. The drain reads the pairs of the stream
that are still unread, oldest first, one a cycle. A new stream's write always takes its bank. A drain read
that falls in the bank being written waits one cycle. Since the drain then moves to the other bank while
writes alternate, the drain loses at most one cycle for each write, and a new write never reaches a slot
whose pair is still unread as long as D is at most 1,021. The drain ends when every pair of the old stream
has been read. If the new stream's D is at least the old stream's delay, this is before the new stream has
written D pairs, because the first new pair reaches the line at least 12 cycles after its beat. With a
smaller D the new stream can reach D unread pairs while the drain still reads. Its reads then start with its
writes after the drain's last read, and the stream keeps as its delay the number of unread pairs that it has
reached by then (one more if that number is even, because the read and the write of one cycle must fall in
different banks). So the old stream's pairs leave in order, each once, followed by the new stream's pairs
after its fill.

Drained pairs are derotated as in steady flow. A symbol that lies between two references of its stream takes
the ramp between them, and only the symbols after the stream's last anchor keep the last angle and step.

The back-end clock gate stays open while pairs remain unread.

Output derotator
----------------

Each symbol is derotated by the residual phase ramp between reference anchors. For each reference m the
output side receives the anchor's symbol index ``n_m``, PHI_m and the kind of spacing to the next reference.
The ramp step from reference m to m+1 is

``sigma_m = ((PHI_{m+1} - PHI_m) * OUT_RECIP_kind) >>> 8``  (s32 times u16, kept to 32 bits)

with ``OUT_RECIP_kind = round(2^24 / spacing)`` programmed for HP, PP and PH, in units of 2^-32 cycle a
symbol. The output phase ``phi`` (u32, 2^-32 cycle) and step ``sigma`` (s32) start at zero after reset. For
each output symbol with index n, in order:

* if n is the anchor of reference m: ``phi = PHI_m[15:0] << 16``, and ``sigma = sigma_m`` if reference m+1
  is known and belongs to the same stream (else sigma keeps its value);
* otherwise ``phi = phi + sigma``.

The symbol is then derotated with ``p = phi[31:22]`` through the table of the derotator lanes:

``oI = sat_12((I*cos + Q*sin) >>> 11),   oQ = sat_12((Q*cos - I*sin) >>> 11)``

Reference m+1 is the next reference of the same stream, also across a lock-gained event, where the pilot
unit numbers its references from zero again. It is known from cycle c0+13 of its own update, when its
ramp step can be formed, and the output side checks this when the anchor's pair reaches it. Within a stream
this is always true at anchor m when the two anchors are at most 1,503 symbols apart (see the delay line).
At the end of a stream the last reference has no successor,
so its symbols leave with the last angle and step, as a drain requires. Flags pass unchanged.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - clk
     - ``clk``
     - 12.5 ns in func, 50 ns in shift
     - main
   * - pclk
     - ``pclk``
     - 40 ns in func, 50 ns in shift
     - asynchronous to clk

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is asserted asynchronously and released
through a two-stage synchronizer (``sync_reset``) in its own domain, and no register is cleared
asynchronously by the other domain's reset. The other domain's reset arrives only as data, through a
two-stage synchronizer (``sync_bit``) of ordinary registers cleared by the receiving domain's own reset:

* The output of the pclk reset synchronizer, which stays low for at least two pclk cycles, is synchronized
  into clk. While it shows the pclk domain in reset, the clk end of the crossings is held clear, and with it
  any pending history access that holds the carrier-loop gate open.
* The clk domain's reset state is held on the clk side for 16 clk cycles (200 ns) after the clk reset
  synchronizer releases, so that even a short ``rst_n`` pulse lasts several pclk cycles, and is then
  synchronized into pclk. While it shows the clk domain in reset, the pclk end of the crossings is held
  clear. This is the ``STATUS.CLK_RESET`` bit, and it makes a pending history read or a load request
  complete with ``apb_pslverr``.

A word that crosses with a handshake is stable while the handshake is open, but the other domain's reset
can clear it at any moment. The clk side therefore captures the held configuration words, ``CTRL.RESTART``
and the restore flag in the cycle in which it sees the load request, and commits them to its configuration
registers three cycles later, only if its synchronized view of the pclk reset has stayed inactive
meanwhile. A pclk reset asserted before the capture has crossed by then. A dropped capture leaves a take
owed, so the restore that follows ``presetn`` takes the pclk side's reset values. In the same way the pclk
side's restore copy of the clk side's registers stands only if ``CLK_RESET`` has stayed 0 for three pclk
cycles after it. Otherwise the register file returns to its reset values, which the automatic load after
the clk reset then takes. A load request that was raised before a clk reset is not seen by the clk side
until its 16-cycle hold has ended, and by then the pclk side has dropped it.

The pclk synchronizer reads as reset until it has sampled the clk side, so ``CLK_RESET`` also reads 1 for a
few pclk cycles after ``presetn`` (kanun-DEMOD interface, section Resets). On the clk side the status
snapshot is held from the clk reset until the
end of the 16 cycles, because the pclk side can still take it until the reset state has crossed. The
interface document gives what each reset does at the ports and registers, and how the register file is
restored after ``presetn``.

The clk registers stand behind three root clock gates (``clock_gate``, sky130_fd_sc_hd__sdlclkp_4 with its
test enable on ``scan_en`` or ``test_mode``):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open while
   * - lanes
     - oscillator, derotators, interpolator control, Farrow lanes, Gardner loop, packer
     - a beat is in the pipeline (36 cycles after the last beat), a stream end's padded pair is on its way
       to the pilot unit (until the drain), a frequency or rate update is pending, a configuration load or
       restart is pending
   * - back end
     - frame tracker, pilot unit, delay line, output derotator, output stage
     - a pair is in flight from the packer, the delay line holds unread pairs or drains, a reference update
       is pending for the output side, a configuration load is pending
   * - carrier loops
     - FLL, predictor, history memories and their control
     - a reference block or update is in progress, an APB history access is pending until its data is
       registered, a configuration load is pending

The busy flags of the units are registered, and each gate's enable is the OR of its flags taken one cycle
ahead into a flop that stands beside the gate and runs on the ungated clock. A flag therefore holds its
gate open one cycle after it falls. That extra edge finds the gated logic idle, and the bench passes bit
for bit with it. Gated logic wakes only from the ungated side, so every wake-up term is taken a cycle
ahead:

* the input beat, through the activity flag's next value (``s_axis_tvalid`` at the input register),
* a configuration load, through ``load_pending``, which is high in the two cycles before the commit and
  the load,
* an APB history access, through ``history_pending``, which precedes ``history_request`` by one cycle,
* the padded pair of a stream end, through the input stage's ``pad_window``, which is high from the stream
  end until the cycle before the drain. The pair reaches the pilot unit about six cycles after the stream
  end, when the lanes gate has closed, and a reference symbol in it raises the pilot unit's loop flag.

Work handed from one group to another finds the next gate open, because the enables nest: the back-end
enable contains every lanes flag, the carrier-loop enable contains every back-end flag, and the lanes
enable contains the pilot unit's loop flag and the FLL and predictor flags, so a pair leaving the
packer, a block reaching the pilot unit and an update landing in the oscillator each arrive while their
receiving gate is already open. The one pair that reaches the pilot unit after the lanes gate has closed is
the padded pair of a stream end, which ``pad_window`` announces. The output pipeline (output derotator stages and ``m_axis_tvalid``) is
among the back-end flags.

The input stage, the gate enable flops, the reset synchronizers and the clk end of every crossing (the
synchronizers, the request and acknowledge state, the 16-cycle reset hold count and the status snapshot)
are ungated, and so are the captured configuration words. Only the configuration registers of the clk
side run on the carrier-loop clock, and they load only in the commit cycle, which ``load_pending`` opens.

Where arithmetic reads a configuration word, a register beside it takes the word, or the word's shift of
a value, one cycle before the cycle that reads it: the FLL's reciprocal operand, the FLL's and the timing
loop's errors shifted by their gains, and the predictor's scale operand. It takes the word as it stands
after that edge, which is the captured word in a commit cycle that takes and the configuration register
otherwise, so the multiply or add that follows starts from a local register and its result is the same
as if it read the configuration register itself. Every gated clock passes the commit edge, so no load
can fall between the two cycles unseen. Assertions in ``carrier_fll``, ``gardner_loop`` and
``doppler_predictor`` check in every bench run that each such register equals what the configuration
registers give in the cycle that reads it.
The drain cycle opens the back-end gate from the input stage, which marks the stream end. With no beats the
gates close once the pipelines and the drain have finished, which sets the idle power. Assertions in the RTL check in every bench run that each gate passes every edge
that its busy flags ask for, and that a history access, an oscillator update, a drain and a configuration
load hold their gates open. The run ``drain`` ends with the case ``padded_block``, whose first stream ends with
the first symbol of a pilot block in the padded pair and whose second ends with the first symbol of a
PLHEADER there. ``+test=padded_block`` runs the case alone.

The modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1, test_mode = 1, both clocks
at 50 ns). In test_mode the reset synchronizers pass the raw reset and the clock gates pass the clock. There
are 16 scan chains. Chain 15 holds the pclk registers and chains 0 to 14 the clk registers, balanced by
length. No chain mixes clocks or ends on a synchronizer's first stage. The scan ports stand in the RTL with
``scan_out`` driven low, and scan insertion connects them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_delay.u_ram0`` to ``u_ram3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - delay line, one symbol a word
   * - ``u_hist_corr``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - per-reference correlation
   * - ``u_hist_track``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - per-reference unwrapped phase and frequency

Each macro stands behind a wrapper (``sram_512x32``, ``sram_256x32``) that registers the read data at the
next rising edge, since the macro gives it after the falling edge. Only port 0 is used. Port 1 is tied
inactive in the wrapper (``csb1`` high, ``clk1`` low, address low). Port 0 is deselected while
``scan_en`` is high, so scan shift never writes the macros. SRAM contents survive reset and are never read
before they are written.

Floorplan
---------

The core is a rectangle of 3:2, width along the data flow. The plan counts utilization as standard-cell
area (taps included) over the row area left after macros and their halos, and starts at 46%. With about
0.55 mm2 of cells after scan and 1.52 mm2 of macros (4 x 683.1 x 416.54 um plus 2 x 479.78 x 397.5 um), the
core is near 2.08 x 1.39 mm. The sign-off figure utilisation_pct counts macros over the whole core and reads
about 72% for this outline. The outline is set from the measured cell area at RTL freeze.

The three-lane netlist has 0.59 mm2 of cells before scan, so the trial floorplan uses a core 2,125 um wide
and 1,393 um high. The height is not free: the channel-facing edge of each macro must enter its 6.9 um
routing cell by about 0.8 um, so the floorplan script picks the row count near the 3:2 height that meets
this, and the core area moves in steps. At 2,125 um the utilization is 47.7% (72% for utilisation_pct) and
the aspect ratio 1.53. At 2,135 um the height stays, the ratio reaches 1.533 and leaves the 3% band that
the floorplan check holds, and the next step, at 2,140 um, gives 42.8%.

The script may set the north edge up to 12 rows from the 3:2 height, so a small change of the width can
move the height by up to 24 rows (65.3 um). At a width of 2,125 um that adds or removes about 0.139 mm2 of
free rows to the 1.28 mm2 of the current floorplan, a factor of 0.90 on the utilization. A step that crosses
46% from U to 0.90 U is worst for the target when both sides are equally far from it, at U = 48.4% and
0.90 U = 43.6%. Choosing the width on the nearer side therefore always reaches 46% within 2.4 points, and
the floorplan check holds the floorplan stage's database to 46% +- 2.5 points. The placed and final
databases, which include scan flops, the clock tree and repair buffers, are held to at most 60%.

The macros stand in two rows on the north and south core edges with their port-0 faces (bottom and left in
the macro's own frame) toward the centre: R0 in the north row and MX in the south row. Each row holds, from
the west, two delay-line macros and a history macro, which sits over the pilot unit and loops because the
history read is inside the reference update. The west-end macros are mirrored (MY north, R180 south) so the
side pins of port 0 face a gap. Gaps are at least 60 um and carry soft placement blockages. The south row's
east gap is widened for the APB pins and the register file. Its mouth, about 220 um wide, is its only way to
the channel, and met2 and met4 cross it with about 500 tracks after the layer adjustments, so a partial
blockage holds the gap's cells to a quarter of its rows in global placement. The detailed placer takes such a
blockage as closed, so it is taken out once global placement ends, and the floorplan check holds the placed
gap to the same quarter. The channel between the rows, about 550 um high,
holds the logic in data-flow order: lanes with the oscillator and timing loop in the west 1.4 mm behind the
input registers, then the frame tracker, pilot unit and loops, and the delay-line control, output derotator
and output registers at the east edge. The delay-line buses lie outside every loop and get a register stage
at their macros.

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps over the rows and met5
horizontal straps over the whole block, where the chip grid joins it. The static drop limit is 2% of 1.8 V
on each rail, with 4 mW for each 512x32 macro and 3 mW for each 256x32 macro.

Each root gate stands at the centroid of its own group's sinks, with its enable flop beside it: the lanes
gate in the west, the carrier-loop gate under the history macros and the back-end gate toward the east. The
trunk (the port's net, the nets between trunk buffers, and each root gate's output net up to the first
buffer of its tree) routes on met3 and met4 at twice minimum width and spacing, with its layers and rule
assigned before global routing. Its buffers are placed so that the three gates see nearly equal arrival.
Below each gate the tree has two or three levels of clock buffers, each leaf driving at most 16 sinks from
its cluster's centroid. ``clk`` enters where the longest trunk is shortest, and the integration notes give
its position. The ``pclk`` registers are placed freely in the channel beside the mouth of the south
row's widened gap, with their own tree; a placement region that held them in the gap made the global placer
diverge.

The ungated registers, the enable flops among them, take their clock through a branch of buffers as deep
as a gated tree, with a buffer in place of the gate, so that every clk register lands in one window.
Insertion delay is budgeted at 1.4 ns from the pin to the gate outputs and 1.9 ns below them at the aged
slow corner, which leaves room for the 5% late derate under the 3.5 ns cap, with skew within clk at most 0.6 ns, clock transition at most 0.5 ns,
at most 150 ps of transition at the register clock pins at tt_025C_1v80, and no clock buffer above a
fanout of 16.

Timing corners
--------------

.. list-table::
   :header-rows: 1

   * - corner
     - use
   * - ss_100C_1v60_aged
     - setup; the kit's ss Liberty with every cell delay and output transition scaled by 1.08, derived at
       build time; the SRAM typical views aged the same way
   * - ss_100C_1v60
     - hold at slow
   * - tt_025C_1v80
     - typical, power
   * - ff_n40C_1v95
     - hold at fast

Setup uncertainty is 0.4 ns and hold uncertainty 50 ps, with 5% derates on cells and nets and 10% on the
SRAMs, which have only a typical view.
