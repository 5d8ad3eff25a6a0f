#!/usr/bin/env python3
# ====================================================================
# check_views.py
# Hand-off views against the routed block
# ====================================================================

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

TOLERANCE_PS = 10.0

# Pin edges of the port groups (Compare engine interface, section 1)
EDGES = [
    ("pix_in_", "west"),
    ("cand_",   "east"),
    ("",        "south"),
]

GROUPS = [
    ("pix_in_*", "pix_in_"),
    ("cand_*",   "cand_"),
    ("h*",       "h"),
    ("run_*",    "run_"),
    ("others",   ""),
]

# The block routes on Metal1 to TopMetal1, and TopMetal2 is the chip's
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS  = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"

CORNERS = {
    "slow": (1.08, 125.0),
    "fast": (1.32, -40.0),
}

# Reset pins of the views by mode (Compare engine architecture, section
# 12.3): recovery and removal against one clock, or no clock check and
# clear or preset arcs to the outputs that the reset asserts
RESETS = {
    "func":  {"rst_fab_n": ("checks", "clk_fab"), "rst_pix_n": ("clear", None)},
    "shift": {"rst_fab_n": ("checks", "clk_fab"), "rst_pix_n": ("checks", "clk_pix")},
}
RESET_CHECKS = {"max": ("recovery", "recovery_rising"), "min": ("removal", "removal_rising")}

# The clear arcs of function mode are timed with test_mode low, as the
# mode holds it, so that the reset passes its synchronizer
CLEAR_CASE = {"func": "test_mode 0"}

# Reset pins of the views with every reset arc (--full-resets), as the
# bad-pixel ECO writes them: the clocks checked as recovery and removal,
# and whether the reset gets clear or preset arcs. In shift mode the
# pixel reset also reaches the clk_fab status synchronizer and the
# outputs of its registers through the test bypass.
FULL_RESETS = {
    "func":  {"rst_fab_n": (("clk_fab",), True), "rst_pix_n": ((), True)},
    "shift": {"rst_fab_n": (("clk_fab",), True), "rst_pix_n": (("clk_pix", "clk_fab"), True)},
}
FULL_CLEAR_CASE = {"func": "test_mode 0", "shift": "test_mode 1"}


# Checked clocks and clear flag of each reset, from either table
def reset_table(mode, full):
    if full:
        return FULL_RESETS[mode], FULL_CLEAR_CASE.get(mode, "")
    table = {reset: (((clock,), False) if role == "checks" else ((), True))
             for reset, (role, clock) in RESETS[mode].items()}
    return table, CLEAR_CASE.get(mode, "")


class Unreadable(Exception):
    pass


# ====================================================================
# Report
# ====================================================================

failures = 0


def report(passed, scope, text, details=()):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {scope:5s} {text}")
    for line in list(details)[:10]:
        print(f"      {line}")


def note(scope, text):
    print(f"note  {scope:5s} {text}")


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def group_of(port, table):
    for name, prefix in table:
        if port.startswith(prefix):
            return name
    raise Unreadable(f"port {port} falls in no group")


# ====================================================================
# DEF pins
# ====================================================================

def transform(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(-x1, -y1), (-x2, -y2)]
    elif orient == "FN":
        points = [(-x1, y1), (-x2, y2)]
    elif orient == "FS":
        points = [(x1, -y1), (x2, -y2)]
    else:
        raise Unreadable(f"DEF pin orientation {orient} is not read")
    xs = [x + px for px, _ in points]
    ys = [y + py for _, py in points]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_def_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"DEF pin statement not read: {statement[:80]}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "rects": set()}
    pending = []
    at = 2
    while at < len(tokens):
        word = tokens[at]
        if word == "+":
            at += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            if word != "NET":
                pin[word.lower()] = tokens[at + 1]
            at += 2
        elif word == "SPECIAL":
            pin["special"] = True
            at += 1
        elif word == "PORT":
            if pending:
                raise Unreadable(f"DEF pin {pin['name']}: a port without a placement")
            at += 1
        elif word == "LAYER":
            layer = tokens[at + 1]
            numbers = tokens[at + 2:at + 10]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise Unreadable(f"DEF pin {pin['name']}: layer shape not read")
            rect = tuple(int(value) for value in (numbers[1], numbers[2], numbers[5], numbers[6]))
            pending.append((layer, rect))
            at += 10
        elif word in ("PLACED", "FIXED", "COVER"):
            if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                raise Unreadable(f"DEF pin {pin['name']}: placement not read")
            x, y, orient = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
            for layer, rect in pending:
                pin["rects"].add((layer,) + transform(rect, x, y, orient))
            pending = []
            at += 6
        else:
            raise Unreadable(f"DEF pin {pin['name']}: keyword {word} is not read")
    if pending or not pin["rects"] or pin["direction"] is None:
        raise Unreadable(f"DEF pin {pin['name']} has no placed shape or no direction")
    return pin


