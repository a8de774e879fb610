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

Run final-3
===========

final-3 is final-2's flow from the clock tree on (stage inputs of commit e41980e), with three changes
taken from final-2's routed database:

- The branch nets of the clock trees from the second level up (16 nets, the pclk tree left out) take the
  trunk's rule of double width and spacing. In final-2 the trunk nets, which had the rule, routed within
  1.1 times their bounding box, while branch nets without it detoured: the lanes branch that made the
  sinks late had 9,067 um of guides over a bounding box of 1,181 um (ratio 7.7).
- Antenna repair at global route runs three iterations at a 10% ratio margin (final-2: five at 30%), and
  the ECO stage repairs what the routed wires leave, then routes again.
- The global-route stage lists the clock nets by guide length (``clock_guides.txt``), so that a detour
  shows before the detailed route.

Global route
------------

A first try, final-3a, gave the rule to all 130 branch nets. The global router gives up the rule of a
net that stays in congestion after its 50 extra iterations (GRT-0273) and then starts the 50 iterations
again, about 10 minutes a round; after two rounds it was stopped. With the rule on the 16 nets from the
second level up, final-3 gave up the rule of four of them (clk_ungated_tree_level2_2 and level3_0,
u_gate_back_u_cell_tree_level3_0, u_gate_loops_u_cell_tree_level3_0) over its two routings and ended the
stage in 67 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - adjustments met1 to met4
     - branch nets with the rule
     - overflow after the stage
     - longest clock net guide (ratio to bounding box)
   * - final-2
     - 0.5, 0.35, 0.15, 0.15
     - none
     - 104
     - 9,067 um (7.7), lanes level 2
   * - grt-c (trial)
     - 0.5, 0.3, 0.15, 0.1
     - none
     - 0
     - 3,836 um (2.4), ungated level 3; lanes level 2 at 2,663 um (2.3)
   * - final-3
     - 0.5, 0.35, 0.15, 0.15
     - 16, four given up by the router
     - 29
     - 3,177 um (2.4), loops level 2; lanes level 2 at 2,450 um (2.1)

grt-c ran the stage script on final-3's clock-tree database with the rule taken off the branch nets and
0.3 and 0.1 on met2 and met4: its branch nets did not detour either, so the detour of final-2 was not
only the missing rule, and with the smaller met2 and met4 adjustments the stage ended without overflow.
final-3 kept the committed adjustments.

On global-route parasitics (guides read back into a separate timing session), final-3 read -1.24 ns at
the aged corner, the worst path an FLL register pair whose capture clock comes through a level-2 branch;
the clk insertion there is about 3.5 ns. Antenna repair at global route still inserted 2,350 diodes (1,537,
511 and 302 over its three iterations) and 101 jumpers; the margin is not what makes the count.

Detailed route
--------------

The detailed route converged in 14 passes and 65 minutes at 14 threads: 44,820, 25,557, 24,020, 5,204,
1,154, 421, 197, 139, 111, 61, 48, 40, 40 and 0 markers. check_antennas then found 73 nets (89 pins) over
the ratio, which the ECO stage repairs.

Routed clock and the worst path
-------------------------------

Extracted before the ECO, the worst setup path at the aged corner (-3.78 ns, TNS -419.7 ns) runs from
the lanes' register entry_value[1] to u_nco.phase[31] through the NCO's carry. Two things make it:

- A data net detoured by the router: net258, from the long-wire buffer wire274 to wire273 and one more
  sink, spans 290 um of bounding box and was routed with 3,550 um of wire (0.65 pF), which costs 2.9 ns
  in wire273 alone. Its cells stand at x 1,300 to 1,470 um, y 350 to 470 um, in front of the pin edge of
  the south history macro where the global route left its overflow.
- The branch nets with the rule no longer detour (lanes level 2: 1,810 um of wire for a bounding box
  of 1,181 um, ratio 1.5, against 6,376 um in final-2), but at twice the width they carry more
  capacitance: 0.44 pF on that net, a 0.72 ns transition at the aged corner (the clock limit is 0.5 ns),
  and about 4.9 ns of insertion to the lanes' registers. The rule's double width is what the trunk needs;
  on branch nets double spacing alone would keep the straight route without the added area
  capacitance, and the next tree should take that rule.

ECO, first attempt
------------------

