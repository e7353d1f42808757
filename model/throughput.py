import argparse
import math
import sys
from collections import Counter
from pathlib import Path

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

import engine
import make_cases

# ENGINE RULES
MIN_MATCH = 3
HEAD_CYCLES = 2            # lookup read and write-back on one port
FIRST_COMPARE = 4          # head read to first compare, done in the fifth cycle
DECISION_CYCLES = 1        # compare result to the next lookup's address
WINDOW_WORD = 8

# BACK END BUDGET
BLOCK_FIXED = 800          # counts, build, table load, header
BLOCK_FULL = 2000          # a block of 1,024 tokens, fixed part included
COUNT_WORDS = 64
BLOCK_TOKENS = 1024

NICE_LENGTHS = (8, 16, 32, 64, 128, 258)
COMPARE_WIDTHS = (16, 8)
GOAL = {16: 0.5, 8: 0.4}


# CANDIDATE WALK

class Recorder(engine._Matcher):
    """The engine's matcher, keeping the candidates and link reads of each walk."""

    def length(self, candidate, position, limit):
        count = super().length(candidate, position, limit)
        self.trace.append((candidate, count, limit))
        return count

    def walk(self, position, threshold):
        self.trace = []
        result = super().walk(position, threshold)
        compares = len(self.trace)
        if compares == 0:
            links = 0
        elif compares == self.candidates:
            links = compares - 1
        elif threshold is None and self.trace[-1][1] >= self.nice:
            links = compares - 1
        elif threshold is not None and self.trace[-1][1] > threshold:
            links = compares - 1
        else:
            links = compares
        return result, self.trace, links


def compare_cycles(candidate, length, limit, width):
    """Compares to find a match's end; the first covers only up to the end of the second word read."""
    examined = min(length + 1, limit)
    first = min(width, 2 * WINDOW_WORD - candidate % WINDOW_WORD)
    if examined <= first:
        return 1
    return 1 + math.ceil((examined - first) / width)


# ENGINE TIMELINE

class Timeline:
    """Cycle of every lookup, walk and decision of one tile on one engine."""

    def __init__(self, data, config, width, ahead):
        self.data = data
        self.size = len(data)
        self.candidates, self.nice, self.lazy = config
        self.width = width
        self.ahead = ahead
        self.matcher = Recorder(data, self.candidates, self.nice)
        self.head_free = 0
        self.window_free = 0
        self.chain_free = 0
        self.words_written = 0
        self.chain_words = set()
        self.lookup_at = {}
        self.decided = {}
        self.stats = Counter()

    def lookup(self, position, ready):
        if position <= self.matcher.last or position > self.size - MIN_MATCH:
            return
        self.matcher.lookup(position)
        start = max(self.head_free, position + MIN_MATCH, ready)
        self.head_free = start + HEAD_CYCLES
        self.lookup_at[position] = start
        self.stats["lookups"] += 1

    def lookup_through(self, position, known):
        """Every position up to `position` is inserted in order, once the visit that allows it is known."""
        for inserted in range(self.matcher.last + 1, min(position, self.size - MIN_MATCH) + 1):
            self.lookup(inserted, known)

    def walk(self, position, threshold, ready):
        result, trace, links = self.matcher.walk(position, threshold)
        cycles = sum(compare_cycles(c, length, limit, self.width) for c, length, limit in trace)

        # Window words of the bytes taken in since the last walk each take a bank cycle
        words = (min(self.size, position + engine.LOOKAHEAD_BYTES) + WINDOW_WORD - 1) // WINDOW_WORD
        stolen = max(0, words - self.words_written)
        self.words_written = max(self.words_written, words)

        pair = position // 2
        writes = int(pair not in self.chain_words)
        self.chain_words.add(pair)

        begin = max(self.window_free + stolen, ready)
        if position in self.lookup_at:
            begin = max(begin, self.lookup_at[position] + FIRST_COMPARE)
        end = begin + max(cycles, 1)
        self.chain_free = max(self.chain_free, begin) + links + writes
        end = max(end, self.chain_free)
        self.window_free = end
        self.decided[position] = end + DECISION_CYCLES
        self.stats["walks"] += 1
        self.stats["compares"] += len(trace)
        self.stats["window"] += cycles + stolen
        self.stats["links"] += links + writes
        return result, end, self.decided[position]

    def run(self):
        """The engine's visit loop, with the cycle of every decision; returns tokens and their cycles."""
        data = self.data
        size = self.size
        tokens = []
        times = []
        position = 0
        pending = None
        known = 0
        walk_ready = 0
        while position < size:
            self.lookup_through(position + self.ahead - 1, known)
            if pending is None:
                (length, distance), end, decision = self.walk(position, None, walk_ready)
                if length < MIN_MATCH:
                    tokens.append(("lit", data[position]))
                    times.append(decision)
                    position += 1
                    known = decision
                    walk_ready = end
                elif self.lazy and length < self.nice:
                    pending = (position, length, distance, decision)
                    position += 1
                    walk_ready = end
                else:
                    tokens.append(("match", length, distance))
                    times.append(decision)
                    position += length
                    known = decision
                    walk_ready = decision
                continue

            start, pending_length, pending_distance, pending_decision = pending
            (length, distance), end, decision = self.walk(position, pending_length, walk_ready)
            if length > pending_length:
                tokens.append(("lit", data[start]))
                times.append(decision)
                if length >= self.nice:
                    tokens.append(("match", length, distance))
                    times.append(decision)
                    position += length
                    pending = None
                    known = decision
                    walk_ready = decision
                else:
                    pending = (position, length, distance, decision)
                    position += 1
                    walk_ready = end
            else:
                tokens.append(("match", pending_length, pending_distance))
                times.append(decision)
                position = start + pending_length
                pending = None
                known = pending_decision
                walk_ready = end
        return tokens, times


