#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_compare.py
# Figures of two layouts and their comparison table
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import re
import shlex
import sys

from grade_baseline import SUMMARY, simple_table

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")

# Summary line of each timing log: check, mode and corner
TIMING = (("setup", "func", "SS"), ("setup", "func", "FF"), ("setup", "shift", "SS"),
          ("hold", "func", "FF"), ("hold", "shift", "FF"), ("hold", "func", "SS"), ("hold", "shift", "SS"))
TIMING_VERDICT = r"^PASS grade-(baseline|compare): "

# Figures of the other logs, with the verdict line that every complete
# session ends on. A check that fails only its own limit still gives
# its figure.
LOGS = {
    "power_TT.log":    (["leakage_std_cells_tt_mw", "hold_buffers"], r"^power-breakdown: report written to "),
    "power_SS.log":    (["leakage_std_cells_ss_mw"], r"^power-breakdown: report written to "),
    "vt.log":          (["lvt_share_pct", "rvt_share_pct", "slvt_share_pct"], r"^(PASS|FAIL) vt: SLVT share "),
    "utilization.log": (["utilization_pct"], r"^PASS utilization: "),
    "clocks_SS.log":   (["cross_skew_func_ss_ps"], r"^(PASS|FAIL) clocks: func at SS(,|$)"),
    "clocks_FF.log":   (["cross_skew_func_ff_ps"], r"^(PASS|FAIL) clocks: func at FF(,|$)"),
    "hotspot.log":     (["hotspot_window_mw", "hotspot_keepout_distance_um"],
                        r"^(PASS hotspot: the hottest window touches|FAIL hotspot: the hottest window lies) "),
    "hold_cells.log":  (["hold_cells"], r"^PASS hold-cells: "),
}

REPORT_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "leakage_power_mw", "cell_area_um2", "ir_drop_pct")
REPORT_CHECKS = ("drc", "lvs")
INPUT_KEYS = ("config", "label", "layout", "signoff", "sdc", "settings")


