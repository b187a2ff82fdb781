#!/usr/bin/env python3
"""Patched copy of the design sources for the ECO."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, under build/")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for item in ("rtl", "tb", "model"):
        shutil.copytree(item, out / item)
    shutil.copy("design.json", out / "design.json")

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply\n{result.stdout}{result.stderr}")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_source: patch left {rejects[0]}")

    # Paths in the description count from the project root, so the copy's
    # sources are named by their place in the copy.
    description = json.loads((out / "design.json").read_text())

    def moved(path):
        if path.split("/")[0] in ("rtl", "tb", "model"):
            return str(out / path)
        return path

    description["files"] = [moved(path) for path in description["files"]]
    description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
    description["model"] = moved(description["model"])
    for path in description["files"] + description["bench"]["files"] + [description["model"]]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"eco_source: {path} is missing")
    (out / "design.json").write_text(json.dumps(description, indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {out}")


main()
