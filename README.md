# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

**The block is not signed off.** The current RTL is that of commit 0be9296: the second freeze (commit
00635af) with the lanes-gate change of commit 739604a, and with each configuration word that arithmetic
reads registered beside it a cycle early, from the word as it stands after that edge
(`runs/rtl_freeze.rst`, section Registers taken a cycle early). Function, model, bench and latencies are
unchanged by it. Its layout run, final-12, was started from an empty build folder with the flow of commit
0e94769 (stage scripts unchanged since commit 693405c) and had reached its first ECO stage, `eco_detour`, when these figures were taken
(`runs/closure.rst`, section Run final-12); it has no sign-off run yet. The last sign-off run, of layout
run final-11 on the RTL before commit 0be9296 (flow and scripts of commit 693405c), ended `SIGNOFF OPEN
kanun_demod (not signed off): 28 passed; open: slack`. Every check passed except setup at the two slow
corners, which stands in `signoff/pending`; of its own checks the trunk report and the clock skew and
insertion at the two slow corners failed. Release 1.0 is commit 7b4f7ff (tag `v1.0`), with its release
run final-6 in `runs/release.rst`; it holds the RTL of the first freeze.

The layout runs of the second freeze are recorded in `runs/closure.rst` (sections Run final-8 to Run
final-12):

- final-8 and final-9 stopped on the global route at the APB gap and on shorts inside a history macro;
  the flow now holds the gap to a quarter of its rows and lays nets that cross a macro again over their
  pins (commits 90f25c7, 318c20b and 0078f14).
- final-10 and final-11 laid out the RTL before commit 0be9296 (final-11 is final-10's build folder with
  the ECO stage `eco_trim`). final-11 missed setup by 4.787 ns at the aged corner and 3.279 ns at
  ss_100C_1v60, on paths from configuration words and the pilot unit's reference kind into arithmetic in
  the same cycle, against final-7's -1.515 and -0.250 ns on the RTL of the first freeze, and its clock
  skew (1.144 ns aged) and trunk report (68 segments) were worse than final-7's (0.905 ns, 64).
- final-12 lays out the current RTL: placement reads -0.036 ns at the aged corner and the clock tree -0.004
  ns (final-10: -0.671 and -1.227 ns), and no path near failing starts at a configuration word any more.
  The global route left 100 overflowed tracks after its first route and 57 after its repair (final-10:
  53 and 151), still where the register file stands, and read -5.256 ns on its own parasitics, worst in
  the output derotator's select fanout. The detailed route converged to no marker in 44 passes. On the
  routed database before the ECO stages the trunk report reads 16 segments off the rule and the
  extracted clock skew 1.116 ns at the aged corner (insertion 5.335 ns). A flow change for the register
  file's corner (a partial blockage there) made the global route worse and was dropped.

Sign-off figures in this README come from final-11, its own checks and the hand-off views of the same
build folder, and so describe the RTL before commit 0be9296, unless a row names final-12. Bench,
coverage and mutant figures come from `make bench`, `make coverage` and `make mutants` on the current
RTL (commits 0be9296 and 0e94769). `runs/signoff.csv` holds final-11's recorded figures.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of final-11's GDS with fill (met1 blue, met2 orange, met3 green, met4
red) on its 2.166 x 1.446 mm die. Four delay-line macros and two history macros stand in rows on the
north and south edges. The logic fills the channel between the rows, in data-flow order from the lanes
in the west to the output derotator in the east. The register file stands above the south row's second delay
macro, west of the widened gap next to the APB pins, in final-12 as in final-11
(`runs/place_final12.png`). The congestion that final-12's first global route left is
`runs/congestion_final12.png` (38 gcells), and that of final-10, which final-11 shares, `runs/congestion_final10.png`.

The RTL was first frozen at commit 48093b4, with registered clock-gate enables and the SRAMs deselected
during scan shift, and again at commit 00635af (`runs/rtl_freeze.rst`). The flow runs synthesis, floorplan, power grid, scan, placement,
clock tree, global route and a detailed route that converges to no marker. Ten ECO stages then repair
the routed database (`runs/closure.rst`):

