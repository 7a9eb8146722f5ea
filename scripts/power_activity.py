#!/usr/bin/env python3
# Activity renaming for power

import argparse
import re
import sys

INDEX = re.compile(r"^(.*)\[(-?\d+)\]$")


def parse_args():
    parser = argparse.ArgumentParser(description="Rename an RTL VCD window to the pins of a netlist.")
    parser.add_argument("--vcd", required=True, help="RTL simulation dump")
    parser.add_argument("--scope", required=True, help="dotted VCD scope of the level, such as activity_tb.dragontail_tb.dut")
    parser.add_argument("--pins", required=True, help="pin list written by power_ratio.tcl")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--name", required=True, help="scope name for the output, the level's top module")
    parser.add_argument("--out", required=True, help="VCD named after the netlist's pins")
    parser.add_argument("--summary", required=True, help="counts by kind of pin")
    parser.add_argument("--unmatched", required=True, help="pins that found no RTL signal")
    return parser.parse_args()


def fail(text):
    print(f"power_activity: ERROR {text}", file=sys.stderr)
    sys.exit(2)


# Read the header
# Every signal is keyed by its dotted path below the level's scope, so a
# register u_issue.write_lo[3] is found as u_issue.write_lo, bit 3.
def read_header(stream, scope):
    signals = {}
    timescale_ps = None
    path = []
    prefix = scope.split(".")
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + stream.readline().strip()
            timescale_ps = timescale_in_ps(text.replace("$end", "").strip())
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path[: len(prefix)] != prefix:
                continue
            width = int(words[2])
            code = words[3]
            name = words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            key = ".".join(path[len(prefix):] + [name])
            signals[key] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        fail("the dump has no timescale")
    if not signals:
        fail(f"the dump has no signal under scope {scope}")
    return signals, timescale_ps


def timescale_in_ps(text):
    match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", text)
    if not match:
        fail(f"timescale '{text}' is not understood")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


# Find the RTL bit behind a name
# Returns the signal's code and the bit's position in its value string, or None.
def find_bit(signals, name):
    found = signals.get(name)
    if found and found[1] == 1:
        return found[0], 0
    match = INDEX.match(name)
    if not match:
        return None
    found = signals.get(match.group(1))
    if not found:
        return None
    code, width, msb, lsb = found
    bit = int(match.group(2))
    if msb >= lsb:
        if not lsb <= bit <= msb:
            return None
        return code, msb - bit
    if not msb <= bit <= lsb:
        return None
    return code, bit - msb


def unescape(name):
    return name.replace("\\", "")


