#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py
# Design description for a patched copy of the sources
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib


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
        design["bench"][key] = [moved(path, args.copy, folders) for path in design["bench"][key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], args.copy, folders)

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
