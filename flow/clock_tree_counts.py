#!/usr/bin/env python3
# ====================================================================
# clock_tree_counts.py
# Leaf and upper-level clock drivers of a netlist
# ====================================================================

"""Count the clock tree's drivers in a routed netlist, by clock.

A leaf driver is a tree buffer or clock gate whose output net reaches a
register or macro clock pin; every other buffer or gate of the tree is
an upper-level driver. The depth is the most drivers between the clock
port and a register. Exits 1 on a netlist that power_breakdown.py cannot
trace.
"""

import argparse
import pathlib
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_breakdown as trace_tools  # noqa: E402


def counts(path, ports):
    netlist = trace_tools.Netlist(pathlib.Path(path))
    trace = trace_tools.ClockTrace(netlist, ports)
    sinks = {}
    for name in trace.registers:
        sinks[name] = "CLK"
    macro_cells = {name for name, _ in trace.macro_pins}

    # Drivers of each clock, and whether their output reaches a sink
    result = {port: Counter() for port in ports}
    depth = {port: 0 for port in ports}
    drivers = dict(trace.tree)
    drivers.update(trace.gates)
    for name, (port, _) in drivers.items():
        kind = "gate" if name in trace.gates else "buffer"
        output = netlist.output_net(name)
        nets = {output} | netlist.aliases.get(output, set())
        leaf = any(load in sinks or load in macro_cells
                   for net in nets for load, _ in netlist.loads.get(net, ()))
        result[port][("leaf" if leaf else "upper", kind)] += 1

    # Levels: drivers on the way from the port to each register
    driver_of = {}
    for name in drivers:
        for net in [netlist.output_net(name)]:
            for alias in {net} | netlist.aliases.get(net, set()):
                for load, _ in netlist.loads.get(alias, ()):
                    driver_of[load] = name
    for name, (port, _) in trace.registers.items():
        levels, node = 0, name
        while node in driver_of:
            node = driver_of[node]
            levels += 1
        depth[port] = max(depth[port], levels)
    registers = Counter(port for port, _ in trace.registers.values())
    return result, depth, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="LABEL=NETLIST")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    options = parser.parse_args()
    ports = options.clock or ["clk_pix", "clk_fab"]

    print(f"{'netlist':<12} {'clock':<8} {'registers':>9} {'leaf buf':>9} {'leaf gate':>10} "
          f"{'upper buf':>10} {'upper gate':>11} {'levels':>7}")
    try:
        for item in options.netlist:
            label, _, path = item.partition("=")
            result, depth, registers = counts(path, ports)
            for port in ports:
                found = result[port]
                print(f"{label:<12} {port:<8} {registers[port]:>9} {found[('leaf', 'buffer')]:>9} "
                      f"{found[('leaf', 'gate')]:>10} {found[('upper', 'buffer')]:>10} "
                      f"{found[('upper', 'gate')]:>11} {depth[port]:>7}")
    except trace_tools.BreakdownError as error:
        print(f"clock_tree_counts: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
