#!/usr/bin/env python3
# ====================================================================
# check_netlists.py
# Macro masters of every netlist against the memory set
# ====================================================================

import re
import sys

# The new release withdraws the two-port 512x32 and 1024x32
WITHDRAWN = ("RM_IHPSG13_2P_512x32", "RM_IHPSG13_2P_1024x32")
ALLOWED = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 8,
           "RM_IHPSG13_1P_512x32_c2_bm_bist": 1,
           "RM_IHPSG13_2P_256x32_c2_bm_bist": 2}


def main(paths):
    if not paths:
        sys.exit("check_netlists: no netlist given")
    failures = 0
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            print("FAIL %s: %s" % (path, error))
            failures += 1
            continue
        if not re.search(r"^\s*module\s+compare_engine\b", text, re.M):
            print("FAIL %s: no module compare_engine" % path)
            failures += 1
            continue
        masters = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)
        counts = {name: masters.count(name) for name in set(masters)}
        withdrawn = sorted(name for name in counts if name.startswith(WITHDRAWN) or name not in ALLOWED)
        ok = not withdrawn and counts == ALLOWED and not any(name in text for name in WITHDRAWN)
        print("%s %s: %s%s" % ("PASS" if ok else "FAIL", path,
                                ", ".join("%d %s" % (counts[name], name) for name in sorted(counts)),
                                "; withdrawn or unknown: " + ", ".join(withdrawn) if withdrawn else ""))
        failures += not ok
    if failures:
        print("%d failed" % failures)
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
