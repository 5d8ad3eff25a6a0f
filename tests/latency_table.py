#!/usr/bin/env python3
# ====================================================================
# latency_table.py
# Bench latency by pitch case, from sign-off logs
# ====================================================================

import argparse
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

CASE_LINE = re.compile(r"^LATENCY case (\w+) pitch (\d+\.\d{6}) finished (\d+) timed (\d+)(?: min (\d+) max (\d+))?$")
TOTAL_LINE = re.compile(r"^LATENCY total cases (\d+) finished (\d+) timed (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE latency_cycles (\d+)$")

NOT_RUN = "not run"
UNTIMED = "no timed record"


class TableError(Exception):
    pass


# ====================================================================
# Inputs
# ====================================================================

def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = [word.lstrip("+") for word in plusargs.split()]
        test = [word.split("=", 1)[1] for word in words if word.startswith("test=")]
        if len(test) != 1:
            raise TableError("design.json: bench run '%s' names no single test" % plusargs)
        if test[0] in [name for name, _ in runs]:
            raise TableError("design.json: test %s has two bench runs" % test[0])
        runs.append((test[0], ",".join(words)))
    return runs


def case_pitches():
    pitches = {}
    for path in sorted((ROOT / "tests" / "cases").glob("*.cfg")):
        lines = [line.strip() for line in path.read_text().splitlines()]
        values = [line for line in lines if line and not line.startswith("//")]
        if not values:
            raise TableError("%s holds no pitch code" % path.relative_to(ROOT))
        pitches[path.stem] = int(values[0], 16) / 64.0
    return pitches


# The logs must come from the sources that the table names, so every
# input that the sign-off run hashed is compared with the checkout.
def check_sources(out):
    report_path = out / "report.json"
    if not report_path.is_file():
        raise TableError("%s is missing" % report_path)
    report = json.loads(report_path.read_text())
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        raise TableError("%s has no bench check" % report_path)
    if bench.get("status") != "pass":
        raise TableError("%s: the bench check is '%s', not pass" % (report_path, bench.get("status")))
    inputs = report.get("inputs", {})
    if "tb/compare_engine_tb.sv" not in inputs:
        raise TableError("%s does not list the bench among its inputs" % report_path)
    changed = []
    for name, digest in sorted(inputs.items()):
        path = ROOT / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    if changed:
        raise TableError("%s changed since the sign-off run: %s" % (report_path.parent, ", ".join(changed)))


