# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of final-3r, the converged detailed route of run final-3 with fill
(met1 blue, met2 orange, met3 green, met4 red), on its 2.166 x 1.446 mm die: four delay-line macros and
two history macros in rows on the north and south edges, the logic in the channel between them in
data-flow order from the lanes in the west to the output derotator in the east, and the register file in
the widened gap of the south row next to the APB pins. The congestion left by the global router of run
final-2 is `runs/congestion.png`.

The design is not signed off. The RTL was frozen again at commit 48093b4 with registered clock-gate
enables and the SRAMs deselected during scan shift. Run final-3 (flow of commit e41980e) carried it
through a detailed route that converged to no marker. The last full `signoff run` is that of final-3r:
final-3's converged route with fill and the ECO's net renaming applied outside the flow
(`runs/closure.rst`), judged with a copy of the configuration that names those files. On it routing,
DRC, LVS, hold, removal, output hold, clock transition, the pclk spread, power and IR drop pass, and setup,
electrical limits, antennas and one port-skew item stay open in `signoff/pending`; they are the ones the
ECO stage repairs, except the port skew.

The ECO stage on the routed database has been rebuilt (commit a133cd3) after its first five attempts on
final-3 failed: it keeps every wire it does not change, extracts in a session of its own because
extraction reorders the stored wires that the detailed router then misreads, and takes out only the
wires whose extended points the router cannot read (DRT-1010). Its sixth attempt (final-3e) routed the
9,895 repaired or detoured nets and 747 nets with extended points from 36,410 markers after its first pass
to 415 after its 23rd, but that pass took 19 minutes and the run was stopped before converging;
its result has not been extracted or judged. The table below is therefore still final-3r's.

## Targets and results

Three runs give the figures, and each row names its run. final-1 is the full pass of the first frozen
RTL (stage inputs of commit c236bbb, RTL af3fa9a) with a full `signoff run` (`runs/signoff.rst`).
final-2 and final-3 are closure runs of the refrozen RTL (commit 48093b4) with stage inputs of commits
349b240 and e41980e, recorded in `runs/closure.rst`. final-3r is the full `signoff run` on final-3's
converged route before its ECO (fill and net renaming added by a trial script, not by the flow). Bench,
coverage and mutant figures come from the `signoff` checks named, run on the refrozen RTL. Run names are
those of `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80 (240 MS/s on three lanes) | bench `workload` |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | bench `workload` |
| bench | every run passes, bit for bit against the model | 12 of 12 pass on the refrozen RTL | `make bench` |
| coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | `make coverage` on the refrozen RTL |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | `make mutants` on the refrozen RTL |
| Gardner loop | at most 12 cycles | 11 (assertion in every run) | bench |
| reference update | at most 26 cycles | 19 (assertion in every run) | bench |
| synthesized size | 1.5 times the planned 78,000 cells | 86,867 cells | final-2, final-3 |
| final netlist to RTL | proved | passes (7 of 7; 1,124 of 21,266 compare points rest on random cycles) | final-3r `signoff` rtl |
| equivalence, function | pass | pass (6 of 6, scan_en and test_mode at 0) | final-3r `signoff` equiv |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | -3.80 ns (682 endpoints, TNS -420.3 ns); -2.47 ns at ss_100C_1v60; the ECO's repair reached -1.04 ns on its own estimate before its route stopped | final-3r `signoff`; final-3 ECO stage |
| hold, every corner | at least 0 | met at every corner and mode, removal and output hold too | final-3r `signoff` |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | 2,108 pins over 1.0 ns at the aged corner (worst 9.23 ns), 17 over capacitance; clock transition passes | final-3r `signoff` |
| clock skew within clk | at most 0.6 ns | 0.948 aged, 0.879 ss, 0.512 tt, 0.363 ff (extracted) | final-3r `scripts/clock_skew.tcl` |
| insertion delay | at most 3.5 ns | 5.351 aged, 4.886 ss, 2.717 tt, 1.798 ff (extracted) | final-3r `scripts/clock_skew.tcl` |
| port skew of clk | at most 0.5 ns | 0.515 ns at the aged corner (loops gate's enable register); pclk passes | final-3r `signoff` clocks |
| trunk on met3/met4 at double width | clean report | 12 segments off the rule (final-1: 21) | final-3r `scripts/trunk_report.tcl` |
| outline | die at most 3,150,000 um2, ratio 1.45 to 1.55 | 2,165.7 x 1,445.5 um, 3,130,494 um2, 1.498 | final-2 floorplan |
| starting utilization | 46% (cells and taps over free rows) | 45.3% at the floorplan, 55.1% after global route | final-3 |
| global route | no overflow | 29 after the stage (final-2: 104) | final-3 |
| routing | no marker, no open or short | 0 markers after 14 passes; the routing check passes | final-3 route stage, final-3r `signoff` |
| antenna | no violation | 73 nets before the ECO's repair on the routed wires | final-3r `signoff` |
| LVS | clean | clean (the SRAMs as black boxes) | final-3r `signoff` |
| DRC | clean | clean on the kit's deck (density not checked, SRAMs as black boxes); final-1: 3,361 markers | final-3r `signoff` |
| power, workload | reported | 111 mW at tt_025C_1v80 with the bench's activity (final-1: 113.1 mW) | final-3r `signoff` |
| static IR drop | at most 2% a rail | 0.03% on VPWR (0.58 mV), 0.05% on VGND (0.89 mV), static | final-3r `signoff` |
| idle power | at most 15% of full load | not measured on a routed database (gate-level activity, `make idle-power`) | none |
| scan | 16 chains, shift through every chain | not run on final-3; final-1: 16 chains, 6,818 flops, all shift clean | final-1 `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | not run on final-3; final-1 none unknown | final-1 `make reset-xcheck` |
| gate-level simulation | pass | 24 of 24 | final-3r `signoff` gatesim |

