# ====================================================================
# eco_picture.py
# Die and zoom picture of an ECO's cell changes
# ====================================================================
#
# $PYTHON_EXE flow/eco_picture.py --base BASE.def --eco ECO.def --changes eco_changes.tsv
#     --lefs "A.lef B.lef" --title TITLE --output PNG

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH        = 1400
MARGIN       = 15.0
ZOOM_MARGIN  = 20.0
ZOOM_PIXELS  = 1000
CHAR_WIDTH   = 7.5
DIE_MARKER   = 6
ZOOM_MARKER  = 4

CELL_KINDS   = ("added", "removed", "moved", "resized")
KINDS        = CELL_KINDS + ("rerouted", "fill_removed", "fill_added")

ADDED_COLOUR    = "#0072b2"
REMOVED_COLOUR  = "#d55e00"
CHANGED_COLOUR  = "#cc79a7"
WIRE_COLOUR     = "#009e73"
CELL_COLOUR     = "#e4e4e4"
CELL_FRAME      = "#a0a0a0"
MACRO_FILL      = "#f0f0f0"

def colour_value(text):
    return int(text.lstrip("#"), 16) | 0xff000000

# ====================================================================
# Inputs
# ====================================================================

def fail(message):
    sys.exit("eco_picture: " + message)

def read_changes(path):
    changes = {kind: [] for kind in KINDS}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in changes or len(fields) != (2 if fields[0] == "rerouted" else 3):
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            changes[fields[0]].append(fields[1])
    if not any(changes[kind] for kind in CELL_KINDS):
        fail("%s: no cell change in the list" % path)
    return changes

# Macro sizes and classes, and the default wire width of each routing layer
def read_lefs(paths):
    macros = {}
    widths = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    macros[macro] = [0.0, 0.0, ""]
                elif fields[0] == "LAYER" and len(fields) == 2 and macro is None:
                    layer = fields[1]
                elif fields[0] == "END" and len(fields) == 2 and fields[1] in (macro, layer):
                    macro = layer = None
                elif macro and fields[0] == "SIZE":
                    macros[macro][0:2] = float(fields[1]), float(fields[3])
                elif macro and fields[0] == "CLASS":
                    macros[macro][2] = " ".join(fields[1:]).rstrip(" ;")
                elif layer and fields[0] == "WIDTH" and len(fields) == 3 and layer not in widths:
                    widths[layer] = float(fields[1])
    return macros, widths

def placed_box(master, x, y, orient, macros):
    width, height = macros[master][0:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)

# DEF reader for the die, placed components and the routes of a few nets
def read_def(path, macros, net_names=()):
    die = None
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "UNITS":
                    units = float(fields[3])
                elif fields[0] == "DIEAREA":
                    points = [float(value) / units for value in fields if value not in ("DIEAREA", "(", ")", ";")]
                    die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif fields[0] == "COMPONENTS":
                    section = "components"
                elif fields[0] == "NETS" and net_names:
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue

            # Components, one statement up to its semicolon
            if section == "components":
                statement.extend(line.split())
                if statement[-1] != ";":
                    continue
                fields, statement = statement, []
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in fields:
                        where = fields.index(keyword)
                        master = fields[2]
                        if master not in macros:
                            fail("%s: master %s of %s is in none of the LEFs" % (path, master, fields[1]))
                        components[fields[1]] = (master, placed_box(
                            master, float(fields[where + 2]) / units, float(fields[where + 3]) / units,
                            fields[where + 5], macros))
                        break
                continue

            # Nets, kept only for the names asked for
            if not statement:
                fields = line.split()
                if len(fields) < 2 or fields[0] != "-" or fields[1] not in net_names:
                    continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                nets[text.split()[1]] = text
    if die is None:
        fail("%s: no DIEAREA" % path)
    if not components:
        fail("%s: no placed component" % path)
    return die, components, nets, units

