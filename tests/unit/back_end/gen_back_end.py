#!/usr/bin/env python3
"""Turn a case of tests/cases into parse steps and first-pass expectations for back_end_tb."""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import aalst_model as model  # noqa: E402


def main():
    case_dir, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    params = model.read_hex(os.path.join(case_dir, "params.hex"))
    base, spill_base, table_base, group_count = params[0], params[1], params[2], params[3]
    keep = params[7]
    groups = model.beats_to_groups(model.read_hex(os.path.join(case_dir, "beats.hex")), group_count)
    hist_init = model.read_hex(os.path.join(case_dir, "hist_init.hex")) if keep else [0] * 512

    # parse steps in the selector's order
    steps = []
    for symbols in groups:
        for kind, position, length, distance in model.parse_group(symbols):
            prev = symbols[position - 1] if position > 0 else 0
            if kind == "literal":
                steps.append(0 | symbols[position] << 2 | prev << 18)
            else:
                steps.append(1 | prev << 18 | length << 34 | distance << 43)
        steps.append(2 | len(symbols) << 56)

    # expected first pass, without the stream ends that firmware adds later
    first = model.FirstPass(groups, spill_base, table_base, hist_init if keep else None)
    words = first.run(model.Memory(base)).words()

    with open(os.path.join(out_dir, "steps.hex"), "w") as handle:
        handle.writelines(f"{value:022x}\n" for value in steps)
    with open(os.path.join(out_dir, "words.hex"), "w") as handle:
        handle.writelines(f"{index:08x}{word:032x}\n" for index, word in sorted(words.items()))
    with open(os.path.join(out_dir, "hist.hex"), "w") as handle:
        handle.writelines(f"{value:04x}\n" for value in first.histogram)
    with open(os.path.join(out_dir, "hist_init.hex"), "w") as handle:
        handle.writelines(f"{value:04x}\n" for value in hist_init)
    with open(os.path.join(out_dir, "setup.hex"), "w") as handle:
        for value in (base, spill_base, table_base, group_count, keep, len(steps), len(words), first.token_total):
            handle.write(f"{value:016x}\n")
    print(f"gen_back_end: {os.path.basename(case_dir.rstrip('/'))}: {group_count} groups, {len(steps)} steps, "
          f"{first.token_total} tokens, {len(words)} memory words")


if __name__ == "__main__":
    main()