def fail(message):
    print(f"FAIL grade-compare: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ------------------------------------------------------------------
# Figures of one layout
# ------------------------------------------------------------------
def read_inputs(folder):
    path = f"{folder}/inputs.txt"
    inputs = {}
    for line in read_lines(path):
        key, _, value = line.partition(" ")
        if key not in INPUT_KEYS or not value or key in inputs:
            fail(f"{path}: cannot read '{line}'")
        inputs[key] = value
    missing = [key for key in INPUT_KEYS if key not in inputs]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return inputs


def timing_figures(folder, figures):
    for check, mode, corner in TIMING:
        path = f"{folder}/{check}_{mode}_{corner}.log"
        lines = read_lines(path)
        summaries = [match for match in map(SUMMARY.match, lines) if match]
        if not summaries:
            fail(f"{path}: no FIGURE summary line")
        if len(summaries) > 1:
            fail(f"{path}: {len(summaries)} FIGURE summary lines")
        found_mode, found_corner, found_check, worst, total, count = summaries[0].groups()
        if (found_check, found_mode, found_corner) != (check, mode, corner):
            fail(f"{path}: summary of {found_check} in {found_mode} at {found_corner}, "
                 f"{check} in {mode} at {corner} expected")
        if not any(re.match(TIMING_VERDICT, line) for line in lines):
            fail(f"{path}: the session did not end with its PASS line")
        name = f"{check}_{mode}_{corner}"
        figures[f"{name}_wns_ps"] = {"value": number(worst, path), "from": path}
        figures[f"{name}_tns_ps"] = {"value": number(total, path), "from": path}
        figures[f"{name}_failing"] = {"value": int(count), "from": path}


def log_figures(folder, figures):
    for log, (names, verdict) in LOGS.items():
        path = f"{folder}/{log}"
        lines = read_lines(path)
        found = {}
        for line in lines:
            if not line.startswith("FIGURE "):
                continue
            match = FIGURE.match(line)
            if not match:
                fail(f"{path}: cannot read '{line}'")
            name, value = match.groups()
            if name in found:
                fail(f"{path}: FIGURE {name} given twice")
            found[name] = value
        for name in names:
            if name not in found:
                fail(f"{path}: no FIGURE {name} line")
            figures[name] = {"value": number(found[name], f"{path}: FIGURE {name}"), "from": path}
        if not any(re.match(verdict, line) for line in lines):
            fail(f"{path}: the session did not end with its verdict line")


def report_figures(report_path, layout, figures):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")

    # The sign-off must be that of the layout whose sessions ran here.
    definition = f"{layout}/final.def"
    recorded = report.get("inputs", {}).get(definition)
    if recorded is None:
        fail(f"{report_path}: {definition} is not among the sign-off's inputs")
    digest = hashlib.sha256()
    try:
        with open(definition, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {definition}: {error}")
    if digest.hexdigest() != recorded:
        fail(f"{definition} differs from the one that the sign-off in {report_path} read")

    for name in REPORT_FIGURES:
        if name not in report.get("figures", {}):
            fail(f"{report_path}: no figure {name}")
        figures[name] = {"value": number(report["figures"][name], f"{report_path}: figure {name}"),
                         "from": report_path}
    for name in REPORT_CHECKS:
        status = report.get("checks", {}).get(name, {}).get("status")
        if status not in ("pass", "fail"):
            fail(f"{report_path}: check {name} has no verdict (status {status!r})")
        figures[f"{name}_verdict"] = {"value": status, "from": report_path}


def gather(arguments):
    inputs = read_inputs(arguments.folder)
    figures = {}
    timing_figures(arguments.folder, figures)
    log_figures(arguments.folder, figures)
    report_figures(arguments.report, inputs["layout"], figures)
    result = {"generated_by": "scripts/grade_compare.py", "command": command_line(), **inputs,
              "report": arguments.report, "figures": figures}
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print(f"PASS grade-compare: {len(figures)} figures of {inputs['config']} written to {arguments.output}")


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
def timing(check, mode, corner):
    def cell(value):
        return f"{value(f'{check}_{mode}_{corner}_wns_ps'):+,.2f} / {value(f'{check}_{mode}_{corner}_tns_ps'):,.2f} ps"
    return (f"{check.capitalize()} WNS / TNS, {mode}, {corner}", cell)


def hot_spot(value):
    distance = value("hotspot_keepout_distance_um")
    place = "touching" if distance == 0 else f"{distance:.1f} um off"
    return f"{value('hotspot_window_mw'):.3f} mW, {place}"


ROWS = [timing(check, mode, corner) for check, mode, corner in TIMING] + [
    ("Workload power, clock tree", lambda value: f"{value('clock_power_mw'):.3f} mW"),
    ("Workload power, flops", lambda value: f"{value('sequential_power_mw'):.3f} mW"),
    ("Workload power, logic", lambda value: f"{value('combinational_power_mw'):.3f} mW"),
    ("Workload power, SRAMs", lambda value: f"{value('macro_power_mw'):.3f} mW"),
    ("Workload power, total", lambda value: f"{value('power_mw'):.3f} mW"),
    ("Leakage within the total", lambda value: f"{value('leakage_power_mw'):.3f} mW"),
    ("Standard-cell leakage, TT", lambda value: f"{value('leakage_std_cells_tt_mw'):.4f} mW"),
    ("Standard-cell leakage, SS", lambda value: f"{value('leakage_std_cells_ss_mw'):.4f} mW"),
    ("Vt mix, LVT / RVT / SLVT", lambda value: f"{value('lvt_share_pct'):.2f} / {value('rvt_share_pct'):.2f} / "
                                               f"{value('slvt_share_pct'):.2f}%"),
    ("Cell area", lambda value: f"{value('cell_area_um2'):,.0f} um2"),
    ("Utilization", lambda value: f"{value('utilization_pct'):.2f}%"),
    ("Hold buffers, HB1xp67 to HB4xp67", lambda value: f"{value('hold_cells'):,.0f}"),
    ("Hold buffers, hold repair (hold*)", lambda value: f"{value('hold_buffers'):,.0f}"),
    ("Static IR drop, worst rail", lambda value: f"{value('ir_drop_pct'):.2f}%"),
    ("Hottest window", hot_spot),
    ("Crossing skew, func, SS / FF", lambda value: f"{value('cross_skew_func_ss_ps'):+.2f} / "
                                                   f"{value('cross_skew_func_ff_ps'):+.2f} ps"),
    ("DRC, LVS", lambda value: f"{value('drc_verdict')}, {value('lvs_verdict')}"),
]


def read_side(path):
    try:
        with open(path) as handle:
            side = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if side.get("generated_by") != "scripts/grade_compare.py" or "figures" not in side:
        fail(f"{path} was not written by scripts/grade_compare.py")

    def value(name):
        if name not in side["figures"]:
            fail(f"{path}: no figure {name}")
        return side["figures"][name]["value"]
    return side, value


def table(arguments):
    before, before_value = read_side(arguments.before)
    after, after_value = read_side(arguments.after)
    rows = [[label, cell(before_value), cell(after_value)] for label, cell in ROWS]
    lines = [".. Generated by scripts/grade_compare.py from the figures of "
             f"{before['config']} and {after['config']}, by:",
             f"   {command_line()}", ""]
    lines += simple_table(["Figure", before["label"], after["label"]], rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS grade-compare: {len(rows)} rows written to {arguments.output}")


def command_line():
    return " ".join(shlex.quote(word) for word in ["python3", "scripts/grade_compare.py"] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser(description="Figures of two layouts and their comparison table")
    steps = parser.add_subparsers(dest="step", required=True)
    figures = steps.add_parser("figures", help="figures of one layout from its logs and sign-off report")
    figures.add_argument("folder", help="folder of the layout's logs, with inputs.txt")
    figures.add_argument("report", help="report.json of the layout's sign-off")
    figures.add_argument("output", help="JSON file of the figures")
    compare = steps.add_parser("table", help="RST table of two layouts' figures")
    compare.add_argument("before")
    compare.add_argument("after")
    compare.add_argument("output")
    arguments = parser.parse_args()
    if arguments.step == "figures":
        gather(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
