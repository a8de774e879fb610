Runs
====

Each row is one run of the flow or of a trial step. Timing is the worst setup slack (WNS) and total
negative slack (TNS) at the aged slow corner, ss_100C_1v60_aged, with OCV derates and 0.4 ns uncertainty,
in the flow's constraints. Up to placement the clocks are ideal and wires estimated from placement; from
the clock tree on the clocks are propagated, and the wires are those of the stage named. Hold is at the
fast corner. Area is standard-cell area with taps. Records of the runs that decided something are linked.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-l4, synth-l3
     - area mapping, 4 and 3 lanes
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 577,301 and 507,820
     - :doc:`lanes_synthesis`
   * - gp-l4
     - kogge-stone mapping, 4 lanes
     - global placement (timing-driven)
     - -17.9
     - -668
     - 0.060
     - 0.195
     - not routed
     - 718,877
     - :doc:`placement_timing`
   * - place-l3
     - 3 lanes, before the APB and CORDIC fixes
     - detailed placement
     - -13.6
     - -544
     - 0.076
     - 0.099
     - not routed
     - 660,845
     - :doc:`placement_timing`
   * - place-l3b
     - 3 lanes, fixed RTL, plain global placement
     - detailed placement
     - -0.062
     - -0.07
     - 0.154
     - 0.099
     - not routed
     - 684,595
     - :doc:`placement_timing`
   * - place-l3c
     - place-l3b at the 2,135 um core
     - detailed placement
     - -0.160
     - -0.18
     - 0.094
     - 0.099
     - not routed
     - 685,575
     - :doc:`placement_timing`
   * - place-l3d
     - place-l3c with the FLL product split (reverted)
     - detailed placement
     - -0.197
     - -0.33
     - 0.154
     - 0.099
     - not routed
     - 694,600
     - :doc:`placement_timing`
   * - place-l3e
     - place-l3b repeated at eight threads, the trial's final placement
     - detailed placement
     - -0.062
     - -0.07
     - 0.154
     - 0.099
     - not routed
     - 684,595
     - :doc:`placement_timing`
   * - cts-1 to cts-3
     - place-l3e stitched, three ways of building the clock tree
     - clock tree (trees only)
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - not measured
     - :doc:`clock_tree`
   * - route-p
     - frozen RTL without the output flag reset, flow before the setup margin
     - global route (detailed routing stopped in its second pass)
     - -3.043
     - -959.9
     - -0.001
     - 0
     - 56,000 markers after the first pass
     - 730,919
     - :doc:`routing`
   * - final-1
     - frozen RTL, the run of record (stage inputs of commit c236bbb)
     - GDS and a full sign-off run
     - -3.128 (sign-off, extracted)
     - -378.3 (sign-off)
     - -0.794 (worst over the corners)
     - 0
     - 11,591 router markers after four passes
     - 743,323
     - :doc:`routing`, :doc:`signoff`
   * - synth-a
     - Kogge-Stone mapping of commit 71a731d, the flow of final-1
     - detailed placement
     - -0.203
     - -0.23
     - 0.166
     - 0.0986
     - not routed
     - 695,258
     - :doc:`synthesis`
   * - synth-b
     - Brent-Kung, delay target, register names kept (commit 71a731d)
     - detailed placement
     - -0.054
     - -0.34
     - 0.166
     - 0.0996
     - not routed
     - 661,658
     - :doc:`synthesis`
   * - synth-c
     - synth-b with Han-Carlson
     - detailed placement
     - -0.006
     - -0.01
     - 0.166
     - 0.0993
     - not routed
     - 674,857
     - :doc:`synthesis`
   * - synth-d
     - synth-b on commit 478bd79 (registered gate enables, routability-driven placement)
     - detailed placement
     - -0.072
     - -0.18
     - 0.166
     - 0.0987
     - not routed
     - 665,859
     - :doc:`synthesis`
   * - synth-e
     - synth-a's synthesis on commit 478bd79
     - detailed placement
     - -0.247
     - -0.75
     - 0.144
     - 0.0985
     - not routed
     - 699,522
     - :doc:`synthesis`
   * - run-2
     - refrozen RTL, Kogge-Stone mapping, scripted clock tree (cts-4 to cts-6), routability-driven placement
     - global route (grt-a, stopped)
     - -0.009 (after the tree)
     - -0.01
     - 0.097
     - 11,100 after five extra iterations
     - not routed
     - 720,652 after the tree
     - :doc:`clock_tree`, :doc:`closure`
   * - final-2
     - refrozen RTL (commit 48093b4), Brent-Kung mapping, the closure flow
     - ECO stage (detailed route converged)
     - -4.86 extracted before the ECO, -2.63 after its setup repair
     - -700.6 before the ECO, -139.7 after
     - -1.78 extracted before the ECO, +0.05 after
     - 104 (six gcells)
     - 0 router markers after 13 passes
     - 710,857 at global route
     - :doc:`closure`
   * - final-3a
     - final-2's flow with the trunk rule on all 130 branch nets (commit 1e2c1c9)
     - global route (stopped in its third round)
     - -0.175 (after the tree)
     - -2.06
     - 0.100
     - not reached; the router gave up one net's rule a round
     - not routed
     - 690,305 after the tree
     - :doc:`closure`
   * - grt-c
     - trial: final-3's tree without branch rules, adjustments 0.5, 0.3, 0.15, 0.1
     - global route
     - -3.07 on global-route parasitics
     - not recorded
     - 0.017
     - 0
     - not routed
     - 704,358
     - :doc:`closure`
   * - final-3
     - trunk rule on 16 branch nets from level 2, lighter antenna repair (commit e41980e)
     - detailed route converged; ECO stopped (DRT-1010)
     - -1.24 on global-route parasitics, -3.78 extracted before the ECO, -1.04 after its setup repair
     - -419.7 extracted before the ECO, -63.7 after
     - +0.28 extracted (aged), met at every flow corner
     - 29
     - 0 router markers after 14 passes
     - 705,225 at global route
     - :doc:`closure`
   * - final-3r
     - final-3's converged route with fill and net renaming by a trial script, full sign-off run
     - sign-off (no ECO)
     - -3.80 (signoff), -2.47 at ss_100C_1v60
     - -420.3
     - met at every corner (signoff)
     - 29 (final-3)
     - 0 router markers; the kit's deck clean, LVS clean
     - 683,910 (signoff cell area)
     - :doc:`closure`
   * - final-3 ECO
     - ECO attempt 3 (commit ed4923d): every net routed again along its guides
     - fill and GDS
     - -13.60 extracted (22 nets detoured over six times their bounding box)
     - -708.2
     - +0.34 extracted (aged)
     - not measured
     - 0 router markers after 17 passes; 36 antenna nets
     - 720,053
     - :doc:`closure`
   * - final-3 ECO 4, 5
     - kept wires, extraction in the same session; guides of the incremental global route (4) or old
       guides plus one over the pins (5)
     - detailed route stopped after its first pass
     - -1.04 on the repair's own estimate
     - -63.7 on the repair's own estimate
     - not measured
     - not measured
     - 573,755 (4) and 547,198 (5) markers after the first pass
     - not measured
     - :doc:`closure`
   * - drt-keep
     - trial: final-3's route, 1,224 wires with extended points taken out, all other wires kept
     - two detailed-route passes
     - not timed
     - not timed
     - not timed
     - none
     - 3,163 markers after the first pass, 196 after the second
     - unchanged
     - :doc:`closure`
   * - final-3e
     - ECO attempt 6 (commit a133cd3): extraction in a session of its own, kept wires
     - detailed route stopped after 23 passes
     - -3.78 extracted before the ECO, -1.04 on the repair's own estimate
     - -63.7 on the repair's own estimate
     - not measured
     - none
     - 415 markers after 23 passes (36,410 after the first)
     - not measured
     - :doc:`closure`
   * - eco-markers
     - trial: final-3e's detailed route started again from its saved database, four passes, markers
       written
     - four detailed-route passes
     - not timed
     - not timed
     - not timed
     - none
     - 2,698 markers: 735 in the middle of the channel with 1,201 of the 3,245 changed cells, 353 along
       the north macro row where no cell changed
     - not measured
     - :doc:`closure`
   * - final-3f
     - ECO attempt 7 (commit 6ec260e): attempt 6's repaired database, every wire taken out and the block
       routed again along its guides
     - detailed route stopped after 20 passes
     - -1.04 on the repair's own estimate
     - -63.7 on the repair's own estimate
     - not measured
     - none
     - 725 markers after 20 passes (55,092 after the first)
     - not measured
     - :doc:`closure`
   * - final-3g
     - ECO attempt 8 (commits 9f2ace2 and 8603ecc): detoured nets first, repair, incremental global-route
       guides, kept-wire route, antenna rounds, detours of the ECO's route straightened; fill, GDS and a
       full sign-off run
     - GDS, ``signoff run``: SIGNOFF OPEN
     - -3.85 (sign-off); -2.78 extracted after the first stage, -0.29 on the repair's own estimate
     - -331.4 (sign-off)
     - +0.040 (sign-off)
     - not reported by the incremental global router
     - 0 markers after each detailed route; DRC clean
     - 697,922 (sign-off)
     - :doc:`closure`
   * - straight2
     - trial: final-3g's fourth ECO stage again with the threshold at twice the box and 200 um (252 nets)
     - detailed route stopped after 17 passes
     - not timed
     - not timed
     - not timed
     - none
     - 267 markers after 17 passes (9,106 after the first)
     - not measured
     - :doc:`closure`
   * - straight3
     - trial: straight2 again at 6 threads, to see whether its route converges given more passes
     - detailed route stopped after 13 passes
     - not timed
     - not timed
     - not timed
     - none
     - the same markers as straight2 pass for pass (9,106 after the first, 295 after the 13th)
     - not measured
     - :doc:`closure`
   * - trunk-a
     - trial: the 15 trunk nets on ``eco_paths.odb`` taken out and routed again along incremental
       global-route guides whose li1, met1 and met2 parts are cut to 3 um round the pins
     - detailed route converged (4,009 markers after the first pass, 0 after the sixth)
     - not timed
     - not timed
     - not timed
     - not reported
     - trunk report: 69 segments off the rule (72 before): the router left the guides
     - not measured
     - :doc:`closure`
   * - final-3h
     - ECO attempt 9 (commit ee5b344): final-3g's database with the failing setup paths' lengthened nets
       routed again along guides over their pins (67 nets); fill and GDS (commit 25f9c54) and a
       partial sign-off run
     - GDS, ``signoff run --only``: SIGNOFF PARTIAL; then a full ``signoff run``: SIGNOFF OPEN
     - -2.22 (sign-off)
     - -188 (sign-off)
     - +0.041 (sign-off)
     - none
     - 0 markers after 6 passes; DRC clean on the kit's deck
     - 697,922 (sign-off)
     - :doc:`closure`
   * - final-3h ECO stages 6 to 8
     - eco_finish, eco_reroute and eco_close (commits 2492fc8 and 3c21145) on final-3h's database
     - eco_close's detailed route stopped by a crash in its sixth pass
     - -0.41 on the repair's own estimate; -2.35 extracted after eco_reroute
     - -275.5 extracted after eco_reroute
     - not measured
     - not reported
     - 174 markers left by eco_reroute; 98 after eco_close's fifth pass
     - 728,417 after the repair (stage report, taps included)
     - :doc:`closure`
   * - reroute-a, reroute-b
     - ``eco_reroute`` with the first and second versions of the trunk guides (commits 8a62ee4, 7e8494b)
       on final-3h's ``eco_finish.odb``
     - detailed route after 64 passes: 8 markers on net3000 (reroute-a), 4 on net3001 (reroute-b), all
       met2 shorts inside an SRAM; both stopped
     - not timed
     - not timed
     - not timed
     - not reported
     - 8 and 4 markers
     - not measured
     - :doc:`closure`
   * - trunk-b
     - trial: the 15 trunk nets on ``eco_paths.odb`` routed again with met3 and met4 as the only routing
       layers
     - detailed route stopped after pass 2 (665, 623, 561 markers)
     - not timed
     - not timed
     - not timed
     - not reported
     - 561 markers when stopped
     - not measured
     - :doc:`closure`
   * - final-3i
     - ECO attempt 10 (commits 8a62ee4 to f361044): final-3h's ``eco_finish.odb`` routed by
       ``eco_reroute`` with trunk guides, the failing paths' lengthened nets straightened and antennas
       repaired by ``eco_close``; fill and GDS; full sign-off run
     - GDS, ``signoff run --record``: SIGNOFF OPEN
     - -1.87 (sign-off)
     - -110.6 (sign-off)
     - +0.018 (sign-off)
     - none
     - 0 markers after each route (9 passes, 8, 5, 8 and 6); DRC clean on the kit's deck
     - 707,420 (sign-off)
     - :doc:`closure`
   * - limits-a, limits-b
     - ``eco_limits`` (commit 45642a9) on final-3i's ``eco_close.odb``, 4 threads; then with the tie
       cells' padding taken off (commit eab2e5d), 5 threads
     - limits-a stopped by the placement check after its first antenna round (DPL-0011, a diode beside
       three moved tie cells); limits-b stopped in its route's fourth pass, to run again at 14 threads
     - -0.498 on the sizing's own estimate (kept parasitics)
     - -10.0 on that estimate
     - not measured
     - not reported
     - limits-a: 0 markers after 9 passes, and after its detour round
     - not measured
     - :doc:`closure`
   * - final-3j
     - ECO attempt 11 (commits 45642a9 to fc70f9f): final-3i's ``eco_close.odb`` through ``eco_limits``
       (tie cells, SRAM output and antenna buffers, clock leaves, sizing-only setup repair, driver
       sizing), 14 threads; fill and GDS; partial sign-off run
     - GDS, ``signoff run --only slack,clocks,electrical,antenna,routing``: SIGNOFF FAIL (two pending
       rows with nothing under them), slack and electrical open
     - -2.30 (sign-off)
     - -122.4 (sign-off)
     - +0.049 (sign-off)
     - none
     - 0 markers after each route (8 passes; detour round; two antenna rounds); DRC not run
     - 733,298 (stage report, taps included)
     - :doc:`closure`
   * - final-4
     - ``make signoff THREADS=10`` on a clean clone (commit cb4f61a, then a1023ec and fc70f9f), and
       ``make eco_close`` at commit 225e732
     - stopped in ``eco_reroute`` by the router's connectivity error (DRT-0206 on net _064212_ after
       pass 3); build folder lost with its machine
     - -0.788 after ``eco_repair`` (stage report, placement-estimated wires)
     - -9.46 (same)
     - +0.091 (same)
     - 29
     - 0 markers after 14 passes of the route stage
     - 718,917 (stage report)
     - :doc:`closure`
   * - final-3k
     - ``eco_limits`` of commit 1aa9168 (no setup repair) on final-3i's ``eco_close.odb``, 4 threads;
       fill at 14 threads
     - fill; GDS started; build folder lost with its machine before any reading of its routed timing
     - -0.718 (final stage report, placement-estimated wires)
     - not read
     - not read
     - none
     - not read
     - not read
     - :doc:`closure`
   * - final-5
     - ``make signoff THREADS=14`` on a clean clone of commit 1aa9168
     - stopped in ``eco_reroute`` by the router's connectivity error (DRT-0206 on net _064212_, as in
       final-4), 4 h 27 min after its start; build folder lost with its machine
     - -0.714 after ``eco_finish`` (stage report, placement-estimated wires)
     - -3.84 (same)
     - -0.034 (same)
     - 29
     - 0 markers after 14 passes of the route stage and after the last pass of each detailed route
       of ``eco_detour``, ``eco``, ``eco_straight`` and ``eco_paths`` (their logs)
     - 728,027 after ``eco_finish`` (stage report, taps included)
     - :doc:`closure`
   * - final-6
     - release 1.0: ``make signoff THREADS=14`` on a clean clone of commit 86f86b9, taking commit
       7b4f7ff (the resume from the router's connectivity error) before its route stage; stopped during
       ``eco_close`` and continued in the same build folder
     - GDS, hand-off views, full ``signoff run --record`` (SIGNOFF OPEN: slack and electrical open,
       27 checks pass) and the own checks (trunk report and slow-corner skew and insertion fail)
     - -2.209 (sign-off, routed; -0.722 in the final stage report on placement-estimated wires)
     - -115.1 (297 endpoints, sign-off)
     - +0.030 (sign-off, every corner and mode)
     - 29
     - 0 markers after every detailed route; DRC clean on the kit's deck
     - 708,205 (sign-off)
     - :doc:`release`, :doc:`closure`
   * - final-6a
     - final-6's build folder after ``eco_close``, with ``eco_limits`` of commit 9d7f293 (changed clock
       nets routed again where the stage lengthened them), 14 threads
     - GDS; ``signoff run --only slack,clocks,electrical,antenna,routing`` (not recorded)
     - -1.898 (sign-off, routed)
     - -109.5 (297 endpoints, sign-off)
     - passes (sign-off)
     - 29
     - 0 markers after each route of the stage
     - not read
     - :doc:`closure`
   * - final-6b
     - copy of final-6a's build folder; ``eco_limits`` in passes with repeaters (first version of commit
       3b81f7e, incremental global router started after the repeaters), 14 threads
     - stopped in pass 1 of ``eco_limits`` after 55 minutes: three shorts of net2529 with an SRAM after
       the first route, 4 to 6 markers in the straightening round
     - not timed
     - not timed
     - not timed
     - 29
     - 3 shorts after the first route of the stage (its log)
     - not read
     - :doc:`closure`
   * - final-7
     - ``make signoff THREADS=14`` on a clean clone of commit 3b81f7e in a copy of final-6's build folder;
       the stamps kept every stage to ``eco_close``
     - ``eco_limits`` in three passes (2 h 21 min), GDS, hand-off views, full ``signoff run --record``
       (SIGNOFF FAIL: electrical failed only on its stale pending row, slack open, 27 checks pass) and
       the own checks (trunk report and slow-corner skew and insertion fail)
     - -1.515 (sign-off, routed)
     - -102.6 (295 endpoints, sign-off)
     - +0.045 (sign-off, every corner and mode)
     - 29
     - 0 markers after each of the stage's ten routes; DRC clean on the kit's deck
     - 709,404 (sign-off)
     - :doc:`closure`
   * - final-8
     - second RTL freeze (commit 00635af); ``make signoff THREADS=12`` on a clean clone of main from an
       empty build folder (commits 4a39c60 to d2ea6f4)
     - global route, stopped in its antenna repair after 2 h 20 min; run again from the clock tree with
       the antenna reroute allowing congestion (commit b16fbdd), which completed the stage in 45 minutes
     - -0.215 (clock tree), -6.298 on global-route parasitics
     - -1.26 (clock tree), -1,172 on global-route parasitics
     - +0.100 (clock tree), +0.022 on global-route parasitics
     - 145 (50 before the stage's repair)
     - not routed
     - 705,534 (clock tree), 723,320 (global route)
     - :doc:`closure`
   * - final-8, mouth trial
     - final-8's build folder from global placement, with routing capacity kept back over the mouth of
       the APB gap in global placement (commit 63217cb), 12 threads
     - first route of the global route stage, then stopped
     - -0.603 (clock tree)
     - -5.26 (clock tree)
     - +0.099 (clock tree)
     - 203 after the first route (final-8: 50)
     - not routed
     - not read
     - :doc:`closure`
   * - final-9
     - final-8's synthesis with the APB gap held to a quarter of its rows by a partial blockage in global
       placement (commits 90f25c7 and 318c20b), in final-8's build folder, 12 threads
     - detailed route converged (17 passes, 40 minutes); ``eco_detour`` and ``eco_repair``; ``eco`` ended
       its route with 46 shorts against the south history macro and was in its antenna round when the
       run was stopped
     - -1.634 (clock tree), -8.333 on global-route parasitics, -5.089 extracted before the ECO, -2.682
       after ``eco_repair`` on the kept parasitics
     - -36.20 (clock tree), -1,284 on global-route parasitics, -556.5 extracted before the ECO
     - +0.096 (clock tree), -0.436 on global-route parasitics (before the ECO's hold repair)
     - 0 after the first route, 43 after the stage's repair
     - 0 router markers after 17 passes; 46 shorts after ``eco``'s route
     - 711,893 (clock tree), 725,379 (detailed route), 740,262 (``eco_repair``)
     - :doc:`closure`
   * - final-10
     - the current RTL (the second freeze with the lanes-gate change of commit 739604a) and the flow of
       commit c2a0aab, ``make eco_repair`` and then ``make signoff`` from an empty build folder, 12 threads
     - every ECO stage, final database and GDS; sign-off: 27 checks passed, electrical (nine pclk tree
       pins over the slew limit, three SRAM outputs over the capacitance limit) and clocks (port skew of
       clk 0.767 ns) failed, slack open; own checks: trunk report (68 segments) and the slow-corner
       skew and insertion (1.228 and 5.062 ns aged) fail, the rest pass
     - -0.671 (place), -1.227 (clock tree), -4.298 on global-route parasitics, -4.29 extracted before the
       ECO, -2.191 after ``eco_repair`` on the kept parasitics, -10.51 extracted after ``eco``, -4.789
       (sign-off)
     - -36.12 (clock tree), -1,215.5 on global-route parasitics, -594.8 extracted before the ECO, -656.5
       after ``eco``, -145.2 (sign-off, 231 endpoints)
     - +0.100 (clock tree), +0.083 on global-route parasitics, +0.08 extracted after ``eco`` (ff_n40C_1v95)
     - 53 after the first route, 151 after the stage's repair
     - 0 router markers after the route stage, ``eco_detour``, ``eco`` and ``eco_straight``
     - 704,974 (clock tree), 719,463 (detailed route), 732,319 (``eco_repair``), 742,617 (``eco_limits``)
     - :doc:`closure`
   * - final-11
     - final-10's build folder to ``eco_limits`` with the stage ``eco_trim`` (commit 693405c), ``make
       signoff`` on a clone of main, 12 threads; the fourth run of the stage
     - every stage, final database, GDS, hand-off views, sign-off and own checks; sign-off: 28 checks
       passed, slack open (setup); own checks: trunk report (68 segments) and the slow-corner skew and
       insertion (1.144 and 5.058 ns aged) fail, the rest pass
     - -4.78 extracted after ``eco_trim``, -4.787 (sign-off)
     - -144.9 (sign-off, 235 endpoints)
     - +0.09 extracted after ``eco_trim``, +0.081 (sign-off, ff_n40C_1v95)
     - as final-10
     - 0 router markers after ``eco_trim``; DRC clean (sign-off)
     - 742,995 (``eco_trim``)
     - :doc:`closure`
   * - final-12 trial, register file blockage
     - the current RTL (commit 0be9296) with a 35% partial blockage over the register file's corner of
       the channel in global placement only (not committed), 7 threads, from the first trial's synthesis
     - first route of the global route stage, stopped after 31 minutes in its overflow iterations, with
       four clock nets' rules given up
     - -0.036 (place), +0.209 (clock tree)
     - -0.04 (place), 0.00 (clock tree)
     - +0.099 (clock tree)
     - not reached
     - not routed
     - not read
     - :doc:`closure`
   * - final-12
     - the current RTL (commit 0be9296) and the flow of commit 0e94769 (unchanged since 693405c), from an
       empty build folder: 6 threads to placement, 7 for the clock tree and global route, 12 for the
       detailed route, 14 for ``make signoff`` from ``eco_detour`` on
     - detailed route converged (44 passes); ``eco_detour`` running when these records were written
     - -0.036 (place), -0.004 (clock tree), -5.256 on global-route parasitics, -0.693 (route stage
       report, placement-estimated wires)
     - -0.04 (place), 0.00 (clock tree), -979.6 on global-route parasitics
     - +0.100 (clock tree), -0.240 on global-route parasitics (before any later hold repair)
     - 100 after the first route, 57 after the stage's repair
     - 0 router markers after the route stage; 92 antenna nets left to the ECO stages
     - 715,325 (clock tree), 731,470 (global route)
     - :doc:`closure`
   * - final-13 trials a to e
     - the current RTL (commit 0be9296) on final-13's synthesis, placement and clock tree (flow of commit
       40bce2a), with the global route stage changed: a, the stage of commit 40bce2a; b, timing-driven
       and resistance-aware global routes (commit 7faff15); c, b with setup repair on global-route
       parasitics; d, b with a setup margin of 2.0 ns in the clock tree stage; e, b with the synthesis
       buffers removed before global placement; 4 to 6 threads
     - a and b: end of the global route stage; c, d and e stopped in the stage (c in its first setup
       repair iteration after 12 minutes, d after its clock tree gave the baseline's figure, e in the
       first route's overflow iterations after 20 minutes)
     - a -5.256, b -4.428 on global-route parasitics; d -0.004 (clock tree); e -0.183 (place), -0.090
       (clock tree)
     - a -979.6, b -776.2 on global-route parasitics
     - a -0.240, b -0.097 on global-route parasitics
     - a 100 after the first route and 57 at the end; b 38 and 8
     - not routed
     - 731,470 (a), 731,884 (b), global route
     - :doc:`closure`
   * - final-13
     - the current RTL (commit 0be9296) and the flow of commit 97524ed from an empty build folder:
       timing-driven global placement, timing-driven and resistance-aware global routes, and ``eco_trim``
       splitting nets over the fanout limit; 14 threads (5 for global placement and global route)
     - every stage, final database, GDS, hand-off views, sign-off and own checks; sign-off: 26 checks
       passed, drc failed (one npc.2 marker), slack open (setup); own checks: trunk report (14 segments)
       and the slow-corner skew and insertion (1.075 and 4.927 ns aged) fail, the rest pass
     - +0.039 (place), +0.555 (clock tree), -1.136 on global-route parasitics, -0.21 extracted after
       ``eco_trim``, -0.207 (sign-off)
     - -238.4 on global-route parasitics, -1.621 (sign-off, 24 endpoints)
     - +0.060 (sign-off, ff_n40C_1v95)
     - 0 after either route of the global route stage
     - 0 router markers after the route stage (10 passes) and every ECO stage; DRC one npc.2 marker
       (sign-off)
     - 730,038 (``eco_trim``)
     - :doc:`closure`
   * - final-14
     - final-13's build folder to ``eco_limits`` with ``eco_trim`` of commit 5151d31 (one clock stage ahead
       of the ungated branch, the and2_0 beside an o21ai cell legalized again) and everything after it,
       ``make signoff THREADS=14`` on a clone of main
     - every stage after ``eco_limits``, final database, GDS, hand-off views, sign-off and own checks;
       sign-off: 27 checks passed, slack open (setup); own checks: trunk report (14 segments) and the
       slow-corner skew and insertion (0.838 and 4.925 ns aged) miss, the rest pass
     - -0.31 extracted after ``eco_trim``, -0.309 (sign-off)
     - -3.528 (sign-off, 30 endpoints)
     - +0.046 (sign-off, ff_n40C_1v95)
     - as final-13
     - 0 router markers after ``eco_trim``; DRC clean (sign-off)
     - 709,061 (sign-off cell area)
     - :doc:`closure`
   * - final-15
     - the current RTL (commit 0be9296) from an empty build folder, the flow of commit b1a0393 (tree nets
       over 0.40 ns split in the clock tree stage, ``eco_trim`` splitting clock nets over 0.45 ns) with the
       macro-pin antenna step of commit 2bdeee1 in ``eco_trim``; 14 threads (5 for global placement and
       global route)
     - every stage, final database, GDS, hand-off views and sign-off (own checks stopped; skew and
       transition read by hand at the slow corners); sign-off: 27 checks passed, electrical failed (one
       SRAM input at 1.021 ns), slack open (setup); no clock load over 0.5 ns
     - +0.039 (place), -1.182 on global-route parasitics, -0.172 (sign-off)
     - -248.7 on global-route parasitics, -0.346 (sign-off, 4 endpoints)
     - +0.073 (sign-off, ff_n40C_1v95)
     - 0 after either route of the global route stage
     - 0 router markers after the route stage and every ECO stage; DRC clean (sign-off)
     - 709,673 (sign-off cell area)
     - :doc:`closure`
   * - final-16
     - final-15's build folder to ``eco_limits`` with ``eco_trim`` of commit 5213763 (the driver of each data
       net over 0.9 ns sized up before the stage's route) and everything after it, ``make signoff
       THREADS=14`` on a clone of main
     - every stage after ``eco_limits``, final database, GDS, hand-off views, sign-off and own checks;
       sign-off: 27 checks passed, slack open (setup); own checks: trunk report (23 segments) and the
       slow-corner skew and insertion (0.812 and 5.043 ns aged) miss, the clock transition (worst
       0.427 ns) and the rest pass
     - -0.173 (sign-off)
     - -0.342 (sign-off, 4 endpoints)
     - +0.074 (sign-off, ff_n40C_1v95)
     - as final-15
     - 0 router markers after ``eco_trim``; DRC clean (sign-off)
     - 709,676 (sign-off cell area)
     - :doc:`closure`
