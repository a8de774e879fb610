# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

**The block is not signed off.** The current RTL is that of commit 0be9296: the second freeze (commit
00635af) with the lanes-gate change of commit 739604a, and with each configuration word that arithmetic
reads registered beside it a cycle early, from the word as it stands after that edge
(`runs/rtl_freeze.rst`, section Registers taken a cycle early). Its layout run, final-16, is final-15
(made from an empty build folder with the flow of commit 2bdeee1) with the last ECO stage, `eco_trim`, run
again in the version of commit 5213763. Its sign-off run ended `SIGNOFF OPEN kanun_demod (not signed off):
27 passed; open: slack`. It was made from a clone outside the work folder, where the lock of the limits
is not compared; that check passed in final-15's sign-off run and in CI. Setup at the aged corner misses by 0.173 ns (4 endpoints;
ss_100C_1v60 passes at +0.581 ns); every other check passes, DRC, electrical and clocks included. Of the
own checks, clock skew and insertion at the two slow corners and the trunk report miss their targets,
within the figures listed before; the rest pass, the clock transition at every clk and pclk load
included.

The clock path limit of the constraints, 0.5 ns of transition, is not read by the sign-off's electrical
check. On a layout of commit a5a0cc7, whose flow made final-14, 65 clock loads were over it at the aged corner (worst 0.839 ns, at the
level-one inputs of the back gate's tree). The clock tree stage now splits each tree net over 0.40 ns on
its placement estimate at the aged corner, and `make clock-skew` reads the transition at every clock load.
In final-16 no clock load is over 0.5 ns at any corner (worst 0.427 ns at the aged corner). The back
gate's tree is two levels deeper for it, and the insertion delay rose by 0.12 ns (`runs/closure.rst`,
section Runs final-15 and final-16).

Layout, sign-off, own-check and hand-off figures in this README come from final-16 (flow of commit
5213763; the records are of the commit that holds this README) unless a row names another run. Bench,
coverage and mutant figures come from the CI run of commit 2831bfd (the current RTL and bench), which
final-16's sign-off run repeated and passed. `runs/signoff.csv` holds final-16's recorded figures. Release 1.0 is
commit 7b4f7ff (tag `v1.0`), with its release run final-6 in `runs/release.rst`; it holds the RTL of the
first freeze.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of final-16's GDS with fill (met1 blue, met2 orange, met3 green, met4
red) on its 2.166 x 1.446 mm die. Four delay-line macros and two history macros stand in rows on the
north and south edges. The logic fills the channel between the rows, in data-flow order from the lanes
in the west to the output derotator in the east (`runs/place_final13.png` shows the placed units). The
register file stands above the south row's second delay macro, west of the widened gap next to the APB
pins.

The RTL was first frozen at commit 48093b4, with registered clock-gate enables and the SRAMs deselected
during scan shift, and again at commit 00635af (`runs/rtl_freeze.rst`). The flow runs synthesis, floorplan, power grid, scan, placement,
clock tree, global route and a detailed route that converges to no marker. The clock tree stage splits
each tree net whose loads see over 0.40 ns of transition on its placement estimate at the aged corner,
against the clock path limit of 0.5 ns (`runs/clock_tree.rst`, section Transition of the upper tree nets).
Ten ECO stages then repair the routed database (`runs/closure.rst`):

- `eco_detour` routes the detoured nets again.
- `eco_repair` repairs slew, setup and hold on the routed parasitics.
- `eco` routes the changed nets between the kept wires and repairs antennas.
- `eco_straight` and `eco_paths` straighten the nets that the ECO's route or the failing setup paths lengthened.
- `eco_finish` repairs once more.
- `eco_reroute` routes what that repair changed.
- `eco_close` straightens the failing paths' nets again and repairs antennas.
- `eco_limits` buffers SRAM outputs and antenna pins and sizes clock leaves. Then, in up to three passes on the routed wires, it sizes the drivers of nets over the slew and capacitance limits, gives a repeater to each net whose driver has no larger size, and routes the changed nets.
- `eco_trim` puts one more clock stage ahead of the ungated branch while its earliest register leads the gated trees' by over half a stage, gives clk port registers more than 0.22 ns before the mean of their clock's port registers a delay cell beside them, buffers a delayed register's output that then misses setup, splits a clock net with a load over 0.45 ns of transition between its driver and a copy of it at the same tree level, buffers each SRAM output over 85% of its capacitance limit beside the pin, splits each net over the fanout limit (antenna diodes counted) and takes off the diodes beyond it, buffering a macro pin on such a net first, gives the next size to the driver of each data net over 0.9 ns of transition, legalizes again each and2_0 that abuts an o21ai cell with a site of padding, repairs hold and routes the changed nets, keeping changed clock nets to their routed length, and buffers each macro pin that the route leaves over an antenna ratio before the antenna rounds.

