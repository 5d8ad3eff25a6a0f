#!/usr/bin/env python3
# ==================================================================
# design_json.py
# Design description of a speed grade
# ==================================================================

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="Give a design description a speed grade's clock periods.")
parser.add_argument("design", type=Path, help="design description of the grade's sources")
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                    help="period and target of one clock, in ns")
args = parser.parse_args()

design = json.loads(args.design.read_text())
clocks = {clock["port"]: clock for clock in design["clocks"]}
for item in args.period:
    port, _, value = item.partition("=")
    if port not in clocks:
        raise SystemExit(f"design_json.py: no clock {port} in {args.design}")
    period = float(value)
    if not period > 0.0:
        raise SystemExit(f"design_json.py: period {value} of {port} is not positive")
    clocks[port]["period_ns"] = period
    clocks[port]["target_ns"] = period

print(json.dumps(design, indent=2))
