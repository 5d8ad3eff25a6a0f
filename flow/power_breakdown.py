# ====================================================================
# power_breakdown.py
# Power by group, unit, register gating and phase
# ====================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001

GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj"]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP     = re.compile(r"^sg13g2_s?df")
LATCH    = re.compile(r"^sg13g2_dl[hl]")
GATE     = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER   = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tap)\w*$")
KIT_CELL = re.compile(r"^sg13g2_")
SPARE    = re.compile(r"^spare_\d+_[a-z]+_\d+$")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

UNIT_NAMES = {
    "g_segment": "line segments",
    "g_aligner": "aligners",
    "g_bank":    "interpolator banks",
    "g_sorter":  "sorters",
}

# Fabric-side units and those that serve a map access must clock while
# the map loads, so a bound that stops them then is not reachable.
CLOCKED_WHILE_IDLE = {"u_ahb_target", "u_config_registers", "u_config_sync", "u_status_sync", "u_run_control",
                      "u_region_map", "u_reset_pix", "u_clear_pix"}


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


# ====================================================================
# Sign-off power folders
# ====================================================================

def load_config(path, seen=None):
    seen = seen or set()
    if path in seen:
        fail(f"{path}: included twice")
    seen.add(path)
    if not path.is_file():
        fail(f"{path}: no such configuration")
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    power = {key: value for key, value in data.get("power", {}).items() if key in ("from_ns", "to_ns")}
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for name in includes:
        for key, value in load_config(Path(name), seen)[1].items():
            power.setdefault(key, value)
    return data.get("name", path.stem), power


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{path}: no power check")
    if check.get("status") != "pass":
        fail(f"{path}: the power check's status is {check.get('status')}")
    figures = report.get("figures", {})
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {name} missing or not a number")
    return report


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path}: no such file")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power values: {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power value not finite")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


class Run:
    def __init__(self, label, config, folder):
        self.label = label
        self.folder = folder
        self.name, self.window = load_config(config)
        self.report = read_report(folder)
        if self.report.get("name") != self.name:
            fail(f"{folder}: report of {self.report.get('name')}, not of {self.name} ({config})")
        self.figures = self.report["figures"]
        self.instances = read_instances(folder)

    def bounds(self, run_ns):
        start = float(self.window.get("from_ns", 0.0))
        end = float(self.window.get("to_ns", run_ns))
        if not 0.0 <= start < end <= run_ns:
            fail(f"{self.folder}: window {start} to {end} ns outside the run of {run_ns} ns")
        return start, end


# ====================================================================
# Netlist
# ====================================================================

def strip_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


NET_TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+")


