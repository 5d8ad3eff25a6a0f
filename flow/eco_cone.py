#!/usr/bin/env python3
# ==================================================================
# eco_cone.py
# Fan-in cone of registers in a synthesized netlist
# ==================================================================

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"eco_cone.py: {message}")


# ------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------

SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as liberty:
            for line in liberty:
                line = line.split("/*")[0]
                match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
                if match:
                    group, name = match.groups()
                    if group == "cell":
                        cell = {"pins": {}, "sequential": False, "buses": {}}
                        cells[name] = cell
                        cell_depth = depth
                    elif cell is not None and group in ("pin", "bus"):
                        pin = name
                    elif cell is not None and group in SEQUENTIAL_GROUPS:
                        cell["sequential"] = True
                    elif cell is not None and group == "clock_gating_integrated_cell":
                        cell["sequential"] = True
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    cell["pins"].setdefault(pin, match.group(1))
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line) and cell is not None:
                    cell["sequential"] = True
                depth += line.count("{") - line.count("}")
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
                    cell_depth = None
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\[|\]|[(){},.;:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path, top):
    words = tokens(open(path).read())
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def name():
        word = take()
        if word.startswith("\\"):
            word = word[1:]
        if position < len(words) and words[position] == "[":
            take()
            index = take()
            if take() != "]":
                fail(f"unexpected bit select after {word}")
            word = f"{word}[{index}]"
        return word

    def expression():
        if words[position] == "{":
            take()
            bits = []
            while words[position] != "}":
                bits.append(name())
                if words[position] == ",":
                    take()
            take()
            return bits
        if re.match(r"\d+'", words[position]):
            fail(f"constant {words[position]} in a connection")
        return [name()]

    while take() != "module" or words[position].lstrip("\\") != top:
        if position >= len(words):
            fail(f"module {top} not found")
    while take() != ";":
        pass
    ports = {}
    instances = []
    while position < len(words):
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if words[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                net = name()
                if word != "wire":
                    if width:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[1], width[0] + step, step):
                            ports[f"{net}[{bit}]"] = word
                    else:
                        ports[net] = word
                if take() == ";":
                    break
            continue
        if word == "assign":
            fail("assign statements are not handled")
        if word in (";", ")", "("):
            continue
        master = word
        instance = name()
        if take() != "(":
            fail(f"expected ( after instance {instance}")
        pins = {}
        while words[position] != ")":
            if take() != ".":
                fail(f"expected a named connection in {instance}")
            pin = take()
            take()
            if words[position] == ")":
                bits = []
            else:
                bits = expression()
            take()
            pins[pin] = bits
            if words[position] == ",":
                take()
        take()
        if take() != ";":
            fail(f"expected ; after instance {instance}")
        instances.append((master, instance, pins))
    return ports, instances


# ------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------

def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cone of registers as a Tcl data file.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="compare_engine")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="output net pattern of the registers")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist, args.top)

    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    by_name = {}
    for master, instance, pins in instances:
        if master not in cells:
            fail(f"cell {master} of {instance} has no Liberty view")
        by_name[instance] = (master, pins)
        for pin, bits in pins.items():
            for pin_bit, net in pin_bits(pin, bits):
                direction = cells[master]["pins"].get(pin)
                if direction is None:
                    fail(f"pin {pin} of {master} has no direction")
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has several drivers")
                    drivers[net] = (instance, pin_bit)

    # Registers by the name of the net that their output drives
    pattern = re.compile(".*".join(re.escape(part) for part in args.registers.split("*")))
    roots = []
    for master, instance, pins in instances:
        if not cells[master]["sequential"] or args.data_pin not in pins:
            continue
        outputs = [bits[0] for pin, bits in pins.items() if cells[master]["pins"][pin] == "output" and bits]
        if any(pattern.fullmatch(net) for net in outputs):
            roots.append((instance, args.data_pin, pins[args.data_pin][0]))
    if not roots:
        fail(f"no register matches {args.registers}")

    cone = {}
    leaves = {}
    pending = [net for _, _, net in roots]
    while pending:
        net = pending.pop()
        if net in leaves or net in cone:
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        source, pin = drivers[net]
        if source == "port":
            leaves[net] = ("", pin)
            continue
        master, pins = by_name[source]
        if cells[master]["sequential"] or master.startswith("RM_"):
            leaves[net] = (source, pin)
            continue
        cone[net] = source
        for input_pin, bits in pins.items():
            if cells[master]["pins"][input_pin] == "input":
                pending.extend(bits)

    members = sorted(set(cone.values()))
    inside = set(cone)

    def quoted(word):
        if "{" in word or "}" in word or "\\" in word:
            fail(f"name {word} can't be written as a Tcl word")
        return "{" + word + "}"

    with open(args.output, "w") as out:
        out.write("# Generated by flow/eco_cone.py from the synthesized netlist, do not edit\n")
        out.write(f"# Fan-in of the registers {args.registers}\n\n")
        out.write("set eco_cells {\n")
        for instance in members:
            master, pins = by_name[instance]
            connections = []
            for pin, bits in sorted(pins.items()):
                for pin_bit, net in pin_bits(pin, bits):
                    if cells[master]["pins"][pin] == "output" and net not in inside:
                        continue
                    connections.append(f"{quoted(pin_bit)} {quoted(net)}")
            out.write(f"  {{{quoted(instance)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n\nset eco_leaves {\n")
        for net, (instance, pin) in sorted(leaves.items()):
            out.write(f"  {{{quoted(net)} {quoted(instance)} {quoted(pin)}}}\n")
        out.write("}\n\nset eco_roots {\n")
        for instance, pin, net in sorted(roots):
            out.write(f"  {{{quoted(instance)} {pin} {quoted(net)}}}\n")
        out.write("}\n")

    used = defaultdict(int)
    for instance in members:
        used[by_name[instance][0]] += 1
    print(f"registers {len(roots)}, cone cells {len(members)}, cone nets {len(inside)}, leaves {len(leaves)}")
    for master, count in sorted(used.items()):
        print(f"  {master:<24} {count:5d}")
    for net, (instance, pin) in sorted(leaves.items()):
        print(f"  leaf {net:<44} {instance or 'port'} {pin}")


if __name__ == "__main__":
    main()