- `eco_detour` routes the detoured nets again.
- `eco_repair` repairs slew, setup and hold on the routed parasitics.
- `eco` routes the changed nets between the kept wires and repairs antennas.
- `eco_straight` and `eco_paths` straighten the nets that the ECO's route or the failing setup paths lengthened.
- `eco_finish` repairs once more.
- `eco_reroute` routes what that repair changed.
- `eco_close` straightens the failing paths' nets again and repairs antennas.
- `eco_limits` buffers SRAM outputs and antenna pins and sizes clock leaves. Then, in up to three passes on the routed wires, it sizes the drivers of nets over the slew and capacitance limits, gives a repeater to each net whose driver has no larger size, and routes the changed nets.
- `eco_trim` gives clk port registers more than 0.22 ns before the mean of their clock's port registers a delay cell beside them, buffers a delayed register's output that then misses setup, splits a clock net over 0.9 ns of transition between its driver and a copy of it at the same tree level, buffers each SRAM output over 85% of its capacitance limit beside the pin, repairs hold and routes the changed nets, keeping changed clock nets to their routed length.

Every detailed route of these stages converged to no marker in final-6, final-7, final-10 and final-11. The router's connectivity
error (DRT-0206) stopped `eco_reroute` in runs final-4 and final-5. The stages after `eco_finish` now
resume from it (`flow/route_resume.tcl`), and in final-6 `eco_reroute` resumed once.

## Targets and results

