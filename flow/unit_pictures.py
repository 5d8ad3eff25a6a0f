# ====================================================================
# unit_pictures.py
# Unit and congestion pictures of a routed layout
# ====================================================================
#
# python3 flow/unit_pictures.py DIR STEM, on the tables that
# unit_pictures.tcl writes to DIR

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH      = 1000
MARGIN     = 15.0
CHAR_WIDTH = 7.5

# ====================================================================
# Units and colours
# ====================================================================

# Each tap has one hue, dark for its aligner and light for its bank
TAP_COLOURS = [
    ("#1f77b4", "#aec7e8"),
    ("#ff7f0e", "#ffbb78"),
    ("#2ca02c", "#98df8a"),
    ("#d62728", "#ff9896"),
    ("#9467bd", "#c5b0d5"),
    ("#8c564b", "#c49c94"),
    ("#e377c2", "#f7b6d2"),
    ("#bcbd22", "#dbdb8d"),
    ("#17becf", "#9edae5"),
]

OTHER_UNITS = [
    ("segment",      "#404040", "line segments 1 to 8"),
    ("sorter",       "#000080", "lane sorters 0 to 3"),
    ("compare",      "#ff00ff", "defect compare"),
    ("region_map",   "#008080", "region map"),
    ("candidate",    "#800000", "candidate packer and FIFO"),
    ("fabric",       "#ffd700", "fabric side: AHB-Lite, registers"),
    ("synchronizer", "#000000", "synchronizers, resets, clk_pix side"),
    ("control",      "#7cfc00", "run control, tap setup, pixel input"),
    ("other",        "#d0d0d0", "clock tree and unassigned"),
]

def bank_of_tap(tap):
    return tap if tap < 4 else tap - 1

def unit_colours():
    colours = {}
    for tap, (dark, light) in enumerate(TAP_COLOURS):
        colours["aligner%d" % tap] = dark
        if tap != 4:
            colours["bank%d" % tap] = light
    for unit, colour, _ in OTHER_UNITS:
        colours[unit] = colour
    return colours

def colour_value(text):
    return int(text.lstrip("#"), 16) | 0xff000000

# ====================================================================
# Inputs
# ====================================================================

def fail(message):
    sys.exit("unit_pictures: " + message)