Extracted before the ECO (renamed nets, max and min extraction): setup -3.78 ns at the aged corner,
hold met at every flow corner (+0.28 ns at the aged corner on the clk group), 381 slew, 39 fanout and 9
capacitance violations. repair_design resized 333 cells and inserted 83 buffers; setup repair brought
the aged corner from -3.27 to -1.04 ns on its own estimate (TNS -63.7 ns, 13 endpoints left, all on the
NCO's carry below the detoured net), by resizing 3,120 cells, swapping pins on 739 and cloning 35; hold
repair added 7 buffers. The repairs touched 7,809 nets, which the incremental global route took.

The detailed route then stopped with DRT-1010 ("unsupported non-orthogonal wire") on 57 nets: the router
joined the ends of two of its own stored paths into one diagonal segment. Among them were nets whose
wires the ECO had kept (m_axis_tdata[35], whose stored wire is two orthogonal met3 paths). A net's
stored paths starting with an extension marked 730 nets, any extension 1,224, and neither covered all
57, so no rule on the stored wire singles them out. The stage now repairs antennas on the routed wires
first, then takes out every wire and routes all nets again along their guides.

In the second attempt the repair on the routed wires found 46 antenna nets and inserted 259 diodes and 5
jumpers, leaving one violation on its own count; the 90,954 wires were taken out, and the detailed route
stopped before its first pass with DRT-0352: the antenna repair's reroute had marked guides congested
again after the stage had unmarked them. The third attempt unmarks them just before the route.

Trial sign-off on the routed database (final-3r)
------------------------------------------------

While the ECO ran again, the final stage's fill and the ECO's net renaming were applied to final-3's
routed database in a trial (build/trial, not a flow stage), streamed to GDS with the flow's layer file,
and judged by a full ``signoff run`` with a copy of the configuration that names those files, and by the
own clock checks. It has no ECO repair: its timing and electrical figures are those of the converged
route, not of a closed block.

Own clock checks on final-3r (``scripts/clock_skew.tcl``, extracted at each corner):

.. list-table::
   :header-rows: 1

   * - corner
     - skew (limit 0.6 ns)
     - insertion (limit 3.5 ns)
     - final-2 routed
   * - ss_100C_1v60_aged
     - 0.948
     - 5.351
     - 2.93 and 7.43
   * - ss_100C_1v60
     - 0.879
     - 4.886
     - not run
   * - tt_025C_1v80
     - 0.512
     - 2.717
     - not run
   * - ff_n40C_1v95
     - 0.363
     - 1.798
     - not run

The latest sinks at the aged corner are configuration registers of the clk side of the register file
(u_regs.u_clk_side.load_take at 5.35 ns), the earliest the delay line's output registers (4.40 ns).

Trunk report (``scripts/trunk_report.tcl``): 15 trunk nets, 12 segments off the rule away from pins,
against 21 in final-1. Eight are on clk_buffered (met2 jogs of 0.14 um width up to 95 um from a pin),
one on clk_trunk_0_2, and three are the nets between the balancing buffers in front of the lanes and
loops gates, which stand 10 um apart and route on met1. Placing those buffers against each other, and
keeping the router's jogs on the trunk within reach of the pins, are the next changes; the rule's layers
hold for the global router only.

The full ``signoff run`` on final-3r (results in build/signoff/final3r, not committed):

.. list-table::
   :header-rows: 1

   * - check
     - final-3r
     - final-1
   * - setup, func
     - -3.80 ns aged (682 endpoints, TNS -420.3 ns), -2.47 ns at ss_100C_1v60
     - -3.13 ns aged, -1.79 ns at ss_100C_1v60
   * - hold, removal, output hold
     - met at every corner and mode
     - -0.79, -0.57 and -0.60 ns
   * - clocks
     - 19 of 20: port skew of clk 0.515 ns (bound 0.5); clock transition and pclk spread pass
     - pclk 1.72 ns apart, 649 ps clock pins
   * - electrical
     - 2,108 slew pins at the aged corner (worst 9.23 ns), 17 capacitance
     - 2,984 slew pins (worst 4.87 ns), 14 capacitance, fanout 19 to 20 on six clock buffers
   * - antenna
     - 73 nets
     - 82 nets
   * - routing
     - passes
     - 11,591 markers
   * - LVS
     - clean (SRAMs as black boxes)
     - 943 shorts
   * - DRC
     - clean on the kit's deck (density not checked, 62 minutes)
     - 3,361 markers
   * - rtl, equiv, gatesim
     - pass (rtl: 1,124 of 21,266 compare points on random cycles)
     - rtl failed
   * - power, IR
     - 111 mW at tt_025C_1v80; 0.03% on VPWR, 0.05% on VGND
     - 113.1 mW; 0.05%

The routed database without the ECO already clears routing, DRC, LVS, hold and the clock-transition and
pclk items that final-1 missed. Setup, slew, capacitance and antennas are what the ECO stage repairs;
the worst slew (9.23 ns at the aged corner) is at the input of the long-wire buffer wire390. The
verdict was SIGNOFF FAIL: besides the misses, the pending rows of hold, removal, output hold, routing,
LVS and DRC no longer matched a miss, and the record check compares with final-1's figures in
``runs/signoff.csv``, which only a run with ``--record`` rewrites. Those six pending rows were removed;
the others now give final-3r's figures.

ECO, third attempt
------------------

With the guides unmarked just before it (3,291 of them), the detailed route of all nets converged in 17
passes and 57 minutes at 14 threads (46,745, 24,918, 23,205, 5,373, 930, 205, 126, 32, 24, 24, 10, 5,
5, 1, 1, 1, 0), check_antennas left 36 nets, and the flow went on to fill and GDS. Extracted again
after the route, the result is worse than before the ECO: -13.60 ns at the aged corner (u_fll.error[38]),
-11.70 ns at ss_100C_1v60, TNS -708.2 ns, 1,451 slew, 42 capacitance and 7 fanout violations, worst
slew 12 ns. The stage report on placement wires reads -0.87 ns, so the loss is in the wires: 22 nets
were routed longer than 1 mm and more than six times their bounding box, the worst _063572_ with
8,207 um over 390 um, all of them in the middle of the channel at x 1,170 to 2,050 um and y 500 to
760 um. The router resolved the congestion that the incremental global route had left in its guides
by detours, as in the route stage's net258 but far more often.

Routing every net again is therefore not a usable ECO here. The database of this attempt is not judged
by a sign-off run. The next ECO keeps the routed wires of untouched nets and works round DRT-1010 by
taking out only the wires of the nets that the router misreads, found by catching the error and
routing again; and the congestion in the middle of the channel
that makes the detours needs padding or a lower density there before the next detailed route.

ECO, fourth and fifth attempts: kept wires
------------------------------------------

The cause of DRT-1010 was found by reading the stored wires of the nets that the router named: each had
a point with a wire extension (a path that starts or ends with an explicit extension, written by the
router itself, such as ``( * 33170 0 )``). The router's reader of stored wires does not end a path at
such a point and joins it to the next path's first point, which gives a segment that is neither
horizontal nor vertical. In final-3's routed database 1,224 of 91,518 nets have such a point. The ECO
stage now takes out only those wires and the wires of the nets it changes, and keeps all others.

The stage also records each cell's nets pin by pin, so that a pin swap (739 in final-3's setup repair)
or a new buffer marks the nets on both sides, and it takes out the wires of nets that the route stage
detoured beyond four times their bounding box and 400 um (15 nets, net258 of the worst path among them,
3,550 um over 290 um).

