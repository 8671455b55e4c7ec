#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
KIND = re.compile(r"^([A-Z][A-Z0-9]*?)x\d")


def cannot_run(message):
    print(f"spare list: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            cannot_run(str(error))
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "inputs": set(), "outputs": set()}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro["inputs"].add(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro["outputs"].add(pin["name"])
                pin = None
    if not masters:
        cannot_run("the LEF files hold no macro")
    return masters


def read_def(path):
    units = None
    section = None
    statement = []
    components = {}
    nets = []
    try:
        handle = open(path)
    except OSError as error:
        cannot_run(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    if units is None:
                        cannot_run(f"{path}:{number}: {words[0]} comes before the units")
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue

            # a statement runs from its dash to its semicolon, and a net's connections come before its first plus
            if section == "NETS" and "+" in statement:
                words = words[-1:] if words[-1] == ";" else []
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            words = statement
            statement = []
            if words[0] != "-" or len(words) < 3:
                cannot_run(f"{path}:{number}: cannot read the statement {' '.join(words[:4])}")
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                place = None
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        try:
                            place = (float(words[at + 2]) / units, float(words[at + 3]) / units)
                        except (IndexError, ValueError):
                            cannot_run(f"{path}:{number}: cannot read the place of {name}")
                components[name] = (words[2], place)
            else:
                pins = []
                for at in range(2, len(words) - 3):
                    if words[at] == "(" and words[at + 3] == ")":
                        pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
                    elif words[at] == "+":
                        break
                nets.append((name, pins))
    if units is None or not components:
        cannot_run(f"{path} has no units or no components")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    components, nets = read_def(arguments.def_file)

    faults = []
    clusters = defaultdict(list)
    for name, (master_name, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} is not named spare_ROW_COLUMN_KIND_INDEX")
            continue
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            cannot_run(f"{name} is a {master_name}, which no LEF describes")
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        kind = KIND.match(master_name)
        clusters[(int(match.group(1)), int(match.group(2)))].append(
            (name, kind.group(1) if kind else master_name, place, master["size"]))
    if not clusters:
        print(f"spare list: {arguments.def_file} holds no spare cell")
        sys.exit(1)

    # every input of a spare on a net that a tie cell drives
    tied = set()
    wired = set()
    for _, pins in nets:
        tie_driven = False
        for inst, pin in pins:
            master = masters.get(components[inst][0]) if inst in components else None
            if master is not None and not master["inputs"] and pin in master["outputs"]:
                tie_driven = True
        for inst, pin in pins:
            if inst.startswith("spare_"):
                wired.add((inst, pin))
                if tie_driven:
                    tied.add((inst, pin))
    for cells in clusters.values():
        for name, kind, place, size in cells:
            for pin in sorted(masters[components[name][0]]["inputs"]):
                if (name, pin) not in wired:
                    faults.append(f"{name}/{pin} is on no net")
                elif (name, pin) not in tied:
                    faults.append(f"{name}/{pin} is not on a tie net")

    kinds = sorted({kind for cells in clusters.values() for _, kind, _, _ in cells})
    rows = []
    totals = Counter()
    for key in sorted(clusters):
        cells = clusters[key]
        counts = Counter(kind for _, kind, _, _ in cells)
        missing = [kind for kind in kinds if counts[kind] == 0]
        if missing:
            faults.append(f"cluster {key[0]}_{key[1]} has no {', '.join(missing)}")
        low_x = min(place[0] for _, _, place, _ in cells)
        low_y = min(place[1] for _, _, place, _ in cells)
        high_x = max(place[0] + size[0] for _, _, place, size in cells)
        high_y = max(place[1] + size[1] for _, _, place, size in cells)
        totals.update(counts)
        rows.append([f"{key[0]}_{key[1]}", f"{(low_x + high_x) / 2:.2f}", f"{(low_y + high_y) / 2:.2f}"] +
                    [str(counts[kind]) for kind in kinds] + [str(len(cells))])
    rows.append(["total", "", ""] + [str(totals[kind]) for kind in kinds] + [str(sum(totals.values()))])

    header = ["cluster", "x (um)", "y (um)"] + kinds + ["cells"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print(f"spare list: {len(clusters)} clusters, {sum(totals.values())} cells")
    for fault in faults:
        print(f"spare list: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
