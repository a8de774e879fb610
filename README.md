# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

![routed kanun_demod](runs/final.png)

The picture shows the routed metal of run final-1 (met1 blue, met2 orange, met3 green, met4 red) on the
2.165 x 1.433 mm die: four delay-line macros and two history macros in rows on the north and south edges,
the logic in the channel between them in data-flow order from the lanes in the west to the output
derotator in the east, and the register file in the widened gap of the south row next to the APB pins.
The placement picture of the trial netlist, with registers coloured by unit, is `runs/place.png`.

The design is not signed off. The RTL is frozen, and the block has been carried through scan stitching,
clock tree, routing, fill and GDS to a full `signoff` run, whose misses are listed in `signoff/pending`
and below.

## Targets and results

Layout and sign-off figures come from run final-1, whose stage inputs are those of commit c236bbb; the RTL
is frozen at commit af3fa9a and has not changed since. The sign-off figures are from one full `signoff run
signoff/kanun_demod.toml` on that layout (all checks, both modes, all four corners; written to
`runs/signoff.csv`), and the own checks from `make own-checks` on the same database (the skew check run
again after its fix in commit 20733d5); the two were started side by side, which is what `make signoff`
runs one after the other. Run names are those of `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80 (240 MS/s on three lanes) | bench `workload` |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | bench `workload` |
| bench | every run passes, bit for bit against the model | 11 of 11 pass on the RTL, and on the synthesized and final netlists from random and all-ones starts (gatesim) | final-1 sign-off |
| coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | final-1 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | final-1 sign-off |
| Gardner loop | at most 12 cycles | 11 (assertion in every run) | bench |
| reference update | at most 26 cycles | 19 (assertion in every run) | bench |
| synthesized size | 1.5 times the planned 78,000 cells | 95,903 cells | final-1 |
| equivalence, final to synthesized | proved | proved (functional mode) | final-1 sign-off |
| final netlist to RTL | proved | open: 402 of 6,800 register next states differ in the random runs | final-1 sign-off |
| crossings, structure | listed schemes, no unlisted structure | pass | final-1 sign-off |
| setup, func, ss_100C_1v60_aged | WNS at least 0 | -3.13 ns, 627 of 13,871 endpoints, 378 ns in all | final-1 sign-off |
| setup, func, ss_100C_1v60 | WNS at least 0 | -1.79 ns, 65 endpoints | final-1 sign-off |
| setup, shift, every corner | WNS at least 0 | +3.70 ns worst (ss_100C_1v60_aged) | final-1 sign-off |
| hold, every corner and mode | at least 0 | -0.79 ns at ss_100C_1v60, -0.78 aged, -0.59 tt, -0.35 ff (scan paths in the pclk chain); output hold of apb_prdata -0.60 ns; removal -0.69 ns | final-1 sign-off |
| transition, capacitance, fanout | 1.0 ns data, 0.5 ns clocks, 16 | 2,984 pins over 1.0 ns at the aged corner (worst 4.87 ns), 14 over capacitance, six clock buffers at fanout 19 to 20 | final-1 sign-off |
| clock skew within clk | at most 0.6 ns | 1.47 ns aged, 1.38 ss, 0.86 tt, 0.62 ff | final-1 `make clock-skew` |
| insertion delay | at most 3.5 ns | 5.96 ns aged, 5.48 ss, 3.13 tt, 2.09 ff | final-1 `make clock-skew` |
| trunk on met3/met4 at double width | clean report | 12 trunk nets, 21 segments off met3/met4 or narrow away from pins | final-1 `make trunk-report` |
| starting utilization | 46% (cells and taps over free rows) | 47.5% at the floorplan, 58.1% after routing (76.5% as utilisation_pct) | final-1 |
| outline | about 3:2 | 2,125 x 1,393 um core (1.53), pin sides and macro orientation as planned | final-1 `make outline` |
| routing | no marker, no open or short | 10,864 markers by the sign-off checker (11,591 by the router after its fourth pass) | final-1 sign-off |
| antenna | no violation | 82 nets over the ratio | final-1 sign-off |
| DRC, LVS | clean | DRC 3,361 markers of the kit's deck; LVS 943 shorts, no open or device fault, the SRAMs black boxes | final-1 sign-off |
| power, workload | reported | 113.1 mW (33.4 mW macros, 18.7 mW clock, 0.09 mW leakage) at tt_025C_1v80 | final-1 sign-off |
| static IR drop | at most 2% a rail | 0.05% (0.89 mV) | final-1 sign-off |
| idle power | at most 15% of full load | run final-2 (standard cells, gate-level activity of the final netlist) | final-2 `make idle-power` |
| scan | 16 chains, shift through every chain | 16 chains, 6,818 flops, all shift clean in Icarus | final-1 `make scan-shift` |
| control outputs after reset | never unknown in a four-state run | none unknown | final-1 `make reset-xcheck` |

The block is not closed. What the run of record misses follows; each miss that `signoff` judges is a row
of `signoff/pending` with its figure, and the misses of the own checks (skew, insertion, trunk) stand
here. The run of record was started before those rows were written, so its own verdict reads SIGNOFF
FAIL, with eight failing checks (`runs/signoff.rst`); a second run of seven of them under the rows read
OPEN on each, and drc was not run again.

- **Setup at the aged corner** (-3.13 ns on 627 of 13,871 endpoints, and -1.79 ns at ss_100C_1v60). The
  worst path is the carrier-loop gate's enable: the three root gates stand at the lanes' centroid in the
  west as the floorplan plans, about 4 ns of tree ahead of the registers, while their enables gather busy
  flags from the whole channel. The rest are long multiplier paths in the FLL and the lanes that lost 1 to
  2 ns between the placement estimate and the routed wires (1.7 times the placed length). Repair with a
  1.5 ns margin after the clock tree was the second attempt after plain repair at placement; repair on
  global-route parasitics, the third, made no visible progress in 20 minutes (`runs/routing.rst`).
- **Hold and removal.** The pclk tree spreads its 522 registers over 1.7 ns, so scan paths inside chain 15
  miss hold by up to 0.79 ns, `apb_prdata` misses its output hold by up to 0.60 ns and the reset
  synchronizer's output misses removal at three configuration registers. The ECO stage that repairs hold
  on the routed database (`make eco`) is scripted but was not run on final-1.
- **Clock skew and insertion** (1.47 ns and 5.96 ns at the aged corner against 0.6 and 3.5). Three ways of
  building the tree were tried (`runs/clock_tree.rst`); the best, the flow's, reaches the gates at 1.1 to
  1.8 ns and needs four to five levels of clkbuf_16 below them, at 0.4 to 0.6 ns a level at the aged
  corner. The port registers of pclk are 1.7 ns apart, over the sign-off bound, and clock pins at the
  typical corner reach 649 ps of transition against 150.
- **Trunk.** The trunk nets carry the double-width rule on met3 and met4, but the router left 21 segments
  of them on met1 and met2 or at minimum width away from pins.
- **Routing.** The router was stopped after four passes with 11,591 markers (shorts and spacing on met1
  and met2, mostly against the rails). The sign-off checker counts 10,864 of them, the kit's DRC deck
  3,361, and LVS 943 shorts (no opens), and 82 nets break the antenna ratio. The channel holds 58.1% of
  its rows after repair on four signal layers.
- **Electrical.** After routing, 2,984 pins exceed the 1.0 ns transition limit at the aged corner (worst
  4.87 ns), 14 exceed their capacitance and six clock buffers drive 19 or 20 sinks, since the last slew
  repair ran on global-route parasitics.
- **Final netlist against the RTL.** Equivalence of the final netlist to the synthesized one is proved and
  the bench passes on both netlists, but the RTL comparison finds 402 of 6,800 register next states
  different in its random runs, with 149 RTL registers and 164 netlist registers left without a partner
  (the derotator lanes' sine table registers among them). No `[[retimed]]` entry has been written.
- **FLL pull-in** (design review S2): an offset of a whole turn per pilot period holds a false lock. The
  model check for it fails and is kept.
- **Mutants**: the bars are met, but six survivors remain: two clock-gate enables and a gate's test pin
  held open, an inverted history-read term in the history access busy flag, the delay line's unread-pair
  count, and two in control (the output derotator's reference-valid condition and the predictor's window-
  full compare) that no run tells apart.
- The locked planned size of 78,000 cells is twice the requirements' estimate of about 39,000 (`limits-
  cells`).
- The SRAMs are written during scan shift, so their contents are lost (integration notes).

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
| `make eco` | the ECO stage on the routed database (hold repair on extracted parasitics); not part of `make gds` |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, netlists with and without supply pins, SPEF at the three extraction corners, SDC of each mode, LEF abstract and a Liberty model at each of the four corners (integration notes) |
| `make power-report` | full-load and idle power at tt_025C_1v80 on the final netlist, split into clock tree, other standard cells, leakage and macros, with the activity of gate-level runs of the testbench |
| `make own-checks` | the own checks on the final database: trunk report, skew and insertion at four corners, outline, scan shift, four-state reset, idle power, the timing models against the block and the abstract against the database, each with its failing case |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks (one of them, the FLL false lock, fails as an open item) |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes.
