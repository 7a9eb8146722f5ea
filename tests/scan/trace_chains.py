#!/usr/bin/env python3
# Scan chain trace

import argparse
import glob
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.drivers = {}
        self.alias = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def identifier(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE.match(body) else token
    return token


def bits_of(vectors, name, high=None, low=None):
    if high is None:
        if name not in vectors:
            return [name]
        high, low = vectors[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError("unexpected end of file")
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Read one net expression as a list of bits, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            self.take()
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"'{digit}" for digit in digits]
        name = identifier(self.take())
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return bits_of(module.vectors, name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        return bits_of(module.vectors, name)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(identifier(self.take()))
            self.skip_statement()
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = self.range() if self.peek() == "[" else None
            names = []
            while True:
                names.append(identifier(self.take()))
                if self.take() == ";":
                    break
            for name in names:
                if width is not None:
                    module.vectors[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
            return
        if keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            for target, source in zip(left, right):
                module.alias.setdefault(target, []).append(source)
            return
        cell = identifier(self.take())
        if self.peek() == "#":
            raise SyntaxError(f"parameterised instance of {cell} is not expected in a netlist")
        instance = Instance(cell, identifier(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)


# Read the output pins of every cell model
def model_outputs(files):
    outputs = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)endmodule", text, re.S | re.M):
            names = set()
            direction = None
            for item in (match.group(2) or "").split(","):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction == "output":
                    names.add(words[-1])
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
                body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            outputs[match.group(1)] = names
    return outputs


# Map every net to its drivers
def index_drivers(module, modules, outputs):
    for instance in module.instances:
        if instance.cell in modules:
            child = modules[instance.cell]
            pins = {pin for pin, direction in child.ports.items() if direction == "output"}
        elif instance.cell in outputs:
            pins = outputs[instance.cell]
        elif re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", instance.cell) in outputs:
            pins = outputs[re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", instance.cell)]
        else:
            raise KeyError(f"no model for cell {instance.cell} of instance {instance.name}")
        for pin, bits in instance.pins.items():
            if pin not in pins:
                continue
            vector = len(bits) > 1 or (instance.cell in modules and pin in modules[instance.cell].vectors)
            for offset, bit in enumerate(bits):
                pin_bit = f"{pin}[{len(bits) - 1 - offset}]" if vector else pin
                module.drivers.setdefault(bit, []).append((instance, pin_bit))
    for target, sources in module.alias.items():
        for source in sources:
            module.drivers.setdefault(target, []).append((None, source))
    for name, direction in module.ports.items():
        if direction == "input":
            for bit in bits_of(module.vectors, name):
                module.drivers.setdefault(bit, []).append(("port", bit))


def pin_net(instance, pin_bit, modules):
    match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
    if match and match.group(1) in instance.pins:
        bits = instance.pins[match.group(1)]
        return bits[len(bits) - 1 - int(match.group(2))]
    bits = instance.pins.get(pin_bit)
    if not bits:
        return None
    return bits[0]


class Chain:
    def __init__(self):
        self.flops = []
        self.lockups = 0
        self.buffers = 0
        self.inversions = 0
        self.visited = set()
        self.error = None


# Follow a chain back from a net to the scan input it starts at
def trace(module, modules, net, path, chain, limit):
    while True:
        if path + net in chain.visited or len(chain.flops) > limit:
            chain.error = f"loop through {path}{net}"
            return None
        chain.visited.add(path + net)
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            names = []
            for kind, pin in drivers:
                if kind == "port":
                    names.append("port")
                elif kind is None:
                    names.append(f"assign {pin}")
                else:
                    names.append(f"{kind.name}/{pin}")
            chain.error = f"net {path}{net} has {len(drivers)} drivers{': ' if names else ''}{', '.join(names)}"
            return None
        instance, pin = drivers[0]
        if instance == "port":
            return pin
        if instance is None:
            net = pin
            continue
        cell = instance.cell
        if cell in modules:
            port = trace(modules[cell], modules, pin, f"{path}{instance.name}/", chain, limit)
            if port is None:
                return None
            net = pin_net(instance, port, modules)
            if net is None:
                chain.error = f"{path}{instance.name} leaves {port} open"
                return None
            continue
        if cell.startswith("SDF"):
            chain.flops.append(path + instance.name)
            chain.inversions += 1
            net = pin_net(instance, "SI", modules)
        elif cell.startswith(("DLL", "DHL")):
            chain.lockups += 1
            net = pin_net(instance, "D", modules)
        elif cell.startswith(("BUF", "HB")):
            chain.buffers += 1
            net = pin_net(instance, "A", modules)
        elif cell.startswith("INV"):
            chain.buffers += 1
            chain.inversions += 1
            net = pin_net(instance, "A", modules)
        else:
            chain.error = f"chain reaches {path}{instance.name} ({cell}) at pin {pin}"
            return None
        if net is None:
            chain.error = f"{path}{instance.name} ({cell}) has no scan input"
            return None


# Name every scan flop below a module
def scan_flops(module, modules, path=""):
    for instance in module.instances:
        if instance.cell in modules:
            yield from scan_flops(modules[instance.cell], modules, f"{path}{instance.name}/")
        elif instance.cell.startswith("SDF"):
            yield path + instance.name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--chains", type=int)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the netlists and the cell models
    modules = {}
    for path in arguments.netlist:
        print(f"trace: reading {path}", flush=True)
        with open(path) as handle:
            modules.update(Parser(handle.read()).parse())
    model_files = [name for pattern in arguments.models for name in sorted(glob.glob(pattern))]
    if not model_files:
        print("trace: ERROR no cell models found")
        return 2
    outputs = model_outputs(model_files)
    if arguments.top not in modules:
        print(f"trace: ERROR no module {arguments.top} in the netlists")
        return 2
    try:
        for module in modules.values():
            index_drivers(module, modules, outputs)
    except KeyError as error:
        print(f"trace: ERROR {error.args[0]}")
        return 2

    # Trace every chain back from its scan output
    top = modules[arguments.top]
    chains = arguments.chains
    if chains is None:
        if "scan_out" not in top.vectors:
            print(f"trace: ERROR {arguments.top} has no scan_out bus")
            return 2
        high, low = top.vectors["scan_out"]
        chains = abs(high - low) + 1
    expected = set(scan_flops(top, modules))
    print(f"trace: {len(expected)} scan flops below {arguments.top}", flush=True)
    seen = {}
    failures = 0
    lines = []
    for bit in range(chains):
        chain = Chain()
        start = trace(top, modules, f"scan_out[{bit}]", "", chain, len(expected))
        if chain.error is None and start != f"scan_in[{bit}]":
            chain.error = f"starts at {start}"
        for flop in chain.flops:
            if flop in seen and chain.error is None:
                chain.error = f"{flop} is on chain {seen[flop]} too"
            seen.setdefault(flop, bit)
        polarity = chain.inversions % 2
        if chain.error is None:
            print(f"trace: chain {bit:2d} {len(chain.flops):5d} flops, {chain.lockups} lockups, "
                  f"{chain.buffers} buffers, {'inverting' if polarity else 'true'}")
            lines.append(f"{bit} {len(chain.flops)} {polarity} {chain.lockups}")
        else:
            failures += 1
            print(f"trace: chain {bit:2d} FAIL {chain.error}")
            lines.append(f"{bit} -1 0 0")

    # Check that every scan flop is on a chain
    missing = sorted(expected - set(seen))
    if missing:
        failures += 1
        print(f"trace: FAIL {len(missing)} scan flops on no chain, first {', '.join(missing[:3])}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"trace: wrote {arguments.out}")
    if failures:
        print(f"trace: FAIL {failures} problems")
        return 1
    print(f"trace: PASS {len(seen)} flops on {chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
