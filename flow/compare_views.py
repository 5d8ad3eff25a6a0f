#!/usr/bin/env python3
# ====================================================================
# compare_views.py
# Liberty views of two releases, arc by arc
# ====================================================================

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "fast")

# A figure has moved when it differs by more than the larger of a share
# of its value (--percent) and a time (--floor-ps). Figures that are not
# times (capacitance, area) take the share alone, above the model
# writer's print resolution.
LIMITS    = {"percent": 1.0, "floor_ns": 0.0005}
FLOOR_ANY = 0.000005

PIN_FIGURES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance")
PIN_WORDS   = ("direction", "clock")
TIME_ATTRIBUTES = ("max_transition",)


class Unreadable(Exception):
    pass


# ====================================================================
# Liberty reader
# ====================================================================

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    found = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise Unreadable(f"{path}: character {text[at]!r} at offset {at} not read")
        word = match.group(0)
        at = match.end()
        if word.isspace() or word == "\\\n" or word.startswith("/*"):
            continue
        found.append(word)
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(words, at, path):
    """One group from its opening brace: attributes, complex attributes and subgroups"""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while True:
        if at >= len(words):
            raise Unreadable(f"{path}: a group has no end")
        name = words[at]
        if name == "}":
            return group, at + 1
        if words[at + 1] == ":":
            end = words.index(";", at)
            group["attributes"][name] = " ".join(unquote(word) for word in words[at + 2:end])
            at = end + 1
        elif words[at + 1] == "(":
            close = words.index(")", at)
            arguments = [unquote(word) for word in words[at + 2:close] if word != ","]
            if words[close + 1] == "{":
                subgroup, at = parse_group(words, close + 2, path)
                subgroup["type"] = name
                subgroup["arguments"] = arguments
                group["groups"].append(subgroup)
            elif words[close + 1] == ";":
                group["complex"].setdefault(name, []).append(arguments)
                at = close + 2
            else:
                raise Unreadable(f"{path}: {name}(...) followed by {words[close + 1]}")
        else:
            raise Unreadable(f"{path}: statement {name} {words[at + 1]} not read")


def numbers(arguments, path):
    try:
        return [float(value) for argument in arguments for value in argument.split(",")]
    except ValueError:
        raise Unreadable(f"{path}: table {arguments[:2]} not read as numbers")


def read_view(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    words = tokens(path.read_text(), path)
    if len(words) < 4 or words[0] != "library" or words[1] != "(" or words[3] != ")" or words[4] != "{":
        raise Unreadable(f"{path}: no library group")
    try:
        library, end = parse_group(words, 5, path)
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: a statement has no end")
    if end != len(words):
        raise Unreadable(f"{path}: text after the library group")

    templates = {"scalar": {"variables": [], "indices": []}}
    cells = []
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            variables = [group["attributes"][key] for key in sorted(group["attributes"]) if key.startswith("variable_")]
            indices = [numbers(group["complex"][key][0], path) for key in sorted(group["complex"]) if key.startswith("index_")]
            templates[group["arguments"][0]] = {"variables": variables, "indices": indices}
        elif group["type"] == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]

    pins = {}
    for group in cell["groups"]:
        members = [group] if group["type"] == "pin" else [member for member in group["groups"] if member["type"] == "pin"] \
            if group["type"] == "bus" else []
        for pin in members:
            pins[pin["arguments"][0]] = read_pin(pin, templates, path)
    if not pins:
        raise Unreadable(f"{path}: no pins")
    figures = {name: float(value) for name, value in cell["attributes"].items() if name == "area"}
    header = {name: library["attributes"][name] for name in ("nom_voltage", "nom_temperature", "time_unit",
                                                              "capacitive_load_unit") if name in library["attributes"]}
    header.update({name: " ".join(library["complex"][name][0]) for name in ("capacitive_load_unit",)
                   if name in library["complex"]})
    return {"pins": pins, "figures": figures, "header": header}


def read_pin(pin, templates, path):
    name = pin["arguments"][0]
    words = {key: pin["attributes"].get(key) for key in PIN_WORDS}
    figures = {key: float(pin["attributes"][key]) for key in PIN_FIGURES if key in pin["attributes"]}
    arcs = {}
    for timing in (group for group in pin["groups"] if group["type"] == "timing"):
        attributes = timing["attributes"]
        if "timing_type" not in attributes:
            raise Unreadable(f"{path}: pin {name} has a timing group without a type")
        key = (attributes["timing_type"], attributes.get("related_pin", ""))
        variant = "early" if "sdf_cond" in attributes else "late"
        tables = {}
        for table in timing["groups"]:
            template = templates.get(table["arguments"][0] if table["arguments"] else "scalar")
            if template is None:
                raise Unreadable(f"{path}: pin {name}: template {table['arguments']} is not defined")
            if "values" not in table["complex"]:
                raise Unreadable(f"{path}: pin {name}: table {table['type']} has no values")
            tables[table["type"]] = {"variables": template["variables"], "indices": template["indices"],
                                     "values": numbers(table["complex"]["values"][0], path)}
        arc = arcs.setdefault(key, {})
        if variant in arc:
            raise Unreadable(f"{path}: pin {name} has two {variant} {key[0]} groups from {key[1] or 'no pin'}")
        arc[variant] = {"sense": attributes.get("timing_sense"), "tables": tables}
    return {"words": words, "figures": figures, "arcs": arcs}