Attempt 4 (the repairs of attempt 1: 333 resized and 83 buffers for slew, 3,120 resized, 35 cloned and
739 pin swaps for setup, 7 hold buffers; 9,895 nets routed again along the incremental global route's
guides, 716 more with extended points) ended the detailed route's first pass at 573,755 markers
(248,946 met2 shorts, 96,608 met2 spacing), and the second pass had brought them only to 561,740 at
60%. It was stopped. Attempt 5 gave the same nets their old guides plus one over their pins' box, with
no incremental global route, and ended the first pass at 547,198 markers. It was stopped too.

A trial on the routed database alone (``build/trial/drt_keep``, 8 threads) took out the 1,224 wires with
extended points and routed them again along the route stage's guides, keeping every other wire: no
DRT-1010, 3,163 markers after the first pass and 196 after the second (16 minutes), and the total wire
length unchanged (3,554,815 um against 3,554,314 um). What differed in the ECO was the extraction at its
start: ``extract_parasitics`` orders the stored wires of every net (read back after it, a net's wire is
marked ordered and its paths are written in another order, with junctions), and the router then
misreads them on a large scale: after its first pass attempt 4 counted 889,523 um of wire on met1 and
1,404,236 um on met2, where the stored route has 1,126,692 and 1,102,528 and the trial, which read
unordered wires, counted 1,127,139 and 1,103,421. Attempt 6 below, with the extraction moved out, confirms it. The ECO stage now extracts in a session of
its own (``flow/extract.tcl``) and reads the parasitics from SPEF, and it writes its database before the
extraction that checks its result.

ECO, sixth attempt (final-3e)
-----------------------------

Flow of commit a133cd3 on final-3's routed database, 14 threads. The extraction before the repair ran in
its own session (``logs/eco_extract.log``) and gave the same worst slack as final-3r's sign-off run
(-3.78 ns at the aged corner, TNS -419.7 ns). The repairs were those of attempts 1, 4 and 5 (the repair
is deterministic at a fixed thread count): 333 resized and 83 buffers for slew, 3,120 resized, 35
cloned and 739 pin swaps for setup (-1.04 ns and TNS -63.7 ns on the repair's own estimate, 13
endpoints left), 7 hold buffers. 9,895 nets were routed again (9,889 repaired, 6 more detoured) and 747
more for their extended points; 9,755 got a guide over their pins.

The detailed route, with every other wire kept, went from 36,410 markers after its first pass to 7,435,
5,958, 2,698, 1,657, 1,383, 1,203, 1,005, 916, 858, 814, 762, 694, 626, 609, 583, 562, 1,064, 674, 584
490 (about three minutes a pass), 440 and 415. The 23rd pass took 19 minutes, and the run was stopped
at the start of the 24th: it was not converging in the time left, and a route stopped with markers left
is not a result. The 415 markers were shorts on
met1 (111), met2 (130) and met3 (136) and spacing on met3 and met4 (38). The database before the
detailed route is kept as ``eco_repair.odb`` in the build folder (not committed), so the route can be
taken up again from there.

Nothing of this attempt was extracted or judged, and the README's figures remain those of final-3r.
A likely reading, not checked against the markers' places (the stopped run wrote no marker report): with
every other wire kept, the repaired nets have to find room among wires that
already filled the congested middle of the channel, and the setup repair upsized 3,120 cells there,
which widens their pins and blockages. A repair that resizes fewer cells (a setup margin at global
route taken from the measured correlation, so that the routed database needs less), or routing the
repaired region's nets again rather than only the repaired nets, is the next change.

Where the markers are (trial ``build/trial/eco_markers``): the same detailed route, started again from
``eco_repair.odb`` for four passes at 14 threads, gave the same counts (36,410, 7,435, 5,958, 2,698) and
wrote its markers. Of the 2,698, 735 lie in the middle of the channel (x 1,170 to 2,050 um, y 500 to
760 um), where 1,201 of the 3,245 cells that the ECO changed or added stand; the densest 200 um square
(x 1,400, y 600) holds 494 markers and 512 changed cells. But 210 lie at x 1,000 to 1,200, y 1,000 to
1,200 and 143 at x 800 to 1,000, y 1,200 to 1,400, along the north macro row, where the ECO changed no
cell: those come from nets routed again for their extended points or along a pin-box guide that crosses
the macros' pin edge. By layer: met1 1,409, met2 596, met3 370, met4 307. The tail of attempt 6 was not
mapped, so which of the two groups held its last 415 markers is not known. Both point the same way for
the next attempt: fewer and smaller repairs in the middle of the channel, and pin-box guides that stop
short of the macros.


ECO, seventh attempt (final-3f): the whole block routed again
-------------------------------------------------------------

Flow of commit 6ec260e, 14 threads. The ECO was split into a repair stage, whose database
``eco_repair.odb`` is kept in the build folder, and a route stage. The repair stage's script is attempt
6's up to the point where attempt 6 wrote that database, so attempt 6's ``eco_repair.odb`` was taken up
again instead of repeating the 30-minute repair. The route stage moved the clock pin of the loops gate's
enable register up one buffer (for the port skew of clk), took out all 81,889 signal and clock wires, and
routed the block again along the route stage's guides, the changed nets with one more over their pins.

