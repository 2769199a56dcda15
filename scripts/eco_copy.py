#!/usr/bin/env python3
"""Aalst-ENC patched source copy"""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def copy_sources(origin, sources, folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in sources:
        path = os.path.join(origin, name)
        if not os.path.exists(path):
            sys.exit(f"no source {path}")
        if os.path.isdir(path):
            shutil.copytree(path, os.path.join(folder, name), ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(path, os.path.join(folder, name))


def apply(patch, folder):
    print(f"   applying {patch}")
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d", folder],
                                stdin=handle, capture_output=True, text=True)
    # An offset is expected once the base moves on; fuzz is refused, because it can land a hunk on the wrong line.
    for line in result.stdout.splitlines():
        if "offset" in line:
            print(f"     {line}")
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"{patch} does not apply cleanly to {folder}")


def rooted_design(folder):
    """Write design.json with every path from the project's root, for the sign-off command."""
    with open(os.path.join(folder, "design.json")) as handle:
        design = json.load(handle)
    prefix = folder.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    # The bench opens its cases under +case_root, which defaults to the project's root.
    bench["plusargs"] = [f"{entry} +case_root={prefix}" for entry in bench["plusargs"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    design["flow"]["sdc"] = list(design["flow"]["sdc"])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="origin", required=True, help="folder that holds the sources to copy")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--to", dest="build", required=True, help="revision folder, which gets src/ and design.json")
    parser.add_argument("--generate", action="store_true", help="run the copy's case generator after the patches")
    args = parser.parse_args()

    folder = os.path.join(args.build, "src")
    print(f"== copying the sources into {folder}")
    copy_sources(args.origin, args.sources, folder)
    if not args.patches:
        sys.exit("no patch given")
    for patch in args.patches:
        apply(patch, folder)

    # generate the copy's cases with its own model
    if args.generate:
        print(f"   generating the cases of {folder} with its model")
        result = subprocess.run([sys.executable, "model/make_cases.py"], cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"the case generator of {folder} failed")
        result = subprocess.run([sys.executable, "model/aalst_model.py", "--self-test"], cwd=folder, capture_output=True, text=True)
        sys.stdout.write("".join(f"     {line}\n" for line in result.stdout.splitlines() if line.startswith(("FAIL", "self-test"))))
        if result.returncode != 0:
            sys.exit(f"the model's self-test fails on the cases of {folder}")

    # write the rooted design description
    with open(os.path.join(args.build, "design.json"), "w") as handle:
        json.dump(rooted_design(folder), handle, indent=2)
        handle.write("\n")

    # stamp the copy's content
    lines = []
    for root, _, files in sorted(os.walk(folder)):
        for name in sorted(files):
            path = os.path.join(root, name)
            with open(path, "rb") as handle:
                lines.append(f"{hashlib.md5(handle.read()).hexdigest()}  {os.path.relpath(path, folder)}\n")
    with open(os.path.join(args.build, "src.md5"), "w") as handle:
        handle.writelines(lines)
    print(f"   {len(lines)} files in {folder}")


if __name__ == "__main__":
    main()
