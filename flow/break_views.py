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


def pin_block(text, pin, where):
    start = text.find(f'\n    pin("{pin}") {{\n')
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        sys.exit(f"no pin {pin} in {where}")
    return start, end + len("\n    }")


def put_back_groups(text, pins, donor_path):
    donor = pathlib.Path(donor_path).read_text()
    templates = []
    for pin in pins:
        start, end = pin_block(donor, pin, donor_path)
        block = donor[start:end]

        # The donor's tables keep their own grids under new template names
        for name in sorted(set(re.findall(r"\((template_\d+)\)", block))):
            definition = re.search(rf"\n  lu_table_template\({name}\) \{{.*?\n  \}}", donor, re.S)
            if not definition:
                sys.exit(f"no template {name} in {donor_path}")
            templates.append(definition.group(0).replace(f"({name})", f"(release_{name})"))
        block = re.sub(r"\((template_\d+)\)", r"(release_\1)", block)

        start, end = pin_block(text, pin, "the view")
        text = text[:start] + block + text[end:]
        print(f"{pin}: {len(re.findall(r'timing_type', block))} timing groups put back from {donor_path}")
    last = list(re.finditer(r"\n  lu_table_template\(\w+\) \{.*?\n  \}", text, re.S))
    if not last:
        sys.exit("the view has no table template")
    at = last[-1].end()
    return text[:at] + "".join(templates) + text[at:]


def drop_groups(text, pin, related):
    start, end = pin_block(text, pin, "the view")
    block = text[start:end]
    groups = list(re.finditer(r"\n      timing\(\) \{\n        related_pin : \"" + re.escape(related)
                              + r"\";\n.*?\n      \}", block, re.S))
    if not groups:
        sys.exit(f"pin {pin} has no timing group from {related}")
    for group in reversed(groups):
        block = block[:group.start()] + block[group.end():]
    print(f"{pin}: {len(groups)} timing groups from {related} dropped")
    return text[:start] + block + text[end:]


def main():
    kind, name, value, source, target = sys.argv[1:6]
    text = pathlib.Path(source).read_text()
    if kind == "setup":
        text = add_to_setup(text, name, float(value))
    elif kind == "move":
        text = move_pin(text, name, float(value))
    elif kind == "groups":
        text = put_back_groups(text, name.split(","), value)
    elif kind == "drop":
        text = drop_groups(text, name, value)
    else:
        sys.exit(f"unknown fault {kind}: setup, move, groups or drop")
    pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(target).write_text(text)


if __name__ == "__main__":
    main()