def tile_blocks(data, config, width, ahead):
    """Per block of the tile: tokens, matches and engine cycles; the tile starts at cycle 0."""
    timeline = Timeline(data, config, width, ahead)
    tokens, times = timeline.run()
    blocks = engine.tokenize(data, *config)
    if tokens != [token for block in blocks for token in block]:
        raise RuntimeError("timed visit loop disagrees with engine.tokenize")
    end = max(times[-1], len(data))
    stats = timeline.stats
    result = []
    start = 0
    first = 0
    for block in blocks:
        last = first + len(block) - 1
        finish = end if last == len(tokens) - 1 else times[last]
        matches = sum(1 for token in block if token[0] == "match")
        stats["matches"] += matches
        result.append((len(block), matches, finish - start))
        start = finish
        first = last + 1
    stats["tokens"] += len(tokens)
    stats["engine"] += end
    return result, stats


# TWO ENGINES AND THE BACK END

def run_workload(tiles, config, width, ahead):
    """Two engines share the back end, and an engine may hold two unreleased blocks."""
    totals = Counter()
    load = [0, 0]
    sizes = [0, 0]
    blocks = [[], []]
    for data in tiles:
        unit = 0 if load[0] <= load[1] else 1
        tile, stats = tile_blocks(data, config, width, ahead)
        totals.update(stats)
        blocks[unit] += tile
        load[unit] += sum(cycles for _, _, cycles in tile)
        sizes[unit] += len(data)

    # Blocks in closing order, each waiting for its half to be released
    clock = [0, 0]
    index = [0, 0]
    release = [[], []]
    backend_free = 0
    while index[0] < len(blocks[0]) or index[1] < len(blocks[1]):
        options = []
        for unit in range(2):
            number = index[unit]
            if number == len(blocks[unit]):
                continue
            begin = clock[unit] if number < 2 else max(clock[unit], release[unit][number - 2])
            options.append((begin + blocks[unit][number][2], unit, begin))
        close, unit, begin = min(options)
        tokens, matches, cycles = blocks[unit][index[unit]]
        totals[f"stall{unit}"] += begin - clock[unit]
        clock[unit] = close

        # Token and count reads of the back end lose the cycles that the engine takes
        token_rate = min(0.9, tokens / max(1, cycles))
        count_rate = min(0.9, (tokens + matches) / max(1, cycles))
        emit = max(tokens * (BLOCK_FULL - BLOCK_FIXED) / BLOCK_TOKENS, tokens / (1 - token_rate))
        fixed = BLOCK_FIXED + COUNT_WORDS * count_rate / (1 - count_rate)
        backend_free = max(close, backend_free) + fixed + emit
        release[unit].append(backend_free)
        totals["backend"] += fixed + emit
        totals["blocks"] += 1
        index[unit] += 1

    rates = [sizes[unit] / clock[unit] if clock[unit] else 0.0 for unit in range(2)]
    totals["cycles"] = max(clock)
    return rates, totals


