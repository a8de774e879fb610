Lane count from the first synthesis
===================================

The plan sets ``LANES`` once, after the first synthesis, to the value in the accepted range that comes
nearest the 39,000-cell estimate. The whole RTL was synthesized at four and at three lanes with the same
script: flattened Yosys synthesis, flip-flops mapped to the aged slow Liberty, and ABC mapping at a delay
target of 11 ns, before scan, buffering and repair. The SRAM macros are not counted.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
   * - 4
     - 70,987
     - 577,301
   * - 3
     - 62,256
     - 507,820

Three lanes is the nearer value, so ``LANES`` is 3 (240 MS/s, up to 108.75 MBd). Both counts lie well
above the estimate. The difference between them, 8,731 cells, is one derotator lane and one Farrow lane
with their share of the interpolator control, about a third more than the plan's 6,500 for a lane. The
rest of the design came to about 36,000 cells against 14,700 planned. The largest items are the
output derotator (about 9,600 cells, eight 12x12 products and the ramp-step multiplier), the Gardner loop,
whose two error products a cycle and loop filter take about 8,500, and the FLL and predictor with their
wide multipliers and sums (about 6,900 together).

The same netlist at three lanes, timed without wires or buffering, misses 12.5 ns by up to 23 ns, and its
worst path is the CORDIC's two iterations a cycle in the pilot unit, mapped as ripple adders. Adders mapped
with the Han-Carlson carry tree and Booth multipliers gave 55,634 cells at three lanes, and the flow uses a
fast-adder mapping for that reason. Counts of other mappings are in the table of runs.
