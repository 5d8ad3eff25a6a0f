# ====================================================================
# gated_banks.py
# Registers by unit and clock gating of a routed layout
# ====================================================================
#
# python3 flow/gated_banks.py --def DEF --netlist V --lefs "A.lef B.lef" --run RUN --output PNG

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as trace_tools  # noqa: E402

WIDTH      = 1000
MARGIN     = 15.0
CHAR_WIDTH = 7.5
ROW_PIXELS = 18

REGISTER_PIXELS = 2
GATE_PIXELS     = 6

UNGATED_COLOUR = "#d0d0d0"
GATE_COLOUR    = "#000000"

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
UNPLACED  = re.compile(r"\+ UNPLACED\b")

# ====================================================================
# Units and colours
# ====================================================================

# Units by the first level of the instance name. Names that match none
# (AHB-Lite target, status synchronizer, resets, spare flops) go to
# other.
UNITS = [
    ("g_segment",          "#1f77b4", "line segments"),
    ("g_aligner",          "#ff7f0e", "aligners"),
    ("g_bank",             "#2ca02c", "interpolator banks"),
    ("g_sorter",           "#000080", "lane sorters"),
    ("u_defect_compare",   "#ff00ff", "defect compare"),
    ("u_region_map",       "#008080", "region map"),
    ("u_candidate_fifo",   "#800000", "candidate FIFO"),
    ("u_candidate_packer", "#d62728", "candidate packer"),
    ("u_config_sync",      "#ffd700", "configuration sync"),
    ("u_config_registers", "#bcbd22", "configuration registers"),
    ("u_tap_setup",        "#9467bd", "tap setup"),
    ("u_run_control",      "#7cfc00", "run control"),
    ("u_pixel_input",      "#17becf", "pixel input"),
    ("other",              "#8c564b", "other"),
]


def unit_of(name):
    head = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    for unit, _, _ in UNITS:
        if head == unit:
            return unit
    return "other"


def colour_value(text):
    return int(text.lstrip("#"), 16) | 0xff000000


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ====================================================================
# Layout
# ====================================================================

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) == 2:
                    macro = fields[1]
                    macros[macro] = [None, ""]
                elif macro is None:
                    continue
                elif fields[0] == "END" and fields[1:] == [macro]:
                    if macros[macro][0] is None:
                        fail("%s: macro %s has no SIZE" % (path, macro))
                    macro = None
                elif fields[0] == "SIZE":
                    try:
                        macros[macro][0] = (float(fields[1]), float(fields[3]))
                    except (ValueError, IndexError):
                        fail("%s:%d: unparsed SIZE: %s" % (path, number, line.strip()))
                elif fields[0] == "CLASS":
                    macros[macro][1] = fields[1].rstrip(";")
    if not macros:
        fail("no macro in the LEFs")
    return macros