Every detailed route of these stages converged to no marker in final-15 and final-16. The router's connectivity
error (DRT-0206) stopped `eco_reroute` in runs final-4 and final-5. The stages after `eco_finish` resume
from it (`flow/route_resume.tcl`); final-15 did not need to.

## Targets and results

Each row names its run. final-16 is the layout of the current RTL, with its sign-off run and own
checks (`runs/closure.rst`); rows that name final-15 give figures of final-15's stages before `eco_trim`,
which final-16 shares, and rows that name final-14 give the figures of the layout before. Bench,
coverage and mutant figures come from the CI run of commit 2831bfd, the current RTL and bench;
final-16's sign-off run repeated bench, coverage and mutants and passed them. Run names are those of
`runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80.0 (240 MS/s on three lanes) | final-16 `signoff` bench |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | final-16 `signoff` bench |
| bench | every run passes, bit for bit against the model | 12 of 12 runs pass (16 of 16 items), with the runs `resets` and `pause`, the case `padded_block` at the end of `drain` and the full-scale case `strong` at the end of `lockloss`; the four assertions of the registers taken a cycle early hold in every run | CI of commit 2831bfd (`signoff run --only lock,design,bench,mutants,coverage`) |
| coverage | 90% of lines and branches | 99.5% lines (1,670 of 1,678), 99.3% branches (802 of 808) | CI of commit 2831bfd |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | CI of commit 2831bfd |
| Gardner loop | at most 12 cycles | 11 (the RTL's latency; its assertion held in every bench run) | `make bench`, commit 0be9296 |
| reference update | at most 26 cycles | 19 (the RTL's latency; its assertion held in every bench run) | `make bench`, commit 0be9296 |
| synthesized size | 1.5 times the planned 78,000 cells | 92,662 cells at synthesis, 7,506 flip-flops (at most 117,000; the `signoff` size check counts 89,159 cells, buffers and ties aside) | final-15 synthesis and final-16 `signoff` size |
| final netlist to RTL | proved | passes (7 of 7; 6,745 of 7,508 registers' next states and every output, clock, reset and macro input proved, and no difference in 64 random runs of 20,000 cycles) | final-16 `signoff` rtl |
| equivalence, function | pass | pass (6 of 6, scan_en and test_mode at 0) | final-16 `signoff` equiv |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | **miss**: -0.173 ns (4 of 15,247 endpoints, 0.342 ns in all), worst `beat_valid` to `entry_value[31]`; +0.581 ns at ss_100C_1v60, which passes. Listed before: final-7's -1.515 ns (-0.250 ns at ss_100C_1v60); final-14 -0.309 ns | final-16 `signoff`; final-14 `signoff` |
| hold, every corner | at least 0 | met at every corner and mode, worst +0.074 ns (ff_n40C_1v95); removal, recovery and output hold too | final-16 `signoff` |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | data: no pin over at any corner and mode (25 of 25 items; worst 0.842 ns at `u_delay.u_ram3.u_macro/addr0[6]`, aged). The sign-off's check does not read the clock path limit: on a layout of commit a5a0cc7 65 clock loads were over it at the aged corner and 48 at ss_100C_1v60 | final-16 `signoff` electrical; commit a5a0cc7 |
| clock transition at the registers, tt_025C_1v80 | at most 150 ps | passes, 146.8 ps at `u_regs.held_scramble_x0[7]` | final-16 `signoff` clocks |
| clock path transition, every clk and pclk load | at most 0.5 ns | no load over at any corner: worst 0.427 ns aged, 0.397 ns ss_100C_1v60, 0.247 ns tt, 0.178 ns ff, each at `clk_ungated_tree_level1_7/A` (8,641 loads, func constraints; the shift mode shares the tree and the limit) | final-16 `make clock-skew` |
| clock skew within clk | at most 0.6 ns | **miss** at the slow corners: 0.812 aged, 0.734 ss (listed before: final-7's 0.905 and 0.829; final-14 0.838 and 0.758); 0.413 tt, 0.266 ff pass (extracted) | final-16 `make clock-skew` |
| insertion delay | at most 3.5 ns | **miss** at the slow corners: 5.043 aged, 4.593 ss (final-7: 5.412, 4.933; final-14: 4.925, 4.488); 2.550 tt, 1.687 ff (extracted) | final-16 `make clock-skew` |
| port skew of clk | at most 0.5 ns | passes at every corner, 0.339 ns at the aged corner (`m_axis_tvalid` 0.339 ns after the mean of 149 port registers) | final-16 `signoff` clocks |
| trunk on met3/met4 at double width | clean report | **miss**: 23 segments off the rule in 8 of 16 trunk nets: met1 and met2 stubs 5.7 to 21.1 um from their pins, and 12 met1 and met2 jogs of `clk_trunk_2_2_net` 79 to 193 um from its pins (final-7 64, final-14 14) | final-16 `make trunk-report` |
| outline | die at most 3,150,000 um2, ratio 1.45 to 1.55 | 2,165.68 x 1,445.52 um, 3,130,534 um2, 1.498 | final-16 `signoff` goals |
| starting utilization | 46% (cells and taps over free rows), within 2.5 points (specification, Floorplan) | 47.2% at the floorplan; 57.1% after `eco_trim` (76.0% with the macros over the core) | final-15 floorplan; final-16 |
| global route | no overflow | none after either route of the stage | final-15 |
| routing | no marker, no open or short | 0 markers after the route stage (final-15, 19 minutes) and after each ECO stage's route; the routing check passes (6 of 6), 3.06 m of wire | final-16 `signoff` routing |
| antenna | no violation | none | final-16 `signoff` antenna |
| LVS | clean | clean (11 of 11 items; the SRAMs as black boxes) | final-16 `signoff` lvs |
| DRC | clean | clean on the kit's deck (3 of 3 items; the SRAMs as black boxes, density not checked) | final-16 `signoff` drc |
| power, workload | reported | 112.0 mW at tt_025C_1v80 with the bench's activity | final-16 `signoff` power |
| static IR drop | at most 2% a rail | 0.05% (0.89 mV) on VGND, 0.03% (0.50 mV) on VPWR, static | final-16 `signoff` ir |
| idle power | at most 15% of full load | 6.52% (5.47 mW idle against 83.78 mW at full load in the standard cells; gate-level activity, nom parasitics, tt_025C_1v80; full load 95.78 mW with 12.00 mW in the SRAMs) | final-16 `make idle-power` |
| scan | 16 chains, shift through every chain | 16 chains, 7,506 flops, all shift clean (1,114 shift cycles) | final-16 `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | none unknown | final-16 `make reset-xcheck` |
| gate-level simulation | pass | 24 of 24 | final-16 `signoff` gatesim |
| timing models against the block | every arc of the compared ports within a few ps | 96 arcs at four corners, every one within 0.5 ps | final-16 `make handoff-compare` |
| LEF abstract against the database | outline, pins, straps, obstructions | passes (25 VPWR and 26 VGND straps on met5; li1 and met1 to met4 obstructed) | final-16 `make handoff` |

