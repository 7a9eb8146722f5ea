#!/usr/bin/env python3
# Activity renaming for power

import argparse
import re
import sys

INDEX = re.compile(r"^(.*)\[(-?\d+)\]$")
WORD = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")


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
    parser.add_argument("--unmatched", required=True, help="pins that found no RTL signal, each with its reason")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, read for the direction of unpacked arrays")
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
# Returns the signal's code, the bit's position in its value string and the
# bit's own name, or the reason why no bit was found.
def find_bit(signals, name):
    found = signals.get(name)
    if found and found[1] == 1:
        return found[0], 0, name
    match = INDEX.match(name)
    if not match or match.group(1) not in signals:
        if found:
            return f"{name} is {found[1]} bits wide and the name gives no bit"
        return f"no RTL signal {match.group(1) if match else name}"
    code, width, msb, lsb = signals[match.group(1)]
    bit = int(match.group(2))
    if msb >= lsb:
        if not lsb <= bit <= msb:
            return f"bit {bit} lies outside {match.group(1)}[{msb}:{lsb}]"
        return code, msb - bit, name
    if not msb <= bit <= lsb:
        return f"bit {bit} lies outside {match.group(1)}[{msb}:{lsb}]"
    return code, bit - msb, name


def unescape(name):
    return name.replace("\\", "")


# Collect unpacked arrays
# The dump holds each element of an unpacked array as a signal of its own,
# named with its index. An array is kept when its indices run without a gap
# and its elements share one width.
def unpacked_arrays(signals):
    elements = {}
    for key, found in signals.items():
        match = INDEX.match(key)
        if match and match.group(1) not in signals:
            elements.setdefault(match.group(1), {})[int(match.group(2))] = found
    arrays = {}
    for base, by_index in elements.items():
        indices = sorted(by_index)
        if indices != list(range(indices[0], indices[0] + len(indices))):
            continue
        if len({found[1] for found in by_index.values()}) != 1:
            continue
        arrays[base] = (indices[0], [by_index[index] for index in indices])
    return arrays


# Read the direction of each unpacked array
# The dump lists elements in index order whatever the declaration, but
# synthesis packs an array with its leftmost element at the top bits, so the
# direction is read from the RTL declaration. A name declared both ways is
# kept as ambiguous.
DECLARATION = re.compile(r"\b(?:logic|reg|wire|bit)\b(?:\s+(?:signed|unsigned))?\s*(?:\[[^\]]*\]\s*)*(\w+)\s*\[([^\]]*)\]")
NUMBER = re.compile(r"^-?\d+$")


def array_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"RTL file {path} cannot be read: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for name, bounds in DECLARATION.findall(text):
            directions.setdefault(name, set()).add(declared_direction(bounds))
    return directions


def declared_direction(bounds):
    if ":" not in bounds:
        return "ascending"
    left, right = (part.strip() for part in bounds.split(":", 1))
    if NUMBER.match(left) and NUMBER.match(right):
        return "ascending" if int(left) <= int(right) else "descending"
    if right == "0":
        return "descending"
    if left == "0":
        return "ascending"
    return "unknown"


def direction_of(directions, base):
    found = directions.get(base.rsplit(".", 1)[-1], set())
    if len(found) == 1 and "unknown" not in found:
        return next(iter(found)), None
    if not found:
        return None, f"no declaration of the unpacked array {base} in the RTL files"
    return None, f"the direction of the unpacked array {base} is not clear from its declarations"


def element_bit(base, first, elements, index, offset):
    code, width, msb, lsb = elements[index - first]
    bit = lsb + offset if msb >= lsb else lsb - offset
    return code, width - 1 - offset, f"{base}[{index}][{bit}]"


# Flattened unpacked array
# An array read through a variable index is packed into one vector, which
# gives its register bits a single index counted from the vector's bottom.
def flattened_bit(arrays, directions, base, flat):
    first, elements = arrays[base]
    width = elements[0][1]
    direction, reason = direction_of(directions, base)
    if reason:
        return reason
    slot, offset = divmod(flat, width)
    if slot >= len(elements):
        return f"bit {flat} lies beyond the {len(elements)} elements of {width} bits of {base}"
    last = first + len(elements) - 1
    index = last - slot if direction == "ascending" else first + slot
    return element_bit(base, first, elements, index, offset)


