# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of final-3i, the GDS of run final-3 after its ECO stages, with fill
(met1 blue, met2 orange, met3 green, met4 red), on its 2.166 x 1.446 mm die: four delay-line macros and
two history macros in rows on the north and south edges, the logic in the channel between them in
data-flow order from the lanes in the west to the output derotator in the east, and the register file in
the widened gap of the south row next to the APB pins. The congestion left by the global router of run
final-2 is `runs/congestion.png`.

The design is not signed off. The RTL was frozen again at commit 48093b4 with registered clock-gate
enables and the SRAMs deselected during scan shift. Run final-3 (stage inputs of commit e41980e up to
the detailed route) carried it through a detailed route that converged to no marker. Eight ECO stages
then repair that routed database (`runs/closure.rst`): `eco_detour` routes again the route stage's
detoured nets; `eco_repair` repairs slew, setup and hold on the parasitics of that route; `eco` routes
the changed nets between the kept wires and repairs antennas; `eco_straight` routes again the nets that
this route detoured; `eco_paths` routes again, along guides over their pins, the nets of failing setup
paths laid beyond twice their box; `eco_finish` repairs slew, capacitance, setup and hold once more on
the routed parasitics without the clock delay cells and gives the loops gate's enable register a clock
leaf of its own; `eco_reroute` routes the nets it changed; and `eco_close` straightens the failing
paths' lengthened nets again and repairs antennas. Every detailed route of these stages converged to
no marker. The later three stopped in the router until its cause was found and fixed (commit 8a62ee4
and the two after it): a guide over the pins' box of a net whose pins lie far apart became one huge
worker in the router's guide-tile passes; such nets now get a trunk and branches that keep clear of the
macros.

