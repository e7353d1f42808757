"""Bit-exact model of the match engine's tokens."""

import random

WINDOW_BYTES = 4096
LOOKAHEAD_BYTES = 288
MAX_DISTANCE = WINDOW_BYTES - LOOKAHEAD_BYTES
MIN_MATCH = 3
MAX_MATCH = 258
BLOCK_TOKENS = 1024
BUCKETS = 1024
EMPTY = 0xFFFF


def bucket(b0, b1, b2):
    low = b0 | ((b1 & 0x03) << 8)
    middle = (b1 >> 2) | ((b2 & 0x0F) << 6)
    high = b2 >> 4
    return low ^ middle ^ high


class _Matcher:

    def __init__(self, data, candidates, nice):
        self.data = data
        self.size = len(data)
        self.candidates = candidates
        self.nice = nice
        self.head = [EMPTY] * BUCKETS
        self.link = {}
        self.last = -1

    # HEAD TABLE AND CHAIN

    def lookup(self, position):
        if position <= self.last or position > self.size - MIN_MATCH:
            return
        self.last = position
        data = self.data
        index = bucket(data[position], data[position + 1], data[position + 2])
        self.link[position] = self.head[index]
        self.head[index] = position

    def lookup_through(self, position):
        for inserted in range(self.last + 1, min(position, self.size - MIN_MATCH) + 1):
            self.lookup(inserted)

    # CANDIDATE LENGTH

    def length(self, candidate, position, limit):
        data = self.data
        count = 0
        while count < limit and data[candidate + count] == data[position + count]:
            count += 1
        return count

    # CANDIDATE WALK

    def walk(self, position, threshold):
        if position > self.size - MIN_MATCH:
            return 0, 0
        limit = min(MAX_MATCH, self.size - position)
        candidate = self.link[position]
        best_length = 0
        best_distance = 0
        for _ in range(self.candidates):
            distance = position - candidate
            if distance < 1 or distance > MAX_DISTANCE:
                break
            length = self.length(candidate, position, limit)
            if threshold is None:
                if length > best_length:
                    best_length = length
                    best_distance = distance
                if length >= self.nice:
                    break
            elif length > threshold:
                return length, distance
            candidate = self.link[candidate]
        if threshold is not None or best_length < MIN_MATCH:
            return 0, 0
        return best_length, best_distance


def tokenize(data: bytes, candidates: int, nice: int, lazy: bool) -> list[list[tuple]]:
    data = bytes(data)
    size = len(data)
    matcher = _Matcher(data, candidates, nice)
    tokens = []
    position = 0
    pending = None

    # Every position with three bytes left is inserted, in order, whatever the visits do.
    # Only the walk of a visit reads the table and chain, and it needs the visit inserted.
    while position < size:
        matcher.lookup_through(position)

        # VISIT WITHOUT A PENDING MATCH
        if pending is None:
            length, distance = matcher.walk(position, None)
            if length < MIN_MATCH:
                tokens.append(("lit", data[position]))
                position += 1
            elif lazy and length < nice:
                pending = (position, length, distance)
                position += 1
            else:
                tokens.append(("match", length, distance))
                position += length
            continue

        # LAZY EVALUATION OF THE NEXT POSITION
        start, pending_length, pending_distance = pending
        length, distance = matcher.walk(position, pending_length)
        if length > pending_length:
            tokens.append(("lit", data[start]))
            if length >= nice:
                tokens.append(("match", length, distance))
                position += length
                pending = None
            else:
                pending = (position, length, distance)
                position += 1
        else:
            tokens.append(("match", pending_length, pending_distance))
            position = start + pending_length
            pending = None

    return [tokens[index:index + BLOCK_TOKENS] for index in range(0, len(tokens), BLOCK_TOKENS)]


def expand(blocks):
    output = bytearray()
    for block in blocks:
        for token in block:
            if token[0] == "lit":
                output.append(token[1])
                continue
            _, length, distance = token
            assert MIN_MATCH <= length <= MAX_MATCH and 1 <= distance <= MAX_DISTANCE
            for _ in range(length):
                output.append(output[-distance])
    return bytes(output)


if __name__ == "__main__":
    generator = random.Random(1)
    text = b"the engine compares candidates against the window, the engine emits tokens. "
    samples = [
        b"a",
        b"abcabcabcabc",
        b"\x00" * 70000,
        bytes(generator.randrange(256) for _ in range(5000)),
        (text * 900)[:65536],
        bytes(generator.choice(b"abc") for _ in range(20000)),
    ]
    for sample in samples:
        for candidates, nice, lazy in [(1, 258, False), (4, 258, True), (2, 16, True), (4, 3, True)]:
            blocks = tokenize(sample[:65536], candidates, nice, lazy)
            assert expand(blocks) == sample[:65536]
            assert all(1 <= len(block) <= BLOCK_TOKENS for block in blocks)
            count = sum(len(block) for block in blocks)
            print(f"{len(sample[:65536]):6d} bytes  candidates {candidates} nice {nice:3d} lazy {int(lazy)}  {count:6d} tokens")
    print("engine model self-check passed")
