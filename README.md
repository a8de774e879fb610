# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

**The block is not signed off.** Release 1.0 is commit 7b4f7ff (tag `v1.0`), and its release run
final-6 is recorded in `runs/release.rst`. Run final-7 (commit 3b81f7e, `runs/closure.rst`) is the last
routed run and the source of the layout figures below.

The RTL has since been frozen a second time, at commit 00635af (`runs/rtl_freeze.rst`). It mends five
faults of the register file's crossings and the packer, each with a test in the bench, and splits the
FLL's frequency-error product into two registered partial products, which was the worst setup path of
every routed run. Commit 739604a then holds the lanes gate open from a stream end until the drain, so
that the padded pair which wakes the pilot loop after the lanes gate has closed is announced a cycle
ahead (the bench's `drain` run ends with the case `padded_block` for it). The layout runs of this RTL are
recorded in `runs/closure.rst` (sections Run final-8 to Run final-10):

- final-8 (`make signoff THREADS=12` from an empty build folder): its global route ended with 145
  overflowed tracks at the mouth of the APB gap, which held 41,000 um2 of logic, and 622 nets crossed the
  gap's 220 um mouth, which has about 500 vertical tracks.
- final-9 (commits 90f25c7 and 318c20b) holds the gap to a quarter of its rows in global placement. Its
  detailed route converged in 17 passes, but the `eco` stage ended its route with 46 shorts inside the
  south history macro. The incremental global router of `eco_repair`, which allows congestion, had laid
  25 nets across that macro on met1 and met2, where the macro's obstructions cover all of both layers.
  Commit 0078f14 lays such nets again over their pins before each ECO route.
- final-10 is the current RTL with the flow of commit c2a0aab (`make eco_repair` and then `make
  signoff`, 12 threads, from an empty build folder). Setup at the aged corner reads -0.671 ns after placement,
  -1.227 ns after the clock tree and -4.298 ns on global-route parasitics, where 151 tracks stayed
  overflowed above the south row's second delay macro. The detailed route resolved them in 10 passes and
  29 minutes. Extraction before the ECO read -4.29 ns, and `eco_repair` brought it to -2.191 ns on the
  kept parasitics. The `eco` stage's route of the 8,922 changed nets converged in 10 passes, and every
  later ECO stage, the final database and GDS followed. The full sign-off run of final-10 was still
  running at the stop, with DRC and equivalence not yet reported: slack is open at -4.789 ns at the aged
  corner and -3.281 ns at ss_100C_1v60 (`recip_hp[2]` to `u_fll.partial_low[24]`), electrical fails on
  nine clock-tree pins over the slew limit and three SRAM outputs over the capacitance limit, clocks
  fails on the port skew of clk (0.767 ns at `beat_valid`), and 17 checks pass, bench, gatesim, LVS,
  routing and power among them. The own checks of final-10 have not run. `make signoff` goes on from the
  last database that a build folder holds.

Release 1.0 and final-7 therefore hold every layout and sign-off figure in this README. In final-7,
`SIGNOFF FAIL kanun_demod (not signed off): 27 passed; failed: electrical; open: slack`:

- Setup missed at both slow corners: -1.515 ns at ss_100C_1v60_aged and -0.250 ns at ss_100C_1v60. It
  stands in `signoff/pending` with its best figure and cause.
- Slew, capacitance and fanout passed at every corner and mode. The electrical check failed only because
  its pending row no longer covered a failing item. The row was removed, and `signoff run --only
  electrical,slack` on the same database then gave PASS for electrical and OPEN for slack.
- Of the own checks, the clock skew and insertion at the two slow corners and the trunk report failed.

Every other sign-off check passed in final-7: DRC, LVS, equivalence, rtl, bench, coverage, mutants,
gate-level simulation, hold, clocks, antenna, routing, power and IR, and so did the other own checks.
Bench, coverage and mutant figures in the table come from `make bench`, `make coverage` and `make mutants`
on commit b4537ce, the current RTL and bench. `runs/signoff.csv` holds final-7's recorded figures.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of final-7's GDS with fill (met1 blue, met2 orange, met3 green, met4
red) on its 2.166 x 1.446 mm die. Four delay-line macros and two history macros stand in rows on the
north and south edges. The logic fills the channel between the rows, in data-flow order from the lanes
in the west to the output derotator in the east. The register file sits in the widened gap of the south
row next to the APB pins. The congestion left by the global router of run final-2 is
`runs/congestion.png`.

The RTL was first frozen at commit 48093b4, with registered clock-gate enables and the SRAMs deselected
during scan shift, and again at commit 00635af (`runs/rtl_freeze.rst`). The flow runs synthesis, floorplan, power grid, scan, placement,
clock tree, global route and a detailed route that converges to no marker. Nine ECO stages then repair
the routed database (`runs/closure.rst`):

- `eco_detour` routes the detoured nets again.
- `eco_repair` repairs slew, setup and hold on the routed parasitics.
- `eco` routes the changed nets between the kept wires and repairs antennas.
- `eco_straight` and `eco_paths` straighten the nets that the ECO's route or the failing setup paths lengthened.
- `eco_finish` repairs once more.
- `eco_reroute` routes what that repair changed.
- `eco_close` straightens the failing paths' nets again and repairs antennas.
- `eco_limits` buffers SRAM outputs and antenna pins and sizes clock leaves. Then, in up to three passes on the routed wires, it sizes the drivers of nets over the slew and capacitance limits, gives a repeater to each net whose driver has no larger size, and routes the changed nets.

Every detailed route of these stages converged to no marker in final-6 and final-7. The router's connectivity
error (DRT-0206) stopped `eco_reroute` in runs final-4 and final-5. The stages after `eco_finish` now
resume from it (`flow/route_resume.tcl`), and in final-6 `eco_reroute` resumed once.

## Targets and results

Each row names its run. final-7 is the last routed run, of the first-freeze RTL (commit 3b81f7e,
`runs/closure.rst`), and final-6 the release run of release 1.0 (commit 7b4f7ff, `runs/release.rst`),
whose stages to `eco_close` final-7 kept. final-8 and final-9 are the unfinished runs of the second freeze. Bench,
coverage and mutant figures come from `make bench`, `make coverage` and `make mutants` on commit b4537ce,
the current RTL and bench. Run names are those of `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80.0 (240 MS/s on three lanes) | final-7 `signoff` bench |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | final-7 `signoff` bench |
| bench | every run passes, bit for bit against the model | 12 of 12 runs pass (16 of 16 items), with the runs `resets` and `pause` and the case `padded_block` at the end of `drain` | `make bench`, commit b4537ce |
| coverage | 90% of lines and branches | 99.5% lines, 99.2% branches | `make coverage`, commit b4537ce |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | `make mutants`, commit b4537ce |
| Gardner loop | at most 12 cycles | 11 (the RTL's latency; its assertion held in every bench run) | final-7 `signoff` bench |
| reference update | at most 26 cycles | 19 (the RTL's latency; its assertion held in every bench run) | final-7 `signoff` bench |
| synthesized size | 1.5 times the planned 78,000 cells | 88,177 cells at the floorplan of the second freeze; 86,867 (83,512 without buffers and ties) for the first | final-8 floorplan; final-7 `signoff` size |
| final netlist to RTL | proved | passes (7 of 7; 1,132 of 21,266 compare points rest on 20,000 random cycles) | final-7 `signoff` rtl |
| equivalence, function | pass | pass (6 of 6, scan_en and test_mode at 0) | final-7 `signoff` equiv |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | **open**: -1.515 ns (295 of 14,119 endpoints, TNS -102.6 ns), worst u_fll.operand_recip[1] to u_fll.error[30]; -0.250 ns at ss_100C_1v60 (3 endpoints); this is the best figure (final-3i -1.87 ns, final-6a -1.898 ns, release 1.0 in final-6 -2.209 ns) | final-7 `signoff` |
| hold, every corner | at least 0 | met at every corner and mode, worst +0.045 ns (ff_n40C_1v95); removal and output hold too | final-7 `signoff` |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | met at every corner and mode: no pin over, worst slew 0.894 ns (an SRAM address pin, aged corner), worst capacitance 27.24 of 27.56 fF (an SRAM output); release 1.0 in final-6: 201 slew pins and 2 capacitance pins at the aged corner | final-7 `signoff` |
| clock transition at the registers, tt_025C_1v80 | at most 150 ps | 133.5 ps | final-7 `signoff` clocks |
| clock skew within clk | at most 0.6 ns | **miss** at the slow corners: 0.905 aged, 0.829 ss; 0.477 tt, 0.326 ff (extracted) | final-7 `make clock-skew` |
| insertion delay | at most 3.5 ns | **miss** at the slow corners: 5.412 aged, 4.933 ss; 2.727 tt, 1.806 ff (extracted) | final-7 `make clock-skew` |
| port skew of clk | at most 0.5 ns | 0.394 ns; pclk passes | final-7 `signoff` clocks |
| trunk on met3/met4 at double width | clean report | **miss**: 64 segments off the rule in 15 trunk nets (final-6 69, final-3i 79, 12 before the ECO) | final-7 `make trunk-report` |
| outline | die at most 3,150,000 um2, ratio 1.45 to 1.55 | 2,165.68 x 1,445.52 um, 3,130,534 um2, 1.498 | final-7 `signoff` placement |
| starting utilization | 46% (cells and taps over free rows), within 2.5 points (specification, Floorplan) | 46.1% at the floorplan of the second freeze (45.3% for the first); 57.1% at the end of final-7 (76.0% with the macros over the core) | final-8; final-7 |
| global route | no overflow | **miss**: 53 after the first route and 151 after the stage's repair, all resolved by the detailed route (final-9: none after the first route, 43 after the repair; final-8 without the gap's blockage: 145; final-6: 29) | final-10; final-9; final-8; final-6 |
| routing | no marker, no open or short | 0 markers after the route stage and after each ECO stage's route; the routing check passes (3,592,941 um of wire) | final-7 `signoff` routing |
| antenna | no violation | none | final-7 `signoff` antenna |
| LVS | clean | clean (219,787 instances, 93,652 nets, 224 ports; the SRAMs as black boxes) | final-7 `signoff` lvs |
| DRC | clean | clean on the kit's deck (236 rules, the SRAMs as black boxes); final-1: 3,361 markers | final-7 `signoff` drc |
| power, workload | reported | 112.8 mW at tt_025C_1v80 with the bench's activity (17.9 mW of it in the clock tree, 33.4 mW in the SRAMs) | final-7 `signoff` power |
| static IR drop | at most 2% a rail | 0.05% (0.89 mV) on VGND, 0.03% (0.57 mV) on VPWR, static | final-7 `signoff` ir |
| idle power | at most 15% of full load | 3.81% (3.22 mW idle against 84.74 mW at full load in the standard cells; gate-level activity, nom parasitics, tt_025C_1v80; full load 96.74 mW with 12.00 mW in the SRAMs) | final-7 `make idle-power` |
| scan | 16 chains, shift through every chain | 16 chains, 6,942 flops, all shift clean (1,108 shift cycles) | final-7 `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | none unknown | final-7 `make reset-xcheck` |
| gate-level simulation | pass | 24 of 24 | final-7 `signoff` gatesim |
| timing models against the block | every arc of the compared ports within a few ps | 96 arcs at four corners, largest difference 32 ps (apb_pready clock to output, aged corner), every other arc within 2 ps | final-7 `make handoff-compare` |
| LEF abstract against the database | outline, pins, straps, obstructions | passes (224 signal pins; 25 VPWR and 26 VGND straps on met5; li1 and met1 to met4 obstructed) | final-7 `make handoff` |

What stands open:

- **Setup** at the slow corners: -1.515 ns at the aged corner and -0.250 ns at ss_100C_1v60 in final-7,
  the best so far (final-6a -1.898 ns, final-3i -1.87 ns, release 1.0 -2.209 ns, -3.80 ns before the ECO).
  - Six different attempts with records in `runs/closure.rst` missed it:
    - the route stage's own repair (final-3r);
    - the ECO's repair on the routed parasitics with a kept-wire route (final-3g);
    - straightening the failing paths' lengthened nets (final-3h);
    - a second repair and straightening (final-3i);
    - sizing only on the kept parasitics (final-3j);
    - clock nets kept to their routed length, and the electrical repairs made on routed wires in passes (final-6a, final-7).
  - What limits it is the ECO's route. Each repair on the routed parasitics is lost again when the changed nets are routed through the crowded channel: placement reads -0.06 ns, the routed block -1.5 ns.
  - The worst path is the FLL's 16 x 25 multiply, from u_fll.operand_recip to u_fll.error, with about 45 cells between the registers. The predictor's multiplier paths follow.
  - The seventh attempt is in the RTL of the second freeze: the FLL's product is formed as two 16 x 12 partial products registered at c0+10 and added at c0+11, as the predictor's already is, with the same latency and model. Its routed figure waits for run final-8.
- **Electrical limits** pass in final-7 at every corner and mode. Release 1.0 (final-6) had 201 slew
  pins and 2 capacitance pins at the aged corner. `eco_limits` now repairs in up to three passes, each
  after the first on the routed wires of the last. It gives a repeater to each net whose driver has no
  larger size, where it had called `repair_design`. That call timed its new buffers on wire-load models
  and left buf_2 cells on routes of over 1 mm.
- **Clock tree.** Skew and insertion at the two slow corners miss their targets.
  - Insertion at the aged corner has missed 3.5 ns in all seven trees tried (`runs/clock_tree.rst`, `runs/closure.rst`).
  - A clkbuf_16 stage takes about 0.3 ns there, even lightly loaded, and the path needs an input buffer, the trunk, a gate and four levels.
- **Trunk report**: 64 segments off the rule in final-7 (final-6 69, final-3i 79, 12 before the ECO).
  The ECO's detailed routes lay trunk nets again with met1 and met2 jogs.
  - Guides cut to met3 and met4 did not keep the router on them (trial trunk-a).
  - A route of the trunk nets with met3 and met4 as the only routing layers did not converge in the time it had (trial trunk-b).
  - A trunk drawn as special wires was not tried.
- **pclk placement region**: a region for the 522 pclk registers in the APB gap made the placer diverge
  (GPL-0305). They are placed freely with their own tree, and their spread passes.
- **FLL pull-in** (design review S2): an offset of a whole turn per pilot period holds a false lock. The
  model check for it fails and is kept.
- **Mutants**: two survivors of 30, and three of 20 in control, have no test, since no behaviour at the
  ports tells them apart. `doc/test_plan_mutants.rst` gives the reason for each.
- **Crossing under a reset**: a load or restore copy cut by the other domain's reset within the capture
  window cannot be shown in a zero-delay simulation. The bench's `resets` run drives both resets around
  the take and the copy and checks that the configuration in use is the written one or the reset one,
  which is the closest it comes. The structure (capture, three-cycle check, commit) is named in the
  crossing entry of the sign-off configuration.
- **Global route of the second freeze**: a partial blockage holds the APB gap to a quarter of its rows in
  global placement, which took final-8's 145 overflowed tracks at the gap's mouth to none after final-9's
  first route. The register file then stands above the south row's second delay macro, west of the gap,
  and in final-10 the first route left 53 tracks there and the stage's repair and second route 151. The
  detailed route resolved them in 10 passes. Setup on global-route parasitics reads -4.3 ns in final-10
  (final-9 -8.3 ns), from nets that the router lays well beyond their box. The detour stage after the
  detailed route routes such nets again, and extraction then read -4.29 ns.
- **Run time**: `make signoff` from an empty build folder took about nine hours of running at 14
  threads in final-6. In final-7 `eco_limits` took 2 h 21 min against 36 min, since each of its ten
  detailed routes also lays again about 1,340 wires with extended points. A stopped run continues from the last database it wrote when `make signoff` is
  called again on the same build folder. A shorter chain of ECO stages has not been made.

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
| `make ci` | the test command: bench, mutants, coverage, the flow through global placement, the early sign-off run and the floorplan check (the floorplan stage held to 46% +- 2.5 points of utilization, the placed design to 60%, each with its failing case); `.ci/run` calls it |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, then the full `signoff` run and the own checks |
| `make gds` | synthesis, floorplan, power grid, scan replacement, placement, scan stitching, clock tree, global and detailed routing, ECO, fill and GDS |
| `make eco_limits` | the ECO on the routed database in nine stages, each with its own database: `eco_detour` routes again the nets the route stage detoured; `eco_repair` extracts in a session of its own, repairs slew, setup and hold, and has the incremental global router guide the changed nets; `eco` routes those nets again with every other wire kept, repairs antennas on the routed wires and extracts again; `eco_straight` routes again the nets that the ECO's own route detoured; `eco_paths` extracts and routes again, along guides over their pins, the nets of failing setup paths that run beyond twice their box; `eco_finish` extracts, repairs slew, capacitance, setup and hold without the clock delay cells and gives the loops gate's enable register a clock leaf of its own; `eco_reroute` routes the nets it changed; `eco_close` straightens the failing paths' nets again, repairs antennas and extracts; `eco_limits` moves tie cells beside the SRAM pins they hold, buffers overloaded SRAM outputs and pins still over an antenna ratio, sizes clock leaves over 140 ps at tt_025C_1v80, and then, in up to three passes, each after the first on an extraction of the last route, sizes up the drivers of nets over the slew and capacitance targets, gives one repeater to each net whose driver has no larger size, repairs hold, routes the changed nets and repairs antennas. A net whose pins' box spans more than 400 gcells is guided by a trunk and branches clear of the macros. After the router's connectivity error (DRT-0206), `eco_reroute`, `eco_close` and `eco_limits` take out the broken nets' wires and route again, at most three times (`flow/route_resume.tcl`). Part of `make gds`; final-3i and final-3j (`runs/closure.rst`) |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, netlists with and without supply pins, SPEF at the three extraction corners, SDC of each mode, LEF abstract and a Liberty model at each of the four corners (integration notes) |
| `make congestion-picture` | draws `runs/congestion.png` from the global router's congestion report, over the macros |
| `make power-report` | full-load and idle power at tt_025C_1v80 on the final netlist, split into clock tree, other standard cells, leakage and macros, with the activity of gate-level runs of the testbench |
| `make own-checks` | the own checks on the final database: trunk report, skew and insertion at four corners, outline, scan shift, four-state reset, idle power, the timing models against the block and the abstract against the database, each with its failing case |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks (one of them, the FLL false lock, fails as an open item) |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes. `make signoff` from an empty build folder takes about ten and a half hours at `THREADS=14` with
the current `eco_limits` (run final-6: 4 h 24 min to the end of `eco_finish`, then `eco_reroute` with its
resume about 70 minutes, `eco_close` 48, `eco_limits` 36, fill, GDS and the hand-off views 13, the
sign-off run 41 and the own checks 44; `eco_limits` of commit 3b81f7e took 2 h 21 min in final-7). A
stopped run continues from the last stage that wrote its database when `make signoff` is called again on
the same build folder. Every script of the ECO stages belongs to the flow and runs on each new layout;
no patch or metal change of an earlier layout is kept outside it.
