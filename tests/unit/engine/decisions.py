"""Cycles of the lazy decisions in a trace written with +decisions=FILE, by kind of decision.

With --after, each kind is split by the kind of the decision before it.
"""
import sys
from collections import defaultdict


def kind(pending, length, nice):
    if not pending:
        if length < 3:
            return "literal"
        return "match, pending" if length < nice else "match, emitted"
    return "pending, longer" if length >= 3 else "pending, no result"


def main():
    after = "--after" in sys.argv[1:]
    totals = defaultdict(lambda: [0, 0])
    cycles_all = 0
    before = "start"
    for line in open([a for a in sys.argv[1:] if a != "--after"][0]):
        cycles, pending, length, nice, kept = map(int, line.split())
        key = kind(pending, length, nice) + (", kept" if kept else ", not kept")
        if after:
            key += " after " + before
        before = kind(pending, length, nice)
        totals[key][0] += 1
        totals[key][1] += cycles
        cycles_all += cycles
    width = 60 if after else 30
    print(f"{'decision':{width}s} {'count':>7s} {'cycles':>8s} {'each':>6s} {'share':>6s}")
    for key, (count, cycles) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{key:{width}s} {count:7d} {cycles:8d} {cycles / count:6.2f} {100 * cycles / cycles_all:5.1f}%")
    print(f"{'all':{width}s} {sum(c for c, _ in totals.values()):7d} {cycles_all:8d}")


if __name__ == "__main__":
    main()