What stands open:

- **Setup** at the aged slow corner: -0.173 ns, 4 of 15,247 endpoints, 0.342 ns in all (final-16
  sign-off run), within the figures listed before (final-7's -1.515 ns, final-14's -0.309 ns);
  ss_100C_1v60 passes at +0.581 ns. The worst path runs from `beat_valid` on the ungated branch to
  `entry_value[31]`, a bit of the Doppler predictor's frequency, on the lanes gate's tree, through a carry
  chain of about forty cells, and its capture clock comes 0.46 ns before its launch clock. Ten attempts
  are in `signoff/pending` and `runs/closure.rst`.
- **Clock skew** at the two slow corners: 0.812 ns at the aged corner and 0.734 ns at ss_100C_1v60
  (final-16, `make clock-skew`), against 0.6 ns; final-7's listed figures were 0.905 and 0.829 ns.
  0.413 ns at tt_025C_1v80 and 0.266 ns at ff_n40C_1v95 pass.
  - By group at the aged corner: ungated 4.325 to 4.775 ns, lanes 4.231 to 4.628, loops 4.362 to 4.748,
    back 4.320 to 5.043. The earliest sink is `g_lane[2].u_derotator.product_is[19]` on the lanes gate's
    tree and the latest `ref_count[0]` on the back gate's tree, which spreads over 0.72 ns by itself.
  - The clock tree stage balances the branches' mean arrivals on placement-estimated wires in whole
    clkbuf_16 stages of about 0.3 ns, and within a branch the nets differ in length and load. Balancing
    within the back gate's tree was not tried.
  - Insertion delay misses 3.5 ns at the slow corners: 5.043 ns aged and 4.593 ns at ss_100C_1v60, against
    final-7's 5.412 and 4.933 ns and final-14's 4.925 and 4.488 ns; 2.550 and 1.687 ns at the typical and
    fast corners pass. A clkbuf_16 stage takes about 0.3 ns at the aged corner, even lightly loaded, and
    the back gate's tree needs six levels below its gate to keep every net under the clock path limit.
