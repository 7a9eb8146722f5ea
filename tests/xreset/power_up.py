#!/usr/bin/env python3
# AXI slave reset from every power-up state

import argparse
import sys
import time

import numpy as np

parser = argparse.ArgumentParser(description="Release both resets from every power-up state of the flops without "
                                 "asynchronous reset in clock_reset, and count the states that leave the AXI slave "
                                 "unsafe. Exits 1 if any state does.")
parser.add_argument("--order", choices=["axi", "core", "both", "all"], default="all",
                    help="which pin rises first: s_axi_aresetn (axi), rst_n (core), both together, or all three "
                    "orders (default)")
parser.add_argument("--no-clear", action="store_true",
                    help="leave out the port clear, as in the design before it (the reject case)")
parser.add_argument("--no-settle", action="store_true",
                    help="leave out the settle mask on the slave's controls to the core, as in the design before "
                    "it (the reject case)")
parser.add_argument("--low", type=int, default=20, help="clk edges with both pins low from power-up (default 20)")
parser.add_argument("--gap", type=int, default=8, help="clk edges between the two rises (default 8)")
parser.add_argument("--after", type=int, default=40, help="clk edges after the second rise (default 40)")
parser.add_argument("--state", type=int, help="print the edges of one state instead of counting")
parser.add_argument("--scheme", choices=["single", "both"], default="both",
                    help="single: only count the states that stop the divider before the slave's reset in the "
                    "earlier scheme, one 5-bit record of the AXI reset and the slave reset from the axi_clk copy "
                    "alone; both: the design (default)")
args = parser.parse_args()

RECORD_EDGES = 8
SETTLE_EDGES = 8
NAMES = ["core_settle_n", "core_active_n", "copy_settle_n", "copy_active_n", "axi_settle_n", "axi_active_n",
         "phase"] + [f"{record}_seen[{bit}]" for record in ["core", "axi"] for bit in range(RECORD_EDGES)]


