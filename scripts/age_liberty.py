#!/usr/bin/env python3
"""Derive the aged setup views and the run-time macro views from the kit's files."""

import argparse
import glob
import os
import re
import sys

AGING = 1.08
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
TABLE_HEADER = re.compile(r"\b(" + "|".join(TABLES) + r")\s*\(([^)]*)\)\s*\{")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
PIN_LIMIT = re.compile(r"^[ \t]*max_transition[ \t]*:[ \t]*[0-9.eE+-]+[ \t]*;[ \t]*\n", re.MULTILINE)
LIBRARY_NAME = re.compile(r"\blibrary\s*\(\s*(\"?)([\w.]+)\1\s*\)")


class LibertyError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def skip_string(text, position):
    end = text.find('"', position + 1)
    if end < 0:
        raise LibertyError(f"line {line_of(text, position)}: unterminated string")
    return end + 1


def closing(text, start, opening, closer):
    """Index just past the bracket that closes the one at start, ignoring quoted text."""
    depth = 0
    position = start
    while position < len(text):
        char = text[position]
        if char == '"':
            position = skip_string(text, position)
            continue
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise LibertyError(f"line {line_of(text, position)}: unterminated comment")
            position = end + 2
            continue
        if char == opening:
            depth += 1
        elif char == closer:
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise LibertyError(f"line {line_of(text, start)}: no closing '{closer}'")


def count_cells(text):
    """Cell groups directly under the library group."""
    count = 0
    depth = 0
    for token in re.finditer(r'"[^"]*"|/\*.*?\*/|[{}]|\bcell\s*\(', text, re.DOTALL):
        mark = token.group()
        if mark == "{":
            depth += 1
        elif mark == "}":
            depth -= 1
        elif mark.startswith("cell") and depth == 1:
            count += 1
    if depth != 0:
        raise LibertyError("unbalanced braces")
    return count


def index_length(body, name):
    match = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', body)
    return len(match.group(1).split(",")) if match else None


def parse_rows(text, start, end):
    """The rows of the values() whose parentheses span start..end, as lists of floats."""
    inside = text[start + 1:end - 1]
    joined = re.sub(r"\\\s*\n", " ", inside)
    rows = re.findall(r'"([^"]*)"', joined)
    rest = re.sub(r'"[^"]*"', "", joined)
    if not rows or rest.replace(",", "").strip():
        raise LibertyError(f"line {line_of(text, start)}: cannot parse table values")
    parsed = []
    for row in rows:
        entries = [entry.strip() for entry in row.split(",")]
        if not all(NUMBER.fullmatch(entry) for entry in entries):
            raise LibertyError(f"line {line_of(text, start)}: cannot parse table row \"{row.strip()}\"")
        parsed.append([float(entry) for entry in entries])
    return parsed


def scaled(token, factor):
    value = float(token) * factor
    if "e" in token.lower():
        return f"{value:.9e}"
    return f"{value:.10f}"


def age_text(text, factor):
    """The text with every delay and output transition table scaled, and the number of tables."""
    pieces = []
    done = 0
    tables = 0
    for header in TABLE_HEADER.finditer(text):
        if header.start() < done:
            raise LibertyError(f"line {line_of(text, header.start())}: table inside another table")
        group_end = closing(text, header.end() - 1, "{", "}")
        body = text[header.end():group_end - 1]
        values = re.search(r"\bvalues\s*\(", body)
        if not values:
            raise LibertyError(f"line {line_of(text, header.start())}: {header.group(1)} has no values")
        start = header.end() + values.end() - 1
        end = closing(text, start, "(", ")")
        rows = parse_rows(text, start, end)
        width = {len(row) for row in rows}
        columns = index_length(body, "index_2")
        lines = index_length(body, "index_1")
        if len(width) != 1 or (columns and width != {columns}) or (lines and columns and len(rows) != lines):
            raise LibertyError(f"line {line_of(text, start)}: cannot parse table, its shape does not match its indices")
        pieces.append(text[done:start])
        pieces.append(NUMBER.sub(lambda match: scaled(match.group(), factor), text[start:end]))
        done = end
        tables += 1
    pieces.append(text[done:])
    return "".join(pieces), tables


def rename_library(text, suffix):
    match = LIBRARY_NAME.search(text)
    if not match:
        raise LibertyError("no library group")
    name = match.group(2)
    if name.endswith("_lib"):
        renamed = name[:-4] + suffix + "_lib"
    else:
        renamed = name + suffix
    return text[:match.start(2)] + renamed + text[match.end(2):]


def age_file(source, target, factor):
    with open(source) as handle:
        text = handle.read()
    cells = count_cells(text)
    if cells == 0:
        raise LibertyError(f"{source}: no cell found")
    aged, tables = age_text(text, factor)
    if tables == 0:
        raise LibertyError(f"{source}: no delay or transition table found")
    aged = rename_library(aged, "_aged")
    if count_cells(aged) != cells:
        raise LibertyError(f"{source}: cell count changed from {cells} to {count_cells(aged)}")
    write(target, aged)
    print(f"{target}: {cells} cells, {tables} tables scaled by {factor}")


def strip_pin_limits(source, target):
    with open(source) as handle:
        text = handle.read()
    stripped, removed = PIN_LIMIT.subn("", text)
    if removed == 0:
        raise LibertyError(f"{source}: no pin max_transition to remove")
    write(target, stripped)
    print(f"{target}: {removed} pin transition limits removed")


def add_antenna(source, target, area):
    with open(source) as handle:
        lines = handle.readlines()
    output = []
    pins = 0
    for line in lines:
        output.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[:len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAGATEAREA {area} ;\n")
            pins += 1
    if pins == 0:
        raise LibertyError(f"{source}: no input pin")
    write(target, "".join(output))
    print(f"{target}: gate area on {pins} input pins")


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def only(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise LibertyError(f"expected one file for {pattern}, found {len(found)}")
    return found[0]


def build_views(pdk, out, factor):
    cells = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    age_file(cells, os.path.join(out, "sky130_fd_sc_hd__ss_100C_1v60_aged.lib"), factor)

    macros = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros")
    for size in ("32x512", "32x256"):
        typical = only(os.path.join(macros, "lib", f"*{size}*TT*.lib"))
        stem = os.path.basename(typical)[:-4]
        aged = os.path.join(out, f"{stem}_aged.lib")
        age_file(typical, aged, factor)
        strip_pin_limits(typical, os.path.join(out, "flow", f"{stem}.lib"))
        strip_pin_limits(aged, os.path.join(out, "flow", f"{stem}_aged.lib"))

        lef = only(os.path.join(macros, "lef", f"*{size}*.lef"))
        add_antenna(lef, os.path.join(out, os.path.basename(lef)), 0.06)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, default=AGING)
    parser.add_argument("--out", default="build/views", help="folder for the derived views")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--age", nargs=2, metavar=("INPUT", "OUTPUT"), help="age one Liberty file only")
    arguments = parser.parse_args()
    try:
        if arguments.age:
            age_file(*arguments.age, arguments.factor)
        else:
            build_views(arguments.pdk, arguments.out, arguments.factor)
    except (LibertyError, OSError) as error:
        print(f"age_liberty: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