# Find the word width of each mapped memory
# An array written by constant index becomes a memory, whose flops are named
# by word and bit. Memory optimization may widen each word to a power of two
# elements, lowest address at the bottom. The factor is the one that fits
# the highest word and bit that the netlist names.
def memory_factors(registers, arrays, directions):
    highest = {}
    for name in registers:
        match = WORD.match(name)
        if match and match.group(1) in arrays:
            word, bit = int(match.group(2)), int(match.group(3))
            top_word, top_bit = highest.get(match.group(1), (0, 0))
            highest[match.group(1)] = (max(top_word, word), max(top_bit, bit))
    factors = {}
    for base, (top_word, top_bit) in highest.items():
        first, elements = arrays[base]
        count, width = len(elements), elements[0][1]
        fits = [factor for factor in (2 ** power for power in range(count.bit_length()))
                if count % factor == 0 and top_word < count // factor and top_bit < factor * width]
        if len(fits) != 1:
            factors[base] = f"the word width of memory {base} is not clear (factors that fit: {fits or 'none'})"
        elif fits[0] > 1 and direction_of(directions, base)[0] != "ascending":
            factors[base] = f"memory {base} is widened but not declared ascending, for which the word order is unverified"
        else:
            factors[base] = fits[0]
    return factors


def memory_bit(arrays, factors, base, word, bit):
    first, elements = arrays[base]
    factor = factors[base]
    if isinstance(factor, str):
        return factor
    width = elements[0][1]
    address, offset = divmod(word * factor * width + bit, width)
    if address >= len(elements):
        return f"word {word} bit {bit} lies beyond the {len(elements)} elements of {base}"
    return element_bit(base, first, elements, first + address, offset)


# Find the RTL bit of a register output
# The flop is named after its register with a "_reg" suffix, and QN carries
# the register inverted. A kit cell that the RTL instantiates keeps its own
# name and pin.
def register_bit(signals, arrays, factors, directions, plain, pin):
    if not plain.endswith("_reg") or pin not in ("Q", "QN"):
        found = find_bit(signals, f"{plain}.{pin}")
        if not isinstance(found, str):
            return found, False
        if plain.startswith("scan_lockup_"):
            return "lockup latch added by the scan stitch, which has no RTL register"
        return f"no _reg suffix and no RTL pin {plain}.{pin}, so no RTL register is named"
    stem = plain[: -len("_reg")]
    invert = pin == "QN"
    match = WORD.match(stem)
    if match and match.group(1) in arrays:
        found = memory_bit(arrays, factors, match.group(1), int(match.group(2)), int(match.group(3)))
        return found if isinstance(found, str) else (found, invert)
    found = find_bit(signals, stem)
    if not isinstance(found, str):
        return found, invert
    match = INDEX.match(stem)
    if match and match.group(1) in arrays:
        found = flattened_bit(arrays, directions, match.group(1), int(match.group(2)))
        return found if isinstance(found, str) else (found, invert)
    return found


# Match netlist pins to RTL bits
# Ports, macro outputs and kit cells that the RTL instantiates keep their own
# names. Two flops on one RTL bit mean that a naming rule is wrong, so the
# run stops.
def match_pins(signals, pins_path, directions):
    pins = []
    with open(pins_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in ("port", "register", "macro", "cell"):
                fail(f"{pins_path}:{number}: line not understood: {line.strip()}")
            pins.append(tuple(words))
    arrays = unpacked_arrays(signals)
    registers = [unescape(instance)[: -len("_reg")] for kind, instance, pin in pins
                 if kind == "register" and unescape(instance).endswith("_reg")]
    factors = memory_factors(registers, arrays, directions)
    for base, factor in sorted(factors.items()):
        if not isinstance(factor, str) and factor > 1:
            print(f"power_activity: memory {base} is widened to {factor} elements per word")

    taps = {}
    totals = {}
    matched = {}
    unmatched = []
    owners = {}
    for kind, instance, pin in pins:
        totals[kind] = totals.get(kind, 0) + 1
        if kind == "port":
            sta_name = pin
            found = find_bit(signals, unescape(pin))
            found = found if isinstance(found, str) else (found, False)
        elif kind == "register":
            sta_name = f"{instance}/{pin}"
            found = register_bit(signals, arrays, factors, directions, unescape(instance), unescape(pin))
        else:
            sta_name = f"{instance}/{pin}"
            found = find_bit(signals, f"{unescape(instance)}.{unescape(pin)}")
            found = found if isinstance(found, str) else (found, False)
        if isinstance(found, str):
            unmatched.append((kind, sta_name, found))
            continue
        (code, position, bit_name), invert = found
        if kind == "register":
            owner = owners.setdefault(bit_name, instance)
            if owner != instance:
                fail(f"registers {owner} and {instance} both map to RTL bit {bit_name}")
        matched[kind] = matched.get(kind, 0) + 1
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
        taps, totals, matched, unmatched = match_pins(signals, args.pins, array_directions(args.rtl))
        widths = {code: width for code, width, msb, lsb in signals.values()}
        for kind, label in (("register", "register outputs"), ("port", "ports"), ("macro", "macro outputs"), ("cell", "other cell outputs")):
            print(f"power_activity: {label} matched {matched.get(kind, 0)} of {totals.get(kind, 0)}")

        # List the registers left unmatched
        # Reasons that differ only in their numbers share one line.
        groups = {}
        for kind, sta_name, reason in unmatched:
            if kind == "register":
                pattern = re.sub(r"\d+", "N", reason)
                groups.setdefault(pattern, []).append((sta_name, reason))
        for pattern, entries in sorted(groups.items(), key=lambda item: -len(item[1])):
            examples = ", ".join(sta_name for sta_name, reason in entries[:3])
            more = f" and {len(entries) - 3} more" if len(entries) > 3 else ""
            print(f"power_activity: unmatched register outputs {len(entries)}: {entries[0][1]} ({examples}{more})")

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
        out.writelines(f"{kind} {sta_name} {reason}\n" for kind, sta_name, reason in unmatched)


if __name__ == "__main__":
    main()
