import backend
import engine


def compress(data, candidates, nice, lazy):
    blocks = engine.tokenize(data, candidates, nice, lazy)
    return backend.encode_tile(blocks, len(data))
