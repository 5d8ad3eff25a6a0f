# ====================================================================
# break_def.py
# Broken copies of a layout for negative check cases
# ====================================================================
#
# python3 flow/break_def.py IN.def OUT.def CASE [ARGUMENTS]
#
#   extra-load PORT              an ordinary gate input joins PORT's net
#   move-pin-cell PORT DISTANCE  PORT's cell moves DISTANCE um away
#   remove-cell INSTANCE         one cell and its connections go
#   move-islands NN RADIUS       island NN and every island within
#                                RADIUS um of it move onto the farthest
#   overload-tie NN              one tie net of island NN gets 9 pins
#   tie-clock NN                 island NN's first flop is clocked by a
#                                tie net
#   move-to INSTANCE X Y         one cell moves to X Y um
#   splice-spare NN              island NN's first flop joins a chain
#   crowd-south COUNT            COUNT logic cells move into the south
#                                pin area
#
# Metal-only ECO on the spare cells
#
#   eco-spares NN LANE LIST      island NN's first NOR2, MUX2 and flop
#                                make a flag register for LANE's hit
#                                register, and LIST is their change list
#   use-spare INSTANCE           an unlisted spare's first input joins a
#                                signal net
#   retie INSTANCE PIN           PIN moves to the island's other tie kind
#   gate-clock INSTANCE          a flop's clock moves to a gated branch
#   unsplice INSTANCE            a flop in a chain leaves it
#   splice-nearest INSTANCE      an unused spare flop joins the nearest
#                                chain on its clock
#
# GDS (IN.gds OUT.gds)
#
#   move-instance CELL DX        the top's lowest placement of CELL
#                                moves DX um
#   move-shape LAYER DX          the top's lowest shape on LAYER (such as
#                                10/0) moves DX um

import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")


def fail(message):
    sys.exit("break_def: " + message)