def read_def(path):
    design = units = die = None
    pins = {}
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with path.open() as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or numbers[:2] != [0, 0]:
                    raise Unreadable(f"DIEAREA not read as a rectangle from the origin: {line.strip()}")
                die = (numbers[2], numbers[3])
            elif line.startswith("PINS"):
                text = []
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                else:
                    raise Unreadable("DEF PINS section has no end")
                for statement in "".join(text).split(";"):
                    if statement.strip():
                        pin = parse_def_pin(statement.strip())
                        pins[pin["name"]] = pin
                break
    if units is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    return design, units, die, pins


# ====================================================================
# LEF abstract
# ====================================================================

def read_lef(path, units):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = text.replace(";", " ; ").split()
    macro = {"name": None, "size": None, "pins": {}, "obs": []}
    at = 0

    def statement():
        nonlocal at
        start = at
        while tokens[at] != ";":
            at += 1
        at += 1
        return tokens[start:at - 1]

    def micron(value):
        return round(float(value) * units)

    def shapes(end_word, store):
        nonlocal at
        layer = None
        while tokens[at] != end_word:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                store.append((layer,) + tuple(micron(value) for value in words[1:]))
            else:
                raise Unreadable(f"LEF shape statement not read: {' '.join(words)}")
        at += 1

    while at < len(tokens):
        word = tokens[at]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            at = tokens.index("END", at) + 2
        elif word == "MACRO":
            if macro["name"]:
                raise Unreadable("LEF holds more than one macro")
            macro["name"] = tokens[at + 1]
            at += 2
            while not (tokens[at] == "END" and tokens[at + 1] == macro["name"]):
                word = tokens[at]
                if word == "SIZE":
                    words = statement()
                    macro["size"] = (micron(words[1]), micron(words[3]))
                elif word == "ORIGIN":
                    if [float(value) for value in statement()[1:]] != [0.0, 0.0]:
                        raise Unreadable("LEF macro origin is not 0 0")
                elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    statement()
                elif word == "PIN":
                    name = tokens[at + 1]
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    at += 2
                    while not (tokens[at] == "END" and tokens[at + 1] == name):
                        if tokens[at] == "PORT":
                            at += 1
                            shapes("END", pin["rects"])
                        else:
                            words = statement()
                            if words[0] in ("DIRECTION", "USE"):
                                pin[words[0].lower()] = words[1]
                            elif not words[0].startswith(("ANTENNA", "SHAPE")):
                                raise Unreadable(f"LEF pin {name}: {' '.join(words)} is not read")
                    at += 2
                    macro["pins"][name] = pin
                elif word == "OBS":
                    at += 1
                    shapes("END", macro["obs"])
                else:
                    raise Unreadable(f"LEF macro keyword {word} is not read")
            at += 2
        elif word == "END" and tokens[at + 1] == "LIBRARY":
            break
        else:
            raise Unreadable(f"LEF keyword {word} is not read")
    if not macro["name"] or not macro["size"]:
        raise Unreadable(f"{path}: no macro or no size")
    return macro


def covers(rects, width, height):
    xs = sorted({0, width} | {x for r in rects for x in (r[0], r[2]) if 0 < x < width})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        reach = 0
        for bottom, top in spans:
            if bottom > reach:
                return False
            reach = max(reach, top)
        if reach < height:
            return False
    return True


