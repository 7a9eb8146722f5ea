#!/usr/bin/env python3
# Broken scan chain netlists

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import trace_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="shard")
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--flop", type=int, default=100, help="flop index counted back from scan_out")
    parser.add_argument("--mode", choices=["cut", "enable"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find the flop on the chain
    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = trace_chains.Parser(text).parse()
    model_files = [name for pattern in arguments.models for name in sorted(glob.glob(pattern))]
    if not model_files:
        print(f"case: ERROR no cell models match {' '.join(arguments.models)}")
        return 2
    outputs = trace_chains.model_outputs(model_files)
    for module in modules.values():
        trace_chains.index_drivers(module, modules, outputs)
    chain = trace_chains.Chain()
    trace_chains.trace(modules[arguments.top], modules, f"scan_out[{arguments.chain}]", "", chain, 10**6)
    if chain.error or len(chain.flops) <= arguments.flop:
        print(f"case: ERROR chain {arguments.chain} cannot be traced far enough: {chain.error}")
        return 2
    flop = chain.flops[arguments.flop]
    instance = next(item for item in modules[arguments.top].instances if item.name == flop)

    # Rewrite one pin of its instance
    # A cut feeds the flop its own functional input. A stuck enable ties SE low, so the flop loads D in shift.
    match = re.search(re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        print(f"case: ERROR {flop} not found in the text")
        return 2
    body = match.group(1)
    if arguments.mode == "cut":
        data_net = instance.pins["D"][0]
        new_body, count = re.subn(r"\.SI\(([^()]*)\)", lambda _: f".SI({data_net} )", body)
    else:
        new_body, count = re.subn(r"\.SE\(([^()]*)\)", ".SE(1'b0)", body)
    if count != 1:
        print(f"case: ERROR {flop} has no single pin to change")
        return 2
    text = text[:match.start(1)] + new_body + text[match.end(1):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"case: {arguments.mode} at flop {arguments.flop} of chain {arguments.chain} ({flop}), wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
