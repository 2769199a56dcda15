#!/usr/bin/env python3
"""Aalst-ENC reference model

Bit-exact model of both passes at the ports and in memory, following the
Aalst-ENC specification (sections Parse rules, Tokens, Histogram, Spill and
group table, ANS tables and the second pass).

Firmware normalization (not a function of the block). For each cluster with
a nonzero total T of histogram counts, every token with count n > 0 gets
f = max(1, floor(4096 n / T)). While the sum exceeds 4,096, the largest f
above 1 (lowest token on a tie) is decremented. The remainder up to 4,096 is
added to the token with the largest count (lowest token on a tie). Tokens
with count 0 get entry 0. Cumulative starts follow in token order. The
table image that firmware writes for the second pass is built from the
table as the specification defines it, and the decoder builds its alias
table from the frequencies alone, as a JPEG XL decoder does.

Decisions where the specification leaves a choice:

* An empty group's first group-table beat holds the spill address at which
  its records would have started. Its stream is the 32-bit initial state
  0x130000 alone, so its start address is the end address less 4.
* The sum of the group's raw bits in the first group-table beat is the sum
  of the nbits fields of its records, modulo 16.
* A ``tlast`` beat whose ``tkeep`` is not one of the five listed values
  gives as many residuals as there are byte pairs (1:0), (3:2), (5:4),
  (7:6) that are both 1, counted from the lowest and stopping at the first
  pair that is not.
"""

import argparse
import glob
import os
import sys

WINDOW_REACH = 8128
MAX_CANDIDATES = 8
MAX_COPY = 259
MIN_COPY = 4
ANS_INITIAL_STATE = 0x130000
ANS_RANGE = 4096
BUCKET_COUNT = 64
BUCKET_SIZE = ANS_RANGE // BUCKET_COUNT
IMAGE_OFFSETS = 8 * ANS_RANGE
IMAGE_SIZE = IMAGE_OFFSETS + 8 * 2 * BUCKET_COUNT
MEMORY_SIZE = 1 << 20
ADDRESS_MASK = (1 << 40) - 1


class ModelError(Exception):
    pass


# Hash and accept rule

def rotl16(value, amount):
    value &= 0xFFFF
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def bucket_hash(x0, x1, x2, x3):
    v = (x0 & 0xFFFF) ^ rotl16(x1, 5) ^ rotl16(x2, 10) ^ rotl16(x3, 15)
    return (v & 0x7FF) ^ (v >> 11)


def selection_key(x0, x1, x2, x3):
    return rotl16(x0, 3) ^ rotl16(x1, 9) ^ rotl16(x2, 14) ^ rotl16(x3, 4) ^ ((x3 & 0xFFFF) >> 8)


def accept(length, distance):
    return length >= MIN_COPY


# Searched positions

def searched_positions(symbols, selection="key"):
    """Map each searched position of a group to its hash, one position a pair at most.

    The key selection searches the position of the pair with the smaller
    selection key, the even one on a tie. The even selection is the design
    before odd distances were searched and is kept for the review check.
    """
    n = len(symbols)
    picks = {}
    for even in range(0, n - 3, 2):
        pick = even
        if selection == "key" and even + 4 < n:
            if selection_key(*symbols[even + 1:even + 5]) < selection_key(*symbols[even:even + 4]):
                pick = even + 1
        picks[pick] = bucket_hash(*symbols[pick:pick + 4])
    return picks


# Parse of one group

def walk(head, chain, i):
    candidates = []
    candidate = head
    while candidate is not None and len(candidates) < MAX_CANDIDATES:
        if i - candidate > WINDOW_REACH:
            break
        candidates.append(candidate)
        candidate = chain.get(candidate)
    return candidates


def match_length(symbols, i, j, limit):
    length = 0
    while length < limit and symbols[i + length] == symbols[j + length]:
        length += 1
    return length


def best_candidate(lengths, position):
    best = None
    for j, m in lengths:
        if not accept(m, position - j):
            continue
        if best is None or m > best[1]:
            best = (j, m)
    return best


