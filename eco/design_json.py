#!/usr/bin/env python3
"""Design description of the patched copy: the release's, with sources and bench read from the copy."""

import json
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
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
