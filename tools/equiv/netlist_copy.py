#!/usr/bin/env python3
# ====================================================================
# netlist_copy.py
# Netlist copy for the equivalence check
# ====================================================================

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def drop_output(text, top, port):
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        fail(f"module {top} not found")
    names = [name.strip() for name in module.group(1).split(",")]
    if port not in names:
        fail(f"port {port} not in the port list of {top}")
    names.remove(port)
    header = f"module {top} (" + ",\n    ".join(names) + ");"
    text = text[:module.start()] + header + text[module.end():]

    # The drivers stay and load an inner wire of the same name
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    return cells


def nearest_cell(cells, register_prefix, master):
    drivers = {}
    for name, (_, pins) in cells.items():
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = name

    registers = sorted(name for name, (_, pins) in cells.items()
                       if name.lstrip("\\").startswith(register_prefix) and "D" in pins)
    if not registers:
        fail(f"no register named {register_prefix}*")

    # Breadth first from the D pins, back to the next registers or macros
    queue = deque((cells[name][1]["D"], 0) for name in registers)
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        cell_master, pins = cells[name]
        if cell_master == master:
            return name, depth
        if any(pin.endswith("CLK") for pin in pins):
            continue
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append((source, depth + 1))
    fail(f"no {master} in the input cone of {register_prefix}*")


def swap_cell(text, instance, old, new):
    pattern = re.compile(rf"^(\s*){re.escape(old)}(\s+){re.escape(instance)}(\s*\()", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{new}{m.group(2)}{instance}{m.group(3)}", text)
    if count != 1:
        fail(f"instance {instance} of {old} found {count} times")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--drop-output", action="append", default=[])
parser.add_argument("--swap", nargs=3, metavar=("REGISTER_PREFIX", "OLD", "NEW"),
                    help="swap the OLD cell nearest to the D pins of these registers")
parser.add_argument("source")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.source) as source:
    text = source.read()

for port in args.drop_output:
    text = drop_output(text, args.top, port)

if args.swap:
    prefix, old, new = args.swap
    instance, depth = nearest_cell(read_cells(text), prefix, old)
    text = swap_cell(text, instance, old, new)
    name = instance.lstrip("\\")
    print(f"changed {name} from {old} to {new}, at level {depth} of the input cone of {prefix}")

with open(args.copy, "w") as copy:
    copy.write(text)
