import heapq
import random
from collections import deque


def filled_counts(counts: list[int]) -> list[int]:
    # Promote the lowest-numbered unused symbols so that at least two codes exist.
    weights = list(counts)
    nonzero = sum(1 for count in weights if count)
    for symbol, count in enumerate(weights):
        if nonzero >= 2:
            break
        if count == 0:
            weights[symbol] = 1
            nonzero += 1
    return weights


def merge_leaf_children(leaf_weights: list[int]) -> list[int]:
    # Two-queue Huffman merge over ascending leaves; a leaf wins a tie.
    internal = deque()
    leaf_children = []
    next_leaf = 0
    for _ in range(len(leaf_weights) - 1):
        total = 0
        leaves_taken = 0
        for _ in range(2):
            take_leaf = next_leaf < len(leaf_weights) and (
                not internal or leaf_weights[next_leaf] <= internal[0])
            if take_leaf:
                total += leaf_weights[next_leaf]
                next_leaf += 1
                leaves_taken += 1
            else:
                total += internal.popleft()
        internal.append(total)
        leaf_children.append(leaves_taken)
    return leaf_children


def level_counts(leaf_children: list[int], max_length: int) -> list[int]:
    # Walk the merges from the root down; the internal nodes come out level by level.
    counts = [0] * (max_length + 1)
    depth = 0
    remaining = 1
    next_level = 0
    for leaves_taken in reversed(leaf_children):
        counts[min(depth + 1, max_length)] += leaves_taken
        next_level += 2 - leaves_taken
        remaining -= 1
        if remaining == 0:
            depth += 1
            remaining = next_level
            next_level = 0
    return counts


def limit_levels(counts: list[int], max_length: int) -> tuple[list[int], int]:
    # Each step moves one code off the longest level and splits the deepest shorter code.
    counts = list(counts)
    kraft = sum(counts[length] << (max_length - length)
                for length in range(1, max_length + 1))
    steps = 0
    while kraft > 1 << max_length:
        counts[max_length] -= 1
        length = max_length - 1
        while counts[length] == 0:
            length -= 1
        counts[length] -= 1
        counts[length + 1] += 2
        kraft -= 1
        steps += 1
    return counts, steps


def build(counts: list[int], max_length: int) -> tuple[list[int], int]:
    """Return the code lengths and the number of limiting steps."""
    weights = filled_counts(counts)
    leaves = sorted((weight, symbol) for symbol, weight in enumerate(weights) if weight)
    leaf_children = merge_leaf_children([weight for weight, _ in leaves])
    levels, steps = limit_levels(level_counts(leaf_children, max_length), max_length)

    lengths = [0] * len(counts)
    length = max_length
    for _, symbol in leaves:
        while levels[length] == 0:
            length -= 1
        lengths[symbol] = length
        levels[length] -= 1
    return lengths, steps


def code_lengths(counts: list[int], max_length: int) -> list[int]:
    return build(counts, max_length)[0]


