#!/usr/bin/env python3
"""Aalst-ENC review cases on the reference model"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aalst_model as model

BUCKET_BITS = 6
BUCKET_SLOTS = 4096 >> BUCKET_BITS


# JPEG XL alias mapping of one cluster

def alias_table(freqs):
    buckets = 1 << BUCKET_BITS
    cutoffs = list(freqs) + [0] * (buckets - len(freqs))
    right = list(range(buckets))
    offsets = [0] * buckets
    used = [t for t in range(len(freqs)) if freqs[t]]
    if len(used) == 1:
        return [0] * buckets, [used[0]] * buckets, [BUCKET_SLOTS * i for i in range(buckets)]
    underfull = [i for i in range(buckets) if cutoffs[i] < BUCKET_SLOTS]
    overfull = [i for i in range(buckets) if cutoffs[i] > BUCKET_SLOTS]
    while overfull:
        over = overfull.pop()
        under = underfull.pop()
        moved = BUCKET_SLOTS - cutoffs[under]
        cutoffs[over] -= moved
        right[under] = over
        offsets[under] = cutoffs[over]
        if cutoffs[over] < BUCKET_SLOTS:
            underfull.append(over)
        elif cutoffs[over] > BUCKET_SLOTS:
            overfull.append(over)
    for i in range(buckets):
        if cutoffs[i] == BUCKET_SLOTS:
            right[i] = i
            offsets[i] = 0
            cutoffs[i] = 0
        else:
            offsets[i] -= cutoffs[i]
    return cutoffs, right, offsets


def alias_lookup(table, slot):
    cutoffs, right, offsets = table
    bucket = slot >> (12 - BUCKET_BITS)
    position = slot & (BUCKET_SLOTS - 1)
    if position >= cutoffs[bucket]:
        return right[bucket], offsets[bucket] + position
    return bucket, position


def cumulative_lookup(freqs, slot):
    start = 0
    for token, f in enumerate(freqs):
        if f and start <= slot < start + f:
            return token, slot - start
        start += f
    raise model.ModelError("slot %d has no token" % slot)


def slot_mismatches(freqs):
    table = alias_table(freqs)
    return [slot for slot in range(4096) if alias_lookup(table, slot)[0] != cumulative_lookup(freqs, slot)[0]]


def cluster_table(freqs):
    table = [0] * 512
    start = 0
    for token, f in enumerate(freqs):
        if f:
            table[token] = f | (start << 16)
            start += f
    return table


def coder_mismatches(freqs):
    """Offsets whose slot from the coder's inverse map the decoder reads as another token or offset."""
    table = cluster_table(freqs)
    image = model.build_image(table)
    decoder = alias_table(freqs)
    wrong = 0
    for token, f in enumerate(freqs):
        start = model.table_entry(table, 0, token)[1]
        for offset in range(f):
            if alias_lookup(decoder, model.image_slot(image, 0, start, offset)) != (token, offset):
                wrong += 1
    return wrong


def alias_decode_tokens(payload, records, table):
    """Decode with alias slots; return the index of the first token that differs, or None."""
    clusters = {}
    for cluster in range(8):
        freqs = [model.table_entry(table, cluster, t)[0] for t in range(64)]
        if any(freqs):
            clusters[cluster] = (freqs, alias_table(freqs))
    reader = model.BitReader(payload)
    x = reader.read(32)
    for index, record in enumerate(records):
        token, nbits, _, cluster = model.split_record(record)
        freqs, alias = clusters[cluster]
        found, offset = alias_lookup(alias, x & 0xFFF)
        if found != token:
            return index
        x = freqs[found] * (x >> 12) + offset
        if x < (1 << 16):
            x = (x << 16) | reader.read(16)
        reader.read(nbits)
    if x != model.ANS_INITIAL_STATE:
        return len(records)
    return None


# case 17: streams read in JPEG XL's alias order

EDGE_CLUSTERS = [
    ("one symbol of 4096", {3: 4096}),
    ("a symbol of frequency 1", {0: 4095, 5: 1}),
    ("a symbol of frequency 64", {0: 64, 1: 4032}),
    ("a symbol with 64 of its 65 slots in bucket 63", {0: 4031, 1: 65}),
    ("64 equal frequencies", {t: 64 for t in range(64)}),
]


