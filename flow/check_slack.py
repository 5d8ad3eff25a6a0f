#!/usr/bin/env python3
# ====================================================================
# check_slack.py
# Worst setup and hold slack of a saved stage
# ====================================================================

import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    report, stage = pathlib.Path(sys.argv[1]), sys.argv[2]
    listed = pending_keys(pathlib.Path("tb/pending"))
    text = report.read_text() if report.is_file() else ""
    failed = 0
    for kind in ("max", "min"):
        found = re.findall(rf"^worst slack {kind} (\S+)$", text, re.M)
        if len(found) != 1:
            print(f"FAIL {stage} {kind}: no single worst-slack line in {report}")
            failed += 1
            continue
        try:
            slack = float(found[0])
        except ValueError:
            print(f"FAIL {stage} {kind}: unreadable slack '{found[0]}'")
            failed += 1
            continue
        key = f"{stage}_slack_{kind}"
        if slack >= 0.0:
            print(f"PASS {stage} {kind}: worst slack {slack:.3f} ns")
        elif key in listed:
            print(f"OPEN {stage} {kind}: worst slack {slack:.3f} ns, listed as {key} in tb/pending")
        else:
            print(f"FAIL {stage} {kind}: worst slack {slack:.3f} ns")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
