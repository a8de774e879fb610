# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

![placed kanun_demod](runs/place.png)

The picture shows the placement (run place-l3e) of the 2.125 x 1.393 mm core: four delay-line macros and two history macros (grey)
in rows on the north and south edges, and the logic between them in data-flow order, from the lanes
(blue, west) through the Gardner loop (green), frame tracker (orange), pilot unit (red) and carrier loops
(pink, purple) to the output derotator (olive, east). The register file (gold) sits in the gap of the
south row, next to the APB pins. Registers are drawn in their unit's colour and other cells in grey.

The design is not signed off. RTL, model and bench are complete and the layout has been carried through
placement; clock tree, routing and sign-off are the next work.

## Targets and results

The layout figures come from run place-l3e, made on the tree of commit 5e37262 (the flow and RTL are
unchanged since), and the verification figures from `signoff` runs on the same RTL and bench. The run names
are those of `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane count | 3 to 5, nearest 39,000 cells at first synthesis | 3 (62,256 cells; 70,987 at four lanes) | synth-l3, synth-l4 |
| sample throughput a lane | at least 80 MS/s | 80 (240 MS/s on three lanes) | bench `workload` |
| symbol rate a lane | at least 36.2 MBd | 36.25 (108.75 MBd) | bench `workload` |
| bench | every run passes, bit for bit against the model | 10 of 10 pass | `make bench` |
| coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30), 85% (17 of 20) | `make mutants`; open, see below |
| Gardner loop | at most 12 cycles | 11 (assertion in every run) | bench |
| reference update | at most 26 cycles | 19 (assertion in every run) | bench |
| setup at ss_100C_1v60_aged, 12.5 ns | WNS at least 0 at sign-off | -0.062 ns, TNS -0.07 ns after placement, ideal clocks | place-l3e |
| trial timing after placement | within 5% of the period (-0.63 ns) | -0.062 ns | place-l3e |
| hold at ff and unaged ss | at least 0 | not measured: no clock tree yet | |
| starting utilization | 46% (cells and taps over free rows) | 47.7% at the floorplan (72.0% as utilisation_pct) | place-l3e |
| outline | about 3:2 | 2,125 x 1,393 um core (1.53) | place-l3e |
| signoff `--early` | lock, sdc, constrained, exceptions, taps | pass | `make early` |
| transition, fanout | 1.0 ns data, 0.5 ns clocks, 16 | not judged yet (after routing) | |
| clock skew and insertion | 0.6 ns, 3.5 ns | not measured: no clock tree yet | |
| idle power | at most 15% of full load | not measured | |
| static IR drop | at most 2% a rail | not measured | |
| trunk on met3/met4 at double width | clean report | not built yet | |

Open items are in `signoff/pending`. The mutant bar misses by two: the six survivors change no port
value in any run (two clock-gate enables and a clock gate's test pin held open, two registers whose reset
value is reloaded before use, and an off-by-one in the delay line's count of unread pairs that moves no
output beat). The locked planned size of 78,000 cells is twice the requirements' estimate of about 39,000.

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
| `scripts/` | aged Liberty, floorplan check, layout picture, placed distances |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |

## Use

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, Verilator, Python 3 and
the `signoff` command, which is the project's sign-off and is needed for `make bench`, `make mutants` and
`make ci`. The PDK is sky130A in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, the flow through global placement, the early sign-off run and the floorplan check; `.ci/run` calls it |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid, scan replacement, global and detailed placement |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes.
