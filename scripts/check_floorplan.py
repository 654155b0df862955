#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed zaniah
# ------------------------------------------------------------------
"""Usage: check_floorplan.py [--floorplan FLOORPLAN.def] PLACED.def

The floorplan DEF of the same run (1_floorplan.def beside it unless
named) gives the utilization, and flow/settings.tcl, with the grade's
settings of GRADE_SETTINGS, gives the outline and the flow's settings.
"""

import os
import re
import subprocess
import sys
from collections import defaultdict

# The outline of release 1 was fixed at RTL freeze, from 54% of the
# core for the frozen netlist. Later netlists may fill less of it,
# never more than 55%, unless the settings give their own bound.
DEFAULT_MAX_UTILIZATION = 55.0
ASPECT = (1.5, 0.01)
MONITOR_SIZE = 15.0
MONITOR_BLOCKAGE = 19.0
MONITOR_LAYERS = {"M1", "M2", "M3"}
ESCAPE_CHANNEL = 8.0
CHAINS = 16
TOP_LAYER = 7
SETTINGS = ["tech_lef", "cell_lefs", "macros_west", "macros_east", "pins_west", "pins_east",
            "signal_layers", "clock_layers", "scan_lite_chain", "macro_step_y",
            "outline_width", "outline_height"]