# SWEEP

def resources(totals, size):
    """Busy cycles of each resource per input byte."""
    blocks = totals["blocks"]
    return [
        ("head table (lookups and write-backs)", HEAD_CYCLES * totals["lookups"] / size),
        ("chain port (link reads and pair writes)", totals["links"] / size),
        ("window banks (compares and writes)", totals["window"] / size),
        ("token buffer port (write and read)", 2 * totals["tokens"] / size),
        ("count file read port", (totals["tokens"] + totals["matches"] + COUNT_WORDS * blocks) / size),
        ("back end, shared by two engines", 2 * totals["backend"] / size),
    ]


def main():
    global BLOCK_FIXED, BLOCK_FULL
    parser = argparse.ArgumentParser()
    parser.add_argument("--ahead", type=int, default=8, help="positions from the visit on that the head may look up")
    parser.add_argument("--lazy", type=int, default=1)
    parser.add_argument("--nice", type=int, nargs="*", default=list(NICE_LENGTHS))
    parser.add_argument("--block-fixed", type=int, default=BLOCK_FIXED)
    parser.add_argument("--block-full", type=int, default=BLOCK_FULL)
    args = parser.parse_args()
    BLOCK_FIXED = args.block_fixed
    BLOCK_FULL = args.block_full

    tiles = make_cases.workload_tiles()
    size = sum(len(data) for data in tiles)
    print(f"workload: {len(tiles)} tiles, {size} bytes; lazy {args.lazy}, lookups {args.ahead} ahead, "
          f"back end {BLOCK_FIXED} + {BLOCK_FULL - BLOCK_FIXED} per 1,024 tokens")
    print(f"{'cand':>4} {'nice':>4} {'ratio':>6} {'tok/B':>6} {'walk/B':>6} {'cmp/walk':>8} "
          f"{'engine 16':>9} {'engine 8':>8} {'system 16':>9} {'system 8':>8}")
    rows = []
    for candidates in range(1, 5):
        for nice in args.nice:
            config = (candidates, nice, bool(args.lazy))
            out = sum(len(make_cases.compress(data, config)[0]) for data in tiles)
            row = {width: run_workload(tiles, config, width, args.ahead) for width in COMPARE_WIDTHS}
            totals = row[16][1]
            engine_rate = {width: size / row[width][1]["engine"] for width in COMPARE_WIDTHS}
            system_rate = {width: min(row[width][0]) for width in COMPARE_WIDTHS}
            print(f"{candidates:>4} {nice:>4} {size / out:>6.3f} {totals['tokens'] / size:>6.3f} "
                  f"{totals['walks'] / size:>6.3f} {totals['compares'] / totals['walks']:>8.2f} "
                  f"{engine_rate[16]:>9.3f} {engine_rate[8]:>8.3f} {system_rate[16]:>9.3f} {system_rate[8]:>8.3f}")
            rows.append((config, size / out, engine_rate[16], system_rate[16], totals))

    # Candidate limit by system and then engine rate; nice length by ratio
    # among lengths within 0.005 B/cycle of that limit's fastest, because
    # the nice length moves the rate by less than the model resolves.
    limit = max(rows, key=lambda row: (round(row[3], 2), round(row[2], 2)))[0][0]
    group = [row for row in rows if row[0][0] == limit]
    fastest = max(row[2] for row in group)
    config, ratio, _, _, totals = max((row for row in group if row[2] >= fastest - 0.005),
                                      key=lambda row: (round(row[1], 3), -row[0][1]))
    print(f"recommended: candidates {config[0]}, nice {config[1]}, lazy {int(config[2])}")
    for width in COMPARE_WIDTHS:
        rates = run_workload(tiles, config, width, args.ahead)[0]
        verdict = "met" if min(rates) >= GOAL[width] else "not met"
        print(f"  {width}-byte compares: {min(rates):.3f} B/cycle against {GOAL[width]}, {verdict}")
    for name, cycles in resources(totals, size):
        print(f"  {name:<42} {cycles:6.3f} cycles per byte")


if __name__ == "__main__":
    main()