Each row names its run. final-11 is the last layout run with a sign-off run (`runs/closure.rst`):
final-10's stages to `eco_limits` (flow of commit c2a0aab) and `eco_trim` with everything after it
(commit 693405c), on the RTL before commit 0be9296. final-12, the layout run of the current RTL, has
figures up to its detailed route. Bench, coverage and mutant figures come from `make bench` on commit
0be9296 and from `make coverage` and `make mutants` (one `signoff run --only coverage,mutants -j 1`) on
commit 0e94769, the current RTL and bench. Run names are those of `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80.0 (240 MS/s on three lanes) | final-11 `signoff` bench |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | final-11 `signoff` bench |
| bench | every run passes, bit for bit against the model | 12 of 12 runs pass (16 of 16 items), with the runs `resets` and `pause` and the case `padded_block` at the end of `drain`; the four assertions of the registers taken a cycle early hold in every run | `make bench`, commit 0be9296; CI of commit 0e94769 |
| coverage | 90% of lines and branches | 99.5% lines (1,670 of 1,678), 99.3% branches (802 of 808) | `signoff run --only coverage,mutants`, commit 0e94769 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | `signoff run --only coverage,mutants`, commit 0e94769 |
| Gardner loop | at most 12 cycles | 11 (the RTL's latency; its assertion held in every bench run) | `make bench`, commit 0be9296 |
| reference update | at most 26 cycles | 19 (the RTL's latency; its assertion held in every bench run) | `make bench`, commit 0be9296 |
| synthesized size | 1.5 times the planned 78,000 cells | 92,662 cells at synthesis, 7,506 flip-flops (at most 117,000; final-11's RTL: 88,249 and 7,385) | final-12 synthesis; final-11 `signoff` size |
| final netlist to RTL | proved | passes (7 of 7; 6,624 of 7,387 registers' next states proved, the rest compared in 64 random runs of 20,000 cycles with no difference) | final-11 `signoff` rtl |
| equivalence, function | pass | pass (6 of 6, scan_en and test_mode at 0; 7,387 of 7,387 registers' next states proved against the synthesized netlist) | final-11 `signoff` equiv |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | **open**: current RTL: -0.036 ns at placement, -0.004 ns after the clock tree, -5.256 ns on global-route parasitics, no routed extraction yet; RTL before commit 0be9296: -4.787 ns (235 of 15,004 endpoints, TNS -144.9 ns), worst `recip_hp[2]` to `u_fll.partial_low[24]`, -3.279 ns at ss_100C_1v60; the best sign-off figure of any run is final-7's -1.515 ns, on the RTL of the first freeze | final-12 stage reports; final-11 `signoff`; final-7 |
| hold, every corner | at least 0 | met at every corner and mode, worst +0.081 ns (ff_n40C_1v95); removal, recovery and output hold too | final-11 `signoff` |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | met at every corner and mode: no pin over, worst slew 0.844 ns (an SRAM address pin, aged corner), worst capacitance 24.81 of 27.56 fF (an SRAM output); final-10 before `eco_trim`: 9 slew pins and 3 capacitance pins | final-11 `signoff`; final-10 |
| clock transition at the registers, tt_025C_1v80 | at most 150 ps | 141.2 ps | final-11 `signoff` clocks |
| clock skew within clk | at most 0.6 ns | **miss** at the slow corners: 1.144 aged, 1.041 ss; 0.541 tt, 0.324 ff (extracted); current RTL before its ECO stages: 1.116 aged, 1.028 ss | final-11 `make clock-skew`; final-12 `route.odb` (nets renamed as in the ECO stages) |
| insertion delay | at most 3.5 ns | **miss** at the slow corners: 5.058 aged, 4.609 ss; 2.529 tt, 1.643 ff (extracted); current RTL before its ECO stages: 5.335 aged, 4.873 ss | final-11 `make clock-skew`; final-12 `route.odb` |
| port skew of clk | at most 0.5 ns | 0.387 ns at the aged corner (final-10 before `eco_trim`: 0.767); pclk 0.618 ns of 1.2 | final-11 `signoff` clocks |
| trunk on met3/met4 at double width | clean report | **miss**: 68 segments off the rule in 14 trunk nets (final-7 64); current RTL before its ECO stages: 16 | final-11 `make trunk-report`; final-12 `route.odb` |
| outline | die at most 3,150,000 um2, ratio 1.45 to 1.55 | 2,165.68 x 1,445.52 um, 3,130,534 um2, 1.498 | final-11 `signoff` goals |
| starting utilization | 46% (cells and taps over free rows), within 2.5 points (specification, Floorplan) | 47.2% at the floorplan (final-10: 46.1%); 58.0% at the end of final-11 (76.4% with the macros over the core) | final-12 floorplan; final-11 |
| global route | no overflow | **miss**: current RTL 100 after the first route and 57 after the stage's repair, all resolved by the detailed route in 44 passes (final-10: 53 and 151, 10 passes; final-9: none after the first route, 43 after the repair; final-8 without the gap's blockage: 145) | final-12; final-10 (final-11 shares its route); final-9; final-8 |
| routing | no marker, no open or short | 0 markers after the route stage and after each ECO stage's route; the routing check passes (3,587,865 um of wire, 93,551 signal nets) | final-11 `signoff` routing |
| antenna | no violation | none | final-11 `signoff` antenna |
| LVS | clean | clean (220,077 instances, 95,167 nets, 224 ports; the SRAMs as black boxes) | final-11 `signoff` lvs |
| DRC | clean | clean on the kit's deck (236 rules, the SRAMs as black boxes) | final-11 `signoff` drc |
| power, workload | reported | 114.3 mW at tt_025C_1v80 with the bench's activity (18.4 mW of it in the clock tree, 33.4 mW in the SRAMs) | final-11 `signoff` power |
| static IR drop | at most 2% a rail | 0.05% (0.89 mV) on VGND, 0.03% (0.57 mV) on VPWR, static | final-11 `signoff` ir |
| idle power | at most 15% of full load | 6.54% (5.64 mW idle against 86.24 mW at full load in the standard cells; gate-level activity, nom parasitics, tt_025C_1v80; full load 98.24 mW with 12.00 mW in the SRAMs) | final-11 `make idle-power` |
| scan | 16 chains, shift through every chain | 16 chains, 7,385 flops, all shift clean (1,114 shift cycles) | final-11 `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | none unknown | final-11 `make reset-xcheck` |
| gate-level simulation | pass | 24 of 24 | final-11 `signoff` gatesim |
| timing models against the block | every arc of the compared ports within a few ps | 96 arcs at four corners, every one within 9 ps (largest `apb_pready` clock to output, aged corner) | final-11 `make handoff-compare` |
| LEF abstract against the database | outline, pins, straps, obstructions | passes (224 pins: 53 east and 51 west on met3, 34 north and 84 south on met2; 25 VPWR and 26 VGND straps on met5; li1 and met1 to met4 obstructed) | final-11 `make handoff` |

