# ====================================================================
# power_gains.py
# Gain of each measure from the power runs of its trial layouts
# ====================================================================

# Usage: power_gains.py NAME=REPORT.json ... (in the order in which the
# measures are added). Each report is a sign-off run with the power
# check. A trial's power may miss the goal, so the check's status may
# be pass or fail, but it must have run and given every figure; a
# missing file, a missing figure or any other status stops the script.

import json
import math
import sys
from pathlib import Path

FIGURES = [("power_mw", "Power"), ("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
           ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macro"),
           ("leakage_power_mw", "Leakage")]
LENGTH = "workload_ns"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(argument):
    name, sep, path = argument.partition("=")
    if not sep or not name or not path:
        fail(f"{argument}: not NAME=REPORT.json")
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{path}: no power check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the power check's status is {check.get('status')}")
    figures = report.get("figures", {})
    values = {}
    for key in [key for key, _ in FIGURES] + [LENGTH]:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {key} missing or not a number")
        values[key] = float(value)
    return name, values


def main():
    if len(sys.argv) < 3:
        fail("give two runs or more")
    runs = [read(argument) for argument in sys.argv[1:]]
    head = ["Trial"] + [title for _, title in FIGURES] + ["Gain", "Run (ns)"]
    rows = []
    before = None
    for name, values in runs:
        gain = "" if before is None else f"{before - values['power_mw']:.2f}"
        rows.append([name] + [f"{values[key]:.2f}" for key, _ in FIGURES] + [gain, f"{values[LENGTH]:.3f}"])
        before = values["power_mw"]
    widths = [max(len(row[i]) for row in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print("Power in mW by group (sign-off's power check, whole workload run); the gain is the")
    print("power of the trial before less the trial's own")
    print()
    print(rule)
    print("  ".join(head[i].ljust(widths[i]) if i == 0 else head[i].rjust(widths[i]) for i in range(len(head))))
    print(rule)
    for row in rows:
        print("  ".join(row[i].ljust(widths[i]) if i == 0 else row[i].rjust(widths[i]) for i in range(len(row))))
    print(rule)
    first, last = runs[0][1]["power_mw"], runs[-1][1]["power_mw"]
    print()
    print(f"{runs[0][0]} to {runs[-1][0]}: {first - last:.2f} mW ({100.0 * (first - last) / first:.1f}%)")


if __name__ == "__main__":
    main()