- **Clock path transition in the sign-off**: the sign-off's electrical check reads the 1.0 ns limit and
  not the constraints' 0.5 ns limit on clock paths, so on a layout of commit a5a0cc7 it passed with 65 clock loads over
  0.5 ns at the aged corner (`kanun_demod:electrical:slew/func/ss_100C_1v60_aged`,
  `kanun_demod:electrical:slew/shift/ss_100C_1v60_aged`) and 48 at ss_100C_1v60
  (`kanun_demod:electrical:slew/func/ss_100C_1v60`, `kanun_demod:electrical:slew/shift/ss_100C_1v60`).
  `make clock-skew` reads the transition at every clk and pclk load at each corner and fails on a load
  over 0.5 ns; on final-16 no load is over (worst 0.427 ns at the aged corner). It reads the func
  constraints only, and the shift mode has the same tree and limit.
- **Trunk report**: 23 segments off the rule in 8 of the 16 trunk nets (final-16, `make trunk-report`;
  final-7 64, final-14 14). Eleven are met2 or met1 stubs of the router's pin access that reach 5.7 to
  21.1 um from their pins, beyond the 5 um that the report allows. The other twelve are short met1 and
  met2 jogs of `clk_trunk_2_2_net`, 79 to 193 um from its pins; the rest of every trunk net runs on met3
  and met4.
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
- **Run time**: `make signoff` from an empty build folder ran for about 3 h 20 min to the end of the
  sign-off run in final-15 at 14 threads (global placement and global route at 5): synthesis to
  placement 21 minutes, 18 of them in the timing-driven global placement; clock tree 3; global route 6;
  detailed route 23; `eco_detour` to `eco_limits` 100, beside a CI run; `eco_trim` 16; final database,
  GDS and hand-off views about 8; the sign-off run 21. final-16's `eco_trim` took 21 minutes and its own
  checks about 25, each beside another run. The global placement runs in `make ci` too.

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
| `make eco_trim` | the tenth ECO stage, on `eco_limits.odb`: delay cells beside clk port registers clocked more than 0.22 ns before the mean of the port registers (and a buffer beside a delayed register's output that then misses setup), a copy of the driver of a clock net with a load over 0.45 ns of transition for the loads further from it, a buffer beside each SRAM output over 85% of its capacitance limit, a split of each net over the fanout limit with its diodes beyond the limit taken off, the next size for the driver of each data net over 0.9 ns of transition, hold repair, a route of the changed nets with the length check of changed clock nets, and a buffer beside each macro pin over an antenna ratio after that route; part of `make gds`; final-11, final-13 and final-16 (`runs/closure.rst`) |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, netlists with and without supply pins, SPEF at the three extraction corners, SDC of each mode, LEF abstract and a Liberty model at each of the four corners (integration notes) |
| `make congestion-picture` | draws `runs/congestion.png` from the global router's congestion report, over the macros |
| `make power-report` | full-load and idle power at tt_025C_1v80 on the final netlist, split into clock tree, other standard cells, leakage and macros, with the activity of gate-level runs of the testbench |
| `make own-checks` | the own checks on the final database: trunk report, skew, insertion and clock transition at four corners, outline, scan shift, four-state reset, idle power, the timing models against the block and the abstract against the database, each with its failing case |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks (one of them, the FLL false lock, fails as an open item) |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes. `make signoff` from an empty build folder ran for about 3 h 20 min to the end of the sign-off
run in final-15 (open items, Run time). A stopped run continues from the last stage that wrote its database when `make
signoff` is called again on the same build folder. Every script of the ECO stages belongs to the flow and
runs on each new layout; no patch or metal change of an earlier layout is kept outside it.
