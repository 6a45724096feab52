#!/usr/bin/env python3
# ===========================================================================
# eco_design.py -- design description of the patched ECO sources
# ===========================================================================

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py DESIGN_JSON SOURCE_FOLDER", file=sys.stderr)
        sys.exit(2)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    folder = sys.argv[2].rstrip("/")

    # Sources, bench and model come from the patched copy
    design["files"] = [f"{folder}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{folder}/{design['model']}"

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