Markers by pass: 55,092, 28,075, 24,977, 7,073, 2,600, 1,684, 1,452, 1,040, 992, 939, 914, 869, 799, 766,
716, 683, 674, 1,198, 884 and 725 (the route stage from the same guides: 44,820, 25,557, 24,020, 5,204,
1,154, 421, 197 and on to none). It was stopped after 20 passes, 87 minutes after the stage started, since from the eighth
pass it lost only about 40 markers a pass. No marker report was written, and nothing was extracted.

The three routes after this repair that did not converge (attempts 6 and 7, and the tail of the
eco-markers trial) share two things: the 3,120 resized cells and the guides over the changed nets' pins.
Attempt 3, which routed the whole block again after the same repair along the incremental global
router's guides, converged in 17 passes, but with detours. The repair itself was sized on the route
stage's wires, among them the 15 detoured nets: its 13 endpoints left at -1.04 ns all lie on the NCO's
carry behind net258, whose wire no resizing shortens. The next attempt therefore routes the detoured
nets again first, repairs on the parasitics of that route, and guides the changed nets by the
incremental global router.

ECO, eighth attempt (final-3g): detours first, incremental guides, kept wires
-----------------------------------------------------------------------------

Flow of commits 9f2ace2 (the first three stages) and 8603ecc (the fourth), 14 threads, on final-3's
routed database. The ECO now runs in four stages, each with its own database in the build folder.

* ``eco_detour`` took out the wires of the route stage's 15 detoured nets (net258 among them) and the
  1,224 wires with extended points, gave the 15 a guide over their pins next to their global-route
  guides, and routed them between the kept wires: 3,563, 380, 213, 35 and no marker in five passes,
  and no detoured net afterwards.