class Layout:

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.dbu = None
        self.die = None
        self.blockages = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.connections = {}
        self.changed = set()
        section = None
        start = None
        for number, line in enumerate(self.lines):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                self.die = [int(value) for value in re.findall(r"-?\d+", text)][:4]
            elif re.match(r"^(COMPONENTS|NETS|BLOCKAGES|PINS) \d+ ;$", text):
                section = text.split()[0]
            elif text.startswith("END ") and text[4:] == section:
                section = None
            elif section == "COMPONENTS" and text.startswith("- "):
                self.components[text.split()[1]] = number
            elif section == "PINS":
                if text.startswith("- "):
                    pin = text.split()[1]
                match = PLACEMENT.search(text)
                if match:
                    self.pins[pin] = (int(match.group(2)), int(match.group(3)))
            elif section == "BLOCKAGES" and "RECT" in text:
                self.blockages.append([int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])][:4])
            elif section == "NETS":
                if text.startswith("- "):
                    start = number
                if start is not None and text.endswith(";"):
                    self.add_statement(start, number)
                    start = None
        if self.dbu is None or self.die is None or not self.components or not self.nets:
            fail("no units, die, components or nets in the layout")

    # The header runs from the statement's first line to its routing, and
    # holds the connections before its first option
    def add_statement(self, start, end):
        header_end = end + 1
        for number in range(start + 1, end + 1):
            if self.lines[number].strip().startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")):
                header_end = number
                break
        text = " ".join(line.strip() for line in self.lines[start:header_end])
        head, plus, rest = text.partition(" + ")
        if not plus:
            head = head.rstrip(" ;")
            rest = None
        name = head.split()[1]
        self.nets[name] = (start, header_end, rest)
        self.connections[name] = CONNECTION.findall(head.split(None, 2)[2] if len(head.split()) > 2 else "")

    # ----------------------------------------------------------------
    # Nets
    # ----------------------------------------------------------------

    def net_of(self, instance, pin):
        for name, connections in self.connections.items():
            if (instance, pin) in connections:
                return name
        return None

    def set_connections(self, name, connections):
        self.connections[name] = connections
        self.changed.add(name)

    def move_connection(self, instance, pin, source, target):
        self.connections[source].remove((instance, pin))
        self.changed.add(source)
        if target is not None:
            self.connections[target].append((instance, pin))
            self.changed.add(target)

    def add_net(self, name, connections):
        end = max(start for start, _, _ in self.nets.values())
        while not self.lines[end].strip().endswith(";"):
            end += 1
        self.lines[end] += "\n    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % pair for pair in connections))
        self.count("NETS", 1)

    def remove_net(self, name):
        start, header_end, _ = self.nets.pop(name)
        del self.connections[name]
        self.changed.discard(name)
        number = start
        while True:
            done = self.lines[number].strip().endswith(";")
            self.lines[number] = None
            if done:
                break
            number += 1
        self.count("NETS", -1)

    def routed(self, name):
        start, header_end, _ = self.nets[name]
        return self.lines[header_end].strip().startswith("+ ROUTED") if header_end < len(self.lines) else False

    # ----------------------------------------------------------------
    # Components
    # ----------------------------------------------------------------

    def component(self, instance):
        if instance not in self.components:
            fail("no component %s" % instance)
        return self.components[instance]

    def place(self, instance):
        match = PLACEMENT.search(self.lines[self.component(instance)])
        if not match:
            fail("%s is not placed" % instance)
        return int(match.group(2)), int(match.group(3))

    def set_place(self, instance, x, y):
        number = self.component(instance)
        self.lines[number] = PLACEMENT.sub(lambda match: "+ %s ( %d %d )" % (match.group(1), x, y), self.lines[number])

    def master(self, instance):
        return self.lines[self.component(instance)].split()[2]

    def fixed(self, instance):
        return "+ FIXED" in self.lines[self.component(instance)]

    def remove_component(self, instance):
        self.lines[self.component(instance)] = None
        del self.components[instance]
        self.count("COMPONENTS", -1)

    def count(self, section, change):
        for number, line in enumerate(self.lines):
            if line is not None and re.match(r"^%s \d+ ;$" % section, line):
                self.lines[number] = "%s %d ;" % (section, int(line.split()[1]) + change)
                return

    def free_point(self, x, y, margin):
        x0, y0, x1, y1 = self.die
        if not (x0 + margin <= x <= x1 - margin and y0 + margin <= y <= y1 - margin):
            return False
        return not any(bx0 - margin <= x <= bx1 + margin and by0 - margin <= y <= by1 + margin
                       for bx0, by0, bx1, by1 in self.blockages)

    def write(self, path):
        for name in self.changed:
            start, header_end, rest = self.nets[name]
            line = "    - %s %s" % (name, " ".join("( %s %s )" % pair for pair in self.connections[name]))
            self.lines[start] = line + (" + " + rest if rest is not None else " ;")
            for number in range(start + 1, header_end):
                self.lines[number] = None
        with open(path, "w") as handle:
            handle.write("\n".join(line for line in self.lines if line is not None))


def clean(port):
    return port.replace("[", "_").replace("]", "")


def port_net(layout, port):
    nets = [name for name, connections in layout.connections.items() if ("PIN", port) in connections]
    if len(nets) != 1:
        fail("port %s is on %d nets" % (port, len(nets)))
    return nets[0]


def island_cells(layout, island):
    return sorted(name for name in layout.components if name.startswith("spare_%s_" % island))


# Tie nets of an island and their loads
def tie_nets(layout, island):
    nets = {}
    for name, connections in layout.connections.items():
        for instance, pin in connections:
            if pin == "L_LO" and re.match(r"^spare_%s_tielo_\d+$" % island, instance):
                nets[name] = [pair for pair in connections if pair != (instance, pin)]
    if not nets:
        fail("island %s has no tielo net" % island)
    return nets


# ====================================================================
# Cases
# ====================================================================

def extra_load(layout, port):
    target = port_net(layout, port)
    for instance in sorted(layout.components):
        if instance.startswith("_") and layout.master(instance) == "sg13g2_nand2_1":
            source = layout.net_of(instance, "A")
            if source is not None and source != target:
                layout.move_connection(instance, "A", source, target)
                return "%s/A moved from net %s to %s" % (instance, source, target)
    fail("no sg13g2_nand2_1 gate to load %s with" % port)


