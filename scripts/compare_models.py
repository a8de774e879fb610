#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60_aged", "ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
DESIGN = "kanun_demod"
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,]))', re.S)


class Miss(Exception):
    pass


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Miss(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
            return found
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            found.append(("string", quoted))
        elif word is not None:
            found.append(("word", word))
        else:
            found.append(("mark", mark))


def parse_group(items, start, path):
    # returns (statements, next index); a statement is (name, args, body or None) or (name, value)
    statements = []
    index = start
    while index < len(items):
        kind, value = items[index]
        if kind == "mark" and value == "}":
            return statements, index + 1
        if kind == "mark":
            raise Miss(f"{path}: unexpected '{value}' at token {index}")
        name = value
        index += 1
        kind, value = items[index]
        if value == ":":
            parts = []
            index += 1
            while items[index][1] != ";":
                parts.append(items[index][1])
                index += 1
            statements.append((name, " ".join(parts)))
            index += 1
        elif value == "(":
            args = []
            index += 1
            while items[index][1] != ")":
                if items[index][1] != ",":
                    args.append(items[index][1])
                index += 1
            index += 1
            if index < len(items) and items[index][1] == "{":
                body, index = parse_group(items, index + 1, path)
                statements.append((name, args, body))
            else:
                if index < len(items) and items[index][1] == ";":
                    index += 1
                statements.append((name, args, None))
        else:
            raise Miss(f"{path}: unparsed statement at {name}")
    return statements, index


def numbers(text, path, what):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise Miss(f"{path}: cannot parse {what} values {text!r}")


def table_value(body, load, path, what):
    index = [args for name, args, *_ in body if name == "index_1"]
    values = [args for name, args, *_ in body if name == "values"]
    if len(values) != 1:
        raise Miss(f"{path}: {what} has no values")
    points = numbers(",".join(values[0]), path, what)
    if not index:
        if len(points) != 1:
            raise Miss(f"{path}: {what} is not a scalar")
        return points[0]
    loads = numbers(",".join(index[0]), path, what)
    if len(loads) != len(points) or len(loads) < 2:
        raise Miss(f"{path}: {what} has {len(loads)} loads and {len(points)} values")
    for left in range(len(loads) - 1):
        if load <= loads[left + 1] or left == len(loads) - 2:
            share = (load - loads[left]) / (loads[left + 1] - loads[left])
            return points[left] + share * (points[left + 1] - points[left])


def read_model(path, load):
    if not os.path.isfile(path):
        raise Miss(f"missing model {path}")
    with open(path) as handle:
        items = tokens(handle.read(), path)
    statements, _ = parse_group(items, 0, path)
    libraries = [entry for entry in statements if entry[0] == "library" and len(entry) == 3]
    if len(libraries) != 1:
        raise Miss(f"{path}: no library group")
    library = libraries[0][2]
    units = dict(entry for entry in library if len(entry) == 2)
    if units.get("time_unit") != "1ns":
        raise Miss(f"{path}: time unit {units.get('time_unit')}, expected 1ns")
    cap_units = [args for name, args, *_ in library if name == "capacitive_load_unit"]
    if not cap_units or [unit.lower() for unit in cap_units[0]] != ["1", "pf"]:
        raise Miss(f"{path}: capacitive load unit {cap_units}, expected 1 pf")
    cells = [body for name, args, body in (entry for entry in library if len(entry) == 3) if name == "cell" and args == [DESIGN]]
    if len(cells) != 1:
        raise Miss(f"{path}: no cell {DESIGN}")

    arcs = {}

    def visit(body):
        for entry in body:
            if len(entry) != 3 or entry[2] is None:
                continue
            name, args, inner = entry
            if name == "bus":
                visit(inner)
            elif name == "pin":
                for item in inner:
                    if len(item) == 3 and item[0] == "timing" and item[2] is not None:
                        add_arc(args[0], item[2])

    def add_arc(pin, body):
        attributes = dict(entry for entry in body if len(entry) == 2)
        kind = attributes.get("timing_type")
        clock = attributes.get("related_pin")
        if kind not in ("setup_rising", "hold_rising", "rising_edge") or not clock:
            return
        tables = {"setup_rising": ("rise_constraint", "fall_constraint"), "hold_rising": ("rise_constraint", "fall_constraint"),
                  "rising_edge": ("cell_rise", "cell_fall")}[kind]
        values = [table_value(inner, load, path, f"{pin} {kind} {name}")
                  for name, args, inner in (entry for entry in body if len(entry) == 3) if name in tables and inner is not None]
        if not values:
            raise Miss(f"{path}: {pin} {kind} arc from {clock} has no table")
        check = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}[kind]
        arcs[(pin, check)] = (clock, max(values))

    visit(cells[0])
    if not arcs:
        raise Miss(f"{path}: no timing arc")
    return arcs


ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.+?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")


