Synthesis mapping and register names
====================================

Synthesis of run final-1 built every adder on a Kogge-Stone carry tree and mapped with ABC's classic
mapper for the shortest delay. Its netlist held 95,903 cells, where the area mapping of the lane-count
trial gave 62,256, and the channel that holds them was congested at routing. The same netlist failed the
comparison with the RTL in 402 of 6,800 register next states. Both come from synthesis, and the flow now
uses a Brent-Kung carry tree, a delay target for the sizing steps and register passes that keep every
register's flop and name.

Delay target
------------

The target is set in ps of the aged slow Liberty, without wires, and derived in the synthesis section
of the flow settings:

::

    (12.5 ns - 0.4 ns) / 1.05 - 1.05 ns - 2.7 ns = 7.77 ns

The 0.4 ns are the setup uncertainty and 1.05 the late derate. The 1.05 ns are the scan flop's clock to
output and setup, and the 2.7 ns are what placement added to the worst paths of run synth-a, whose
synthesized netlist had 2.46 ns of slack without wires and -0.20 ns once placed.

The fastest mappings of this RTL reach 8.2 to 8.8 ns in ABC's own timing, so the target binds nowhere
yet. It is given to the sizing steps (``upsize -D``, ``dnsize -D``), which time with the Liberty
tables, and a trial with it gave exactly the netlist that the same script gives without it. It takes
effect once the mapped logic is faster than the target. The mapper itself gets no target. Its
load-independent model reads about half the Liberty delay (4.63 ns where stime reads 8.82 ns on the
same netlist), so ``map -D 8000`` let it slow the critical cones to 10.0 and 10.5 ns. The ``&nf`` mapper
gives far fewer and larger cells, but whatever its target it misses the clock by 1.6 to 2.8 ns before
any wire is added.

The trials below started from synth-a's generic synthesis, before the register changes, and had no tie
cells or port buffers. Slack is OpenSTA's at ss_100C_1v60_aged in the flow's constraints, after
``repair_design`` with the wire-load model and without placement. None of them was placed.

.. list-table::
   :header-rows: 1

   * - carry tree
     - ABC script
     - cells
     - area (um2)
     - ABC delay (ns)
     - clk slack without wires (ns)
   * - Kogge-Stone
     - synth-a's (``map -B 0.9``, sizing without target)
     - 95,891
     - 586,990
     - 8.46
     - +2.46
   * - Brent-Kung
     - synth-a's
     - 85,786
     - 550,699
     - 8.82
     - +2.26
   * - Han-Carlson
     - synth-a's
     - 90,841
     - 568,325
     - 8.17
     - +2.65
   * - Sklansky
     - synth-a's
     - 90,105
     - 564,498
     - 8.25
     - +2.51
   * - Brent-Kung
     - sizing to 7.77 ns
     - 85,786
     - 550,699
     - 8.82
     - +2.26
   * - Brent-Kung
     - sizing to 10.47 ns (no placement allowance)
     - 85,786
     - 544,853
     - 10.40
     - +0.82
   * - Kogge-Stone
     - ``map -D 8000``
     - 87,382
     - 558,978
     - 9.95
     - +0.72
   * - Brent-Kung
     - ``map -D 8000``
     - 82,315
     - 537,786
     - 10.52
     - +0.23
   * - Kogge-Stone
     - ``&dch -f; &nf -D 9000`` (the same at 7000)
     - 68,661
     - 551,710
     - 11.53
     - -1.56
   * - Brent-Kung
     - ``&dch -f; &nf -D 7000``
     - 63,728
     - 532,379
     - 13.02
     - -2.67
   * - Han-Carlson
     - ``&dch -f; &nf -D 7000``
     - 64,935
     - 538,413
     - 12.49
     - -2.79

Carry trees
-----------

The carry tree was judged at placement, with the flow's script and the register changes below. Yosys's
own techmap builds the Brent-Kung tree, so it needs no map file. Cells and area of synthesis leave out
the macros, and those of placement include repair buffers and, for the area, the taps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - carry tree
     - synthesized cells
     - synthesized area (um2)
     - placed cells
     - placed area (um2)
     - WNS (ns)
     - TNS (ns)
     - placed wire length (m)
   * - synth-a
     - commit 71a731d, unchanged
     - Kogge-Stone
     - 95,903
     - 587,121
     - 98,356
     - 695,258
     - -0.203
     - -0.23
     - 2.71
   * - synth-b
     - commit 71a731d
     - Brent-Kung
     - 86,653
     - 555,239
     - 89,035
     - 661,658
     - -0.054
     - -0.34
     - 2.50
   * - synth-c
     - commit 71a731d
     - Han-Carlson
     - 90,921
     - 574,324
     - 93,079
     - 674,857
     - -0.006
     - -0.01
     - 2.54
   * - synth-e
     - commit 478bd79, unchanged
     - Kogge-Stone
     - 95,783
     - 587,050
     - 98,391
     - 699,522
     - -0.247
     - -0.75
     - 2.82
   * - synth-d
     - commit 478bd79
     - Brent-Kung
     - 86,867
     - 558,179
     - 89,280
     - 665,859
     - -0.072
     - -0.18
     - 2.62

