# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of final-3h, the GDS of run final-3 after its ECO stages, with fill
(met1 blue, met2 orange, met3 green, met4 red), on its 2.166 x 1.446 mm die: four delay-line macros and
two history macros in rows on the north and south edges, the logic in the channel between them in
data-flow order from the lanes in the west to the output derotator in the east, and the register file in
the widened gap of the south row next to the APB pins. The congestion left by the global router of run
final-2 is `runs/congestion.png`.

The design is not signed off. The RTL was frozen again at commit 48093b4 with registered clock-gate
enables and the SRAMs deselected during scan shift. Run final-3 (stage inputs of commit e41980e up to
the detailed route) carried it through a detailed route that converged to no marker. The ECO stages of
commit 8603ecc repaired that routed database in four steps (run final-3g): the route stage's 15 detoured
nets routed again, slew, setup and hold repair on the parasitics of that route, the changed nets routed
again between the kept wires along the incremental global router's guides with antenna repair, and a
last route of the nets that the ECO's own route had detoured. A fifth stage, `eco_paths` (commit
ee5b344), then routed again, along guides over their pins, the 67 nets of failing setup paths that the
ECO's route had laid beyond twice their box (run final-3h). Every detailed route of these five stages
converged to no marker. Three further stages (`eco_finish`, `eco_reroute`, `eco_close`) repair slew,
capacitance, setup and the clock pin on the routed parasitics, but the detailed router stopped in them
(`runs/closure.rst`), so `make gds` ends with `eco_paths` for now.

The figures of final-3h come from a full `signoff run --record` of its GDS (`runs/signoff.csv`), made
by the flow of commit 25f9c54 on the build folder's databases: final-3g's four ECO stages as the flow of
commit 8603ecc built them (the later commits changed those scripts' comments and moved their code into
shared procedures, which was not run again), and `eco_paths` as commit ee5b344 gives it. On final-3h
routing, DRC, LVS, equivalence, rtl, gate-level simulation, hold, the port skew of clk, power and IR
pass. Setup (-2.22 ns at the aged corner, from -3.85 ns in final-3g), slew and capacitance, two antenna
nets and the clock transition at one register pin stay open in `signoff/pending`, and the verdict was
SIGNOFF OPEN (not signed off). No release has been made.

## Targets and results

