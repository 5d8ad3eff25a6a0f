# ====================================================================
# hold_chains.py
# Hold cells of a routed netlist and their chains
# ====================================================================
#
# python3 flow/hold_chains.py NETLIST [INSTANCES.tsv]
#
# Hold cells are the repair's instances named holdN. A chain is a run of
# hold cells in which each drives the next alone. With sign-off's
# per-instance power table, the hold cells' power is summed as well.

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"hold_chains: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: hold_chains.py NETLIST [INSTANCES.tsv]")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"{sys.argv[1]}: {error}")
    if not text.rstrip().endswith("endmodule"):
        fail(f"{sys.argv[1]}: no endmodule at its end")

    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if not re.fullmatch(r"hold\d+", name):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if "A" not in pins or "X" not in pins:
            fail(f"{name} ({cell}) has no A or X pin")
        cells[name] = (cell, pins["A"], pins["X"])
    if not cells:
        fail(f"{sys.argv[1]}: no hold cell")

    # Chains
    driven_by = {output: name for name, (_, _, output) in cells.items()}
    loads = collections.defaultdict(list)
    for name, (_, net, _) in cells.items():
        loads[net].append(name)
    lengths = collections.Counter()
    in_chains = 0
    for name, (_, net, output) in cells.items():
        if net in driven_by and len(loads[net]) == 1:
            continue
        length = 1
        while len(loads.get(output, [])) == 1:
            output = cells[loads[output][0]][2]
            length += 1
        lengths[length] += 1
        if length > 1:
            in_chains += length

    kinds = collections.Counter(cell for cell, _, _ in cells.values())
    print(f"{len(cells)} hold cells")
    for cell, count in sorted(kinds.items()):
        print(f"  {cell:24s} {count:6d}")
    print("chain length  chains")
    for length, count in sorted(lengths.items()):
        print(f"  {length:11d}  {count:6d}")
    print(f"{in_chains} hold cells stand in chains of two or more")

    # Power
    if len(sys.argv) == 3:
        total = 0.0
        seen = 0
        try:
            with open(sys.argv[2]) as stream:
                header = stream.readline().rstrip("\n").split("\t")
                if header[:1] != ["instance"] or "total_w" not in header:
                    fail(f"{sys.argv[2]}: not an instance table")
                column = header.index("total_w")
                for number, line in enumerate(stream, 2):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != len(header):
                        fail(f"{sys.argv[2]}:{number}: {len(fields)} fields")
                    if fields[0] in cells:
                        total += float(fields[column])
                        seen += 1
        except OSError as error:
            fail(f"{sys.argv[2]}: {error}")
        if seen != len(cells):
            fail(f"{sys.argv[2]}: {seen} of {len(cells)} hold cells listed")
        print(f"hold cells' power {total * 1000:.3f} mW")


if __name__ == "__main__":
    main()