def move_pin_cell(layout, port, distance):
    instance = "pin_cell_" + clean(port)
    x, y = layout.place(instance)
    step = round(float(distance) * layout.dbu)
    for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
        if not layout.free_point(x + dx, y + dy, 10 * layout.dbu):
            continue
        layout.set_place(instance, x + dx, y + dy)

        # A routed pin net gets the wire to the new place too
        net = port_net(layout, port)
        if layout.routed(net):
            number = layout.nets[net][1]
            while not layout.lines[number].strip().endswith(";"):
                number += 1
            if dy == 0:
                segment = "      NEW Metal3 ( %d %d ) ( %d * )" % (x, y, x + dx)
            else:
                segment = "      NEW Metal2 ( %d %d ) ( * %d )" % (x, y, y + dy)
            layout.lines[number] = layout.lines[number].rstrip(" ;") + "\n" + segment + " ;"
        return "%s moved by %g %g um" % (instance, dx / layout.dbu, dy / layout.dbu)
    fail("no free place %s um from %s" % (distance, instance))


def remove_cells(layout, cells):
    for name in [name for name, connections in layout.connections.items()
                 if any(instance in cells for instance, _ in connections)]:
        kept = [pair for pair in layout.connections[name] if pair[0] not in cells]
        if kept:
            layout.set_connections(name, kept)
        else:
            layout.remove_net(name)
    for cell in cells:
        layout.remove_component(cell)


def remove_cell(layout, instance):
    layout.component(instance)
    remove_cells(layout, {instance})
    return "%s removed" % instance


def island_corners(layout):
    corners = {}
    for name in layout.components:
        match = re.match(r"^spare_(\d\d)_", name)
        if match:
            x, y = layout.place(name)
            old = corners.get(match.group(1), (x, y))
            corners[match.group(1)] = (min(old[0], x), min(old[1], y))
    return corners


# The islands near NN are stacked onto the farthest island in the north
# half, so that the count, kinds, ties and clocks stay as they were and
# the south pin area keeps its cells
def move_islands(layout, island, radius):
    corners = island_corners(layout)
    if island not in corners:
        fail("no island %s" % island)
    cx, cy = corners[island]
    limit = float(radius) * layout.dbu
    moved = sorted(name for name, (x, y) in corners.items() if abs(x - cx) + abs(y - cy) <= limit)
    north = [name for name in sorted(corners) if corners[name][1] > (layout.die[1] + layout.die[3]) / 2]
    if not north:
        fail("no island in the north half")
    target = max(north, key=lambda name: abs(corners[name][0] - cx) + abs(corners[name][1] - cy))
    tx, ty = corners[target]
    for name in moved:
        x0, y0 = corners[name]
        for cell in island_cells(layout, name):
            x, y = layout.place(cell)
            layout.set_place(cell, x - x0 + tx, y - y0 + ty)
    return "islands %s moved onto island %s" % (" ".join(moved), target)


def overload_tie(layout, island):
    nets = tie_nets(layout, island)
    target = max(sorted(nets), key=lambda name: len(nets[name]))
    moved = []
    for source in sorted(nets):
        while source != target and nets[source] and len(nets[target]) < 9:
            pair = nets[source].pop()
            layout.move_connection(pair[0], pair[1], source, target)
            nets[target].append(pair)
            moved.append("%s/%s" % pair)
    if len(nets[target]) < 9:
        fail("island %s has too few tied pins to overload %s" % (island, target))
    return "%s moved onto %s, now %d pins" % (" ".join(moved), target, len(nets[target]))


def tie_clock(layout, island):
    flop = "spare_%s_flop_0" % island
    source = layout.net_of(flop, "CLK")
    if source is None:
        fail("%s/CLK is on no net" % flop)
    nets = tie_nets(layout, island)
    target = min(sorted(nets), key=lambda name: len(nets[name]))
    if len(nets[target]) >= 8:
        fail("every tie net of island %s is full" % island)
    layout.move_connection(flop, "CLK", source, target)
    return "%s/CLK moved from %s to %s" % (flop, source, target)


def move_to(layout, instance, x, y):
    layout.set_place(instance, round(float(x) * layout.dbu), round(float(y) * layout.dbu))
    return "%s moved to %s %s um" % (instance, x, y)


