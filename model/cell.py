# Cell format and framing

import random
import zlib

PORTS = 8
BEATS = 8
BEAT_BYTES = 16
CELL_BYTES = BEATS * BEAT_BYTES
CRC_OFFSET = 124

# Error cases as (beats, bitmap, CRC correct)
ERROR_CASES = [
    (8, 0x02, True),
    (8, 0x02, False),
    (8, 0x00, True),
    (7, 0x04, True),
    (9, 0x04, True),
    (1, 0x08, True),
    (16, 0x10, True),
    (8, 0x00, False),
    (8, 0x81, True),
]


def make_cell(bitmap, seed, crc_ok=True):
    rng = random.Random(seed)
    cell = bytearray(rng.randbytes(CELL_BYTES))
    cell[0] = bitmap
    crc = zlib.crc32(bytes(cell[:CRC_OFFSET]))
    if not crc_ok:
        crc ^= 0x80
    cell[CRC_OFFSET:] = crc.to_bytes(4, "little")
    return bytes(cell)


def split_beats(cell, length=BEATS):
    # Pad an overlong run with zero beats, cut a short one
    padded = cell + bytes(BEAT_BYTES * max(0, length - BEATS))
    return [(padded[BEAT_BYTES * b:BEAT_BYTES * (b + 1)], b == length - 1)
            for b in range(length)]


def classify(beats):
    if len(beats) != BEATS or beats[0][0] == 0:
        return "format"
    cell = b"".join(beats)
    if zlib.crc32(cell[:CRC_OFFSET]) != int.from_bytes(cell[CRC_OFFSET:], "little"):
        return "crc"
    return "ok"


def frame(stream):
    cells = []
    current = []
    for data, last in stream:
        current.append(data)
        if last:
            cells.append(current)
            current = []
    return cells


def drop_counts(stream):
    counts = {"ok": 0, "crc": 0, "format": 0}
    for beats in frame(stream):
        counts[classify(beats)] += 1
    return counts


def case_stream(cases, seed=100):
    stream = []
    for index, (length, bitmap, crc_ok) in enumerate(cases):
        stream += split_beats(make_cell(bitmap, seed + index, crc_ok), length)
    return stream


def read_cases(path):
    cases = []
    with open(path) as lines:
        for line in lines:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            length, bitmap, crc = fields
            cases.append((int(length), int(bitmap, 0), crc == "good"))
    return cases
