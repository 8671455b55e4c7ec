#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

STAGES = ["tree", "grt", "routed"]
STAGE_TITLES = {"tree": "tree", "grt": "global routes", "routed": "routed repair"}
ORDER = [
    "scan hop, one leaf", "scan hop, two leaves", "scan hop, after lockup latch", "scan hop, into lockup latch",
    "scan hop, from scan_in", "scan hop, to scan_out", "scan hop, other launch",
    "macro input, bank 0", "macro input, bank 1", "macro input, bank 2", "macro input, bank 3",
    "macro input, lane stores", "macro input, other",
    "lane input register", "synchronizer stage", "Gray pointer register", "input port to register",
    "clock gate enable", "register to register", "output port", "logic input",
]


def cannot_run(message):
    print(f"hold table: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def group(name):
    name = name.replace(", past logic", "")
    if re.match(r"macro input, lane \d+$", name):
        return "macro input, lane stores"
    return name


def read_slacks(paths):
    slacks = collections.defaultdict(dict)
    for path in paths:
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            cannot_run(str(error))
        if not rows or "hold_slack_ps" not in rows[0]:
            cannot_run(f"{path} holds no hold slack")
        for row in rows:
            value = row["hold_slack_ps"]
            slacks[row["endpoint"]][row["mode"]] = float(value) if value else None
    return slacks


def binding(endpoint_slacks, modes):
    timed = {mode: endpoint_slacks.get(mode) for mode in modes if endpoint_slacks.get(mode) is not None}
    if not timed:
        return "untimed"
    least = min(timed.values())
    bound = [mode for mode, value in timed.items() if value - least <= 1.0]
    return "both" if len(bound) > 1 else bound[0]


def main():
    parser = argparse.ArgumentParser(description="hold buffers by class, stage and binding mode")
    parser.add_argument("table", help="one line a buffer, from hold_buffers.tcl")
    parser.add_argument("--slack", nargs="*", default=[], help="endpoint slacks of each mode, from hold_slack.tcl")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        with open(arguments.table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        cannot_run(str(error))
    if not rows:
        cannot_run(f"{arguments.table} lists no hold buffer")
    slacks = read_slacks(arguments.slack)
    modes = sorted({mode for endpoint in slacks.values() for mode in endpoint})

    count = collections.Counter()
    bound = collections.Counter()
    endpoints = collections.defaultdict(set)
    for row in rows:
        if row["stage"] not in STAGES:
            cannot_run(f"unknown stage {row['stage']} for {row['buffer']}")
        name = group(row["class"])
        count[name, row["stage"]] += 1
        count[name, "all"] += 1
        endpoints[name].add(row["endpoint"])
        if modes:
            if row["endpoint"] not in slacks:
                cannot_run(f"no slack for endpoint {row['endpoint']}")
            bound[name, binding(slacks[row["endpoint"]], modes)] += 1
    classes = [name for name in ORDER if count[name, "all"]]
    classes += sorted(name for name in {key[0] for key in count} if name not in ORDER)

    header = ["class", "endpoints"] + [STAGE_TITLES[stage] for stage in STAGES] + ["all"]
    binds = modes + ["both", "untimed"] if modes else []
    header += [f"{mode} binds" for mode in binds]
    lines = []
    if arguments.title:
        lines += [arguments.title, ""]
    lines.append("| " + " | ".join(header) + " |")
    totals = collections.Counter()
    for name in classes:
        cells = [name, str(len(endpoints[name]))]
        cells += [str(count[name, stage]) for stage in STAGES + ["all"]]
        cells += [str(bound[name, mode]) for mode in binds]
        for stage in STAGES + ["all"]:
            totals[stage] += count[name, stage]
        for mode in binds:
            totals[mode] += bound[name, mode]
        totals["endpoints"] += len(endpoints[name])
        lines.append("| " + " | ".join(cells) + " |")
    cells = ["all", str(totals["endpoints"])] + [str(totals[key]) for key in STAGES + ["all"] + binds]
    lines.append("| " + " | ".join(cells) + " |")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
