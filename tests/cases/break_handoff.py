#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

DESIGN = "kanun_demod"

# Copies of the hand-off views with four faults: the ff model is missing, the aged model lost the
# arcs of s_axis_tdata[0], the tt model has an unreadable table, and the abstract has m_axis_tvalid on
# met4 and no met2 obstruction.
parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

if os.path.isdir(args.out):
    shutil.rmtree(args.out)
os.makedirs(os.path.join(args.out, "work"))
for name in os.listdir(os.path.join(args.handoff, "work")):
    if name.startswith("ports_"):
        shutil.copy(os.path.join(args.handoff, "work", name), os.path.join(args.out, "work", name))


def pin_span(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the model")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"pin {pin} does not end")


for corner in ("ss_100C_1v60_aged", "ss_100C_1v60", "tt_025C_1v80"):
    with open(os.path.join(args.handoff, f"{DESIGN}_{corner}.lib")) as handle:
        text = handle.read()
    if corner == "ss_100C_1v60_aged":
        start, end = pin_span(text, "s_axis_tdata[0]")
        block = re.sub(r"\n\s*timing\(\) \{.*\n      \}", "", text[start:end], flags=re.S)
        if "timing()" in block:
            sys.exit("the arcs of s_axis_tdata[0] were not removed")
        text = text[:start] + block + text[end:]
    elif corner == "tt_025C_1v80":
        start, end = pin_span(text, "m_axis_tvalid")
        block, count = re.subn(r'values\("[^"]*"\)', 'values("0.5x,0.6x")', text[start:end])
        if count == 0:
            sys.exit("m_axis_tvalid has no table")
        text = text[:start] + block + text[end:]
    with open(os.path.join(args.out, f"{DESIGN}_{corner}.lib"), "w") as handle:
        handle.write(text)

with open(os.path.join(args.handoff, f"{DESIGN}.lef")) as handle:
    lines = handle.read().splitlines()
pin = lines.index("  PIN m_axis_tvalid")
layer = next(index for index in range(pin, len(lines)) if lines[index].strip().startswith("LAYER"))
lines[layer] = "      LAYER met4 ;"
obstruction = lines.index("    LAYER met2 ;", lines.index("  OBS"))
del lines[obstruction:obstruction + 2]
with open(os.path.join(args.out, f"{DESIGN}.lef"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"broken copies written to {args.out}")
