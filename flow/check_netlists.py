#!/usr/bin/env python3
# ====================================================================
# check_netlists.py
# Macro masters of netlists, GDS and views against the memory set
# ====================================================================

import re
import sys

# The new release withdraws the two-port 512x32 and 1024x32
WITHDRAWN = ("RM_IHPSG13_2P_512x32", "RM_IHPSG13_2P_1024x32")
ALLOWED = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 8,
           "RM_IHPSG13_1P_512x32_c2_bm_bist": 1,
           "RM_IHPSG13_2P_256x32_c2_bm_bist": 2}


def netlist_masters(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s+compare_engine\b", text, re.M):
        raise ValueError("no module compare_engine")
    return re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M), text


# The GDS holds each macro's layout as a cell of its own, placed in the
# block's top cell, so the names are the cell list and the counts are
# the top cell's instances.
def gds_masters(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.cell("compare_engine")
    if top is None:
        raise ValueError("no top cell compare_engine")
    masters = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("RM_IHPSG13_"):
            masters += [name] * instance.size()
    names = " ".join(layout.cell(index).name for index in range(layout.cells()))
    return masters, names


# An abstract or timing view names no macro, and must name no withdrawn one
def view_masters(path):
    text = open(path).read()
    if not re.search(r"^\s*(MACRO\s+compare_engine|cell\s*\(\s*\"?compare_engine\"?\s*\))", text, re.M):
        raise ValueError("no view of compare_engine")
    return None, text


def main(paths):
    if not paths:
        sys.exit("check_netlists: no netlist given")
    failures = 0
    for path in paths:
        reader = gds_masters if path.endswith(".gds") else view_masters if path.endswith((".lef", ".lib")) else netlist_masters
        try:
            masters, text = reader(path)
        except (OSError, ValueError, RuntimeError, ImportError) as error:
            print("FAIL %s: %s" % (path, error))
            failures += 1
            continue
        named = sorted(set(re.findall(r"RM_IHPSG13_\w+", text)))
        stale = [name for name in named if name.startswith(WITHDRAWN)]
        if masters is None:
            ok = not stale
            summary = "no macro named" if not named else "names " + ", ".join(named)
        else:
            counts = {name: masters.count(name) for name in set(masters)}
            unknown = sorted(name for name in counts if name not in ALLOWED)
            stale = sorted(set(stale + [name for name in counts if name.startswith(WITHDRAWN)]))
            ok = not stale and not unknown and counts == ALLOWED
            summary = ", ".join("%d %s" % (counts[name], name) for name in sorted(counts))
            if unknown:
                summary += "; unknown: " + ", ".join(unknown)
        if stale:
            summary += "; withdrawn: " + ", ".join(stale)
        print("%s %s: %s" % ("PASS" if ok else "FAIL", path, summary))
        failures += not ok
    if failures:
        print("%d failed" % failures)
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
