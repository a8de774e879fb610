#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import parse_netlist  # noqa: E402

GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
REPEATER = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*)_\d+$")
ENTRY = re.compile(r"^\((\S+) (\(T0 .*\))\)$")

# the root gates are taken as open for the whole idle window, so their trees run at the clk rate
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--saif", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells, aliases = parse_netlist(args.netlist)
loads = defaultdict(list)
for instance, (master, pins) in cells.items():
    for pin, net in pins.items():
        loads[net].append((instance, master, pin))

gated = set()
front = [pins["GCLK"] for master, pins in cells.values() if GATE.match(master) and "GCLK" in pins]
if not front:
    sys.exit(f"{args.netlist} has no clock gate")
while front:
    net = front.pop()
    if net in gated:
        continue
    gated.add(net)
    for instance, master, pin in loads[net]:
        if REPEATER.match(master) and pin == "A":
            front += [cells[instance][1][out] for out in ("X", "Y") if out in cells[instance][1]]

with open(args.saif) as handle:
    lines = handle.read().splitlines()
clock = next((match.group(2) for match in map(ENTRY.match, lines) if match and match.group(1) == "clk"), None)
if clock is None:
    sys.exit(f"{args.saif} has no clk entry")

forced = 0
instance = None
for index, line in enumerate(lines):
    if line.startswith("(INSTANCE "):
        instance = line.split(None, 1)[1].replace("\\", "")
        continue
    match = ENTRY.match(line)
    if match and instance in cells:
        pin = match.group(1).replace("\\", "")
        if cells[instance][1].get(pin) in gated:
            lines[index] = f"({match.group(1)} {clock})"
            forced += 1
if forced == 0:
    sys.exit(f"{args.saif} has no pin on a gated clock net")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{forced} pins on {len(gated)} gated clock nets forced to the clk activity")