def release(order, with_clear, with_settle, index):
    """Clock one release order through every state in index and return the bad states of each kind."""
    count = len(index)
    low = np.zeros(count, bool)
    high = np.ones(count, bool)
    state = {name: ((index >> position) & 1).astype(bool) for position, name in enumerate(NAMES)}

    # both pins are low from power-up, so the asynchronous stages start low
    for sync in ["core", "copy", "axi"]:
        state[f"{sync}_first_n"] = low.copy()
        state[f"{sync}_second_n"] = low.copy()
    slave_known = low.copy()
    slave_zero = low.copy()
    quiet_edges = np.zeros(count, np.int8)
    hidden = low.copy()
    clear_pulse = np.zeros(count, np.int8)
    opened = low.copy()

    # Start the settle register and the held copy at 0. They have no reset, and 0 masks the least of every
    # power-up value, because the register only loads ones, at an edge where the held copy is high too, and shifts
    # in zeros.
    slave_settle = [low.copy() for _ in range(SETTLE_EDGES)]
    copy_held = low.copy()
    stop_unreset = low.copy()
    bad = {"open": low.copy(), "reset": low.copy(), "core": low.copy()}

    axi_rise = args.low if order in ("axi", "both") else args.low + args.gap
    core_rise = args.low if order in ("core", "both") else args.low + args.gap
    trace = []
    for edge in range(1, args.low + args.gap + args.after + 1):
        rst_n = edge > core_rise
        aresetn = edge > axi_rise

        # clear the first two stages while a pin is low
        for sync, pin in (("core", rst_n), ("copy", aresetn), ("axi", aresetn)):
            if not pin:
                state[f"{sync}_first_n"] = low
                state[f"{sync}_second_n"] = low

        # values before the edge
        core_reset = ~state["core_active_n"]
        copy_reset = ~state["copy_active_n"]
        slave_reset = ~state["axi_active_n"] | copy_reset
        clear = ~(state["axi_second_n"] & state["axi_active_n"]) if with_clear else low
        settling = slave_settle[SETTLE_EDGES - 1] if with_settle else low
        acted = np.logical_and.reduce([state[name] for name in NAMES if "_seen[" in name])
        hold = core_reset & copy_reset & acted
        axi_edge = state["phase"]

        # A slave that has taken no reset edge holds its power-up COUNTER_CLEAR, ERROR_CLEAR and INGRESS_ENABLE,
        # or a write completed from its power-up state, and the core sees them once its reset ends and the settle
        # mask is off. So does a write that the slave took from a master holding its valids while the clear hid
        # the readies.
        if rst_n:
            bad["core"] |= ~core_reset & ~settling & (~slave_known | (clear_pulse > 0))
        clear_pulse = np.maximum(clear_pulse - 1, 0).astype(np.int8)

        # The master sees a ready that may be high once the pin is up, the clear is off and the slave has left
        # its reset values.
        if aresetn:
            port_open = axi_edge & ~clear & ~slave_zero
            bad["open"] |= port_open & ~slave_known
            bad["reset"] |= axi_edge & slave_reset & opened
            opened |= port_open
        if args.state is not None and args.low - 2 <= edge <= args.low + args.gap + 16:
            trace.append(f"edge {edge:2d} rst_n {int(rst_n)} s_axi_aresetn {int(aresetn)} core_reset {int(core_reset[0])} "
                         f"axi_clk edge {int(axi_edge[0])} slave_reset {int(slave_reset[0])} clear {int(clear[0])} "
                         f"settling {int(settling[0])} slave known {int(slave_known[0])}")

        # step the slave and its synchronizer on axi_clk edges
        # Out of reset the readies rise at the first edge, the beats are taken at the second and the write is
        # done at the third, which pulses the clears for the next two clk edges.
        quiet = axi_edge & ~slave_reset
        done = quiet & (quiet_edges == 2) & hidden & slave_known
        clear_pulse = np.where(done, 2, clear_pulse).astype(np.int8)
        hidden = np.where(quiet & (quiet_edges == 1), clear, hidden)
        quiet_edges = np.where(axi_edge & slave_reset, 0, np.where(quiet, np.minimum(quiet_edges + 1, 3), quiet_edges))
        quiet_edges = quiet_edges.astype(np.int8)
        slave_zero = np.where(axi_edge, slave_reset, slave_zero)
        slave_known = slave_known | (axi_edge & slave_reset)
        state["axi_active_n"], state["axi_settle_n"], state["axi_second_n"], state["axi_first_n"] = (
            np.where(axi_edge, state["axi_settle_n"], state["axi_active_n"]),
            np.where(axi_edge, state["axi_second_n"], state["axi_settle_n"]),
            np.where(axi_edge, state["axi_first_n"], state["axi_second_n"]),
            np.where(axi_edge, aresetn, state["axi_first_n"]))
        if edge == args.low:
            stop_unreset = ~slave_zero

        # step the clk synchronizers, the settle register, the records and the phase
        for sync, pin in (("core", rst_n), ("copy", aresetn)):
            state[f"{sync}_active_n"], state[f"{sync}_settle_n"], state[f"{sync}_second_n"], state[f"{sync}_first_n"] = (
                state[f"{sync}_settle_n"], state[f"{sync}_second_n"], state[f"{sync}_first_n"], high if pin else low)
        load = copy_reset & copy_held
        for bit in reversed(range(SETTLE_EDGES)):
            slave_settle[bit] = load | slave_settle[bit - 1] if bit else load
        copy_held = copy_reset
        inputs = {"core": core_reset, "axi": copy_reset}
        for record in ["core", "axi"]:
            for bit in reversed(range(RECORD_EDGES)):
                previous = state[f"{record}_seen[{bit - 1}]"] if bit else high
                state[f"{record}_seen[{bit}]"] = inputs[record] & previous
        state["phase"] = ~hold & ~state["phase"]
    return bad, stop_unreset, trace


