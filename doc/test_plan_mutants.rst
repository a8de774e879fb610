kanun-DEMOD mutants without a test
==================================

The testbench sees ``kanun_demod`` only at its ports. The sign-off's mutants check simulates every mutant on
a flattened netlist of the RTL, in which the internal names of the RTL no longer exist, so a check on a
gated clock or a busy flag by hierarchical name could not run there, and the bench never reaches inside the
design. A mutant that changes nothing at the ports, in either mode, therefore has no test. The mutant
numbers below are those of the check's own list for the frozen RTL (default seed). The list stays the same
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
     - ``config_window`` inverted in ``kanun_demod``
     - ``fill``
     - beats of one constant sample run through a ``rst_n`` pulse, and the output from the first beat
       that the automatic load lets in matches the model

Mutant 18 keeps every gate open except in the two cycles that follow a load. The step multiples of the
restart then miss their edge, and the first beat after the load is placed with the multiples held before
the restart. Only a beat in the first cycle after the load shows it. The cycle of the load is not visible
at the ports, so the case gives every beat the same samples and lets the oscillator alone make a tone of
them. The symbols then do not depend on which beat is taken first.

Mutants that no run can tell apart
----------------------------------

**Mutant 7, the rate register of the oscillator without reset.** ``carrier_nco`` reads R only on a beat.
After ``rst_n`` beats are refused until the automatic load, and that load always restarts, which loads R
from ``NCO_RATE`` before the first beat can be taken. The value that R holds between the reset and the load
reaches no output.

**Mutant 16, the history-read term of the busy flag of** ``history_access`` **inverted.** The flag is then
high in every cycle without a history read, so the carrier-loop gate stays open when it should close. The
registers behind that gate (FLL, predictor, history control and the clk-side configuration copies) load only
on their own valid flags, a restart or the configuration take, and the read registers of the SRAM wrappers
are used only in the cycles of a read. The extra edges change no register that reaches an output. The
fault costs clock power in idle, which no output of the block shows.

**Mutant 22, the test enable of the back-end gate stuck at 0.** The test enable matters only with
``scan_en`` or ``test_mode`` high. In the RTL the scan ports are placeholders (``scan_out`` is driven low),
so with the mutant the gate merely closes when its busy flags allow, as in functional mode, and the back-end
registers need no edge while it is closed. The fault would stop the shift of the back-end chains, which
exist only after scan insertion, and the scan shift simulation of the final netlist shifts every chain
through its gate.

**Mutant 100,** ``newest_phase`` **of the output derotator loaded in every cycle.** The pilot unit changes
``ref_phase`` only at the edge that raises ``ref_valid``, and ``newest_phase`` is read only in a
``ref_valid`` cycle, to form the step difference. In that cycle both versions hold the phase of the
previous reference, so the mutant is equivalent. The sign-off's proof did not finish within its time limit.

**Mutant 108, the window-full compare of the pilot unit stuck at 1.** The history read of the leaving
entry ``x_old`` then also runs at the start of references 1 to 15 of a lock or a stream. The predictor uses
``x_old`` only once its window holds 16 entries, and the read at the start of that reference replaces the
register first, so the extra reads reach no symbol. Each one takes the track macro for one cycle, which can
delay an APB history read by one clk cycle. The interface fixes no latency for a history read (it holds
``apb_pready`` low until the data returns), so no run can require one.
