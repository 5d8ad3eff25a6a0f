# ====================================================================
# eco_spare_picture.py
# Spare cells and wiring of a metal-only ECO
# ====================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH         = 1600
MARGIN        = 15.0
ZOOM_MARGIN   = 20.0
LOWER_PIXELS  = 720
ROW_PIXELS    = 18
CHAR_WIDTH    = 7.5
PIXEL_BITS    = 8

CELL_MARKER   = 4
REGISTER_MARK = 6
WIRE_PIXELS   = 1
ISLAND_GROWTH = 2.0

LANE_COLOURS   = ("#0072b2", "#e69f00", "#009e73", "#cc79a7")
CHANGED_COLOUR = "#303030"
CELL_COLOUR    = "#dcdcdc"
CELL_FRAME     = "#b4b4b4"
UNUSED_COLOUR  = "#f6efcf"
UNUSED_FRAME   = "#9a9a9a"
ISLAND_COLOUR  = "#505050"
MACRO_FILL     = "#f0f0f0"

CELLS_HEADER = ["cell", "master", "island", "lane", "function"]
NETS_HEADER  = ["net", "state", "fanout", "pins"]

SPARE       = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+)$")
PIXEL_OUT   = re.compile(r"^g_sorter\[(\d+)\]\.u_sorter\.pixel_out\[(\d+)\]")
HIT         = re.compile(r"^u_defect_compare\.hit\[(\d+)\]")
PLACEMENT   = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
UNPLACED    = re.compile(r"\+ UNPLACED\b")
CONNECTION  = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

TREE_KINDS   = ("nor", "nand", "aoi", "oai")
EAST_KINDS   = ("flop", "mux")
TIE_KINDS    = ("tielo", "tiehi")


def fail(message):
    sys.exit("eco_spare_picture: " + message)


def colour_value(text):
    return int(text.lstrip("#"), 16) | 0xff000000


def plain(name):
    return name.replace("\\", "")


# ====================================================================
# Change lists
# ====================================================================