def build_cycles(counts: list[int], max_length: int) -> int:
    # Cycles from the start pulse to done, with load_valid and length_enable held high. This
    # follows the RTL's schedule: the search for each count group, the merge that waits for
    # ranked leaves, the level walk, the repair, and the second ranking pass that hands out the
    # lengths one symbol a cycle.
    weights = filled_counts(counts)
    leaves = sorted((weight, symbol) for symbol, weight in enumerate(weights) if weight)
    filled = len(leaves)
    cycles = len(counts) + 2
    if filled == 2:
        # Wait, two symbols of length 1, and the output pipeline
        return cycles + 1 + 2 + 2
    taken = merge_leaf_children([weight for weight, _ in leaves])
    steps = limit_levels(level_counts(taken, max_length), max_length)[1]

    groups = []
    for weight, _ in leaves:
        if groups and groups[-1][0] == weight:
            groups[-1][1] += 1
        else:
            groups.append([weight, 1])
    search_steps = max(weight for weight, _ in leaves).bit_length()

    # First pass: the merge, with the search and the ranking running beside it
    next_group = 0
    searching = search_steps
    ready = False
    candidates = 0
    ranked = 0
    queued = 0
    merge = 0
    adding = False
    while True:
        cycles += 1
        fire = candidates > 0 and queued != 4
        handoff = ready and (candidates == 0 or (fire and candidates == 1))
        pop = 0
        if adding:
            adding = False
            merge += 1
            if merge == filled - 1:
                break
        elif queued >= 2 or ranked == filled:
            pop = taken[merge]
            adding = True
        if fire:
            candidates -= 1
        if handoff and ranked != filled:
            searching = search_steps
        elif searching:
            searching -= 1
            if searching == 0:
                ready = True
        if handoff:
            ready = False
            candidates = groups[next_group][1] if next_group < len(groups) else 0
            next_group += 1
        ranked += int(fire)
        queued += int(fire) - pop

    # Level walk, repair and the wait for the length store
    cycles += filled + steps + 1 + 1

    # Second pass: one length a cycle once a group is found
    next_group = 0
    searching = search_steps
    ready = False
    candidates = 0
    ranked = 0
    while True:
        cycles += 1
        fire = candidates > 0
        handoff = ready and (candidates == 0 or (fire and candidates == 1))
        if fire:
            candidates -= 1
        if handoff and ranked != filled:
            searching = search_steps
        elif searching:
            searching -= 1
            if searching == 0:
                ready = True
        if handoff:
            ready = False
            candidates = groups[next_group][1] if next_group < len(groups) else 0
            next_group += 1
        ranked += int(fire)
        if fire and ranked == filled:
            break

    # Output pipeline
    return cycles + 2


def canonical_codes(lengths: list[int]) -> list[int]:
    # RFC 1951, section 3.2.2. Codes are returned most significant bit first.
    max_length = max(lengths, default=0)
    level_size = [0] * (max_length + 1)
    for length in lengths:
        if length:
            level_size[length] += 1
    next_code = [0] * (max_length + 2)
    code = 0
    for length in range(1, max_length + 1):
        code = (code + level_size[length - 1]) << 1
        next_code[length] = code
    codes = []
    for length in lengths:
        if length:
            codes.append(next_code[length])
            next_code[length] += 1
        else:
            codes.append(0)
    return codes


# SELF-CHECK

def textbook_lengths(weights: list[int]) -> list[int]:
    heap = [(weight, symbol, [symbol]) for symbol, weight in enumerate(weights) if weight]
    heapq.heapify(heap)
    lengths = [0] * len(weights)
    tag = len(weights)
    while len(heap) > 1:
        weight_a, _, group_a = heapq.heappop(heap)
        weight_b, _, group_b = heapq.heappop(heap)
        for symbol in group_a + group_b:
            lengths[symbol] += 1
        heapq.heappush(heap, (weight_a + weight_b, tag, group_a + group_b))
        tag += 1
    return lengths


def check(counts: list[int], max_length: int) -> None:
    lengths = code_lengths(counts, max_length)
    weights = filled_counts(counts)
    assert len(lengths) == len(counts)
    assert all(0 <= length <= max_length for length in lengths), (counts, lengths)
    assert all((length > 0) == (weight > 0) for length, weight in zip(lengths, weights))
    assert sum(1 for length in lengths if length) >= 2
    ranked = sorted((weight, symbol) for symbol, weight in enumerate(weights) if weight)
    for (_, first), (_, second) in zip(ranked, ranked[1:]):
        assert lengths[first] >= lengths[second], (counts, lengths)
    kraft = sum(1 << (max_length - length) for length in lengths if length)
    assert kraft == 1 << max_length, (counts, lengths)

    codes = canonical_codes(lengths)
    words = sorted(format(code, f"0{length}b") for code, length in zip(codes, lengths) if length)
    for shorter, longer in zip(words, words[1:]):
        assert not longer.startswith(shorter), (counts, lengths)

    textbook = textbook_lengths(weights)
    if max(textbook) <= max_length:
        cost = sum(w * l for w, l in zip(weights, lengths))
        best = sum(w * l for w, l in zip(weights, textbook))
        assert cost == best, (counts, lengths, textbook)


def fibonacci_counts(size: int, limit: int = 4095) -> list[int]:
    counts = []
    a, b = 1, 1
    for _ in range(size):
        counts.append(min(a, limit))
        a, b = b, a + b
    return counts