* ``eco_repair`` extracted that database in a session of its own: -2.78 ns at ss_100C_1v60_aged
  (u_fll.error[38]; final-3r's sign-off read -3.80 ns on the detoured wires) and -1.40 ns at
  ss_100C_1v60. It moved the loops gate's enable register's clock pin up one buffer, then repaired
  slew (318 resized, 83 buffers), setup (2,977 upsized, 33 cloned, 694 pin swaps, one buffer; -0.286 ns
  on the repair's own estimate with 5 endpoints left, against -1.04 ns and 13 in attempt 6) and hold (5
  buffers). The incremental global router guided the 9,585 changed nets (it ended with some congestion);
  the 27 it left out got a guide over their pins.
* ``eco`` routed those nets again between the kept wires, with the 738 wires with extended points:
  29,213, 7,451, 6,026, 991, 136, 99, 39, 26, 26 and no marker in ten passes (against attempt 6's 415
  after 23 with pin-box guides). The antenna check on the routed wires found 83 nets; two rounds of
  repair inserted 241 and 10 diodes, and their detailed routes converged (10,005 to none in nine passes,
  4,479 to none in seven), leaving no antenna net. The stage's own count of wires taken out of nets
  with new diodes read 0 in both rounds although diodes were inserted; the sign-off's routing and LVS
  checks pass on the result, so the diodes are connected, but why the count missed those nets was not
  examined. But the route ran 58 changed nets beyond four times
  their box, the worst 8,103 um over 323 um, and the stage's closing extraction read -17.83 ns at the
  aged corner (TNS -852.7 ns) with slews to 10.24 ns on those nets.
* ``eco_straight`` (new) found 49 such nets after the antenna rounds, took out their wires and routed
  them along a guide over their pins: 4,862, 323, 153, 53 and no marker in five passes, no detoured net
  afterwards, and two antenna nets on check_antennas.

The fill and GDS stages followed, and the database was judged by a full ``signoff run`` (below).

Sign-off of final-3g
--------------------

``signoff run signoff/kanun_demod.toml --record --out build/signoff/full -j 11`` on the GDS of the ECO's
four stages (results in build/signoff/full, not committed; figures in ``runs/signoff.csv``): SIGNOFF
OPEN, not signed off, 25 checks passed, open antenna, slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - check
     - final-3g
     - final-3r (before the ECO)
   * - setup, func
     - -3.85 ns aged (450 endpoints, TNS -331.4 ns), -2.37 ns at ss_100C_1v60
     - -3.80 ns aged (682 endpoints, TNS -420.3 ns), -2.47 ns at ss_100C_1v60
   * - hold, removal, output hold
     - met at every corner and mode (worst +0.040 ns at ff_n40C_1v95)
     - met
   * - clocks
     - 18 of 20: clock transition 197.4 ps at tt_025C_1v80 on loops_gate_enable$_DFF_PN0_/CLK (bar 150),
       in func and shift; port skew of clk 0.440 ns passes
     - 19 of 20: port skew of clk 0.515 ns
   * - electrical
     - 958 slew pins at the aged corner (worst 3.39 ns on scan_enable_0_160_buffer/A, a net with
       antenna diodes), 18 capacitance (worst 192.5 fF)
     - 2,108 slew pins (worst 9.23 ns), 17 capacitance
   * - antenna
     - 2 nets (_063490_ 400.45, net46 520.06, against 400 on met3)
     - 73 nets
   * - routing, LVS, DRC
     - pass; DRC clean on the kit's deck (density not checked, SRAMs as black boxes, 2,730 s)
     - pass
   * - rtl, equiv, gatesim
     - pass (rtl: 1,126 of 21,266 compare points on random cycles)
     - pass
   * - power, IR
     - 112.0 mW at tt_025C_1v80 (clock tree 17.7 mW, SRAMs 33.4 mW); 0.05% (0.89 mV) on the worse rail
     - 111 mW; 0.05%

The worst setup path runs from rate_scale[11] through the predictor's multiplier to
u_predictor.partial_high[28] (15.4 ns of data path against 11.5 ns available), with gates such as an
xnor2_2 driving 66 fF at 1.39 ns of slew. The ECO's repair had estimated -0.29 ns on the parasitics of
the first stage's route with the changed nets estimated; its route then lengthened many changed nets
without reaching the detour threshold. Per-net lengths read from the databases before the repair
(``eco_detour.odb``) and after the last stage (``final.odb``) give 3,517,766 um against 3,599,196 um in
all, 213 nets grown beyond 1.5 times and by more than 100 um (55,460 um together, the most net302 from
454 to 1,540 um over a 418 um box), and 255 nets longer than twice their bounding box and 200 um against
115 before. The port skew fix passed its item but left the moved pin 160 um from its new clkbuf_16,
where its transition breaks the 150 ps bar at tt_025C_1v80.

Own checks on final-3g (``make -k handoff own-checks``): the abstract check passed; the trunk report
failed with 72 segments off the rule (12 before the ECO: the ECO's routes laid clk_trunk_0_1_net and
clk_trunk_0_2_net again with met1 and met2 jogs up to 238 um from a pin); clock skew and insertion
failed at the two slow corners (skew 0.887 and 0.820 ns, insertion 5.400 and 4.930 ns) and passed at
tt_025C_1v80 (0.484, 2.741) and ff_n40C_1v95 (0.328, 1.812); both broken clock cases were rejected;
scan shift passed (16 chains, 6,942 flops, 1,108 shift cycles) and its broken chain was rejected; the
four-state reset check passed and its flop without reset was found.

Trial straight2: nets beyond twice their box
--------------------------------------------

To see whether the moderate detours can be straightened as the large ones were, a trial
(``build/trial/straight2``, 8 threads, not a flow stage) ran the fourth stage again on
``eco_straight.odb`` with the threshold at twice the bounding box and 200 um: 252 nets. Their detailed
route fell from 9,106 markers after the first pass to 1,997, 1,428, 669, 516, 395, 359, 326, 323, 319,
310, 302, 295, 284, 280, 275 and 267 after the 17th, and was stopped: like attempts 6 and 7, a route of
some hundreds of nets along pin-box guides through the middle of the channel does not converge there.
Nothing of it was extracted. Straightening at that threshold therefore needs guides that the global
router has made against the congestion, not a box over the pins.

Hand-off views and power on final-3g
------------------------------------

``make -k handoff own-checks`` (2 threads) built every view from final-3g's database: GDS, the netlists
with and without supply pins, SPEF at max, nom and min, the SDC of func and shift, the LEF abstract
(ABSTRACT PASS: 2,165.68 x 1,445.52 um, 224 signal pins on their sides and layers, 25 VPWR and 26 VGND
straps on met5, obstructions on li1 and met1 to met4) and the four Liberty models. ``make
handoff-compare`` compared 96 arcs of the models with ``report_checks`` on the routed database at each
corner (MODEL COMPARISON PASS); the largest difference is 35 ps, on apb_pready's clock-to-output at the
aged corner (5.036 ns in the model, 5.071 ns on the block). An excerpt at ss_100C_1v60_aged, in ns:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - clock
     - model
     - block
   * - s_axis_tdata[0]
     - setup
     - clk
     - -3.091
     - -3.091
   * - s_axis_tdata[0]
     - hold
     - clk
     - 3.396
     - 3.396
   * - s_axis_tvalid
     - setup
     - clk
     - 2.285
     - 2.285
   * - s_axis_tvalid
     - hold
     - clk
     - 2.326
     - 2.327
   * - apb_psel
     - setup
     - pclk
     - 9.495
     - 9.495
   * - apb_psel
     - hold
     - pclk
     - 0.654
     - 0.654
   * - apb_pwdata[31]
     - setup
     - pclk
     - 0.981
     - 0.981
   * - apb_pwdata[31]
     - hold
     - pclk
     - -0.454
     - -0.454
   * - m_axis_tdata[0]
     - clock to output
     - clk
     - 5.908
     - 5.908
   * - m_axis_tvalid
     - clock to output
     - clk
     - 7.262
     - 7.261
   * - apb_prdata[0]
     - clock to output
     - pclk
     - 3.763
     - 3.762
   * - apb_pready
     - clock to output
     - pclk
     - 5.036
     - 5.071

The broken models and abstract were rejected (``make handoff-checks-fail``). Power on the final netlist
with nom parasitics at tt_025C_1v80 and gate-level activity (``make power-report``): 83.94 mW in the
standard cells at full load (18.75 mW of it in the clock tree), 12.00 mW in the SRAMs from their
Liberty, 95.94 mW in all; idle 3.18 mW in the standard cells, 3.79% of full load (IDLE POWER PASS), and
the idle run with its gated clocks forced open was rejected (``make idle-power-fails``).

ECO, ninth attempt (final-3h): failing paths straightened, repair on the routed parasitics
------------------------------------------------------------------------------------------

The per-net lengths of final-3g showed where its worst path lost its time. Of the path from
rate_scale[11] to u_predictor.partial_high[28] (-3.85 ns), four nets had been lengthened by the ECO's
route without reaching the detour rule (four times the box and 400 um): _073685_ (three pins over a
41.5 um box) laid in 278.8 um, _073831_ (two pins, 9.5 um) in 164.6 um, _073832_ (23.2 um) in 160.5 um
and _074143_ (25.8 um) in 124.3 um, each 21 to 23 um before the repair. Their guides from the incremental
global router already went round the crowded gcells at the die's south edge (the guide of _073831_ runs
down to y = 6 um, east to x = 1,566 um and up met4 to y = 89 um), and the detailed router followed them.
The gates driving them took 0.7 to 1.2 ns each. The second finding was that 79 of the 83 slew buffers of
``eco_repair`` are clkdlybuf4s15_1 and _2 clock delay cells (fanout2921 drives a scan-enable net of 17
pins over a 350 x 225 um box at 3.39 ns of slew); repair_design took them from the library as buffers.

