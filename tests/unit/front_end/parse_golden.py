#!/usr/bin/env python3
"""Front-end unit cases: input beats and the expected parse steps."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import aalst_model  # noqa: E402


def rotl16(x, n):
    return ((x << n) | (x >> (16 - n))) & 0xFFFF


def hash4(x0, x1, x2, x3):
    v = x0 ^ rotl16(x1, 5) ^ rotl16(x2, 10) ^ rotl16(x3, 15)
    return (v & 0x7FF) ^ (v >> 11)


def parse_group(s):
    """Return the parse steps of one group as tuples, from the reference model's parse."""
    steps = []
    for kind, position, length, distance in aalst_model.parse_group(s):
        prev = s[position - 1] if position > 0 else 0
        if kind == "literal":
            steps.append((0, s[position], prev, 0, 0, 0))
        else:
            steps.append((1, 0, prev, length, distance, 0))
    steps.append((2, 0, 0, 0, 0, len(s)))
    return steps


def beats_of_group(s, rng):
    beats = []
    n = len(s)
    if n == 0:
        return [(rng.getrandbits(64), 0x00, 1)]
    for w in range(0, n, 4):
        part = s[w:w + 4]
        data = 0
        for k in range(4):
            x = part[k] if k < len(part) else rng.getrandbits(16)
            data |= (x & 0xFFFF) << (16 * k)
        last = w + 4 >= n
        keep = 0xFF if not last else (1 << (2 * len(part))) - 1
        beats.append((data, keep, 1 if last else 0))
    return beats


def step_word(step):
    kind, symbol, prev, length, distance, count = step
    return (kind << 86) | (symbol << 70) | (prev << 54) | (length << 45) | (distance << 32) | count


def make_groups(name, rng):
    groups = []
    if name == "groups":
        for n in [0, 1, 3, 4, 5, 0, 0, 2, 6, 7, 8, 9, 12, 13, 40, 0, 5, 3]:
            groups.append([rng.choice([3, 3, 3, 5]) for _ in range(n)])
        groups.append([3] * 40)
        groups.append([3] * 40)
    elif name == "repeats":
        for period in [1, 2, 3, 4, 5, 6, 8]:
            unit = [rng.randrange(-20, 20) & 0xFFFF for _ in range(period)]
            g = [rng.randrange(0, 65536) for _ in range(rng.randrange(0, 9))]
            while len(g) < 300:
                g += unit
            g += [rng.randrange(0, 65536) for _ in range(rng.randrange(0, 9))]
            groups.append(g)
    elif name == "random_small":
        for _ in range(30):
            n = rng.randrange(0, 200)
            alphabet = rng.choice([2, 3, 4, 8, 50])
            groups.append([rng.randrange(alphabet) for _ in range(n)])
    elif name == "mixed":
        for _ in range(12):
            n = rng.randrange(100, 900)
            g = []
            while len(g) < n:
                r = rng.random()
                if r < 0.4 or len(g) < 16:
                    g += [rng.randrange(-6, 7) & 0xFFFF for _ in range(rng.randrange(1, 6))]
                else:
                    d = rng.randrange(1, min(len(g), 600) + 1)
                    L = rng.choice([3, 4, 5, 6, 7, 8, 9, 12, 20, 60, 270])
                    for _ in range(L):
                        g.append(g[-d])
            groups.append(g[:n])
    elif name == "collide":
        # distinct 4-tuples with one hash value
        table = {}
        for _ in range(60000):
            t = tuple(rng.randrange(65536) for _ in range(4))
            table.setdefault(hash4(*t), []).append(t)
        tuples = max(table.values(), key=len)[:12]
        for _ in range(4):
            g = []
            for _ in range(80):
                t = rng.choice(tuples)
                g += list(t)
                if rng.random() < 0.3:
                    g += [rng.randrange(65536) for _ in range(2)]
            groups.append(g)
    elif name == "long":
        g = []
        while len(g) < 9000:
            r = rng.random()
            if r < 0.5 or len(g) < 16:
                g += [rng.randrange(-3, 4) & 0xFFFF for _ in range(rng.randrange(1, 8))]
            else:
                d = rng.randrange(1, min(len(g), 8300) + 1)
                for _ in range(rng.choice([4, 8, 16, 100])):
                    g.append(g[-d])
        groups.append(g)
        groups.append(g[:3000])
    elif name == "tiny":
        # runs of empty and short groups that fill the group queue
        for _ in range(6):
            for _ in range(rng.randrange(5, 20)):
                groups.append([])
            for _ in range(rng.randrange(5, 20)):
                groups.append([rng.randrange(3) for _ in range(rng.randrange(1, 9))])
            groups.append([rng.randrange(2) for _ in range(rng.randrange(20, 60))])
    elif name == "huge":
        # one group past 65,536 positions, so positions wrap inside it
        g = []
        while len(g) < 70000:
            if rng.random() < 0.3 or len(g) < 64:
                g += [rng.randrange(-3, 4) & 0xFFFF for _ in range(rng.randrange(1, 6))]
            else:
                d = rng.randrange(1, min(len(g), 8128) + 1)
                for _ in range(rng.choice([20, 100, 259, 300])):
                    g.append(g[-d])
        groups.append(g[:70001])
    elif name == "worst":
        # eight distinct rows at a stride of 512, one hash each position pair
        g = []
        base = [rng.randrange(65536) for _ in range(512)]
        for row in range(10):
            line = list(base)
            for x in range(0, 512, 4):
                line[x + 3] = (line[x + 3] + row + 1) & 0xFFFF
            g += line
        groups.append(g)
    else:
        raise SystemExit("unknown case " + name)
    return groups


def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def split_groups(beats, group_count):
    groups = []
    current = []
    for data, keep, last in beats:
        count = 4
        if last:
            count = 0
            while count < 4 and (keep >> (2 * count)) & 3 == 3:
                count += 1
        current += [(data >> (16 * k)) & 0xFFFF for k in range(count)]
        if last:
            groups.append(current)
            current = []
    assert len(groups) == group_count and not current
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--project-case", action="store_true",
                        help="read the beats of tests/cases/CASE instead of generating them")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    beats = []
    steps = []
    if args.project_case:
        folder = os.path.join("tests", "cases", args.case)
        params = read_hex(os.path.join(folder, "params.hex"))
        for value in read_hex(os.path.join(folder, "beats.hex")):
            beats.append((value & ((1 << 64) - 1), (value >> 64) & 0xFF, (value >> 72) & 1))
        groups = split_groups(beats, params[3])
        for g in groups:
            steps += parse_group(g)
    else:
        groups = make_groups(args.case, rng)
        for g in groups:
            g = [x & 0xFFFF for x in g]
            beats += beats_of_group(g, rng)
            steps += parse_group(g)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "beats.hex"), "w") as f:
        for data, keep, last in beats:
            f.write("%019x\n" % ((last << 72) | (keep << 64) | data))
    with open(os.path.join(args.out, "steps.hex"), "w") as f:
        for st in steps:
            f.write("%022x\n" % step_word(st))
    with open(os.path.join(args.out, "params.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (len(groups), len(beats), len(steps)))
    print("case %s: %d groups, %d beats, %d steps, %d residuals"
          % (args.case, len(groups), len(beats), len(steps), sum(len(g) for g in groups)))


if __name__ == "__main__":
    main()