The figures of run final-3i come from a full `signoff run --record` of its GDS (`runs/signoff.csv`),
made by the flow of commit f361044 on the build folder's databases: final-3g's first four ECO stages as
the flow of commit 8603ecc built them and `eco_paths` as commit ee5b344 gave it (the later commits
changed those stages' shared procedures, including the guides over a net's pins, which was not run
again on them), `eco_finish` as commit 2492fc8 gave it, and `eco_reroute` and `eco_close` as commit
b57bf77 gives them. On final-3i routing, DRC (the kit's deck, density not checked, SRAMs as black
boxes), LVS, equivalence, rtl, gate-level simulation, hold, power and IR pass. Setup (-1.87 ns at the aged corner, from -2.22 ns in final-3h), slew and
capacitance, two antenna nets and the clock transition at 16 pclk register pins stay open in
`signoff/pending`, and the verdict was SIGNOFF OPEN (not signed off). A ninth ECO stage, `eco_limits` (commits 45642a9 to
fc70f9f), now follows `eco_close` and mends the electrical limits and setup mostly by sizing. Run
final-3j is final-3i's database after it, judged by `signoff run --only
slack,clocks,electrical,antenna,routing` (no full run, no `--record`): antennas and clocks pass there,
slew falls to 223 pins and capacitance to 1, but setup is worse, -2.30 ns. Since commit 1aa9168
`eco_limits` no longer repairs setup (its route lost the sizing's gain), and moves a tie cell only where
a row lies at least 20 um nearer; run final-3k of that stage was lost with its machine before its routed
timing was read. No release has been made: `make signoff` from a clean checkout stopped in
`eco_reroute` with the router's connectivity error (run final-4, DRT-0206), and run final-5 (a clean
clone of commit 1aa9168, 14 threads) reproduced every stage to `eco_finish` and stopped in
`eco_reroute` with the same error on the same net (`runs/closure.rst`). Since commits 7940cc4 and
7b4f7ff the ECO stages after `eco_finish` resume from that error (`flow/route_resume.tcl`): the broken
nets named in the log lose their wire and the route goes on from the state that the router wrote.
Run final-6, the release run of a clean clone (14 threads, started from commit 86f86b9 and taking
7b4f7ff before its route stage), met the error again in `eco_reroute`'s third pass on _064212_; the
stage resumed, its route converged to no marker in eight passes and the stage ended; the run was in
`eco_close` when these records were written (`runs/closure.rst`).

## Targets and results

Eight runs give the figures, and each row names its run. final-1 is the full pass of the first frozen
RTL (stage inputs of commit c236bbb, RTL af3fa9a) with a full `signoff run` (`runs/signoff.rst`).
final-2 and final-3 are closure runs of the refrozen RTL (commit 48093b4) with stage inputs of commits
349b240 and e41980e, recorded in `runs/closure.rst`. final-3g is final-3's routed database after the ECO
stages of commit 8603ecc, with fill and GDS, judged by a full `signoff run` with `--record` and by the
own checks (`make -k handoff own-checks`). final-3h is final-3g's database after the `eco_paths` stage
of commit ee5b344, judged by a full `signoff run` with `--record`. final-3i is final-3h's database after
the `eco_finish` stage of commit 2492fc8 and the `eco_reroute` and `eco_close` stages of commit b57bf77,
with fill and GDS by the flow of commit f361044, judged by a full `signoff run` with `--record`
(`runs/signoff.csv` now holds final-3i) and by the own checks and hand-off views (`make -k handoff
own-checks`). final-3j is final-3i's database after the `eco_limits` stage of commit fc70f9f, with fill
and GDS, judged by `signoff run --only slack,clocks,electrical,antenna,routing` (not recorded; DRC,
LVS, power and the own checks not run on it); the figures of the other checks stay final-3i's. final-4
is a release run, stopped in `eco_reroute` by the router's connectivity error, and final-5 one from
commit 1aa9168 that stopped there with the same error; final-6 is the release run of commit 7b4f7ff
that resumed from it and had not ended when these records were written. None of the three gives a
sign-off figure. Bench, coverage and mutant figures come from the `signoff` checks named, run on the
refrozen RTL. Run names are those of `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80 (240 MS/s on three lanes) | bench `workload` |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | bench `workload` |
| bench | every run passes, bit for bit against the model | 12 of 12 pass on the refrozen RTL | final-3i `signoff` bench |
| coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | final-3i `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | final-3i `signoff` mutants |
| Gardner loop | at most 12 cycles | 11 (assertion in every run) | bench |
| reference update | at most 26 cycles | 19 (assertion in every run) | bench |
| synthesized size | 1.5 times the planned 78,000 cells | 86,867 cells | final-2, final-3 |
| final netlist to RTL | proved | passes (7 of 7; 1,132 of 21,266 compare points rest on random cycles) | final-3i `signoff` rtl |
| equivalence, function | pass | pass (6 of 6, scan_en and test_mode at 0) | final-3i `signoff` equiv |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | final-3j -2.30 ns (280 endpoints, TNS -122.4 ns), -0.97 ns at ss_100C_1v60; best final-3i -1.87 ns (287 endpoints, TNS -110.6 ns), -0.56 ns at ss_100C_1v60 (3 endpoints); final-3h -2.22 ns (393 endpoints, TNS -188 ns); final-3g -3.85 ns; before the ECO -3.80 ns | final-3j `signoff --only`; final-3i, final-3h, final-3g, final-3r `signoff` |
| hold, every corner | at least 0 | met at every corner and mode (worst +0.018 ns at ff_n40C_1v95), removal and output hold too | final-3i `signoff` |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | final-3j: 223 pins over 1.0 ns at the aged corner (worst 3.11 ns, scan_enable_0_402_buffer/A), 18 at ff_n40C_1v95, 1 over capacitance; clock transition passes at every corner. final-3i: 283 pins over 1.0 ns at the aged corner (worst 2.53 ns, _158289_/A on a reset net; 901 in final-3h, 2,108 before the ECO), 6 over capacitance (worst fanout2978/X 256.5 fF); 4 SRAM address pins over their 0.04 ns at ff_n40C_1v95; clock transition 158.9 ps at tt_025C_1v80 on the 16 registers of one pclk leaf (bar 150 ps) | final-3j `signoff --only`; final-3i `signoff` |
| clock skew within clk | at most 0.6 ns | 0.867 aged, 0.802 ss, 0.470 tt, 0.319 ff (extracted) | final-3i `make clock-skew` |
| insertion delay | at most 3.5 ns | 5.381 aged, 4.912 ss, 2.732 tt, 1.808 ff (extracted) | final-3i `make clock-skew` |
| port skew of clk | at most 0.5 ns | 0.411 ns at the aged corner; pclk passes | final-3i `signoff` clocks |
| trunk on met3/met4 at double width | clean report | 79 segments off the rule (63 in final-3h, 72 in final-3g, 12 before the ECO; final-1: 21) | final-3i `make trunk-report` |
| outline | die at most 3,150,000 um2, ratio 1.45 to 1.55 | 2,165.7 x 1,445.5 um, 3,130,494 um2, 1.498 | final-2 floorplan |
| starting utilization | 46% (cells and taps over free rows) | 45.3% at the floorplan, 55.1% after global route | final-3 |
| global route | no overflow | 29 after the stage (final-2: 104) | final-3 |
| routing | no marker, no open or short | 0 markers after each of the nine ECO stages' detailed routes; the routing check passes | final-3j `signoff --only`; final-3i `signoff` |
| antenna | no violation | none in final-3j; final-3i 2 nets (net1580 at 616.1 against 400 on met3, net2997 at 8,541 against 3,623 on met4 at an SRAM's web0; 73 before the ECO) | final-3j `signoff --only`; final-3i `signoff` |
| LVS | clean | clean (the SRAMs as black boxes) | final-3i `signoff` |
| DRC | clean | clean on the kit's deck (density not checked, SRAMs as black boxes); final-1: 3,361 markers | final-3i `signoff` |
| power, workload | reported | 112.6 mW at tt_025C_1v80 with the bench's activity (17.8 mW of it in the clock tree, 33.4 mW in the SRAMs) | final-3i `signoff` |
| static IR drop | at most 2% a rail | 0.05% (0.89 mV) on the worse rail, static | final-3i `signoff` |
| idle power | at most 15% of full load | 3.80% (3.21 mW idle against 84.54 mW at full load in the standard cells, gate-level activity, nom parasitics, tt_025C_1v80) | final-3i `make idle-power` |
| scan | 16 chains, shift through every chain | 16 chains, 6,942 flops, all shift clean (1,108 shift cycles) | final-3i `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | none unknown | final-3i `make reset-xcheck` |
| gate-level simulation | pass | 24 of 24 | final-3i `signoff` gatesim |
| timing models against the block | every arc of the compared ports within a few ps | 96 arcs at four corners, largest difference 25 ps (apb_pready clock to output, aged corner) | final-3i `make handoff-compare` |
| LEF abstract against the database | outline, pins, straps, obstructions | passes (224 signal pins, 25 VPWR and 26 VGND straps on met5, li1 and met1 to met4 obstructed) | final-3i `make handoff` |