Five runs give the figures, and each row names its run. final-1 is the full pass of the first frozen
RTL (stage inputs of commit c236bbb, RTL af3fa9a) with a full `signoff run` (`runs/signoff.rst`).
final-2 and final-3 are closure runs of the refrozen RTL (commit 48093b4) with stage inputs of commits
349b240 and e41980e, recorded in `runs/closure.rst`. final-3g is final-3's routed database after the ECO
stages of commit 8603ecc, with fill and GDS, judged by a full `signoff run` with `--record`
(`runs/signoff.csv`) and by the own checks (`make -k handoff own-checks`). final-3h is final-3g's
database after the `eco_paths` stage of commit ee5b344, with fill and GDS by the flow of commit
25f9c54, judged by a full `signoff run` with `--record` (`runs/signoff.csv` now holds final-3h) and
by the trunk report; the other own checks were not run on it. Bench, coverage and mutant
figures come from the `signoff` checks named, run on the refrozen RTL. Run names are those of
`runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80 (240 MS/s on three lanes) | bench `workload` |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | bench `workload` |
| bench | every run passes, bit for bit against the model | 12 of 12 pass on the refrozen RTL | final-3g `signoff` bench |
| coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | final-3g `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | final-3g `signoff` mutants |
| Gardner loop | at most 12 cycles | 11 (assertion in every run) | bench |
| reference update | at most 26 cycles | 19 (assertion in every run) | bench |
| synthesized size | 1.5 times the planned 78,000 cells | 86,867 cells | final-2, final-3 |
| final netlist to RTL | proved | passes (7 of 7; 1,126 of 21,266 compare points rest on random cycles) | final-3h `signoff` rtl |
| equivalence, function | pass | pass (6 of 6, scan_en and test_mode at 0) | final-3h `signoff` equiv |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | -2.22 ns (393 endpoints, TNS -188 ns), -0.89 ns at ss_100C_1v60 (27 endpoints); final-3g -3.85 ns (450 endpoints, TNS -331.4 ns); before the ECO -3.80 ns | final-3h `signoff`; final-3g, final-3r `signoff` |
| hold, every corner | at least 0 | met at every corner and mode (worst +0.041 ns at ff_n40C_1v95), removal and output hold too | final-3h `signoff` |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | 901 pins over 1.0 ns at the aged corner (worst 3.38 ns, a scan-enable net; 958 in final-3g, 2,108 before the ECO), 17 over capacitance; clock transition 197 ps at tt_025C_1v80 on the one clock pin the ECO moved (bar 150 ps) | final-3h `signoff` |
| clock skew within clk | at most 0.6 ns | 0.887 aged, 0.820 ss, 0.484 tt, 0.328 ff (extracted) | final-3g `make clock-skew` |
| insertion delay | at most 3.5 ns | 5.400 aged, 4.930 ss, 2.741 tt, 1.812 ff (extracted) | final-3g `make clock-skew` |
| port skew of clk | at most 0.5 ns | 0.438 ns at the aged corner (0.515 before the ECO moved the loops gate's enable register up a level); pclk passes | final-3h `signoff` clocks |
| trunk on met3/met4 at double width | clean report | 63 segments off the rule (72 in final-3g, 12 before the ECO; final-1: 21) | final-3h `make trunk-report` |
| outline | die at most 3,150,000 um2, ratio 1.45 to 1.55 | 2,165.7 x 1,445.5 um, 3,130,494 um2, 1.498 | final-2 floorplan |
| starting utilization | 46% (cells and taps over free rows) | 45.3% at the floorplan, 55.1% after global route | final-3 |
| global route | no overflow | 29 after the stage (final-2: 104) | final-3 |
| routing | no marker, no open or short | 0 markers after each of the five ECO stages' detailed routes; the routing check passes | final-3h `signoff` |
| antenna | no violation | 2 nets (_063490_ at 400.45, net2470 at 447.58 against 400; 73 before the ECO) | final-3h `signoff` |
| LVS | clean | clean (the SRAMs as black boxes) | final-3h `signoff` |
| DRC | clean | clean on the kit's deck (density not checked, SRAMs as black boxes); final-1: 3,361 markers | final-3h `signoff` |
| power, workload | reported | 111.9 mW at tt_025C_1v80 with the bench's activity (17.7 mW of it in the clock tree, 33.4 mW in the SRAMs) | final-3h `signoff` |
| static IR drop | at most 2% a rail | 0.05% (0.89 mV) on the worse rail, static | final-3h `signoff` |
| idle power | at most 15% of full load | 3.79% (3.18 mW idle against 83.94 mW at full load in the standard cells, gate-level activity, nom parasitics, tt_025C_1v80) | final-3g `make idle-power` |
| scan | 16 chains, shift through every chain | 16 chains, 6,942 flops, all shift clean (1,108 shift cycles) | final-3g `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | none unknown | final-3g `make reset-xcheck` |
| gate-level simulation | pass | 24 of 24 | final-3h `signoff` gatesim |
| timing models against the block | every arc of the compared ports within a few ps | 96 arcs at four corners, largest difference 35 ps (apb_pready clock to output, aged corner) | final-3g `make handoff-compare` |
| LEF abstract against the database | outline, pins, straps, obstructions | passes (224 signal pins, 25 VPWR and 26 VGND straps on met5, li1 and met1 to met4 obstructed) | final-3g `make handoff` |

The block is not closed. What stands open:

- **Setup** at the aged corner, -2.22 ns in final-3h (-3.85 ns in final-3g, -3.80 ns before the ECO).
  Three different attempts with records in `runs/closure.rst` have missed it: the route stage's own
  repair (final-3r), the ECO's repair on the routed parasitics with a kept-wire route (final-3g), and
  the straightening of the failing paths' lengthened nets (final-3h). What limits it is the ECO's route:
  each repair on the routed parasitics is lost again when the changed nets are routed through the
  crowded middle and south of the channel, where the incremental global router's guides already go
  round full gcells. The repair of final-3g estimated -0.29 ns and its route read -3.85 ns; the repair
  of `eco_finish` estimated -0.41 ns on final-3h's database and its route read -2.35 ns. The worst path
  runs from the predictor's slope and rate registers through its multiplier (about 48 gates) to
  u_predictor.partial_high[28], with unit-drive gates into 40 to 77 fF. The next change is the crash of
  the detailed router in the later ECO stages (below), then repair with straightening after every
  route.
- **Electrical limits**: 901 slew pins at the aged corner (958 in final-3g, 2,108 before the ECO), the
  worst on scan-enable nets behind 79 slew buffers that the ECO's repair took from the clock delay cells
  (clkdlybuf4s15), and 17 capacitance pins. `eco_finish` swaps those buffers and repairs slew on the
  routed parasitics, but has no routed result yet.
- **Antennas**: 2 nets in final-3h (_063490_, and net2470, which `eco_paths` routed again after the
  antenna rounds). `eco_close` repairs antennas after its route, but has no result yet.
- **The ECO's later stages.** In `eco_finish` (its first version, which routed in the same session) and
  again in `eco_close`, the detailed router stopped in its sixth pass, its first guide-tile pass, with
  markers left (`vector<bool>::_M_fill_insert`, its memory rising to 21 GB); `eco_reroute` ended with 174
  markers, since the router keeps its pass limit within a session (`runs/closure.rst`). The cause was not
  found; a guide over the pins' box of a net whose pins lie far apart is the likely one.
- **Clock tree.** Skew at the two slow corners (0.89 and 0.82 ns in final-3g) and insertion at the slow
  corners (5.40 and 4.93 ns) miss their targets; they were not measured on final-3h, whose clock nets
  are final-3g's. Insertion at the aged corner has missed 3.5 ns in all seven trees tried
  (`runs/clock_tree.rst`, `runs/closure.rst`): a clkbuf_16 stage takes about 0.3 ns there even lightly
  loaded, and the path needs input buffer, trunk, gate and four levels. The port skew of clk passes
  since the ECO moved the loops gate's enable register up a level, but that pin's clock transition is
  197 ps at tt_025C_1v80 (bar 150 ps): it hangs 160 um from its new driver. `eco_finish` gives it a
  clock leaf of its own, without a routed result yet.
- **Trunk report**: 63 segments off the rule in final-3h (72 in final-3g, 12 before the ECO). The ECO's
  detailed routes laid trunk nets again with met1 and met2 jogs up to 238 um from a pin
  (clk_trunk_0_1_net above all). A trial (trunk-a) routed the 15 trunk nets again along guides cut to
  met3 and met4 away from their pins and still found 69 segments: the router leaves its guides, so the
  rule's layers hold for the global router only. A route that keeps the lower layers out of the trunk
  has not been tried.
- **Release 1.0** has not been made: a release needs `make signoff` from a clean checkout, which runs
  every stage again. The hand-off views and the power figures were built on final-3g's database (`make
  -k handoff own-checks`).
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
| `make eco_paths` | the ECO on the routed database in five stages, each with its own database: `eco_detour` routes again the nets the route stage detoured; `eco_repair` extracts in a session of its own, repairs slew, setup and hold, and has the incremental global router guide the changed nets; `eco` routes those nets again with every other wire kept, repairs antennas on the routed wires and extracts again; `eco_straight` routes again the nets that the ECO's own route detoured; `eco_paths` extracts and routes again, along guides over their pins, the nets of failing setup paths that run beyond twice their box. Part of `make gds`; final-3h (`runs/closure.rst`) |
| `make eco_close` | three further ECO stages after `eco_paths`, not yet part of `make gds`: `eco_finish` extracts, repairs slew, capacitance, setup and hold without the clock delay cells and gives the loops gate's enable register a clock leaf of its own; `eco_reroute` routes the nets it changed; `eco_close` straightens the failing paths' nets again, repairs antennas and extracts. The detailed router stopped in `eco_close` (`runs/closure.rst`), so they have no result yet |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, netlists with and without supply pins, SPEF at the three extraction corners, SDC of each mode, LEF abstract and a Liberty model at each of the four corners (integration notes) |
| `make congestion-picture` | draws `runs/congestion.png` from the global router's congestion report, over the macros |
| `make power-report` | full-load and idle power at tt_025C_1v80 on the final netlist, split into clock tree, other standard cells, leakage and macros, with the activity of gate-level runs of the testbench |
| `make own-checks` | the own checks on the final database: trunk report, skew and insertion at four corners, outline, scan shift, four-state reset, idle power, the timing models against the block and the abstract against the database, each with its failing case |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks (one of them, the FLL false lock, fails as an open item) |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes.