def commit_name():
    def git(*arguments):
        result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise TableError("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
        return result.stdout

    commit = git("rev-parse", "--short", "HEAD").strip()
    if git("status", "--porcelain", "--", "rtl", "tb", "tests").strip():
        commit += " with local changes"
    return commit


# ====================================================================
# Logs
# ====================================================================

def read_log(path, pitches):
    if not path.is_file():
        raise TableError("%s is missing" % path)
    cases = {}
    total = None
    figure = None
    passed = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = "%s:%d" % (path.name, number)
        if line == "BENCH PASS":
            passed = True
        elif line.startswith("FIGURE latency_cycles "):
            match = FIGURE_LINE.match(line)
            if not match:
                raise TableError("%s: cannot parse '%s'" % (where, line))
            figure = int(match.group(1))
        elif line.startswith("LATENCY"):
            case = CASE_LINE.match(line)
            summary = TOTAL_LINE.match(line)
            if summary:
                if total is not None:
                    raise TableError("%s: second total line" % where)
                total = tuple(int(value) for value in summary.groups())
            elif case:
                name, pitch, finished, timed, low, high = case.groups()
                if name in cases:
                    raise TableError("%s: case %s printed twice" % (where, name))
                if name not in pitches:
                    raise TableError("%s: case %s has no file in tests/cases" % (where, name))
                if float(pitch) != pitches[name]:
                    raise TableError("%s: case %s printed pitch %s, its file configures %.6f" % (where, name, pitch,
                                                                                             pitches[name]))
                if (int(timed) == 0) != (low is None):
                    raise TableError("%s: cannot parse '%s'" % (where, line))
                cases[name] = (int(finished), int(timed), int(low or -1), int(high or -1))
            else:
                raise TableError("%s: cannot parse '%s'" % (where, line))

    if not passed:
        raise TableError("%s has no BENCH PASS line" % path.name)
    if total is None:
        raise TableError("%s has no latency line" % path.name)
    counted = (len(cases), sum(value[0] for value in cases.values()), sum(value[1] for value in cases.values()))
    if counted != total:
        raise TableError("%s: total line gives %s cases, finished and timed, the case lines add to %s" %
                         (path.name, total, counted))
    if counted[2] > 0 and figure is None:
        raise TableError("%s times %d records but prints no FIGURE latency_cycles" % (path.name, counted[2]))
    if figure is not None:
        for name, (_, timed, low, high) in cases.items():
            if timed and (low != figure or high != figure):
                raise TableError("%s: case %s gives %d to %d cycles, FIGURE latency_cycles %d" %
                                 (path.name, name, low, high, figure))
    return cases


# ====================================================================
# Table
# ====================================================================

def cell_text(entry):
    if entry is None:
        return NOT_RUN
    _, timed, low, _ = entry
    if timed == 0:
        return UNTIMED
    return "%d (%d)" % (low, timed)


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def listed(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def paragraph(text):
    return textwrap.wrap(text, 72, break_on_hyphens=False)


def write_document(path, folder, commit, runs, logs, pitches, latency):
    names = sorted({name for cases in logs.values() for name in cases} | set(pitches),
                   key=lambda name: (pitches[name], name))
    header = ["Case", "Pitch"] + [test for test, _ in runs]
    rows = []
    for name in names:
        rows.append([name, ("%.6f" % pitches[name]).rstrip("0").rstrip(".")] +
                    [cell_text(logs[test].get(name)) for test, _ in runs])

    timed = sum(entry[1] for cases in logs.values() for entry in cases.values())
    timed_pitches = sorted({pitches[name] for cases in logs.values() for name, entry in cases.items() if entry[1]})
    untimed_runs = [test for test, _ in runs if logs[test] and not any(entry[1] for entry in logs[test].values())]
    empty_runs = [test for test, _ in runs if not logs[test]]
    unrun = [name for name in names if not any(name in logs[test] for test, _ in runs)]

    text = [
        ".. ====================================================================",
        ".. latency_by_pitch.rst",
        ".. Bench latency by pitch case and run",
        ".. ====================================================================",
        "",
        "==============================",
        "Latency by pitch",
        "==============================",
        "",
    ]
    text += paragraph("This file is generated by tests/latency_table.py from the bench logs in %s, at commit %s. "
                      "It is not edited by hand." % (folder, commit))
    text += [
        "",
        "1. Measurement",
        "==============",
        "",
        "The testbench times every record whose input words g - 1 and g entered",
        "in consecutive cycles, from the transfer of word g - 1, which carries",
        "the pixel four pitches ahead, to the output transfer of the record",
        "(Compare engine specification, section 4.3). Records are timed only in",
        "runs that hold cand_ready high. At the end of each run the bench prints",
        "one LATENCY line for every case that the run finished, over all of its",
        "finishes, and a total line. A case whose run was cut by a reset is not",
        "counted.",
        "",
        "2. Results",
        "==========",
        "",
        "Table 1 gives the latency in clk_pix cycles for each case and each",
        "bench run, with the number of timed records in parentheses. The pitch",
        "is in pixels, as the case configures it. A case is marked \"%s\"" % NOT_RUN,
        "where the run finished no run of it, and \"%s\" where the" % UNTIMED,
        "run finished it without timing a record.",
        "",
    ]
    text += simple_table(header, rows)
    summary = ("Every one of the %d timed records left %d cycles after the pixel four pitches ahead, at %d pitches "
               "from %g to %g pixels, so the spread is 0." %
               (timed, latency, len(timed_pitches), timed_pitches[0], timed_pitches[-1]))
    if untimed_runs:
        summary += " %s %s finished cases without timing a record." % (
            "The run" if len(untimed_runs) == 1 else "The runs", listed(untimed_runs))
    if empty_runs:
        summary += " %s %s finished no case." % ("The run" if len(empty_runs) == 1 else "The runs", listed(empty_runs))
    if unrun:
        summary += " No run finished %s." % listed(unrun)
    text += [""] + paragraph(summary)
    path.write_text("\n".join(text) + "\n")


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser(description="Latency by pitch case from the bench logs of a sign-off run")
    parser.add_argument("out", type=Path, help="folder that 'signoff run ... --out' wrote")
    parser.add_argument("-o", "--output", type=Path, default=ROOT / "runs" / "latency_by_pitch.rst")
    arguments = parser.parse_args()

    # The folder is named as given, since build/ is a link to a cache
    out = arguments.out.resolve()
    folder = arguments.out.as_posix()

    try:
        runs = bench_runs()
        pitches = case_pitches()
        check_sources(out)
        logs = {test: read_log(out / "bench" / ("run.%s.log" % name), pitches) for test, name in runs}

        values = {}
        for test, cases in logs.items():
            for name, (_, timed, low, high) in cases.items():
                if timed:
                    values.setdefault(low, []).append("%s in %s" % (name, test))
                    values.setdefault(high, []).append("%s in %s" % (name, test))
        if not values:
            raise TableError("no run timed a record")
        if len(values) > 1:
            spread = "; ".join("%d cycles in %s" % (cycles, ", ".join(sorted(set(where))) if len(set(where)) < 6
                                                        else "%d cases" % len(set(where)))
                               for cycles, where in sorted(values.items()))
            raise TableError("latency is not the same in every case (%s)" % spread)

        commit = commit_name()
        write_document(arguments.output, folder, commit, runs, logs, pitches, next(iter(values)))
    except (TableError, OSError, ValueError, KeyError) as error:
        sys.exit("latency_table: FAIL %s" % error)

    print("latency_table: wrote %s, %d cycles in every timed case" % (arguments.output, next(iter(values))))


if __name__ == "__main__":
    main()