Slack is at ss_100C_1v60_aged after the place stage's repair, with ideal clocks and placement
parasitics. On the same RTL and flow, Brent-Kung takes 9% of the cells, 5% of the placed area and 7% of
the wire length out of the Kogge-Stone netlist (synth-d against synth-e), and ends placement nearer to
closure. Han-Carlson ended closer still, with
331 endpoints failing ahead of repair against 658 for Brent-Kung, but it keeps about 4,000 more cells.
The flow keeps Brent-Kung, for the channel's sake, and synth-d is its run on the RTL with registered
gate enables and routability-driven placement. Its place stage reports:

::

    cells 89280, taps 17035, macros 6, flip-flops 6942 (scan 6942)
    cell area 665859 um2 (taps included), macro area 1519579 um2, core 2959639 um2
    utilization 52.0% of the free rows, signoff utilisation_pct 73.8%
    ss_100C_1v60_aged setup WNS -0.072 ns, TNS -0.18 ns, hold WNS 0.634 ns

Register names
--------------

The RTL comparison of synth-a's placed database reproduced final-1's result: 405 of 6,800 next states
failed, 149 RTL and 164 netlist registers had no partner. Four synthesis steps caused it.

.. list-table::
   :header-rows: 1

   * - registers
     - step
     - what it did
   * - lane sine tables (33 netlist registers ``u_table.table_sine``, and the lanes' ``cos_hold`` and
       ``sin_hold`` that they feed)
     - ``memory_dff``
     - merged ``u_nco.lane_phase`` into the read port of each lane's sine ROM, and ``memory_map`` then
       built that port's register as 11 bits behind the ROM, which the RTL does not have
   * - output derotator's two-word arrays (``i_cos``, ``q_cos``, ``i_sin``, ``q_sin``, ``cos_b``,
       ``sin_b``, ``angle_a``, 130 registers on each side)
     - ``opt_mem_widen``
     - joined both words into one word of twice the width, so ``[1]`` became the upper half of ``[0]``
   * - 18 registers, the low bits of the CORDIC angle and of what follows from it (``u_pilot.stage_z``,
       ``last_angle``, ``ref_phase``, ``ref_step``, ``u_fll.error``, ``u_derotator.entry_angle``
       and others), and ``u_frame.last_offset[0]``
     - ``opt_dff``
     - replaced registers without reset whose input is constant by the constant, so that the RTL's
       registers, free in their first cycle, had no partner (``u_frame.last_offset[0]`` before the adders
       were mapped to gates, the CORDIC bits after)
   * - ``u_pilot.ref_kind``
     - ``fsm``
     - recoded the two-bit kind, which has no reset, to three one-hot bits

The flow now writes out yosys's synth steps with the register passes at ``-keepdc``, without FSM
extraction, and with the array steps of ``memory`` except ``memory_dff`` and ``opt_mem_widen``. That
keeps 6,939 flops, 121 more than synth-a, and costs about 1,300 cells: with Kogge-Stone the changed
script gave 97,176 cells against 95,903. Running the coarse passes without ``-keepdc`` saves about 690
of them but left 30 registers of the frame tracker different, so all passes keep it. No register is
moved or merged any more, and no ``[[retimed]]`` entry is written.

On synth-d's placed database, copied to ``final.odb`` as the configuration expects, ``signoff run
signoff/kanun_demod.toml --only rtl`` reads:

::

    PASS  rtl          7 of 7 items passed, 717 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 1133 of 21266 compare points rest on 20000 random cycles

The first run of the check failed only on the pending row of the RTL comparison, under which nothing
failed any more, and the row was removed. The multiplier products of the lanes and the Gardner loop are
among the points that rest on the random cycles.

Not checked
-----------

Only placement was run. The clock tree, routing, hold after the tree and the rest of sign-off were not
run on these netlists, so the routed wire length and congestion that motivated the change are not
measured yet. synth-a to synth-d placed on three threads and synth-e on one. The trials were timed
without placement, and their ABC delays are ABC's own estimate. The bench and gate-level simulation were
not run on the new netlist, and equivalence of the placed netlist with it was not run either.
