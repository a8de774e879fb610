Placement timing of the trial netlist
=====================================

Four placement runs decided the RTL fixes and the placement method. Slacks are at the aged slow corner
with OCV derates and 0.4 ns uncertainty, ideal clocks and wires estimated from placement, in the flow's
constraints (scan enable and test mode left free).

Four lanes, timing-driven global placement
------------------------------------------

The first run placed the four-lane netlist with timing-driven global placement, whose in-loop repair ran
for about 45 minutes. It ended at -17.9 ns with an overflow of 0.195. The worst paths fell in two groups:

::

    max_delay/setup group path delay
    apb_prdata[1] (output)                 -7.50    6.92  -14.42 (VIOLATED)
    apb_pready (output)                    -7.50    5.28  -12.78 (VIOLATED)
    max_delay/setup group clk
    u_pilot.cordic_y[22]$_DFFE_PP_/D ...   11.63   13.59   -1.96 (VIOLATED)
    u_predictor.product_high[18]$_DFFE_PP_/D 11.61 12.45   -0.84 (VIOLATED)

The APB outputs were combinational from ``apb_paddr``, so an input arriving 20 ns into the 40 ns period
had to leave by 20 ns as well, which no logic can do. The reset bypass of test mode also carried
``rst_n`` through to ``apb_pready``. The CORDIC's two iterations a cycle each had a variable shifter ahead
of a 24-bit adder, and the rate multiply of the predictor was one 24x16 product in one cycle.

Three lanes, same method
------------------------

With three lanes the placed design ended at -13.6 ns after 50 minutes, dominated by the same APB paths.

Fixes
-----

The APB response (``apb_pready``, ``apb_pslverr``, ``apb_prdata``) is now decided in the setup cycle and
registered. The CORDIC is seven pipeline stages of two iterations at fixed shifts, on the same cycle
schedule. The rate multiply is split into two 24x8 products in c0+16, added in c0+17. The bench passes
unchanged. The CORDIC stages cost about 9,800 cells (80,758 cells without taps against 70,928).

Global placement without timing
-------------------------------

The timing-driven placement was replaced by plain global placement (83 s), followed in the place stage by
port buffering, ``repair_design`` (about 3 minutes) and ``repair_timing``. A trial with repair of the
worst path only reached -0.35 ns. The full place stage reached:

::

    stage place
    cells 98149, taps 17035, macros 6, flip-flops 6813 (scan 6813)
    cell area 684595 um2 (taps included), macro area 1519579 um2, core 2959639 um2
    utilization 53.5% of the free rows, signoff utilisation_pct 74.5%
    ss_100C_1v60_aged setup WNS -0.062 ns, TNS -0.07 ns, hold WNS 0.654 ns
    ff_n40C_1v95 setup WNS 4.662 ns, TNS 0.00 ns, hold WNS 0.154 ns

The two failing endpoints are the top bits of the FLL error product, ``u_fll.error[39]`` and ``[38]``
(-0.06 and -0.01 ns). The whole flow from synthesis to the placed database took 17 minutes on six
threads.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - time of global placement and repair
   * - four lanes, timing-driven
     - -17.9
     - -668
     - about 45 minutes
   * - three lanes, timing-driven
     - -13.6
     - -544
     - about 50 minutes
   * - three lanes, fixed RTL, plain placement
     - -0.062
     - -0.07
     - 8 minutes

Core width and the FLL product
------------------------------

The plan starts at 46% utilization. The floorplan script sets the core height from the row that puts each
macro's channel-facing edge about 0.8 um into its routing cell, so the core area moves in steps: 2,125 um
gave 47.7%, 2,135 um 47.3%, 2,140 um 42.8% and 2,165 um 41.0%. A core 2,135 um wide (run
place-l3c) placed at -0.160 ns with two failing endpoints, both in the FLL's 16x24 error product:

::

    u_fll.error[39]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   11.61   11.77   -0.16 (VIOLATED)
    u_fll.error[38]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   11.60   11.62   -0.02 (VIOLATED)

Splitting the product into two 16x12 products formed from the pilot unit's outputs in c0+10 (run
place-l3d) added 3,600 cells and moved the miss to the new operand path, which starts at the pilot unit:

::

    u_fll.partial_high[27]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   11.59   11.79   -0.20 (VIOLATED)

The split was reverted. The remaining 0.16 ns is left for repair after the clock tree, where the FLL can
also be placed nearer the pilot unit.

The 2,135 um core failed the CI floorplan check: its height stays that of the 2,125 um core, so the aspect
ratio is 1.533, outside the check's 3% band around 1.5. The core went back to 2,125 um (47.7%, ratio
1.526), and run place-l3e is the trial's final placement at that width.

History macros and the reference update
---------------------------------------

``scripts/history_distance.tcl`` measures, on the placed database of run place-l3e, the Manhattan
distance from the centre of each history macro's port-0 pins to the register centroid of each unit in the
reference update.

::

    u_hist_corr.u_macro u_pilot        536 registers    621.8 um
    u_hist_corr.u_macro u_fll          130 registers    651.5 um
    u_hist_corr.u_macro u_predictor    174 registers    818.0 um
    u_hist_track.u_macro u_pilot        536 registers    859.3 um
    u_hist_track.u_macro u_fll          130 registers    335.4 um
    u_hist_track.u_macro u_predictor    174 registers    268.1 um

The track history, which holds the one read inside the update, is 270 to 340 um from the FLL and
predictor. The correlation history is only written by the pilot unit, 620 um away. The picture of this run,
``runs/place.png``, is drawn by ``make picture`` (``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py``), and the distances come from ``make distances``.

Run place-l3e repeated run place-l3b exactly at eight threads (place-l3b ran at six): -0.062 ns WNS and
-0.07 ns TNS, with the same two endpoints in the FLL error product.

Not checked in these runs: hold (no clock tree yet), routing, and the shift mode's own timing.
