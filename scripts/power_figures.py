#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
ROW = re.compile(r"^\s*(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+" + NUMBER + "%\s*$")
INSTANCE = re.compile(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)\s*$")
MACRO_MW = {"sky130_sram_2kbyte_1rw1r_32x512_8": 4.0, "sky130_sram_1kbyte_1rw1r_32x256_8": 3.0}


class Miss(Exception):
    pass


def read_log(path):
    # the design report, the clock tree's instances and the annotation count of one power session
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    figures = {"groups": {}, "tree": [], "path": path}
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("POWER RUN "):
            figures["run"] = fields[2]
            figures["activity"] = fields[3]
            section = "design"
        elif line.startswith("POWER TREE "):
            figures["tree_cells"] = int(fields[2])
            figures["tree_gates"] = int(fields[4])
            section = "tree"
        elif line.startswith("POWER DONE"):
            figures["done"] = True
            section = None
        elif section == "design":
            match = ROW.match(line)
            if match and match.group(1) in GROUPS:
                values = [float(value) for value in match.groups()[1:5]]
                figures["groups"][match.group(1)] = values
            elif len(fields) == 2 and fields[1].isdigit() and fields[0] in ("saif", "unannotated"):
                figures[fields[0]] = int(fields[1])
        elif section == "tree":
            match = INSTANCE.match(line)
            if match:
                figures["tree"].append([float(value) for value in match.groups()[:4]])
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Total") if group not in figures["groups"]]
    if "run" not in figures or missing or not figures.get("done"):
        raise Miss(f"{path}: incomplete power report (groups missing: {missing or 'none'})")
    if "saif" not in figures or "unannotated" not in figures:
        raise Miss(f"{path}: no activity annotation count")
    if len(figures["tree"]) != figures["tree_cells"] or not figures["tree"]:
        raise Miss(f"{path}: {len(figures['tree'])} clock tree instances reported, {figures.get('tree_cells')} expected")
    return figures


def split(figures):
    # internal, switching, leakage and total in mW for each part
    def mw(values):
        return [value * 1e3 for value in values]

    total = mw(figures["groups"]["Total"])
    macros = mw(figures["groups"]["Macro"])
    tree = [sum(row[index] for row in figures["tree"]) * 1e3 for index in range(4)]
    cells = [all_value - macro for all_value, macro in zip(total, macros)]
    others = [cell - clock for cell, clock in zip(cells, tree)]
    return {"clock tree": tree, "other standard cells": others, "standard cells": cells, "macros": macros, "total": total}


def table(name, figures):
    parts = split(figures)
    annotated = figures["saif"]
    pins = annotated + figures["unannotated"]
    lines = [f"{name}: {figures['activity']}, pins annotated from simulation {annotated} of {pins} "
             f"({100.0 * annotated / max(pins, 1):.1f}%)",
             f"  {'part':22s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)"]
    for part, values in parts.items():
        lines.append(f"  {part:22s} " + " ".join(f"{value:9.4f}" for value in values))
    lines.append(f"  clock tree: {figures['tree_cells']} buffers, inverters and gates, {figures['tree_gates']} of them root gates")
    return parts, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="power session log of the workload run")
    parser.add_argument("--idle", help="power session log of the idle run")
    parser.add_argument("--limit", type=float, help="idle standard-cell power limit, percent of full load")
    parser.add_argument("--out")
    parser.add_argument("--macros", type=int, nargs=2, default=[4, 2], metavar=("DELAY", "HISTORY"))
    args = parser.parse_args()

    lines = []
    try:
        workload = read_log(args.workload)
        full, text = table("full load (workload run, gate level)", workload)
        lines += text
        planned = args.macros[0] * MACRO_MW["sky130_sram_2kbyte_1rw1r_32x512_8"] + \
            args.macros[1] * MACRO_MW["sky130_sram_1kbyte_1rw1r_32x256_8"]
        lines.append(f"  macros by the specification's figures (4 mW a 512x32, 3 mW a 256x32): {planned:.1f} mW")
        if args.idle:
            idle = read_log(args.idle)
            quiet, text = table("idle (no valid samples, APB quiet, gate level)", idle)
            lines += text
            if full["standard cells"][3] <= 0:
                raise Miss("full-load standard-cell power is not positive")
            ratio = 100.0 * quiet["standard cells"][3] / full["standard cells"][3]
            lines.append(f"idle over full load, standard cells: {ratio:.2f}%"
                         + (f", limit {args.limit:.0f}%" if args.limit is not None else ""))
    except Miss as error:
        print(f"power figures: {error}")
        print("IDLE POWER FAIL" if args.limit is not None else "POWER REPORT FAIL")
        return 1

    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.limit is None:
        return 0
    if args.idle is None:
        print("power figures: the idle check needs the idle run's report")
        print("IDLE POWER FAIL")
        return 1
    if ratio > args.limit:
        print("IDLE POWER FAIL")
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