def parse_group(symbols, searches=None, selection="key"):
    """Return the parse steps of one group as (kind, position, length, distance).

    When searches is a list, every searched position, parsed or inside a
    copy, appends (position, [(candidate, length)], inserted).
    """
    n = len(symbols)
    picks = searched_positions(symbols, selection)
    head = {}
    chain = {}
    results = {}

    # search in position order, each search seeing every earlier insert
    def search(p):
        if p not in results:
            candidates = walk(head.get(picks[p]), chain, p)
            limit = min(8, n - p)
            results[p] = [(j, match_length(symbols, p, j, limit)) for j in candidates]
            if searches is not None:
                searches.append((p, results[p], True))
            h = picks[p]
            if h in head:
                chain[p] = head[h]
            head[h] = p
        return results[p]

    def copy_length(p, j, m, limit):
        return m if m < 8 else match_length(symbols, p, j, min(limit, n - p))

    steps = []
    i = 0
    while i < n:
        step = None

        # copy found at the parse position
        if i in picks:
            best = best_candidate(search(i), i)
            if best is not None:
                j, m = best
                step = ("copy", i, copy_length(i, j, m, MAX_COPY), i - j)

        # copy found at the next position, started one residual earlier
        if step is None and i + 1 in picks:
            best = best_candidate(search(i + 1), i + 1)
            if best is not None and best[0] >= 1 and symbols[best[0] - 1] == symbols[i]:
                j, m = best
                step = ("copy", i, 1 + copy_length(i + 1, j, m, MAX_COPY - 1), i + 1 - j)

        if step is None:
            steps.append(("literal", i, 1, 0))
            i += 1
            continue
        steps.append(step)
        length = step[2]

        # record searches cancelled by the copy
        if searches is not None:
            for covered in range(i + 1, i + length):
                if covered in picks and covered not in results:
                    inner = walk(head.get(picks[covered]), chain, covered)
                    inner_limit = min(8, n - covered)
                    searches.append((covered, [(c, match_length(symbols, covered, c, inner_limit)) for c in inner], False))
        i += length
    return steps


# Tokens and records

def hybrid(value):
    if value < 16:
        return value, 0, 0
    e = value.bit_length() - 1
    token = 16 + 2 * (e - 4) + ((value >> (e - 1)) & 1)
    nbits = e - 1
    return token, nbits, value & ((1 << nbits) - 1)


def hybrid_nbits(token):
    return 0 if token < 16 else 4 + (token - 16) // 2 - 1


def unhybrid(token, raw):
    if token < 16:
        return token
    e = 4 + (token - 16) // 2
    return (1 << e) | (((token - 16) & 1) << (e - 1)) | raw


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def mapped(residual):
    r = signed16(residual)
    return 2 * r if r >= 0 else -2 * r - 1


def unmapped(u):
    r = u >> 1 if u % 2 == 0 else -((u + 1) >> 1)
    return r & 0xFFFF


def context_class(p):
    for cluster, bound in enumerate((0, 2, 6, 14, 62, 254)):
        if p <= bound:
            return cluster
    return 6


def make_record(token, nbits, raw, cluster):
    return raw | (nbits << 14) | (token << 18) | (cluster << 24)


def split_record(record):
    return (record >> 18) & 0x3F, (record >> 14) & 0xF, record & 0x3FFF, (record >> 24) & 0x7


def tokenize(symbols, steps):
    records = []
    for kind, position, length, distance in steps:
        p = mapped(symbols[position - 1]) if position > 0 else 0
        cluster = context_class(p)
        if kind == "literal":
            token, nbits, raw = hybrid(mapped(symbols[position]))
            records.append(make_record(token, nbits, raw, cluster))
        else:
            token, nbits, raw = hybrid(length - MIN_COPY)
            records.append(make_record(40 + token, nbits, raw, cluster))
            token, nbits, raw = hybrid(distance - 1)
            records.append(make_record(token, nbits, raw, 7))
    return records


# Memory image

