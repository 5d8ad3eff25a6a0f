#!/usr/bin/env python3
# ====================================================================
# port_timing.py
# Port timing table of the block's Liberty views
# ====================================================================
#
# python3 flow/port_timing.py views/compare_engine_slow.lib views/compare_engine_fast.lib
# Prints, for each port group and corner, the worst setup and hold
# times and the range of clock-to-output times, with the tables read at
# a clock transition of 0.05 ns, a data transition of 0.1 ns and a load
# of 20 fF.

import re
import sys
from bisect import bisect_right

CLOCK_SLEW = 0.05
DATA_SLEW  = 0.1
LOAD       = 0.020
GROUPS     = ["pix_in_", "cand_", "h", "run_", "rst_", "test_mode", "scan_en", "scan_in", "scan_out"]


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, bisect_right(axis, value) - 1))
    span = axis[index + 1] - axis[index]
    return index, (value - axis[index]) / span if span else 0.0


def lookup(table, first, second):
    rows, columns, values = table
    row, row_share = interpolate(rows, first)
    column, column_share = interpolate(columns, second) if columns else (0, 0.0)
    def at(r, c):
        return values[r][c] if columns else values[0][r]
    if not columns:
        return at(row, 0) + (at(row + 1, 0) - at(row, 0)) * row_share
    low = at(row, column) + (at(row, column + 1) - at(row, column)) * column_share
    high = at(row + 1, column) + (at(row + 1, column + 1) - at(row + 1, column)) * column_share
    return low + (high - low) * row_share


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r"index_\d\(\"([^\"]*)\"\)", body)]
        templates[name] = (variables, indices)
    arcs = []
    for pin, body in re.findall(r"pin\(\"([^\"]+)\"\)\s*\{(.*?)\n    \}", text, re.S):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
            if not kind or not related:
                continue
            if kind.group(1) not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", timing):
                if table not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                if template not in templates:
                    sys.exit("port_timing: %s: no template %s" % (path, template))
                variables, indices = templates[template]
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
                point = {"related_pin_transition": CLOCK_SLEW, "input_net_transition": CLOCK_SLEW,
                         "constrained_pin_transition": DATA_SLEW, "total_output_net_capacitance": LOAD}
                first = point[variables[0]]
                second = point[variables[1]] if len(variables) > 1 else None
                columns = indices[1] if len(indices) > 1 else []
                value = lookup((indices[0], columns, rows), first, second)
                arcs.append((pin, related.group(1), kind.group(1), value))
    if not arcs:
        sys.exit("port_timing: %s: no timing arc read" % path)
    return arcs


def group_of(pin):
    for prefix in GROUPS:
        if pin.startswith(prefix):
            return prefix + ("*" if prefix.endswith("_") or prefix == "h" else "")
    return None


def main(paths):
    if len(paths) != 2:
        sys.exit("usage: port_timing.py SLOW.lib FAST.lib")
    print("%-10s %-5s %-8s %8s %8s %16s" % ("Ports", "Corner", "Clock", "Setup", "Hold", "Clock to output"))
    for corner, path in zip(("slow", "fast"), paths):
        table = {}
        for pin, clock, kind, value in read_liberty(path):
            group = group_of(pin)
            if group is None:
                continue
            entry = table.setdefault((group, clock), {"setup": [], "hold": [], "output": []})
            if kind.startswith("setup"):
                entry["setup"].append(value)
            elif kind.startswith("hold"):
                entry["hold"].append(value)
            elif kind == "rising_edge":
                entry["output"].append(value)
        for (group, clock), entry in sorted(table.items()):
            setup = "%8.3f" % max(entry["setup"]) if entry["setup"] else "%8s" % "-"
            hold = "%8.3f" % max(entry["hold"]) if entry["hold"] else "%8s" % "-"
            output = ("%7.3f-%-7.3f" % (min(entry["output"]), max(entry["output"]))) if entry["output"] else "-"
            print("%-10s %-5s %-8s %s %s %16s" % (group, corner, clock, setup, hold, output))


if __name__ == "__main__":
    main(sys.argv[1:])
