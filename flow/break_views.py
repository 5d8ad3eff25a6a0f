#!/usr/bin/env python3
# ====================================================================
# break_views.py
# Broken copies of the views for the negative check
# ====================================================================

import pathlib
import re
import sys


def add_to_setup(text, pin, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the Liberty")
    end = text.find('\n    pin(', start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]

    # Every table of the first setup group of the pin
    group = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : setup_rising;.*?\n      \}", body, re.S)
    if not group:
        sys.exit(f"pin {pin} has no setup group")

    def shifted(values):
        return ",".join(f"{float(value) + delta:.5f}" for value in values.group(1).split(","))

    edited, count = re.subn(r'(?<=")([-\d.e,]+)(?=")', shifted, group.group(0))
    if count == 0:
        sys.exit(f"no table in the setup group of {pin}")
    print(f"{pin}: {delta * 1000:.0f} ps added to {count} rows of its setup tables")
    return text[:start] + body[:group.start()] + edited + body[group.end():] + text[end:]


def move_pin(text, pin, distance):
    start = text.find(f"\n  PIN {pin}\n")
    end = text.find(f"\n  END {pin}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"no pin {pin} in the LEF")

    def shifted(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x1:g} {y1 + distance:g} {x2:g} {y2 + distance:g} ;"

    edited, count = re.subn(r"RECT\s+([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)\s*;", shifted, text[start:end])
    if count == 0:
        sys.exit(f"pin {pin} has no rectangle")
    print(f"{pin}: {count} rectangles moved {distance:g} um in y")
    return text[:start] + edited + text[end:]


def main():
    kind, name, amount, source, target = sys.argv[1:6]
    text = pathlib.Path(source).read_text()
    if kind == "setup":
        text = add_to_setup(text, name, float(amount))
    elif kind == "move":
        text = move_pin(text, name, float(amount))
    else:
        sys.exit(f"unknown fault {kind}: setup or move")
    pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(target).write_text(text)


if __name__ == "__main__":
    main()