Three stages follow ``eco_straight`` on final-3g's database, and the route stage between them gets a
stage of its own after a crash:

- ``eco_paths`` (commit ee5b344, 8 threads) extracts ``eco_straight.odb`` in a session of its own, reads
  the nets of every failing path at ss_100C_1v60_aged from ``report_checks`` (457 paths, 4,309 nets),
  and routes again, along a guide over its pins' box, each net that runs beyond twice its pins' half
  perimeter and 40 um longer than it: 67 nets, 20,016 um beyond their boxes. The detailed route
  converged in six passes (4,792, 402, 200, 105, 74, 0 markers) and left no detour; the wire length
  fell to 3,580,665 um. Extracted, the aged corner read -2.22 ns and TNS -187.9 ns (final-3g: -3.85,
  -331.4), and ss_100C_1v60 -0.89 ns (final-3g: -2.37). The worst path now ran from
  u_predictor.slope_24[6] through unit-drive gates into 40 to 60 fF: an inv_1 with fanout 8 and
  62 fF took 0.88 ns, nand2_1 gates into 43 to 47 fF 0.65 ns each.
- ``eco_finish`` (commit 2492fc8, 14 threads) extracts ``eco_paths.odb``, gives the loops gate's enable
  register a clkbuf_8 leaf of its own on clk_ungated_tree_level2_2_net beside the level-1 buffer that
  drove it, swaps 82 slew buffers from clock delay cells to buf_4, and repairs with the delay cells and
  the unit-drive buffers barred: repair_design found 766 slew, 15 capacitance and 7 fanout violations
  and resized 673 cells and inserted 61 buffers (margins of 10%); repair_timing took the aged corner
  from -2.220 to -0.409 ns on its own estimate (1,574 upsized, 799 pin swaps, 13 clones); hold repair
  inserted 2 buffers. The incremental global router guided the 7,777 changed nets (34 of them got guides
  over their pins only). A first version of this stage routed in the same session: 26,529, 5,662, 4,697,
  812, 137 and 86 markers after passes 0 to 5, then the router stopped in its sixth pass, the first of
  its guide-tile passes (``vector<bool>::_M_fill_insert``). The route therefore moved into a stage of
  its own.

Two trials ran beside these stages. straight3 repeated straight2 at 6 threads instead of 8, to see
whether that route converges given more passes: its markers were those of straight2 pass for pass
(9,106 after the first, 295 after the 13th), so the thread count does not change the router's course
here, and it was stopped. trunk-a took the 15 trunk nets' wires out of ``eco_paths.odb``, had the
incremental global router guide them (met3 and met4, the clock layer range), cut the guides' li1, met1
and met2 parts to 3 um round the nets' pins and added a via stack and a met3 guide at each pin. The
route converged in six passes, but the trunk report still found 69 segments off the rule (72 before):
the router lays met1 and met2 jogs outside its guides. Guides do not hold the trunk to its layers, so the
trunk needs a route that keeps the lower layers out, for instance as special wires, which was not tried.
- ``eco_reroute`` (commit 2492fc8, 7 threads) routes the changed nets from ``eco_finish.odb`` in two
  calls. The first ended after pass 5 as meant (26,529, 5,662, 4,697, 812, 137 and 86 markers). The
  router keeps its pass limit within a session, so the second call, meant to finish, also stopped after
  pass 5 (4,593, 461, 316, 167, 149, 126), and so did the detour round after it (56 nets beyond four times
  their box: 5,601 to 174 markers); the second round found no detour. The stage wrote
  ``eco_reroute.odb`` with 174 markers and 25 antenna nets, and then stopped on a line of its own script,
  which had been edited while it ran (commit 3c21145 sets the limit back to 64 for the second call). This
  database is not a result on its own: the last stage's route takes its markers.
- ``eco_close`` (commit 3c21145, 14 threads) extracted ``eco_reroute.odb``: the aged corner read
  -2.35 ns and TNS -275.5 ns, ss_100C_1v60 -1.47 ns, with 591 failing paths, and a recovery miss of
  -0.03 ns on u_derotator.phase[9]'s reset. The repair's -0.41 ns had not survived its route: the worst
  path from rate_scale[13] now crossed a nand2_1 into 76 fF (1.36 ns) and a nand2_2 into 77 fF
  (1.27 ns). It chose 56 lengthened nets of those paths (22,545 um beyond their boxes) and routed them
  together with the 174 markers left: 5,072, 496, 264, 161, 112 and 98 markers after passes 0 to 5, and
  then the router stopped in its sixth pass again (``vector<bool>::_M_fill_insert``, its memory rising
  from 8.9 to 21 GB within a minute). Both crashes came in the first guide-tile pass with markers
  left after pass 5; a likely cause, not examined, is a worker sized by a guide
  over the pins' box of a net whose pins lie far apart (34 of the sixth stage's nets got such guides).

So the sixth to eighth stages have no result yet, and ``make gds`` fills and streams
``eco_paths.odb``; ``make eco_close`` still builds them. Run final-3h is that GDS.