def stop_single():
    """Count the states of the earlier scheme that leave the slave outside reset after args.low edges."""
    names = ["core_settle_n", "core_active_n", "copy_settle_n", "copy_active_n", "axi_settle_n", "axi_active_n",
             "phase"] + [f"axi_seen[{bit}]" for bit in range(5)]
    index = np.arange(1 << len(names), dtype=np.int64)
    state = {name: ((index >> position) & 1).astype(bool) for position, name in enumerate(names)}
    low = np.zeros(len(index), bool)
    slave_in_reset = low.copy()
    for _ in range(args.low):
        core_reset = ~state["core_active_n"]
        copy_reset = ~state["copy_active_n"]
        hold = core_reset & copy_reset & state["axi_seen[4]"]
        axi_edge = state["phase"]
        slave_in_reset = np.where(axi_edge, ~state["axi_active_n"], slave_in_reset)
        state["axi_active_n"] = np.where(axi_edge, state["axi_settle_n"], state["axi_active_n"])
        state["axi_settle_n"] = np.where(axi_edge, False, state["axi_settle_n"])
        state["core_active_n"], state["core_settle_n"] = state["core_settle_n"], low
        state["copy_active_n"], state["copy_settle_n"] = state["copy_settle_n"], low
        for bit in reversed(range(5)):
            state[f"axi_seen[{bit}]"] = copy_reset & (state[f"axi_seen[{bit - 1}]"] if bit else True)
        state["phase"] = ~hold & ~state["phase"]
    return int((~slave_in_reset).sum()), len(index)


if args.scheme == "single":
    stuck, count = stop_single()
    print(f"power_up: scheme single: {stuck} of {count} states leave the slave outside reset after {args.low} edges")
    sys.exit(0)

orders = ["axi", "core", "both"] if args.order == "all" else [args.order]
scheme = ", ".join([f"{'without' if left_out else 'with'} the {part}"
                    for part, left_out in (("port clear", args.no_clear), ("settle mask", args.no_settle))])

# trace one state
if args.state is not None:
    high = [name for bit, name in enumerate(NAMES) if (args.state >> bit) & 1]
    print(f"power_up: state {args.state}, high at power-up: {' '.join(high) if high else 'none'}")
    for order in orders:
        bad, stop_unreset, trace = release(order, not args.no_clear, not args.no_settle,
                                           np.array([args.state], dtype=np.int64))
        print(f"power_up: release order {order}, {scheme}")
        print("\n".join(f"power_up:   {line}" for line in trace))
        print(f"power_up:   open {int(bad['open'][0])}, reset after open {int(bad['reset'][0])}, "
              f"core sees an unreset slave {int(bad['core'][0])}")
        axi_cycles = args.low if order in ("axi", "both") else args.low + args.gap
        core_cycles = args.low if order in ("core", "both") else args.low + args.gap
        print(f"power_up:   bench replay: +power_up_state={args.state} +power_up_cycles=0 "
              f"+core_reset_cycles={core_cycles} +axi_reset_cycles={axi_cycles}")
    sys.exit(0)

# count every state in each order
count = 1 << len(NAMES)
print(f"power_up: {len(NAMES)} flops, {count} states, {scheme}, both pins low for {args.low} clk edges, "
      f"{args.gap} edges between the rises")
failed = False
for order in orders:
    start = time.time()
    bad, stop_unreset, _ = release(order, not args.no_clear, not args.no_settle, np.arange(count, dtype=np.int64))
    print(f"power_up: release order {order}: divider stopped before the slave's first reset edge in "
          f"{int(stop_unreset.sum())} states")
    lines = [("open", "open a port before the slave's first reset edge"),
             ("reset", "reset the slave after a port opened"),
             ("core", "let the core see the slave before its first reset edge or in a hidden write")]
    for kind, text in lines:
        states = int(bad[kind].sum())
        failed |= states > 0
        print(f"power_up: release order {order}: {states} of {count} states {text}, {'FAIL' if states else 'PASS'}")
        for position in np.nonzero(bad[kind])[0][:4]:
            print(f"power_up:   for example state {int(position)}")
    print(f"power_up: release order {order} took {time.time() - start:.1f} s")
print("POWER_UP FAIL" if failed else "POWER_UP PASS")
sys.exit(1 if failed else 0)
