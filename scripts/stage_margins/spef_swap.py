#!/usr/bin/env python3
"""Usage: spef_swap.py split SPEF NETS.txt INSIDE.spef OUTSIDE.spef
       spef_swap.py match ESTIMATE.spef REFERENCE.spef OUT_DIR
       spef_swap.py compare STA.tsv SLACKS.tsv
       spef_swap.py nets ESTIMATE.spef REFERENCE.spef NETS.txt
       spef_swap.py density OPENRCX.csv LAYER_RC.tcl NETS.txt [PREFIX ...]"""

import collections
import csv
import math
import os
import re
import sys


# READING
# A SPEF is read one net at a time. Names are given with / as the divider
# and without escapes, units as ohm and fF.
def nets(path):
    names = {}
    header = []
    divider = "/"
    ohms = 1.0
    femtofarads = 1.0
    net = None
    with open(path) as stream:
        for line in stream:
            if net is None and not line.startswith("*D_NET"):
                header.append(line)
                words = line.split()
                if line.startswith("*DIVIDER"):
                    divider = words[1]
                elif line.startswith("*R_UNIT"):
                    ohms = float(words[1]) * (1000.0 if words[2] == "KOHM" else 1.0)
                elif line.startswith("*C_UNIT"):
                    femtofarads = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2]]
                elif line[:1] == "*" and line[1:2].isdigit():
                    names[words[0]] = words[1]
                continue
            if line.startswith("*D_NET"):
                if net is not None:
                    yield net
                token = line.split()[1]
                net = {"name": plain(names.get(token, token), divider), "lines": [line], "header": header,
                       "names": names, "divider": divider, "ohms": ohms, "femtofarads": femtofarads}
            else:
                net["lines"].append(line)
    if net is not None:
        yield net


def plain(name, divider):
    return name.replace("\\", "").replace(divider, "/")


def node(net, token):
    if ":" in token:
        owner, index = token.rsplit(":", 1)
        return plain(net["names"].get(owner, owner), net["divider"]) + ":" + index
    return plain(net["names"].get(token, token), net["divider"])


# Total capacitance of the *CAP lines, and the resistance from the driver
# to each load pin along the resistor tree.
def measure(net):
    section = None
    capacitance = 0.0
    resistors = []
    pins = {}
    for line in net["lines"]:
        words = line.split()
        if not words or words[0] in ("*D_NET", "*END"):
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif section == "*CONN":
            pins[node(net, words[1])] = words[2]
        elif section == "*CAP":
            capacitance += float(words[-1]) * net["femtofarads"]
        elif section == "*RES":
            resistors.append((node(net, words[1]), node(net, words[2]), float(words[3]) * net["ohms"]))
    neighbours = collections.defaultdict(list)
    for first, second, ohms in resistors:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    drivers = [pin for pin, direction in pins.items() if direction == "O"]
    reach = {}
    if drivers:
        reach = {drivers[0]: 0.0}
        queue = [drivers[0]]
        for at in queue:
            for other, ohms in neighbours[at]:
                if other not in reach:
                    reach[other] = reach[at] + ohms
                    queue.append(other)
    loads = {pin: reach.get(pin) for pin, direction in pins.items() if direction == "I"}
    return capacitance, loads


# SPLIT
def split(path, listing, inside, outside):
    with open(listing) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    counts = [0, 0]
    with open(inside, "w") as first, open(outside, "w") as second:
        written = False
        for net in nets(path):
            if not written:
                first.writelines(net["header"])
                second.writelines(net["header"])
                written = True
            target = 0 if net["name"] in wanted else 1
            (first, second)[target].writelines(net["lines"])
            counts[target] += 1
    print(f"{counts[0]} nets in {inside}, {counts[1]} in {outside}")


# MATCH
# Three copies of the estimate: each net's capacitance scaled to the
# reference's total (c), each load's resistance from the driver raised to
# the reference's by its last resistor (r), and both (cr).
def match(estimate, reference, folder):
    os.makedirs(folder, exist_ok=True)
    wanted = {}
    for net in nets(reference):
        wanted[net["name"]] = measure(net)
    streams = {kind: open(os.path.join(folder, f"{kind}.spef"), "w") for kind in ("c", "r", "cr")}
    counts = collections.Counter()
    written = False
    for net in nets(estimate):
        if not written:
            for stream in streams.values():
                stream.writelines(net["header"])
            written = True
        capacitance, loads = measure(net)
        found = wanted.get(net["name"])
        scale = found[0] / capacitance if found and capacitance > 0 else 1.0
        raise_by = {}
        if found:
            counts["nets matched"] += 1
            for pin, ohms in loads.items():
                target = found[1].get(pin)
                if ohms is not None and target is not None and target > ohms:
                    raise_by[pin] = target - ohms
        for kind, stream in streams.items():
            pending = dict(raise_by)
            section = None
            for line in net["lines"]:
                words = line.split()
                if words and words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                elif section == "*CAP" and "c" in kind and len(words) >= 3:
                    words[-1] = f"{float(words[-1]) * scale:.6g}"
                    line = " ".join(words) + "\n"
                elif section == "*RES" and "r" in kind and len(words) == 4:
                    ends = [node(net, words[1]), node(net, words[2])]
                    pin = next((end for end in ends if end in pending), None)
                    if pin is not None:
                        words[3] = f"{float(words[3]) + pending.pop(pin) / net['ohms']:.6g}"
                        line = " ".join(words) + "\n"
                        counts[f"{kind} resistors raised"] += 1
                stream.write(line)
    for stream in streams.values():
        stream.close()
    print(", ".join(f"{value} {key}" for key, value in counts.items()))


