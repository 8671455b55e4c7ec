#!/usr/bin/env python3
"""Hold buffers that the routed layout does not need, by class.

Reads the hold buffer table of make hold-buffers, the hold slack of each endpoint in each mode at the fast corner,
and the delay of each buffer. At each endpoint the buffers are taken out, the slowest first, for as long as the
endpoint's least slack over the modes stays at the margin or above. Wires are left as they are, so the figure is an
estimate of what the pre-route repairs put in beyond the routed need. Status 2 when an input is missing or a line
cannot be read.
"""

import argparse
import collections
import csv
import sys


def cannot_run(message):
    print(f"hold need: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        cannot_run(str(error))
    if not rows:
        cannot_run(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        cannot_run(f"{path} has no column {', '.join(missing)}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        cannot_run(f"{where}: '{text}' is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("buffers")
    parser.add_argument("--slack", nargs="+", required=True)
    parser.add_argument("--delay", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    slack = {}
    for path in arguments.slack:
        for row in read_table(path, ["endpoint", "hold_slack_ps"]):
            if row["hold_slack_ps"] == "":
                continue
            value = number(row["hold_slack_ps"], path)
            slack[row["endpoint"]] = min(slack.get(row["endpoint"], value), value)

    # the lesser delay over the modes that time the buffer
    delay = {}
    listed = set()
    for path in arguments.delay:
        for row in read_table(path, ["buffer", "delay_ps"]):
            listed.add(row["buffer"])
            if row["delay_ps"] != "":
                value = number(row["delay_ps"], path)
                delay[row["buffer"]] = min(delay.get(row["buffer"], value), value)

    endpoints = collections.defaultdict(list)
    classes = {}
    for row in read_table(arguments.buffers, ["buffer", "class", "endpoint"]):
        if row["buffer"] not in listed:
            cannot_run(f"buffer {row['buffer']} is not in the delay tables")
        if row["buffer"] not in delay:
            cannot_run(f"buffer {row['buffer']} is timed in no mode")
        group = row["class"].replace(", past logic", "")
        if group.startswith("macro input, lane"):
            group = "macro input, lane stores"
        endpoints[row["endpoint"]].append(row["buffer"])
        classes[row["endpoint"]] = group

    totals = collections.defaultdict(lambda: [0, 0, 0, 0])
    for endpoint, buffers in endpoints.items():
        if endpoint not in slack:
            cannot_run(f"endpoint {endpoint} has no hold slack")
        spare = slack[endpoint] - arguments.margin
        removable = 0
        for value in sorted((delay[name] for name in buffers), reverse=True):
            if value <= spare:
                spare -= value
                removable += 1
        entry = totals[classes[endpoint]]
        entry[0] += 1
        entry[1] += len(buffers)
        entry[2] += removable
        entry[3] += removable == len(buffers)

    print(arguments.title)
    print()
    header = ["class", "endpoints", "buffers", "not needed", "endpoints needing none"]
    rows = [[name, *values] for name, values in sorted(totals.items())]
    rows.append(["all", *[sum(row[index] for row in rows) for index in range(1, 5)]])
    cells = [header] + [[row[0]] + [f"{value:,}" for value in row[1:]] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number_of_line, line in enumerate(cells):
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        if number_of_line == 0:
            print(rule)
    print(rule)

if __name__ == "__main__":
    main()