# Wire boxes of one net's routing, vias left out
def route_boxes(text, units, widths):
    boxes = []
    for part in text.rstrip(" ;").split(" + ")[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        for piece in " ".join(tokens[1:]).split(" NEW "):
            tokens = piece.split()
            layer = tokens[0]
            half = 0.5 * widths.get(layer, 0.2)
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
                        boxes.append(db.DBox(last, point).enlarged(half, half))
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

class Picture:

    def __init__(self, die, zoom):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.view = lay.LayoutView()
        self.layers = {}
        self.die = die
        self.scale = (die.width() + 2 * MARGIN) / WIDTH
        self.row = 18 * self.scale

        # The zoom panel goes under the die, magnified to fill the width
        # or ZOOM_PIXELS of height, whichever comes first
        magnification = min(die.width() / zoom.width(), ZOOM_PIXELS * self.scale / zoom.height())
        top = die.bottom - MARGIN - 2.0 * self.row
        left = die.center().x - 0.5 * magnification * zoom.width()
        self.zoom = zoom
        self.zoom_trans = db.DCplxTrans(magnification, 0, False,
                                        left - magnification * zoom.left,
                                        top - magnification * zoom.top)
        self.zoom_panel = self.zoom_trans * zoom
        self.box = db.DBox(die.left - MARGIN, self.zoom_panel.bottom - 6.5 * self.row,
                           die.right + MARGIN, die.top + MARGIN + 2.5 * self.row)

    def layer(self, key, fill, frame=None, hollow=False, width=1):
        if key not in self.layers:
            index = len(self.layers) + 1
            self.layers[key] = (self.layout.layer(index, 0), index, fill, frame or fill, hollow, width)
        return self.top.shapes(self.layers[key][0])

    def text(self, x, y, string, halign=db.HAlign.HAlignLeft):
        text = db.DText(string, x, y)
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.layer("label", "#000000", width=0).insert(text)

    def legend_row(self, row):
        return self.zoom_panel.bottom - (row + 1.0) * self.row

    # Markers grow about their centre to a size that shows at the panel's scale
    def marker(self, box, pixels):
        least = pixels * self.scale
        grow_x = max(0.0, 0.5 * (least - box.width()))
        grow_y = max(0.0, 0.5 * (least - box.height()))
        return box.enlarged(grow_x, grow_y)

    def die_cell(self, key, colour, box):
        self.layer(key, colour).insert(self.marker(box, DIE_MARKER))

    def zoom_box(self, key, fill, box, frame=None, hollow=False, width=1, pixels=0):
        clipped = box & self.zoom
        if clipped.empty():
            return
        self.layer(key, fill, frame, hollow, width).insert(self.marker(self.zoom_trans * clipped, pixels))

    def save(self, path):
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-color", "#000000")
        self.view.set_config("text-font", "0")
        index = self.view.show_layout(self.layout, False)
        self.view.active_cellview_index = index

        # Later layers are drawn over earlier ones, and labels over all
        self.view.clear_layers()
        order = sorted(self.layers.items(), key=lambda item: (item[0] == "label", item[1][1]))
        for key, (_, number, fill, frame, hollow, width) in order:
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/0@%d" % (number, index + 1)
            properties.fill_color = colour_value(fill)
            properties.frame_color = colour_value(frame)
            properties.dither_pattern = 1 if hollow else 0
            properties.width = width
            self.view.insert_layer(self.view.end_layers(), properties)
        self.view.max_hier()
        height = round(self.box.height() / self.scale)
        self.view.save_image_with_options(path, WIDTH, height, 1, 1, 0, self.box, False)

    # The text font has a fixed size in pixels, so a name wider than its
    # macro is broken at a dot onto two lines
    def macros(self, macros):
        fill = self.layer("macro_fill", MACRO_FILL, "#000000")
        frame = self.layer("macro", "#000000", hollow=True, width=2)
        for name, box in macros:
            fill.insert(box)
            frame.insert(box)
            name = name.replace("\\", "")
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

parser = argparse.ArgumentParser(prog="eco_picture.py", description="Die and zoom picture of an ECO")
parser.add_argument("--base", required=True, help="released routed DEF")
parser.add_argument("--eco", required=True, help="ECO routed DEF")
parser.add_argument("--changes", required=True, help="change list, kind TAB instance TAB master")
parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs, space separated")
parser.add_argument("--title", required=True)
parser.add_argument("--output", required=True, help="PNG to write")
arguments = parser.parse_args()

lefs = arguments.lefs.split()
for path in [arguments.base, arguments.eco, arguments.changes] + lefs:
    if not os.path.isfile(path):
        fail("missing file: %s" % path)

# Change list and layouts
changes = read_changes(arguments.changes)
macros, widths = read_lefs(lefs)
die, eco_cells, nets, units = read_def(arguments.eco, macros, set(changes["rerouted"]))
_, base_cells, _, _ = read_def(arguments.base, macros)

# Every named cell and net must be in the layout that holds it, or the
# list does not belong to these DEFs
for kind, cells, path in (("added", eco_cells, arguments.eco), ("moved", eco_cells, arguments.eco),
                          ("resized", eco_cells, arguments.eco), ("removed", base_cells, arguments.base)):
    missing = [name for name in changes[kind] if name not in cells]
    if missing:
        fail("%s: %d %s cells of the change list are not placed here, first %s" % (
            path, len(missing), kind, missing[0]))
missing = [name for name in changes["rerouted"] if name not in nets]
if missing:
    fail("%s: %d rerouted nets of the change list are not routed here, first %s" % (
        arguments.eco, len(missing), missing[0]))

# Marked cells, and the zoom box around them
marked = [("removed", REMOVED_COLOUR, [base_cells[name][1] for name in changes["removed"]]),
          ("changed", CHANGED_COLOUR, [eco_cells[name][1] for name in changes["moved"] + changes["resized"]]),
          ("added", ADDED_COLOUR, [eco_cells[name][1] for name in changes["added"]])]
zoom = db.DBox()
for _, _, boxes in marked:
    for box in boxes:
        zoom += box
zoom = zoom.enlarged(ZOOM_MARGIN, ZOOM_MARGIN)
picture = Picture(die, zoom)

# Whole die
macro_boxes = [(name, box) for name, (master, box) in eco_cells.items() if macros[master][2].startswith("BLOCK")]
picture.layer("die", "#000000", hollow=True).insert(die)
picture.macros(macro_boxes)
picture.layer("zoom_frame", "#000000", hollow=True, width=2).insert(zoom)
for key, colour, boxes in marked:
    for box in boxes:
        picture.die_cell(key, colour, box)

# Zoom on the changes, fillers and decaps left out
for master, box in eco_cells.values():
    if box.overlaps(zoom) and not macros[master][2].endswith(("SPACER", "BLOCK")):
        picture.zoom_box("zoom_cell", CELL_COLOUR, box, frame=CELL_FRAME)
picture.macros([(name, picture.zoom_trans * (box & zoom)) for name, box in macro_boxes if box.overlaps(zoom)])
wires = 0
for name in changes["rerouted"]:
    for box in route_boxes(nets[name], units, widths):
        if box.overlaps(zoom):
            picture.zoom_box("zoom_wire", WIRE_COLOUR, box)
            wires += 1
for key, colour, boxes in marked:
    for box in boxes:
        picture.zoom_box("zoom_" + key, colour, box, pixels=ZOOM_MARKER)
picture.layer("zoom_frame", "#000000", hollow=True, width=2).insert(picture.zoom_panel)

# Title, counts and legend
counts = {kind: len(names) for kind, names in changes.items()}
picture.text(die.left, die.top + MARGIN + 1.6 * picture.row, arguments.title)
summary = "added %d cells, removed %d, rerouted %d nets" % (counts["added"], counts["removed"], counts["rerouted"])
if counts["moved"] or counts["resized"]:
    summary += ", moved %d, resized %d" % (counts["moved"], counts["resized"])
summary += " (fillers: %d added, %d removed)" % (counts["fill_added"], counts["fill_removed"])
picture.text(die.left, die.top + MARGIN + 0.6 * picture.row, summary)
picture.text(die.left, picture.zoom_panel.top + 0.8 * picture.row,
             "zoom: %.1f, %.1f to %.1f, %.1f um (frame on the die above), filler and decap cells not drawn" % (
                 zoom.left, zoom.bottom, zoom.right, zoom.top))

entries = [("added", ADDED_COLOUR, "added cells, ECO places (%d)" % counts["added"]),
           ("removed", REMOVED_COLOUR, "removed cells, released places (%d)" % counts["removed"])]
if counts["moved"] or counts["resized"]:
    entries.append(("changed", CHANGED_COLOUR, "moved or resized cells, ECO places (%d)" % (
        counts["moved"] + counts["resized"])))
entries += [("zoom_wire", WIRE_COLOUR, "wires of the rerouted nets, zoom only (%d)" % counts["rerouted"]),
            ("zoom_cell", CELL_COLOUR, "other cells, zoom only"),
            ("macro_fill", MACRO_FILL, "SRAM macros")]
swatch = 2.0 * picture.row
for row, (key, colour, label) in enumerate(entries):
    y = picture.legend_row(row)
    picture.layer(key, colour).insert(
        db.DBox(die.left, y - 0.3 * picture.row, die.left + swatch, y + 0.3 * picture.row))
    picture.text(die.left + swatch + 0.4 * picture.row, y, label)

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
picture.save(arguments.output)
print("added %d, removed %d, moved %d, resized %d, rerouted nets %d, wire pieces in zoom %d, macros %d" % (
    counts["added"], counts["removed"], counts["moved"], counts["resized"], counts["rerouted"], wires,
    len(macro_boxes)))
print("zoom %.1f %.1f %.1f %.1f um, %s" % (zoom.left, zoom.bottom, zoom.right, zoom.top, arguments.output))
