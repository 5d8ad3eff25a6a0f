#!/usr/bin/env python3
# ====================================================================
# eco_def_compare.py
# Nets and cells that a metal-only ECO changed
# ====================================================================

import argparse
import re
import sys


def sections(path):
    """Each DEF section's entries by name, and the lines outside them"""
    with open(path) as source:
        lines = source.read().split("\n")
    found = {}
    header = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) \d+ ;", lines[index])
        if not match:
            header.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        entries = {}
        index += 1
        while not lines[index].startswith(f"END {name}"):
            if not lines[index].lstrip().startswith("- "):
                sys.exit(f"eco_def_compare.py: {path} line {index + 1} starts no entry")
            key = lines[index].split()[1].replace("\\", "")
            body = []
            while True:
                body.append(lines[index].strip())
                if lines[index].rstrip().endswith(";"):
                    break
                index += 1
            entries[key] = " ".join(body)
            index += 1
        found[name] = entries
        index += 1
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if name not in found:
            sys.exit(f"eco_def_compare.py: {path} has no {name} section")
    return found, header


parser = argparse.ArgumentParser(description="Compare a metal-only ECO's DEF with its base.")
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("changes", help="the ECO stage's list of new and changed nets")
arguments = parser.parse_args()

with open(arguments.changes) as source:
    rows = [line.split("\t") for line in source.read().splitlines()]
if not rows or rows[0][:2] != ["net", "state"]:
    sys.exit(f"eco_def_compare.py: {arguments.changes} has no header")
listed = {row[0].replace("\\", ""): row[1] for row in rows[1:]}

base, base_header = sections(arguments.base)
eco, eco_header = sections(arguments.eco)
faults = []

# Cells, pins, supplies and everything outside the sections as in the
# base
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    if base[name] != eco[name]:
        keys = sorted(set(base[name]) ^ set(eco[name]) |
                      {key for key in base[name] if key in eco[name] and base[name][key] != eco[name][key]})
        faults.append(f"{name} differ in {len(keys)} entries: {', '.join(keys[:5])}")
if [line for line in base_header if not line.startswith("#")] != [line for line in eco_header if not line.startswith("#")]:
    faults.append("the lines outside the sections differ")

# Nets: every difference is on the change list, and the list's new nets
# are new
new = sorted(set(eco["NETS"]) - set(base["NETS"]))
removed = sorted(set(base["NETS"]) - set(eco["NETS"]))
changed = sorted(key for key in base["NETS"] if key in eco["NETS"] and base["NETS"][key] != eco["NETS"][key])
for key in removed:
    faults.append(f"net {key} was removed")
for key in new:
    if listed.get(key) != "new":
        faults.append(f"net {key} is new but not listed as new")
for key in changed:
    if listed.get(key) != "changed":
        faults.append(f"net {key} changed but is not on the change list")
for key, state in listed.items():
    if state == "new" and key not in new:
        faults.append(f"listed new net {key} is not new")
    if state == "changed" and key not in changed:
        faults.append(f"listed net {key} did not change")

print(f"cells: {len(eco['COMPONENTS'])} in both, unchanged" if not any(f.startswith("COMPONENTS") for f in faults)
      else "cells: changed")
print(f"nets: {len(new)} new, {len(changed)} changed, {len(removed)} removed, "
      f"{len(eco['NETS']) - len(new) - len(changed)} unchanged")
for fault in faults:
    print(f"FAIL {fault}")
print("ECO DEF FAIL" if faults else "ECO DEF PASS")
sys.exit(1 if faults else 0)
