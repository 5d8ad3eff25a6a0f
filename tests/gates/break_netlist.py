#!/usr/bin/env python3
# ====================================================================
# break_netlist.py
# Broken netlist copies for the gate-level checks
# ====================================================================

import argparse
import re
import sys

import scan_chains


def instance_span(text, name):
    found = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"instance {name} not found")
    return found.start(), text.index(";", found.start())


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin)
    found = pattern.search(statement)
    if not found:
        raise SystemExit(f"{name} has no pin {pin}")
    old = found.group(1).strip()
    statement = statement[:found.start()] + f".{pin}({value})" + statement[found.end():]
    return text[:start] + statement + text[end:], old


def driving_flop(netlist, port):
    net = port
    for _ in range(64):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if cell == scan_chains.SCAN_FLOP:
            return name
        if not (scan_chains.BUFFERS.match(cell) or scan_chains.INVERTERS.match(cell)):
            raise SystemExit(f"{port} is driven by {cell} {name}")
        net = scan_chains.input_net(netlist, name, "A")
    raise SystemExit(f"no flop behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-scan", "swap-scan", "open-reset"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", default="run_busy")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    netlist = scan_chains.read_netlist(args.netlist, scan_chains.read_outputs(args.models))
    with open(args.netlist) as source:
        text = source.read()

    if args.fault == "open-reset":
        flop = driving_flop(netlist, args.port)
        text, old = set_pin(text, flop, "RESET_B", "")
        print(f"{flop}: RESET_B ({old}) left open")
    else:
        flops, _, problem = scan_chains.trace_chain(netlist, args.chain)
        if problem or len(flops) < 3:
            raise SystemExit(f"chain {args.chain} is not whole: {problem}")
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        if args.fault == "cut-scan":
            text, old = set_pin(text, first, "SCD", "1'b0")
            print(f"{first}: SCD ({old}) tied low, flop {len(flops) // 3} of chain {args.chain}")
        else:
            first_net = scan_chains.input_net(netlist, first, "SCD")
            second_net = scan_chains.input_net(netlist, second, "SCD")
            text, _ = set_pin(text, first, "SCD", second_net + " ")
            text, _ = set_pin(text, second, "SCD", first_net + " ")
            print(f"{first} and {second}: SCD swapped, flops {len(flops) // 3} and "
                  f"{2 * len(flops) // 3} of chain {args.chain}")

    with open(args.copy, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