def self_check(trials: int = 3000, seed: int = 1) -> int:
    rng = random.Random(seed)
    shapes = [(286, 15), (30, 15), (19, 7)]
    checked = 0
    for symbols, max_length in shapes:
        check([0] * symbols, max_length)
        check([5] + [0] * (symbols - 1), max_length)
        check([0] * (symbols - 1) + [1], max_length)
        check([1] + [0] * (symbols - 1), max_length)
        check([7] * symbols, max_length)
        check([4095] * symbols, max_length)
        check(fibonacci_counts(symbols), max_length)
        check(list(reversed(fibonacci_counts(symbols))), max_length)
        checked += 8
    for trial in range(trials):
        symbols, max_length = shapes[trial % len(shapes)]
        kind = trial % 5
        if kind == 0:
            counts = [rng.randrange(4096) for _ in range(symbols)]
        elif kind == 1:
            counts = [rng.choice([0, 0, 1, 2, rng.randrange(64)]) for _ in range(symbols)]
        elif kind == 2:
            counts = [0] * symbols
            for symbol in rng.sample(range(symbols), rng.randint(1, 3)):
                counts[symbol] = rng.randrange(1, 4096)
        elif kind == 3:
            counts = fibonacci_counts(symbols)
            rng.shuffle(counts)
            counts = [count if rng.random() < 0.8 else 0 for count in counts]
        else:
            counts = [0] * symbols
            for _ in range(rng.randint(1, 1025)):
                counts[min(int(rng.expovariate(0.05)), symbols - 1)] += 1
        check(counts, max_length)
        check(counts, 15)
        checked += 2
    return checked


# UNIT BENCH VECTORS

def unit_vectors(seed: int = 7) -> list[tuple[str, int, list[int]]]:
    rng = random.Random(seed)
    vectors = []
    for symbols, max_length in [(286, 15), (30, 15), (19, 7)]:
        vectors.append(("zero", max_length, [0] * symbols))
        for symbol in (0, 1, symbols - 1):
            for count in (1, 9):
                counts = [0] * symbols
                counts[symbol] = count
                vectors.append(("one", max_length, counts))
        for _ in range(3):
            counts = [0] * symbols
            for symbol in rng.sample(range(symbols), rng.randint(2, 4)):
                counts[symbol] = rng.randrange(1, 4096)
            vectors.append(("few", max_length, counts))
        for _ in range(3):
            vectors.append(("random", max_length, [rng.randrange(4096) for _ in range(symbols)]))
        for _ in range(3):
            counts = [0] * symbols
            for _ in range(rng.randint(200, 1025)):
                counts[min(int(rng.expovariate(0.04)), symbols - 1)] += 1
            vectors.append(("skewed", max_length, counts))
        counts = fibonacci_counts(symbols)
        vectors.append(("fibonacci", max_length, counts))
        shuffled = list(counts)
        rng.shuffle(shuffled)
        vectors.append(("fibonacci", max_length, shuffled))
        vectors.append(("full", max_length, [rng.randrange(1, 4096) for _ in range(symbols)]))
        vectors.append(("full", max_length, [4095] * symbols))
        vectors.append(("full", max_length, [1] * symbols))
    return vectors


def write_unit_vectors(folder: str) -> None:
    vectors = unit_vectors()
    lines = ["// Generated by model/huffman.py --vectors, do not edit.",
             f"{len(vectors):08x}"]
    for kind, max_length, counts in vectors:
        lengths, steps = build(counts, max_length)
        nonzero = sum(1 for count in counts if count)
        cycles = build_cycles(counts, max_length)
        lines.append(f"// {kind}: {len(counts)} symbols, limit {max_length}, "
                     f"{nonzero} nonzero, {steps} limiting steps")
        lines.append(f"{len(counts):08x} {max_length:08x} {cycles:08x}")
        lines.extend(f"{count:08x}" for count in counts)
        lines.extend(f"{length:08x}" for length in lengths)
    with open(f"{folder}/huff_vectors.hex", "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    import sys
    if len(sys.argv) == 3 and sys.argv[1] == "--vectors":
        write_unit_vectors(sys.argv[2])
    else:
        print(f"huffman self-check passed on {self_check()} count vectors")
