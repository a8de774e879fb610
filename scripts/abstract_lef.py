#!/usr/bin/env python3
import argparse
import fnmatch
import sys

DESIGN = "kanun_demod"
SIDES = [
    ("s_axis_*", "west"), ("clk", "west"), ("rst_n", "west"),
    ("m_axis_*", "east"),
    ("apb_*", "south"), ("pclk", "south"), ("presetn", "south"), ("irq_lock", "south"),
    ("scan_*", "north"), ("test_mode", "north"),
]
SIDE_LAYERS = {"west": "met3", "east": "met3", "south": "met2", "north": "met2"}
BLOCKED = ["li1", "met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"


class Miss(Exception):
    pass


def read_pins(path):
    die = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
            elif fields and fields[0] == "pin" and len(fields) == 8:
                name, kind, layer = fields[1:4]
                pins.setdefault(name, {"kind": kind, "shapes": []})["shapes"].append(
                    (layer, tuple(float(value) for value in fields[4:])))
            else:
                raise Miss(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if die is None or not pins:
        raise Miss(f"{path} holds no die or no pin")
    return die, pins


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    obstructions = {}
    current = None
    layer = None
    section = None
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            current = fields[1]
            pins[current] = {"use": None, "shapes": []}
            section = "pin"
        elif fields[0] == "USE" and section == "pin":
            pins[current]["use"] = fields[1]
        elif fields[0] == "OBS":
            section = "obs"
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            box = tuple(float(value) for value in fields[1:5])
            if section == "pin":
                pins[current]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise Miss(f"{path}: RECT outside a pin or obstruction: {line.strip()}")
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == current:
            section = None
        elif fields[0] == "END" and section == "obs" and len(fields) == 1:
            section = None
    if size is None:
        raise Miss(f"{path} has no SIZE")
    return size, pins, obstructions


def side_of(box, die, tolerance=0.01):
    x0, y0, x1, y1 = box
    edges = {"west": abs(x0 - die[0]) < tolerance, "east": abs(x1 - die[2]) < tolerance,
             "south": abs(y0 - die[1]) < tolerance, "north": abs(y1 - die[3]) < tolerance}
    touching = [side for side, touch in edges.items() if touch]
    return touching[0] if len(touching) == 1 else None


def rewrite(raw, out, die):
    # The writer blocks every layer that holds a shape, met5 too. Met5 belongs to the chip grid, so
    # only the supply pins stay there, and the layers below are blocked over the whole outline.
    with open(raw) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise Miss(f"{raw} has no OBS section")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        raise Miss(f"{raw} ends inside its OBS section")
    kept = []
    layer = None
    for line in lines[start + 1:end]:
        fields = line.replace(";", " ").split()
        if fields and fields[0] == "LAYER":
            layer = fields[1]
        if layer not in BLOCKED + [SUPPLY_LAYER]:
            kept.append(line)
    outline = f"     RECT  {die[0]:g} {die[1]:g} {die[2]:g} {die[3]:g} ;"
    for name in BLOCKED:
        kept += [f"    LAYER {name} ;", outline]
    with open(out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + kept + lines[end:]) + "\n")


def check(path, die, expected):
    size, pins, obstructions = read_lef(path)
    misses = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > 0.005 or abs(size[1] - height) > 0.005:
        misses.append(f"SIZE {size[0]} by {size[1]}, the die is {width:.3f} by {height:.3f}")

    sides = {}
    for name, entry in expected.items():
        if name not in pins:
            misses.append(f"pin {name} is missing")
            continue
        if sorted(pins[name]["shapes"]) != sorted(entry["shapes"]):
            misses.append(f"pin {name} has shapes {pins[name]['shapes']}, the database {entry['shapes']}")
        if entry["kind"] in ("POWER", "GROUND"):
            if pins[name]["use"] != entry["kind"]:
                misses.append(f"pin {name} is USE {pins[name]['use']}, expected {entry['kind']}")
            layers = {layer for layer, _ in pins[name]["shapes"]}
            if layers != {SUPPLY_LAYER}:
                misses.append(f"supply pin {name} is on {sorted(layers)}, expected {SUPPLY_LAYER} straps")
            continue
        rule = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        for layer, box in pins[name]["shapes"]:
            side = side_of(box, die)
            if rule is None:
                misses.append(f"pin {name} has no planned side")
            elif side != rule:
                misses.append(f"pin {name} is on the {side or 'inside'} side, expected {rule}")
            elif layer != SIDE_LAYERS[side]:
                misses.append(f"pin {name} is on {layer}, expected {SIDE_LAYERS[side]} on the {side} side")
            sides.setdefault((side, layer), 0)
            sides[(side, layer)] += 1
    for name in pins:
        if name not in expected:
            misses.append(f"pin {name} is not in the database")

    outline = (die[0], die[1], die[2], die[3])
    for layer in BLOCKED:
        if outline not in obstructions.get(layer, []):
            misses.append(f"{layer} is not blocked over the whole outline")
    if SUPPLY_LAYER in obstructions:
        misses.append(f"{SUPPLY_LAYER} carries an obstruction")
    blocked = [layer for layer in BLOCKED if outline in obstructions.get(layer, [])]
    return size, sides, pins, blocked, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", help="abstract from write_abstract_lef, rewritten into --lef")
    parser.add_argument("--pins", required=True, help="outline and pins from the database")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    try:
        die, expected = read_pins(args.pins)
        if args.raw:
            rewrite(args.raw, args.lef, die)
        size, sides, pins, blocked, misses = check(args.lef, die, expected)
    except (Miss, OSError, ValueError, IndexError) as error:
        print(f"abstract: {error}")
        print("ABSTRACT FAIL")
        return 1

    print(f"abstract {args.lef}: {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
    for (side, layer), count in sorted(sides.items(), key=lambda item: str(item[0])):
        print(f"  {side or 'inside':6s} {layer}: {count} signal pins")
    for name in ("VPWR", "VGND"):
        if name in pins:
            print(f"  {name}: {len(pins[name]['shapes'])} straps on {SUPPLY_LAYER}")
    print(f"  obstructions over the whole outline on {', '.join(blocked) or 'no layer'}")
    for miss in misses:
        print(f"abstract: {miss}")
    if misses:
        print("ABSTRACT FAIL")
        return 1
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