Sign-off of final-3h
--------------------

``make -o build/kanun_demod/eco_paths.odb gds`` (commit 25f9c54, 14 threads; ``-o`` keeps make from
building the ECO stages again) filled and streamed ``eco_paths.odb``, and a partial
``signoff run --only`` judged it (``build/signoff/final3h``, ``-j 14``, about 21 minutes, LVS the
longest at 1,255 s): SIGNOFF PARTIAL, with lock, design, placement, macros, grid, routing, corners,
parasitics, sdc, constrained, exceptions, power, IR, equiv and LVS passed, and antenna, slack, clocks and
electrical open. DRC, rtl, gatesim, structure, crossings, size, bench, coverage and mutants were left
out for time; the cells and netlist are final-3g's, since ``eco_paths`` only routes. Against final-3g:

.. list-table::
   :header-rows: 1

   * - check
     - final-3h
     - final-3g
   * - setup, ss_100C_1v60_aged
     - -2.22 ns, 393 of 14,118 endpoints, 188 ns in all (worst u_predictor.slope_24[6] to
       u_predictor.partial_high[28])
     - -3.85 ns, 450 endpoints, 331.4 ns
   * - setup, ss_100C_1v60
     - -0.89 ns, 27 endpoints, 10.7 ns
     - -2.37 ns
   * - hold
     - met everywhere, worst +0.041 ns at ff_n40C_1v95
     - +0.040 ns
   * - clocks
     - 18 of 20: clock transition 197.2 ps at tt_025C_1v80 on loops_gate_enable$_DFF_PN0_/CLK in func and
       shift; port skew of clk 0.438 ns passes
     - the same pin at 197.4 ps; port skew 0.440 ns
   * - electrical
     - 901 slew pins at the aged corner (worst 3.38 ns on scan_enable_0_160_buffer/A), 422 at
       ss_100C_1v60, 17 capacitance (worst fanout2915/X 192.5 fF)
     - 958 slew pins, 18 capacitance
   * - antenna
     - 2 nets: _063490_ at 400.45 and net2470 at 447.58 (met3, against 400)
     - 2 nets: _063490_, net46
   * - routing, LVS, equiv
     - pass; wire length 3,580,665 um, 680,925 vias
     - pass; 3,599,196 um
   * - power, IR
     - 111.9 mW at tt_025C_1v80 (clock tree 17.7 mW, SRAMs 33.4 mW); 0.05% (0.89 mV)
     - 112.0 mW; 0.05%

A full ``signoff run --record`` followed (``build/signoff/final3h_full``, ``-j 7`` beside a CI run):
SIGNOFF OPEN, with the figures above unchanged, and DRC, rtl (1,126 of 21,266 compare points on random
cycles), gatesim (24 of 24), crossings, structure, size, bench, coverage and mutants passed as well;
DRC: clean on the kit's deck (density not checked, SRAMs as black boxes). ``runs/signoff.csv`` now holds final-3h.

The trunk report on final-3h (``scripts/trunk_report.tcl`` as ``make trunk-report`` runs it) found 63 segments off the rule (72 in final-3g).
The other own checks, the hand-off views and the power report were not run again on final-3h; their
figures in the README are final-3g's.
ECO, tenth attempt (final-3i): the router's crash, and the later stages routed
------------------------------------------------------------------------------

Cause of the crash. The detailed router's guide-tile passes (``guideTilesFlow`` in OpenROAD's
``src/drt/src/dr/FlexDR.cpp``, read in its source) make one worker of each guide of each net that a
marker touches, merging guides of one direction that overlap. A guide over the pins' box of a net whose
pins lie far apart is then one worker of that size: ``eco_close`` chose nets with boxes of up to 953 um
half perimeter (net1777, 3,122 um routed), and ``eco_finish`` gave guides over their pins to 34 new
nets. Both crashes came in the first guide-tile pass.

Fix (commits 8a62ee4, 7e8494b, b57bf77). A net whose pins' box spans more than 400 gcells (a box of
about 138 um square) gets a trunk three gcells wide along the box's longer side, through the median of
its pins, and a branch three gcells wide from each pin to it, in place of the one guide over the box.
Before each detailed route, a net with a guide wider than that rule (older databases) gets its guides laid
again the same way: 32 nets in ``eco_finish.odb``. Two faults of the first version showed in its routes,
each ending after 64 passes with markers on one net inside an SRAM (met2 shorts with the macro): the
place of a pin was its cell's box, so that a macro pin counted as the middle of the macro (net3000, 8
markers); and a trunk could cross a macro (net3001, from u_delay.u_ram3's addr0[6] on its west edge to a
buffer north of it, 4 markers). A pin's place is now its own shapes, and the trunk takes the place
nearest the pins' median from which neither it nor a branch reaches into a macro's inner box. Those two
routes were stopped; their records are the marker counts above.

