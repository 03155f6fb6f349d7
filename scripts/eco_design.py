#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py
# Design description for a patched copy of the sources
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys


def moved(path, copy, folders):
    first = pathlib.PurePosixPath(path).parts[0]
    if first in folders:
        return str(pathlib.PurePosixPath(copy) / path)
    return path


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a patched copy")
    parser.add_argument("--design", required=True, help="design description of the project")
    parser.add_argument("--copy", required=True, help="copy's folder, relative to the project's root")
    parser.add_argument("--folders", nargs="+", required=True, help="folders that the copy replaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    folders = set(args.folders)

    for key in ("files", "inc"):
        design[key] = [moved(path, args.copy, folders) for path in design[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], args.copy, folders)

    # The bench's files follow the copy's file list, because a patch may add one
    bench_list = pathlib.Path(args.copy) / "tb" / "bench.f"
    listed = [line.strip() for line in bench_list.read_text().splitlines() if line.strip()]
    if "tb" in folders:
        original = [line.strip() for line in pathlib.Path("tb/bench.f").read_text().splitlines() if line.strip()]
        if original != design["bench"]["files"]:
            sys.exit("eco_design: the design description's bench files differ from tb/bench.f")
        design["bench"]["files"] = [moved(path, args.copy, folders) for path in listed]
    design["bench"]["inc"] = [moved(path, args.copy, folders) for path in design["bench"]["inc"]]

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
