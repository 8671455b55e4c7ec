#!/usr/bin/env python3
"""Design description of the patched copy: the release's, with sources and bench read from the copy."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_json.py DESIGN_JSON COPY")
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    def moved(path):
        for folder in ("rtl/", "tb/", "models/"):
            if path.startswith(folder):
                return f"{copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # a patch that changes the bench's runs gives their list in the copy's tb/runs.txt
    runs = os.path.join(copy, "tb", "runs.txt")
    if os.path.exists(runs):
        plusargs = [line.strip() for line in open(runs) if line.strip()]
        if not plusargs:
            sys.exit(f"{runs} lists no run")
        design["bench"]["plusargs"] = plusargs
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
