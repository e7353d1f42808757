import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import engine  # noqa: E402

WORDS = [b"engine", b"window", b"the", b"of", b"tile", b"match", b"length", b"distance", b"block",
         b"token", b"hash", b"chain", b"bucket", b"candidate", b"compare", b"lookahead", b"and",
         b"a", b"to", b"in", b"byte", b"cycle", b"stream", b"lane", b"code", b"table"]


def text(generator, size):
    output = bytearray()
    while len(output) < size:
        if generator.random() < 0.25:
            output += bytes(generator.randrange(32, 127) for _ in range(generator.randrange(1, 6)))
        else:
            output += generator.choice(WORDS)
        output += b" " if generator.random() < 0.8 else b", "
    return bytes(output[:size])


def alignments(generator):
    output = bytearray(generator.randrange(256) for _ in range(2048))
    for index in range(64):
        source = 64 + 24 * index + index % 8
        source -= source % 8
        source += index % 8
        length = 3 + generator.randrange(40)
        target = 1200 + 12 * index
        pattern = bytes(generator.randrange(256) for _ in range(length))
        output[source:source + length] = pattern
        output[target:target + length] = pattern
    return bytes(output)


def stale(size):
    # Every byte of the tile repeats the byte 4 KB earlier except the tail, so a compare that ran past the tile end would grow.
    body = bytearray(b"a" * size)
    body[-4:] = b"QRST"[-min(4, size):]
    return bytes(body)


def directed(generator):
    tiles = []
    tiles.append((b"x", 4, 258, True))
    tiles.append((b"ab", 4, 258, True))
    tiles.append((b"aaa", 4, 258, True))
    for remainder in range(1, 17):
        tiles.append((text(generator, 64 + remainder), 4, 258, True))
    tiles.append((bytes(generator.randrange(256) for _ in range(5000)), 4, 258, True))
    tiles.append((b"\x00" * 3000, 4, 258, True))
    tiles.append((b"ab" * 1500, 2, 258, True))
    tiles.append((b"abcdefgh" * 400 + b"abcdefgX" * 50, 4, 32, True))
    tiles.append((alignments(generator), 4, 258, True))
    tiles.append((alignments(generator), 1, 258, False))
    for remainder in range(1, 17):
        tiles.append((stale(4096 + 16 * remainder + remainder), 4, 258, remainder % 2 == 0))
    tiles.append((text(generator, 6000), 1, 258, False))
    tiles.append((text(generator, 6000), 3, 16, True))
    tiles.append((text(generator, 6000), 4, 3, True))
    tiles.append((text(generator, 6000), 4, 8, False))
    tiles.append((bytes(generator.choice(b"ab") for _ in range(6000)), 4, 20, True))
    tiles.append((text(generator, 65536), 4, 258, True))
    return tiles


def sustained(generator):
    return [text(generator, generator.randrange(4096, 16385)) for _ in range(6)]


def workload():
    # The tiles of the top-level workload case, with its configuration.
    cases = pathlib.Path(__file__).resolve().parents[2] / "cases"

    def words(name):
        lines = (cases / name).read_text().splitlines()
        return [int(line, 16) for line in lines if line and not line.startswith("//")]

    index = words("workload_index.hex")
    data = bytes(words("workload_in.hex"))
    count, candidates, nice, lazy = index[:4]
    tiles = []
    offset = 0
    for tile in range(count):
        size = index[4 + 4 * tile]
        tiles.append((data[offset:offset + size], candidates, nice, bool(lazy)))
        offset += size
    return tiles


def write(tiles, prefix):
    index = [len(tiles)]
    data = []
    tokens = []
    for tile, candidates, nice, lazy in tiles:
        blocks = engine.tokenize(tile, candidates, nice, lazy)
        assert engine.expand(blocks) == tile
        flat = [token for block in blocks for token in block]
        index += [candidates, nice, int(lazy), len(tile), len(flat)]
        data += list(tile)
        for token in flat:
            if token[0] == "lit":
                tokens.append(token[1])
            else:
                tokens.append((1 << 31) | (token[1] << 16) | token[2])
    pathlib.Path(prefix + "_index.hex").write_text("".join(f"{word:08x}\n" for word in index))
    pathlib.Path(prefix + "_in.hex").write_text("".join(f"{byte:02x}\n" for byte in data))
    pathlib.Path(prefix + "_tokens.hex").write_text("".join(f"{word:08x}\n" for word in tokens))
    print(f"{prefix}: {len(tiles)} tiles, {len(data)} bytes, {len(tokens)} tokens")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    folder = pathlib.Path(arguments.directory)
    folder.mkdir(parents=True, exist_ok=True)
    write(directed(generator), str(folder / "directed"))
    texts = sustained(generator)
    write([(tile, 2, 32, True) for tile in texts], str(folder / "sustained"))
    write([(tile, 4, 258, True) for tile in texts], str(folder / "sustained_wide"))
    write(workload(), str(folder / "workload"))


if __name__ == "__main__":
    main()
