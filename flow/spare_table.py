# ====================================================================
# spare_table.py
# Spare island table of a routed layout
# ====================================================================
#
# python3 flow/spare_table.py ROUTED.def -o TABLE.rst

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


parser = argparse.ArgumentParser(description="Spare island table of a routed layout")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("-o", "--output", required=True, help="reStructuredText table to write")
arguments = parser.parse_args()
dbu, islands, clocks = read_layout(arguments.layout)
count = write_table(arguments.output, dbu, islands, clocks)
print("spare_table: %d islands written to %s" % (count, arguments.output))