``eco_reroute`` (commit b57bf77, 14 threads, ``make -o build/kanun_demod/eco_paths.odb -o
build/kanun_demod/eco_finish.odb eco_close``, so that final-3h's ``eco_finish.odb`` is kept) routed the
7,777 changed nets in one call: 26,822, 5,693, 4,616, 587, 146, 34, 27 and 27 markers after passes 0 to 7,
and none after pass 8, the first guide-tile passes included. Its detour round took 56 nets beyond four
times their box (5,609 markers after pass 0, none after pass 7); a second round found none.
33 nets break the antenna rule on its wires. Timed in the sign-off's own constraints of func at the aged
corner (the effective SDC of final-3h's sign-off, with ``eco_close``'s extraction of this database), the
worst register setup slack is -2.39 ns on u_predictor.partial_high[28], with 374 failing register
endpoints and -207.8 ns in all, against -2.22 ns, 393 and -187.8 ns on ``eco_paths.odb`` in the same
script (the sign-off's own figures for final-3h); the flow's own constraints, with scan_en free, read
-2.49 ns. Pins over the transition or capacitance limit in that view fell from 1,225 to 671. The
repair's gain (-0.41 ns on its own estimate) was lost in the route once more.

``eco_close`` (commit b57bf77, 14 threads) extracted ``eco_reroute.odb``, read 605 failing paths at the
aged corner in the flow's constraints (3,676 nets) and chose 53 nets of them laid beyond twice their box
and 40 um over it (21,596 um beyond their boxes in all; the longest, net1777, 3,122 um over a box of
953 um half perimeter). Along the new guides they routed in five passes (4,952, 483, 170, 20 and 0
markers). 29 nets broke the antenna rule on the routed wires; the first antenna round inserted 110
diodes and routed again (6,394 markers after pass 0, none after pass 7), leaving 2 nets;
the second inserted 15 and left the same 2 (net1580, net2997). No net is beyond four times its box, and
the wire length is 3,602,797 um (``eco_reroute`` 3,630,672). On its own extraction the aged corner reads
-1.86 ns (TNS -110.3 ns) in the flow's constraints and ss_100C_1v60 -0.56 ns; the recovery miss of
``eco_reroute`` (-0.03 ns) is gone. In the sign-off's constraints of func, as above: -1.86 ns on
u_fll.error[38], 288 failing register endpoints, -110.3 ns in all (final-3h: -2.22 ns, 393, -187.8 ns).
``final`` now reads ``eco_close.odb`` (commit f361044), and ``make gds`` builds all eight ECO stages.

Trial trunk-b ran beside ``eco_reroute``: on ``eco_paths.odb``, the 15 trunk nets' wires were taken out
and routed again with met3 and met4 as the only routing layers (``set_routing_layers``), 3 threads. The
router left 665, 623 and 561 markers after passes 0 to 2 (the trunk's double width and spacing against
the other nets' met3 and met4 wires), and was stopped after about an hour to give its threads to the
stages.

Sign-off of final-3i
--------------------

``make -o build/kanun_demod/eco_paths.odb -o build/kanun_demod/eco_finish.odb -o
build/kanun_demod/eco_reroute.odb -o build/kanun_demod/eco_close.odb gds`` (commit f361044, 14 threads)
filled and streamed ``eco_close.odb``, and a full ``signoff run --record`` judged it
(``build/signoff/final3i_full``, ``-j 12``, about 45 minutes, DRC the longest at 2,520 s): SIGNOFF OPEN
(not signed off), 25 checks passed, antenna, slack, clocks and electrical open. ``runs/signoff.csv`` now
holds final-3i. Against final-3h:

.. list-table::
   :header-rows: 1

   * - check
     - final-3i
     - final-3h
   * - setup, ss_100C_1v60_aged
     - -1.87 ns, 287 of 14,118 endpoints, 110.6 ns in all (worst u_fll.operand_recip[7] to
       u_fll.error[38])
     - -2.22 ns, 393 endpoints, 188 ns
   * - setup, ss_100C_1v60
     - -0.56 ns, 3 endpoints, 0.70 ns
     - -0.89 ns, 27 endpoints, 10.7 ns
   * - hold
     - met everywhere, worst +0.018 ns at ff_n40C_1v95
     - +0.041 ns
   * - clocks
     - 18 of 20: clock transition 158.85 ps at tt_025C_1v80 on the 16 registers of pclk_tree_level0_27
       in func and shift (its wire 254 um, 192 um in final-3h); port skew of clk 0.411 ns passes
     - loops_gate_enable$_DFF_PN0_/CLK at 197.2 ps; port skew 0.438 ns
   * - electrical
     - 283 slew pins at the aged corner (worst _158289_/A 2.53 ns), 226 at ss_100C_1v60, 53 at
       tt_025C_1v80, 4 SRAM address pins at ff_n40C_1v95 (0.103 ns against 0.04); 6 capacitance pins
       (worst fanout2978/X 256.5 fF, and u_hist_track's dout0[18] and dout0[29])
     - 901 slew pins at the aged corner, 112 at ff_n40C_1v95; 17 capacitance
   * - antenna
     - 2 nets: net1580 at 616.09 (met3, against 400) and net2997 at 8,541 (met4 at u_delay.u_ram0's web0,
       against 3,623)
     - 2 nets: _063490_ and net2470
   * - routing, DRC, LVS, equiv, rtl, gatesim
     - pass; wire length 3,602,797 um, 685,816 vias; rtl with 1,132 of 21,266 compare points on random
       cycles; gatesim 24 of 24
     - pass; 3,580,665 um
   * - power, IR
     - 112.6 mW at tt_025C_1v80 (clock tree 17.8 mW, SRAMs 33.4 mW); 0.05% (0.89 mV)
     - 111.9 mW; 0.05%

The own checks on final-3i (``make -o`` as above, ``-k handoff own-checks``, 3 threads beside the
sign-off run): the trunk report found 79 segments off the rule (63 in final-3h); skew within clk 0.867,
0.802, 0.470 and 0.319 ns and insertion 5.381, 4.912, 2.732 and 1.808 ns at the aged, ss, tt and ff
corners (the slow corners fail, as in final-3g); scan shift passes (16 chains, 6,942 flops, 1,108 shift
cycles); the four-state reset check passes; the floorplan check passes on the final database; the
abstract check passes (224 pins, 25 VPWR and 26 VGND straps on met5).
