#!/usr/bin/env python3
# ==============================================================================
# change_cone.py          Registers whose next state a new RTL changes
# ==============================================================================
"""Usage: change_cone.py BASE_NETLIST NEW_NETLIST --lib LIBERTY... [--expect NAME...]

Finds the cone that a change of RTL touches from the two synthesized
netlists. Synthesis restructures logic far from a change, so the netlists are
compared by function: registers and SRAMs pair by instance name, their
outputs and the input ports take the same random values in both netlists,
and the logic in front of every register and SRAM input and every output port
is evaluated from the cells' Liberty functions. An endpoint whose value
differs in any of the vectors is in the changed cone. An endpoint that agrees
in every vector is not proven equal; the equivalence checks of the changed
layout do that.

With --expect the check fails unless the changed endpoints are exactly the
register instances or ports named. Exits 1 on that and on anything that
cannot be read or evaluated.
"""

import argparse
import gzip
import hashlib
import re
import sys

import numpy as np

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
WORDS = 256


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_functions(paths):
    """Output pin functions of every combinational cell, and the cells that
    hold state (a latch or flip-flop group)"""
    functions = {}
    stateful = set()
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            start = cell_match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                stateful.add(name)
                continue
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_match.group(2))
                if function:
                    pins[pin_match.group(1)] = function.group(1)
            functions[name] = pins
    return functions, stateful


def compile_function(text):
    """A Liberty function as a Python expression over a dict of arrays"""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path, functions, stateful):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    body = text[text.find(");") + 2:]
    if "endmodule" not in body:
        raise Unreadable(f"{path} is cut short: no endmodule")
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        bits = [int(value) for value in re.findall(r"\d+", width)] if width else None
        for name in names.split(","):
            name = name.strip()
            if bits:
                high, low = bits
                ports[direction] += [f"{name}[{index}]" for index in range(low, high + 1)]
            else:
                ports[direction].append(name)
    drivers = {}
    cells = {}
    for cell, name, pins_text in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in PIN.findall(pins_text):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        name = name.lstrip("\\")
        if cell not in functions and cell not in stateful and not cell.startswith("fakeram"):
            raise Unreadable(f"{path}: no Liberty function for {cell} ({name})")
        cells[name] = (cell, pins)
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in outputs or (cell in stateful and pin in ("Q", "QN", "GCLK")) \
                    or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
    if not cells:
        raise Unreadable(f"{path} holds no cell")
    return cells, drivers, ports


class Evaluator:
    def __init__(self, netlist, functions, stateful, free):
        self.cells, self.drivers, self.ports = netlist
        self.functions = functions
        self.stateful = stateful
        self.free = free
        self.values = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.free:
            seed = int(hashlib.sha256(key.encode()).hexdigest()[:16], 16)
            self.free[key] = np.frombuffer(np.random.default_rng(seed).bytes(WORDS * 8), dtype=np.uint64).copy()
        return self.free[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = self.source("in:" + current)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.cells[name]
            if cell in self.stateful or cell.startswith("fakeram"):
                self.values[current] = self.source(f"state:{name}/{pin}")
                stack.pop()
                continue
            inputs = [net for other, net in pins.items() if other not in self.functions[cell]]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    raise Unreadable(f"a loop through {name}")
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell][pin])
            variables = {other: self.values[net] for other, net in pins.items() if other not in self.functions[cell]}
            value = eval(self.compiled[key], {}, {"v": variables})
            if not isinstance(value, np.ndarray):
                value = np.full(WORDS, np.uint64(2 ** 64 - 1) if value else np.uint64(0), dtype=np.uint64)
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.cells.items():
            if cell in self.stateful or cell.startswith("fakeram"):
                for pin, net in pins.items():
                    if self.drivers.get(net) != (name, pin) and not pin.startswith("CLK") and pin != "clk":
                        points[f"{name}/{pin}"] = net
        for port in self.ports["output"]:
            points[port] = port
        return points


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--expect", nargs="*", default=None)
    args = parser.parse_args()
    try:
        functions, stateful = read_functions(args.lib)
        free = {}
        base = Evaluator(read_netlist(args.base, functions, stateful), functions, stateful, free)
        new = Evaluator(read_netlist(args.new, functions, stateful), functions, stateful, free)
        base_points = base.endpoints()
        new_points = new.endpoints()
        only_base = sorted(set(base_points) - set(new_points))
        only_new = sorted(set(new_points) - set(base_points))
        changed = []
        for point in sorted(set(base_points) & set(new_points)):
            differ = base.net(base_points[point]) != new.net(new_points[point])
            if differ.any():
                changed.append((point, int(np.unpackbits(differ.view(np.uint8)).sum())))
    except Unreadable as error:
        print(f"MISS  cannot check: {error}")
        return 1

    print(f"Endpoints: {len(base_points)} in the base netlist and {len(new_points)} in the new one, "
          f"each evaluated on {WORDS * 64} random vectors")
    for point in only_base:
        print(f"only in the base  {point}")
    for point in only_new:
        print(f"only in the new   {point}")
    for point, count in changed:
        print(f"differs           {point}  in {count} vectors")

    endpoints = sorted({point.partition("/")[0] for point, _ in changed} | set(only_base) | set(only_new))
    if args.expect is None:
        print(f"change-cone: {len(endpoints)} endpoints differ")
        return 0
    expected = sorted(set(args.expect))
    if endpoints != expected:
        print(f"MISS  changed endpoints {', '.join(endpoints) or 'none'}; expected {', '.join(expected)}")
        return 1
    print(f"PASS  changed endpoints are the {len(expected)} expected: {', '.join(expected)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
