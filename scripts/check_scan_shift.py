#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan_shift.py
# Scan chains traced from a netlist for the shift testbench
# ------------------------------------------------------------------
"""Usage: check_scan_shift.py NETLIST.v CHAINS.svh

Writes the length, inversion and clock of every chain as a SystemVerilog
include for tb/scan_shift_tb.sv. A spare flop (spare_*) whose clock pin
is still tied to a constant is on no chain and is left out of the count.
"""

import re
import sys

CHAINS = 16
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "H", "L"}
TIES = re.compile(r"^TIE(HI|LO)")
CONSTANTS = re.compile(r"^1'b[01]$")


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+zaniah\b", text)
    if not start:
        fail(f"no module zaniah in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    instances = {}
    drivers = {}
    loads = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"^([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        cell, name = match.group(1), match.group(2)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                pins[pin] = net.strip()
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Continuous assignments join two names of one net.
    aliases = {}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*([^\s;]+)\s*;", body + ";"):
        aliases[left] = right
    return instances, drivers, loads, aliases


def port_net(name, aliases):
    for left, right in aliases.items():
        if left == name:
            return right
    return name


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
def clock_of(net, instances, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        net = pins.get("CLK") or pins.get("A")
        if net is None:
            fail(f"clock of a chain stops at {name} ({cell})")
    return net


def next_stage(net, targets, instances, loads):
    """Scan inputs and the scan output reached from a net, through repeaters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in targets:
            found.append((None, parity))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append((name, parity))
            elif pin == "A" and REPEATERS.match(cell) and "Y" in pins:
                queue.append((pins["Y"], parity ^ bool(INVERTING.match(cell))))
    return found


def trace(chain, instances, drivers, loads, aliases):
    targets = {port_net(f"scan_out[{chain}]", aliases), f"scan_out[{chain}]"}
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    clock = None
    visited = set()
    while True:
        found = next_stage(net, targets, instances, loads)
        if len(found) != 1:
            fail(f"chain {chain} forks or ends at net {net} ({len(found)} scan loads)")
        name, parity = found[0]
        inversions += parity
        if name is None:
            return flops, inversions % 2, clock
        if name in visited:
            fail(f"chain {chain} loops at {name}")
        visited.add(name)
        cell, pins = instances[name]
        flops += 1
        inversions += 1
        flop_clock = clock_of(pins.get("CLK"), instances, drivers)
        if clock is None:
            clock = flop_clock
        elif clock != flop_clock:
            fail(f"chain {chain} mixes clocks {clock} and {flop_clock} at {name}")
        if "QN" not in pins:
            fail(f"{name} of chain {chain} has no QN connection")
        net = pins["QN"]


def tied(net, instances, drivers):
    if net is None:
        return False
    if CONSTANTS.match(net):
        return True
    return net in drivers and bool(TIES.match(instances[drivers[net][0]][0]))


def main():
    if len(sys.argv) != 3:
        fail("usage: check_scan_shift.py NETLIST.v CHAINS.svh")
    instances, drivers, loads, aliases = read_netlist(sys.argv[1])
    rows = [trace(chain, instances, drivers, loads, aliases) for chain in range(CHAINS)]
    idle = []
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDF") and tied(pins.get("CLK"), instances, drivers):
            if not name.startswith("spare_"):
                fail(f"{name} has its clock tied and is no spare flop")
            idle.append(name)
    total = sum(1 for cell, _ in instances.values() if cell.startswith("SDF")) - len(idle)
    if sum(row[0] for row in rows) != total:
        fail(f"the chains hold {sum(row[0] for row in rows)} of {total} scan flops")

    with open(sys.argv[2], "w") as header:
        header.write("// Generated by scripts/check_scan_shift.py from " + sys.argv[1] + "\n")
        header.write("localparam int CHAIN_LENGTH [16] = '{" + ", ".join(str(row[0]) for row in rows) + "};\n")
        header.write("localparam bit CHAIN_INVERT [16] = '{" + ", ".join(str(row[1]) for row in rows) + "};\n")
        header.write("localparam string CHAIN_CLOCK [16] = '{" + ", ".join(f'"{row[2]}"' for row in rows) + "};\n")
        header.write(f"localparam int LONGEST_CHAIN = {max(row[0] for row in rows)};\n")
    for chain, (length, invert, clock) in enumerate(rows):
        print(f"scan-shift: chain {chain:2d} {clock:8s} {length:5d} flops, {'inverting' if invert else 'not inverting'}")
    print(f"scan-shift: {total} scan flops on {CHAINS} chains, {len(idle)} spare flops with a tied clock left out")


if __name__ == "__main__":
    main()