def check_slot_order(case_folder, slot_order):
    passed = True

    # the review's example, and the inverse map on it
    freqs = [3072, 1024] + [0] * 62
    mismatches = slot_mismatches(freqs)
    print("frequencies 3072/1024: cumulative order gives %d of 4096 slots to another token; the decoder reads slot 64 as token %d"
          % (len(mismatches), alias_lookup(alias_table(freqs), 64)[0]))
    wrong = coder_mismatches(freqs)
    print("frequencies 3072/1024: %d of 4096 coder slots decode to another token or offset" % wrong)
    passed &= wrong == 0

    # control: a uniform table has the same order both ways
    uniform = slot_mismatches([64] * 64)
    print("control, 64 tokens of 64 slots: %d slots differ between the orders" % len(uniform))
    if uniform:
        raise model.ModelError("alias mapping of the uniform table is wrong")

    # the mapping's edge cases, against the model's own table builder
    for label, entries in EDGE_CLUSTERS:
        freqs = [entries.get(t, 0) for t in range(64)]
        same = alias_table(freqs) == model.alias_table(freqs)
        wrong = coder_mismatches(freqs)
        print("%s: %d coder slots decode differently, model table %s" % (label, wrong, "agrees" if same else "DIFFERS"))
        passed &= same and wrong == 0

    # the case's own streams decoded in alias order
    params = model.read_hex(os.path.join(case_folder, "params.hex"))
    groups = model.beats_to_groups(model.read_hex(os.path.join(case_folder, "beats.hex")), params[3])
    setup = {"base": params[0], "spill_base": params[1], "table_base": params[2], "image_base": params[8]}
    table = model.read_hex(os.path.join(case_folder, "table.hex"))
    ends = model.read_hex(os.path.join(case_folder, "stream_end.hex"))
    first, _, _, _, _, memory = model.run_case(groups, setup, None, table, ends)
    failing = 0
    for g, records in enumerate(first.records):
        if slot_order == "alias":
            entry = (params[2] & ~0x1F) + 32 * g
            end = memory.read_int(entry + 16, 5)
            start = memory.read_int(entry + 24, 5)
            payload = memory.read(start, end - start)
        else:
            payload = model.ans_encode(records, table, slot_order="cumulative")
        if alias_decode_tokens(payload, records, table) is not None:
            failing += 1
    print("%s: %d of %d streams in %s order decode to other tokens in alias order"
          % (os.path.basename(case_folder.rstrip("/")), failing, len(first.records), slot_order))
    return passed and failing == 0


# case 18: copies at odd distances

ODD_DISTANCE_MARGIN = 0.016


def copy_share(row_length, rows, seed, selection):
    rng = random.Random(seed)
    row = [rng.randrange(-300, 300) for _ in range(row_length)]
    symbols = row * rows
    covered = 0
    for kind, position, length, _ in model.parse_group(symbols, selection=selection):
        if kind == "copy" and position >= row_length:
            covered += length
    return covered / (row_length * (rows - 1))


def check_odd_distance(selection):
    even = copy_share(1000, 2, 1, selection)
    odd = copy_share(1001, 2, 1, selection)
    threshold = even - ODD_DISTANCE_MARGIN
    print("selection %s" % selection)
    print("repeated rows of 1,000 residuals: %.1f%% of the second row coded as copies" % (100 * even))
    print("repeated rows of 1,001 residuals: %.1f%% of the second row coded as copies, threshold %.1f%%"
          % (100 * odd, 100 * threshold))
    if even < 0.9:
        raise model.ModelError("control case with an even stride finds no copies")
    return odd >= threshold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["slot-order", "odd-distance"])
    parser.add_argument("--selection", choices=["key", "even"], default="key",
                        help="searched position of each pair: smaller selection key, or always the even one")
    parser.add_argument("--case", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "workload"))
    parser.add_argument("--slot-order", choices=["alias", "cumulative"], default="alias",
                        help="order of the streams under test (cumulative must fail)")
    args = parser.parse_args()
    print("running review case %s" % args.check)
    try:
        if args.check == "slot-order":
            passed = check_slot_order(args.case, args.slot_order)
        else:
            passed = check_odd_distance(args.selection)
    except model.ModelError as error:
        print("ERROR %s" % error)
        return 2
    print("PASS" if passed else "FAIL %s" % args.check)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
