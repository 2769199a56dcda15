#!/usr/bin/env python3
"""Write random parse steps and the expected tokenizer outputs for tokenizer_tb."""
import os
import random
import sys

import golden


def residual_of(u):
    """Return the residual whose mapped value is u."""
    return (u // 2) & 0xFFFF if u % 2 == 0 else (-(u + 1) // 2) & 0xFFFF


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out_dir, exist_ok=True)
    edge_u = [0, 1, 2, 3, 6, 7, 14, 15, 16, 17, 31, 32, 62, 63, 254, 255, 256, 65534, 65535]
    steps, records, hists = [], [], []
    for group in range(60):
        raw_sum = 0
        residuals = 0
        prev = 0
        for _ in range(rng.choice([0, 1, 2, 5, 30, 80])):
            if rng.random() < 0.4:
                length = rng.choice([4, 5, 19, 20, 21, 35, 36, 259, rng.randint(4, 259)])
                distance = rng.choice([1, 2, 16, 17, 18, 8127, 8128, rng.randint(1, 8128)])
                kind, symbol = 1, 0
                residuals += length
            else:
                u = rng.choice(edge_u + [rng.randint(0, 65535), rng.randint(0, 40)])
                kind, symbol, length, distance = 0, residual_of(u), 0, 0
                residuals += 1
            tokens = golden.step_tokens(kind, symbol, prev, length, distance)
            steps.append(kind | symbol << 2 | prev << 18 | length << 34 | distance << 43)
            data = [golden.record(t, n, r, c) for c, t, n, r in tokens] + [0]
            raw_sum += sum(n for _, _, n, _ in tokens)
            records.append(len(tokens) | data[0] << 2 | data[1] << 34)
            hist = (1 if len(tokens) == 1 else 3)
            hist |= tokens[0][0] << 2 | tokens[-1][0] << 5 | tokens[0][1] << 8 | tokens[-1][1] << 14
            hists.append(hist)
            prev = residual_of(rng.choice(edge_u + [rng.randint(0, 65535)]))
        steps.append(2 | residuals << 56)
        records.append(1 << 66 | residuals << 67 | (raw_sum % 16) << 99)
    with open(os.path.join(out_dir, "steps.hex"), "w") as handle:
        handle.writelines(f"{value:022x}\n" for value in steps)
    with open(os.path.join(out_dir, "records.hex"), "w") as handle:
        handle.writelines(f"{value:026x}\n" for value in records)
    with open(os.path.join(out_dir, "hist.hex"), "w") as handle:
        handle.writelines(f"{value:05x}\n" for value in hists)
    with open(os.path.join(out_dir, "counts.hex"), "w") as handle:
        handle.write(f"{len(steps):x}\n{len(records):x}\n{len(hists):x}\n")
    print(f"gen_tokenizer: {len(steps)} steps, {len(hists)} histogram updates, seed {seed}")


if __name__ == "__main__":
    main()
