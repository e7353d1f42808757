#!/usr/bin/env python3
"""Usage: port_bound.py [CASE_DIR]"""

import argparse
import math
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import engine

WINDOW_WORD = 8
COMPARE_BYTES = 8          # moco_pkg
COUNT_WORDS = 64           # count-file words of one half


# WORKLOAD TILES AND CONFIGURATION
def read_hex(path):
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("//")]
    return [int(line, 16) for line in lines]


def read_case(directory, name="workload"):
    index = read_hex(directory / f"{name}_index.hex")
    data = bytes(read_hex(directory / f"{name}_in.hex"))
    count, candidates, nice, lazy = index[:4]
    lengths = index[4::4]
    if len(lengths) != count or sum(lengths) != len(data):
        raise SystemExit(f"{name}: index gives {len(lengths)} tiles and {sum(lengths)} bytes, input has {len(data)}")
    tiles = []
    start = 0
    for length in lengths:
        tiles.append(data[start:start + length])
        start += length
    return tiles, (candidates, nice, bool(lazy))


# EVENT COUNTS
class Counting(engine._Matcher):
    """The model's matcher, counting the SRAM accesses that each lookup and walk needs."""

    stats = Counter()

    def __init__(self, data, candidates, nice):
        super().__init__(data, candidates, nice)
        self.head_words = set()
        self.pair = None
        self.leader = None
        self.leader_read = False
        self.leader_word = None
        self.inserted = set()

    def lookup(self, position):
        if position <= self.last or position > self.size - engine.MIN_MATCH:
            return
        stats = self.stats
        data = self.data
        word = engine.bucket(data[position], data[position + 1], data[position + 2]) >> 2

        # A word whose valid flag is clear reads as empty lanes without the SRAM.
        stats["lookups"] += 1
        read = word in self.head_words
        stats["head reads"] += read
        self.head_words.add(word)

        # Consecutive positions paired in insertion order, x + 1 taking the head read of x
        if position - 1 == self.leader:
            stats["lookup pairs"] += 1
            stats["lookup pairs, both read"] += read and self.leader_read
            stats["lookup pairs, one word"] += word == self.leader_word
            self.leader = None
        else:
            self.leader = position
            self.leader_read = read
            self.leader_word = word

        # The open pair is written when a link of another word arrives, so the last one of a tile never is.
        if self.pair is not None and position >> 1 != self.pair:
            stats["chain writes"] += 1
        self.pair = position >> 1
        self.inserted.add(position)
        super().lookup(position)

    def length(self, candidate, position, limit):
        count = super().length(candidate, position, limit)
        self.trace.append((candidate, count, limit))
        return count

    def walk(self, position, threshold):
        self.trace = []
        result = super().walk(position, threshold)
        trace = self.trace
        kind = "plain" if threshold is None else "lazy"
        stats = self.stats
        stats[f"{kind} walks"] += 1
        stats[f"{kind} candidates {len(trace)}"] += 1
        stats[f"{kind} compares"] += sum(self.compares(candidate, count, limit) for candidate, count, limit in trace)

        # A link is read for every compared candidate that the walk goes past, and the one that ends on an invalid link.
        ended = trace and ((threshold is None and trace[-1][1] >= self.nice) or
                           (threshold is not None and trace[-1][1] > threshold))
        links = len(trace) - 1 if trace and (len(trace) == self.candidates or ended) else len(trace)
        forwarded = sum(1 for candidate, _, _ in trace[:links] if candidate >> 1 == self.pair)
        stats[f"{kind} link reads"] += links - forwarded
        stats["forwarded links"] += forwarded

        # Bank reads when a compare reads only the words that hold its bytes
        for candidate, count, limit in trace:
            examined = min(count + 1, limit)
            for chunk in range(self.compares(candidate, count, limit)):
                first = candidate + chunk * COMPARE_BYTES
                last = first + min(COMPARE_BYTES, examined - chunk * COMPARE_BYTES) - 1
                for word in {first // WINDOW_WORD, last // WINDOW_WORD}:
                    stats[f"{kind} bank {word % 2} reads"] += 1
        return result

    @staticmethod
    def compares(candidate, count, limit):
        return math.ceil(min(count + 1, limit) / COMPARE_BYTES)


def count_tiles(tiles, config):
    stats = Counter()
    Counting.stats = stats
    lengths = []
    inserted_in_match = 0
    model_matcher = engine._Matcher
    try:
        for data in tiles:
            matchers = []
            engine._Matcher = lambda *args: matchers.append(Counting(*args)) or matchers[-1]
            blocks = engine.tokenize(data, *config)
            position = 0
            for token in (token for block in blocks for token in block):
                if token[0] == "lit":
                    stats["literals"] += 1
                    position += 1
                    continue
                length = token[1]
                lengths.append(length)
                inserted_in_match += sum(1 for x in range(position, position + length) if x in matchers[0].inserted)
                position += length
            if position != len(data) or engine.expand(blocks) != data:
                raise SystemExit("model tokens do not cover the tile")
            stats["bytes"] += len(data)
            stats["rows"] += (len(data) + 15) // 16
            stats["blocks"] += len(blocks)
    finally:
        engine._Matcher = model_matcher
    stats["matches"] = len(lengths)
    stats["match bytes"] = sum(lengths)
    stats["inserted in matches"] = inserted_in_match
    return stats, sorted(lengths)


# PORT LOADS
def ports(stats, shared_read=False):
    lookups = stats["lookups"]
    head_reads = stats["head reads"] - (stats["lookup pairs, both read"] if shared_read else 0)
    compares = stats["plain compares"] + stats["lazy compares"]
    symbols = stats["literals"] + 2 * stats["matches"]
    tokens = stats["literals"] + stats["matches"]
    table = [
        ("head table", "1RW", head_reads, lookups),
        ("chain", "1RW", stats["plain link reads"] + stats["lazy link reads"], stats["chain writes"]),
    ]
    for bank in (0, 1):
        touched = stats[f"plain bank {bank} reads"] + stats[f"lazy bank {bank} reads"]
        table.append((f"window bank {bank}, both banks a compare", "1RW", compares, stats["rows"]))
        table.append((f"window bank {bank}, banks that hold the bytes", "1RW", touched, stats["rows"]))
    table += [
        ("token buffer", "1RW", tokens, tokens),
        ("count file, read port", "1R1W", symbols + COUNT_WORDS * stats["blocks"], 0),
        ("count file, write port", "1R1W", 0, symbols + COUNT_WORDS * stats["blocks"]),
    ]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="?", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    tiles, config = read_case(args.cases)
    stats, lengths = count_tiles(tiles, config)
    size = stats["bytes"]

    # TOKEN MIX
    print(f"workload: {len(tiles)} tiles, {size} bytes; candidates {config[0]}, nice {config[1]}, "
          f"lazy {int(config[2])}, {COMPARE_BYTES}-byte compares")
    matches = stats["matches"]
    print(f"  literals per byte           {stats['literals'] / size:.4f}")
    print(f"  matches per byte            {matches / size:.4f}")
    print(f"  match length                mean {stats['match bytes'] / matches:.2f}, median {lengths[matches // 2]}, "
          f"{sum(1 for length in lengths if length <= 8) / matches:.1%} at 8 or less, "
          f"{sum(1 for length in lengths if length > 16) / matches:.1%} over 16")
    print(f"  bytes inserted per match    {stats['inserted in matches'] / matches:.3f}")
    print(f"  lookups per byte            {stats['lookups'] / size:.4f} "
          f"({stats['head reads'] / size:.4f} with the word's flag set, "
          f"{stats['lookup pairs'] / size:.4f} pairs of x and x + 1, {stats['lookup pairs, one word']} of "
          f"{stats['lookup pairs']} in one word)")
    for kind in ("plain", "lazy"):
        walks = stats[f"{kind} walks"]
        depth = ", ".join(f"{stats[f'{kind} candidates {depth}'] / walks:.1%} with {depth}"
                          for depth in range(config[0] + 1))
        print(f"  {kind} walks per byte{' ' * (9 - len(kind))}{walks / size:.4f} ({depth}); "
              f"{stats[f'{kind} compares'] / walks:.3f} compares and {stats[f'{kind} link reads'] / walks:.3f} "
              f"link reads a walk")
    print(f"  chain writes per byte       {stats['chain writes'] / size:.4f}; "
          f"{stats['forwarded links']} link reads from the open pair")
    print(f"  window rows per byte        {stats['rows'] / size:.4f}; blocks {stats['blocks']}")

    # BOUND
    for shared in (False, True):
        title = "one head read for x and x + 1" if shared else "as stored"
        print(f"port accesses per byte and bound, {title}")
        table = ports(stats, shared)
        print(f"  {'port':<46} {'kind':<5} {'reads':>7} {'writes':>7} {'total':>7}  bound")
        for name, kind, reads, writes in table:
            print(f"  {name:<46} {kind:<5} {reads / size:7.4f} {writes / size:7.4f} {(reads + writes) / size:7.4f}  "
                  f"{size / (reads + writes):.3f} B/cycle")
        name, _, reads, writes = max((row for row in table if "both banks" not in row[0]), key=lambda row: row[2] + row[3])
        print(f"  bound {size / (reads + writes):.3f} B/cycle, {name}")


if __name__ == "__main__":
    main()