# The spare flop takes the place of one link's scan input and drives
# that input from its own output
def splice_spare(layout, island):
    spare = "spare_%s_flop_0" % island
    if layout.net_of(spare, "Q") is not None:
        fail("%s/Q is already connected" % spare)
    tie = layout.net_of(spare, "SCD")
    for name in sorted(layout.connections):
        connections = layout.connections[name]
        links = [pair for pair in connections if pair[1] == "SCD" and not pair[0].startswith("spare_")]
        if links and any(pair[1] == "Q" for pair in connections):
            flop = links[0][0]
            layout.set_connections(name, [pair for pair in connections if pair != links[0]] + [(spare, "SCD")])
            if tie is not None:
                layout.move_connection(spare, "SCD", tie, None)
            layout.add_net("spare_splice", [(spare, "Q"), (flop, "SCD")])
            return "%s put on the chain between net %s and %s" % (spare, name, flop)
    fail("no chain link found")


def crowd_south(layout, count):
    south = [x for x, y in layout.pins.values() if y - layout.die[1] < layout.dbu]
    if not south:
        fail("no south pin")
    x = sorted(south)[len(south) // 2]
    y = layout.die[1] + 20 * layout.dbu
    moved = [name for name in sorted(layout.components)
             if re.match(r"^_\d+_$", name) and not layout.fixed(name)][:int(count)]
    if len(moved) < int(count):
        fail("only %d movable logic cells" % len(moved))
    for name in moved:
        layout.set_place(name, x, y)
    return "%d cells moved to %g %g um, %s to %s" % (len(moved), x / layout.dbu, y / layout.dbu, moved[0], moved[-1])


# ====================================================================
# Metal-only ECO on the spare cells
# ====================================================================

def distance(layout, first, second):
    ax, ay = layout.place(first)
    bx, by = layout.place(second)
    return abs(ax - bx) + abs(ay - by)


def tie_net(layout, island, kind, room=1):
    pin = "L_LO" if kind == "tielo" else "L_HI"
    for name in sorted(layout.connections):
        connections = layout.connections[name]
        if any(p == pin and re.match(r"^spare_%s_%s_\d+$" % (island, kind), i) for i, p in connections) \
                and len(connections) - 1 + room <= 8:
            return name
    fail("island %s has no %s net with room for %d pins" % (island, kind, room))


# Chain links that run straight from a Q to a scan input, with the flop
# of that scan input
def chain_links(layout):
    links = []
    for name, connections in layout.connections.items():
        drivers = [pair for pair in connections if pair[1] == "Q"]
        for instance, pin in connections:
            if pin == "SCD" and drivers and not instance.startswith("spare_"):
                links.append((name, instance))
    return links


def clock_nets(layout):
    clocks = {}
    for name, connections in layout.connections.items():
        for instance, pin in connections:
            if pin == "CLK":
                clocks[instance] = name
    return clocks


# The chain link nearest to a flop on the flop's own clock, named by the
# clock nets' ends (clk_pix, clk_fab)
def nearest_link(layout, flop, clocks):
    domain = clocks[flop].rsplit("_", 2)[-2:]
    links = [(distance(layout, flop, instance), net, instance) for net, instance in chain_links(layout)
             if clocks.get(instance, "").rsplit("_", 2)[-2:] == domain]
    if not links:
        fail("no chain link on the clock of %s" % flop)
    return min(links)[1:]


def eco_spares(layout, island, lane, change_list):
    nor = "spare_%s_nor_0" % island
    mux = "spare_%s_mux_0" % island
    flop = "spare_%s_flop_0" % island
    for cell in (nor, mux, flop):
        layout.component(cell)
    sorter = "g_sorter\\[%s\\].u_sorter.pixel_out\\[%%d\\]$_DFF_P_" % lane
    bits = [sorter % bit for bit in (0, 1)]
    hit = "u_defect_compare.hit\\[%s\\]$_DFF_P_" % lane
    for cell in bits + [hit]:
        layout.component(cell)
        if cell in bits and layout.net_of(cell, "Q_N") is not None:
            fail("%s/Q_N is already connected" % cell)

    clocks = clock_nets(layout)
    domain = clocks[flop].rsplit("_", 2)[-2:]
    link, after = nearest_link(layout, flop, clocks)

    # The reset net of the nearest flop on that domain that has a reset,
    # past the synchronizers
    resets = [(distance(layout, flop, instance), net) for net, connections in layout.connections.items()
              if not any(pin in ("L_HI", "L_LO") or "sync" in instance for instance, pin in connections)
              for instance, pin in connections
              if pin == "RESET_B" and clocks.get(instance, "").rsplit("_", 2)[-2:] == domain]
    if not resets:
        fail("no reset net on the clock of %s" % flop)
    reset = min(resets)[1]
    scan_enable = layout.net_of(after, "SCE")
    old_d = layout.net_of(hit, "D")

    def move(instance, pin, target):
        layout.move_connection(instance, pin, layout.net_of(instance, pin), target)

    # Flag term from the two bits' unloaded Q_N
    move(nor, "A", None)
    move(nor, "B", None)
    layout.add_net("eco_%s_bit0_n" % island, [(bits[0], "Q_N"), (nor, "A")])
    layout.add_net("eco_%s_bit1_n" % island, [(bits[1], "Q_N"), (nor, "B")])
    move(flop, "D", None)
    layout.add_net("eco_%s_flag_d" % island, [(nor, "Y"), (flop, "D")])

    # Flag register on the reset, scan enable and chain
    move(flop, "RESET_B", reset)
    move(flop, "SCE", scan_enable)
    move(flop, "SCD", link)
    layout.move_connection(after, "SCD", link, None)

    # Hit register's D through the MUX2, tie-low when flagged
    move(mux, "S", None)
    layout.add_net("eco_%s_flag" % island, [(flop, "Q"), (after, "SCD"), (mux, "S")])
    move(mux, "A0", old_d)
    layout.move_connection(hit, "D", old_d, None)
    layout.add_net("eco_%s_hit_d" % island, [(mux, "X"), (hit, "D")])

    with open(change_list, "w") as handle:
        handle.write("cell\tmaster\tisland\tlane\tfunction\n")
        handle.write("%s\t%s\t%s\t%s\tNOR of pixel_out Q_N bits 1:0\n" % (nor, layout.master(nor), island, lane))
        handle.write("%s\t%s\t%s\t%s\tflag register, chain link before %s\n"
                     % (flop, layout.master(flop), island, lane, after.replace("\\", "")))
        handle.write("%s\t%s\t%s\t%s\thit D, tie-low when flagged\n" % (mux, layout.master(mux), island, lane))
    return "%s, %s and %s in use for lane %s: chain net %s before %s, reset net %s, scan enable %s; list %s" % (
        nor, mux, flop, lane, link, after, reset, scan_enable, change_list)


# An unused spare flop joins the nearest link of a chain on its own
# clock, with that link's scan enable, so that the chain still shifts
def splice_nearest(layout, flop):
    if layout.net_of(flop, "Q") is not None:
        fail("%s/Q is already connected" % flop)
    link, after = nearest_link(layout, flop, clock_nets(layout))
    layout.move_connection(flop, "SCE", layout.net_of(flop, "SCE"), layout.net_of(after, "SCE"))
    layout.move_connection(flop, "SCD", layout.net_of(flop, "SCD"), link)
    layout.move_connection(after, "SCD", link, None)
    layout.add_net("spare_splice", [(flop, "Q"), (after, "SCD")])
    return "%s put on the chain between net %s and %s" % (flop, link, after)


# The first input moves onto the D net of the nearest functional flop
def use_spare(layout, instance):
    pins = [pin for pin in ("A", "A0", "A1", "D") if layout.net_of(instance, pin) is not None]
    if not pins:
        fail("%s has no input to move" % instance)
    flops = [name for name in layout.components
             if layout.master(name) == "sg13g2_sdfrbp_1" and not name.startswith("spare_")]
    target_flop = min(flops, key=lambda name: distance(layout, instance, name))
    target = layout.net_of(target_flop, "D")
    source = layout.net_of(instance, pins[0])
    layout.move_connection(instance, pins[0], source, target)
    return "%s/%s moved from %s to %s, the D net of %s" % (instance, pins[0], source, target, target_flop)


def retie(layout, instance, pin):
    island = re.match(r"^spare_(\d\d)_", instance)
    if not island:
        fail("%s is no spare cell" % instance)
    source = layout.net_of(instance, pin)
    if source is None:
        fail("%s/%s is on no net" % (instance, pin))
    tie = "tielo" if any(p == "L_HI" for _, p in layout.connections[source]) else "tiehi"
    target = tie_net(layout, island.group(1), tie)
    layout.move_connection(instance, pin, source, target)
    return "%s/%s moved from %s to %s" % (instance, pin, source, target)


# The clock moves to the smallest branch behind a clock gate of the same
# clock, so that its chain keeps a single clock
def gate_clock(layout, instance):
    source = layout.net_of(instance, "CLK")
    clocks = clock_nets(layout)
    domain = source.rsplit("_", 2)[-2:]
    gated = sorted((len(connections), name) for name, connections in layout.connections.items()
                   for gate, pin in connections
                   if pin == "GCLK" and clocks.get(gate, "").rsplit("_", 2)[-2:] == domain)
    if not gated:
        fail("no gated branch of the clock of %s" % instance)
    target = gated[0][1]
    layout.move_connection(instance, "CLK", source, target)
    return "%s/CLK moved from %s to %s" % (instance, source, target)


# The link before the flop drives the next scan input again, and the
# flop's scan input goes back to a tie-low of its island
def unsplice(layout, instance):
    island = re.match(r"^spare_(\d\d)_", instance)
    before = layout.net_of(instance, "SCD")
    after = layout.net_of(instance, "Q")
    if before is None or after is None:
        fail("%s is in no chain" % instance)
    nexts = [pair for pair in layout.connections[after] if pair[1] == "SCD"]
    if not nexts:
        fail("%s/Q drives no scan input" % instance)
    for pair in nexts:
        layout.move_connection(pair[0], pair[1], after, before)
    target = tie_net(layout, island.group(1), "tielo") if island else None
    layout.move_connection(instance, "SCD", before, target)
    return "%s taken off the chain: %s now drives %s" % (instance, before, " ".join("%s/%s" % pair for pair in nexts))


# ====================================================================
# GDS
# ====================================================================

def gds_top(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%d top cells" % len(tops))
    return tops[0]


def move_instance(layout, cell, dx):
    import klayout.db as db
    top = gds_top(layout)
    target = layout.cell_by_name(cell)
    placements = [instance for instance in top.each_inst() if instance.cell_index == target]
    if not placements:
        fail("the top places no %s" % cell)
    instance = min(placements, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.trans.disp
    instance.transform(db.Trans(db.Vector(round(float(dx) / layout.dbu), 0)))
    return "%s at %g %g um moved %s um" % (cell, before.x * layout.dbu, before.y * layout.dbu, dx)


def move_shape(layout, layer, dx):
    import klayout.db as db
    top = gds_top(layout)
    number, datatype = (int(value) for value in layer.split("/"))
    index = layout.find_layer(db.LayerInfo(number, datatype))
    if index is None:
        fail("no layer %s" % layer)
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        fail("the top has no shape on %s" % layer)
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left, item.bbox().right, item.bbox().top))
    box = shape.bbox()
    shape.transform(db.Trans(db.Vector(round(float(dx) / layout.dbu), 0)))
    return "%s shape %s moved %s um" % (layer, box, dx)


GDS_CASES = {
    "move-instance":  (move_instance, 2),
    "move-shape":     (move_shape, 2),
}

CASES = {
    "extra-load":     (extra_load, 1),
    "move-pin-cell":  (move_pin_cell, 2),
    "remove-cell":    (remove_cell, 1),
    "move-islands":   (move_islands, 2),
    "overload-tie":   (overload_tie, 1),
    "tie-clock":      (tie_clock, 1),
    "move-to":        (move_to, 3),
    "splice-spare":   (splice_spare, 1),
    "crowd-south":    (crowd_south, 1),
    "eco-spares":     (eco_spares, 3),
    "use-spare":      (use_spare, 1),
    "retie":          (retie, 2),
    "gate-clock":     (gate_clock, 1),
    "unsplice":       (unsplice, 1),
    "splice-nearest": (splice_nearest, 1),
}

gds = len(sys.argv) > 1 and sys.argv[1].endswith(".gds")
cases = GDS_CASES if gds else CASES
if len(sys.argv) < 4 or sys.argv[3] not in cases or len(sys.argv) != 4 + cases[sys.argv[3]][1]:
    fail("usage: break_def.py IN OUT CASE ARGUMENTS, CASE one of " + ", ".join(list(CASES) + list(GDS_CASES)))
source, target, case = sys.argv[1:4]
if gds:
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(source)
else:
    layout = Layout(source)
done = cases[case][0](layout, *sys.argv[4:])
layout.write(target)
print("break_def: %s: %s" % (case, done))