def read_report(path):
    if not os.path.isfile(path):
        raise Miss(f"missing port report {path}")
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"^PORT (\S+) (from|to) (max|min)$", line)
            if match:
                current = match.groups()
                sections[current] = []
            elif current:
                sections[current].append(line)
    if not sections:
        raise Miss(f"{path}: no port section")
    return sections


def block_value(port, side, delay, lines, path):
    # times of the edges, the external delay and the two totals of one report_checks path
    edges = []
    external = None
    arrival = None
    required = None
    clock = None
    for line in lines:
        match = TOTAL.match(line)
        if match:
            # the slack summary repeats both totals, the arrival negated
            if match.group(2) == "data arrival time" and arrival is None:
                arrival = float(match.group(1))
            elif match.group(2) == "data required time" and required is None:
                required = float(match.group(1))
            continue
        match = ROW.match(line)
        if match:
            description = match.group(3)
            edge = re.match(r"^clock (\w+) \((rise|fall) edge\)$", description)
            if edge:
                edges.append(float(match.group(2)))
                clock = edge.group(1)
            elif description.startswith("input external delay"):
                external = float(match.group(2))
    where = f"{path}: {port} ({side} {delay})"
    if any("No paths found" in line for line in lines):
        raise Miss(f"{where}: report_checks found no path")
    if arrival is None or required is None or len(edges) != 2 or clock is None:
        raise Miss(f"{where}: cannot parse the path (edges {edges}, arrival {arrival}, required {required})")
    if side == "from":
        if external is None:
            raise Miss(f"{where}: no input external delay line")
        data = arrival - external
        capture = required - edges[1]
        return clock, (data - capture) if delay == "max" else (capture - data)
    return clock, arrival - edges[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--load-pf", type=float, default=0.015)
    parser.add_argument("--tolerance-ns", type=float, default=0.02)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    args = parser.parse_args()

    rows = []
    misses = []
    for corner in CORNERS:
        try:
            model = read_model(os.path.join(args.handoff, f"{DESIGN}_{corner}.lib"), args.load_pf)
            report = read_report(os.path.join(args.handoff, "work", f"ports_{corner}.rpt"))
            for (port, side, delay), lines in report.items():
                check = "clock to output" if side == "to" else ("setup" if delay == "max" else "hold")
                clock, block = block_value(port, side, delay, lines, corner)
                if (port, check) not in model:
                    misses.append(f"{corner}: the model has no {check} arc for {port}")
                    rows.append((corner, port, check, clock, None, block))
                    continue
                model_clock, value = model[(port, check)]
                if model_clock != clock:
                    misses.append(f"{corner}: {port} {check} is against {model_clock} in the model and {clock} in the block")
                rows.append((corner, port, check, clock, value, block))
        except Miss as error:
            misses.append(str(error))
        except (OSError, ValueError, IndexError, KeyError) as error:
            misses.append(f"{corner}: stopped by {type(error).__name__}: {error}")

    print(f"{'corner':18s} {'port':16s} {'check':16s} {'clock':6s} {'model':>8s} {'block':>8s} {'diff':>8s}")
    for corner, port, check, clock, value, block in rows:
        if value is None:
            print(f"{corner:18s} {port:16s} {check:16s} {clock:6s} {'none':>8s} {block:8.3f}")
            continue
        difference = value - block
        limit = max(args.tolerance_ns, abs(block) * args.tolerance_pct / 100)
        mark = "" if abs(difference) <= limit else "  over"
        if mark:
            misses.append(f"{corner}: {port} {check} differs by {difference:.3f} ns (limit {limit:.3f})")
        print(f"{corner:18s} {port:16s} {check:16s} {clock:6s} {value:8.3f} {block:8.3f} {difference:8.3f}{mark}")
    print(f"outputs at {args.load_pf * 1000:.0f} fF; block timing without derates or uncertainty, as the models are written")
    for miss in misses:
        print(f"model comparison: {miss}")
    if misses:
        print("MODEL COMPARISON FAIL")
        return 1
    print(f"MODEL COMPARISON PASS: {len(rows)} arcs at {len(CORNERS)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
