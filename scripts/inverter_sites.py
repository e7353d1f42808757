#!/usr/bin/env python3
"""Usage: inverter_sites.py NETLIST.v [REGISTERS]
       inverter_sites.py --self-test"""

import collections
import re
import sys
import tempfile

# The kit's flip-flops have an inverted output only, so every flop whose true value is used
# needs an inverter that synthesis can fold only into logic of its own module.
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "rd_out"}
FLOP = re.compile(r"^(DFF|SDF)")
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
DECLARATION = re.compile(r"^(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^(\\\S+|\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\($")
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*);$")
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|\)\s*;|$)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{},]")
REFERENCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def span(self, name, high=None, low=None):
        if high is None:
            width = self.widths.get(name)
            if width is None:
                return [name]
            high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, text):
        found = []
        for token in TOKEN.findall(text):
            if token in "{},":
                continue
            if "'" in token:
                found.extend("constant" for _ in token.split("'b")[-1].replace("_", ""))
                continue
            name, high, low = REFERENCE.match(token).groups()
            name = name.lstrip("\\")
            if high is not None and low is None:
                found.append(f"{name}[{high}]")
            elif high is not None:
                found.extend(self.span(name, int(high), int(low)))
            else:
                found.extend(self.span(name))
        return found


# NETLIST
def read_netlist(path):
    modules = {}
    current = None
    pending = None
    with open(path) as netlist:
        for line in netlist:
            text = line.strip()
            if pending is not None:
                pending[2].append(text)
                if text.endswith(");"):
                    kind, name, lines = pending
                    current.instances.append((kind, name, dict(PIN.findall(" ".join(lines)))))
                    pending = None
                continue
            match = MODULE.match(line)
            if match:
                current = Module(match.group(1).lstrip("\\"))
                modules[current.name] = current
            elif current is None:
                continue
            elif text.startswith("endmodule"):
                current = None
            elif DECLARATION.match(text):
                direction, high, low, name = DECLARATION.match(text).groups()
                name = name.lstrip("\\")
                current.widths[name] = (int(high), int(low)) if high is not None else None
                if direction in ("input", "output"):
                    current.ports.append((direction, name))
            elif ASSIGN.match(text):
                current.assigns.append(ASSIGN.match(text).groups())
            elif INSTANCE.match(text):
                kind, name = INSTANCE.match(text).groups()
                pending = (kind.lstrip("\\"), name, [])
    return modules


# DRIVERS AND LOADS
def sink_class(kind):
    for prefix, name in (("port", "output port"), ("sub", "submodule"), ("ICG", "gate enable"),
                         ("fake", "macro"), ("BUF", "buffer")):
        if kind.startswith(prefix):
            return name
    return "flop D" if FLOP.match(kind) else "logic"


def classify(modules):
    sites = collections.Counter()
    registers = collections.Counter()
    for module in modules.values():
        alias = {}

        def net(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(module.bits(left), module.bits(right)):
                if "constant" not in (a, b) and net(a) != net(b):
                    alias[net(a)] = net(b)
        drivers = {}
        loads = collections.defaultdict(list)
        for direction, name in module.ports:
            for bit in module.span(name):
                if direction == "input":
                    drivers[net(bit)] = ("input port", name)
                else:
                    loads[net(bit)].append("port")
        for kind, name, pins in module.instances:
            below = modules.get(kind)
            directions = dict((port, direction) for direction, port in below.ports) if below else {}
            for pin, text in pins.items():
                connected = module.bits(text)
                if below and len(below.span(pin)) != len(connected):
                    raise SystemExit(f"inverter_sites: {module.name}/{name}.{pin}: width differs from {kind}")
                output = directions.get(pin) == "output" if below else pin in OUTPUT_PINS
                for bit in connected:
                    if bit == "constant":
                        continue
                    if output:
                        drivers[net(bit)] = ("submodule" if below else kind, name)
                    else:
                        loads[net(bit)].append("sub" if below else kind)
        for kind, name, pins in module.instances:
            if not kind.startswith("INV"):
                continue
            source, instance = drivers.get(net(module.bits(pins["A"])[0]), ("undriven", ""))
            source = "flop" if FLOP.match(source) else source if source in ("input port", "submodule") else "logic"
            sinks = "+".join(sorted({sink_class(kind) for kind in loads[net(module.bits(pins["Y"])[0])]}))
            sites[(source, sinks or "nothing")] += 1
            if source == "flop":
                register = re.sub(r"\[\d+\]|\$.*", "", instance.lstrip("\\"))
                registers[(module.name.split("$")[0], register, sinks)] += 1
    return sites, registers


def report(path, count):
    modules = read_netlist(path)
    if not modules:
        raise SystemExit(f"inverter_sites: {path}: no modules")
    sites, registers = classify(modules)
    print(f"{sum(sites.values()):,} inverters")
    for (source, sinks), number in sites.most_common():
        print(f"{number:8,}  from {source:11} to {sinks}")
    print()
    print("inverters on the output of flip-flops, by register")
    for (module, register, sinks), number in registers.most_common(count):
        print(f"{number:8,}  {module:26} {register:30} {sinks}")
    return sites


# SELF-TEST
SAMPLE = """module leaf(clk, a, y);
  input clk;
  input [1:0] a;
  output y;
  wire _1_;
  wire _2_;
  wire _3_;
  DFFHQNx1_ASAP7_75t_L \\first$_DFF_P_  (
    .CLK(clk),
    .D(a[0]),
    .QN(_1_)
  );
  INVx1_ASAP7_75t_L _4_ (
    .A(_1_),
    .Y(_2_)
  );
  DFFHQNx1_ASAP7_75t_L \\second$_DFF_P_  (
    .CLK(clk),
    .D(_2_),
    .QN(_3_)
  );
  INVx1_ASAP7_75t_L _5_ (
    .A(_3_),
    .Y(y)
  );
endmodule
module top(clk, a, y);
  input clk;
  input [1:0] a;
  output y;
  wire _6_;
  leaf u_leaf (
    .clk(clk),
    .a(a),
    .y(_6_)
  );
  INVx1_ASAP7_75t_L _7_ (
    .A(_6_),
    .Y(y)
  );
endmodule
"""


def self_test():
    want = {("flop", "flop D"): 1, ("flop", "output port"): 1, ("submodule", "output port"): 1}
    with tempfile.NamedTemporaryFile("w", suffix=".v") as good:
        good.write(SAMPLE)
        good.flush()
        got = dict(report(good.name, 5))
    if got != want:
        raise SystemExit(f"inverter_sites: self-test found {got}, expected {want}")
    # An instance whose connection is narrower than the port must be refused.
    with tempfile.NamedTemporaryFile("w", suffix=".v") as bad:
        bad.write(SAMPLE.replace(".a(a),", ".a(a[0]),"))
        bad.flush()
        try:
            report(bad.name, 5)
        except SystemExit as refusal:
            print(f"refused as expected: {refusal}")
        else:
            raise SystemExit("inverter_sites: self-test accepted a connection of the wrong width")
    print("inverter_sites: self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    elif len(sys.argv) in (2, 3):
        report(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 30)
    else:
        raise SystemExit(__doc__)
