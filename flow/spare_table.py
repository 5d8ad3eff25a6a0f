# ====================================================================
# spare_table.py
# Spare island table of a routed layout
# ====================================================================
#
# python3 flow/spare_table.py ROUTED.def [--changes LIST] -o TABLE.rst
#
# LIST is the change list of a metal-only ECO (cell, master, island,
# lane, function), whose cells are then listed as in use.

import argparse
import re
import sys

KINDS = [
    ("inv",   "sg13g2_inv_2",    2),
    ("buf",   "sg13g2_buf_2",    1),
    ("nand",  "sg13g2_nand2_2",  2),
    ("nor",   "sg13g2_nor2_2",   2),
    ("aoi",   "sg13g2_a21oi_1",  1),
    ("oai",   "sg13g2_o21ai_1",  1),
    ("mux",   "sg13g2_mux2_1",   1),
    ("xor",   "sg13g2_xor2_1",   1),
    ("flop",  "sg13g2_sdfrbp_1", 2),
    ("tielo", "sg13g2_tielo",    4),
    ("tiehi", "sg13g2_tiehi",    1),
]

COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \S+")
SPARE = re.compile(r"^spare_(\d\d)_([a-z]+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit("spare_table: " + message)


# ====================================================================
# Layout
# ====================================================================

# Every line of COMPONENTS and of the net headers must parse. The
# routing of a net is skipped.
def read_layout(path):
    dbu = None
    islands = {}
    clocks = {}
    section = None
    statement = ""
    first = 0
    try:
        handle = open(path)
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(text.split()[3])
                elif re.match(r"^(COMPONENTS|NETS) \d+ ;$", text):
                    section = text.split()[0]
                continue
            if text == "END " + section:
                if statement:
                    fail("%s:%d: unfinished statement" % (path, first))
                section = None
                continue
            if not statement:
                if not text.startswith("- "):
                    fail("%s:%d: unparsed line: %s" % (path, number, text))
                first = number
                statement = text
            elif section == "COMPONENTS" or not statement.endswith("\0"):
                if section == "NETS" and text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")):
                    statement += "\0"
                elif text.startswith(("(", "+")):
                    statement += " " + text
                else:
                    fail("%s:%d: unparsed line: %s" % (path, number, text))
            elif not text.startswith(("NEW ", "+ ")) and text != ";":
                fail("%s:%d: unparsed line: %s" % (path, number, text))
            if not text.endswith(";"):
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    fail("%s:%d: unparsed component: %s" % (path, first, statement))
                name, master, options = match.groups()
                spare = SPARE.match(name)
                if spare:
                    place = PLACEMENT.search(options)
                    if not place:
                        fail("%s:%d: spare cell %s is not placed" % (path, first, name))
                    islands.setdefault(spare.group(1), []).append(
                        (spare.group(2), master, int(place.group(1)), int(place.group(2)), name))
                elif name.startswith("spare_"):
                    fail("%s:%d: spare cell name not understood: %s" % (path, first, name))
            else:
                head = statement.split("\0")[0].partition(" + ")[0].rstrip(" ;")
                for instance, pin in CONNECTION.findall(head):
                    if pin == "CLK" and SPARE.match(instance):
                        clocks[instance] = head.split()[1]
            statement = ""
    if dbu is None:
        fail("%s: no UNITS DISTANCE MICRONS" % path)
    if not islands:
        fail("%s: no spare island" % path)
    return dbu, islands, clocks


# ====================================================================
# Table
# ====================================================================

def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, dbu, islands, clocks):
    masters = {kind: master for kind, master, _ in KINDS}
    rows = []
    for island in sorted(islands):
        cells = islands[island]
        counts = {}
        for kind, master, x, y, name in cells:
            if kind not in masters:
                fail("island %s: %s is of no known kind" % (island, name))
            if master != masters[kind]:
                fail("island %s: %s is %s, not %s" % (island, name, master, masters[kind]))
            counts[kind] = counts.get(kind, 0) + 1
        missing = [kind for kind, _, _ in KINDS if kind not in counts]
        if missing:
            fail("island %s has no %s" % (island, ", ".join(missing)))
        flops = sorted(name for kind, _, _, _, name in cells if kind == "flop")
        unclocked = [name for name in flops if name not in clocks]
        if unclocked:
            fail("island %s: %s on no clock net" % (island, ", ".join(unclocked)))
        x = min(cell[2] for cell in cells) / dbu
        y = min(cell[3] for cell in cells) / dbu
        rows.append([island, "%.2f" % x, "%.2f" % y] + [counts[kind] for kind, _, _ in KINDS]
                    + [", ".join(sorted(set(clocks[name] for name in flops)))])

    lines = [
        ".. Generated by flow/spare_table.py from the routed layout. Do not edit: make spare-table writes it again.",
        "",
        "Spare cells of the spare-cell base",
        "==================================",
        "",
        "This table is generated by flow/spare_table.py from the routed layout of the base.",
        "",
        "1. Cells of an island",
        "---------------------",
        "",
        "Every island is planned with the cells below.",
        "",
    ]
    lines += simple_table(["Kind", "Cell", "Count"], [[kind, master, count] for kind, master, count in KINDS])
    lines += [
        "",
        "2. Islands",
        "----------",
        "",
        "The routed layout holds %d islands. Each is listed with the lower left corner of its cells in um, its cells "
        "by kind and the clock nets of its two flip-flops." % len(rows),
        "",
    ]
    lines += simple_table(["Island", "x", "y"] + [kind for kind, _, _ in KINDS] + ["Clock net"], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(rows)


# ====================================================================
# Spares after a metal-only ECO
# ====================================================================

SPARE_KINDS = [kind for kind, _, _ in KINDS if kind not in ("tielo", "tiehi")]


# Every row must name a spare cell of the layout with its master and
# island
def read_changes(path, islands):
    cells = {name: (island, kind, master) for island, members in islands.items()
             for kind, master, _, _, name in members}
    try:
        handle = open(path)
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "cell\tmaster\tisland\tlane\tfunction":
        fail("%s: the header is not cell, master, island, lane, function" % path)
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[3].isdigit() or not fields[4].strip():
            fail("%s:%d: unparsed row: %s" % (path, number, line))
        name, master, island, lane, function = fields
        if name not in cells:
            fail("%s:%d: %s is no spare cell of the layout" % (path, number, name))
        if cells[name][0] != island or cells[name][2] != master:
            fail("%s:%d: %s is %s of island %s" % (path, number, name, cells[name][2], cells[name][0]))
        if cells[name][1] not in SPARE_KINDS:
            fail("%s:%d: %s is a tie cell" % (path, number, name))
        if name in used:
            fail("%s:%d: %s listed twice" % (path, number, name))
        used[name] = (island, cells[name][1], int(lane), function.strip())
    if not used:
        fail("%s lists no cell" % path)
    return used


def count_of(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def write_changes(path, dbu, islands, used):
    in_use = sorted(((island, name, kind, lane, function) for name, (island, kind, lane, function) in used.items()),
                    key=lambda row: (row[0], SPARE_KINDS.index(row[2]), row[1]))
    rows = []
    totals = [0] * len(SPARE_KINDS)
    for island in sorted(islands):
        cells = islands[island]
        left = [sum(1 for kind, _, _, _, name in cells if kind == spare and name not in used) for spare in SPARE_KINDS]
        totals = [total + count for total, count in zip(totals, left)]
        rows.append([island, "%.2f" % (min(cell[2] for cell in cells) / dbu), "%.2f" % (min(cell[3] for cell in cells) / dbu)]
                    + left + [sum(left)])
    rows.append(["Total", "", ""] + totals + [sum(totals)])
    lanes = sorted(set(row[3] for row in in_use))

    lines = [
        ".. Generated by flow/spare_table.py from the routed layout and the ECO's change list. Do not edit: "
        "make bad-spare-table writes it again.",
        "",
        "Spare cells of the bad-pixel ECO",
        "================================",
        "",
        "This table is generated by flow/spare_table.py from the routed layout of the ECO and its change list. "
        "The spare cells keep their names and places, and the ECO connects those listed in section 2.",
        "",
        "1. Cells of an island",
        "---------------------",
        "",
        "Every island is planned with the cells below.",
        "",
    ]
    lines += simple_table(["Kind", "Cell", "Count"], [[kind, master, count] for kind, master, count in KINDS])
    lines += [
        "",
        "2. Spares in use",
        "----------------",
        "",
        "The ECO uses %s from %s, for %s %s. Each is listed with its island, kind, lane and function."
        % (count_of(len(in_use), "spare cell"), count_of(len(set(row[0] for row in in_use)), "island"),
           "lane" if len(lanes) == 1 else "lanes", ", ".join(str(lane) for lane in lanes)),
        "",
    ]
    lines += simple_table(["Island", "Cell", "Kind", "Lane", "Function"], [list(row) for row in in_use])
    lines += [
        "",
        "3. Spares left",
        "--------------",
        "",
        "The spares left for a later change are listed by island and kind, with the lower left corner of the island's "
        "cells in um. Tie cells are not counted.",
        "",
    ]
    lines += simple_table(["Island", "x", "y"] + SPARE_KINDS + ["All"], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(set(row[0] for row in in_use))


parser = argparse.ArgumentParser(description="Spare island table of a routed layout")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("-o", "--output", required=True, help="reStructuredText table to write")
parser.add_argument("--changes", help="change list of a metal-only ECO")
arguments = parser.parse_args()
dbu, islands, clocks = read_layout(arguments.layout)
if arguments.changes:
    used = read_changes(arguments.changes, islands)
    count = write_changes(arguments.output, dbu, islands, used)
    print("spare_table: %d of %d islands in use, written to %s" % (count, len(islands), arguments.output))
else:
    count = write_table(arguments.output, dbu, islands, clocks)
    print("spare_table: %d islands written to %s" % (count, arguments.output))
