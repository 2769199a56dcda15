#!/usr/bin/env python3
"""Coder unit cases"""

import argparse
import os
import random
import sys

MEMORY_BASE = 0xA5_4000_0000
MEMORY_SIZE = 1 << 20
IMAGE_OFFSET = 0x70000
INITIAL_STATE = 0x130000

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import aalst_model


class CaseError(Exception):
    pass


def make_record(token, nbits, raw, cluster):
    return raw | (nbits << 14) | (token << 18) | (cluster << 24)


def split_record(record):
    return (record >> 18) & 0x3F, (record >> 14) & 0xF, record & 0x3FFF, (record >> 24) & 0x7


# Tables

def random_frequencies(rng, style):
    if style == "single":
        active = [rng.randrange(64)]
    elif style == "dense":
        active = list(range(64))
    else:
        active = sorted(rng.sample(range(64), rng.randint(2, 40)))
    frequencies = [0] * 64
    if style == "dense":
        # many tokens of frequency 1 force a renormalization on most tokens
        for t in active:
            frequencies[t] = 1
        frequencies[active[0]] += 4096 - len(active)
        return frequencies
    remaining = 4096
    for index, t in enumerate(active):
        left = len(active) - index - 1
        if left == 0:
            frequencies[t] = remaining
        else:
            share = rng.randint(1, max(1, min(remaining - left, 4096 // max(1, len(active) // 2))))
            frequencies[t] = share
            remaining -= share
    return frequencies


def make_table(rng):
    styles = ["single", "dense", "random", "random", "random", "random", "random", "random"]
    rng.shuffle(styles)
    table = [0] * 512
    for cluster in range(8):
        frequencies = random_frequencies(rng, styles[cluster])
        cumulative = 0
        for t in range(64):
            if frequencies[t]:
                table[64 * cluster + t] = frequencies[t] | (cumulative << 16)
                cumulative += frequencies[t]
        if cumulative != 4096:
            raise CaseError("cluster %d sums to %d" % (cluster, cumulative))
    return table


def table_entry(table, cluster, token):
    entry = table[64 * cluster + token]
    return entry & 0x1FFF, (entry >> 16) & 0xFFF


# Streams

def image_slot(image, cluster, start, remainder):
    """Slot from the inverse map and the bucket offset, as the coder forms it"""
    entry = image[4096 * cluster + start + remainder]
    bucket = entry & 0x3F
    offset = int.from_bytes(image[0x8000 + 128 * cluster + 2 * bucket:0x8000 + 128 * cluster + 2 * bucket + 2], "little")
    low = (remainder - (offset if entry & 0x40 else 0)) & 0x3F
    return (bucket << 6) | low

def encode(records, table, image):
    x = INITIAL_STATE
    pieces = []
    for record in reversed(records):
        token, nbits, raw, cluster = split_record(record)
        f, c = table_entry(table, cluster, token)
        pieces.append((raw, nbits))
        if (x >> 20) >= f:
            pieces.append((x & 0xFFFF, 16))
            x >>= 16
        x = ((x // f) << 12) + image_slot(image, cluster, c, x % f)
    pieces.append((x, 32))
    accumulator = 0
    width = 0
    for value, nbits in reversed(pieces):
        accumulator |= value << width
        width += nbits
    width += -width % 16
    return accumulator.to_bytes(width // 8, "little")


def decode(stream, records, table):
    aliases = [aalst_model.alias_table(aalst_model.cluster_frequencies(table, c)) if any(aalst_model.cluster_frequencies(table, c)) else None
               for c in range(8)]
    value = int.from_bytes(stream, "little")
    position = 0

    def read(nbits):
        nonlocal position
        result = (value >> position) & ((1 << nbits) - 1)
        position += nbits
        return result

    x = read(32)
    for record in records:
        token, nbits, raw, cluster = split_record(record)
        found, offset = aalst_model.alias_lookup(aliases[cluster], x & 0xFFF)
        if found != token:
            raise CaseError("decoded token %s, expected %d" % (found, token))
        f, c = table_entry(table, cluster, token)
        x = f * (x >> 12) + offset
        if x < (1 << 16):
            x = (x << 16) | read(16)
        if read(nbits) != raw:
            raise CaseError("raw bits differ")
    if x != INITIAL_STATE or 8 * len(stream) - position >= 16:
        raise CaseError("stream does not end in the initial state")


def random_records(rng, table, count, raw_style):
    live = [[t for t in range(64) if table[64 * c + t] & 0x1FFF] for c in range(8)]
    records = []
    for index in range(count):
        cluster = rng.randrange(8)
        token = rng.choice(live[cluster])
        if raw_style == "sweep":
            nbits = index % 15
        else:
            nbits = rng.choice([0, 0, 0, 1, 2, 3, 5, 8, 11, 14])
        raw = rng.getrandbits(nbits) if nbits else 0
        records.append(make_record(token, nbits, raw, cluster))
    return records


# Case layout

class Image:
    def __init__(self):
        self.data = bytearray(MEMORY_SIZE)

    def write(self, address, payload):
        offset = address - MEMORY_BASE
        if offset < 0 or offset + len(payload) > MEMORY_SIZE:
            raise CaseError("address %010x outside the window" % address)
        self.data[offset:offset + len(payload)] = payload

    def write_int(self, address, value, size):
        self.write(address, value.to_bytes(size, "little"))

    def dump(self, path, header):
        with open(path, "w") as handle:
            handle.write("// %s\n" % header)
            for index in range(MEMORY_SIZE // 16):
                chunk = self.data[16 * index:16 * index + 16]
                if any(chunk):
                    handle.write("@%x\n%032x\n" % (index, int.from_bytes(chunk, "little")))


def build_case(folder, seed, counts, raw_style="random", errors=0, expected_tokens=None):
    rng = random.Random(seed)
    table = make_table(rng)
    groups = [random_records(rng, table, n, raw_style) for n in counts]

    spill_base = MEMORY_BASE + 0x1000
    table_base = MEMORY_BASE + 0x800 + 0x20 * rng.randrange(4)
    initial = Image()
    spills = []
    spill = spill_base
    for records in groups:
        spills.append(spill)
        if records:
            padded = records + [0] * (-len(records) % 16)
            initial.write(spill, b"".join(r.to_bytes(4, "little") for r in padded))
            spill += 4 * len(padded)
    if spill - MEMORY_BASE > IMAGE_OFFSET:
        raise CaseError("records do not fit")

    # write the table image as firmware does
    image = aalst_model.build_image(table)
    image_base = MEMORY_BASE + IMAGE_OFFSET
    initial.write(image_base, image)

    # place each stream below its end, with a marked gap under its start
    streams = [encode(records, table, image) for records in groups]
    for records, stream in zip(groups, streams):
        if aalst_model.ans_encode(records, table, image) != stream:
            raise CaseError("local encoder differs from the reference model")
    for records, stream in zip(groups, streams):
        decode(stream, records, table)
    ends = []
    cursor = MEMORY_BASE + MEMORY_SIZE // 2
    for stream in streams:
        cursor += 16 * rng.randint(1, 3)
        cursor += (len(stream) + 15) & ~15
        ends.append(cursor)
        below = cursor - len(stream) - 16
        initial.write(below, bytes(rng.randrange(1, 256) for _ in range(16)))
    if cursor - MEMORY_BASE > MEMORY_SIZE:
        raise CaseError("streams do not fit")

    for g, records in enumerate(groups):
        raw_mod16 = sum(split_record(r)[1] for r in records) % 16
        beat0 = spills[g] | (raw_mod16 << 48) | (len(records) << 64) | (rng.randrange(1 << 20) << 96)
        initial.write_int(table_base + 32 * g, beat0, 16)
        initial.write_int(table_base + 32 * g + 16, ends[g], 16)

    expected = Image()
    expected.data[:] = initial.data
    for g, stream in enumerate(streams):
        start = ends[g] - len(stream)
        expected.write(start, stream)
        expected.write_int(table_base + 32 * g + 16, ends[g] | (start << 64), 16)

    os.makedirs(folder, exist_ok=True)
    header = "generated by tests/unit/coder/make_coder_cases.py"
    initial.dump(os.path.join(folder, "memory_init.hex"), header)
    expected.dump(os.path.join(folder, "memory_expected.hex"), header)
    with open(os.path.join(folder, "table.hex"), "w") as handle:
        handle.write("// %s\n" % header)
        for entry in table:
            handle.write("%08x\n" % entry)
    total = sum(counts)
    params = [MEMORY_BASE, table_base, len(groups), total, errors, seed, image_base, 0]
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        handle.write("// %s\n" % header)
        for value in params:
            handle.write("%016x\n" % value)
    words = sum(len(s) // 2 for s in streams)
    print("case %-8s groups %3d tokens %6d stream words %6d" % (os.path.basename(folder), len(groups), total, words))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", help="folder that receives one subfolder per case")
    args = parser.parse_args()
    print("streams checked against the reference model's encoder, in alias order")
    rng = random.Random(7)
    cases = {
        "none": dict(seed=1, counts=[]),
        "empty": dict(seed=2, counts=[0, 0, 0]),
        "single": dict(seed=3, counts=[1, 1, 0, 1, 2, 3, 4, 5, 1, 1, 1]),
        "few": dict(seed=4, counts=[37, 16, 17, 0, 5]),
        "mixed": dict(seed=5, counts=[0, 1, 2, 15, 16, 17, 31, 32, 33, 63, 64, 65, 100, 250, 7, 0, 48, 49, 3, 129]),
        "rawsweep": dict(seed=6, counts=[301, 45, 0, 90, 15, 16, 1, 77, 200, 64], raw_style="sweep"),
        "full": dict(seed=8, counts=[rng.randint(300, 700) for _ in range(32)]),
        "errors": dict(seed=9, counts=[20, 40, 0, 64, 3], errors=1),
    }
    for name, options in cases.items():
        build_case(os.path.join(args.output, name), **options)


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        print("ERROR: %s" % error)
        sys.exit(1)