def check_lef(lef_path, design, units, die, def_pins):
    macro = read_lef(lef_path, units)
    width, height = die

    report(macro["name"] == design and macro["size"] == die, "lef",
           f"macro {macro['name']}, {macro['size'][0] / units} by {macro['size'][1] / units} um, "
           f"against {design}, {width / units} by {height / units} um in the DEF")

    signal = {name: pin for name, pin in def_pins.items() if not pin["special"]}
    supply = {name: pin for name, pin in def_pins.items() if pin["special"]}
    lef_signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # Pins
    differing = sorted(set(signal) ^ set(lef_signal))
    for name in sorted(set(signal) & set(lef_signal)):
        pin, lef_pin = signal[name], lef_signal[name]
        if pin["direction"] != lef_pin["direction"] or pin["rects"] != set(lef_pin["rects"]):
            differing.append(name)
    details = []
    for name in differing[:10]:
        want = sorted(signal[name]["rects"]) if name in signal else "absent"
        have = sorted(lef_signal[name]["rects"]) if name in lef_signal else "absent"
        details.append(f"{name}: DEF {want}, LEF {have}")
    shown = ", ".join(differing[:5]) + (" and more" if len(differing) > 5 else "")
    report(not differing, "lef",
           f"{len(signal)} signal pins, names, directions, layers and rectangles as the DEF"
           + (f": {len(differing)} differ ({shown})" if differing else ""), details)

    # Edges
    misplaced = []
    for name, pin in sorted(lef_signal.items()):
        edge = next(edge for prefix, edge in EDGES if name.startswith(prefix))
        for layer, x1, y1, x2, y2 in pin["rects"]:
            touches = {"west": x1 == 0, "east": x2 == width, "south": y1 == 0, "north": y2 == height}[edge]
            if not touches:
                misplaced.append(f"{name}: {layer} ({x1 / units} {y1 / units} {x2 / units} {y2 / units}) is off the {edge} edge")
    report(not misplaced, "lef", "pix_in_* on the west edge, cand_* on the east, every other pin on the south",
           misplaced)

    # Obstructions
    obstructed = {layer for layer, *_ in macro["obs"]}
    open_layers = [layer for layer in BLOCK_LAYERS
                   if not covers([r[1:] for r in macro["obs"] if r[0] == layer], width, height)]
    chip_shapes = sorted({layer for layer in obstructed if layer in CHIP_LAYERS}
                         | {r[0] for pin in macro["pins"].values() for r in pin["rects"] if r[0] in CHIP_LAYERS})
    report(not open_layers and not chip_shapes, "lef",
           f"obstructions over the die on {BLOCK_LAYERS[0]} to {BLOCK_LAYERS[-1]}, no shape on {' or '.join(CHIP_LAYERS)}"
           + (f": open on {', '.join(open_layers)}" if open_layers else "")
           + (f": shapes on {', '.join(chip_shapes)}" if chip_shapes else ""))

    # Supply pins
    problems = []
    if set(supply) != set(lef_supply) or not supply:
        problems.append(f"DEF supply pins {sorted(supply)}, LEF {sorted(lef_supply)}")
    for name in sorted(set(supply) & set(lef_supply)):
        lef_pin = lef_supply[name]
        layers = sorted({r[0] for r in lef_pin["rects"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{name} on {layers}")
        if supply[name]["use"] != lef_pin["use"] or supply[name]["rects"] != set(lef_pin["rects"]):
            problems.append(f"{name}: use or rectangles differ from the DEF")
    report(not problems, "lef",
           f"supply pins {', '.join(sorted(lef_supply))} on {SUPPLY_LAYER}, rectangles as the DEF", problems)


# ====================================================================
# Liberty model
# ====================================================================

def read_liberty(path):
    text = read_text(path)
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.]+)", text)
    if not cell or not voltage or not temperature:
        raise Unreadable(f"{path}: no cell, nominal voltage or temperature")
    body = text[cell.end():]
    pins = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)', body, re.S):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", match.group(2))
        if not direction:
            raise Unreadable(f"{path}: pin {match.group(1)} has no direction")
        pins[match.group(1)] = {"direction": direction.group(1), "text": match.group(2),
                                "clock": re.search(r"\bclock\s*:\s*true", match.group(2)) is not None}
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return {"cell": cell.group(1), "voltage": float(voltage.group(1)),
            "temperature": float(temperature.group(1)), "pins": pins, "header": text[:600]}


