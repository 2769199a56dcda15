#!/usr/bin/env python3
"""Aalst-ENC sign-off of one level"""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
import tomllib


def input_files(config):
    """The configuration, what it includes and every file that it and its design description name."""
    files = [config]
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    includes = settings.get("include", [])
    files += [includes] if isinstance(includes, str) else includes
    files += list(settings.get("files", {}).values())
    for table in ("mode", "macro"):
        for entry in settings.get(table, []):
            files += entry.get("sdc", []) + entry.get("model", [])
    design = settings.get("design", "design.json")
    files.append(design)
    with open(design) as handle:
        described = json.load(handle)
    files += described["files"] + described["bench"]["files"]
    for folder in described["bench"]["data"]:
        for root, _, names in os.walk(folder):
            files += [os.path.join(root, name) for name in names]
    return sorted(set(files))


def digest(paths):
    hasher = hashlib.md5()
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"sign-off input {path} is missing")
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True, help="the level's own out folder")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--extra", nargs="*", default=[], help="more inputs, such as the own checks' scripts")
    parser.add_argument("--checks", nargs=argparse.REMAINDER, default=[], help="command of the own checks")
    args = parser.parse_args()

    stamp = os.path.join(os.path.dirname(args.out.rstrip("/")), f"signoff_{args.level}.done")
    key = digest(input_files(args.config) + args.extra)

    # skip a level whose inputs are the same as at its last whole run
    if os.path.exists(stamp):
        with open(stamp) as handle:
            done = json.load(handle)
        if done.get("inputs") == key:
            print(f"== sign-off of {args.level}: inputs unchanged since its run of {done['seconds']} s "
                  f"(sign-off exit {done['signoff']}, own checks exit {done['checks']}), not run again")
            return 1 if done["signoff"] or done["checks"] else 0
        os.remove(stamp)

    # run the level, then its own checks, which run even where sign-off fails
    print(f"== sign-off of {args.level} ({args.config}) into {args.out}")
    start = time.time()
    signoff = subprocess.run(["signoff", "run", args.config, "-j", args.jobs, "--record", "--out", args.out]).returncode
    checks = subprocess.run(args.checks).returncode if args.checks else 0
    seconds = round(time.time() - start)

    # The stamp is written last, so a stopped run does this level again and skips the ones before.
    with open(stamp, "w") as handle:
        json.dump({"level": args.level, "inputs": key, "signoff": signoff, "checks": checks, "seconds": seconds}, handle)
    with open(os.path.join(os.path.dirname(stamp), "signoff_levels.tsv"), "a") as handle:
        handle.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')}\t{args.level}\t{seconds}\t{signoff}\t{checks}\n")
    print(f"== sign-off of {args.level} took {seconds} s: sign-off exit {signoff}, own checks exit {checks}")
    return 1 if signoff or checks else 0


if __name__ == "__main__":
    sys.exit(main())