# ====================================================================
# Comparison
# ====================================================================

def tolerance(base, time):
    return max(LIMITS["floor_ns"] if time else FLOOR_ANY, abs(base) * LIMITS["percent"] / 100.0)


def moved(base, new, time):
    return abs(new - base) > tolerance(base, time)


def describe(base, new, time):
    change = new - base
    floor = LIMITS["floor_ns"] if time else FLOOR_ANY
    relative = f", {change / base * 100.0:+.2f}%" if abs(base) > floor else ""
    if time:
        return f"{base:.5f} to {new:.5f} ns ({change * 1000.0:+.2f} ps{relative})"
    return f"{base:g} to {new:g} ({relative[2:] or 'from about 0'})"


def compare_arc(base, new):
    """A changed shape of one arc, or its worst moved figure over the early
    and late groups with the count of moved figures and the worst time
    change in ps (None where the worst figure is not a time)"""
    worst = None
    count = 0
    for variant in sorted(set(base) | set(new)):
        if variant not in base or variant not in new:
            return f"{variant} group {'added' if variant in new else 'removed'}", None
        if base[variant]["sense"] != new[variant]["sense"]:
            return f"{variant} sense {base[variant]['sense']} to {new[variant]['sense']}", None
        old_tables, new_tables = base[variant]["tables"], new[variant]["tables"]
        if set(old_tables) != set(new_tables):
            return f"{variant} tables {', '.join(sorted(old_tables))} to {', '.join(sorted(new_tables))}", None
        for name in sorted(old_tables):
            old, now = old_tables[name], new_tables[name]
            if old["variables"] != now["variables"] or [len(index) for index in old["indices"]] \
                    != [len(index) for index in now["indices"]] or len(old["values"]) != len(now["values"]):
                return f"{variant} {name} grid changed", None
            figures = [(f"{name} values", a, b, True) for a, b in zip(old["values"], now["values"])]
            for variable, old_index, new_index in zip(old["variables"], old["indices"], now["indices"]):
                figures += [(f"{name} {variable}", a, b, "transition" in variable)
                            for a, b in zip(old_index, new_index)]
            for label, a, b, time in figures:
                if moved(a, b, time):
                    count += 1
                    size = abs(b - a) / tolerance(a, time)
                    if worst is None or size > worst[0]:
                        worst = (size, f"{variant} {label}: {describe(a, b, time)}",
                                 (b - a) * 1000.0 if time else None)
    if worst is None:
        return None, None
    return None, (f"{worst[1]}, {count} figure{'s' if count > 1 else ''} moved", worst[2])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare_views(base, new, mode, corner, expected, eco_pins, eco_limit, list_moves=False):
    rows = []

    # With list_moves, figures that moved and tables whose grid moved
    # are listed and not judged: only pins, arcs and their kinds are
    def row(kind, pin, arc, text, allowed):
        if list_moves and (kind == "moved" or (kind == "changed" and text.endswith("grid changed"))):
            allowed = True
        rows.append({"kind": kind, "mode": mode, "corner": corner, "pin": pin, "arc": arc, "text": text,
                     "allowed": allowed})

    for name in sorted(set(base["header"]) | set(new["header"])):
        if base["header"].get(name) != new["header"].get(name):
            row("changed", "library", name, f"{base['header'].get(name)} to {new['header'].get(name)}", False)
    for name in sorted(set(base["figures"]) | set(new["figures"])):
        a, b = base["figures"].get(name), new["figures"].get(name)
        if a is None or b is None or moved(a, b, False):
            row("moved", "cell", name, f"{a} to {b}", False)

    for pin in sorted(set(base["pins"]) - set(new["pins"])):
        row("removed", pin, "pin", "not in the new view", False)
    for pin in sorted(set(new["pins"]) - set(base["pins"])):
        row("new", pin, "pin", "not in the base view", False)

    for pin in sorted(set(base["pins"]) & set(new["pins"]), key=natural):
        old, now = base["pins"][pin], new["pins"][pin]
        for word in PIN_WORDS:
            if old["words"][word] != now["words"][word]:
                row("changed", pin, word, f"{old['words'][word]} to {now['words'][word]}", False)
        for figure in sorted(set(old["figures"]) | set(now["figures"])):
            a, b = old["figures"].get(figure), now["figures"].get(figure)
            if a is None or b is None:
                row("changed", pin, figure, f"{a} to {b}", False)
            elif moved(a, b, figure in TIME_ATTRIBUTES):
                small = figure in TIME_ATTRIBUTES and abs(b - a) * 1000.0 <= eco_limit
                row("moved", pin, figure, describe(a, b, figure in TIME_ATTRIBUTES), pin in eco_pins and small)

        for key in sorted(set(old["arcs"]) | set(now["arcs"])):
            kind, related = key
            arc = f"{kind} from {related}" if related else kind
            variants = ", ".join(sorted(now["arcs"].get(key, old["arcs"].get(key, {}))))
            if key not in old["arcs"]:
                row("new", pin, arc, variants, any(matches(pattern, mode, pin, kind, related) for pattern in expected))
                continue
            if key not in now["arcs"]:
                row("removed", pin, arc, variants, False)
                continue
            shape, figure = compare_arc(old["arcs"][key], now["arcs"][key])
            if shape:
                row("changed", pin, arc, shape, False)
            elif figure:
                text, change = figure
                small = change is not None and abs(change) <= eco_limit
                row("moved", pin, arc, text, (pin in eco_pins or related in eco_pins) and small)

    # Every expected new arc must be there
    for pattern in expected:
        if not glob_match(pattern[0], mode):
            continue
        if not any(item["kind"] == "new" and matches(pattern, mode, item["pin"], *arc_key(item["arc"]))
                   for item in rows):
            row("absent", pattern[1], f"{pattern[2]} from {pattern[3]}", "expected as a new arc", False)
    return rows


