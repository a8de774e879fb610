# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of run final-1 (met1 blue, met2 orange, met3 green, met4 red) on its
2.165 x 1.433 mm die: four delay-line macros and two history macros in rows on the north and south edges,
the logic in the channel between them in data-flow order from the lanes in the west to the output
derotator in the east, and the register file in the widened gap of the south row next to the APB pins.
The congestion left by the global router of run final-2 is `runs/congestion.png`.

The design is not signed off. The RTL was frozen again at commit 48093b4 with registered clock-gate
enables and the SRAMs deselected during scan shift. Run final-2 carried it through the closure flow to a
detailed route with no marker and into the ECO stage; it has not yet reached GDS or a `signoff` run. The
last full `signoff` run is that of final-1, on the first frozen RTL, and its misses stand in
`signoff/pending`.

## Targets and results

Two runs give the figures, and each row names its run. final-1 is the full pass of the first frozen RTL
(stage inputs of commit c236bbb, RTL af3fa9a) with a full `signoff run` (`runs/signoff.rst`). final-2 is
the closure run of the refrozen RTL (commit 48093b4) whose stage inputs are those of commit 349b240, recorded
in `runs/closure.rst`; its figures come from the flow's own stage reports, checks and sign-off runs of
single checks, not from a full `signoff` run. Bench, coverage and mutant figures come from the `signoff`
checks named, run on the refrozen RTL. Run names are those of `runs/index.rst`.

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
| synthesized size | 1.5 times the planned 78,000 cells | 86,867 cells | final-2 |
| final netlist to RTL | proved | the rtl check passes on the placed database of synth-d (`signoff --only rtl`); not run on final-2 | synth-d |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | -4.86 ns extracted before the ECO (TNS -700.6 ns), -2.63 ns after its setup repair; final-1 sign-off -3.13 ns | final-2 ECO stage |
| hold, every corner | at least 0 | -1.78 ns extracted before the ECO, +0.05 ns after its hold repair (flow corners); final-1 sign-off -0.79 ns | final-2 ECO stage |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | 436 slew, 9 capacitance and 67 fanout violations before the ECO, 486 nets repaired | final-2 ECO stage |
| clock skew within clk | at most 0.6 ns | 0.61 ns aged, 0.33 tt, 0.23 ff after the tree (placement wires); 2.93 ns aged extracted after routing | final-2 `scripts/clock_skew.tcl` |
| insertion delay | at most 3.5 ns | 5.04 ns aged, 2.64 tt, 1.82 ff after the tree (placement wires); 7.43 ns aged extracted after routing | final-2 `scripts/clock_skew.tcl` |
| trunk on met3/met4 at double width | clean report | not run on final-2; final-1: 21 segments off the rule | final-1 `make trunk-report` |
| outline | die at most 3,150,000 um2, ratio 1.45 to 1.55 | 2,165.7 x 1,445.5 um, 3,130,494 um2, 1.498 | final-2 floorplan |
| starting utilization | 46% (cells and taps over free rows) | 45.3% at the floorplan, 55.5% after global route | final-2 |
| global route | no overflow | 104 in six gcells at the south history macro's pin edge | final-2 |
| routing | no marker, no open or short | 0 markers after 13 passes of the detailed router; final-1: 11,591 after four | final-2 route stage |
| antenna | no violation | 43 nets after the detailed route; final-1 82 | final-2 route stage |
| DRC, LVS | clean | not run on final-2; final-1: 3,361 DRC markers, 943 shorts | final-1 sign-off |
| power, workload | reported | not measured on a routed database; final-1 sign-off 113.1 mW at tt_025C_1v80 | final-1 sign-off |
| static IR drop | at most 2% a rail | not run on final-2; final-1 0.05% (0.89 mV) | final-1 sign-off |
| idle power | at most 15% of full load | not measured on a routed database (gate-level activity, `make idle-power`) | none |
| scan | 16 chains, shift through every chain | not run on final-2; final-1: 16 chains, 6,818 flops, all shift clean | final-1 `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | not run on final-2; final-1 none unknown | final-1 `make reset-xcheck` |

The block is not closed. What stands open:

- **Clock tree after routing.** The scripted tree met its placement estimate at tt and ff and came within
  0.01 ns of the skew target at the aged corner, but one branch net of the lanes tree was routed to
  1.23 pF, which put its sinks 2.9 ns late at the aged corner. That branch limits setup and hold, and
  data-path repair cannot recover it (`runs/closure.rst`). Insertion at the aged corner (5.04 ns before
  routing) misses 3.5 ns in all six trees tried (`runs/clock_tree.rst`): a clkbuf_16 stage takes about
  0.3 ns at that corner even lightly loaded, and the path needs input buffer, trunk, gate and three to four
  levels.
- **Setup and hold** follow from that branch: -2.63 ns at the aged corner after the ECO's setup repair.
- **Antenna**: 43 nets after the detailed route; the repair before it loaded some nets with up to 56
  diodes, which broke fanout and slew.
- **GDS, DRC, LVS, power and the own checks** have not been run on final-2; the hand-off views
  (`make handoff`) have been built only on a clock-tree database with estimated parasitics.
- **pclk placement region**: a region for the 522 pclk registers in the APB gap made the placer diverge
  (GPL-0305), so they are placed freely with their own tree.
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
| `make eco` | the ECO stage on the routed database: extraction at the sign-off corners, slew, setup and hold repair, reroute of the touched nets, extraction again; part of `make gds` |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, netlists with and without supply pins, SPEF at the three extraction corners, SDC of each mode, LEF abstract and a Liberty model at each of the four corners (integration notes) |
| `make congestion-picture` | draws `runs/congestion.png` from the global router's congestion report, over the macros |
| `make power-report` | full-load and idle power at tt_025C_1v80 on the final netlist, split into clock tree, other standard cells, leakage and macros, with the activity of gate-level runs of the testbench |
| `make own-checks` | the own checks on the final database: trunk report, skew and insertion at four corners, outline, scan shift, four-state reset, idle power, the timing models against the block and the abstract against the database, each with its failing case |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks (one of them, the FLL false lock, fails as an open item) |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes.
