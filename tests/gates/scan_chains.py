#!/usr/bin/env python3
# ====================================================================
# scan_chains.py
# Scan chain lengths traced from a netlist
# ====================================================================

import argparse
import fnmatch
import re
import sys

SCAN_FLOP = "sg13g2_sdfrbp_1"

# Cells that repair may put on a scan link or a clock
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_(s?lgcp)_\d+$")

CLOCKS = ("clk_pix", "clk_fab")


# ====================================================================
# Cell pin directions
# ====================================================================

def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        with open(path) as model:
            for line in model:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs[module] = set()
                    continue
                found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


# ====================================================================
# Netlist
# ====================================================================

class Netlist:
    def __init__(self):
        self.bus_width = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path, outputs):
    netlist = Netlist()
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]

        if keyword in ("input", "output", "inout"):
            found = re.match(r"\w+\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*(\w+)$", statement)
            if found:
                high, low, name = int(found.group(1)), int(found.group(2)), found.group(3)
                netlist.bus_width[name] = abs(high - low) + 1
            continue
        if keyword in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue

        if keyword == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not found:
                raise SystemExit(f"unparsed assign: {statement[:120]}")
            netlist.aliases[net_name(found.group(1))] = net_name(found.group(2))
            continue

        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise SystemExit(f"unparsed statement: {statement[:120]}")
        cell, name, body = found.groups()
        if cell not in outputs:
            raise SystemExit(f"{name}: no model of cell {cell}")
        pins = {}
        for pin, net in pin_pattern.findall(body):
            pins[pin] = net.strip()
        netlist.cells[name] = cell
        netlist.pins[name] = pins
        for pin, net in pins.items():
            if pin in outputs[cell] and not net.startswith("{") and net:
                netlist.drivers[net_name(net)] = (name, pin)
    return netlist


# ====================================================================
# Tracing
# ====================================================================

def input_net(netlist, name, pin):
    net = netlist.pins[name].get(pin, "")
    return net_name(net) if net and not net.startswith("{") else None


def clock_root(netlist, net, cache):
    seen = []
    while net is not None and net not in cache:
        seen.append(net)
        if net in CLOCKS:
            root = net
            break
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in netlist.drivers or len(seen) > 256:
            root = None
            break
        name, _ = netlist.drivers[net]
        cell = netlist.cells[name]
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            net = input_net(netlist, name, "A")
        elif CLOCK_GATES.match(cell):
            net = input_net(netlist, name, "CLK")
        else:
            root = None
            break
    else:
        root = cache.get(net)
    for item in seen:
        cache[item] = root
    return root


def trace_chain(netlist, chain):
    """Walk back from scan_out[chain] to scan_in[chain]."""
    net = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    visited = set()
    while True:
        if net in visited:
            return flops[::-1], inverted, f"loop at net {net}"
        visited.add(net)
        if net == f"scan_in[{chain}]":
            return flops[::-1], inverted, None
        found = re.match(r"scan_in\[(\d+)\]$", net)
        if found:
            return flops[::-1], inverted, f"starts at {net}"
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in netlist.drivers:
            where = f"after {flops[-1]}" if flops else "at scan_out"
            return flops[::-1], inverted, f"net {net} has no driver ({where})"
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if cell == SCAN_FLOP and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = input_net(netlist, name, "SCD")
            if net is None:
                return flops[::-1], inverted, f"{name} has an open SCD"
        elif BUFFERS.match(cell):
            net = input_net(netlist, name, "A")
        elif INVERTERS.match(cell):
            inverted ^= 1
            net = input_net(netlist, name, "A")
        else:
            return flops[::-1], inverted, f"net {net} is driven by {cell} {name}"
        if net is None:
            return flops[::-1], inverted, f"{name} has an open input"


# ====================================================================
# Change list of a metal-only ECO
# ====================================================================

