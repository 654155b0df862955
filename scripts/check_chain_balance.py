#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_chain_balance.py
# Balance of the clk scan chains of a layout
# ------------------------------------------------------------------
"""Usage: check_chain_balance.py CHAINS.svh

Reads the chain table that check_scan_shift.py writes. The block has
16 chains: the last holds the lite_clk flops and the other 15 the clk
flops, which must be balanced, so that a full load takes the clk flops
divided by 15, rounded up.
"""

import math
import re
import sys

CHAINS = 16
CORE_CHAINS = 15


def fail(message):
    print(f"FAIL chain-balance: {message}")
    sys.exit(1)


def read_list(text, name, path):
    match = re.search(name + r"\s*\[(\d+)\]\s*=\s*'\{([^}]*)\}", text)
    if not match:
        fail(f"no {name} in {path}")
    values = [value.strip().strip('"') for value in match.group(2).split(",")]
    if len(values) != int(match.group(1)):
        fail(f"{name} of {path} has {len(values)} entries, not {match.group(1)}")
    return values


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip().splitlines()[0])
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    try:
        lengths = [int(value) for value in read_list(text, "CHAIN_LENGTH", path)]
    except ValueError:
        fail(f"CHAIN_LENGTH of {path} holds a value that is not a number")
    clocks = read_list(text, "CHAIN_CLOCK", path)
    if len(lengths) != CHAINS or len(clocks) != CHAINS:
        fail(f"{len(lengths)} chains in {path}, not {CHAINS}")
    expected = ["clk"] * CORE_CHAINS + ["lite_clk"]
    if clocks != expected:
        fail(f"chain clocks are {clocks}, not {CORE_CHAINS} of clk and one of lite_clk")

    core = lengths[:CORE_CHAINS]
    flops = sum(core)
    load = math.ceil(flops / CORE_CHAINS)
    print(f"FIGURE clk_scan_flops {flops}")
    print(f"FIGURE lite_clk_scan_flops {lengths[CORE_CHAINS]}")
    print(f"FIGURE full_load_cycles {max(lengths)}")
    if max(core) != load or min(core) < load - 1:
        fail(f"clk chains run from {min(core)} to {max(core)} flops; balanced, {flops} flops give {load - 1} to {load}")
    if lengths[CORE_CHAINS] > load:
        fail(f"the lite_clk chain has {lengths[CORE_CHAINS]} flops, more than the full load of {load}")
    print(f"PASS chain-balance: {flops} clk flops in {CORE_CHAINS} chains of {load - 1} to {load}, full load {max(lengths)} cycles")


if __name__ == "__main__":
    main()
