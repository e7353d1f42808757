import random
import zlib

LETTERS = "etaoinshrdlcumwfgypbvkjxqz"
LETTER_WEIGHTS = [12.7, 9.1, 8.2, 7.5, 7.0, 6.7, 6.3, 6.1, 6.0, 4.3, 4.0, 2.8, 2.8,
                  2.4, 2.4, 2.2, 2.0, 2.0, 1.9, 1.5, 1.0, 0.8, 0.2, 0.2, 0.1, 0.1]
PUNCTUATION = [(" ", 80), (", ", 8), (". ", 7), (".\n", 2), ("; ", 1), (": ", 1), ("\n", 1)]

VOCABULARY_WORDS = 200
TILE_MIN = 4096
TILE_MAX = 16384
RATIO_LOW = 1.8
RATIO_HIGH = 2.2


# RATIO MEASURES

def zlib_ratio(data):
    """Proxy ratio: raw Deflate with a 4 KB window at a low effort level."""
    packed = zlib.compress(data, 2, -12)
    return len(data) / len(packed)


# TEXT-LIKE TILES

def _word(rng):
    length = min(12, max(1, int(rng.expovariate(1 / 4.5)) + 1))
    return "".join(rng.choices(LETTERS, LETTER_WEIGHTS, k=length))


def _vocabulary(seed):
    rng = random.Random(f"vocabulary-{seed}")
    words = []
    seen = set()
    while len(words) < VOCABULARY_WORDS:
        word = _word(rng)
        if word not in seen:
            seen.add(word)
            words.append(word)
    weights = [1 / (rank + 1) for rank in range(len(words))]
    return words, weights


def text_tile(size, seed, novelty):
    """Zipf-vocabulary words and repeated phrases, less compressible as novelty goes from 0 to 1.

    A fraction `novelty` of the words are fresh random words, and a phrase
    from the last 2 KB is repeated with probability (1 - novelty) / 4 per word.
    """
    words, weights = _vocabulary(seed)

    # Separate streams keep the choices stable as novelty moves, so the
    # ratio falls almost monotonically with novelty.
    pick = random.Random(f"pick-{seed}")
    known = random.Random(f"known-{seed}")
    fresh = random.Random(f"fresh-{seed}")
    spacing = random.Random(f"spacing-{seed}")
    phrase = random.Random(f"phrase-{seed}")

    marks = [mark for mark, _ in PUNCTUATION]
    mark_weights = [weight for _, weight in PUNCTUATION]
    parts = []
    total = 0
    capital = True
    while total < size:
        chosen = known.choices(words, weights)[0]
        novel = _word(fresh)
        repeat = phrase.random()
        start = phrase.randrange(max(1, len(parts)))
        count = phrase.randint(3, 8)
        if repeat < (1 - novelty) / 4 and len(parts) > 8:
            start = max(start, len(parts) - 300)
            copied = parts[start:start + count]
            parts.extend(copied)
            total += sum(len(part) for part in copied)
            capital = copied[-1][-1] == "\n" or copied[-1].endswith(". ")
            continue

        word = novel if pick.random() < novelty else chosen
        if capital:
            word = word[0].upper() + word[1:]
        mark = spacing.choices(marks, mark_weights)[0]
        capital = mark[0] in ".\n"
        parts.append(word + mark)
        total += len(word) + len(mark)
    return "".join(parts).encode("ascii")[:size]


def tile_for_ratio(size, seed, target, measure=zlib_ratio, steps=14):
    """Bisect novelty until `measure` of the tile is closest to `target`."""
    low, high = 0.0, 1.0
    best = None
    for _ in range(steps):
        novelty = (low + high) / 2
        data = text_tile(size, seed, novelty)
        ratio = measure(data)
        if best is None or abs(ratio - target) < abs(best[1] - target):
            best = (data, ratio, novelty)
        if abs(ratio - target) < 0.01:
            break
        if ratio > target:
            low = novelty
        else:
            high = novelty
    return best


# RANDOM AND DIRECTED TILES

def random_tile(size, seed):
    return random.Random(f"random-{seed}").randbytes(size)


def run_tile(size, byte=ord("a")):
    return bytes([byte]) * size


def period_tile(size, period, seed):
    unit = random.Random(f"period-{seed}").randbytes(period)
    return (unit * (size // period + 1))[:size]


def long_match_tile(size, block, seed):
    """A random block repeated, so every match beyond the first copy runs to 258 bytes."""
    return period_tile(size, block, seed)


def overlap_tile(seed):
    """Short-distance overlapping copies (distance below length) between random gaps."""
    rng = random.Random(f"overlap-{seed}")
    parts = []
    for distance in range(1, 17):
        unit = rng.randbytes(distance)
        parts.append(rng.randbytes(24))
        parts.append(unit * (1 + 40 // distance))
    return b"".join(parts)


def alignment_tile(alignment, seed, copies=12):
    """Text with copies of a random phrase, every copy starting at a position with x mod 8 = alignment.

    Each copy's best candidate is the copy before it, so every walk that
    finds the phrase compares from a candidate c with c mod 8 = alignment.
    """
    rng = random.Random(f"alignment-{alignment}-{seed}")
    phrase = rng.randbytes(48)
    data = bytearray(text_tile(200 + alignment, f"alignment-{alignment}-{seed}", 0.2))
    for index in range(copies):
        gap = 24 + 8 * rng.randrange(4) + (alignment - len(data) - 24) % 8
        data += text_tile(gap, f"alignment-{alignment}-{seed}-{index}", 0.2)
        data += phrase[:16 + 3 * index] if index else phrase
    return bytes(data)


def tail_stale_tile(size, seed):
    """Text whose final bytes repeat 'a', copying the end case of a 65,533-byte tile."""
    body = text_tile(size - 7, seed, 0.05)
    return body + b"aaaQRST" if size > 7 else b"aaaQRST"[:size]


# SUSTAINED WORKLOAD

def sustained_tiles(total_bytes, seed, measure=zlib_ratio, target_low=1.9, target_high=2.1):
    """Tiles of 4 KB to 16 KB at ratios between 1.8 and 2.2 under `measure`."""
    rng = random.Random(f"workload-{seed}")
    tiles = []
    total = 0
    index = 0
    while total < total_bytes:
        size = rng.randint(TILE_MIN, TILE_MAX)
        target = rng.uniform(target_low, target_high)
        data, ratio, novelty = tile_for_ratio(size, f"{seed}-{index}", target, measure)
        if not RATIO_LOW <= ratio <= RATIO_HIGH:
            raise ValueError(f"workload tile {index} at ratio {ratio:.3f}")
        tiles.append(data)
        total += size
        index += 1
    return tiles


if __name__ == "__main__":
    for novelty in (0.0, 0.1, 0.2, 0.3, 0.5, 0.8, 1.0):
        data = text_tile(8192, 1, novelty)
        print(f"novelty {novelty:.1f}  zlib ratio {zlib_ratio(data):.3f}")
    print(text_tile(300, 1, 0.1).decode())