The block is not closed. What stands open:

- **Setup** at the aged corner, best -1.87 ns in final-3i (final-3j -2.30 ns, final-3h -2.22 ns,
  final-3g -3.85 ns, -3.80 ns before the ECO). Five different attempts with records in `runs/closure.rst` have missed it:
  the route stage's own repair (final-3r), the ECO's repair on the routed parasitics with a kept-wire
  route (final-3g), the straightening of the failing paths' lengthened nets (final-3h), and a second
  repair on the routed parasitics with its route and a second straightening (final-3i), and sizing and pin
  swaps only on the kept extracted parasitics (`eco_limits`, final-3j: 885 cells resized, -0.50 ns on
  its own estimate, -2.30 ns after the route of the 4,312 changed nets). What limits it
  is the ECO's route: each repair on the routed parasitics is lost again when the changed nets are
  routed through the crowded middle and south of the channel, where the incremental global router's
  guides already go round full gcells. The repair of `eco_finish` estimated -0.41 ns; after its route
  the sign-off's constraints read -2.39 ns, and straightening the failing paths' nets brought that to
  -1.87 ns. The worst path runs from u_fll.operand_recip[7] to u_fll.error[38]; the predictor's
  multiplier paths follow; that path runs through 42 cells of the FLL's 16 x 25 multiply, 12.2 ns from
  register to register. Sizing without buffers on the failing paths lost its gain as well, so a repair that keeps its
  gain needs room in the channel (a lower utilization or a wider core, which means placing and routing
  again); that was not tried. Why the sizing's route made the worst path 0.43 ns slower than final-3i
  was not examined.
