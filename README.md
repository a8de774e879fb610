# kanun-DEMOD

kanun-DEMOD is the wideband DVB-S2X tracking demodulator of the LEO terminal modem: a flat block,
`kanun_demod`, on sky130hd at 80 MHz with six SRAM macros, closed at a long-life grade (setup on the kit's
ss Liberty aged by 8%). It takes three complex 8-bit samples a cycle (240 MS/s), removes the carrier
Doppler and its rate, recovers symbol timing with a Gardner loop, tracks the residual phase on the pilot
blocks and PLHEADERs, and delivers phase-corrected 12-bit symbols in pairs at up to 108.75 MBd.

![placed kanun_demod](runs/place.png)

The picture shows the placement at 2.08 x 1.39 mm: four delay-line macros and two history macros (grey)
in rows on the north and south edges, and the logic between them in data-flow order, from the lanes
(blue, west) through the Gardner loop (green), frame tracker (orange), pilot unit (red) and carrier loops
(pink, purple) to the output derotator (olive, east). The register file (gold) sits in the gap of the
south row, next to the APB pins. Registers are drawn in their unit's colour and other cells in grey.

The design is not signed off. RTL, model and bench are complete and the layout has been carried through
placement; clock tree, routing and sign-off are the next work.

## Targets and results

Figures come from commit COMMIT unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|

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
the `signoff` command, which is the project's sign-off and is needed for `make bench`, `make ci` and
`make signoff`. The PDK is sky130A in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, the flow through global placement, the early sign-off run and the floorplan check; `.ci/run` calls it |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid, scan replacement, global and detailed placement |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model-check` | the model's own checks |

Every stage writes its database to `build/kanun_demod/` and reruns only when the content of its inputs
changes.