# Match netlist pins to RTL bits
# A register output carries the register named by its instance, less the
# "_reg" suffix, and QN carries it inverted. Ports, macro outputs and kit
# cells that the RTL instantiates keep their own names.
def match_pins(signals, pins_path):
    taps = {}
    totals = {}
    matched = {}
    unmatched = []
    with open(pins_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in ("port", "register", "macro", "cell"):
                fail(f"{pins_path}:{number}: line not understood: {line.strip()}")
            kind, instance, pin = words
            totals[kind] = totals.get(kind, 0) + 1
            if kind == "port":
                sta_name = pin
                candidates = [unescape(pin)]
                invert = False
            else:
                sta_name = f"{instance}/{pin}"
                plain = unescape(instance)
                candidates = [f"{plain}.{unescape(pin)}"]
                invert = False
                if kind == "register" and plain.endswith("_reg") and pin in ("Q", "QN"):
                    candidates.insert(0, plain[: -len("_reg")])
                    invert = pin == "QN"
            bit = None
            for candidate in candidates:
                bit = find_bit(signals, candidate)
                if bit:
                    break
            if not bit:
                unmatched.append(f"{kind} {sta_name}")
                continue
            matched[kind] = matched.get(kind, 0) + 1
            code, position = bit
            taps.setdefault(code, []).append((position, sta_name, invert))
    return taps, totals, matched, unmatched


def output_code(number):
    alphabet = [chr(c) for c in range(33, 127)]
    text = ""
    while True:
        text += alphabet[number % len(alphabet)]
        number //= len(alphabet)
        if number == 0:
            return text


def flip(value):
    return {"0": "1", "1": "0"}.get(value, value)


# Copy the window
# Values up to the window's start set the state that is written at time 0.
# Changes inside the window are shifted to start at 0, and later ones dropped.
def copy_window(stream, taps, widths, timescale_ps, start_ps, end_ps, name, out_path):
    outputs = {}
    for code, entries in taps.items():
        for position, sta_name, invert in entries:
            outputs[(code, position, sta_name)] = output_code(len(outputs))
    current = {}
    written = {}
    changes = 0
    last_stamp = None

    with open(out_path, "w") as out:
        out.write("$timescale 1ps $end\n")
        out.write(f"$scope module {name} $end\n")
        for (code, position, sta_name), out_code in outputs.items():
            out.write(f"$var wire 1 {out_code} {sta_name} $end\n")
        out.write("$upscope $end\n$enddefinitions $end\n")

        def write_changes(codes, offset_ps):
            nonlocal changes, last_stamp
            lines = []
            for code in codes:
                value = current.get(code)
                if value is None:
                    continue
                for position, sta_name, invert in taps[code]:
                    bit = value[position]
                    if invert:
                        bit = flip(bit)
                    out_code = outputs[(code, position, sta_name)]
                    if written.get(out_code) != bit:
                        written[out_code] = bit
                        lines.append(f"{bit}{out_code}\n")
            if lines:
                last_stamp = int(round(offset_ps))
                out.write(f"#{last_stamp}\n")
                out.writelines(lines)
                changes += len(lines)

        started = False
        block_ps = 0.0
        pending = set()
        for line in stream:
            head = line[:1]
            if head == "#":
                if started:
                    write_changes(pending, block_ps - start_ps)
                pending = set()
                block_ps = float(line[1:]) * timescale_ps
                if block_ps > end_ps:
                    break
                if not started and block_ps > start_ps:
                    started = True
                    write_changes(taps.keys(), 0.0)
            elif head in ("0", "1", "x", "z", "X", "Z"):
                code = line[1:].strip()
                if code in taps:
                    current[code] = head.lower()
                    pending.add(code)
            elif head in ("b", "B"):
                value, code = line[1:].split()
                if code in taps:
                    width = widths[code]
                    if len(value) < width:
                        fill = value[0] if value[0] in "xzXZ" else "0"
                        value = fill * (width - len(value)) + value
                    current[code] = value.lower()
                    pending.add(code)
        else:
            if started:
                write_changes(pending, block_ps - start_ps)

        if not started:
            fail("the dump ends before the window starts")
        if block_ps < end_ps:
            fail(f"the dump ends at {block_ps / 1000:.1f} ns, before the window ends at {end_ps / 1000:.1f} ns")
        missing = [code for code in taps if code not in current]
        if missing:
            fail(f"{len(missing)} matched signals have no value in the window")
        if last_stamp != int(round(end_ps - start_ps)):
            out.write(f"#{int(round(end_ps - start_ps))}\n")
    return len(outputs), changes


def main():
    args = parse_args()

    # Read signals below the scope
    with open(args.vcd) as stream:
        signals, timescale_ps = read_header(stream, args.scope)
        print(f"power_activity: {len(signals)} signals under {args.scope}")

        # Match the pins
        taps, totals, matched, unmatched = match_pins(signals, args.pins)
        widths = {code: width for code, width, msb, lsb in signals.values()}
        for kind, label in (("register", "register outputs"), ("port", "ports"), ("macro", "macro outputs"), ("cell", "other cell outputs")):
            print(f"power_activity: {label} matched {matched.get(kind, 0)} of {totals.get(kind, 0)}")

        # Write the window
        start_ps = args.from_ns * 1000.0
        end_ps = args.to_ns * 1000.0
        if end_ps <= start_ps:
            fail(f"empty window {args.from_ns} to {args.to_ns} ns")
        count, changes = copy_window(stream, taps, widths, timescale_ps, start_ps, end_ps, args.name, args.out)
        print(f"power_activity: wrote {count} pins and {changes} changes over {args.to_ns - args.from_ns:.1f} ns to {args.out}")

    with open(args.summary, "w") as out:
        for kind in ("register", "port", "macro", "cell"):
            out.write(f"{kind} {matched.get(kind, 0)} {totals.get(kind, 0)}\n")
        out.write(f"pins {count}\n")
    with open(args.unmatched, "w") as out:
        out.writelines(line + "\n" for line in unmatched)


if __name__ == "__main__":
    main()