def placed_box(size, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Die and the placed components, up to the end of the COMPONENTS section
def read_def(path, macros):
    die = None
    units = None
    components = {}
    inside = False
    statement = ""
    first = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                fields = text.split()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    if units is None:
                        fail("%s:%d: DIEAREA before UNITS" % (path, number))
                    points = [float(value) / units for value in fields if value not in ("DIEAREA", "(", ")", ";")]
                    die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif re.match(r"^COMPONENTS \d+ ;$", text):
                    inside = True
                continue
            if text == "END COMPONENTS":
                if statement:
                    fail("%s:%d: unfinished statement" % (path, first))
                break

            if not statement:
                if not text.startswith("- "):
                    fail("%s:%d: unparsed line: %s" % (path, number, text))
                first = number
            statement = (statement + " " + text).strip()
            if not text.endswith(";"):
                continue
            fields = statement.split()
            name, master = fields[1].replace("\\", ""), fields[2]
            if master not in macros:
                fail("%s:%d: master %s of %s is in none of the LEFs" % (path, first, master, name))
            place = PLACEMENT.search(statement)
            if place:
                components[name] = (master, placed_box(macros[master][0], int(place.group(1)) / units,
                                                       int(place.group(2)) / units, place.group(3)))
            elif not UNPLACED.search(statement):
                fail("%s:%d: unparsed component: %s" % (path, first, statement))
            statement = ""
        else:
            fail("%s: no END COMPONENTS" % path)
    if units is None or die is None:
        fail("%s: no UNITS or DIEAREA" % path)
    if not components:
        fail("%s: no placed component" % path)
    return die, components


# ====================================================================
# Drawing
# ====================================================================

class Picture:

    def __init__(self, die, legend_rows):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.die = die
        self.scale = (die.width() + 2 * MARGIN) / WIDTH
        self.row = ROW_PIXELS * self.scale
        self.box = db.DBox(die.left - MARGIN, die.bottom - MARGIN - (legend_rows + 0.5) * self.row,
                           die.right + MARGIN, die.top + MARGIN + 1.5 * self.row)
        self.layers = {}

    def layer(self, key, fill, frame=None, hollow=False, width=1):
        if key not in self.layers:
            index = len(self.layers) + 1
            self.layers[key] = (self.layout.layer(index, 0), index, fill, frame or fill, hollow, width)
        return self.top.shapes(self.layers[key][0])

    # A mark grows about its centre to the least size that shows
    def mark(self, box, pixels):
        least = pixels * self.scale
        return box.enlarged(max(0.0, 0.5 * (least - box.width())), max(0.0, 0.5 * (least - box.height())))

    def text(self, x, y, string, halign=db.HAlign.HAlignLeft):
        text = db.DText(string, x, y)
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.layer("label", "#000000", width=0).insert(text)

    def legend_row(self, row):
        return self.die.bottom - MARGIN - (row + 0.5) * self.row

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "0")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index

        # Later layers are drawn over earlier ones
        view.clear_layers()
        for _, number, fill, frame, hollow, width in sorted(self.layers.values(), key=lambda item: item[1]):
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/0@%d" % (number, index + 1)
            properties.fill_color = colour_value(fill)
            properties.frame_color = colour_value(frame)
            properties.dither_pattern = 1 if hollow else 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(self.box.height() / self.scale)
        view.save_image_with_options(path, WIDTH, height, 1, 1, 0, self.box, False)
        return height

    # A macro name wider than its macro is broken at a dot onto two lines
    def outlines(self, macros):
        self.layer("die", "#000000", hollow=True).insert(self.die)
        frame = self.layer("macro", "#000000", hollow=True, width=2)
        for name, box in macros:
            frame.insert(box)
            lines = [name]
            if len(name) * CHAR_WIDTH * self.scale > 0.9 * box.width():
                dots = [index for index, char in enumerate(name) if char == "."]
                cut = min(dots, key=lambda index: abs(2 * index - len(name)))
                lines = [name[:cut], name[cut:]]
            centre = box.center()
            for number, line in enumerate(lines):
                offset = (0.5 * (len(lines) - 1) - number) * 0.7 * self.row
                self.text(centre.x, centre.y + offset, line, db.HAlign.HAlignCenter)


# ====================================================================
# Main
# ====================================================================

parser = argparse.ArgumentParser(prog="gated_banks.py", description="Registers by unit and clock gating")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs, space separated")
parser.add_argument("--run", default="", help="run named in the title")
parser.add_argument("--clock", action="append", default=[], help="clock port (clk_pix and clk_fab unless given)")
parser.add_argument("--output", required=True, help="PNG to write")
arguments = parser.parse_args()
ports = arguments.clock or ["clk_pix", "clk_fab"]

try:
    # Clock trace: ports, buffers, inverters and gates to every register
    netlist = trace_tools.Netlist(Path(arguments.netlist))
    trace = trace_tools.ClockTrace(netlist, ports)
    gates = sorted(name for name, cell in netlist.cells.items() if trace_tools.GATE.match(cell))
    for name in gates:
        if name not in trace.gates:
            fail("%s: clock gate %s is reached from no clock port" % (arguments.netlist, name))

    # Places, and the netlist held to the layout
    macros = read_lefs(arguments.lefs.split())
    die, components = read_def(arguments.layout, macros)
    for name in sorted(trace.registers) + gates:
        if name not in components:
            fail("%s: %s of the netlist is not placed here" % (arguments.layout, name))
        if components[name][0] != netlist.cells[name]:
            fail("%s: %s is %s here, %s in the netlist" % (arguments.layout, name, components[name][0],
                                                          netlist.cells[name]))
    placed = sum(1 for master, _ in components.values() if trace_tools.FLOP.match(master))
    if placed != len(trace.registers):
        fail("%s: %d registers placed, %d in the netlist" % (arguments.layout, placed, len(trace.registers)))
    blocks = sorted((name, box) for name, (master, box) in components.items() if macros[master][1] == "BLOCK")
    if not blocks:
        fail("%s: no macro" % arguments.layout)
