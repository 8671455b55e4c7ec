#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
THRESHOLD = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def cannot_run(message):
    print(f"vt share: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(str(error))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        cannot_run(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))

    # a component runs from its dash to the next semicolon, over several lines if need be
    masters = []
    for number, statement in enumerate(section.group(2).split(";")):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            cannot_run(f"{path}: cannot read component statement {number + 1}: {statement[:60]}")
        masters.append(fields[2])
    if len(masters) != declared:
        cannot_run(f"{path} declares {declared} components and holds {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    counts = Counter()
    physical = 0
    others = Counter()
    for master in read_components(arguments.def_file):
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = CELL.match(master)
        if match:
            counts[THRESHOLD[match.group(1)]] += 1
        else:
            others[master] += 1

    total = sum(counts.values())
    if total == 0:
        cannot_run(f"{arguments.def_file} holds no standard cell")
    share = 100.0 * counts["SLVT"] / total
    verdict = "pass" if share <= arguments.limit else "miss"

    lines = [
        f"Threshold share in {arguments.def_file}, limit {arguments.limit:g}% SLVT",
        "",
        "Standard cells with a logic function are counted, clock tree, buffers and tie cells included.",
        f"Left out: {physical} fill, tap and decap cells, and {sum(others.values())} macros ({len(others)} kinds).",
        "",
        "| threshold | cells | share (%) |",
    ]
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[flavour] or flavour in ("LVT", "SLVT"):
            lines.append(f"| {flavour:9} | {counts[flavour]:5} | {100.0 * counts[flavour] / total:9.2f} |")
    lines.append(f"| {'total':9} | {total:5} | {100.0:9.2f} |")
    lines += ["", f"vt share: SLVT {share:.2f}% of {total} cells, {verdict}"]
    text = "\n".join(lines) + "\n"

    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