def tree_latency(pin, kind):
    match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\s*\(\w+\)\s*\{{\s*values\s*\(\s*\"([-\d.e]+)",
                      pin["text"])
    return float(match.group(1)) if match else None


def write_wrapper(model, path):
    buses = {}
    singles = []
    for name, pin in model["pins"].items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses.setdefault(bit.group(1), [pin["direction"], []])[1].append(int(bit.group(2)))
        else:
            singles.append((name, pin["direction"]))
    names = [name for name, _ in singles] + list(buses)
    lines = [f"module {model['cell']}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {name};" for name, direction in singles]
    lines += [f"  {direction} [{max(bits)}:{min(bits)}] {name};" for name, (direction, bits) in buses.items()]
    lines.append(f"  {model['cell']} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def check_liberty(corner, path, design, def_pins, target):
    model = read_liberty(path)
    voltage, temperature = CORNERS[corner]
    header = model["header"]
    report(model["cell"] == design and abs(model["voltage"] - voltage) < 1e-6
           and abs(model["temperature"] - temperature) < 1e-6
           and f"make {target} " in header and "flow/views.tcl" in header, "lib",
           f"{corner}: cell {model['cell']} at {model['voltage']} V and {model['temperature']} C, "
           f"header naming make {target} and flow/views.tcl")

    ports = {name for name, pin in def_pins.items() if not pin["special"]}
    differing = sorted(set(model["pins"]) ^ ports)
    wrong = sorted(name for name in set(model["pins"]) & ports
                   if model["pins"][name]["direction"] != def_pins[name]["direction"].lower())
    clocks = sorted(name for name, pin in model["pins"].items() if pin["clock"])
    report(not differing and not wrong and clocks, "lib",
           f"{corner}: {len(model['pins'])} pins against {len(ports)} DEF ports, clock pins {', '.join(clocks) or 'none'}",
           [f"pin set differs: {name}" for name in differing] + [f"direction differs: {name}" for name in wrong])
    return model


# ====================================================================
# Delivered constraints
# ====================================================================

def check_sdc(corner, path, model, def_pins):
    statements = re.sub(r"\\\n", " ", read_text(path)).splitlines()
    sourced = [line for line in statements if re.match(r"\s*source\b", line)]
    clocks = [name for name, pin in model["pins"].items() if pin["clock"]]
    missing = [name for name in clocks
               if not any(re.match(rf"create_clock .*\[get_ports \{{{re.escape(name)}\}}\]", line) for line in statements)]
    for name, pin in sorted(def_pins.items()):
        if pin["special"] or name in clocks:
            continue
        command = "set_input_delay" if pin["direction"] == "INPUT" else "set_output_delay"
        if not any(line.startswith(command) and f"[get_ports {{{name}}}]" in line for line in statements):
            missing.append(f"{command} on {name}")
    report(not sourced and not missing, "sdc",
           f"{corner}: reads no other file, a clock on {', '.join(clocks)} and a delay on every other port",
           sourced + missing)


# ====================================================================
# Timing of the block and of its model
# ====================================================================

def port_level(written, boundary):
    statements = []
    current = ""
    for line in read_text(written).splitlines():
        if line.startswith("#"):
            continue
        current += line
        if current.endswith("\\"):
            current = current[:-1] + " "
            continue
        if current.strip():
            statements.append(current)
        current = ""
    kept = [statement for statement in statements
            if not re.search(r"\bget_(pins|cells|nets|lib_cells|lib_pins)\b", statement)
            and not statement.startswith("current_design")]
    if not any(statement.startswith("create_clock") for statement in kept):
        raise Unreadable(f"{written}: no clock among the port-level constraints")
    pathlib.Path(boundary).write_text("\n".join(kept) + "\n")


def run_timer(timer, script, log, environment):
    command = shlex.split(timer) + [script]
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Unreadable(f"timing session ended with status {status}, see {log}")


def read_slacks(path, ports):
    slacks = {}
    latency = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "latency":
            latency[fields[0]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 3:
            slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
        else:
            raise Unreadable(f"{path}: line not read: {line}")
    for port, direction in ports.items():
        for kind in (("setup", "hold") if direction == "INPUT" else ("max", "min")):
            if (port, kind) not in slacks:
                raise Unreadable(f"{path}: no {kind} slack for {port}")
    return slacks, latency


def check_timing(corner, arguments, model, def_pins, work):
    script = str(pathlib.Path(__file__).with_name("check_views.tcl"))
    spef = arguments.spef[corner]
    if not pathlib.Path(spef).is_file():
        raise Unreadable(f"{spef} is missing")
    ports = {name: pin["direction"] for name, pin in def_pins.items() if not pin["special"]}
    block = {"CHECK_LIBS": arguments.libs[corner], "CHECK_ODB": arguments.odb, "CHECK_SPEF": spef}

    # With a mode, both sides of the port-level timing also report the
    # resets, which the reset items judge in place of the port items
    resets, clear_case = reset_table(arguments.mode, arguments.full_resets) if arguments.mode else ({}, "")
    reset_timing = {}
    if resets:
        reset_timing = {"CHECK_RESET_PORTS": " ".join(resets),
                        "CHECK_CLEAR_PORTS": " ".join(name for name, (_, clears) in resets.items() if clears),
                        "CHECK_CLEAR_CASE": clear_case}
        if arguments.full_resets:
            reset_timing["CHECK_RESET_BY_CLOCK"] = "1"

    # The block under its whole constraints, then under those that name
    # ports and clocks alone, which are all that the wrapper can carry
    run_timer(arguments.timer, script, work / f"{corner}_block_full.log",
              {**block, "CHECK_SDC": arguments.constraints, "CHECK_WRITTEN_SDC": str(work / f"{corner}_written.sdc"),
               "CHECK_SLACKS": str(work / f"{corner}_block_full.txt")})
    port_level(work / f"{corner}_written.sdc", work / f"{corner}_ports.sdc")
    run_timer(arguments.timer, script, work / f"{corner}_block.log",
              {**block, "CHECK_SDC": str(work / f"{corner}_ports.sdc"), "CHECK_SLACKS": str(work / f"{corner}_block.txt"),
               **({**reset_timing, "CHECK_RESETS": str(work / f"{corner}_block_resets.txt")} if resets else {})})

    write_wrapper(model, work / "wrapper.v")
    run_timer(arguments.timer, script, work / f"{corner}_model.log",
              {"CHECK_LIBS": arguments.liberty[corner], "CHECK_WRAPPER": str(work / "wrapper.v"),
               "CHECK_TOP": f"{model['cell']}_wrapper", "CHECK_SDC": str(work / f"{corner}_ports.sdc"),
               "CHECK_SLACKS": str(work / f"{corner}_model.txt"),
               **({**reset_timing, "CHECK_RESETS": str(work / f"{corner}_model_resets.txt")} if resets else {})})

    full, latency = read_slacks(work / f"{corner}_block_full.txt", ports)
    bounded, _ = read_slacks(work / f"{corner}_block.txt", ports)
    modelled, _ = read_slacks(work / f"{corner}_model.txt", ports)

    # Arcs against the block, port group by port group
    untimed = []
    worst = {}
    for (port, kind), block_slack in sorted(bounded.items()):
        if port not in ports or port in resets:
            continue
        model_slack = modelled[(port, kind)]
        if block_slack is None and model_slack is None:
            untimed.append(f"{port} {kind}")
            continue
        if block_slack is None or model_slack is None:
            difference = float("inf")
        else:
            difference = abs(model_slack - block_slack) * 1000.0
        group = group_of(port, GROUPS)
        entry = worst.setdefault(group, {"count": set(), "worst": -1.0, "at": "", "over": []})
        entry["count"].add(port)
        if difference > entry["worst"]:
            entry["worst"], entry["at"] = difference, f"{port} {kind}"
        if difference > TOLERANCE_PS:
            entry["over"].append(f"{port} {kind}: block {block_slack} ns, model {model_slack} ns")
    for group, _ in GROUPS:
        if group not in worst:
            report(False, corner, f"{group}: no timed port")
            continue
        entry = worst[group]
        figure = "a path on one side only" if entry["worst"] == float("inf") else f"{entry['worst']:.2f} ps"
        report(not entry["over"], corner,
               f"{group:8s} {len(entry['count']):3d} ports, worst difference {figure} at {entry['at']}",
               entry["over"])
    if untimed:
        note(corner, f"no timed path in the block or the model: {', '.join(untimed)}")

    # Bounds that end inside the block, which no Liberty arc can hold.
    # The model must be no looser there than the block under them.
    for (port, kind), block_slack in sorted(full.items()):
        if port not in ports or port in resets:
            continue
        ported = bounded[(port, kind)]
        if block_slack == ported or (block_slack is not None and ported is not None
                                     and abs(block_slack - ported) * 1000.0 <= TOLERANCE_PS):
            continue
        model_slack = modelled[(port, kind)]
        looser = block_slack is not None and (model_slack is None
                                              or (model_slack - block_slack) * 1000.0 > TOLERANCE_PS)
        report(not looser, corner,
               f"{port} {kind} under bounds inside the block: block {block_slack} ns, model {model_slack} ns"
               + (", looser" if looser else ", tighter"))

    if resets:
        check_resets(corner, resets, model, work)

    # Clock insertion, printed for the integrator
    for name, pin in sorted(model["pins"].items()):
        if pin["clock"] and name in latency:
            early, late = tree_latency(pin, "min"), tree_latency(pin, "max")
            note(corner, f"{name} insertion: model {early} to {late} ns, block mean over its registers "
                         f"{latency[name][0]:.5f} to {latency[name][1]:.5f} ns (not judged)")


# ====================================================================
# Reset checks and clear arcs of one mode
# ====================================================================

def timing_groups(text):
    groups = []
    for body in re.findall(r"\n\s*timing\s*\(\s*\)\s*\{(.*?)\n      \}", text, re.S):
        kind = re.search(r"\btiming_type\s*:\s*(\w+)", body)
        if not kind:
            raise Unreadable(f"timing group without a type: {body[:80]}")
        related = re.search(r'\brelated_pin\s*:\s*"([^"]+)"', body)
        groups.append((related.group(1) if related else None, kind.group(1)))
    return groups


def read_resets(path):
    checks = {}
    clears = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "check":
            _, port, clock, kind, slack, roles = fields
            counts = dict(role.split("=") for role in roles.split(","))
            checks[(port, clock, kind)] = (float(slack), {role: int(count) for role, count in counts.items()})
        elif len(fields) == 6 and fields[0] == "clear":
            _, port, output, kind, delay, edge = fields
            clears[(port, output, kind)] = (float(delay), edge)
        else:
            raise Unreadable(f"{path}: line not read: {line}")
    return checks, clears


def listed(counts):
    return ", ".join(f"{role} {count}" for role, count in sorted(counts.items()))


def check_resets(corner, resets, model, work):
    block_checks, block_clears = read_resets(work / f"{corner}_block_resets.txt")
    model_checks, model_clears = read_resets(work / f"{corner}_model_resets.txt")

    for reset, (clocks, clears) in resets.items():
        if reset not in model["pins"]:
            raise Unreadable(f"the Liberty has no pin {reset}")
        groups = timing_groups(model["pins"][reset]["text"])
        carried = sorted((key, value) for key, value in model_checks.items() if key[0] == reset)

        if clocks:
            wanted = {(clock, check) for clock in clocks for check in ("recovery_rising", "removal_rising")}
            others = sorted({f"{kind} against {related}" for related, kind in groups if (related, kind) not in wanted})
            missing = sorted(f"{kind} against {related}" for related, kind in wanted - set(groups))
            report(set(groups) >= wanted and not others, corner,
                   f"{reset} Liberty groups: recovery_rising and removal_rising against {' and '.join(clocks)} alone"
                   + (f", also {', '.join(others)}" if others else "")
                   + ("" if set(groups) >= wanted else
                      ", missing one of them" if len(clocks) == 1 else f", missing {', '.join(missing)}"))

            for clock in clocks:
                for kind, (name, _) in RESET_CHECKS.items():
                    block = block_checks.get((reset, clock, kind))
                    carried_here = model_checks.get((reset, clock, kind))
                    if block is None:
                        report(False, corner, f"{reset} {name} against {clock}: the block has no check")
                        continue
                    if carried_here is None:
                        report(False, corner, f"{reset} {name} against {clock}: block {block[0]:.4f} ns, the model has no check")
                        continue
                    difference = abs(carried_here[0] - block[0]) * 1000.0
                    roles = set(carried_here[1]) - {name}
                    report(difference <= TOLERANCE_PS and not roles, corner,
                           f"{reset} {name} against {clock}: block {block[0]:.4f} ns over {sum(block[1].values())} endpoints "
                           f"({listed(block[1])}), model {carried_here[0]:.4f} ns ({listed(carried_here[1])}), "
                           f"difference {difference:.2f} ps")

            stray = [f"{key[2]} against {key[1]} ({listed(value[1])})" for key, value in carried if key[1] not in clocks]
            report(not stray, corner, f"{reset}: no check in the model against another clock"
                   + (f": {', '.join(stray)}" if stray else ""))
        else:
            report(not groups and not carried, corner,
                   f"{reset}: no clock check in the Liberty or the model"
                   + (f": Liberty has {', '.join(f'{kind} against {related}' for related, kind in groups)}" if groups else "")
                   + (f"; model times {', '.join(f'{key[2]} against {key[1]}' for key, _ in carried)}" if carried else ""))

        # Clear and preset arcs, output by output
        if clears:
            lib_outputs = {}
            for name, pin in model["pins"].items():
                for related, kind in timing_groups(pin["text"]):
                    if related == reset:
                        lib_outputs.setdefault(name, set()).add(kind)
            block_outputs = {output for port, output, _ in block_clears if port == reset}
            model_outputs = {output for port, output, _ in model_clears if port == reset}
            report(block_outputs and block_outputs == set(lib_outputs) == model_outputs, corner,
                   f"{reset} clear arcs to {', '.join(sorted(lib_outputs)) or 'no output'}, "
                   f"block clears {', '.join(sorted(block_outputs)) or 'no output'}"
                   + ("" if set(lib_outputs) == model_outputs else
                      f", timed through the model to {', '.join(sorted(model_outputs)) or 'no output'}"))
            for output in sorted(block_outputs & model_outputs):
                problems = []
                figures = []
                for kind in ("max", "min"):
                    delay, edge = block_clears[(reset, output, kind)]
                    carried_delay, carried_edge = model_clears[(reset, output, kind)]
                    difference = abs(carried_delay - delay) * 1000.0
                    figures.append(f"{kind} block {delay:.4f} ns, model {carried_delay:.4f} ns")
                    if difference > TOLERANCE_PS or carried_edge != edge:
                        problems.append(f"{kind}: {difference:.2f} ps apart, output {edge} in the block, {carried_edge} in the model")
                wanted = "clear" if block_clears[(reset, output, "max")][1] == "fall" else "preset"
                if lib_outputs.get(output) != {wanted}:
                    problems.append(f"Liberty types {', '.join(sorted(lib_outputs.get(output, ())))}, block needs {wanted}")
                report(not problems, corner, f"{reset} {wanted} arc to {output}: {'; '.join(figures)}", problems)

        # Checks of the block that the view leaves out by design
        for (port, other, kind), (slack, counts) in sorted(block_checks.items()):
            if port == reset and other not in clocks:
                note(corner, f"{reset} {kind} against {other} in the block, {slack:.4f} ns over "
                             f"{sum(counts.values())} endpoints ({listed(counts)}), not in the view")


# ====================================================================
# Main
# ====================================================================

def corner_values(entries, option):
    values = {}
    for entry in entries or []:
        corner, _, value = entry.partition("=")
        if corner not in CORNERS or not value:
            raise Unreadable(f"{option} {entry}: expected CORNER=VALUE with a corner of {', '.join(CORNERS)}")
        values[corner] = value
    if set(values) != set(CORNERS):
        raise Unreadable(f"{option} needs one value for each of {', '.join(CORNERS)}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--constraints", required=True, help="constraints that the views were written from")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl timing session")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", choices=sorted(RESETS), help="judge the reset pins as the views of this mode carry them")
    parser.add_argument("--full-resets", action="store_true",
                        help="with --mode, judge every reset arc of the mode, as the bad-pixel ECO's views carry them")
    parser.add_argument("--target", default="views", help="make target that the headers name")
    for option in ("liberty", "spef", "sdc", "libs"):
        parser.add_argument(f"--{option}", action="append", metavar="CORNER=VALUE")
    arguments = parser.parse_args()

    try:
        for option in ("liberty", "spef", "sdc", "libs"):
            setattr(arguments, option, corner_values(getattr(arguments, option), f"--{option}"))
        for path in (arguments.odb, arguments.constraints):
            if not pathlib.Path(path).is_file():
                raise Unreadable(f"{path} is missing")
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        design, units, die, def_pins = read_def(arguments.def_file)
        check_lef(arguments.lef, design, units, die, def_pins)
        for corner in CORNERS:
            model = check_liberty(corner, arguments.liberty[corner], design, def_pins, arguments.target)
            check_sdc(corner, arguments.sdc[corner], model, def_pins)
            check_timing(corner, arguments, model, def_pins, work)
    except Unreadable as problem:
        print(f"FAIL  error {problem}")
        print("VIEWS FAIL")
        return 2

    note("all", "not judged: antenna figures of the LEF, pin capacitance, slew limits and power of the Liberty")
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