OPTIONAL_SETTINGS = ["floorplan_max_utilization"]
TIES = re.compile(r"^TIE(HI|LO)")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("ok   " + message)


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------
def read_settings():
    # tclsh carries on past an error in a script read from its input,
    # so any message on stderr fails the check as well.
    script = "set ::env(BUILD_DIR) {}\nset ::env(THREADS) 1\n"
    script += "if {[catch {source flow/settings.tcl} message]} {puts stderr $message; exit 1}\n"
    script += "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    script += "".join(f'if {{[info exists {name}]}} {{puts "{name}\\t[set {name}]"}}\n' for name in OPTIONAL_SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=os.environ)
    if result.returncode != 0 or result.stderr:
        sys.exit(f"check_floorplan: flow/settings.tcl (GRADE_SETTINGS={os.environ.get('GRADE_SETTINGS', '')}) "
                 f"failed\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        if "\t" not in line:
            sys.exit(f"check_floorplan: unexpected line from the settings: {line}")
        name, value = line.split("\t", 1)
        settings[name] = value
    settings["outline"] = (float(settings["outline_width"]), float(settings["outline_height"]))
    settings["max_utilization"] = float(settings.get("floorplan_max_utilization", DEFAULT_MAX_UTILIZATION))
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                outputs[name] = set()
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and name and pin:
                outputs[name].add(pin)
    return outputs


def statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    text = open(path).read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = [value / design["dbu"] for value in die]
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    xs = [float(x) for x, _, _, _ in rows] + [float(x) + int(count) * float(step) for x, _, count, step in rows]
    ys = [float(y) for _, y, _, _ in rows]
    design["rows"] = [min(xs) / design["dbu"], min(ys) / design["dbu"], max(xs) / design["dbu"], max(ys) / design["dbu"]]

    components = {}
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", " ".join(words))
        location = None
        if place:
            location = (float(place.group(2)) / design["dbu"], float(place.group(3)) / design["dbu"], place.group(4))
        components[words[1]] = (words[2], location)
    design["components"] = components

    pins = {}
    for words in statements(path, "PINS"):
        line = " ".join(words)
        name = words[1]
        layer = re.search(r"\+ LAYER (\S+)", line)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", line)
        if place:
            pins[name] = (layer.group(1) if layer else None,
                          float(place.group(1)) / design["dbu"], float(place.group(2)) / design["dbu"])
        else:
            pins[name] = (layer.group(1) if layer else None, None, None)
    design["pins"] = pins

    blockages = []
    for words in statements(path, "BLOCKAGES"):
        line = " ".join(words)
        kind = re.search(r"- (LAYER (\S+)|PLACEMENT)", line)
        for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
            blockages.append((kind.group(2) or "PLACEMENT", [float(value) / design["dbu"] for value in box]))
    design["blockages"] = blockages

    nets = {}
    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        line = " ".join(words)
        nets[words[1]] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", line)),
        }
    design["nets"] = nets

    special = []
    for words in statements(path, "SPECIALNETS"):
        line = " ".join(words)
        for layer, width, body in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( \S+ \S+ (?:\S+ )?\) ?)+)", line):
            points = re.findall(r"\( (\S+) (\S+)", body)
            x, y = float(points[0][0]), float(points[0][1])
            box = [x, y, x, y]
            for px, py in points[1:]:
                x = x if px == "*" else float(px)
                y = y if py == "*" else float(py)
                box = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
            half = float(width) / 2
            special.append((layer, [(box[0] - half) / design["dbu"], (box[1] - half) / design["dbu"],
                                    (box[2] + half) / design["dbu"], (box[3] + half) / design["dbu"]]))
    design["special"] = special
    return design


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------
def outline(sizes, master, location):
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def area(sizes, components, keep):
    total = 0.0
    for master, _ in components.values():
        if master in sizes and keep(master):
            total += sizes[master][0] * sizes[master][1]
    return total


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
def check_outline(design, floorplan, sizes, settings):
    rows = design["rows"]
    core = (rows[2] - rows[0]) * (rows[3] - rows[1] + 0.27)
    cells = area(sizes, floorplan["components"], lambda m: not m.startswith("TAPCELL") and not m.startswith("fakeram"))
    macros = area(sizes, floorplan["components"], lambda m: m.startswith("fakeram"))
    utilization = 100.0 * (cells + macros) / core
    bound = settings["max_utilization"]
    if utilization <= bound:
        note(f"utilization at the floorplan {utilization:.2f}%")
    else:
        fail(f"utilization at the floorplan {utilization:.2f}%, over {bound}%")
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    outline_width, outline_height = settings["outline"]
    if abs(width - outline_width) > 0.001 or abs(height - outline_height) > 0.001:
        fail(f"die {width:.3f} x {height:.3f} um is not the outline {outline_width} x {outline_height} um")
    aspect = width / height
    if abs(aspect - ASPECT[0]) <= ASPECT[0] * ASPECT[1]:
        note(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    else:
        fail(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} is not 3:2")
    return width, height


def check_monitor(design, sizes, width, height):
    x, y = width / 3.0, height / 2.0
    inner = [x - MONITOR_SIZE / 2, y - MONITOR_SIZE / 2, x + MONITOR_SIZE / 2, y + MONITOR_SIZE / 2]
    outer = [x - MONITOR_BLOCKAGE / 2, y - MONITOR_BLOCKAGE / 2, x + MONITOR_BLOCKAGE / 2, y + MONITOR_BLOCKAGE / 2]
    found = defaultdict(bool)
    for kind, box in design["blockages"]:
        if all(abs(a - b) < 0.002 for a, b in zip(box, outer)):
            found[kind] = True
    for kind in ["PLACEMENT"] + sorted(MONITOR_LAYERS):
        if found[kind]:
            note(f"keep-out blockage {kind} {MONITOR_BLOCKAGE} um square at ({x:.3f}, {y:.3f})")
        else:
            fail(f"no {kind} blockage of {MONITOR_BLOCKAGE} um square centred at ({x:.3f}, {y:.3f})")
    inside = [name for name, (master, location) in design["components"].items()
              if location and master in sizes and overlap(outline(sizes, master, location), inner)]
    if inside:
        fail(f"{len(inside)} cells inside the keep-out, such as {inside[0]}")
    else:
        note("no cell inside the keep-out")
    shapes = [layer for layer, box in design["special"] if layer in MONITOR_LAYERS and overlap(box, inner)]
    wires = [name for name, net in design["nets"].items() if net["layers"] & MONITOR_LAYERS]
    if shapes:
        fail(f"{len(shapes)} supply shapes on {sorted(set(shapes))} inside the keep-out")
    else:
        note("no M1 to M3 supply shape inside the keep-out")
    if wires:
        note(f"{len(wires)} routed nets on M1 to M3 are left to the router's blockage check")
    return outer


def check_pins(design, settings, width, height):
    west = settings["pins_west"].split()
    east = settings["pins_east"].split()
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\\?\[.*", "", name)
        if x is None:
            wrong.append(f"{name} is not placed")
        elif any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in west):
            if x > 0.5:
                wrong.append(f"{name} at x {x:.3f}, not on the west edge")
        elif any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in east):
            if x < width - 0.5:
                wrong.append(f"{name} at x {x:.3f}, not on the east edge")
        elif y > 0.5:
            wrong.append(f"{name} at y {y:.3f}, not on the south edge")
        if layer_number(layer) > TOP_LAYER:
            wrong.append(f"{name} on {layer}")
    for message in wrong:
        fail("pin " + message)
    if not wrong:
        note(f"{len(design['pins']) - 2} signal pins on their edges")