def expression_nets(text):
    nets = []
    for token in NET_TOKEN.findall(text):
        if "'" not in token:
            nets.append(strip_name(re.sub(r"\s+\[", "[", token)))
    return nets


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path}: no such netlist")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            fail(f"{path}: {len(modules)} modules, expected one flat module")
        body = text[text.index(";", text.index("module")) + 1:]
        if "endmodule" not in body:
            fail(f"{path}: no endmodule")
        body = body[:body.rindex("endmodule")]
        self.path = path
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(set)
        for statement in body.split(";"):
            self.add(statement)

    def add(self, statement):
        words = statement.split()
        if not words:
            return
        if words[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            return
        match = ASSIGN.match(statement)
        if match:
            left, right = expression_nets(match.group(1)), expression_nets(match.group(2))
            if len(left) == 1 and len(right) == 1:
                self.aliases[right[0]].add(left[0])
                self.aliases[left[0]].add(right[0])
            return
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{self.path}: unparsed statement: {' '.join(words)[:120]}")
        cell, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
        if name in self.cells:
            fail(f"{self.path}: instance {name} twice")
        self.cells[name] = cell
        pins = {}
        for pin, expression in PIN.findall(connections):
            pins[pin] = expression_nets(expression)
            if pin not in OUTPUT_PINS and not pin.endswith("DOUT"):
                for net in pins[pin]:
                    self.loads[net].append((name, pin))
        self.pins[name] = pins

    def output_net(self, name):
        for pin in ("X", "Y", "GCLK"):
            nets = self.pins[name].get(pin)
            if nets:
                return nets[0]
        return None


# ====================================================================
# Clock trace
# ====================================================================

class ClockTrace:
    """Each register and macro clock pin with its clock port and gates on the way."""

    def __init__(self, netlist, ports):
        self.registers = {}
        self.tree = {}
        self.gates = {}
        self.macro_pins = {}
        self.seen = set()
        for port in ports:
            if port not in netlist.loads:
                fail(f"{netlist.path}: clock port {port} drives nothing")
            self.walk(netlist, port, port)
        for name, cell in netlist.cells.items():
            if FLOP.match(cell) and name not in self.registers:
                fail(f"{netlist.path}: register {name} is reached from no clock port")

    def walk(self, netlist, port, start):
        pending = [(start, 0, 0)]
        while pending:
            net, gates, depth = pending.pop()
            if (net, port) in self.seen:
                continue
            self.seen.add((net, port))
            for alias in netlist.aliases.get(net, ()):
                pending.append((alias, gates, depth))
            for name, pin in netlist.loads.get(net, ()):
                cell = netlist.cells[name]
                if FLOP.match(cell) and pin == "CLK":
                    if name in self.registers:
                        fail(f"{netlist.path}: register {name} clocked twice")
                    self.registers[name] = (port, gates)
                elif GATE.match(cell) and pin == "CLK":
                    self.gates[name] = (port, gates)
                    output = netlist.output_net(name)
                    if output:
                        pending.append((output, gates + 1, depth + 1))
                elif BUFFER.match(cell) and pin == "A":
                    self.tree[name] = (port, gates)
                    output = netlist.output_net(name)
                    if output:
                        pending.append((output, gates, depth + 1))
                elif not KIT_CELL.match(cell):
                    self.macro_pins[(name, pin)] = (port, gates)
                else:
                    fail(f"{netlist.path}: clock net {net} of {port} reaches {cell} {name} at pin {pin}")


# ====================================================================
# Rows
# ====================================================================

def unit_of(name):
    head = name.split(".", 1)[0]
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", head)


def unit_label(unit):
    if unit in UNIT_NAMES:
        return f"{UNIT_NAMES[unit]} ({unit})"
    return unit


def classify(netlist, trace, instances):
    """Row key of every instance: (section, unit, detail)."""
    rows = {}
    set_aside = defaultdict(int)
    for name, (cell, _) in instances.items():
        if name not in netlist.cells:
            if PHYSICAL.match(cell):
                set_aside[cell] += 1
                rows[name] = ("physical", "fill and antenna cells", "")
                continue
            fail(f"instance {name} ({cell}) of instances.tsv is not in {netlist.path}")
        if netlist.cells[name] != cell:
            fail(f"instance {name} is {cell} in instances.tsv and {netlist.cells[name]} in {netlist.path}")
    missing = [name for name in netlist.cells if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of {netlist.path} are not in instances.tsv, such as {missing[0]}")

    for name, cell in netlist.cells.items():
        unit = unit_of(name)
        if name in trace.registers:
            port, gates = trace.registers[name]
            owner = "spare cells" if SPARE.match(name) else unit_label(unit) if unit else "(no hierarchy)"
            rows[name] = ("register", owner, port, "gated" if gates else "ungated")
        elif name in trace.gates:
            rows[name] = ("gate", unit_label(unit) if unit else "(no hierarchy)", trace.gates[name][0])
        elif name in trace.tree:
            port, gates = trace.tree[name]
            rows[name] = ("tree", port, "behind gates" if gates else "ahead of gates")
        elif not KIT_CELL.match(cell):
            rows[name] = ("macro", unit_label(unit) if unit else "(no hierarchy)", cell)
        elif SPARE.match(name):
            rows[name] = ("spare", "spare cells", "")
        elif LATCH.match(cell):
            fail(f"latch {name} ({cell}) is reached from no clock port")
        else:
            rows[name] = ("other", "all other logic", "")
    return rows, set_aside


def sign_off_group(section):
    return {"register": "sequential", "gate": "clock", "tree": "clock", "macro": "macro"}.get(section,
                                                                                         "combinational")


# ====================================================================
# Tables
# ====================================================================

def table(header, rows, align=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def heading(number, title):
    text = f"{number}. {title}"
    return f"{text}\n{'=' * len(text)}"


def mw(value):
    return f"{value:.3f}"


def nj(value):
    return f"{value:.1f}"


# ====================================================================
# Breakdown
# ====================================================================

def breakdown(arguments):
    netlist = Netlist(arguments.netlist)
    trace = ClockTrace(netlist, arguments.clock)

    whole = Run("whole run", arguments.whole[0], arguments.whole[1])
    windows = [Run(label, config, folder) for label, config, folder in arguments.window]
    runs = [whole] + windows
    if arguments.streaming not in [window.label for window in windows]:
        fail(f"streaming window {arguments.streaming} is not among the windows")

    if whole.window:
        fail(f"{arguments.whole[0]}: the whole run's configuration sets a window")
    run_ns = whole.figures["workload_ns"]
    bounds = {run.label: run.bounds(run_ns) for run in runs}
    lengths = {label: end - start for label, (start, end) in bounds.items()}

    # A window run reports the window's length as its workload
    for run in runs:
        if abs(run.figures["workload_ns"] - lengths[run.label]) > 0.001:
            fail(f"{run.folder}: workload of {run.figures['workload_ns']} ns, its window is "
                 f"{lengths[run.label]:.3f} ns long")
        energy_nj = run.figures["power_mw"] * lengths[run.label] / 1000.0
        if abs(energy_nj - run.figures["workload_energy_nj"]) > TOLERANCE * run.figures["workload_energy_nj"]:
            fail(f"{run.folder}: {energy_nj:.3f} nJ over the window, sign-off reports "
                 f"{run.figures['workload_energy_nj']:.3f} nJ")

    # sums against sign-off's figures
    sums = {}
    set_aside = None
    for run in runs:
        rows, aside = classify(netlist, trace, run.instances)
        if set_aside is None:
            set_aside = aside
        elif aside != set_aside:
            fail(f"{run.folder}: other physical cells than in {whole.folder}")
        total = defaultdict(float)
        for name, (cell, values) in run.instances.items():
            for column, value in zip(COLUMNS[2:], values):
                total[column] += value * 1000.0
            total[rows[name]] += values[3] * 1000.0
            total[("group", sign_off_group(rows[name][0]))] += values[3] * 1000.0
        checks = [("internal_w", "internal_power_mw"), ("switching_w", "switching_power_mw"),
                  ("leakage_w", "leakage_power_mw"), ("total_w", "power_mw"),
                  (("group", "clock"), "clock_power_mw"), (("group", "sequential"), "sequential_power_mw"),
                  (("group", "combinational"), "combinational_power_mw"), (("group", "macro"), "macro_power_mw")]
        for key, figure in checks:
            reported = run.figures[figure]
            if abs(total[key] - reported) > TOLERANCE * max(abs(reported), 1e-9):
                fail(f"{run.folder}: instances.tsv adds up to {total[key]:.6f} mW for {figure}, "
                     f"sign-off reports {reported:.6f} mW")
        sums[run.label] = total
        run.rows = rows

    # Window energies: mean power over the window times its length
    def energy(label, value):
        return value * lengths[label] / 1000.0

    labels = [run.label for run in runs]
    window_labels = [window.label for window in windows]
    idle_labels = [label for label in window_labels if label != arguments.streaming]
    idle_ns = sum(lengths[label] for label in idle_labels)
    stream_ns = lengths[arguments.streaming]
    covered_ns = idle_ns + stream_ns
    tiled = abs(covered_ns - run_ns) < 0.001 and all(
        abs(bounds[a][1] - bounds[b][0]) < 0.001
        for a, b in zip(sorted(window_labels, key=lambda label: bounds[label][0]),
                        sorted(window_labels, key=lambda label: bounds[label][0])[1:]))

    def idle_mean(key):
        if not idle_labels:
            return 0.0
        return sum(sums[label][key] * lengths[label] for label in idle_labels) / idle_ns

    out = []
    out.append(".. " + "=" * 68)
    out.append(f".. {arguments.output.name}")
    out.append(".. Generated by flow/power_breakdown.py; not edited by hand")
    out.append(".. " + "=" * 68 + "\n")
    title = f"Power breakdown of {arguments.title}"
    out.append(f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n")
    out.append(f"The figures come from sign-off's power check (report.json and power/instances.tsv) of "
               f"{len(runs)} runs of the same workload on the routed netlist ({arguments.netlist_label}). "
               f"A window run counts the activity inside its window alone, so its power is the mean "
               f"over the window and its energy is that power times the window's length. "
               f"In every run the instances add up to sign-off's totals and groups within "
               f"{TOLERANCE * 100:.1f}%.\n")

    # runs
    out.append(heading(1, "Runs and phases"))
    out.append("\nThe table gives each run's window, its share of the workload run and its power.\n")
    rows = []
    for run in runs:
        start, end = bounds[run.label]
        rows.append([run.label, str(run.folder), f"{start:.3f}", f"{end:.3f}", f"{lengths[run.label]:.3f}",
                     f"{100.0 * lengths[run.label] / run_ns:.2f}", mw(run.figures["power_mw"]),
                     nj(energy(run.label, run.figures["power_mw"]))])
    out.append(table(["Run", "Sign-off folder", "From (ns)", "To (ns)", "Length (ns)", "Share (%)", "Power (mW)",
                      "Energy (nJ)"], rows, ["<", "<"] + [">"] * 6))

    # groups
    groups = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
              ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
              ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
              ("macro", "macro_power_mw"), ("total", "power_mw")]
    out.append("")
    out.append(heading(2, "Power by group"))
    out.append("\nThe table gives sign-off's groups as power (mW) in each run and as energy (nJ) in each "
               "window, with the windows' sum beside the whole run's energy.\n")
    header = ([f"Group"] + [f"{label} (mW)" for label in labels] + [f"{label} (nJ)" for label in window_labels]
              + ["windows (nJ)", "whole run (nJ)"])
    rows = []
    apart = []
    for name, figure in groups:
        parts = [energy(window.label, window.figures[figure]) for window in windows]
        whole_nj = energy(whole.label, whole.figures[figure])
        rows.append([name] + [mw(run.figures[figure]) for run in runs] + [nj(part) for part in parts]
                    + [nj(sum(parts)), nj(whole_nj)])
        if figure in GROUPS and abs(sum(parts) - whole_nj) > 0.01 * max(whole_nj, 1e-9):
            apart.append(f"{name} ({nj(sum(parts))} against {nj(whole_nj)} nJ)")
    out.append(table(header, rows))
    out.append("\nInternal, switching and leakage add up to the total, and so do clock network, sequential, "
               "combinational and macro.")
    window_energy = sum(energy(label, sums[label]["total_w"]) for label in window_labels)
    whole_energy = energy(whole.label, whole.figures["power_mw"])
    if not tiled:
        out.append(f"The windows cover {covered_ns:.3f} ns of the run's {run_ns:.3f} ns, so their sum is not "
                   f"the whole run's energy.\n")
    elif apart:
        out.append(f"The windows tile the run, but their energies add up to {window_energy:.1f} nJ against "
                   f"{whole_energy:.1f} nJ over the whole run. Groups that differ by more than 1% are "
                   f"{' and '.join(apart)}. The Liberty power of these cells depends on pin states (when "
                   f"conditions), so it is not additive across windows. Each window gives its own phase's "
                   f"figure, and the whole run gives the figure that a power goal is judged on.\n")
    else:
        out.append(f"The windows tile the run, and their energies add up to {window_energy:.1f} nJ against "
                   f"{whole_energy:.1f} nJ over the whole run.\n")

    # units
    keys = sorted({key for total in sums.values() for key in total if isinstance(key, tuple) and key[0] != "group"},
                  key=row_order)
    counts = defaultdict(int)
    for name in whole.instances:
        counts[whole.rows[name]] += 1

    out.append(heading(3, "Power by unit"))
    out.append("\nThe table gives the power (mW) of every row in each run. Registers are counted by unit, "
               "clock and gating. A register is gated when the trace from its clock port through "
               "buffers and inverters to its clock pin passes at least one clock gate cell. The clock tree "
               "rows hold the buffers and inverters of that trace, ahead of the gates or behind them.\n")
    header = ["Row", "Unit or clock", "Kind", "Cells"] + [f"{label}" for label in labels]
    rows = []
    for key in keys:
        rows.append(row_text(key) + [str(counts[key])] + [mw(sums[label][key]) for label in labels])
    rows.append(["total", "", "", str(len(whole.instances))] + [mw(sums[label]["total_w"]) for label in labels])
    out.append(table(header, rows, ["<", "<", "<"] + [">"] * (len(header) - 3)))
    aside = ", ".join(f"{count} {cell}" for cell, count in sorted(set_aside.items()))
    out.append(f"\nCombinational cells lose their hierarchy in the routed netlist, so they stand in one row "
               f"with the hold and repair buffers and the tie cells. Fill and antenna cells are not in the "
               f"netlist. They are set aside for the instance match and kept in the sums ({aside}).\n")

    out.append(heading(4, "Energy by unit and phase"))
    out.append("\nThe table gives the energy (nJ) of every row in each window, the windows' sum and the "
               "whole run's energy.\n")
    header = ["Row", "Unit or clock", "Kind"] + window_labels + ["windows", "whole run"]
    rows = []
    for key in keys + ["total_w"]:
        parts = [energy(label, sums[label][key]) for label in window_labels]
        text = row_text(key) if key != "total_w" else ["total", "", ""]
        rows.append(text + [nj(part) for part in parts] + [nj(sum(parts)), nj(energy(whole.label, sums[whole.label][key]))])
    out.append(table(header, rows, ["<", "<", "<"] + [">"] * (len(header) - 3)))
    out.append("")

    # savings bound
    idle_share = idle_ns / covered_ns
    stream_share = stream_ns / covered_ns
    out.append(heading(5, "Savings bound from ungated registers"))
    out.append(f"\nX is the power saved while idle ({', '.join(idle_labels)}) and Y the power saved while "
               f"streaming ({arguments.streaming}). The shares come from the measured windows, "
               f"{idle_share:.4f} idle and {stream_share:.4f} streaming, in place of the estimated 0.76 and "
               f"0.24. The table gives the power of the ungated registers, which bounds what gating them "
               f"can save, by unit. Each figure counts the registers' whole power (clock pin, data, output "
               f"and leakage), and the clock tree that feeds them is not in it.\n")
    header = ["Unit", "Clock", "Registers", "Idle (mW)", "Streaming (mW)", "Weighted (mW)"]
    rows = []
    total_idle = total_stream = reachable_idle = 0.0
    for key in keys:
        if key[0] != "register" or key[3] != "ungated":
            continue
        idle = idle_mean(key)
        stream = sums[arguments.streaming][key]
        total_idle += idle
        total_stream += stream
        unit = key[1].split(" (")[-1].rstrip(")") if "(" in key[1] else key[1]
        if unit not in CLOCKED_WHILE_IDLE and unit != "spare cells" and key[2] in arguments.stoppable_clock:
            reachable_idle += idle
        rows.append([key[1], key[2], str(counts[key]), mw(idle), mw(stream),
                     mw(idle_share * idle + stream_share * stream)])
    rows.append(["all ungated registers", "", "", mw(total_idle), mw(total_stream),
                 mw(idle_share * total_idle + stream_share * total_stream)])
    for key in keys:
        if key[0] == "tree" and key[2] == "ahead of gates":
            idle = idle_mean(key)
            stream = sums[arguments.streaming][key]
            rows.append([f"clock tree ahead of gates", key[1], str(counts[key]), mw(idle), mw(stream),
                         mw(idle_share * idle + stream_share * stream)])
    out.append(table(header, rows, ["<", "<"] + [">"] * 4))
    out.append("\nThe clock tree rows are not in X or Y. A new gate stops only the branches below it, so "
               "they bound what gates placed high in the tree can add.")
    bound = idle_share * total_idle + stream_share * total_stream
    if arguments.saving <= 0:
        out.append(f"\nWith every ungated register stopped for the whole run, X = {total_idle:.2f} mW and "
                   f"Y = {total_stream:.2f} mW, so {idle_share:.4f} X + {stream_share:.4f} Y = {bound:.2f} mW, "
                   f"the most that gating the remaining ungated registers could still save.\n")
        finish(arguments, out, trace, runs, bound)
        return
    verdict = "meets" if bound >= arguments.saving else "falls short of"
    out.append(f"\nWith every ungated register stopped for the whole run, X = {total_idle:.2f} mW and "
               f"Y = {total_stream:.2f} mW, so {idle_share:.4f} X + {stream_share:.4f} Y = {bound:.2f} mW, "
               f"which {verdict} the {arguments.saving} mW to be saved.")
    idle_only = idle_share * reachable_idle
    kept = ", ".join(sorted(CLOCKED_WHILE_IDLE))
    running = ", ".join(sorted(set(arguments.clock) - set(arguments.stoppable_clock))) or "no"
    text = (f"With the spare flops, the units that must clock during the map load ({kept}) and the {running} "
            f"domain left "
            f"running, stopping the other ungated registers in the idle phases gives X = {reachable_idle:.2f} mW "
            f"and {idle_share:.4f} X = {idle_only:.2f} mW")
    if idle_only >= arguments.saving:
        out.append(f"{text}, which alone covers the {arguments.saving} mW.\n")
    else:
        short = arguments.saving - idle_only
        out.append(f"{text}, {short:.2f} mW short. That must come from streaming (Y of at least "
                   f"{short / stream_share:.2f} mW) or from other rows.\n")

    finish(arguments, out, trace, runs, bound)


def finish(arguments, out, trace, runs, bound):
    text = "\n".join(out)
    arguments.output.write_text(text)
    print(f"power_breakdown: {arguments.output}: {len(trace.registers)} registers "
          f"({sum(1 for port, gates in trace.registers.values() if gates)} gated), {len(trace.gates)} gates, "
          f"{len(trace.tree)} tree cells; {len(runs)} runs; bound {bound:.2f} mW")


ORDER = {"register": 0, "gate": 1, "tree": 2, "macro": 3, "spare": 4, "other": 5, "physical": 6}


def row_order(key):
    return (ORDER[key[0]],) + tuple(str(part) for part in key[1:])


def row_text(key):
    section = key[0]
    if section == "register":
        return ["registers", key[1], f"{key[2]}, {key[3]}"]
    if section == "gate":
        return ["clock gates", key[1], key[2]]
    if section == "tree":
        return ["clock tree", key[1], key[2]]
    if section == "macro":
        return ["macros", key[1], key[2]]
    return [key[1], "", ""]


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit, register gating and phase")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist")
    parser.add_argument("--netlist-label", default=None, help="how the table names the netlist")
    parser.add_argument("--whole", nargs=2, metavar=("CONFIG", "FOLDER"), type=Path, required=True,
                        help="sign-off configuration and power folder of the whole run")
    parser.add_argument("--window", nargs=3, metavar=("LABEL", "CONFIG", "FOLDER"), action="append", default=[],
                        help="a window run: label, its configuration (power.from_ns, power.to_ns) and folder")
    parser.add_argument("--streaming", required=True, help="label of the streaming window")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--stoppable-clock", action="append", default=[],
                        help="clock whose ungated registers may stop while idle")
    parser.add_argument("--saving", type=float, default=9.5, help="power to be saved (mW); 0 states the bound alone")
    parser.add_argument("--title", default="the routed layout")
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.window = [(label, Path(config), Path(folder)) for label, config, folder in arguments.window]
    arguments.netlist_label = arguments.netlist_label or str(arguments.netlist)
    if not arguments.clock:
        parser.error("at least one --clock")
    try:
        breakdown(arguments)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