# The flops among the spare cells that the ECO connects. Every row must
# parse, under the header below.
def read_used_spares(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "cell\tmaster\tisland\tlane\tfunction":
        raise SystemExit(f"{path}: the header is not cell, master, island, lane, function")
    flops = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or not re.match(r"spare_\d\d_[a-z]+_\d+$", fields[0]):
            raise SystemExit(f"{path}:{number}: unparsed row: {line}")
        if fields[1] == SCAN_FLOP:
            flops.add(fields[0])
    return flops


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include", help="SystemVerilog include to write")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--spares", help="name pattern of spare flops, counted apart when in no chain")
    parser.add_argument("--used-spares", help="change list of a metal-only ECO, whose spare flops are chain flops")
    args = parser.parse_args()
    if args.used_spares and not args.spares:
        raise SystemExit("--used-spares needs --spares")
    used = read_used_spares(args.used_spares) if args.used_spares else set()

    outputs = read_outputs(args.models)
    netlist = read_netlist(args.netlist, outputs)

    chain_count = netlist.bus_width.get("scan_in", 0)
    if chain_count == 0 or netlist.bus_width.get("scan_out") != chain_count:
        raise SystemExit("netlist has no matching scan_in and scan_out buses")

    scan_flops = {name for name, cell in netlist.cells.items() if cell == SCAN_FLOP}
    missing = sorted(used - scan_flops)
    if missing:
        raise SystemExit(f"listed spare flops not in the netlist as {SCAN_FLOP}: {', '.join(missing)}")
    other_flops = sorted(name for name, cell in netlist.cells.items()
                         if re.match(r"sg13g2_\w*df\w*_\d+$", cell) and cell != SCAN_FLOP)

    lengths = []
    traced = []
    inversions = []
    clocks = []
    chained = {}
    problems = []
    cache = {}
    print(f"{'chain':>5}  {'clock':<8} {'flops':>5}  {'inverted':<8}  problem")
    for chain in range(chain_count):
        flops, inverted, problem = trace_chain(netlist, chain)
        roots = {clock_root(netlist, input_net(netlist, name, "CLK"), cache) for name in flops}
        if len(roots) == 1 and None not in roots:
            clock = CLOCKS.index(roots.pop())
        else:
            clock = -1
            names = ", ".join(sorted(str(root) for root in roots))
            problem = problem or f"clocked by {names or 'nothing'}"
        for name in flops:
            if name in chained:
                problem = problem or f"{name} also in chain {chained[name]}"
            if args.used_spares and name not in used and fnmatch.fnmatchcase(name, args.spares):
                problem = problem or f"unused spare flop {name} in the chain"
            chained[name] = chain
        lengths.append(-1 if problem else len(flops))
        traced.append(len(flops))
        inversions.append(inverted)
        clocks.append(clock)
        if problem:
            problems.append(f"chain {chain}: {problem}")
        clock_name = CLOCKS[clock] if clock >= 0 else "unknown"
        print(f"{chain:>5}  {clock_name:<8} {len(flops):>5}  {'yes' if inverted else 'no':<8}  {problem or ''}")

    # Unused spare flops (--spares) stand outside the chains by design and
    # are counted apart; a spare that a fix has put on a chain counts as
    # any chained flop
    spares = sorted(name for name in scan_flops - set(chained) - used
                    if args.spares and fnmatch.fnmatchcase(name, args.spares))
    scan_flops -= set(spares)
    unchained = sorted(scan_flops - set(chained))
    print(f"{len(scan_flops)} scan flops, {len(chained)} in chains, {len(unchained)} in no chain, "
          f"{len(other_flops)} flops of other cells")
    if args.spares:
        print(f"{len(spares)} unused spare flops ({args.spares}) counted apart")
    if args.used_spares:
        print(f"{len(used)} spare flops of {args.used_spares} counted as chain flops, "
              f"{len(used & set(chained))} of them in a chain")
    for name in unchained[:8]:
        print(f"  in no chain: {name}")
    for name in other_flops[:8]:
        print(f"  not a scan flop: {name}")
    for problem in problems:
        print(f"  {problem}")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(args.include, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {array(lengths)};\n")
        include.write(f"localparam int CHAIN_TRACED [CHAIN_COUNT] = {array(traced)};\n")
        include.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = {array(inversions)};\n")
        include.write(f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = {array(clocks)};\n")
        include.write(f"localparam int SCAN_FLOPS = {len(scan_flops)};\n")
        include.write(f"localparam int UNCHAINED_FLOPS = {len(unchained)};\n")
        include.write(f"localparam int OTHER_FLOPS = {len(other_flops)};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