def arc_key(text):
    kind, _, related = text.partition(" from ")
    return kind, related


def glob_match(pattern, value):
    """Glob with * alone, so that bus brackets match themselves"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), value) is not None


def matches(pattern, mode, pin, kind, related):
    return all(glob_match(field, value) for field, value in zip(pattern, (mode, pin, kind, related)))


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser(description="Liberty views of two releases, arc by arc")
    parser.add_argument("--base", required=True, help="folder of the earlier release's views")
    parser.add_argument("--views", required=True, help="folder of the views compared with them")
    parser.add_argument("--design", default="compare_engine")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="MODE:PIN:TYPE:RELATED",
                        help="a new arc that may appear, * matching any text")
    parser.add_argument("--eco-pins", nargs="*", default=[],
                        help="pins whose arcs the change may move, as constrained, output or related pin")
    parser.add_argument("--eco-limit", type=float, default=50.0, help="largest move on those pins, in ps")
    parser.add_argument("--list-moves", action="store_true",
                        help="list moved figures and table grids without judging them")
    parser.add_argument("--percent", type=float, default=LIMITS["percent"], help="share of a figure that it may move by")
    parser.add_argument("--floor-ps", type=float, default=LIMITS["floor_ns"] * 1000.0,
                        help="time that any time figure may move by")
    arguments = parser.parse_args()
    LIMITS.update(percent=arguments.percent, floor_ns=arguments.floor_ps / 1000.0)

    try:
        expected = []
        for entry in arguments.expect:
            fields = entry.split(":")
            if len(fields) != 4 or not all(fields):
                raise Unreadable(f"--expect {entry}: expected MODE:PIN:TYPE:RELATED")
            expected.append(fields)
        rows = []
        for mode in arguments.modes:
            for corner in CORNERS:
                name = f"{arguments.design}_{mode}_{corner}.lib"
                base = read_view(pathlib.Path(arguments.base) / name)
                new = read_view(pathlib.Path(arguments.views) / name)
                rows += compare_views(base, new, mode, corner, expected, set(arguments.eco_pins), arguments.eco_limit,
                                      arguments.list_moves)
                print(f"read  {mode:5s} {corner:4s} {len(base['pins'])} pins and "
                      f"{sum(len(pin['arcs']) for pin in base['pins'].values())} arcs in the base, "
                      f"{len(new['pins'])} pins and {sum(len(pin['arcs']) for pin in new['pins'].values())} arcs in the new view")
    except Unreadable as problem:
        print(f"FAIL  error {problem}")
        print("COMPARE FAIL")
        return 2

    width = max([len(item["pin"]) for item in rows] + [3])
    arc_width = max([len(item["arc"]) for item in rows] + [3])
    for item in rows:
        verdict = "ok  " if item["allowed"] else "FAIL"
        print(f"{verdict}  {item['kind']:8s} {item['mode']:5s} {item['corner']:4s} {item['pin']:{width}s} "
              f"{item['arc']:{arc_width}s} {item['text']}")

    unexpected = [item for item in rows if not item["allowed"]]
    counts = {}
    for item in rows:
        counts[item["kind"]] = counts.get(item["kind"], 0) + 1
    print(f"differences: {', '.join(f'{count} {kind}' for kind, count in sorted(counts.items())) or 'none'}; "
          f"{len(unexpected)} not expected")
    print(f"moved means more than the larger of {LIMITS['percent']:g}% and {LIMITS['floor_ns'] * 1000.0:g} ps; "
          f"pins the change may move: {', '.join(arguments.eco_pins) or 'none'}, up to {arguments.eco_limit:g} ps")
    if arguments.list_moves:
        print("moved figures and table grids are listed, not judged")
    print("COMPARE FAIL" if unexpected else "COMPARE PASS")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