class Memory:
    def __init__(self, base):
        self.base = base
        self.data = bytearray(MEMORY_SIZE)

    def offset(self, address, size):
        offset = address - self.base
        if offset < 0 or offset + size > MEMORY_SIZE:
            raise ModelError("address %010x outside the memory window" % address)
        return offset

    def write(self, address, payload):
        offset = self.offset(address, len(payload))
        self.data[offset:offset + len(payload)] = payload

    def read(self, address, size):
        offset = self.offset(address, size)
        return bytes(self.data[offset:offset + size])

    def write_int(self, address, value, size):
        self.write(address, value.to_bytes(size, "little"))

    def read_int(self, address, size):
        return int.from_bytes(self.read(address, size), "little")

    def copy(self):
        other = Memory(self.base)
        other.data[:] = self.data
        return other

    def words(self):
        result = {}
        for index in range(0, MEMORY_SIZE // 16):
            chunk = self.data[16 * index:16 * index + 16]
            if any(chunk):
                result[index] = int.from_bytes(chunk, "little")
        return result


# First pass

class FirstPass:
    def __init__(self, groups, spill_base, table_base, hist_init=None):
        self.groups = groups
        self.spill_base = spill_base
        self.table_base = table_base
        self.histogram = list(hist_init) if hist_init is not None else [0] * 512
        self.records = []
        self.steps = []
        self.spill_addresses = []
        self.searches = []
        self.token_total = 0

    def run(self, memory):
        spill = self.spill_base & ADDRESS_MASK & ~0x3F
        entry_base = self.table_base & ADDRESS_MASK & ~0x1F
        for g, symbols in enumerate(self.groups):
            searches = []
            steps = parse_group(symbols, searches)
            records = tokenize(symbols, steps)
            self.steps.append(steps)
            self.searches.append(searches)
            self.records.append(records)

            # count tokens
            for record in records:
                token, _, _, cluster = split_record(record)
                index = 64 * cluster + token
                self.histogram[index] = min(0xFFFF, self.histogram[index] + 1)

            # spill records in 64-byte bursts
            self.spill_addresses.append(spill)
            if records:
                padded = records + [0] * (-len(records) % 16)
                payload = b"".join(r.to_bytes(4, "little") for r in padded)
                memory.write(spill, payload)
                spill = (spill + len(payload)) & ADDRESS_MASK

            # write group-table beat 0
            raw_mod16 = sum(split_record(r)[1] for r in records) % 16
            beat = self.spill_addresses[g] | (raw_mod16 << 48) | (len(records) << 64) | (len(symbols) << 96)
            memory.write_int((entry_base + 32 * g) & ADDRESS_MASK, beat, 16)
            self.token_total += len(records)
        return memory


# Firmware normalization

def normalize(histogram):
    table = [0] * 512
    for cluster in range(8):
        counts = histogram[64 * cluster:64 * cluster + 64]
        total = sum(counts)
        if total == 0:
            continue
        freqs = [max(1, (4096 * n) // total) if n else 0 for n in counts]
        while sum(freqs) > 4096:
            largest = max(range(64), key=lambda t: (freqs[t], -t))
            freqs[largest] -= 1
        biggest = max(range(64), key=lambda t: (counts[t], -t))
        freqs[biggest] += 4096 - sum(freqs)
        cumulative = 0
        for token in range(64):
            if freqs[token]:
                table[64 * cluster + token] = freqs[token] | (cumulative << 16)
                cumulative += freqs[token]
    return table


def table_entry(table, cluster, token):
    entry = table[64 * cluster + token]
    return entry & 0x1FFF, (entry >> 16) & 0xFFF


# Alias mapping

def alias_table(freqs):
    """Cutoffs, symbols and offsets of the 64 buckets, as a JPEG XL decoder builds them."""
    cutoffs = list(freqs) + [0] * (BUCKET_COUNT - len(freqs))
    symbols = list(range(BUCKET_COUNT))
    offsets = [0] * BUCKET_COUNT
    if sum(cutoffs) != ANS_RANGE:
        raise ModelError("frequencies add up to %d" % sum(cutoffs))

    # one symbol: every bucket is its upper part, and the state is kept
    single = [t for t in range(BUCKET_COUNT) if cutoffs[t] == ANS_RANGE]
    if single:
        return [0] * BUCKET_COUNT, single * BUCKET_COUNT, [BUCKET_SIZE * i for i in range(BUCKET_COUNT)]

    # fill underfull buckets from overfull ones, both taken last in first out
    underfull = [i for i in range(BUCKET_COUNT) if cutoffs[i] < BUCKET_SIZE]
    overfull = [i for i in range(BUCKET_COUNT) if cutoffs[i] > BUCKET_SIZE]
    while overfull:
        over = overfull.pop()
        under = underfull.pop()
        cutoffs[over] -= BUCKET_SIZE - cutoffs[under]
        symbols[under] = over
        offsets[under] = cutoffs[over]
        if cutoffs[over] < BUCKET_SIZE:
            underfull.append(over)
        elif cutoffs[over] > BUCKET_SIZE:
            overfull.append(over)

    # a bucket that its own symbol fills whole has cutoff 0 and offset 0
    for i in range(BUCKET_COUNT):
        if cutoffs[i] == BUCKET_SIZE:
            symbols[i] = i
            offsets[i] = 0
            cutoffs[i] = 0
        else:
            offsets[i] -= cutoffs[i]
    return cutoffs, symbols, offsets


def alias_lookup(alias, slot):
    cutoffs, symbols, offsets = alias
    bucket = slot // BUCKET_SIZE
    position = slot % BUCKET_SIZE
    if position >= cutoffs[bucket]:
        return symbols[bucket], offsets[bucket] + position
    return bucket, position


def cluster_frequencies(table, cluster):
    return [table_entry(table, cluster, t)[0] for t in range(BUCKET_COUNT)]


def inverse_map(table, cluster, alias):
    """One byte for each cumulative start plus offset: the bucket, and bit 6 for its upper part."""
    inverse = [None] * ANS_RANGE
    cutoffs = alias[0]
    for slot in range(ANS_RANGE):
        token, offset = alias_lookup(alias, slot)
        f, c = table_entry(table, cluster, token)
        if offset >= f or c + offset >= ANS_RANGE or inverse[c + offset] is not None:
            raise ModelError("cluster %d slot %d gives token %d offset %d outside its range" % (cluster, slot, token, offset))
        bucket = slot // BUCKET_SIZE
        upper = slot % BUCKET_SIZE >= cutoffs[bucket]
        inverse[c + offset] = bucket | (int(upper) << 6)
    return inverse


def build_image(table):
    """Table image as firmware writes it: eight inverse maps, then the bucket offsets."""
    image = bytearray(IMAGE_SIZE)
    for cluster in range(8):
        freqs = cluster_frequencies(table, cluster)
        if not any(freqs):
            continue
        alias = alias_table(freqs)
        image[ANS_RANGE * cluster:ANS_RANGE * (cluster + 1)] = bytes(inverse_map(table, cluster, alias))
        for bucket, offset in enumerate(alias[2]):
            address = IMAGE_OFFSETS + 128 * cluster + 2 * bucket
            image[address:address + 2] = offset.to_bytes(2, "little")
    return bytes(image)


def image_slot(image, cluster, start, remainder):
    """Slot of a token's offset, formed as the coder forms it from two reads."""
    entry = image[ANS_RANGE * cluster + ((start + remainder) & 0xFFF)]
    bucket = entry & 0x3F
    upper = (entry >> 6) & 1
    address = IMAGE_OFFSETS + 128 * cluster + 2 * bucket
    offset = int.from_bytes(image[address:address + 2], "little") & 0xFFF
    return (bucket << 6) | ((remainder - (offset if upper else 0)) & 0x3F)


# ANS coder

def ans_encode(records, table, image=None, slot_order="alias"):
    """Code a group last first. Cumulative order is the earlier, undecodable slot order."""
    if slot_order == "alias" and image is None:
        image = build_image(table)
    x = ANS_INITIAL_STATE
    pieces = []
    for record in reversed(records):
        token, nbits, raw, cluster = split_record(record)
        f, c = table_entry(table, cluster, token)
        if f == 0:
            raise ModelError("token %d of cluster %d has frequency 0" % (token, cluster))
        pieces.append((raw, nbits))
        if (x >> 20) >= f:
            pieces.append((x & 0xFFFF, 16))
            x >>= 16
        if slot_order == "alias":
            slot = image_slot(image, cluster, c, x % f)
        else:
            slot = (x % f + c) & 0xFFF
        x = ((x // f) << 12) + slot
    pieces.append((x, 32))

    # pack forward, bits LSB first, zero padding at the top
    accumulator = 0
    width = 0
    for value, nbits in reversed(pieces):
        accumulator |= value << width
        width += nbits
    width += -width % 16
    return accumulator.to_bytes(width // 8, "little")


def second_pass(first, memory, table, stream_ends, image_base):
    entry_base = first.table_base & ADDRESS_MASK & ~0x1F
    image = memory.read(image_base & ADDRESS_MASK & ~0x3F, IMAGE_SIZE)
    starts = []
    for g, records in enumerate(first.records):
        entry = (entry_base + 32 * g) & ADDRESS_MASK
        end = memory.read_int(entry + 16, 5) & ADDRESS_MASK
        if end != stream_ends[g]:
            raise ModelError("group %d end address %010x differs from firmware's" % (g, end))
        stream = ans_encode(records, table, image)
        start = (end - len(stream)) & ADDRESS_MASK
        memory.write(start, stream)
        memory.write_int(entry + 16, end | (start << 64), 16)
        starts.append(start)
    return starts


# Decoder used as self-check

class BitReader:
    def __init__(self, payload):
        self.value = int.from_bytes(payload, "little")
        self.width = 8 * len(payload)
        self.position = 0

    def read(self, nbits):
        if self.position + nbits > self.width:
            raise ModelError("stream read past its end")
        result = (self.value >> self.position) & ((1 << nbits) - 1)
        self.position += nbits
        return result


def ans_decode(payload, token_count, table, slot_order="alias"):
    reader = BitReader(payload)
    x = reader.read(32)
    out = []
    records = []
    pending_copy = None
    aliases = {}
    while len(records) < token_count:
        if pending_copy is None:
            cluster = context_class(mapped(out[-1]) if out else 0)
        else:
            cluster = 7

        # find the token and its offset from the slot
        slot = x & 0xFFF
        if slot_order == "alias":
            if cluster not in aliases:
                aliases[cluster] = alias_table(cluster_frequencies(table, cluster))
            token, offset = alias_lookup(aliases[cluster], slot)
            f = table_entry(table, cluster, token)[0]
        else:
            token = None
            for t in range(64):
                f, c = table_entry(table, cluster, t)
                if f and c <= slot < c + f:
                    token, offset = t, slot - c
                    break
            if token is None:
                raise ModelError("slot %d of cluster %d has no token" % (slot, cluster))
        x = f * (x >> 12) + offset
        if x < (1 << 16):
            x = (x << 16) | reader.read(16)
        base_token = token - 40 if token >= 40 and pending_copy is None else token
        nbits = hybrid_nbits(base_token)
        raw = reader.read(nbits)
        records.append(make_record(token, nbits, raw, cluster))
        value = unhybrid(base_token, raw)

        # rebuild residuals
        if pending_copy is not None:
            distance = value + 1
            if distance > len(out):
                raise ModelError("copy distance %d before the group start" % distance)
            for _ in range(pending_copy):
                out.append(out[-distance])
            pending_copy = None
        elif token >= 40:
            pending_copy = value + MIN_COPY
        else:
            out.append(unmapped(value))
    if pending_copy is not None:
        raise ModelError("stream ends inside a copy")
    if x != ANS_INITIAL_STATE:
        raise ModelError("final state %x is not the initial state" % x)
    if reader.width - reader.position >= 16 or reader.read(reader.width - reader.position):
        raise ModelError("stream padding is wrong")
    return out, records


def check_streams(first, memory, table, slot_order="alias"):
    entry_base = first.table_base & ADDRESS_MASK & ~0x1F
    for g, symbols in enumerate(first.groups):
        entry = (entry_base + 32 * g) & ADDRESS_MASK
        token_count = memory.read_int(entry + 8, 4)
        residual_count = memory.read_int(entry + 12, 4)
        end = memory.read_int(entry + 16, 5)
        start = memory.read_int(entry + 24, 5)
        if end < start or end - start > MEMORY_SIZE:
            raise ModelError("group %d stream bounds %010x..%010x" % (g, start, end))
        residuals, records = ans_decode(memory.read(start, end - start), token_count, table, slot_order)
        if residual_count != len(symbols) or residuals != list(symbols):
            raise ModelError("group %d decodes to other residuals" % g)
        if records != first.records[g]:
            raise ModelError("group %d decodes to other tokens" % g)


# Input beats

def tkeep_count(tkeep):
    count = 0
    while count < 4 and (tkeep >> (2 * count)) & 3 == 3:
        count += 1
    return count


def groups_to_beats(groups, rng=None):
    beats = []
    for symbols in groups:
        n = len(symbols)
        if n == 0:
            filler = rng.getrandbits(64) if rng else 0
            beats.append(filler | (1 << 72))
            continue
        for start in range(0, n, 4):
            lanes = symbols[start:start + 4]
            last = start + 4 >= n
            data = 0
            for k in range(4):
                if k < len(lanes):
                    value = lanes[k] & 0xFFFF
                else:
                    value = rng.getrandbits(16) if rng else 0
                data |= value << (16 * k)
            keep = (1 << (2 * len(lanes))) - 1
            beats.append(data | (keep << 64) | (int(last) << 72))
    return beats


def beats_to_groups(beats, group_count):
    groups = []
    current = []
    for beat in beats:
        if len(groups) == group_count:
            raise ModelError("beats after the last group")
        data = beat & ((1 << 64) - 1)
        keep = (beat >> 64) & 0xFF
        last = (beat >> 72) & 1
        count = tkeep_count(keep) if last else 4
        current.extend((data >> (16 * k)) & 0xFFFF for k in range(count))
        if last:
            groups.append(current)
            current = []
    if len(groups) != group_count or current:
        raise ModelError("beats give %d groups, expected %d" % (len(groups), group_count))
    return groups


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_sparse(path):
    words = {}
    index = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                index = int(line[1:], 16)
                continue
            words[index] = int(line, 16)
            index += 1
    return {k: v for k, v in words.items() if v}


def run_case(groups, params, hist_init, table=None, stream_ends=None):
    """Run both passes. Without a table or stream ends, firmware's are computed."""
    memory = Memory(params["base"])
    first = FirstPass(groups, params["spill_base"], params["table_base"], hist_init)
    first.run(memory)
    histogram = list(first.histogram)
    if table is None:
        table = normalize(histogram)
    image = build_image(table)

    # code once to size each group's stream, then place the ends
    streams = [ans_encode(records, table, image) for records in first.records]
    if stream_ends is None:
        cursor = params["stream_area"]
        stream_ends = []
        for stream in streams:
            cursor += len(stream) + (-len(stream) % 16)
            stream_ends.append(cursor)

    # write the ends and the table image as firmware does
    entry_base = params["table_base"] & ADDRESS_MASK & ~0x1F
    for g, end in enumerate(stream_ends):
        memory.write_int((entry_base + 32 * g + 16) & ADDRESS_MASK, end, 5)
    image_base = params["image_base"] & ADDRESS_MASK & ~0x3F
    if any(memory.read(image_base, IMAGE_SIZE)):
        raise ModelError("table image at %010x overlaps the first pass's data" % image_base)
    memory.write(image_base, image)
    pass1 = memory.copy()

    second_pass(first, memory, table, stream_ends, image_base)
    if memory.read(image_base, IMAGE_SIZE) != image:
        raise ModelError("a stream overwrites the table image")
    check_streams(first, memory, table)
    return first, histogram, table, stream_ends, pass1, memory


def check_case(folder):
    name = os.path.basename(folder.rstrip("/"))
    params = read_hex(os.path.join(folder, "params.hex"))
    if len(params) != 16:
        raise ModelError("%s: params.hex has %d lines" % (name, len(params)))
    beats = read_hex(os.path.join(folder, "beats.hex"))
    if len(beats) != params[4]:
        raise ModelError("%s: beat count %d, params say %d" % (name, len(beats), params[4]))
    groups = beats_to_groups(beats, params[3])
    hist_init = read_hex(os.path.join(folder, "hist_init.hex")) if params[7] else None
    table = read_hex(os.path.join(folder, "table.hex"))
    stream_ends = read_hex(os.path.join(folder, "stream_end.hex"))
    if len(stream_ends) != params[3]:
        raise ModelError("%s: stream_end.hex has %d lines" % (name, len(stream_ends)))

    # rerun the model with firmware's table and ends
    setup = {"base": params[0], "spill_base": params[1], "table_base": params[2], "image_base": params[8]}
    first, histogram, _, _, pass1, memory = run_case(groups, setup, hist_init, table, stream_ends)
    image = read_hex(os.path.join(folder, "table_image.hex"))
    if b"".join(word.to_bytes(16, "little") for word in image) != build_image(table):
        raise ModelError("%s: table image differs from the one built from the table" % name)
    if first.token_total != params[5] or sum(len(g) for g in groups) != params[6]:
        raise ModelError("%s: token or residual total differs" % name)
    if histogram != read_hex(os.path.join(folder, "hist.hex")):
        raise ModelError("%s: histogram differs" % name)
    if normalize(histogram) != table:
        raise ModelError("%s: table differs from the normalization" % name)
    if pass1.words() != read_sparse(os.path.join(folder, "memory_pass1.hex")):
        raise ModelError("%s: first-pass memory image differs" % name)

    # decode the streams of the expected image itself
    expected = Memory(params[0])
    for index, word in read_sparse(os.path.join(folder, "memory.hex")).items():
        expected.write_int(params[0] + 16 * index, word, 16)
    check_streams(first, expected, table)
    if memory.words() != read_sparse(os.path.join(folder, "memory.hex")):
        raise ModelError("%s: final memory image differs" % name)
    return len(groups), sum(len(g) for g in groups), first.token_total


# Alias mapping cases

ALIAS_CASES = [
    ("single", {3: 4096}),
    ("freq1", {0: 4095, 5: 1}),
    ("freq64", {0: 64, 1: 4032}),
    ("elsewhere", {0: 4031, 1: 65}),
    ("equal", {t: 64 for t in range(64)}),
]


def code_tokens(tokens, table, image):
    records = [make_record(t, 0, 0, 0) for t in tokens]
    return ans_encode(records, table, image)


def decode_tokens(payload, count, table):
    alias = alias_table(cluster_frequencies(table, 0))
    reader = BitReader(payload)
    x = reader.read(32)
    tokens = []
    for _ in range(count):
        token, offset = alias_lookup(alias, x & 0xFFF)
        x = table_entry(table, 0, token)[0] * (x >> 12) + offset
        if x < (1 << 16):
            x = (x << 16) | reader.read(16)
        tokens.append(token)
    if x != ANS_INITIAL_STATE:
        raise ModelError("final state %x is not the initial state" % x)
    return tokens


def check_alias_case(entries, rng):
    table = [0] * 512
    start = 0
    for token in sorted(entries):
        table[token] = entries[token] | (start << 16)
        start += entries[token]
    image = build_image(table)
    alias = alias_table(cluster_frequencies(table, 0))

    # every offset of every token goes to a slot that decodes back to it
    for token in entries:
        f, c = table_entry(table, 0, token)
        for offset in range(f):
            if alias_lookup(alias, image_slot(image, 0, c, offset)) != (token, offset):
                raise ModelError("token %d offset %d decodes differently" % (token, offset))

    # a used token keeps at least one slot in its own bucket
    cutoffs, symbols, _ = alias
    for token in entries:
        if cutoffs[token] == 0 and symbols[token] != token:
            raise ModelError("token %d has no slot in its own bucket" % token)

    # code tokens drawn by frequency and read them back
    population = sorted(entries)
    tokens = rng.choices(population, weights=[entries[t] for t in population], k=2000 - 2 * len(population))
    tokens += population * 2
    rng.shuffle(tokens)
    payload = code_tokens(tokens, table, image)
    if decode_tokens(payload, len(tokens), table) != tokens:
        raise ModelError("tokens decode differently")
    return alias, len(payload)


def alias_self_test():
    import random
    rng = random.Random(3)
    failures = 0
    for name, entries in ALIAS_CASES:
        try:
            alias, size = check_alias_case(entries, rng)
            cutoffs, symbols, _ = alias
            if name == "single" and size != 4:
                raise ModelError("one symbol changes the state (%d bytes)" % size)
            if name == "elsewhere" and (cutoffs[1] != 1 or symbols[63] != 1 or cutoffs[63] != 0):
                raise ModelError("token 1 does not fill bucket 63")
            if name == "freq64" and (cutoffs[0] != 0 or symbols[0] != 0):
                raise ModelError("token 0 does not fill its own bucket")
            print("PASS alias %-9s 2000 tokens in %5d bytes, every offset decoded" % (name, size))
        except ModelError as error:
            print("FAIL alias %-9s %s" % (name, error))
            failures += 1

    # random clusters of 2 to 64 tokens
    try:
        for trial in range(200):
            used = rng.sample(range(BUCKET_COUNT), rng.randrange(2, BUCKET_COUNT + 1))
            cuts = sorted(rng.sample(range(1, ANS_RANGE), len(used) - 1))
            sizes = [b - a for a, b in zip([0] + cuts, cuts + [ANS_RANGE])]
            check_alias_case(dict(zip(used, sizes)), rng)
        print("PASS alias random    200 clusters")
    except ModelError as error:
        print("FAIL alias random    %s" % error)
        failures += 1
    return failures


def self_test(folders):
    if not folders:
        print("FAIL: no case folders found")
        return 1
    failures = alias_self_test()
    for folder in folders:
        name = os.path.basename(folder.rstrip("/"))
        try:
            groups, residuals, tokens = check_case(folder)
            print("PASS %-10s groups %5d residuals %6d tokens %6d, every stream decoded" % (name, groups, residuals, tokens))
        except (ModelError, OSError, ValueError) as error:
            print("FAIL %-10s %s" % (name, error))
            failures += 1
    print("self-test: %d of %d cases failed" % (failures, len(folders) + len(ALIAS_CASES) + 1))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Aalst-ENC reference model")
    parser.add_argument("--self-test", action="store_true", help="check every case folder and decode its streams")
    parser.add_argument("--case", action="append", default=[], help="case folder to check (default: every folder in tests/cases)")
    parser.add_argument("--estimate", action="store_true", help="cycle estimate of the first pass")
    parser.add_argument("--lanes", type=int, action="append", help="lane counts for the estimate (default 3 and 4)")
    parser.add_argument("--seed", type=int, default=1, help="arbitration seed for the estimate")
    parser.add_argument("--lookahead", type=int, default=64, help="input lookahead of the estimate in residuals")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    # Take only model cases, since tests/cases also holds the own checks' bad inputs.
    folders = args.case or sorted(glob.glob(os.path.join(root, "tests", "cases", "*", "params.hex")))
    folders = [os.path.dirname(path) + os.sep for path in folders] if not args.case else folders
    if args.self_test:
        return self_test(folders)
    if args.estimate:
        import throughput
        throughput.LOOKAHEAD = args.lookahead
        throughput.MAX_IN_FLIGHT = args.lookahead // 2
        cases = folders if args.case else [os.path.join(root, "tests", "cases", name) for name in ("workload", "worst")]
        return throughput.main(cases, args.lanes or [3, 4], args.seed)
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
