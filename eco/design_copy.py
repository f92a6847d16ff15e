#!/usr/bin/env python3
"""Write design.json for a patched copy of the sources.

usage: design_copy.py DESIGN_JSON COPY_DIR {patched|bench}

patched: the RTL, bench and model are the copy's.
bench:   the RTL stays the checkout's and only the bench and model are the
         copy's, so that the patched bench runs on the unpatched design.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("patched", "bench"):
        sys.exit(__doc__.strip())
    source, copy_dir, kind = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(copy_dir, path)
        if not os.path.isfile(target):
            sys.exit(f"design_copy.py: {target} is missing from the copy")
        return target

    if kind == "patched":
        design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
