Closure runs of the refrozen RTL
================================

final-2 is the run of the refrozen RTL (commit 48093b4) through the closure flow. Against final-1 it
changes every stage that the first pass showed at fault: synthesis maps adders on Brent-Kung trees and
keeps register names (``runs/synthesis.rst``), the root gates stand at their own sinks' centroids with
registered enables, the clock tree is built by script (``runs/clock_tree.rst``), global placement is
routability-driven, the layer adjustments keep back what pin access and the strap vias take, the
detailed router runs to convergence, and an ECO stage on the routed database repairs slew, setup and
hold before fill. run-2 was the same flow on the Kogge-Stone netlist and stopped at global route.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - adjustments met1 to met4
     - overflow
     - usage met1 / met2 / met3 / met4
   * - final-1
     - Kogge-Stone, 95,903 cells
     - 0.45, 0.35, 0.1, 0.1
     - 0 after about 20 extra iterations
     - not recorded
   * - grt-a (run-2)
     - Kogge-Stone, scripted tree, 99,721 cells after the tree
     - 0.6, 0.4, 0.25, 0.25
     - 11,100 after five extra iterations (26 in the stage, stopped)
     - 71% / 66% / 69% / 41%
   * - final-2
     - Brent-Kung, 90,881 cells after the tree
     - 0.5, 0.35, 0.15, 0.15
     - 104 after 50 extra iterations, in six gcells
     - 61% / 56% / 55% / 32%

The congestion map of grt-a (``runs/congestion_grt_a.png``, horizontal overflow red, vertical blue,
macros grey) shows the overflow in the middle third of the channel, where the pilot unit, the loops and
the register file's configuration fan-out meet, with nets detoured over the north and south macros
through gcells of no capacity, and vertical overflow at the mouth of the APB gap. Horizontal capacity
binds: met4 was 41% used. With the smaller netlist and 0.5, 0.35, 0.15 and 0.15, final-2 left six
overflowed gcells, all vertical, at the pin edge of the south history macro (``runs/congestion.png``).

The router marks every guide of a net that crosses a congested gcell (120,537 guides on 7,790 nets in
final-2), and the detailed router refuses marked guides (DRT-0352). The route stage writes them again
unmarked, and the detailed router resolved the overflow with its other markers. After antenna repair the
global-route report fell back to placement wires (EST-0005), so its slack (-1.53 ns at the aged corner)
is a placement figure. Antenna repair inserted 2,441 diodes in its first round.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - markers after each pass
     - time
   * - final-1
     - 14
     - 58,852, 37,524, 36,188, 11,591 (stopped)
     - 61 minutes for four passes
   * - final-2
     - 14
     - 43,145, 24,655, 23,631, 4,806, 844, 155, 88, 59, 54, 54, 27, 27, 0
     - 52 minutes for thirteen passes

The route of final-2 converged to zero markers. check_antennas then found 43 nets (46 pins) over the
ratio; no antenna repair follows the detailed route yet.

Clock tree after routing
------------------------

Before routing, with wires estimated from placement, the tree of final-2 had 0.61 ns of skew and 5.04 ns
of insertion at the aged corner, 0.33 and 2.64 ns at tt_025C_1v80 and 0.23 and 1.82 ns at ff_n40C_1v95.
Extracted after routing it reads 2.93 ns of skew and 7.43 ns of insertion at the aged corner. The worst
sinks hang below one branch of the lanes tree: its level-2 buffer drives eleven branch buffers over a net
routed to 1.23 pF, so its transition reaches 1.66 ns and the next stage takes 2.73 ns. The branch nets
above the leaves are non-leaf clock nets, which the clock layer range holds to met3 and met4, and in the
congested middle of the channel they detoured far beyond their placement estimate (about 0.3 pF).

The first extraction also showed that 1,105 tree nets carried their buffer's name, which makes the SPEF
reader drop their nodes (STA-1652) and read the clock about 2 ns early. The ECO stage renames them before
extraction. The figures above are from the renamed database.

ECO
---

On the extracted routed database the ECO stage found setup at -4.86 ns on the aged corner (TNS -700.6
ns), hold at -1.78 ns (scan inputs below the late lanes branch), 436 slew, 67 fanout and 9 capacitance
violations. The fanout violations are nets that antenna repair loaded with up to 56 diodes, and the
worst slews (10 ns) lie on such nets. repair_design then fixed 486 nets, setup repair brought the
aged corner to -2.63 ns (TNS -139.7 ns, 49 endpoints) by resizing 3,237 cells, and hold repair reached
+0.05 ns on the flow's corners with 398 buffers. The touched nets (8,817) went through the incremental
global route, 132 nets that the repairs had created got guides over their pins, and the detailed route
of the touched nets was still in its first pass when the run was stopped. final-2 therefore has no ECO
database, fill or GDS, and the post-ECO figures above are the repair's own, on the extracted
parasitics of the routed database.

What is open
------------

The late lanes branch limits both setup and hold, and no repair of data paths can recover it. The next
tree keeps its non-leaf branch nets off the congested middle of the channel or lets them use every
layer, and caps each branch net by its routed length. Antenna repair should insert diodes at most a few
per net and follow the detailed route instead of preceding it.
