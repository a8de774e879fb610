Release 1.0
===========

Release 1.0 of ``kanun_demod`` is commit 7b4f7ff (tag ``v1.0``), built and judged by run final-6:
``make signoff THREADS=14`` on a clean clone of the repository with an empty build folder. **The block
is not signed off.** The sign-off verdict of that run is::

    SIGNOFF OPEN kanun_demod (not signed off): 27 passed; open: slack, electrical; not applicable:
    frozen, rebuilt, levels, faults, record

Setup at the two slow corners and the electrical limits (slew and capacitance) miss their targets and
stand as open items in the sign-off pending list, each with its best figure and cause. Of the own
checks, the clock skew and insertion at the two slow corners and the trunk report fail. Every other
check of the sign-off run and every other own check passes. ``signoff run signoff/kanun_demod.toml
--release`` was not run, since items are open.

How the run was made
--------------------

The clone started at commit 86f86b9 at 16:12 UTC on 22 December 2026 and took commit 7940cc4 at once
and commit 7b4f7ff (the resume from the router's connectivity error, ``flow/route_resume.tcl``) during
global routing. Make was started again at 17:25 UTC at the start of the route stage, so that it read the
new stage inputs; no input of a stage that had run changed, and the stamps kept those stages. The run
was stopped during ``eco_close``. ``make signoff THREADS=14`` was called again in the same build folder
at 22:02 UTC, with the clone at commit 1c082a7, whose changes since 7b4f7ff are records only
(``README.md``, ``runs/closure.rst``, ``runs/index.rst``); the stamps, which hash each stage's inputs,
kept every stage to ``eco_reroute``, and ``eco_close`` ran again from ``eco_reroute.odb``. So every
stage input, every script and every check of the run is that of commit 7b4f7ff.

The stages to ``eco_reroute`` are recorded under final-6 in the closure record. From there:

.. list-table::
   :header-rows: 1

   * - stage
     - UTC
     - what it did
     - routed timing after it (its own extraction, the flow's constraints)
   * - ``eco_close``
     - 22:02 to 22:50
     - found 1,612 failing paths at the aged corner and straightened 57 of their nets routed beyond twice
       their box (net3014: 3,447 um over a 1,032 um box); route 5,015, 460, 158, 7 and 0 markers; 39
       antenna nets on the routed wires, two diode rounds (routes converged in 7 and 6 passes) left 2
     - setup -1.87 ns at ss_100C_1v60_aged (u_fll.operand_recip to u_fll.error[38]) and -0.58 ns at
       ss_100C_1v60; hold -0.02 ns at ff_n40C_1v95 (u_delay.u_ram0.csb, scan data input); before the
       stage -3.57 ns, TNS -836 ns
   * - ``eco_limits``
     - 22:50 to 23:26
     - moved 2 tie cells beside their SRAM pins and kept 30 (no row nearer); buffered 6 SRAM outputs and
       the 2 antenna pins; 13 clock leaves to clkbuf_16; 99 drivers sized up in four rounds, 36 already at
       their largest size; ``repair_design`` resized 23 cells; route 8,448, 962, 639, 82, 16, 10, 9, 9 and
       0 markers; no detoured net; 6 antenna nets, none after one diode round (route 4,592 ... 0 in six
       passes). The in-session resume was not needed: no connectivity error in either stage
     - setup -2.20 ns at ss_100C_1v60_aged and -0.88 ns at ss_100C_1v60; hold +0.03 ns at ff_n40C_1v95
   * - ``final``, ``gds``
     - 23:26 to 23:28
     - fill; GDS stream
     - stage report on placement-estimated wires: -0.722 ns, TNS -2.45 ns
   * - hand-off views
     - 23:28 to 23:39
     - netlists, SPEF at max, nom and min, SDC of func and shift, LEF abstract (ABSTRACT PASS, 224 pins),
       Liberty models at four corners, each in a session of its own corner
     -
   * - sign-off run
     - 23:39 to 00:20
     - ``signoff run --record -j 14``, every check; 22 figures written to ``runs/signoff.csv``
     -
   * - own checks
     - 00:20 to 01:04
     - ``make -k own-checks``
     -

The run took about nine hours of running at 14 threads: from its start to the stop in ``eco_close``,
and 3 h 02 min after the call at 22:02 UTC, which ended at 01:04 UTC on 23 December.

Sign-off run
------------

``signoff run signoff/kanun_demod.toml --record -j 14`` (signoff 1.6d) on the final GDS and database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench (16 of 16), grid, structure, coverage, antenna, placement, crossings,
       equiv, macros, mutants, parasitics, corners, exceptions, constrained, clocks, sdc, routing, gatesim
       (24 of 24), power, ir, rtl, lvs, drc (3 of 3), goals
     - pass (27 checks)
   * - slack: setup, func, ss_100C_1v60_aged
     - open: -2.209 ns, u_fll.operand_recip[5] to u_fll.error[38]; 297 of 14,119 endpoints miss, by
       115.1 ns in all
   * - slack: setup, func, ss_100C_1v60
     - open: -0.889 ns on the same path; 14 endpoints, 2.2 ns in all
   * - slack: hold, every corner and mode
     - pass; worst +0.030 ns
   * - electrical: slew, func and shift
     - open: 201 pins over 1.0 ns at ss_100C_1v60_aged (worst scan_enable_0_412_buffer/A 2.604 ns, on a
       scan-enable net), 141 at ss_100C_1v60 (2.412 ns), 52 at tt_025C_1v80 (1.411 ns); none at
       ff_n40C_1v95
   * - electrical: capacitance, func and shift, both slow corners
     - open: 2 pins (fanout3057/X 215.7 fF against 198.7 fF, u_regs.held_fll_ki[1] 167.6 against 163 fF)
   * - figures
     - cells 86,867 synthesized, cell area 708,210 um2, wire length 3.609 million um, power 112.78 mW at
       tt_025C_1v80, die 3,130,494 um2 at a ratio of 1.498, 240 MS/s in and 108.75 MBd out
   * - notes of the run
     - rtl: 1,138 of 21,266 compare points rest on 20,000 random cycles; equivalence and rtl compare
       with scan_en and test_mode at 0; LVS and DRC take the SRAMs as black boxes; mutants: five
       survivors (three of 30, two of 20 in control), each named in the test plan

Own checks
----------

``make -k own-checks`` on the same database and views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trunk report (``make trunk-report``)
     - **fails**: 15 trunk nets, 182 vias, 50 segments taken as pin access, 69 segments off met3 and
       met4 or narrower than the rule away from pins (final-3i 79). The worst lie on clk_trunk_2_2_net,
       met1 and met2 jogs reaching 190 um from the nearest pin; clk_trunk_0_1_net carries 78.9 um of met1
   * - skew and insertion (``make clock-skew``, extracted, func constraints with their derates)
     - **fails** at the slow corners: skew 0.924 ns and insertion 5.430 ns at ss_100C_1v60_aged, 0.851 and
       4.954 ns at ss_100C_1v60 (limits 0.6 and 3.5 ns); passes at tt_025C_1v80 (0.481 and 2.731 ns) and
       ff_n40C_1v95 (0.327 and 1.808 ns); 6,426 sinks, 6 of them SRAM clock pins
   * - the clock checks' failing cases (``make clock-checks-fail``)
     - pass: the broken trunk and the late sink were rejected
   * - outline and floorplan (``make outline``)
     - pass: macros on their channel edges, cells legal and held to the halos, 57.0% of the free rows
   * - scan shift (``make scan-shift``, its failing case too)
     - pass: 16 chains, 6,942 flops, 1,108 shift cycles, no bit differs; the broken chain was rejected
   * - four-state reset (``make reset-xcheck``, its failing case too)
     - pass: m_axis_tvalid, m_axis_tuser, apb_pready, apb_pslverr and irq_lock known for 6,168 ns after
       the release of rst_n; the output flop without reset was found
   * - power (``make power-report``, gate-level activity, nom parasitics, tt_025C_1v80)
     - full load 96.76 mW: clock tree 18.96 mW (1,112 buffers, inverters and gates), other standard cells
       65.81 mW, standard cells 84.77 mW with leakage, SRAMs 12.00 mW from their Liberty; idle 3.32 mW,
       3.23 mW of it in the standard cells (clock tree 2.07 mW)
   * - idle power (``make idle-power``, its failing case too)
     - pass: idle standard-cell power is 3.81% of full load (limit 15%); the idle run with its gated
       clocks forced open was rejected
   * - timing models against the block (``make handoff-compare``, its failing case too)
     - pass: 96 arcs at four corners; the largest difference 32 ps on apb_pready's clock-to-output arc
       at ss_100C_1v60_aged (4.604 ns in the model, 4.636 ns on the block), every other arc within 2 ps;
       the broken models and abstract were rejected
   * - LEF abstract against the database (``make handoff``)
     - pass: 2,165.68 x 1,445.52 um, 224 pins

``make signoff`` therefore ended with an error, as it does when an own check fails.

Excerpt of ``make handoff-compare`` (model and block in ns; the block is timed on the routed database
at the same corner without derates or uncertainty, outputs loaded with 15 fF; 5 of the 24 arcs at
each corner):

.. code-block:: text

    corner             port             check            clock     model    block     diff
    ss_100C_1v60_aged  s_axis_tdata[0]  setup            clk      -3.078   -3.078   -0.000
    ss_100C_1v60_aged  apb_psel         hold             pclk      0.700    0.700    0.000
    ss_100C_1v60_aged  m_axis_tvalid    clock to output  clk       7.503    7.503    0.000
    ss_100C_1v60_aged  apb_prdata[31]   clock to output  pclk      3.687    3.686    0.001
    ss_100C_1v60_aged  apb_pready       clock to output  pclk      4.604    4.636   -0.032
    ss_100C_1v60       s_axis_tdata[0]  setup            clk      -2.776   -2.776   -0.000
    ss_100C_1v60       apb_psel         hold             pclk      0.597    0.597    0.000
    ss_100C_1v60       m_axis_tvalid    clock to output  clk       6.839    6.839    0.000
    ss_100C_1v60       apb_prdata[31]   clock to output  pclk      3.373    3.373    0.001
    ss_100C_1v60       apb_pready       clock to output  pclk      4.205    4.235   -0.030
    tt_025C_1v80       s_axis_tdata[0]  setup            clk      -1.623   -1.623   -0.000
    tt_025C_1v80       apb_psel         hold             pclk      0.329    0.329    0.000
    tt_025C_1v80       m_axis_tvalid    clock to output  clk       3.670    3.670    0.000
    tt_025C_1v80       apb_prdata[31]   clock to output  pclk      1.811    1.811    0.001
    tt_025C_1v80       apb_pready       clock to output  pclk      2.259    2.273   -0.014
    ff_n40C_1v95       s_axis_tdata[0]  setup            clk      -1.109   -1.109    0.000
    ff_n40C_1v95       apb_psel         hold             pclk      0.266    0.266   -0.000
    ff_n40C_1v95       m_axis_tvalid    clock to output  clk       2.358    2.358    0.000
    ff_n40C_1v95       apb_prdata[31]   clock to output  pclk      1.174    1.173    0.000
    ff_n40C_1v95       apb_pready       clock to output  pclk      1.447    1.453   -0.007
    MODEL COMPARISON PASS: 96 arcs at 4 corners

The trunk report's list of trunk nets (``scripts/trunk_report.tcl`` on ``final.odb``, wire length in um
by layer; excerpt of the run's output):

.. code-block:: text

    net                            driven by                         met1      met2      met3      met4   total um
    clk                            port clk                           0.0       1.9      34.0      17.7       53.5
    clk_buffered                   clk_input_buffer                  31.8      27.9     561.5      10.2      631.4
    clk_trunk_0_1_net              clk_trunk_0_1                     78.9      16.0     419.0       0.0      513.9
    clk_trunk_0_2_net              clk_trunk_0_2                      8.2      14.0     467.9      29.9      520.0
    clk_back                       u_gate_back.u_cell                 4.6      12.0     246.2      17.9      280.8
    clk_trunk_1_1_net              clk_trunk_1_1                      5.4       8.2     187.9       4.8      206.2
    clk_trunk_1_2_net              clk_trunk_1_2                      3.7       4.8     169.2       0.0      177.7
    u_gate_lanes_u_cell_delay_0_net u_gate_lanes_u_cell_delay_0       16.9       0.0       0.0       0.0       16.9
    u_gate_lanes_u_cell_delay_1_net u_gate_lanes_u_cell_delay_1        1.8       8.8      10.8       0.0       21.4
    clk_lanes                      u_gate_lanes.u_cell                3.7       6.8      99.3       8.8      118.7
    clk_trunk_2_1_net              clk_trunk_2_1                     13.8      16.0     581.1       2.7      613.7
    clk_trunk_2_2_net              clk_trunk_2_2                      6.0      32.3     374.3     570.9      983.5
    u_gate_loops_u_cell_delay_0_net u_gate_loops_u_cell_delay_0       16.8       0.0       0.0       0.0       16.8
    u_gate_loops_u_cell_delay_1_net u_gate_loops_u_cell_delay_1        0.0       0.7       8.3       6.8       15.8
    clk_loops                      u_gate_loops.u_cell                5.4       4.8      28.1      10.9       49.1

    15 trunk nets, 182 vias, 50 segments taken as pin access, 69 offending segments

The 69 offending segments by net: clk_trunk_0_1_net 17, clk_buffered 9, clk_trunk_1_1_net 9,
clk_trunk_2_1_net 9, clk_back 6, clk_trunk_0_2_net 6, clk_trunk_2_2_net 5, clk_trunk_1_2_net 4, and one
each on clk_lanes and the nets after the first delay cell of each gate (u_gate_lanes_u_cell_delay_0_net,
u_gate_lanes_u_cell_delay_1_net, u_gate_loops_u_cell_delay_0_net). The two delay-cell nets of 16.8 and
16.9 um lie wholly on met1; why the router laid them there was not examined.

Open items
----------

- **Setup**: -2.209 ns at the aged corner in this run; the best figure stays -1.87 ns (final-3i).
  Five attempts with records in the closure record missed it; what limits it is the ECO route through
  the crowded channel, which loses each repair's gain. This run's ``eco_close`` read -1.87 ns on its own
  extraction, and ``eco_limits``, which sizes drivers for slew and capacitance and routes the changed
  nets, took it to -2.20 ns.
- **Electrical limits**: 201 slew pins at the aged corner (final-3j 223), 2 capacitance pins; the worst
  are scan-enable and reset nets whose drivers are at their largest size.
- **Clock tree**: skew and insertion at the two slow corners.
- **Trunk report**: 69 segments off the rule.
- The FLL false lock (design review case S2) and the mutant survivors stand as before.
