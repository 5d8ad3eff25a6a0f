#!/usr/bin/env python3
# ====================================================================
# pin_table.py
# Each signal pin of a block's abstract LEF, with its place and its
# antenna figures, as a table for chip integration
# ====================================================================

"""Write a block's pins from its abstract LEF as a reStructuredText table.

For each signal pin: edge, layer, centre of its shape on the edge, size
and the antenna statements that the chip's antenna check reads (gate
area for inputs, diffusion area for outputs, partial metal area by
layer). The supply pins are summed up by layer and strap count.

The reader is strict, since the table goes to the chip: a pin with no
shape, more than one shape, a shape off the die's edge, a statement it
does not know or a LEF without MACRO or SIZE stops it with exit status
2, and no table is written.
"""

import argparse
import pathlib
import re
import sys

KNOWN = re.compile(r"(DIRECTION|USE|SHAPE|PORT|END|LAYER|RECT|ANTENNA\w+)\b")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_pins(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    size = None
    pins = []
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"SIZE (\S+) BY (\S+) ;$", text)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"PIN (\S+)$", text)
        if match:
            pin = {"name": match.group(1), "rects": [], "antenna": [], "line": number}
            continue
        if pin is None:
            continue
        if text == f"END {pin['name']}":
            pins.append(pin)
            pin = None
            continue
        if not KNOWN.match(text):
            fail(f"{path}:{number}: statement not understood in pin {pin['name']}: {text}")
        match = re.match(r"DIRECTION (\S+) ;$", text)
        if match:
            pin["direction"] = match.group(1)
        match = re.match(r"USE (\S+) ;$", text)
        if match:
            pin["use"] = match.group(1)
        match = re.match(r"LAYER (\S+) ;$", text)
        if match:
            layer = match.group(1)
        match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", text)
        if match:
            pin["rects"].append((layer, *map(float, match.groups())))
        if re.match(r"ANTENNAMODEL OXIDE\d ;$", text):
            continue
        if text.startswith("ANTENNA"):
            match = re.match(r"(ANTENNA\w+) ([0-9]+(?:\.[0-9]+)?)(?: LAYER (\S+))? ;$", text)
            if not match:
                fail(f"{path}:{number}: antenna statement not understood: {text}")
            pin["antenna"].append((match.group(1), float(match.group(2)), match.group(3)))
    if size is None:
        fail(f"{path}: no MACRO with a SIZE")
    if pin is not None:
        fail(f"{path}: pin {pin['name']} has no END")
    if not pins:
        fail(f"{path}: no PIN")
    return size, pins


def edge_of(rect, size, name):
    _, x0, y0, x1, y1 = rect
    width, height = size
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    fail(f"pin {name}: shape {rect[1:]} touches no edge of the die")


def antenna_text(pin):
    parts = []
    for kind, label in (("ANTENNAGATEAREA", "gate"), ("ANTENNADIFFAREA", "diffusion")):
        values = [value for name, value, _ in pin["antenna"] if name == kind]
        if values:
            parts.append(f"{label} {sum(values):.4f}")
    ratios = [value for name, value, _ in pin["antenna"] if name == "ANTENNAMAXAREACAR"]
    if ratios:
        parts.append(f"cumulative area ratio up to {max(ratios):.2f}")
    metal = {}
    for name, value, layer in pin["antenna"]:
        if name == "ANTENNAPARTIALMETALAREA":
            metal[layer] = metal.get(layer, 0.0) + value
    for layer, value in metal.items():
        parts.append(f"metal {value:.3f} on {layer}")
    return ", ".join(parts) if parts else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=pathlib.Path, help="abstract LEF of the block")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True, help="table to write")
    parser.add_argument("--title", default="Pins of the block", help="title of the table")
    parser.add_argument("--beside", type=pathlib.Path, help="earlier LEF whose antenna figures stand beside")
    parser.add_argument("--beside-label", default="earlier", help="name of the earlier LEF in the header")
    args = parser.parse_args()

    size, pins = read_pins(args.lef)
    earlier = None
    if args.beside:
        earlier_size, earlier_pins = read_pins(args.beside)
        if earlier_size != size:
            fail(f"{args.beside}: die {earlier_size} is not {size}")
        earlier = {pin["name"]: pin for pin in earlier_pins}
    rows = []
    supplies = []
    for pin in pins:
        if "direction" not in pin or "use" not in pin:
            fail(f"{args.lef}:{pin['line']}: pin {pin['name']} has no DIRECTION or USE")
        if not pin["rects"]:
            fail(f"{args.lef}:{pin['line']}: pin {pin['name']} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({rect[0] for rect in pin["rects"]})
            supplies.append((pin["name"], pin["use"].lower(), len(pin["rects"]), " ".join(layers)))
            continue
        if len(pin["rects"]) != 1:
            fail(f"{args.lef}:{pin['line']}: signal pin {pin['name']} has {len(pin['rects'])} shapes")
        rect = pin["rects"][0]
        edge, centre = edge_of(rect, size, pin["name"])
        rows.append((edge, centre, pin, rect))

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    out = [
        f".. Generated by flow/pin_table.py from {args.lef.as_posix()}",
        ".. Do not edit: make the table again from the committed LEF.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"Die {size[0]:.2f} x {size[1]:.2f} um, origin at its south-west corner. "
        f"{len(rows)} signal pins; the centre is y on the west and east edges and x on the "
        "south and north edges. Antenna figures in um2 as the LEF states them.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Direction",
        "     - Edge",
        "     - Layer",
        "     - Centre (um)",
        "     - Size (um)",
        "     - Antenna (um2)",
    ]
    if earlier is not None:
        out.append(f"     - Antenna in {args.beside_label} (um2)")
    for edge, centre, pin, rect in rows:
        layer, x0, y0, x1, y1 = rect
        out += [
            f"   * - ``{pin['name']}``",
            f"     - {pin['direction'].lower()}",
            f"     - {edge}",
            f"     - {layer}",
            f"     - {centre:.3f}",
            f"     - {x1 - x0:.2f} x {y1 - y0:.2f}",
            f"     - {antenna_text(pin)}",
        ]
        if earlier is not None:
            before = earlier.get(pin["name"])
            if before is None or before["rects"] != pin["rects"]:
                fail(f"{args.beside}: pin {pin['name']} is missing or has another shape")
            out.append(f"     - {antenna_text(before)}")
    out += ["", "Supply pins:", ""]
    for name, use, count, layers in supplies:
        out.append(f"- ``{name}`` ({use}): {count} straps on {layers}")
    args.output.write_text("\n".join(out) + "\n")
    print(f"{args.output}: {len(rows)} signal pins, {len(supplies)} supply pins")


if __name__ == "__main__":
    main()
