#!/usr/bin/env python3
# Design description of the patched copy

import json
import os
import sys

COPIED_DIRECTORIES = ("rtl", "model", "tb", "sim")
COPIED_FILES = ("flow/config.tcl", "flow/synth.tcl")


def is_copied(path):
    if path in COPIED_FILES:
        return True
    return path.split("/", 1)[0] in COPIED_DIRECTORIES and "/" in path


# Point every copied path into the copy, and leave the rest, such as the
# specification and the constraints, where they are
def move_paths(value, copy_root, moved):
    if isinstance(value, dict):
        return {key: move_paths(item, copy_root, moved) for key, item in value.items()}
    if isinstance(value, list):
        return [move_paths(item, copy_root, moved) for item in value]
    if isinstance(value, str) and is_copied(value):
        moved.append(value)
        return f"{copy_root}/{value}"
    return value


def main():
    if len(sys.argv) != 2:
        print("usage: copy_design.py COPY_ROOT", file=sys.stderr)
        return 2
    copy_root = sys.argv[1].rstrip("/")
    design_path = os.path.join(copy_root, "design.json")
    print(f"copy_design: reading {design_path}")
    with open(design_path) as stream:
        design = json.load(stream)

    moved = []
    patched = move_paths(design, copy_root, moved)

    # Check that the copy holds every path now named
    missing = [path for path in moved if not os.path.isfile(os.path.join(copy_root, path))]
    if missing:
        print(f"FAIL copy_design {len(missing)} of {len(moved)} paths missing from {copy_root}, first: {missing[0]}")
        return 1
    if not moved:
        print(f"FAIL copy_design no path of {design_path} lies in the copied folders")
        return 1

    with open(design_path, "w") as stream:
        json.dump(patched, stream, indent=2)
        stream.write("\n")
    print(f"PASS copy_design {len(moved)} paths moved under {copy_root}, spec {patched.get('spec')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
