kanun-DEMOD mutants without a test
==================================

The testbench sees ``kanun_demod`` only at its ports. The sign-off's mutants check simulates every mutant on
a flattened netlist of the RTL, in which the internal names of the RTL no longer exist, so a check on a
gated clock or a busy flag by hierarchical name could not run there, and the bench never reaches inside the
design. A mutant that changes nothing at the ports, in either mode, therefore has no test. The mutant
numbers below are those of the check's own list for the current RTL (default seed). The list stays the same
while the RTL is unchanged.

Survivors answered by a run
---------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - what the run checks
   * - 9
     - ``write_index[0]`` stuck at 1 in the unread-pair count of ``symbol_delay``
     - ``fill``
     - ``STATUS.OUTPUT_ACTIVE`` reads 0 while the input pauses with exactly ``DELAY_PAIRS`` pairs written
   * - 18
     - ``!timed_out`` inverted in the stream end of ``axis_input``
     - ``drain``
     - after the case, a pause of ``DRAIN_TIMEOUT`` - 1 idle cycles keeps a short stream and a pause of
       exactly ``DRAIN_TIMEOUT`` cycles ends it, with the first drained beat ``DRAIN_TIMEOUT`` to
       ``DRAIN_TIMEOUT`` + 64 cycles after the last beat before the pause
   * - 19
     - ``config_window`` inverted in ``kanun_demod``
     - ``fill``
     - beats of one constant sample run through a ``rst_n`` pulse, and the output from the first beat
       that the automatic load lets in matches the model
   * - 105
     - ``stream_open`` kept set when a drain starts in ``symbol_delay``
     - ``lowrate``
     - after the case, six streams of one beat each leave at most one pair each, and ``STATUS`` then
       shows neither ``OUTPUT_ACTIVE`` nor ``DRAINING``
   * - not in the list
     - ``previous_top`` in ``frame_tracker`` loaded from ``pair_symbols[47:41]``, which keeps Q[10:5] of
       the symbol that ends a pair
     - ``lockloss``, case ``strong``
     - the output beats, lock interrupt, ``STATUS`` and history reads match the model bit for bit while
       most SOF symbols that end a pair have Q at half scale or more

Mutant 18 marks the stream end one cycle late, in the second cycle at or above ``DRAIN_TIMEOUT``. After a
longer pause this only moves the drain by one cycle, which the drain window of every run allows. A pause of
exactly ``DRAIN_TIMEOUT`` idle cycles must end the stream in the cycle of the next beat, and the mutant
lets that beat continue the stream instead. The drain run therefore sends 600 beats of the case's samples
(fewer than ``DELAY_PAIRS`` pairs, so no beat leaves while the stream runs), pauses for one cycle less than
``DRAIN_TIMEOUT``, sends 600 more, pauses for exactly ``DRAIN_TIMEOUT`` cycles and sends one last beat. The
first output beat must then be the drain of the first stream. With the mutant the drain waits for the end
after the last beat, and its first beat comes 151 cycles after the last beat before the pause instead of 85
(``DRAIN_TIMEOUT`` 64).

Mutant 19 keeps every gate open except in the two cycles that follow a load. The step multiples of the
restart then miss their edge, and the first beat after the load is placed with the multiples held before
the restart. Only a beat in the first cycle after the load shows it. The cycle of the load is not visible
at the ports, so the case gives every beat the same samples and lets the oscillator alone make a tone of
them. The symbols then do not depend on which beat is taken first.

Mutant 105 leaves ``stream_open`` set once a drain has started, so the next stream end starts a drain even
when that stream wrote no pair. With nothing unread, the drain reads on until its read index wraps round to
the end mark, and about a thousand stale pairs leave. Every stream of the cases writes pairs, so only a
stream whose beats form no symbol shows it. The lowrate case runs at 24 samples a symbol, so a beat of three
samples forms one symbol at most and most beats form none. Its run ends with six streams of one beat, each
followed by more than ``DRAIN_TIMEOUT`` idle cycles, and each may leave only the padded pair of a symbol
that it formed.

