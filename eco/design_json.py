#!/usr/bin/env python3
# ==================================================================
# design_json.py
# Design description of the patched copy
# ==================================================================

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="Point the design description at a patched copy.")
parser.add_argument("design", type=Path)
parser.add_argument("copy", help="folder of the copy, relative to the project")
parser.add_argument("--released-rtl", action="store_true",
                    help="keep the project's RTL, to run the patched bench on the released design")
parser.add_argument("--rtl-copy", help="take the RTL from another copy, relative to the project")
args = parser.parse_args()

design = json.loads(args.design.read_text())
copy = args.copy.rstrip("/")


def moved(path):
    return f"{copy}/{path}"


# Sources, bench, cases and model come from the copy, the specification
# from the project
if args.rtl_copy:
    design["files"] = [f"{args.rtl_copy.rstrip('/')}/{path}" for path in design["files"]]
    design["inc"] = [f"{args.rtl_copy.rstrip('/')}/{path}" for path in design["inc"]]
elif not args.released_rtl:
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])

# The bench reads its cases from tests/cases unless told otherwise
cases = moved("tests/cases")
if cases not in design["bench"]["data"]:
    raise SystemExit(f"design_json.py: the bench data do not hold {cases}")
design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"]]

for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
    if not Path(path).exists():
        raise SystemExit(f"design_json.py: {path} is missing from the copy")

print(json.dumps(design, indent=2))