def check_macros(design, settings, sizes, keep_out):
    macros = {name: value for name, value in design["components"].items() if value[0].startswith("fakeram")}
    west = settings["macros_west"].split()
    east = settings["macros_east"].split()
    top = design["rows"][3] + 0.27
    step_y = float(settings["macro_step_y"])
    boxes = {}
    for name in west + east:
        if name not in macros or macros[name][1] is None:
            fail(f"macro {name} is missing or not placed")
            continue
        master, location = macros[name]
        box = outline(sizes, master, location)
        boxes[name] = box
        facing = {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(location[2], "north or south")
        wanted = "east" if name in west else "west"
        side = "west" if name in west else "east"
        if facing != wanted:
            fail(f"macro {name} ({location[2]}) has its pins facing {facing}, not {wanted}")
        if (name in west and box[2] > keep_out[0]) or (name in east and box[0] < keep_out[2]):
            fail(f"macro {name} at x {box[0]:.3f} is not {side} of the keep-out")
        if top - box[3] > 0.5:
            fail(f"macro {name} top at {box[3]:.3f}, not at the north edge {top:.3f}")
        if abs(round(location[1] / step_y) * step_y - location[1]) > 1e-6 or abs(round(location[0] * 1000) - location[0] * 1000) > 1e-6:
            fail(f"macro {name} at ({location[0]:.3f}, {location[1]:.3f}) is off its grid")
    for name, box in boxes.items():
        for other, second in boxes.items():
            if name < other and overlap(box, second):
                fail(f"macros {name} and {other} overlap")
        orient = design["components"][name][1][2]
        pins_east = orient in ("FN", "S")
        gaps = []
        for other, second in boxes.items():
            if other == name or second[3] <= box[1] or second[1] >= box[3]:
                continue
            if pins_east and second[0] >= box[2]:
                gaps.append(second[0] - box[2])
            if not pins_east and second[2] <= box[0]:
                gaps.append(box[0] - second[2])
        channel = min(gaps) if gaps else float("inf")
        if channel < ESCAPE_CHANNEL:
            fail(f"macro {name} has an escape channel of {channel:.3f} um")
    if len(boxes) == len(west) + len(east) and not [f for f in failures if f.startswith("macro")]:
        note(f"{len(boxes)} macros placed north, facing the logic, channels of {ESCAPE_CHANNEL} um or more")


def clock_of(design, pin_driver, instance):
    """The clock port behind a register, through gates and buffers."""
    components = design["components"]
    net = pin_driver["clock"].get(instance)
    for _ in range(64):
        if net is None:
            return None
        pins = design["nets"][net]["pins"]
        ports = [pin for owner, pin in pins if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [(owner, pin) for owner, pin in pins if pin in ("GCLK", "Y")]
        if not drivers:
            return None
        owner = drivers[0][0]
        master = components[owner][0]
        net = pin_driver["inputs"].get((owner, "CLK" if master.startswith("ICG") else "A"))
    return None


def reach(design, by_pin, net):
    """The pins that a net reaches, through buffers and inverters."""
    found = []
    nets = [net]
    while nets:
        pins = design["nets"][nets.pop()]["pins"]
        for owner, pin in pins:
            master = design["components"].get(owner, ("",))[0]
            if pin == "A" and re.match(r"(BUF|INV|HB)", master) and (owner, "Y") in by_pin:
                nets.append(by_pin[(owner, "Y")])
            else:
                found.append((owner, pin))
    return found


def tied(design, outputs, net):
    """Whether a net is driven by tie cells alone, or by nothing."""
    if net is None:
        return True
    for owner, pin in design["nets"][net]["pins"]:
        if owner == "PIN":
            return False
        master = design["components"][owner][0]
        if master not in outputs:
            sys.exit(f"check_floorplan: {master} of {owner} on net {net} is in none of the cell LEFs")
        if pin in outputs[master] and not TIES.match(master):
            return False
    return True


def check_chains(design, settings, outputs):
    components = design["components"]
    flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    by_pin = {}
    for net, value in design["nets"].items():
        for owner, pin in value["pins"]:
            by_pin[(owner, pin)] = net

    # Spare flops keep a tied clock until a fix takes them
    idle = set()
    tied_nets = {}
    for name in flops:
        net = by_pin.get((name, "CLK"))
        if net not in tied_nets:
            tied_nets[net] = tied(design, outputs, net)
        if tied_nets[net]:
            idle.add(name)
    not_spare = sorted(name for name in idle if not name.startswith("spare_"))
    if not_spare:
        fail(f"{len(not_spare)} flops have their clock tied and are no spare flops, such as {not_spare[0]}")
    idle -= set(not_spare)

    pin_driver = {"clock": {name: by_pin.get((name, "CLK")) for name in flops}, "inputs": by_pin}
    lite_chain = int(settings["scan_lite_chain"])
    seen = set()
    for chain in range(CHAINS):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        order = []
        clocks = set()
        while net is not None:
            pins = reach(design, by_pin, net)
            if ("PIN", f"scan_out[{chain}]") in pins:
                break
            following = [owner for owner, pin in pins if pin == "SI" and owner in flops]
            if len(following) != 1 or following[0] in seen:
                fail(f"chain {chain} breaks after {len(order)} flops at net {net}")
                order = None
                break
            owner = following[0]
            seen.add(owner)
            order.append(owner)
            clocks.add(clock_of(design, pin_driver, owner))
            net = by_pin.get((owner, "QN"))
        if order is None:
            continue
        if net is None:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        if not order:
            fail(f"chain {chain} holds no flop")
        elif len(clocks) != 1 or None in clocks:
            fail(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        elif (chain == lite_chain) != (clocks == {"lite_clk"}):
            fail(f"chain {chain} is on {clocks.pop()}; lite_clk has chain {lite_chain} alone")
        else:
            note(f"chain {chain:2d} on {clocks.pop():8s} {len(order):5d} flops")
    if idle:
        note(f"{len(idle)} spare flops with a tied clock left out")
    missing = flops - seen - idle
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


def check_layers(design, settings):
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if layer_number(top) > TOP_LAYER or layer_number(top) == 0:
            fail(f"{key} {settings[key]} reach above M{TOP_LAYER}")
        else:
            note(f"{key} {settings[key]}")
    high = [name for name, net in design["nets"].items() if any(layer_number(layer) > TOP_LAYER for layer in net["layers"])]
    supply = sorted({layer for layer, _ in design["special"] if layer_number(layer) > TOP_LAYER})
    if high:
        fail(f"{len(high)} nets routed above M{TOP_LAYER}, such as {high[0]}")
    if supply:
        fail(f"supply wires on {supply}, which belong to the parent")
    if not high and not supply:
        note(f"no wire above M{TOP_LAYER}")


def main():
    arguments = sys.argv[1:]
    floorplan_path = None
    if arguments[:1] == ["--floorplan"] and len(arguments) > 1:
        floorplan_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1 or arguments[0].startswith("-"):
        sys.exit(__doc__)
    placed = arguments[0]
    if floorplan_path is None:
        floorplan_path = os.path.join(os.path.dirname(placed), "1_floorplan.def")
    for path in (placed, floorplan_path):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")
    settings = read_settings()
    sizes = read_lef_sizes(settings["cell_lefs"].split())
    outputs = read_lef_outputs(settings["cell_lefs"].split())
    design = read_def(placed)
    floorplan = read_def(floorplan_path)

    width, height = check_outline(design, floorplan, sizes, settings)
    keep_out = check_monitor(design, sizes, width, height)
    check_pins(design, settings, width, height)
    check_macros(design, settings, sizes, keep_out)
    check_chains(design, settings, outputs)
    check_layers(design, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} targets missed in {placed}")
        sys.exit(1)
    print(f"check_floorplan: all targets met in {placed}")


if __name__ == "__main__":
    main()