What stands open:

- **Setup** at the slow corners: the current RTL has no routed figure yet; its layout final-12 reads
  -0.036 ns at placement, -0.004 ns after the clock tree and -5.256 ns on global-route parasitics. The
  last sign-off figure, -4.787 ns at the aged corner and -3.279 ns at ss_100C_1v60 in final-11, is of the
  RTL before commit 0be9296. The best figure of any run is final-7's -1.515 ns (-0.250 ns at ss_100C_1v60), on the
  RTL of the first freeze (final-6a -1.898 ns, final-3i -1.87 ns, release 1.0 -2.209 ns).
  - Seven different attempts with records in `runs/closure.rst` missed it:
    - the route stage's own repair (final-3r);
    - the ECO's repair on the routed parasitics with a kept-wire route (final-3g);
    - straightening the failing paths' lengthened nets (final-3h);
    - a second repair and straightening (final-3i);
    - sizing only on the kept parasitics (final-3j);
    - clock nets kept to their routed length, and the electrical repairs made on routed wires in passes (final-6a, final-7);
    - in the RTL of the second freeze, the FLL's 16 x 25 product formed as two registered 16 x 12 partial products with the same latency and model (final-10, final-11).
  - An eighth, the configuration words registered beside their arithmetic a cycle early (commit 0be9296, final-12), is being laid out; it took placement from -0.671 to -0.036 ns and the clock tree from -1.227 to -0.004 ns against final-10.
  - What limits it is the ECO's route and the depth of the multiplies. Each repair on the routed parasitics is lost again when the changed nets are routed through the crowded channel: in final-10 `eco_repair` reached -2.191 ns on the kept parasitics, and the extraction after the route of the 8,922 changed nets read -10.51 ns.
  - In final-11 the worst path ran from the reciprocal register `recip_hp` through the `ref_kind` select into the partial products, in the same cycle, and the failing endpoints (final-10's 231 read by unit in `runs/closure.rst`) spread over the FLL, `mu_step` of the timing loop, the lane interpolators, the pilot unit's stages and the predictor's products. In the current RTL no configuration word or `ref_kind` reaches arithmetic in the cycle that reads it; on final-12's global-route parasitics the worst paths are the output derotator's `head_slot` select, fanned out through a chain of six clkbuf_4, the predictor's sums, the pilot unit's stages and the lane derotators.
- **Electrical limits** pass in final-11 at every corner and mode. final-10 had nine pclk tree pins
  over the slew limit and three SRAM outputs over the capacitance limit, which `eco_trim` mends (a copy
  of the pclk level-two buffer, a buffer beside each SRAM output over 85% of its limit).
- **Port skew of clk** passes in final-11 at 0.387 ns. In final-10 the input stage's registers on the
  ungated branch took their clock up to 0.767 ns before the mean; `eco_trim` gives them delay cells.
- **Clock tree.** Skew and insertion at the two slow corners miss their targets.
  - Insertion at the aged corner has missed 3.5 ns in all seven trees tried (`runs/clock_tree.rst`, `runs/closure.rst`).
  - A clkbuf_16 stage takes about 0.3 ns there, even lightly loaded, and the path needs an input buffer, the trunk, a gate and four levels.
  - The current RTL's routed tree before its ECO stages (final-12) reads 1.116 ns of skew at the aged corner, as final-11 did after its ECO stages; the lanes group alone spreads over 0.83 ns. The RTL change does not touch the tree, and no tree change was made for it.
  - The skew check (`make clock-skew`) stops when its SPEF reading drops nodes (STA-1652), since a database whose clock nets share their buffers' names otherwise read 0.364 ns (final-12's `route.odb`); `make clock-checks-fail` holds that database as a failing case.