except (trace_tools.BreakdownError, Failure, OSError, UnicodeDecodeError) as error:
    sys.exit("gated_banks: FAIL %s" % error)

# Counts by unit
gated = {unit: [] for unit, _, _ in UNITS}
ungated = {unit: [] for unit, _, _ in UNITS}
for name, (_, levels) in trace.registers.items():
    (gated if levels > 0 else ungated)[unit_of(name)].append(components[name][1])
gate_count = {unit: 0 for unit, _, _ in UNITS}
for name in gates:
    gate_count[unit_of(name)] += 1

print("%-20s %9s %7s %8s %6s" % ("unit", "registers", "gated", "ungated", "gates"))
for unit, _, _ in UNITS:
    print("%-20s %9d %7d %8d %6d" % (unit, len(gated[unit]) + len(ungated[unit]), len(gated[unit]),
                                     len(ungated[unit]), gate_count[unit]))
total_gated = sum(map(len, gated.values()))
total_ungated = sum(map(len, ungated.values()))
print("%-20s %9d %7d %8d %6d" % ("total", total_gated + total_ungated, total_gated, total_ungated, len(gates)))

# Ungated registers below, then the gated ones, larger units first
columns = 3
rows = -(-(len(UNITS) + 3) // columns)
picture = Picture(die, rows + 1.5)
shapes = picture.layer("ungated", UNGATED_COLOUR)
for boxes in ungated.values():
    for box in boxes:
        shapes.insert(picture.mark(box, REGISTER_PIXELS))
for unit, colour, _ in sorted(UNITS, key=lambda entry: -len(gated[entry[0]])):
    shapes = picture.layer(unit, colour)
    for box in gated[unit]:
        shapes.insert(picture.mark(box, REGISTER_PIXELS))
shapes = picture.layer("gate", GATE_COLOUR)
for name in gates:
    shapes.insert(picture.mark(components[name][1], GATE_PIXELS))
picture.outlines([(name.replace("\\", ""), box) for name, box in blocks])
run = ", " + arguments.run if arguments.run else ""
picture.text(die.left, die.top + MARGIN + 0.6 * picture.row,
             "compare_engine%s: registers by unit and clock gating" % run)

# Legend, three columns under the die, with gated of all registers
entries = [(unit, "%s, %d of %d" % (label, len(gated[unit]), len(gated[unit]) + len(ungated[unit])))
           for unit, _, label in UNITS]
entries.append(("ungated", "ungated registers, %d" % total_ungated))
entries.append(("gate", "clock gate cells, %d" % len(gates)))
entries.append(("macro", "SRAM macros, %d" % len(blocks)))
column_width = (die.width() + 2 * MARGIN) / columns
swatch = 2.0 * picture.row
for position, (key, label) in enumerate(entries):
    x = die.left + (position // rows) * column_width
    y = picture.legend_row(position % rows)
    box = db.DBox(x, y - 0.3 * picture.row, x + swatch, y + 0.3 * picture.row)
    if key == "gate":
        box = db.DBox(x + 0.5 * swatch - 0.3 * picture.row, box.bottom, x + 0.5 * swatch + 0.3 * picture.row, box.top)
    picture.top.shapes(picture.layers[key][0]).insert(box)
    picture.text(x + swatch + 0.4 * picture.row, y, label)
picture.text(die.left, picture.legend_row(rows + 0.5),
             "Registers in colour are clocked through one or more clock gates (sg13g2_slgcp_1, sg13g2_lgcp_1). "
             "Counts are gated of all.")

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
height = picture.save(arguments.output)
print("%d by %d pixels, %s" % (WIDTH, height, arguments.output))
