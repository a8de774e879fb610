kanun-DEMOD design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below was worked through a concrete case, checked against the plan and the SRAM views, and the plan
was corrected before the RTL was written. The last column names the testbench run (``+test=NAME``) or the
layout run that covers the finding. The reset tests (``reset_clk``, ``reset_apb`` and the others) are parts
of the run ``resets`` and can be run alone with ``+test=resets +only=NAME``.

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
     - Four-phase request and acknowledge. Each domain clears its end asynchronously with its own reset
       and the other end synchronously when the other reset arrives as data (see S1). A status snapshot
       follows either reset, a load follows ``rst_n`` and a restore follows ``presetn`` alone, and an
       access pending at a reset ends with ``apb_pslverr``.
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

Second review
-------------

A second reading of the plan and the requirements gave five more cases. Each was turned into a test or a
model check and run on the design, and the plan was settled where it had left the behaviour open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Each domain's crossing flops were cleared asynchronously by the other domain's reset, which could
       change them just before an edge of their running clock. The APB state machine or the pending
       history access could then see a half-cleared handshake.
     - serious
     - Each domain clears asynchronously only with its own reset. The other reset crosses as data through
       a two-stage synchronizer (the clk reset held 16 cycles for pclk) and clears the crossing ends
       synchronously.
     - ``reset_clk`` (a pending read ends with ``apb_pslverr`` within four pclk edges, ``CLK_RESET`` seen
       after a 10 ns pulse) and ``reset_apb``. A zero-delay run cannot show the metastable hazard itself,
       so the structure is left to the sign-off crossing check on the final netlist.
   * - S2
     - The FLL sees only the wrapped phase step between references, so an offset of one turn per pilot
       period (98.2 kHz at 145 MBd, 73.7 kHz at the 108.75 MBd of three lanes) holds a false lock with
       wrong symbols between pilots.
     - serious
     - Not fixed. The specification states the pull-in range (about half a turn per anchor spacing) and
       that the start frequency programmed in ``NCO_FREQ`` must lie within it. A detector on the two
       halves of each header is not built.
     - model check ``false_lock_one_turn_per_pilot_period``, which fails (8,917 of 10,109 symbols wrong
       after lock) and is kept as an open item
   * - S3
     - ``presetn`` alone loaded the reset values into a running stream, so a default ``DELAY_PAIRS`` lost
       or repeated pairs and the code and frame format changed under lock.
     - serious
     - After ``presetn`` alone the register file is copied back from the clk side's configuration, with
       no load and no restart. A ``DELAY_PAIRS`` change within a stream keeps its existing rule.
     - ``reset_apb`` (two ``presetn`` pulses in a stream at ``DELAY_PAIRS`` 1,001, every beat against the
       model and every register read back)
   * - S4
     - The drain was thought to derotate every held pair with the last angle and step.
     - already handled
     - The drain interpolates between the references of its stream and uses the last angle and step only
       after the last anchor. The specification now says so under the drain.
     - ``drain`` against the model, and model check ``drain_interpolates_between_references`` (1.07
       degrees against 19.59 with the last step)
   * - S5
     - The history count and predictor sums ran on across a gap, so the first reference of a new stream
       was unwrapped against one from before the gap and the rate fit saw a false ramp.
     - serious
     - The first pair of each stream restarts the reference count, and the FLL integrator, the sums and
       the entry count clear as at the lock-gained event. F and R are kept.
     - ``gap`` (two streams with a 7.5 kHz step between them, every beat against the model) and model
       checks ``gap_rate_after_refill`` and its control without the restart

Faults shown by the first full pass
-----------------------------------

These were not found by either review and showed in the first routed run (final-1).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - All three root gates stood at the lanes' centroid and their enables gathered busy flags from the
       whole channel. The carrier-loop gate's enable was launched about 5 ns after the edge at its
       registers and due about 1 ns after it at the gate, and missed setup by 3.1 ns at the aged corner.
     - serious
     - Each gate stands at its own sinks' centroid, and its enable is computed a cycle ahead and
       registered beside it.
     - the bench's bit-true runs and the gate assertions, and setup at the aged corner
   * - R14
     - The insertion budget of 1.2 + 2.3 ns assumed a shallow tree. The stock tree builder took four to
       five levels below the gates (5.1 to 6.0 ns at the aged corner, skew 0.8 to 1.5 ns).
     - serious
     - Two or three levels below each gate, built by script, with the trunk balanced.
     - skew and insertion at four corners after the tree, before routing
   * - R15
     - At 47.5% of the free rows the global router needed 90% of met3 and met4 and 20 extra iterations,
       and detailed routing did not converge in four passes.
     - serious
     - Delay-targeted mapping with sparse prefix adders, repair margins from a measured correlation,
       layer capacities from the tracks that straps, rails and pin access leave, and detailed routing
       run to convergence.
     - global-route overflow with those capacities and a converged detailed route

Review of the revised clock plan
--------------------------------

The registered gate enables and the per-group gate placement were reviewed against the requirements and
the revised specification alone. The reading found that the specification left out what the RTL already
did in four places, and gave two faults in the clock budget.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The back end's open list did not name the output pipeline. After the last drained read, the
       output derotator and output stage would stop with pairs inside and ``m_axis_tvalid`` held high.
     - serious in the specification, not in the RTL
     - The output derotator stages and ``m_axis_tvalid`` are back-end flags (they were in the RTL). The
       specification now lists them.
     - ``drain`` and ``idle`` against the model, assertion ``back_gate_covers``
   * - C2
     - The clears at lock-gained and at a stream start are one-cycle events from the back end to the
       carrier loops, and the specification gave no term that opens the carrier-loop gate for them.
     - serious in the specification, not in the RTL
     - The carrier-loop enable contains every back-end flag, so the loops are clocked whenever the back
       end is. The specification now states the nesting.
     - ``lockloss`` and ``gap`` against the model, assertion ``loops_gate_covers``
   * - C3
     - Work handed between groups (a pair leaving the packer, a block reaching the pilot unit, an update
       landing in the oscillator) was not taken a cycle ahead, so the first pair of a stream could find
       the back-end gate closed.
     - serious in the specification, not in the RTL
     - The same nesting: the back end holds the lanes' flags and the lanes hold the loop flags, so the
       receiving gate is open a cycle before the hand-over. The specification now says so.
     - every run against the model, assertions ``lanes_gate_covers`` and ``back_gate_covers``
   * - C4
     - The clk end of the crossings (handshake state, the 16-cycle reset hold count, the status snapshot)
       was not in the ungated list, so a status update or a reset release could wait for a closed gate.
     - serious in the specification, not in the RTL
     - These registers run on the ungated clock in the RTL. The specification now lists them.
     - ``reset_clk``, ``reset_apb`` and ``apb`` (status read back while idle)
   * - C5
     - Enable flops and other ungated registers on the trunk would be clocked about 2 ns before the gated
       leaves, against 0.6 ns of skew within clk, with hold risk on paths into the gated groups.
     - serious
     - The ungated registers take their clock through a branch as deep as a gated tree, with a buffer in
       place of the gate.
     - skew and insertion at four corners after the tree
   * - C6
     - The budget of 1.5 + 2.0 ns equals the 3.5 ns cap, so the 5% late derate puts the worst leaf at
       3.675 ns.
     - minor
     - Budget 1.4 + 1.9 ns.
     - insertion at the aged corner after the tree
