#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_design.py
# Design description of the patched source copy
# ------------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--source", required=True, help="the copy's folder, relative to the project")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # Paths of the copy count from the project's root, where every run starts
    def moved(path):
        return os.path.join(arguments.source, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["defines"] = {"CASE_DIR": '"' + moved("tests/cases") + '/"'}
    design["spec"] = "doc/specification.rst"
    design["model"] = moved(design["model"])
    design["flow"]["config"] = "Makefile"

    for path in design["files"] + bench["files"] + bench["data"]:
        if not os.path.exists(path):
            print(f"eco_design: {path} does not exist", file=sys.stderr)
            return 1

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
