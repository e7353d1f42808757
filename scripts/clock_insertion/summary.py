#!/usr/bin/env python3
"""Usage: summary.py SS.tsv TT.tsv FF.tsv | summary.py --self-test"""

import os
import sys
import tempfile

HEADER = ["clock", "kind", "pin", "early_ps", "late_ps"]


class Failed(Exception):
    pass


def read_sinks(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failed(f"{path} is missing or empty")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failed(f"{path} has no header")
    groups = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            clock, kind, _, early, late = fields
            early, late = float(early), float(late)
        except ValueError:
            raise Failed(f"{path} line {number} is not understood: {line[:60]!r}")
        if late < early:
            raise Failed(f"{path} line {number} arrives late before early")
        groups.setdefault((clock, kind), []).append((early, late))
    if not groups:
        raise Failed(f"{path} lists no sink")
    return groups


def summarize(paths):
    rows = []
    for path in paths:
        corner = os.path.basename(path).split(".")[0]
        for (clock, kind), sinks in sorted(read_sinks(path).items()):
            middles = [(early + late) / 2 for early, late in sinks]
            rows.append((clock, kind, corner, len(sinks), min(early for early, _ in sinks),
                         sum(middles) / len(middles), max(late for _, late in sinks), max(middles) - min(middles)))
    return rows


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    try:
        rows = summarize(sys.argv[1:])
    except Failed as error:
        print(f"FAIL clock insertion: {error}")
        return 1
    print(f"{'clock':<11} {'sinks':<9} {'corner':<6} {'count':>6} {'earliest':>9} {'mean':>8} {'latest':>8} {'skew':>7}")
    for clock, kind, corner, count, earliest, mean, latest, skew in rows:
        print(f"{clock:<11} {kind:<9} {corner:<6} {count:>6} {earliest:>9.1f} {mean:>8.1f} {latest:>8.1f} {skew:>7.1f}")
    return 0


def self_test():
    good = "\t".join(HEADER) + "\ncore_clk\tregister\ta/CLK\t100.0\t110.0\ncore_clk\tregister\tb/CLK\t120.0\t140.0\n"
    cases = [
        ("good", good, 0, "core_clk    register  SS          2     100.0    117.5    140.0    25.0"),
        ("empty", "", 1, "missing or empty"),
        ("no header", good.split("\n", 1)[1], 1, "no header"),
        ("unparsed line", good + "core_clk\tregister\tc/CLK\tnone\t130.0\n", 1, "not understood"),
        ("no sink", "\t".join(HEADER) + "\n", 1, "lists no sink"),
    ]
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        for name, text, expected, says in cases:
            path = os.path.join(folder, "SS.tsv")
            with open(path, "w") as stream:
                stream.write(text)
            try:
                output = "\n".join(f"{c:<11} {k:<9} {r:<6} {n:>6} {e:>9.1f} {m:>8.1f} {l:>8.1f} {s:>7.1f}"
                                   for c, k, r, n, e, m, l, s in summarize([path]))
                status = 0
            except Failed as error:
                output, status = str(error), 1
            passed = status == expected and says in output
            print(f"case {name}: exit {status}, {'as expected' if passed else 'NOT as expected: ' + output}")
            if not passed:
                failures.append(name)
    print(f"self test {'FAIL' if failures else 'PASS'}: {len(cases) - len(failures)} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
