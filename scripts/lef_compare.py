#!/usr/bin/env python3
"""Outline and pins of two LEF abstracts of the block, for the chip's view of a change.

Status 0 when the size, the class and every pin (direction, use and shapes) agree, 1 when any differs, and 2 when
either file cannot be read. Obstructions are counted and reported but may differ, since they follow the routing.
"""

import argparse
import re
import sys


def cannot_run(message):
    print(f"lef compare: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(str(error))
    macros = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "class": None, "pins": {}, "obs": []}
            macros[words[1]] = macro
            name = words[1]
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name and pin is None:
            macro = None
        elif words[0] == "SIZE":
            macro["size"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "CLASS" and pin is None and not in_obs:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin_name:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            shape = (layer, " ".join(words).rstrip(" ;"))
            if pin is not None:
                pin["shapes"].append(shape)
            elif in_obs:
                macro["obs"].append(shape)
            else:
                cannot_run(f"{path}:{number}: a shape outside a pin or obstruction")
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
    if not macros:
        cannot_run(f"{path} holds no macro")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    before = read_lef(arguments.before)
    after = read_lef(arguments.after)

    lines = []
    misses = 0
    if sorted(before) != sorted(after):
        lines.append(f"macros differ: {sorted(before)} against {sorted(after)}")
        misses += 1
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        for field in ("size", "class"):
            same = old[field] == new[field]
            misses += not same
            lines.append(f"{name} {field}: {old[field]} | {new[field]} | {'same' if same else 'DIFFERS'}")
        missing = sorted(set(old["pins"]) - set(new["pins"]))
        added = sorted(set(new["pins"]) - set(old["pins"]))
        changed = [pin for pin in sorted(set(old["pins"]) & set(new["pins"])) if old["pins"][pin] != new["pins"][pin]]
        shapes = sum(len(pin["shapes"]) for pin in old["pins"].values())
        lines.append(f"{name} pins: {len(old['pins'])} | {len(new['pins'])} | {shapes} shapes compared, "
                     f"{len(missing)} missing, {len(added)} added, {len(changed)} changed")
        for pin in missing[:20] + added[:20] + changed[:20]:
            lines.append(f"  pin {pin} differs")
        misses += len(missing) + len(added) + len(changed)
        lines.append(f"{name} obstructions: {len(old['obs'])} | {len(new['obs'])} shapes "
                     f"({'same' if old['obs'] == new['obs'] else 'differ, as the routing under them does'})")
    lines.append("result: outline and pins agree" if misses == 0 else f"result: {misses} differences in outline or pins")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