- **Electrical limits**: 223 slew pins at the aged corner in final-3j (283 in final-3i, 901 in
  final-3h, 2,108 before the ECO), the worst on scan-enable nets at 3.11 ns, 18 at ff_n40C_1v95 (4 in
  final-3i), and 1 capacitance pin (6). `eco_limits` sized 75 drivers where they stand; 39 were already
  at their largest size (buf_16 on nets of 500 to 1,470 um) and need repeaters placed clear of the
  macros. Its move of the tie cells of the SRAMs' unused port 1 beside their pins did not serve the
  pins on u_ram0's, u_ram1's and u_hist_corr's die-edge sides, where no row lies: the legalization
  took those tie cells 500 to 700 um away (u_ram0's csb1 703 um).
- **Antennas**: none in final-3j (partial sign-off run): `eco_limits` buffered the two pins of final-3i
  (net1580 on met3, net2997 at u_delay.u_ram0's web0) and its two diode rounds took the 16 nets of its
  own route to none.
- **Clock tree.** Skew at the two slow corners (0.867 and 0.802 ns in final-3i) and insertion at the
  slow corners (5.381 and 4.912 ns) miss their targets. Insertion at the aged corner has missed 3.5 ns
  in all seven trees tried (`runs/clock_tree.rst`, `runs/closure.rst`): a clkbuf_16 stage takes about
  0.3 ns there even lightly loaded, and the path needs input buffer, trunk, gate and four levels. The
  clock transition at tt_025C_1v80 passes in final-3j: `eco_limits` gave clkbuf_16 cells to the 13
  leaves over 140 ps on the maximum extraction (final-3i: 158.9 ps at the 16 registers of
  pclk_tree_level0_27). Skew and insertion were not measured on final-3j.
- **Trunk report**: 79 segments off the rule in final-3i (63 in final-3h, 12 before the ECO). The ECO's
  detailed routes laid trunk nets again with met1 and met2 jogs up to 238 um from a pin
  (clk_trunk_0_1_net above all). Guides cut to
  met3 and met4 (trial trunk-a) did not keep the router on them, and a route of the trunk nets with met3
  and met4 as the only routing layers (trial trunk-b) did not converge in the time it had (561 markers
  after three passes).
- **Release 1.0** has not been made. It needs `make signoff` from a clean checkout, which takes 8 to 9
  hours at 14 threads (run final-6: 4 h 24 min from an empty build folder to the end of
  `eco_finish`), more than one working session of the machine. Run final-6 is that run for commit
  7b4f7ff: it resumed from the router's connectivity error, finished `eco_reroute` and was in
  `eco_close` when these records were written; it continues from its last written database when `make signoff` is
  called again on the same build folder, and its figures, verdict and release record come from
  there. Run final-4 (a clean clone of commit
  cb4f61a, then a1023ec, fc70f9f and 225e732, whose stamps kept the stages already run) reproduced
  final-3's figures to the end of the detailed route and ran every ECO stage to `eco_finish`; in
  `eco_reroute` the detailed router stopped after its fourth pass with `[ERROR DRT-0206]
  checkConnectivity error` on net _064212_; final-5 stopped there too. The ECO stages after
  `eco_finish` now resume from that error (final-6: one resume, then no marker after eight passes); the
  in-session resume of `eco_close` and `eco_limits` has not yet met the real router. A shorter chain of
  ECO stages has not been made. The hand-off views and
  the power figures were built on final-3i's database (`make -k handoff own-checks`).
- **pclk placement region**: a region for the 522 pclk registers in the APB gap made the placer diverge
  (GPL-0305), so they are placed freely with their own tree; their spread now passes.
- **FLL pull-in** (design review S2): an offset of a whole turn per pilot period holds a false lock. The
  model check for it fails and is kept.
- **Mutants**: three survivors of 30 and two of 20 in control have no test, since no behaviour at the
  ports tells them apart; `doc/test_plan_mutants.rst` gives the reason for each.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `kanun_demod` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-true reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) and bad inputs for the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's copy |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | aged Liberty and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, records of the runs that decided something, the layout picture and sign-off figures |

## Use

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 and the `signoff` command, which is the project's sign-off and is needed for
`make bench`, `make mutants`, `make ci` and `make signoff`. The PDK is sky130A in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage, the flow through global placement, the early sign-off run and the floorplan check; `.ci/run` calls it |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, then the full `signoff` run and the own checks |
| `make gds` | synthesis, floorplan, power grid, scan replacement, placement, scan stitching, clock tree, global and detailed routing, ECO, fill and GDS |
| `make eco_limits` | the ECO on the routed database in nine stages, each with its own database: `eco_detour` routes again the nets the route stage detoured; `eco_repair` extracts in a session of its own, repairs slew, setup and hold, and has the incremental global router guide the changed nets; `eco` routes those nets again with every other wire kept, repairs antennas on the routed wires and extracts again; `eco_straight` routes again the nets that the ECO's own route detoured; `eco_paths` extracts and routes again, along guides over their pins, the nets of failing setup paths that run beyond twice their box; `eco_finish` extracts, repairs slew, capacitance, setup and hold without the clock delay cells and gives the loops gate's enable register a clock leaf of its own; `eco_reroute` routes the nets it changed; `eco_close` straightens the failing paths' nets again, repairs antennas and extracts; `eco_limits` moves tie cells beside the SRAM pins they hold, buffers overloaded SRAM outputs and pins still over an antenna ratio, sizes clock leaves over 140 ps at tt_025C_1v80, sizes up the drivers of nets over the slew and capacitance targets, buffers what sizing cannot mend, repairs hold, routes the changed nets and repairs antennas. A net whose pins' box spans more than 400 gcells is guided by a trunk and branches clear of the macros. After the router's connectivity error (DRT-0206), `eco_reroute`, `eco_close` and `eco_limits` take out the broken nets' wires and route again, at most three times (`flow/route_resume.tcl`). Part of `make gds`; final-3i and final-3j (`runs/closure.rst`) |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, netlists with and without supply pins, SPEF at the three extraction corners, SDC of each mode, LEF abstract and a Liberty model at each of the four corners (integration notes) |
| `make congestion-picture` | draws `runs/congestion.png` from the global router's congestion report, over the macros |
| `make power-report` | full-load and idle power at tt_025C_1v80 on the final netlist, split into clock tree, other standard cells, leakage and macros, with the activity of gate-level runs of the testbench |
| `make own-checks` | the own checks on the final database: trunk report, skew and insertion at four corners, outline, scan shift, four-state reset, idle power, the timing models against the block and the abstract against the database, each with its failing case |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks (one of them, the FLL false lock, fails as an open item) |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes. `make signoff` from an empty build folder takes about nine hours at `THREADS=10` (run final-4:
synthesis to the end of `eco_repair`, the ECO's second stage, in 3 h 05 min, of which global and
detailed routing took 53 and 75 minutes) and 8 to 9 hours at `THREADS=14` (runs final-5 and final-6: 4 h 27
and 4 h 24 min to the end of `eco_finish`); a stopped run continues from the last stage that wrote its
database when `make signoff` is called again on the same build folder.