# COMPARE
def compare(facts, slacks):
    signoff = {}
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                signoff[fields[5]] = 1000.0 * float(fields[4])
    found = collections.defaultdict(dict)
    with open(slacks) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in signoff:
                print(f"FAIL spef swap: {slacks}:{number}: unparsed line {line.strip()[:80]!r}")
                return 1
            try:
                found[fields[0]][fields[1]] = float(fields[2])
            except ValueError:
                print(f"FAIL spef swap: {slacks}:{number}: slack {fields[2]!r} is not a number")
                return 1
    print(f"{'parasitics':<28}{'endpoints':>10}{'p50':>8}{'p95':>8}")
    for label, slack in found.items():
        differences = sorted(value - signoff[name] for name, value in slack.items())
        p50 = differences[max(0, math.ceil(0.5 * len(differences)) - 1)]
        p95 = differences[max(0, math.ceil(0.95 * len(differences)) - 1)]
        print(f"{label:<28}{len(differences):>10}{p50:>8.1f}{p95:>8.1f}")
    print("p50 and p95 of slack less sign-off slack (ps)")
    return 0


# NETS
# Capacitance from each net's *D_NET total, which the estimate's writer
# fills although it leaves the pin nodes out of *CAP, and resistance from
# the driver to each load.
def net_figures(path, wanted):
    found = {}
    for net in nets(path):
        total = float(net["lines"][0].split()[2]) * net["femtofarads"]
        if net["name"] in wanted:
            found[net["name"]] = (total, measure(net)[1])
        else:
            found[net["name"]] = (total, None)
    return found


def compare_nets(estimate, reference, listing):
    with open(listing) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    first = net_figures(estimate, wanted)
    second = net_figures(reference, wanted)
    common = [name for name in first if name in second]
    listed = [name for name in common if name in wanted]
    if not listed:
        print(f"FAIL spef swap: no net of {listing} is in both files")
        return 1
    ratio = sum(first[name][0] for name in common) / sum(second[name][0] for name in common)
    print(f"capacitance, estimate over reference: {ratio:.3f} on all {len(common)} nets")
    ratio = sum(first[name][0] for name in listed) / sum(second[name][0] for name in listed)
    print(f"capacitance, estimate over reference: {ratio:.3f} on the {len(listed)} listed nets")
    pairs = []
    for name in listed:
        for pin, ohms in first[name][1].items():
            other = second[name][1].get(pin)
            if ohms is not None and other is not None:
                pairs.append((ohms, other))
    ratio = sum(ohms for ohms, _ in pairs) / sum(other for _, other in pairs)
    print(f"resistance from driver to load, estimate over reference: {ratio:.3f} on {len(pairs)} loads")
    return 0


# DENSITY
# OpenRCX's capacitance and resistance of routed signal nets of 1 um or
# more against the layer table at their routed lengths and vias, with the
# coupling per um. The table is in kohm/um and fF/um.
def density(report, table, listing, prefixes):
    with open(listing) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    layer_c = {}
    layer_r = {}
    via_r = {}
    with open(table) as stream:
        for line in stream:
            match = re.match(r"set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layer_r[match.group(1)] = 1000.0 * float(match.group(2))
                layer_c[match.group(1)] = float(match.group(3))
            match = re.match(r"set_layer_rc -via (V[1-7]) -resistance (\S+)", line)
            if match:
                via_r[match.group(1)] = 1000.0 * float(match.group(2))
    if len(layer_c) != 6 or len(via_r) != 7:
        print(f"FAIL spef swap: {table} does not give M2 to M7 and V1 to V7")
        return 1
    with open(report) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    groups = {"all signal nets": [], "listed nets": []}
    groups.update({f"{prefix}*": [] for prefix in prefixes})
    for row in rows:
        length = sum(float(row[layer]) for layer in layer_c)
        if row["type"] != "SIGNAL" or length < 1.0 or float(row["M1"]) > 0:
            continue
        figures = (length, sum(float(row[layer]) * value for layer, value in layer_c.items()),
                   float(row["ground"]) + float(row["coupling"]), float(row["coupling"]),
                   sum(float(row[layer]) * value for layer, value in layer_r.items()) +
                   sum(int(row[via]) * value for via, value in via_r.items()),
                   float(row["resistance"]))
        groups["all signal nets"].append(figures)
        if row["net"] in wanted:
            groups["listed nets"].append(figures)
        for prefix in prefixes:
            if row["net"].startswith(prefix):
                groups[f"{prefix}*"].append(figures)
    print(f"{'nets':<28}{'count':>8}{'length um':>12}{'C over table':>14}{'coupling fF/um':>16}{'R over table':>14}")
    for label, members in groups.items():
        if not members:
            print(f"{label:<28}{0:>8}")
            continue
        total = [sum(member[index] for member in members) for index in range(6)]
        print(f"{label:<28}{len(members):>8}{total[0]:>12.0f}{total[2] / total[1]:>14.3f}"
              f"{total[3] / total[0]:>16.4f}{total[5] / total[4]:>14.3f}")
    return 0

def main():
    arguments = sys.argv[1:]
    if len(arguments) == 5 and arguments[0] == "split":
        split(*arguments[1:])
        return 0
    if len(arguments) == 4 and arguments[0] == "match":
        match(*arguments[1:])
        return 0
    if len(arguments) == 3 and arguments[0] == "compare":
        return compare(*arguments[1:])
    if len(arguments) == 4 and arguments[0] == "nets":
        return compare_nets(*arguments[1:])
    if len(arguments) >= 4 and arguments[0] == "density":
        return density(arguments[1], arguments[2], arguments[3], arguments[4:])
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main())
