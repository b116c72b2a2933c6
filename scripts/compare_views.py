#!/usr/bin/env python3
# Usage: scripts/compare_views.py --views DIR --figures DIR --out FILE [--design NAME] [--corners slow fast]
import argparse
import bisect
import math
import os
import re
import sys

GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}


class Failure(Exception):
    pass


def unquote(text):
    return [item.strip().strip('"') for item in text.split(",")] if text.strip() else []


# LIBERTY
# A small reader for the views of write_timing_model, which hold one statement a line.
def read_liberty(path):
    if not os.path.isfile(path):
        raise Failure(f"no Liberty view {path}")
    root = {"kind": "file", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            statement += line.strip()
            if statement.endswith("\\"):
                statement = statement[:-1]
                continue
            if statement.count("(") > statement.count(")"):
                continue
            match = GROUP.match(statement)
            if match:
                group = {"kind": match[1], "args": unquote(match[2]), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif statement == "}":
                if len(stack) == 1:
                    raise Failure(f"{path}:{number}: unmatched brace")
                stack.pop()
            elif statement:
                match = COMPLEX.match(statement) or SIMPLE.match(statement)
                if not match:
                    raise Failure(f"{path}:{number}: can't read '{statement}'")
                value = unquote(match[2]) if COMPLEX.match(statement) else match[2].strip('"')
                stack[-1]["attributes"][match[1]] = value
            statement = ""
    if len(stack) != 1:
        raise Failure(f"{path}: file ends inside a group")
    return root


def groups(group, kind):
    for child in group["groups"]:
        if child["kind"] == kind:
            yield child
        yield from groups(child, kind)


def find_pin(library, design, port):
    cells = [cell for cell in groups(library, "cell") if cell["args"] == [design]]
    if len(cells) != 1:
        raise Failure(f"no cell {design} in the view")
    pins = [pin for pin in groups(cells[0], "pin") if pin["args"] == [port]]
    if len(pins) != 1:
        raise Failure(f"no pin {port} in the view of {design}")
    return pins[0]


def table_value(table, load):
    values = [float(value) for value in table["attributes"]["values"]]
    if len(values) == 1:
        return values[0]
    loads = [float(value) for value in table["attributes"]["index_1"]]
    if len(loads) != len(values):
        raise Failure("table with a load axis and values of different lengths")
    right = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    left = right - 1
    slope = (values[right] - values[left]) / (loads[right] - loads[left])
    return values[left] + slope * (load - loads[left])


def liberty_value(pin, check, edge, load):
    timings = [timing for timing in groups(pin, "timing")
               if timing["attributes"].get("related_pin") == "clk"
               and timing["attributes"].get("timing_type") == CHECK_TYPES[check]]
    if len(timings) != 1:
        raise Failure(f"{len(timings)} {CHECK_TYPES[check]} arcs from clk on pin {pin['args'][0]}")
    kind = f"cell_{edge}" if check == "clock_to_output" else f"{edge}_constraint"
    tables = [table for table in timings[0]["groups"] if table["kind"] == kind]
    if len(tables) != 1 or "values" not in tables[0]["attributes"]:
        raise Failure(f"no {kind} table in the {CHECK_TYPES[check]} arc of pin {pin['args'][0]}")
    return table_value(tables[0], load)


# TIMING FIGURES
def read_figures(path):
    if not os.path.isfile(path):
        raise Failure(f"no timing figures {path}")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 6 or fields[1] not in CHECK_TYPES or fields[2] not in ("rise", "fall"):
                raise Failure(f"{path}:{number}: can't read '{line.rstrip()}'")
            try:
                plain, derated, load = (float(field) for field in fields[3:])
            except ValueError:
                raise Failure(f"{path}:{number}: a figure is not a number")
            if not all(math.isfinite(value) for value in (plain, derated, load)):
                raise Failure(f"{path}:{number}: a figure is not finite")
            rows.append((fields[0], fields[1], fields[2], plain, derated, load))
    if not rows:
        raise Failure(f"no figures in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="libra_corr")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    options = parser.parse_args()

    header = ("corner", "port", "arc", "edge", "load fF", "Liberty ps", "STA ps", "difference ps", "STA derated ps")
    lines = []
    try:
        for corner in options.corners:
            library = read_liberty(os.path.join(options.views, f"{options.design}_{corner}.lib"))
            for port, check, edge, plain, derated, load in read_figures(
                    os.path.join(options.figures, f"views_compare_{corner}.txt")):
                view = liberty_value(find_pin(library, options.design, port), check, edge, load)
                shown_load = f"{load:.2f}" if check == "clock_to_output" else "-"
                lines.append((corner, port, check, edge, shown_load, f"{view:.2f}", f"{plain:.2f}",
                              f"{round(view - plain, 2) + 0.0:+.2f}", f"{derated:.2f}"))
    except Failure as failure:
        print(f"FAIL views compare: {failure}")
        return 1

    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    text = "\n".join("  ".join(cell.ljust(width) if column < 4 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
                     for row in [header] + lines) + "\n"
    with open(options.out, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    print(f"{len(lines)} arcs compared, table in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