The block is not closed. What stands open:

- **ECO stage.** Its first run on final-3 repaired slew, setup (to -1.04 ns on its own estimate) and
  hold, and its detailed route stopped with DRT-1010. The router's reader of stored wires does not end a
  path at a point with a wire extension (1,224 of 91,518 nets have one); the stage now takes out only
  those wires. Routing every net again (attempt 3) converged but detoured 22 nets in the middle of the
  channel and read -13.60 ns extracted. Keeping the other wires failed twice (attempts 4 and 5, over
  540,000 markers after the first pass) because the extraction at the start of the same session had
  reordered them; the stage now extracts in a session of its own and reads SPEF (commit a133cd3). The
  sixth attempt (final-3e) kept every other wire and fell from 36,410 markers to 415 in 23 passes
  (met1 to met3 shorts), the last pass taking 19 minutes, and was stopped (`runs/closure.rst`). The
  stopped run wrote no markers; a rerun of its first four passes (2,698 markers) put 735 of them in
  the middle of the channel among 1,201 of the 3,245 cells the ECO changed, and 353 along the north
  macro row where no cell changed. Fewer and smaller repairs in the middle of the channel (a setup
  margin at global route taken from the measured correlation), and pin-box guides that stop short of
  the macros, are the next change.
- **Setup** at the aged corner, -3.80 ns before the ECO. The worst paths run through the NCO's carry
  behind one data net that the router detoured to 3,550 um over a 290 um bounding box in front of the
  south history macro's pin edge, where the global route leaves its last overflow.
- **Clock tree.** The branch rule ended the detour of final-2 (routed skew at the aged corner 0.95 ns,
  was 2.93), but at double width the long branch nets carry more capacitance, and skew at the two slow
  corners (0.95 and 0.88 ns) and insertion at the slow corners (5.35 and 4.89 ns) miss their targets;
  the port skew of clk misses by 15 ps. Double spacing without double width on branch nets is the next
  change. Insertion at the aged corner has missed 3.5 ns in all seven trees tried (six before final-3)
  (`runs/clock_tree.rst`, `runs/closure.rst`): a clkbuf_16 stage takes about 0.3 ns there even lightly
  loaded, and the path needs input buffer, trunk, gate and four levels.
- **Trunk report**: 12 segments off the rule, eight of them met2 jogs of the clk_buffered net and three
  the met1 nets between the balancing buffers in front of two gates.
- **Electrical limits and antennas**: 2,108 slew and 17 capacitance violations and 73 antenna nets
  before the ECO, which repairs them.
- **Hand-off views, idle power, scan shift and the four-state reset check** have not been run on final-3;
  the hand-off views (`make handoff`) have been built only on a clock-tree database with estimated
  parasitics, and no release has been made.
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
| `make eco` | the ECO stage on the routed database: extraction at the sign-off corners in a session of its own, slew, setup and hold repair, a detailed route of the changed nets (and of the nets whose stored wires the router misreads) with every other wire kept, antenna repair on the routed wires, extraction again; part of `make gds`. Not yet seen to converge (`runs/closure.rst`, final-3e) |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, netlists with and without supply pins, SPEF at the three extraction corners, SDC of each mode, LEF abstract and a Liberty model at each of the four corners (integration notes) |
| `make congestion-picture` | draws `runs/congestion.png` from the global router's congestion report, over the macros |
| `make power-report` | full-load and idle power at tt_025C_1v80 on the final netlist, split into clock tree, other standard cells, leakage and macros, with the activity of gate-level runs of the testbench |
| `make own-checks` | the own checks on the final database: trunk report, skew and insertion at four corners, outline, scan shift, four-state reset, idle power, the timing models against the block and the abstract against the database, each with its failing case |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks (one of them, the FLL false lock, fails as an open item) |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes.
