#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_baseline.py
# Classes of the failing endpoints of a speed grade
# ------------------------------------------------------------------
"""Usage: grade_baseline.py [--record RECORD] TSV...

Each TSV is written by scripts/grade_baseline.tcl, with the session's
log beside it under the same name ending in .log. Without --record the
tables are printed; with it they replace the generated blocks of the
run record, between the lines '.. begin generated NAME' and
'.. end generated NAME'.
"""

import argparse
import collections
import re
import shlex
import sys

COLUMNS = ("endpoint startpoint slack_ps role path_group launch_clock capture_clock "
           "arrival_ps required_ps launch_edge_ps launch_latency_ps input_ps clock_to_output_ps cell_ps wire_ps "
           "capture_edge_ps capture_latency_ps crpr_ps uncertainty_ps margin_ps "
           "launch_gates capture_gates stages start_fanout max_fanout start_master end_master masters").split()
TIMES = [name for name in COLUMNS if name.endswith("_ps")]
COUNTS = ("launch_gates", "capture_gates", "stages", "start_fanout", "max_fanout")
ROLES = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}

HEADER = re.compile(r"^# Written by scripts/grade_baseline\.tcl: MODE (\S+) CORNER (\S+) CHECK (\S+) "
                    r"SDC (\S+) DB (\S+) SPEF (\S+)$")
SUMMARY = re.compile(r"^FIGURE summary (\S+)\s+(\S+) (\S+)\s+WNS\s+(\S+) ps\s+TNS\s+(\S+) ps\s+failing (\d+)$")
PORT = re.compile(r"^FIGURE port (\S+)\s+(\S+) (\S+)\s+(\S+)\s+(input|output)\s+"
                  r"(?:(\S+) ps\s+(\S+) to (\S+)|unconstrained)$")
PASS = re.compile(r"^PASS grade-baseline: (\d+) failing endpoints, (\S+) mode, (\S+)$")

# Units by the hierarchy of the register names, with the lane index
# taken off. Scopes below a unit (filter channels, gate wrappers, the
# SRAM macro) fold into it.
UNITS = ("u_lane.u_cancel.u_filter", "u_lane.u_cancel", "u_lane.u_corr", "u_lane",
         "u_selector", "u_sequencer", "u_pilot", "u_egress", "u_ingress", "u_regs", "u_config",
         "u_ram_rx", "u_ram_res_a", "u_ram_res_b", "u_ram_est_0", "u_ram_est_1", "u_ram_scratch")
TOP_REGISTERS = re.compile(r"^(core_reset|lite_reset|clockgate\$_\d+)")
LANE = re.compile(r"^lanes\[\d+\]\.")

PORT_GROUPS = ((re.compile(r"^s_axis_"), "s_axis_*"), (re.compile(r"^m_axis_"), "m_axis_*"),
               (re.compile(r"^s_axil_"), "s_axil_*"), (re.compile(r"^rst_n$"), "rst_n"),
               (re.compile(r"^lite_rst_n$"), "lite_rst_n"), (re.compile(r"^irq$"), "irq"),
               (re.compile(r"^scan_(in|out)\[\d+\]$|^scan_en$"), "scan"))

# Path types. An adder chain holds a full adder, a half adder or a
# majority cell, or a run of six or more AND-OR cells, passing over
# inverters and buffers, which is a ripple, a carry-save stage or a compare.
ADDER_CELLS = re.compile(r"^(FA|HA|MAJ)")
CARRY_CELLS = re.compile(r"^(AO|OA|MAJ|XOR|XNOR|FA|HA)")
REPEATERS = re.compile(r"^(INV|BUF|HB)")
CARRY_RUN = 6
CLONE = re.compile(r"_clone\d+(_invert)?/")
CLONE_SINKS = 23
FLIP_FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = "fakeram_256x128"
TYPE_ORDER = ("scan", "port", "crossing", "SRAM path", "clone fan-out", "adder chain", "other logic")


