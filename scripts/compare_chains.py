#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_chains.py
# Scan chains of an ECO against those of its start
# ------------------------------------------------------------------
"""Usage: compare_chains.py START.svh ECO.svh

Both files are written by check_scan_shift.py. Each chain must keep its
clock and its polarity, and no chain may be longer than the start's
longest, so a full load takes as many shift cycles as before.
"""

import re
import sys


def fail(message):
    print(f"FAIL compare-chains: {message}")
    sys.exit(1)


def read_table(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = {}
    for name in ("CHAIN_LENGTH", "CHAIN_INVERT", "CHAIN_CLOCK"):
        match = re.search(name + r"\s*\[(\d+)\]\s*=\s*'\{([^}]*)\}", text)
        if not match:
            fail(f"no {name} in {path}")
        values = [value.strip().strip('"') for value in match.group(2).split(",")]
        if len(values) != int(match.group(1)):
            fail(f"{name} of {path} has {len(values)} entries, not {match.group(1)}")
        table[name] = values
    return table


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_chains.py START.svh ECO.svh")
    start = read_table(sys.argv[1])
    eco = read_table(sys.argv[2])
    if len(start["CHAIN_LENGTH"]) != len(eco["CHAIN_LENGTH"]):
        fail(f"{len(eco['CHAIN_LENGTH'])} chains, the start has {len(start['CHAIN_LENGTH'])}")
    load = max(int(length) for length in start["CHAIN_LENGTH"])
    errors = []
    for chain, (old, new) in enumerate(zip(zip(*start.values()), zip(*eco.values()))):
        old_length, old_invert, old_clock = old
        new_length, new_invert, new_clock = new
        if new_clock != old_clock:
            errors.append(f"chain {chain} is clocked by {new_clock}, the start's by {old_clock}")
        if new_invert != old_invert:
            errors.append(f"chain {chain} {'inverts' if new_invert == '1' else 'does not invert'}, unlike the start's")
        if int(new_length) > load:
            errors.append(f"chain {chain} holds {new_length} flops, above the load of {load} cycles")
        change = int(new_length) - int(old_length)
        polarity = "inverting" if new_invert == "1" else "not inverting"
        print(f"compare-chains: chain {chain:2d} {new_clock:8s} {new_length:>5s} flops ({change:+d}), {polarity}")
    for error in errors:
        print(f"FAIL compare-chains: {error}")
    if errors:
        sys.exit(1)
    print(f"PASS compare-chains: clocks and polarities as in the start, full load {load} cycles")


if __name__ == "__main__":
    main()
