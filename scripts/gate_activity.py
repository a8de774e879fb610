#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from scan_shift import KIT, MACRO_MODELS, Miss, parse_netlist, run

CLK_PERIOD_NS = 12.5
WORKLOAD_CYCLES = 16000
CELL_LIBERTY = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
SCOPE = ["power_trace", "bench", "dut"]


def write_models(work):
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)

    # Yosys turns every Liberty function into a model, which Verilator takes where it takes no UDP.
    # The clock gates have no function there, so they are written by hand.
    cells = os.path.join(models, "cells.v")
    if not os.path.isfile(CELL_LIBERTY):
        raise Miss(f"missing {CELL_LIBERTY}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}; "
         f"write_verilog -noattr {cells}"], os.path.join(work, "models.log"), 600)
    gates = os.path.join(models, "clock_gates.v")
    with open(gates, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        for size in (1, 2, 4):
            handle.write(f"module sky130_fd_sc_hd__sdlclkp_{size} (output GCLK, input SCE, input GATE, input CLK);\n"
                         "  reg enable_latched;\n"
                         "  always_latch if (!CLK) enable_latched = GATE | SCE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n"
                         f"module sky130_fd_sc_hd__dlclkp_{size} (output GCLK, input GATE, input CLK);\n"
                         "  reg enable_latched;\n"
                         "  always_latch if (!CLK) enable_latched = GATE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n")
    paths = [cells, gates]

    # the kit's SRAM models print every access unless quieted
    for model in MACRO_MODELS:
        if not os.path.isfile(model):
            raise Miss(f"missing model {model}")
        with open(model) as handle:
            text = handle.read()
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if count != 1:
            raise Miss(f"{model} has no VERBOSE parameter")
        path = os.path.join(models, os.path.basename(model))
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def simulation_netlist(netlist, work):
    # Verilator takes no instance named like a net, which the clock tree builder leaves, so such
    # instances are renamed in a copy. Only nets are traced, so the names of instances do not matter.
    with open(netlist) as handle:
        text = handle.read()
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\?\S+?)\s*;", text, re.M))

    def rename(match):
        name = match.group(2)
        if name.rstrip() not in wires:
            return match.group(0)
        return f"{match.group(1)}{name.rstrip()}_cell{' ' if name.startswith(chr(92)) else ''}{match.group(3)}"

    text = re.sub(r"^(\s*\w+\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    path = os.path.join(work, "netlist.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def statement_lines(path, module):
    with open(path) as handle:
        lines = handle.read().splitlines()
    first = next((number for number, line in enumerate(lines, 1) if re.match(rf"^\s*{module}\s+\w+\s*\(", line)), None)
    if first is None:
        return None
    last = next(number for number in range(first, len(lines) + 1) if lines[number - 1].rstrip().endswith(");"))
    return first, last


def build(netlist, work, jobs, timeout):
    binary = os.path.join(work, "obj", "trace")
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]["files"] + ["scripts/power_trace.sv"]
    inputs = [netlist] + bench
    if os.path.isfile(binary) and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in inputs):
        return binary
    models = write_models(work)
    sources = models + [simulation_netlist(netlist, work)] + bench

    # Yosys and OpenROAD name most nets with a leading underscore, which Verilator traces only when
    # told. Only the netlist is traced, and an instance whose statement is not traced hides all below
    # it, so the statements of the bench and the design under test stay traced. With the netlist traced,
    # Verilator stops with an internal error in V3Localize on a task of the testbench unless the
    # testbench's variables are public, which keeps that pass away from them.
    config = os.path.join(work, "trace.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'public_flat_rw -module "{design["bench"]["top"]}" -var "*"\n')
        for path in bench + models:
            handle.write(f'tracing_off -file "*{os.path.basename(path)}"\n')
        for module in (design["bench"]["top"], design["top"]):
            found = [(path, statement_lines(path, module)) for path in bench]
            found = [(path, lines) for path, lines in found if lines]
            if len(found) != 1:
                raise Miss(f"{module} is instantiated in {len(found)} testbench files, expected one")
            path, (first, last) = found[0]
            handle.write(f'tracing_on -file "*{os.path.basename(path)}" -lines {first}-{last}\n')
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--trace-saif", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-LATCH", "-Wno-COMBDLY", "--trace-underscore", "--top-module", "power_trace",
               "--Mdir", os.path.join(work, "obj"), "-o", "trace", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", config] + sources
    run(command, os.path.join(work, "build.log"), timeout)
    return binary


def bench_run(binary, test, log, timeout, extra=()):
    run([binary, f"+test={test}"] + list(extra), log, timeout)
    figures = {}
    passed = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("BENCH PASS"):
                passed = True
            match = re.match(r"^FIGURE (\w+) ([\d.]+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            match = re.match(r"^TRACE FLOW ([-\d.]+) ([-\d.]+)$", line)
            if match:
                figures["first_output_ns"] = float(match.group(1))
                figures["last_input_ns"] = float(match.group(2))
    return passed, figures


def window(test, figures):
    if test == "idle":
        if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
            raise Miss("the idle run printed no idle window")
        return figures["idle_start_ns"], figures["idle_end_ns"]
    if "first_output_ns" not in figures:
        raise Miss("the workload run printed no flow times")
    first, last = figures["first_output_ns"], figures["last_input_ns"]
    span = WORKLOAD_CYCLES * CLK_PERIOD_NS
    if last - first < span:
        raise Miss(f"samples and symbols flow together for only {last - first:.0f} ns")
    middle = (first + last) / 2
    return middle - span / 2, middle + span / 2


def read_saif(path, scope):
    # the counts of every net under the scope, by its name in the netlist, and the SAIF's duration
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
    header = re.compile(r'^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION|DESIGN|DATE|VENDOR|VERSION)\b')
    nets = {}
    blocks = []
    duration = None
    timescale = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text == "(SAIFILE":
                blocks.append("file")
            elif text.startswith("(INSTANCE "):
                blocks.append(text.split(None, 1)[1])
            elif text == "(NET":
                blocks.append("net")
            elif text == ")":
                if not blocks:
                    raise Miss(f"{path}: unbalanced parenthesis")
                blocks.pop()
            elif header.match(text):
                if text.startswith("(DURATION"):
                    duration = int(text.split()[1].rstrip(")"))
                elif text.startswith("(TIMESCALE"):
                    timescale = text
            else:
                match = entry.match(text)
                if not match or not blocks or blocks[-1] != "net":
                    raise Miss(f"unparsed SAIF line in {path}: {text}")
                scopes = [block for block in blocks[1:-1]]
                if scopes[:len(scope)] == scope:
                    name = ".".join(scopes[len(scope):] + [match.group(1)]).replace("\\", "")
                    nets[name] = [int(value) for value in match.groups()[1:]]
    if blocks:
        raise Miss(f"{path} ends inside a block")
    if duration is None or timescale != "(TIMESCALE 1ps)" or not nets:
        raise Miss(f"{path} holds no duration, a timescale other than 1 ps ({timescale}) or no net under {'/'.join(scope)}")
    return nets, duration


def saif_name(name):
    # read_saif takes an escaped bracket or divider, but not an escaped dot
    return re.sub(r"([\[\]/])", r"\\\1", name)


def entry_text(values):
    return " ".join(f"({key} {value})" for key, value in zip(("T0", "T1", "TZ", "TX", "TB", "TC"), values))


def port_bits(netlist):
    with open(netlist) as handle:
        header = handle.read(200000)
    bits = []
    for width, port in re.findall(r"^\s*(?:input|output)\s+(\[\d+:\d+\])?\s*(\w+);", header, re.M):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits += [f"{port}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
        else:
            bits.append(port)
    if not bits:
        raise Miss(f"{netlist} declares no port")
    return bits


def write_window(before, after, netlist, path):
    # Verilator counts from time zero, so the window is the difference of two runs that stop at its ends.
    # Each cell pin then gets the counts of its net under the cell's own scope, where read_saif looks.
    nets_before, start = before
    nets_after, stop = after
    if stop <= start:
        raise Miss("the window has no length")
    window = {}
    for name, values in nets_after.items():
        old = nets_before.get(name, [start, 0, 0, 0, 0, 0])
        window[name] = [new - previous for new, previous in zip(values, old)]
        if min(window[name]) < 0:
            raise Miss(f"net {name} counts less at the window's end than at its start")

    cells, aliases = parse_netlist(netlist)
    missing = set()
    pins = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {stop - start})", "(INSTANCE dut", "(NET"]
    for bit in port_bits(netlist):
        if bit not in window:
            missing.add(bit)
            continue
        lines.append(f"({saif_name(bit)} {entry_text(window[bit])})")
    lines.append(")")
    for instance, (master, connections) in sorted(cells.items()):
        found = []
        for pin, net in sorted(connections.items()):
            net = net if net in window else aliases.get(net, net)
            if net in window:
                found.append(f"({saif_name(pin)} {entry_text(window[net])})")
            elif not re.fullmatch(r"1'b[01]", net):
                missing.add(net)
        if found:
            pins += len(found)
            lines += [f"(INSTANCE {saif_name(instance)}", "(NET"] + found + [")", ")"]
    lines += [")", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(cells), pins, sorted(missing), stop - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", choices=["idle", "workload"])
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist):
            raise Miss(f"missing {args.netlist}")
        os.makedirs(args.work, exist_ok=True)
        binary = build(args.netlist, args.work, args.jobs, args.timeout)
        if args.build_only:
            print(f"gate-level testbench {binary} built from {args.netlist}")
            return 0
        if args.test is None:
            raise Miss("name a test, or ask for the build only")

        passed, figures = bench_run(binary, args.test, os.path.join(args.work, f"{args.test}_full.log"), args.timeout)
        if not passed:
            raise Miss(f"the {args.test} run of the testbench did not pass on {args.netlist}")
        start, stop = window(args.test, figures)

        ends = []
        for name, until in (("start", start), ("end", stop)):
            trace = os.path.join(args.work, f"{args.test}_{name}.saif")
            if os.path.exists(trace):
                os.remove(trace)
            bench_run(binary, args.test, os.path.join(args.work, f"{args.test}_{name}.log"), args.timeout,
                      ["+trace_start_ns=0", f"+trace_stop_ns={int(until)}", f"+trace_file={trace}"])
            if not os.path.isfile(trace):
                raise Miss(f"the traced {args.test} run wrote no {trace}")
            ends.append(read_saif(trace, SCOPE))
            os.remove(trace)
        saif = os.path.join(args.work, f"{args.test}.saif")
        cells, pins, missing, duration = write_window(ends[0], ends[1], args.netlist, saif)
        if missing:
            shown = ", ".join(missing[:10])
            raise Miss(f"{len(missing)} nets of the netlist are not in the simulation's trace: {shown}")
    except Miss as error:
        print(f"gate activity: {error}")
        print("GATE ACTIVITY FAIL")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"gate activity: stopped by {type(error).__name__}: {error}")
        print("GATE ACTIVITY FAIL")
        return 1

    print(f"{args.test}: bench passes on {args.netlist}; window {start / 1000:.1f} to {stop / 1000:.1f} us "
          f"({duration / 1000 / CLK_PERIOD_NS:.0f} clk cycles), {pins} pins of {cells} cells annotated in {saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