def fail(message):
    print(f"FAIL grade-baseline: {message}")
    sys.exit(1)


class Unmatched(Exception):
    pass


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
def read_log(path, run):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    run["ports"] = []
    passed = None
    for line in lines:
        if match := SUMMARY.match(line):
            mode, corner, check, worst, total, count = match.groups()
            if (mode, corner, check) != (run["mode"], run["corner"], run["check"]):
                fail(f"{path}: summary of {mode} {corner} {check} for a run of {run['mode']} {run['corner']}")
            run["wns"], run["tns"], run["failing"] = float(worst), float(total), int(count)
        elif line.startswith("FIGURE port"):
            match = PORT.match(line)
            if not match:
                fail(f"{path}: cannot read '{line}'")
            group, direction, slack, start, end = match.groups()[3:]
            run["ports"].append((group, direction, None if slack is None else float(slack), start, end))
        elif match := PASS.match(line):
            passed = match.groups()
    if "wns" not in run:
        fail(f"{path}: no summary figure")
    if passed != (str(run["failing"]), run["mode"], run["corner"]):
        fail(f"{path}: the session did not pass for {run['mode']} at {run['corner']}")


def read_row(path, number, line, check):
    fields = line.split("\t")
    if len(fields) != len(COLUMNS):
        raise ValueError(f"{len(fields)} fields, {len(COLUMNS)} expected")
    row = dict(zip(COLUMNS, fields))
    try:
        for name in TIMES:
            row[name] = float(row[name])
        for name in COUNTS:
            row[name] = int(row[name])
    except ValueError as error:
        raise ValueError(f"not a number: {error}") from None
    row["masters"] = row["masters"].split(",") if row["masters"] else []
    if row["slack_ps"] >= 0:
        raise ValueError(f"slack {row['slack_ps']:+.2f} ps is not failing")
    if row["role"] not in ROLES[check]:
        raise ValueError(f"role '{row['role']}' in a {check} run")
    slack = row["required_ps"] - row["arrival_ps"] if check == "setup" else row["arrival_ps"] - row["required_ps"]
    if abs(slack - row["slack_ps"]) > 0.03:
        raise ValueError(f"arrival and required time give {slack:.2f} ps, not {row['slack_ps']:.2f}")
    parts = sum(row[name] for name in ("launch_edge_ps", "launch_latency_ps", "input_ps", "cell_ps", "wire_ps"))
    if abs(parts - row["arrival_ps"]) > 0.05:
        raise ValueError(f"edge, latency, input, cells and wires add up to {parts:.2f} ps, "
                         f"not the arrival {row['arrival_ps']:.2f}")
    if len(row["masters"]) != row["stages"]:
        raise ValueError(f"{len(row['masters'])} masters for {row['stages']} stages")
    row["where"] = f"{path}:{number}"
    return row


def read_run(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) < 2:
        fail(f"{path}: no header")
    match = HEADER.match(lines[0])
    if not match:
        fail(f"{path}:1: not written by scripts/grade_baseline.tcl")
    run = dict(zip(("mode", "corner", "check", "sdc", "db", "spef"), match.groups()))
    run["constraints"] = re.sub(r"\.sdc$", "", run["sdc"].rsplit("/", 1)[-1])
    run["label"] = f"{run['constraints']} {run['corner']}"
    if run["check"] not in ROLES:
        fail(f"{path}:1: unknown check '{run['check']}'")
    if lines[1].split("\t") != list(COLUMNS):
        fail(f"{path}:2: the columns are not those of scripts/grade_baseline.tcl")
    run["rows"] = []
    for number, line in enumerate(lines[2:], start=3):
        try:
            run["rows"].append(read_row(path, number, line, run["check"]))
        except ValueError as error:
            fail(f"{path}:{number}: {error}")
    uncertainties = {round(row["uncertainty_ps"], 1) for row in run["rows"]}
    if len(uncertainties) > 1:
        fail(f"{path}: clock uncertainties {sorted(uncertainties)} in one run, so the paths do not add up")
    read_log(re.sub(r"\.tsv$", "", path) + ".log", run)
    if run["failing"] != len(run["rows"]):
        fail(f"{path}: {len(run['rows'])} rows, the session counted {run['failing']} failing endpoints")
    return run


# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------
def instance(pin):
    return pin.rsplit("/", 1)[0]


def unit(pin):
    name = LANE.sub("", instance(pin))
    if TOP_REGISTERS.match(name):
        return "top"
    for candidate in UNITS:
        if name.startswith(candidate + "."):
            return candidate
    raise Unmatched(f"'{pin}' is in no known unit")


def port_group(name):
    for pattern, group in PORT_GROUPS:
        if pattern.search(name):
            return group
    raise Unmatched(f"port '{name}' is in no port group")


def carry_run(masters):
    longest = run = 0
    for master in masters:
        if REPEATERS.match(master):
            continue
        run = run + 1 if CARRY_CELLS.match(master) else 0
        longest = max(longest, run)
    return longest


def path_type(row, mode):
    start_port = row["start_master"] == "port"
    end_port = row["end_master"] == "port"
    if mode == "shift":
        return "scan"
    if start_port or end_port:
        return "port " + port_group(row["startpoint"] if start_port else row["endpoint"])
    if row["launch_clock"] != row["capture_clock"]:
        return f"crossing {row['launch_clock']} to {row['capture_clock']}"
    if SRAM in (row["start_master"], row["end_master"]):
        return "SRAM path"
    if not FLIP_FLOP.match(row["start_master"]):
        raise Unmatched(f"starts at a {row['start_master']} cell")
    end_pin = row["endpoint"].rsplit("/", 1)[1]
    if not ((FLIP_FLOP.match(row["end_master"]) and end_pin == "D")
            or (CLOCK_GATE.match(row["end_master"]) and end_pin == "ENA")):
        raise Unmatched(f"ends at pin {end_pin} of a {row['end_master']} cell")
    if CLONE.search(row["startpoint"]) or row["start_fanout"] > CLONE_SINKS + 1:
        return "clone fan-out"
    if any(ADDER_CELLS.match(master) for master in row["masters"]) or carry_run(row["masters"]) >= CARRY_RUN:
        return "adder chain"
    return "other logic"


def classify(row, mode):
    kind = path_type(row, mode)
    side = row["startpoint"] if row["end_master"] == "port" else row["endpoint"]
    return unit(side), kind


