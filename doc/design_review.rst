kanun-DEMOD design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below was worked through a concrete case, checked against the plan and the SRAM views, and the plan
was corrected before the RTL was written. The last column names the testbench run (``+test=NAME``) or the
layout run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Across a frame boundary the pilot blocks are 2,250 symbols apart for a QPSK normal frame and 3,006
       for 8PSK, more than the 2,046-symbol delay line holds, and a fixed pilot spacing gives the wrong
       output ramp, FLL step and predictor spacing there.
     - serious
     - The whole PLHEADER is a phase reference (the PLS code is programmed), so anchors are at most 1,503
       symbols apart. The three spacings have programmed reciprocals in the FLL and the output derotator.
     - ``workload`` (QPSK, 360 slots, two frame boundaries) and ``lowrate`` (8PSK, 240 slots), every output
       symbol against the model
   * - R2
     - Lane phase registers that each step by four times the frequency keep their start offsets, so after
       a 1 MHz move lane 3 is 3.4 degrees off in a four-sample pattern the pilot loop cannot remove.
     - serious
     - One phase register. Lane phases are phase plus k times frequency, formed in the stage after the
       recurrence.
     - ``workload`` (Doppler ramp) and ``fll_step``, each derotated lane reaching the output through the
       model comparison
   * - R3
     - SRAM contents survive reset, so the delay line returned stale words with false flags and the
       predictor subtracted history entries it never added.
     - serious
     - ``m_axis_tvalid`` stays low until D pairs of a stream are written. The predictor counts entries and
       subtracts none before 16 are in.
     - ``reset_clk`` and ``reset_apb`` (reset in mid-traffic, no beat before the fill, the predictor past
       16 references against the model); gate-level simulation from random memory contents is not run
       yet
   * - R4
     - Toggle crossings lost or replayed state when one domain was reset alone, and a read pending at a
       short ``rst_n`` pulse could hang the bus.
     - serious
     - Four-phase request and acknowledge with both ends reset by either reset, a configuration load and a
       status snapshot after either reset, and ``apb_pslverr`` for an access pending at a reset.
     - ``reset_clk`` and ``reset_apb`` after one and after two configuration writes, with an access in the
       first cycle after each reset
   * - R5
     - With no samples the carrier-loop gate stayed closed, so an APB history read never completed, and an
       oscillator update landing after the lanes gate closed was lost.
     - serious
     - A pending history read holds the carrier-loop gate open, and a pending oscillator update holds the
       lanes gate open.
     - ``idle`` (history reads after the gates close) and ``drain`` (four streams, the oscillator state
       seen through each next stream's output); no case yet stops a stream in the cycles right after a
       reference block
   * - R6
     - With the history macros at the west end over the lanes, the pilot unit and loops were 1.3 to 1.8 mm
       from the history pins read inside the 26-cycle update.
     - serious
     - Each macro row holds two delay-line macros and then a history macro, over the pilot unit and loops.
       The delay-line buses get a register stage at their macros.
     - placed run place-l3e: layout picture and placed distances (track history 270 to 340 um from the
       FLL and predictor)
   * - R7
     - Programmable Gardner gain multipliers and a two-cycle mu squared gave 13 to 14 cycles against the
       12-cycle budget.
     - serious
     - Power-of-two gains applied as shifts, mu squared in one cycle, an 11-cycle schedule.
     - assertion in ``gardner_loop`` in every run, schedule in the specification
   * - R8
     - The block angle is the phase at the block centre, so with the minimum delay of the first plan the
       last 18 to 28 symbols of each block left before the next angle existed at 10 MBd.
     - serious
     - The ramp runs between anchors. D covers the longest spacing, half the longest block and the update
       latency, 801 pairs at least.
     - ``lowrate`` (10 MBd), every symbol's phase through the model comparison
   * - R9
     - The delay line moved only when new symbols came, so the last D pairs of a stream waited for the next
       stream and left with an unrelated phase.
     - serious
     - After ``DRAIN_TIMEOUT`` idle cycles the line drains with the last angle and step. The specification
       orders a drain against a new fill.
     - ``idle`` (every symbol leaves) and ``drain`` (traffic restarts during a drain)
   * - R10
     - The port-0 side pins of the west-end macros faced the core edge, and some port-1 tie pins lie on the
       port-0 face.
     - minor
     - West-end macros mirrored (MY north, R180 south). Ties come from the channel.
     - floorplan check in CI (orientation)
   * - R11
     - The unit table summed to 40,700 cells, not the total stated.
     - minor
     - Total corrected, outline about 2.08 x 1.39 mm.
     - first synthesis counts in the runs (70,987 cells at four lanes, 62,256 at three)
   * - R12
     - The 46% starting utilization differs from the sign-off figure utilisation_pct, which counts macros
       over the core (about 72% here).
     - minor
     - The plan defines 46% as standard-cell area over the row area and quotes both.
     - floorplan check in CI, which prints both figures
