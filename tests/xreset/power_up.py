#!/usr/bin/env python3
# Divider stop from every power-up state

import argparse

import numpy as np

parser = argparse.ArgumentParser(description="Count the power-up states in which clock_reset stops axi_clk "
                                 "before the AXI slave has taken a reset edge.")
parser.add_argument("--scheme", choices=["single", "both"], default="both",
                    help="single: one 5-bit record of the AXI reset, slave reset from the axi_clk copy alone; "
                    "both: 8-bit records of both resets, slave reset from either copy (default)")
parser.add_argument("--edges", type=int, default=20, help="clk edges with both pins low (default 20)")
args = parser.parse_args()

# Scheme settings
if args.scheme == "single":
    record_edges, records, slave_from_clk_copy = 5, ["axi"], False
else:
    record_edges, records, slave_from_clk_copy = 8, ["core", "axi"], True

# Enumerate every state of the flops without asynchronous reset
# Both pins are low from power-up, so the two-flop stages of each synchronizer are low.
names = ["core_settle_n", "core_active_n", "copy_settle_n", "copy_active_n", "axi_settle_n", "axi_active_n",
         "phase"] + [f"{record}_seen[{bit}]" for record in records for bit in range(record_edges)]
count = 1 << len(names)
print(f"power_up: scheme {args.scheme}, {len(names)} flops, {count} states, {args.edges} edges")
index = np.arange(count, dtype=np.int64)
state = {name: ((index >> position) & 1).astype(bool) for position, name in enumerate(names)}
low = np.zeros(count, bool)
slave_in_reset = low.copy()

# Clock both pins low, edge by edge
for edge in range(1, args.edges + 1):
    core_reset = ~state["core_active_n"]
    copy_reset = ~state["copy_active_n"]
    slave_reset = ~state["axi_active_n"] | copy_reset if slave_from_clk_copy else ~state["axi_active_n"]
    if args.scheme == "single":
        acted = state[f"axi_seen[{record_edges - 1}]"]
    else:
        acted = np.logical_and.reduce([state[f"{record}_seen[{bit}]"] for record in records
                                       for bit in range(record_edges)])
    hold = core_reset & copy_reset & acted
    axi_edge = state["phase"]

    # step the slave and its synchronizer on axi_clk edges
    slave_in_reset = np.where(axi_edge, slave_reset, slave_in_reset)
    state["axi_active_n"] = np.where(axi_edge, state["axi_settle_n"], state["axi_active_n"])
    state["axi_settle_n"] = np.where(axi_edge, False, state["axi_settle_n"])

    # step the clk synchronizers and the records
    state["core_active_n"], state["core_settle_n"] = state["core_settle_n"], low
    state["copy_active_n"], state["copy_settle_n"] = state["copy_settle_n"], low
    inputs = {"core": core_reset, "axi": copy_reset}
    for record in records:
        for bit in reversed(range(record_edges)):
            previous = state[f"{record}_seen[{bit - 1}]"] if bit else True
            state[f"{record}_seen[{bit}]"] = inputs[record] & previous
    state["phase"] = ~hold & ~state["phase"]

# Report the states that leave the slave outside reset
stuck = ~slave_in_reset
print(f"power_up: {int(stuck.sum())} of {count} states leave the slave outside reset after {args.edges} edges")
for position in np.nonzero(stuck)[0][:8]:
    high = [name for bit, name in enumerate(names) if (int(position) >> bit) & 1]
    print(f"power_up:   high at power-up: {' '.join(high) if high else 'none'}")