The fault in ``previous_top`` doubles the term of the previous symbol's Q and keeps its sign while Q stays
within half of the 12-bit range, which leaves every exact quarter turn as it was. Only symbols at half scale
or more, where Q[10] no longer repeats the sign bit, turn the cross product over. The case ``strong`` comes
in at full scale with a carrier phase that puts the SOF symbols that end a pair near the Q axis. With the
fault its SOF match counts fall from 25 to 15, 18 and 17 against a threshold of 22, and the block never
locks. The case is not built for the I half of the same register. With its carrier phase the SOF symbols
that end a pair lie near the Q axis, so a load of ``pair_symbols[34:29]`` in place of ``[35:30]`` is not
expected to show, and no run of that fault was made. A second case with the carrier phase turned the other
way would be needed for it.

Mutants that no run can tell apart
----------------------------------

With each of the mutants below, every run of the bench gives the same output beats, APB responses and
interrupt edges, in the same cycles, as without it.

**Mutant 16, the history-read term of the busy flag of** ``history_access`` **inverted.** The flag is then
high in every cycle without a history read, so the carrier-loop gate stays open when it should close. The
registers behind that gate (FLL, predictor, history control and the clk-side configuration copies) load only
on their own valid flags, a restart or the configuration take, and the read registers of the SRAM wrappers
are used only in the cycles of a read. The extra edges change no register that reaches an output. In the
cycle of a history read the flag may fall, but a history read follows the beat of its pair by about 20
cycles, and the input stage holds every gate open for 36 cycles after a beat. The fault costs clock power
in idle, which no output of the block shows.

**Mutant 22, the test enable of the back-end gate stuck at 0.** The test enable matters only with
``scan_en`` or ``test_mode`` high. In the RTL the scan ports are placeholders (``scan_out`` is driven low),
so with the mutant the gate merely closes when its busy flags allow, as in functional mode, and the back-end
registers need no edge while it is closed. The fault would stop the shift of the back-end chains, which
exist only after scan insertion, and the scan shift simulation of the final netlist shifts every chain
through its gate.

**Mutant 101,** ``newest_phase`` **of the output derotator loaded in every cycle.** The pilot unit changes
``ref_phase`` only at the edge that raises ``ref_valid``, and ``newest_phase`` is read only in a
``ref_valid`` cycle, to form the step difference. In that cycle both versions hold the phase of the
previous reference, so the mutant is equivalent. The sign-off's proof did not finish within its time limit.

**Mutant 103, the timed-out term of the stream end stuck at 0.** The stream end then stays high for as long
as the idle count stays at or above ``DRAIN_TIMEOUT``, instead of for its first cycle only. The packer pads
a waiting symbol in the first of these cycles, and no later symbol can reach it in the pause, because a
beat leaves the lanes within 36 cycles and ``DRAIN_TIMEOUT`` is at least 48. The held drain request starts
a drain only while ``stream_open`` is set, which the first drain clears. It falls 10 cycles after the beat
that ends the pause, and the first pair of the new stream reaches the line at least 12 cycles after that
beat, so no second drain can start. After a reset the count rests saturated, but ``stream_open`` is clear
and the packer holds no symbol. The held request also keeps the back-end gate open through every pause,
which costs idle power and reaches no output.

**Mutant 109, the window-full compare of the pilot unit stuck at 1.** The history read of the leaving entry
``x_old`` then also runs at the start of references 1 to 15 of a lock or a stream. The predictor uses
``x_old`` only once its window holds 16 entries, and the read at the start of that reference replaces the
register first, so the extra reads reach no symbol. Each one takes the track macro for one cycle, which can
delay an APB history read by one clk cycle. The interface fixes no latency for a history read (it holds
``apb_pready`` low until the data returns), so no run can require one.