- **Trunk report**: 68 segments off the rule in final-11 (final-7 64, final-6 69, final-3i 79, 12 before the ECO; final-12 16 before the ECO).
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
  first route. The register file then stands above the south row's second delay macro, west of the gap.
  With the current RTL (final-12) the first route leaves 100 tracks there and the stage's repair and
  second route 57 (final-10: 53 and 151), which the detailed route resolves in 44 passes and about 2 h 35
  min (final-10: 10 passes, 29 minutes). A second partial blockage at 35% over that corner of the channel
  in global placement made the first route worse (still iterating after 31 minutes, four clock nets'
  rules given up) and was dropped; padding the register file's cells in global placement did not move
  them. Setup on global-route parasitics reads -5.256 ns in final-12 (final-10 -4.3 ns, final-9 -8.3 ns),
  from nets that the router lays well beyond their box; the detour stage after the detailed route routes
  such nets again.
- **Run time**: `make signoff` from an empty build folder took about nine hours of running at 14
  threads in final-6. In final-7 `eco_limits` took 2 h 21 min against 36 min, since each of its ten
  detailed routes also lays again about 1,340 wires with extended points. A stopped run continues from the last database it wrote when `make signoff` is
  called again on the same build folder. A shorter chain of ECO stages has not been made. final-12 took 3 h 45 min
  from synthesis to the end of its detailed route, with the trials of `runs/closure.rst` running beside
  it. `eco_trim` took 18 minutes at 12 threads in final-11, and the final database, GDS, hand-off views, sign-off run and own checks after it about 65 minutes.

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
| `make eco_limits` | the first nine ECO stages on the routed database, each with its own database: `eco_detour` routes again the nets the route stage detoured; `eco_repair` extracts in a session of its own, repairs slew, setup and hold, and has the incremental global router guide the changed nets; `eco` routes those nets again with every other wire kept, repairs antennas on the routed wires and extracts again; `eco_straight` routes again the nets that the ECO's own route detoured; `eco_paths` extracts and routes again, along guides over their pins, the nets of failing setup paths that run beyond twice their box; `eco_finish` extracts, repairs slew, capacitance, setup and hold without the clock delay cells and gives the loops gate's enable register a clock leaf of its own; `eco_reroute` routes the nets it changed; `eco_close` straightens the failing paths' nets again, repairs antennas and extracts; `eco_limits` moves tie cells beside the SRAM pins they hold, buffers overloaded SRAM outputs and pins still over an antenna ratio, sizes clock leaves over 140 ps at tt_025C_1v80, and then, in up to three passes, each after the first on an extraction of the last route, sizes up the drivers of nets over the slew and capacitance targets, gives one repeater to each net whose driver has no larger size, repairs hold, routes the changed nets and repairs antennas. A net whose pins' box spans more than 400 gcells is guided by a trunk and branches clear of the macros. After the router's connectivity error (DRT-0206), `eco_reroute`, `eco_close` and `eco_limits` take out the broken nets' wires and route again, at most three times (`flow/route_resume.tcl`). Part of `make gds`; final-3i and final-3j (`runs/closure.rst`) |
| `make eco_trim` | the tenth ECO stage, on `eco_limits.odb`: delay cells beside clk port registers clocked more than 0.22 ns before the mean of the port registers (and a buffer beside a delayed register's output that then misses setup), a copy of the driver of a clock net over 0.9 ns of transition for the loads further from it, a buffer beside each SRAM output over 85% of its capacitance limit, hold repair and a route of the changed nets with the length check of changed clock nets; part of `make gds`; final-11 (`runs/closure.rst`) |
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