def read_table(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    if not lines or lines[0].split("\t") != header:
        fail("%s: the header is not %s" % (path, " ".join(header)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(field.strip() for field in fields):
            fail("%s:%d: unparsed row: %s" % (path, number, line))
        rows.append((number, fields))
    if not rows:
        fail("%s lists nothing" % path)
    return rows


def read_cells(path):
    cells = {}
    for number, (name, master, island, lane, function) in read_table(path, CELLS_HEADER):
        spare = SPARE.match(name)
        if not spare:
            fail("%s:%d: %s is no spare cell" % (path, number, name))
        if spare.group(1) != island:
            fail("%s:%d: %s is not of island %s" % (path, number, name, island))
        if not lane.isdigit() or int(lane) >= len(LANE_COLOURS):
            fail("%s:%d: lane %s is not one of 0 to %d" % (path, number, lane, len(LANE_COLOURS) - 1))
        if name in cells:
            fail("%s:%d: %s listed twice" % (path, number, name))
        cells[name] = (master, island, spare.group(2), int(lane), function)
    return cells


def read_nets(path):
    nets = {}
    for number, (name, state, fanout, pins) in read_table(path, NETS_HEADER):
        if state not in ("new", "changed"):
            fail("%s:%d: state %s is neither new nor changed" % (path, number, state))
        if not fanout.isdigit():
            fail("%s:%d: fanout %s is not a count" % (path, number, fanout))
        if name in nets:
            fail("%s:%d: %s listed twice" % (path, number, name))
        connections = set()
        for pin in pins.split():
            instance, _, terminal = pin.rpartition("/")
            if not instance or not terminal:
                fail("%s:%d: pin %s is not INSTANCE/PIN" % (path, number, pin))
            connections.add((instance, terminal))
        nets[name] = (state, connections)
    return nets


# ====================================================================
# Layout
# ====================================================================

# Size, class and pin names of every macro
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            fail("%s: %s" % (path, error.strerror))
        with handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) == 2:
                    macro = fields[1]
                    macros[macro] = {"size": None, "class": "", "pins": set()}
                elif macro is None:
                    continue
                elif fields[0] == "END" and fields[1:] == [macro]:
                    if macros[macro]["size"] is None:
                        fail("%s: macro %s has no SIZE" % (path, macro))
                    macro = None
                elif fields[0] == "SIZE":
                    macros[macro]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "CLASS":
                    macros[macro]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif fields[0] == "PIN" and len(fields) == 2:
                    macros[macro]["pins"].add(fields[1])
    if not macros:
        fail("no macro in the LEFs")
    return macros


def placed_box(size, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Every component statement must parse, and only the nets asked for are
# kept with their connections and routing
def read_def(path, macros, net_names):
    die = None
    units = None
    components = {}
    nets = {}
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
                fields = text.split()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    if units is None:
                        fail("%s:%d: DIEAREA before UNITS" % (path, number))
                    points = [float(value) / units for value in fields if value not in ("DIEAREA", "(", ")", ";")]
                    die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif re.match(r"^(COMPONENTS|NETS) \d+ ;$", text):
                    section = fields[0]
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
                if section == "NETS" and text.split()[1] not in net_names:
                    if not text.endswith(";"):
                        statement = "\0"
                    continue
            elif statement == "\0":
                if text.endswith(";"):
                    statement = ""
                continue
            statement = (statement + " " + text).strip()
            if not text.endswith(";"):
                continue

            # Components
            if section == "COMPONENTS":
                fields = statement.split()
                name, master = fields[1], fields[2]
                if master not in macros:
                    fail("%s:%d: master %s of %s is in none of the LEFs" % (path, first, master, name))
                place = PLACEMENT.search(statement)
                if place:
                    components[name] = (master, placed_box(macros[master]["size"], int(place.group(1)) / units,
                                                           int(place.group(2)) / units, place.group(3)))
                elif not UNPLACED.search(statement):
                    fail("%s:%d: unparsed component: %s" % (path, first, statement))
                statement = ""
                continue

            # Nets of the change list
            head, _, rest = statement.partition(" + ")
            nets[head.split()[1]] = (set(CONNECTION.findall(head)), "+ " + rest if rest else "")
            statement = ""
    if units is None or die is None:
        fail("%s: no UNITS or DIEAREA" % path)
    if not components:
        fail("%s: no placed component" % path)
    return die, units, components, nets


# Centre lines and patches of one net's routing, vias left out
def route_boxes(text, units):
    boxes = []
    for part in text.rstrip(" ;").split("+ ")[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        for piece in " ".join(tokens[1:]).split(" NEW "):
            tokens = piece.split()
            last = None
            virtual = False
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1:index + 3]
                    point = db.DPoint(last.x if x == "*" else float(x) / units,
                                      last.y if y == "*" else float(y) / units)
                    if last is not None and not virtual:
                        boxes.append(db.DBox(last, point))
                    last = point
                    virtual = False
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    left, bottom, right, top = [float(value) / units for value in tokens[index + 2:close]]
                    boxes.append(db.DBox(last.x + left, last.y + bottom, last.x + right, last.y + top))
                    index = close + 1
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                else:
                    index += 1
    return boxes


# ====================================================================
# Drawing
# ====================================================================

class Panel:

    def __init__(self, picture, window, trans):
        self.picture = picture
        self.window = window
        self.trans = trans
        self.frame = trans * window
        self.pixel = picture.scale / trans.mag

    # A marker grows about its centre to the least size that shows here
    def marker(self, box, pixels):
        least = pixels * self.pixel
        return box.enlarged(max(0.0, 0.5 * (least - box.width())), max(0.0, 0.5 * (least - box.height())))

    def box(self, key, box, pixels=0):
        clipped = self.marker(box, pixels) & self.window
        if not clipped.empty():
            self.picture.shapes(key).insert(self.trans * clipped)

    def text(self, point, string, halign=db.HAlign.HAlignLeft):
        if self.window.contains(point):
            self.picture.text(self.trans * point, string, halign)


class Picture:

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.layers = {}
        self.scale = 1.0
        self.box = db.DBox()

    def style(self, key, fill, frame=None, hollow=False, width=1):
        self.styles[key] = (len(self.styles) + 1, fill, frame or fill, hollow, width)

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(self.styles[key][0], 0)
        return self.top.shapes(self.layers[key])

    def text(self, point, string, halign=db.HAlign.HAlignLeft):
        text = db.DText(string, point.x, point.y)
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.shapes("label").insert(text)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "0")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index

        # Later styles are drawn over earlier ones
        view.clear_layers()
        for key, (number, fill, frame, hollow, width) in sorted(self.styles.items(), key=lambda item: item[1][0]):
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


def define_styles(picture):
    picture.style("cell", CELL_COLOUR)
    picture.style("zoom_cell", CELL_COLOUR, CELL_FRAME)
    picture.style("macro", MACRO_FILL, "#000000", width=2)
    picture.style("unused", UNUSED_COLOUR, UNUSED_FRAME)
    picture.style("island", ISLAND_COLOUR, hollow=True)
    picture.style("changed_wire", CHANGED_COLOUR)
    for lane, colour in enumerate(LANE_COLOURS):
        picture.style("wire_%d" % lane, colour)
    for lane, colour in enumerate(LANE_COLOURS):
        picture.style("hit_%d" % lane, colour, "#000000", width=3)
        picture.style("used_%d" % lane, colour, "#000000")
    for lane, colour in enumerate(LANE_COLOURS):
        picture.style("pixel_out_%d" % lane, "#ffffff", colour, width=2)
    picture.style("frame", "#000000", hollow=True, width=2)
    picture.style("label", "#000000", width=0)


# Fit a window into a pixel box, keeping its aspect
def magnification(window, pixels_wide, pixels_high, scale):
    return min(pixels_wide * scale / window.width(), pixels_high * scale / window.height())


def draw_panel(panel, components, macros, islands, used, registers, wires, detail):
    for name in sorted(components):
        master, box = components[name]
        kind = macros[master]["class"]
        if kind.endswith("SPACER") or name in used or SPARE.match(name):
            continue
        if kind.startswith("BLOCK"):
            panel.box("macro", box)
            shown = box & panel.window
            labels = [label for label in (plain(name), plain(name).split(".")[0])
                      if len(label) * CHAR_WIDTH * panel.pixel < 0.95 * shown.width()]
            if labels and shown.height() > ROW_PIXELS * panel.pixel:
                panel.text(shown.center(), labels[0], db.HAlign.HAlignCenter)
        elif box.overlaps(panel.window):
            panel.box("zoom_cell" if detail else "cell", box)

    for number, (outline, members) in sorted(islands.items()):
        for name in members:
            if SPARE.match(name).group(2) in TIE_KINDS:
                panel.box("zoom_cell" if detail else "cell", components[name][1])
            elif name not in used:
                panel.box("unused", components[name][1], CELL_MARKER if detail else 0)
        panel.box("island", outline)
        panel.text(db.DPoint(outline.left, outline.top + 0.7 * ROW_PIXELS * panel.pixel), number)

    for key, boxes in wires:
        for box in boxes:
            panel.box(key, box, WIRE_PIXELS)
    for name in sorted(used):
        panel.box("used_%d" % used[name][3], components[name][1], CELL_MARKER)
    for key, box in registers:
        panel.box(key, box, REGISTER_MARK)
    panel.picture.shapes("frame").insert(panel.frame)


# ====================================================================
# Main
# ====================================================================

parser = argparse.ArgumentParser(prog="eco_spare_picture.py", description="Spare cells and wiring of a metal-only ECO")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the ECO")
parser.add_argument("--cells", required=True, help="change list of cells: cell, master, island, lane, function")
parser.add_argument("--nets", required=True, help="change list of nets: net, state, fanout, pins")
parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs, space separated")
parser.add_argument("--title", required=True)
parser.add_argument("--output", required=True, help="PNG to write")
arguments = parser.parse_args()

# Change lists and layout
used = read_cells(arguments.cells)
listed_nets = read_nets(arguments.nets)
macros = read_lefs(arguments.lefs.split())
die, units, components, routed = read_def(arguments.layout, macros, set(listed_nets))

# Every listed cell and net must be in the layout as listed, or the
# lists do not belong to this DEF
for name in sorted(used):
    if name not in components:
        fail("%s: spare cell %s of the change list is not placed here" % (arguments.layout, name))
    if components[name][0] != used[name][0]:
        fail("%s: %s is %s, not %s as listed" % (arguments.layout, name, components[name][0], used[name][0]))
for name in sorted(listed_nets):
    if name not in routed:
        fail("%s: net %s of the change list is not here" % (arguments.layout, name))
    if routed[name][0] != listed_nets[name][1]:
        fail("%s: the pins of net %s are not those of the change list" % (arguments.layout, name))
    if len(routed[name][0]) > 1 and not route_boxes(routed[name][1], units):
        fail("%s: net %s of the change list has no routing" % (arguments.layout, name))

# Islands, from the spare cells' names
members = {}
for name in sorted(components):
    spare = SPARE.match(name)
    if spare:
        members.setdefault(spare.group(1), []).append(name)
    elif name.startswith("spare_"):
        fail("%s: spare cell name not understood: %s" % (arguments.layout, name))
if not members:
    fail("%s: no spare island" % arguments.layout)
islands = {}
for number, names in members.items():
    outline = db.DBox()
    for name in names:
        outline += components[name][1]
    islands[number] = (outline.enlarged(ISLAND_GROWTH, ISLAND_GROWTH), names)

# Sorter outputs and hit registers of every lane in use. A register is a
# cell with a clock pin, which leaves out the tie cells named after them.
lanes = sorted(set(cell[3] for cell in used.values()))
pixel_out = {lane: [] for lane in lanes}
hits = {lane: [] for lane in lanes}
register_lane = {}
for name in sorted(components):
    master, box = components[name]
    if "CLK" not in macros[master]["pins"]:
        continue
    for pattern, table in ((PIXEL_OUT, pixel_out), (HIT, hits)):
        match = pattern.match(plain(name))
        if match and int(match.group(1)) in table:
            table[int(match.group(1))].append((name, box))
            register_lane[name] = int(match.group(1))
for lane in lanes:
    if len(pixel_out[lane]) != PIXEL_BITS or len(hits[lane]) != 1:
        fail("%s: lane %d has %d pixel_out and %d hit registers, not %d and 1" % (
            arguments.layout, lane, len(pixel_out[lane]), len(hits[lane]), PIXEL_BITS))
registers = [("pixel_out_%d" % lane, box) for lane in lanes for _, box in pixel_out[lane]]
registers += [("hit_%d" % lane, box) for lane in lanes for _, box in hits[lane]]

# A new net takes the colour of the one lane whose cells it joins, and
# changed nets are drawn under the new ones
wires = []
wire_lanes = {}
for state in ("changed", "new"):
    for name in sorted(listed_nets):
        if listed_nets[name][0] != state:
            continue
        key = "changed_wire"
        if state == "new":
            joined = set(used[instance][3] for instance, _ in routed[name][0] if instance in used)
            joined |= set(register_lane[instance] for instance, _ in routed[name][0] if instance in register_lane)
            if len(joined) != 1:
                fail("new net %s joins cells of %s lanes" % (name, len(joined) or "no"))
            key = "wire_%d" % joined.pop()
            wire_lanes[key] = wire_lanes.get(key, 0) + 1
        wires.append((key, route_boxes(routed[name][1], units)))

# Zoom windows on the flag trees at the sorters and on the east edge
def window(boxes):
    bounds = db.DBox()
    for box in boxes:
        bounds += box
    return bounds.enlarged(ZOOM_MARGIN, ZOOM_MARGIN) & die


tree_window = window([islands[used[name][1]][0] for name in used if used[name][2] in TREE_KINDS]
                     + [box for lane in lanes for _, box in pixel_out[lane]])
east_window = window([islands[used[name][1]][0] for name in used if used[name][2] in EAST_KINDS]
                     + [box for lane in lanes for _, box in hits[lane]])
if tree_window.empty() or east_window.empty():
    fail("the change list holds no flag tree or no flag register and MUX")

# Panels: the die on top, the east edge at the lower right, the trees
# at the lower left above the legend
picture = Picture()
define_styles(picture)
picture.scale = (die.width() + 2 * MARGIN) / WIDTH
row = ROW_PIXELS * picture.scale
die_panel = Panel(picture, die, db.DCplxTrans())

lower_top = die.bottom - MARGIN - 2.5 * row
east_scale = magnification(east_window, 0.45 * WIDTH, LOWER_PIXELS, picture.scale)
east_trans = db.DCplxTrans(east_scale, 0, False, die.right - east_scale * east_window.right,
                           lower_top - east_scale * east_window.top)
east_panel = Panel(picture, east_window, east_trans)

tree_width = (east_panel.frame.left - die.left - 2 * MARGIN) / picture.scale
legend_rows = len(lanes) + 7
tree_scale = magnification(tree_window, tree_width, LOWER_PIXELS - (legend_rows + 3) * ROW_PIXELS, picture.scale)
tree_trans = db.DCplxTrans(tree_scale, 0, False, die.left - tree_scale * tree_window.left,
                           lower_top - tree_scale * tree_window.top)
tree_panel = Panel(picture, tree_window, tree_trans)

bottom = min(east_panel.frame.bottom, tree_panel.frame.bottom - (legend_rows + 1.5) * row)
picture.box = db.DBox(die.left - MARGIN, bottom - MARGIN, die.right + MARGIN, die.top + MARGIN + 2.5 * row)

for panel, detail in ((die_panel, False), (tree_panel, True), (east_panel, True)):
    draw_panel(panel, components, macros, islands, used, registers, wires, detail)

# Hit labels go left of their registers, moved down a row where two
# registers stand side by side
taken = []
for lane in sorted(lanes, key=lambda lane: -hits[lane][0][1].center().y):
    box = hits[lane][0][1]
    point = db.DPoint(box.left - 4 * east_panel.pixel, box.center().y)
    while any(abs(point.y - other.y) < ROW_PIXELS * east_panel.pixel and abs(point.x - other.x) < 60 * east_panel.pixel
              for other in taken):
        point.y -= ROW_PIXELS * east_panel.pixel
    taken.append(point)
    east_panel.text(point, "hit[%d]" % lane, db.HAlign.HAlignRight)
picture.shapes("frame").insert(tree_window)
picture.shapes("frame").insert(east_window)
die_panel.text(db.DPoint(tree_window.left, tree_window.bottom - 0.6 * row), "zoom A")
die_panel.text(db.DPoint(east_window.left, east_window.bottom - 0.6 * row), "zoom B")

# Titles, captions and legend
used_islands = sorted(set(cell[1] for cell in used.values()))
new_nets = sum(1 for state, _ in listed_nets.values() if state == "new")
changed_nets = len(listed_nets) - new_nets
picture.text(db.DPoint(die.left, die.top + MARGIN + 1.6 * row), arguments.title)
picture.text(db.DPoint(die.left, die.top + MARGIN + 0.6 * row),
             "%d spare cells in use from %d of %d islands, %d new nets and %d changed nets. "
             "Filler and decap cells are not drawn." % (len(used), len(used_islands), len(islands), new_nets, changed_nets))
for panel, caption in ((tree_panel, "zoom A: flag trees beside the sorters"),
                       (east_panel, "zoom B: flag registers and hit MUXes")):
    window_box = panel.window
    picture.text(db.DPoint(panel.frame.left, panel.frame.top + 1.6 * row), caption)
    picture.text(db.DPoint(panel.frame.left, panel.frame.top + 0.6 * row), "x %.0f to %.0f um, y %.0f to %.0f um" % (
        window_box.left, window_box.right, window_box.bottom, window_box.top))

swatch = 1.6 * row
step = swatch + 0.5 * row


def legend_row(number):
    return tree_panel.frame.bottom - (number + 1.2) * row


def swatch_box(column, y):
    left = die.left + column * step
    return db.DBox(left, y - 0.3 * row, left + swatch, y + 0.3 * row)


for number, lane in enumerate(lanes):
    y = legend_row(number)
    count = sum(1 for cell in used.values() if cell[3] == lane)
    picture.shapes("used_%d" % lane).insert(swatch_box(0, y))
    picture.shapes("pixel_out_%d" % lane).insert(swatch_box(1, y))
    picture.shapes("hit_%d" % lane).insert(swatch_box(2, y))
    picture.shapes("wire_%d" % lane).insert(swatch_box(3, y).enlarged(0, -0.2 * row))
    picture.text(db.DPoint(die.left + 4 * step, y),
                 "lane %d: spare cells in use (%d), sorter pixel_out registers (%d), hit register, new nets (%d)" % (
                     lane, count, len(pixel_out[lane]), wire_lanes.get("wire_%d" % lane, 0)))
unused_count = sum(1 for _, members in islands.values() for name in members
                   if name not in used and SPARE.match(name).group(2) not in TIE_KINDS)
unwired = sum(1 for name in listed_nets if len(routed[name][0]) < 2)
others = [("changed_wire", "existing nets that the ECO rerouted (%d, of which %d keep one pin and no wire)" % (
              changed_nets, unwired)),
          ("unused", "spare cells left unused, tie cells not counted (%d)" % unused_count),
          ("island", "spare islands, with their numbers (%d)" % len(islands)),
          ("cell", "other standard cells"),
          ("macro", "SRAM macros")]
for number, (key, label) in enumerate(others, len(lanes)):
    y = legend_row(number)
    box = swatch_box(0, y)
    picture.shapes(key).insert(box.enlarged(0, -0.2 * row) if key == "changed_wire" else box)
    picture.text(db.DPoint(die.left + step, y), label)

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
height = picture.save(arguments.output)
print("spare cells in use %d from %d islands, lanes %s, new nets %d, changed nets %d" % (
    len(used), len(used_islands), " ".join(str(lane) for lane in lanes), new_nets, changed_nets))
print("zoom A %.1f %.1f %.1f %.1f um, zoom B %.1f %.1f %.1f %.1f um" % (
    tree_window.left, tree_window.bottom, tree_window.right, tree_window.top,
    east_window.left, east_window.bottom, east_window.right, east_window.top))
print("%d by %d pixels, %s" % (WIDTH, height, arguments.output))
