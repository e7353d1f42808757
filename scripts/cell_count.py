#!/usr/bin/env python3
"""Usage: cell_count.py NETLIST.v [DEPTH]
       cell_count.py --self-test"""

import re
import sys
import tempfile

# Sign-off counts cells without buffers and ties. Hold buffers are buffers too.
NOT_COUNTED = re.compile(r"^(BUF|HB|TIEHI|TIELO)")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
INSTANCE = re.compile(r"^\s+(\\\S+|\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\($")


# MODULES AND THEIR INSTANCES
def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1).lstrip("\\"), [])
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current is not None and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


# TOTALS BELOW EACH INSTANCE
def tally(modules, name, cache):
    if name in cache:
        return cache[name]
    total = {"cells": 0, "flops": 0, "gates": 0, "buffers": 0}
    for kind, _ in modules[name]:
        if kind in modules:
            for key, value in tally(modules, kind, cache).items():
                total[key] += value
        elif NOT_COUNTED.match(kind):
            total["buffers"] += 1
        else:
            total["cells"] += 1
            total["flops"] += bool(FLOP.match(kind))
            total["gates"] += bool(GATE.match(kind))
    cache[name] = total
    return total


def rows(modules, top, depth):
    cache = {}
    listed = []

    def walk(name, path, level):
        listed.append((path, tally(modules, name, cache)))
        if level < depth:
            for kind, instance in modules[name]:
                if kind in modules:
                    walk(kind, path + "/" + instance, level + 1)

    walk(top, top, 0)
    return listed


def report(path, depth):
    modules = read_netlist(path)
    # The top is the one module that no other module instantiates.
    used = {kind for body in modules.values() for kind, _ in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"cell_count: {path}: expected one top module, found {len(tops)}")
    listed = rows(modules, tops[0], depth)
    if listed[0][1]["cells"] == 0:
        raise SystemExit(f"cell_count: {path}: no cells under {tops[0]}")
    print(f"{'instance':48} {'cells':>8} {'flops':>7} {'gates':>6} {'buffers':>8}")
    for name, total in listed:
        print(f"{name:48} {total['cells']:8,} {total['flops']:7,} {total['gates']:6,} {total['buffers']:8,}")
    return listed


# SELF-TEST
SAMPLE = """module leaf(a, y);
  INVx1_ASAP7_75t_L _1_ (
  );
  BUFx2_ASAP7_75t_L _2_ (
  );
  DFFHQNx1_ASAP7_75t_L _3_ (
  );
endmodule
module top(a, y);
  \\leaf$top.u_a  u_a (
  );
  \\leaf$top.u_b  u_b (
  );
  ICGx1_ASAP7_75t_L _4_ (
  );
  TIELOx1_ASAP7_75t_L _5_ (
  );
endmodule
"""


def self_test():
    with tempfile.NamedTemporaryFile("w", suffix=".v") as good:
        good.write(SAMPLE.replace("\\leaf$top.u_a", "leaf").replace("\\leaf$top.u_b", "leaf"))
        good.flush()
        listed = report(good.name, 1)
        want = [("top", 5, 2, 1, 3), ("top/u_a", 2, 1, 0, 1), ("top/u_b", 2, 1, 0, 1)]
        got = [(name, t["cells"], t["flops"], t["gates"], t["buffers"]) for name, t in listed]
        if got != want:
            raise SystemExit(f"cell_count: self-test counted {got}, expected {want}")
    # A netlist whose submodules are missing has two tops and must be refused.
    with tempfile.NamedTemporaryFile("w", suffix=".v") as bad:
        bad.write(SAMPLE.replace("module leaf", "module other"))
        bad.flush()
        try:
            report(bad.name, 1)
        except SystemExit as refusal:
            print(f"refused as expected: {refusal}")
        else:
            raise SystemExit("cell_count: self-test accepted a netlist without its submodules")
    print("cell_count: self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    elif len(sys.argv) in (2, 3):
        report(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 1)
    else:
        raise SystemExit(__doc__)
