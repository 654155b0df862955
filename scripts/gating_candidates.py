#!/usr/bin/env python3
# ------------------------------------------------------------------
# gating_candidates.py
# Ungated register groups by workload activity
# ------------------------------------------------------------------
"""Lists the register groups of a routed netlist whose clock comes
straight from a clock port, with the share of workload cycles on which
their outputs change, and marks the groups that can take a clock gate.

Usage: gating_candidates.py NETLIST ACTIVITY [--period-ns 0.8889]
       [--max-share 0.15] [--min-bits 8]

ACTIVITY is the per-pin activity file of the sign-off's power run, a
Tcl file of lines  set "::so::activity(PIN)" {TRANSITIONS_PER_S DUTY}.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"FAIL gating-candidates: {message}")
    sys.exit(1)


def read_netlist(path):
    instances = {}
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name.lstrip('\\')
        pins = {pin: net.strip().lstrip('\\').strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for output in ('Y', 'GCLK', 'QN', 'Q'):
            if output in pins:
                drivers[pins[output]] = name
    return instances, drivers


def clock_root(net, instances, drivers):
    for _ in range(64):
        if net not in drivers:
            return 'port', net
        cell, pins = instances[drivers[net]]
        if cell.startswith('ICG'):
            return 'gate', drivers[net]
        if not cell.startswith(('BUF', 'INV', 'HB')):
            return 'other', drivers[net]
        net = pins['A']
    fail(f"clock path from {net} is longer than 64 cells")


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace('\\', '')] = float(match.group(2))
    if not rates:
        fail(f"no activity lines in {path}")
    return rates


def group_name(instance):
    name = re.sub(r'\$_.*$', '', instance)
    return re.sub(r'(\[\d+\])+$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('activity')
    parser.add_argument('--period-ns', type=float, default=0.8889)
    parser.add_argument('--max-share', type=float, default=0.15)
    parser.add_argument('--min-bits', type=int, default=8)
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    rates = read_activity(args.activity)
    cycles_per_s = 1e9 / args.period_ns

    # Output changes per cycle of each ungated scan flop
    groups = collections.defaultdict(list)
    flops = gated = 0
    for name, (cell, pins) in instances.items():
        if not cell.startswith(('SDF', 'DFF')):
            continue
        flops += 1
        kind, root = clock_root(pins['CLK'], instances, drivers)
        if kind == 'gate':
            gated += 1
            continue
        output = f"{name}.QN" if 'QN' in pins else f"{name}.Q"
        if output not in rates:
            fail(f"no activity for {output}")
        enable = 'enable' if '$_DFFE_' in name or '$_SDFFE_' in name or '$_SDFFCE_' in name else 'plain'
        groups[(group_name(name), enable, root)].append(rates[output] / cycles_per_s)
    if flops == 0:
        fail(f"no flops in {args.netlist}")

    print(f"gating-candidates: {flops} flops, {gated} behind clock gates, {flops - gated} clocked from a port")
    print(f"gating-candidates: a candidate has an enable, {args.min_bits} bits or more, "
          f"and changes on under {100 * args.max_share:.0f}% of cycles")
    print()
    print(f"{'Bits':>5}  {'Kind':<7} {'Changes':>8}  {'Clock':<9} {'Candidate':<9}  Group")
    rows = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0][0]))
    chosen_bits = 0
    chosen = []
    for (name, enable, root), shares in rows:
        share = sum(shares) / len(shares)
        candidate = enable == 'enable' and len(shares) >= args.min_bits and share < args.max_share
        if candidate:
            chosen_bits += len(shares)
            chosen.append(name)
        print(f"{len(shares):5d}  {enable:<7} {100 * share:7.2f}%  {root:<9} {'yes' if candidate else '':<9}  {name}")
    print()
    print(f"gating-candidates: {len(chosen)} groups, {chosen_bits} bits")
    print(f"FIGURE gated_flops {gated}")
    print(f"FIGURE candidate_bits {chosen_bits}")


if __name__ == '__main__':
    main()
