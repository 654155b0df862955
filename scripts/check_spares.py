#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py
# Spare cell groups of a netlist against the spare plan
# ------------------------------------------------------------------
"""Usage: check_spares.py [--budget-share LOW,HIGH] base|fix NETLIST.v PLAN.tcl TABLE.tsv LEF...

Every group named spare_<group>_<type><n> must hold the plan's cells.
On the base, every input of a spare is on its group's tie net and no
output is connected, and the area lies within the plan's budget. On a
fix, each spare is counted as used or left. TABLE gets one row a type.

With --budget-share the budget is LOW to HIGH percent of the netlist's
standard-cell area, spares included, so the LEFs must size every cell
of the netlist.
"""

import re
import sys

BUDGET_UM2 = (43.0, 170.0)
NOT_STANDARD_CELLS = re.compile(r"^(fakeram|FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def read_plan(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    plan = {}
    for name in ("spare_cells", "spare_tie"):
        match = re.search(r"set\s+" + name + r"\s+\{([^}]*)\}", text)
        if not match:
            fail(f"no {name} in {path}")
        words = match.group(1).split()
        if len(words) % 3:
            fail(f"{name} in {path} is not master, type and count")
        for master, kind, count in zip(words[0::3], words[1::3], words[2::3]):
            plan[kind] = (master, int(count))
    return plan


def read_lefs(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            inputs[name] = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+INPUT", body, re.M))
    return sizes, inputs


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    loads = {}
    for statement in text.split(";"):
        match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        instances[match.group(2)] = (match.group(1), pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((match.group(2), pin))
    return instances, loads


def read_shares(text):
    try:
        low, high = (float(value) for value in text.split(","))
    except ValueError:
        fail(f"--budget-share {text} is not LOW,HIGH in percent")
    if not 0.0 <= low <= high <= 100.0:
        fail(f"--budget-share {text} is not LOW,HIGH in percent")
    return low, high


def cell_area(instances, sizes):
    unsized = {}
    area = 0.0
    for name, (cell, _) in instances.items():
        if NOT_STANDARD_CELLS.match(cell):
            continue
        if cell not in sizes:
            unsized.setdefault(cell, name)
            continue
        area += sizes[cell]
    if unsized:
        cell, name = sorted(unsized.items())[0]
        fail(f"{len(unsized)} masters of the netlist have no size in the LEFs given, such as {cell} ({name})")
    return area


def main():
    arguments = sys.argv[1:]
    shares = None
    if arguments[:1] == ["--budget-share"] and len(arguments) > 1:
        shares = read_shares(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 5 or arguments[0] not in ("base", "fix"):
        fail("usage: check_spares.py [--budget-share LOW,HIGH] base|fix NETLIST.v PLAN.tcl TABLE.tsv LEF...")
    mode, netlist, plan_path, table = arguments[:4]
    plan = read_plan(plan_path)
    sizes, lef_inputs = read_lefs(arguments[4:])
    instances, loads = read_netlist(netlist)

    budget = BUDGET_UM2
    budget_text = f"{BUDGET_UM2[0]} to {BUDGET_UM2[1]} um2"
    if shares:
        cells_um2 = cell_area(instances, sizes)
        budget = (cells_um2 * shares[0] / 100.0, cells_um2 * shares[1] / 100.0)
        budget_text = f"{budget[0]:.2f} to {budget[1]:.2f} um2"
        print(f"FIGURE spares: budget {shares[0]}% to {shares[1]}% of {cells_um2:.2f} um2 of standard cells, {budget_text}")

    tie_kind = [kind for kind in plan if plan[kind][0].startswith("TIE")]
    if len(tie_kind) != 1:
        fail(f"the plan in {plan_path} has no single tie cell")
    tie_kind = tie_kind[0]

    groups = {}
    for name, (cell, pins) in instances.items():
        match = re.match(r"^spare_([A-Za-z0-9]+)_([a-z]+)(\d+)$", name)
        if not match:
            if name.startswith("spare_"):
                fail(f"{name} is not named spare_<group>_<type><n>")
            continue
        group, kind, number = match.group(1), match.group(2), int(match.group(3))
        if kind not in plan:
            fail(f"{name} is of no type of the plan")
        if cell != plan[kind][0]:
            fail(f"{name} is {cell}, not {plan[kind][0]}")
        groups.setdefault(group, {})[(kind, number)] = (name, pins)
    if not groups:
        fail(f"no spare cell in {netlist}")

    used = {kind: 0 for kind in plan}
    left = {kind: 0 for kind in plan}
    area = 0.0
    for group, cells in sorted(groups.items()):
        for kind, (master, count) in plan.items():
            for number in range(count):
                if (kind, number) not in cells:
                    fail(f"group {group} has no {kind}{number}")
        if len(cells) != sum(count for _, count in plan.values()):
            fail(f"group {group} holds {len(cells)} cells")
        tie_name, tie_pins = cells[(tie_kind, 0)]
        tie_net = tie_pins.get("L") or tie_pins.get("H")
        if not tie_net:
            fail(f"{tie_name} drives no net")
        for (kind, number), (name, pins) in sorted(cells.items()):
            area += sizes.get(plan[kind][0], float("nan"))
            if kind == tie_kind:
                left[kind] += 1
                continue
            outputs = [pin for pin in pins if pin in ("Y", "QN", "Q")]
            inputs = [pin for pin in pins if pin not in ("Y", "QN", "Q")]
            idle = not outputs and all(pins[pin] == tie_net for pin in inputs)
            if mode == "base":
                if outputs:
                    fail(f"{name} drives {pins[outputs[0]]}")
                for pin in inputs:
                    if pins[pin] != tie_net:
                        fail(f"{name}/{pin} is not tied by {tie_name} (on {pins[pin] or 'nothing'})")
                missing = lef_inputs.get(plan[kind][0], {None}) - set(inputs)
                if missing:
                    fail(f"{name}/{sorted(missing, key=str)[0]} is not tied by {tie_name} (on nothing)")
            if idle:
                left[kind] += 1
            else:
                used[kind] += 1
                missing = lef_inputs.get(plan[kind][0], {None}) - {pin for pin in inputs if pins[pin]}
                if missing:
                    fail(f"{name} is used with {sorted(missing, key=str)[0]} open")
        if mode == "base" and [load for load in loads.get(tie_net, []) if not load[0].startswith(f"spare_{group}_")]:
            fail(f"tie net {tie_net} of group {group} reaches another group or the design")
        if not [load for load in loads.get(tie_net, []) if load[0] != tie_name]:
            fail(f"{tie_name} drives no load")
    if area != area:
        fail("a spare master has no size in the LEFs given")
    if mode == "base" and not budget[0] <= area <= budget[1]:
        fail(f"spare area {area:.2f} um2 is outside {budget_text}")

    with open(table, "w") as channel:
        channel.write("# Generated by scripts/check_spares.py from " + netlist + "\n")
        channel.write("type\tmaster\tused\tleft\n")
        for kind, (master, count) in plan.items():
            channel.write(f"{kind}\t{master}\t{used[kind]}\t{left[kind]}\n")
    for kind, (master, count) in plan.items():
        print(f"spares: {kind:5s} {master:22s} used {used[kind]:4d} left {left[kind]:4d}")
    cells = sum(len(cells) for cells in groups.values())
    print(f"FIGURE spares: {len(groups)} groups, {cells} cells, {area:.2f} um2")
    print(f"PASS spares: {mode}")


if __name__ == "__main__":
    main()