def type_rank(kind):
    return next(rank for rank, name in enumerate(TYPE_ORDER) if kind.startswith(name))


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def simple_table(headers, rows):
    """An RST simple table. A row may hold lists, which give lines."""
    lines_of = [[cell if isinstance(cell, list) else [str(cell)] for cell in row] for row in rows]
    widths = [len(header) for header in headers]
    for row in lines_of:
        for column, cell in enumerate(row):
            widths[column] = max(widths[column], *(len(line) for line in cell))
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in lines_of:
        for index in range(max(len(cell) for cell in row)):
            line = [cell[index] if index < len(cell) else "" for cell in row]
            out.append(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def ps(value):
    return f"{value:+.2f}"


def summary_table(runs):
    rows = [[run["constraints"], run["mode"], run["corner"], run["check"], ps(run["wns"]), f"{run['tns']:.2f}",
             f"{run['failing']:,}"] for run in runs]
    return simple_table(["Constraints", "Mode", "Corner", "Check", "WNS, ps", "TNS, ps", "Failing endpoints"], rows)


def port_table(runs):
    func = [run for run in runs if run["mode"] == "func"]
    grades = list(dict.fromkeys(run["constraints"] for run in func))
    slacks = {}
    paths = {}
    for run in func:
        for group, direction, slack, start, end in run["ports"]:
            key = (group, direction, run["corner"])
            slacks.setdefault(key, {})[run["constraints"]] = slack
            if slack is not None and run["constraints"] == grades[0]:
                paths[key] = [f"from {start}", f"to {end}"]
    rows = []
    for key in sorted(slacks, key=lambda key: (key[2] != "SS", list(slacks).index(key))):
        values = ["unconstrained" if slacks[key].get(grade) is None else ps(slacks[key][grade]) for grade in grades]
        rows.append(list(key) + values + [paths.get(key, "")])
    return simple_table(["Ports", "Side", "Corner"] + [f"{grade}, ps" for grade in grades] + [f"Worst path, {grades[0]}"],
                        rows)


def unit_table(runs):
    counts = collections.Counter()
    worst = {}
    for run in runs:
        for row in run["rows"]:
            key = (run["label"], start_unit(row), end_unit(row))
            counts[key] += 1
            worst[key] = min(worst.get(key, 0.0), row["slack_ps"])
    several = len({key[0] for key in counts}) > 1
    rows = [list(key[0 if several else 1:]) + [f"{count:,}", ps(worst[key])]
            for key, count in sorted(counts.items(), key=lambda item: -item[1])]
    if not rows:
        return ["No endpoint fails in any run."]
    return simple_table((["Run"] if several else []) + ["Start unit", "End unit", "Endpoints", "Worst, ps"], rows)


def start_unit(row):
    return "port" if row["start_master"] == "port" else unit(row["startpoint"])


def end_unit(row):
    return "port" if row["end_master"] == "port" else unit(row["endpoint"])


def rvt_share(rows):
    cells = [master for row in rows for master in row["masters"]]
    return 100.0 * sum(master.endswith("_R") for master in cells) / len(cells) if cells else 0.0


def class_order(classes, runs):
    labels = [run["label"] for run in runs]
    return sorted(classes.items(),
                  key=lambda item: (labels.index(item[0][0]), -len(item[1]), type_rank(item[0][2])))


def class_table(classes, runs):
    several = len({key[0] for key in classes}) > 1
    rows = []
    for (label, unit_name, kind), members in class_order(classes, runs):
        worst = min(members, key=lambda row: row["slack_ps"])
        skew = worst["launch_latency_ps"] - worst["capture_latency_ps"]
        stages = [row["stages"] for row in members]
        rows.append([f"{unit_name}, {kind}"] + ([label] if several else []) + [f"{len(members):,}", ps(worst["slack_ps"]),
                     [f"from {worst['startpoint']}", f"to {worst['endpoint']}"],
                     f"{worst['cell_ps']:.1f}", f"{worst['wire_ps']:.1f}",
                     "--" if worst["start_master"] == "port" else f"{skew:+.1f}",
                     f"{worst['stages']} ({min(stages)}-{max(stages)})"])
    if not rows:
        return ["No endpoint fails in any run."]
    table = simple_table(["Class"] + (["Run"] if several else []) + ["Endpoints", "Worst, ps", "Worst path",
                                                                      "Cell, ps", "Wire, ps", "Skew, ps", "Stages"],
                         rows)
    return table if several else [f"Every failing endpoint is of the run {next(iter(classes))[0]}.", ""] + table


def mean_table(classes, runs):
    rows = []
    for (label, unit_name, kind), members in class_order(classes, runs):
        count = len(members)

        def mean(name):
            return sum(row[name] for row in members) / count
        adders = sum(sum(bool(ADDER_CELLS.match(master)) for master in row["masters"]) for row in members) / count
        gated = 100.0 * sum(row["launch_gates"] > 0 for row in members) / count
        rows.append([f"{unit_name}, {kind}", f"{mean('slack_ps'):+.1f}", f"{mean('clock_to_output_ps'):.1f}",
                     f"{mean('cell_ps'):.1f}", f"{mean('wire_ps'):.1f}", f"{mean('launch_latency_ps'):.1f}",
                     f"{mean('capture_latency_ps'):.1f}",
                     f"{mean('launch_latency_ps') - mean('capture_latency_ps'):+.1f}", f"{mean('crpr_ps'):.1f}",
                     f"{mean('stages'):.1f}", f"{adders:.1f}", f"{rvt_share(members):.0f}%", f"{gated:.0f}%"])
    if not rows:
        return ["No endpoint fails in any run."]
    return simple_table(["Class", "Slack", "Clk-Q", "Cell", "Wire", "Launch", "Capture", "Skew", "CRPR", "Stages",
                         "Adders", "RVT", "Gated"], rows)


SPREAD = (0.0, -10.0, -20.0, -30.0, -40.0)


def spread_table(classes, runs):
    headers = ["Class"] + [f"{high:.0f} to {high - 10:.0f}" if high > SPREAD[-1] else f"below {high:.0f}"
                           for high in SPREAD]
    rows = []
    totals = [0] * len(SPREAD)
    for (label, unit_name, kind), members in class_order(classes, runs):
        counts = [0] * len(SPREAD)
        for row in members:
            band = max(index for index, high in enumerate(SPREAD) if row["slack_ps"] < high)
            counts[band] += 1
            totals[band] += 1
        rows.append([f"{unit_name}, {kind}"] + [f"{count:,}" for count in counts])
    if not rows:
        return ["No endpoint fails in any run."]
    rows.append(["All classes"] + [f"{count:,}" for count in totals])
    return simple_table(headers, rows)


# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------
def replace_block(text, name, lines, command):
    begin = f".. begin generated {name}\n"
    end = f".. end generated {name}\n"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        fail(f"the record has no single block '{name}'")
    note = [".. Generated: scripts/grade_baseline.py wrote this table from the rows of",
            f"   scripts/grade_baseline.tcl, by: {command}"]
    body = "\n".join(note + [""] + lines + [""]) + "\n"
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    return head + begin + body + end + tail


def main():
    parser = argparse.ArgumentParser(description="Classes of the failing endpoints of a speed grade")
    parser.add_argument("--record", help="run record whose generated blocks are replaced")
    parser.add_argument("tables", nargs="+", help="TSV files of scripts/grade_baseline.tcl")
    arguments = parser.parse_args()

    runs = [read_run(path) for path in arguments.tables]
    seen = collections.Counter(run["label"] for run in runs)
    if any(count > 1 for count in seen.values()):
        fail(f"a run given twice: {[label for label, count in seen.items() if count > 1]}")

    classes = collections.defaultdict(list)
    for run in runs:
        for row in run["rows"]:
            try:
                unit_name, kind = classify(row, run["mode"])
            except Unmatched as error:
                fail(f"{row['where']}: endpoint {row['endpoint']} matches no class: {error}")
            classes[(run["label"], unit_name, kind)].append(row)
    classified = sum(len(members) for members in classes.values())

    blocks = {"summary": summary_table(runs), "ports": port_table(runs), "units": unit_table(runs),
              "classes": class_table(classes, runs), "means": mean_table(classes, runs),
              "spread": spread_table(classes, runs)}

    if not arguments.record:
        for name, lines in blocks.items():
            print(f"\n{name}\n")
            print("\n".join(lines))
        return
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/grade_baseline.py"] + sys.argv[1:])
    try:
        text = open(arguments.record).read()
    except OSError as error:
        fail(f"cannot read {arguments.record}: {error}")
    for name, lines in blocks.items():
        text = replace_block(text, name, lines, command)
    with open(arguments.record, "w") as handle:
        handle.write(text)
    print(f"PASS grade-baseline: {classified} failing endpoints in {len(classes)} classes, "
          f"{len(runs)} runs, written to {arguments.record}")


if __name__ == "__main__":
    main()