def read_units(path, colours):
    cells = {unit: [] for unit in colours}
    macros = []
    die = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            try:
                if fields[0] == "macro" and len(fields) == 6:
                    macros.append((fields[1], db.DBox(*map(float, fields[2:]))))
                elif fields[0] == "die" and len(fields) == 5:
                    die = db.DBox(*map(float, fields[1:]))
                elif fields[0] in cells and len(fields) == 5:
                    cells[fields[0]].append(db.DBox(*map(float, fields[1:])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    missing = [unit for unit, boxes in cells.items() if not boxes]
    if missing:
        fail("%s: no cell of %s" % (path, ", ".join(missing)))
    if die is None or not macros:
        fail("%s: no die area or no macro" % path)
    return cells, macros, die

def read_spares(path):
    islands = []
    pins = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            try:
                if fields[0] == "island" and len(fields) == 6:
                    islands.append((fields[1], db.DBox(*map(float, fields[2:]))))
                elif fields[0] == "pin" and len(fields) == 5:
                    pins.append(db.DBox(*map(float, fields[1:])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if not islands:
        fail("%s: no spare island" % path)
    return islands, pins

def read_congestion(path):
    gcells = []
    with open(path) as table:
        header = table.readline()
        if not header.startswith("x0,y0,x1,y1,value"):
            fail("%s: not a heat map table" % path)
        for number, line in enumerate(table, 2):
            try:
                x0, y0, x1, y1, value = map(float, line.split(","))
            except ValueError:
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            gcells.append((db.DBox(x0, y0, x1, y1), value))
    if not gcells:
        fail("%s: no gcell" % path)
    return gcells

# ====================================================================
# Drawing
# ====================================================================

class Picture:

    def __init__(self, die, legend_rows):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.view = lay.LayoutView()
        self.die = die
        self.scale = (die.width() + 2 * MARGIN) / WIDTH
        self.row = 18 * self.scale
        self.box = db.DBox(die.left - MARGIN, die.bottom - MARGIN - (legend_rows + 0.5) * self.row,
                           die.right + MARGIN, die.top + MARGIN + 1.5 * self.row)
        self.layers = {}

    def layer(self, key, fill, frame=None, hollow=False, width=1):
        if key not in self.layers:
            index = len(self.layers) + 1
            self.layers[key] = (self.layout.layer(index, 0), index, fill, frame or fill, hollow, width)
        return self.top.shapes(self.layers[key][0])

    def text(self, key, x, y, string, halign=db.HAlign.HAlignLeft):
        text = db.DText(string, x, y)
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.layer(key, "#000000", width=0).insert(text)

    def legend_row(self, row):
        return self.die.bottom - MARGIN - (row + 0.5) * self.row

    def save(self, path):
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-color", "#000000")
        self.view.set_config("text-font", "0")
        index = self.view.show_layout(self.layout, False)
        self.view.active_cellview_index = index

        # Later layers are drawn over earlier ones
        self.view.clear_layers()
        for key, (_, number, fill, frame, hollow, width) in sorted(self.layers.items(), key=lambda item: item[1][1]):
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
                self.text("label", centre.x, centre.y + offset, line, db.HAlign.HAlignCenter)

    def title(self, string):
        self.text("label", self.die.left, self.die.top + MARGIN + 0.6 * self.row, string)

def run_title(kind):
    run = os.environ.get("PICTURE_RUN", "")
    return "compare_engine%s: %s" % (", " + run if run else "", kind)

# Spare islands are framed larger than their cells, which are a few
# pixels wide at this scale
ISLAND_COLOUR = "#ff0000"
PIN_COLOUR    = "#00bfff"
ISLAND_MARGIN = 8.0

def unit_picture(cells, macros, die, colours, path, spares=None):
    columns = 3
    extra = 2 if spares else 0
    rows = -(-(len(TAP_COLOURS) + len(OTHER_UNITS) + extra) // columns)
    picture = Picture(die, rows)

    # Larger units are drawn first, so that a small one stays visible
    for unit in sorted(colours, key=lambda unit: -len(cells[unit])):
        shapes = picture.layer(unit, colours[unit])
        for box in cells[unit]:
            shapes.insert(box)
    picture.outlines(macros)
    if spares:
        islands, pins = spares
        marks = picture.layer("pin_cells", PIN_COLOUR)
        for box in pins:
            marks.insert(box.enlarged(1.0, 1.0))
        frames = picture.layer("spares", ISLAND_COLOUR, hollow=True, width=2)
        for _, box in islands:
            frames.insert(box.enlarged(ISLAND_MARGIN, ISLAND_MARGIN))
        colours = dict(colours, spares=ISLAND_COLOUR, pin_cells=PIN_COLOUR)
        picture.title(run_title("routed placement by unit, spare islands"))
    else:
        picture.title(run_title("routed placement by unit"))

    # Legend, three columns under the die
    entries = []
    for tap in range(len(TAP_COLOURS)):
        if tap == 4:
            entries.append((["aligner4"], "tap 4 (pixel under test): aligner"))
        else:
            entries.append((["aligner%d" % tap, "bank%d" % tap],
                            "tap %d: aligner %d, bank %d" % (tap, tap, bank_of_tap(tap))))
    for unit, _, label in OTHER_UNITS:
        entries.append(([unit], label))
    if spares:
        entries.append((["spares"], "spare islands (%d)" % len(spares[0])))
        entries.append((["pin_cells"], "pin cells and diodes (%d)" % len(spares[1])))
    column_width = (die.width() + 2 * MARGIN) / columns
    swatch = 2.0 * picture.row
    for position, (units, label) in enumerate(entries):
        x = die.left + (position // rows) * column_width
        y = picture.legend_row(position % rows)
        part = swatch / len(units)
        for offset, unit in enumerate(units):
            picture.layer(unit, colours[unit]).insert(
                db.DBox(x + offset * part, y - 0.3 * picture.row, x + (offset + 1) * part, y + 0.3 * picture.row))
        picture.text("label", x + swatch + 0.4 * picture.row, y, label)
    picture.save(path)

# ====================================================================
# Congestion
# ====================================================================

# Blue through yellow to red over 0 to 100 %, black above 100 %
SCALE = [(0.0, 0x313695), (0.2, 0x4575b4), (0.4, 0x91bfdb), (0.55, 0xffffbf),
         (0.7, 0xfdae61), (0.85, 0xf46d43), (1.0, 0xa50026)]
STEPS = 20
OVERFLOW_COLOUR = "#000000"

def scale_colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            channels = [round(((low_colour >> shift) & 0xff) * (1 - weight) + ((high_colour >> shift) & 0xff) * weight)
                        for shift in (16, 8, 0)]
            return "#%02x%02x%02x" % tuple(channels)
    return "#%06x" % SCALE[-1][1]

def step_of(value):
    if value > 100.0:
        return STEPS
    return min(int(value / (100.0 / STEPS)), STEPS - 1)

def step_colour(step):
    if step == STEPS:
        return OVERFLOW_COLOUR
    return scale_colour((step + 0.5) / STEPS)

def congestion_picture(gcells, macros, die, path):
    picture = Picture(die, 5)
    shown = []
    for box, value in gcells:
        centre = box.center()
        if any(macro.contains(centre) for _, macro in macros):
            continue
        shown.append((box, value))
        picture.layer("step%02d" % step_of(value), step_colour(step_of(value))).insert(box)
    for _, box in macros:
        picture.layer("macro_fill", "#e8e8e8").insert(box)
    picture.outlines(macros)
    picture.title(run_title("global route congestion of the routed layout"))

    # Colour scale with its ticks, and what the map shows
    size = gcells[0][0]
    left = die.left + picture.row
    step_width = 0.5 * die.width() / (STEPS + 4)
    y = picture.legend_row(0)
    for step in range(STEPS + 1):
        x = left + step * step_width + (3 * step_width if step == STEPS else 0)
        picture.layer("step%02d" % step, step_colour(step)).insert(
            db.DBox(x, y - 0.35 * picture.row, x + step_width, y + 0.35 * picture.row))
    for percent in (0, 25, 50, 75, 100):
        picture.text("label", left + percent / 100.0 * STEPS * step_width, picture.legend_row(1),
                     "%d %%" % percent, db.HAlign.HAlignCenter)
    picture.text("label", left + (STEPS + 3.5) * step_width, picture.legend_row(1), "> 100 %",
                 db.HAlign.HAlignCenter)
    picture.text("label", left + (STEPS + 5) * step_width, y,
                 "global route usage / capacity, Metal2 to TopMetal1")
    notes = ["Each %.1f um gcell shows the larger of its horizontal and its vertical layers." % size.width(),
             "Tracks lost to macros, power straps and layer adjustments count as used.",
             "Macros are drawn in grey and not mapped."]
    for row, note in enumerate(notes, 2):
        picture.text("label", left, picture.legend_row(row), note)
    picture.save(path)

    # Where the map is highest, for the run record
    shown.sort(key=lambda item: -item[1])
    print("gcells mapped %d, over 80 %% %d, over 90 %% %d, over 100 %% %d" % (
        len(shown), sum(v > 80 for _, v in shown), sum(v > 90 for _, v in shown), sum(v > 100 for _, v in shown)))
    for box, value in shown[:8]:
        print("hottest gcell %7.1f %7.1f um  %5.1f %%" % (box.left, box.bottom, value))

# ====================================================================
# Main
# ====================================================================

if len(sys.argv) != 3:
    fail("usage: unit_pictures.py DIR STEM")
folder, stem = sys.argv[1:]
colours = unit_colours()
cells, macros, die = read_units(os.path.join(folder, stem + "_units.txt"), colours)
gcells = read_congestion(os.path.join(folder, stem + "_congestion.csv"))

spares = None
if os.environ.get("PICTURE_SPARES") == "1":
    spares = read_spares(os.path.join(folder, stem + "_spares.txt"))
unit_picture(cells, macros, die, colours, os.path.join(folder, stem + "_units.png"), spares)
print("units drawn %d, cells %d, macros %d" % (len(cells), sum(map(len, cells.values())), len(macros)))

congestion_picture(gcells, macros, die, os.path.join(folder, stem + "_congestion.png"))
