#!/usr/bin/env python3
"""Outline and pins of two LEF abstracts of the block, for the chip's view of a change.

Status 0 when the size, the class and every pin (direction, use and shapes) agree, 1 when any differs, and 2 when
either file cannot be read. Obstructions are counted and reported but may differ, since they follow the routing.
The first abstract may also be given as a pin list written by --write-pins, which holds the size, the class and a
digest of each pin, so that a release's abstract can be held to one that the present sources no longer build.
"""

import argparse
import hashlib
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


def pin_digest(pin):
    text = f"{pin['direction']} {pin['use']} " + " ".join(f"{layer}:{shape}" for layer, shape in pin["shapes"])
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def write_pins(macros, path, title):
    lines = [f"# {title}"]
    for name in sorted(macros):
        macro = macros[name]
        lines.append(f"macro {name}")
        lines.append(f"size {macro['size']}")
        lines.append(f"class {macro['class']}")
        for pin in sorted(macro["pins"]):
            shapes = len(macro["pins"][pin]["shapes"])
            lines.append(f"pin {pin} {shapes} {pin_digest(macro['pins'][pin])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_placement(macros, path, title):
    lines = [f"# {title}"]
    for name in sorted(macros):
        for pin_name in sorted(macros[name]["pins"]):
            pin = macros[name]["pins"][pin_name]
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if len(pin["shapes"]) != 1 or not pin["shapes"][0][1].startswith("RECT"):
                cannot_run(f"pin {pin_name} has not one rectangle")
            layer, shape = pin["shapes"][0]
            lines.append(f"{pin_name} {layer} {' '.join(shape.split()[1:5])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_pins(path):
    """A pin list as written by write_pins, in the form that the comparison takes: digests stand for shapes."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(str(error))
    macros = {}
    macro = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 2:
            macro = {"size": None, "class": None, "pins": {}, "obs": None}
            macros[words[1]] = macro
        elif macro is not None and words[0] in ("size", "class") and len(words) > 1:
            macro[words[0]] = " ".join(words[1:])
        elif macro is not None and words[0] == "pin" and len(words) == 4 and words[2].isdigit():
            macro["pins"][words[1]] = {"digest": words[3], "count": int(words[2])}
        else:
            cannot_run(f"{path}:{number}: cannot read '{line}'")
    if not macros:
        cannot_run(f"{path} holds no macro")
    return macros


def digested(macros):
    """The same abstract with each pin given by its digest, to compare with a pin list."""
    result = {}
    for name, macro in macros.items():
        pins = {pin: {"digest": pin_digest(value), "count": len(value["shapes"])} for pin, value in macro["pins"].items()}
        result[name] = {"size": macro["size"], "class": macro["class"], "pins": pins, "obs": macro["obs"]}
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--report")
    parser.add_argument("--write-pins", metavar="FILE", help="write the pin list of the first abstract and stop")
    parser.add_argument("--write-placement", metavar="FILE",
                        help="write each pin's layer and rectangle of the first abstract, for the floorplan, and stop")
    parser.add_argument("--title", default="pin list of a LEF abstract, written by scripts/lef_compare.py --write-pins")
    arguments = parser.parse_args()
    if arguments.write_pins:
        write_pins(read_lef(arguments.before), arguments.write_pins, arguments.title)
        return
    if arguments.write_placement:
        write_placement(read_lef(arguments.before), arguments.write_placement, arguments.title)
        return
    if not arguments.after or not arguments.report:
        cannot_run("give two abstracts and --report")
    if arguments.before.endswith(".pins"):
        before = read_pins(arguments.before)
        after = digested(read_lef(arguments.after))
    else:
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
        shapes = sum(pin.get("count", len(pin.get("shapes", []))) for pin in old["pins"].values())
        lines.append(f"{name} pins: {len(old['pins'])} | {len(new['pins'])} | {shapes} shapes compared, "
                     f"{len(missing)} missing, {len(added)} added, {len(changed)} changed")
        for pin in missing[:20] + added[:20] + changed[:20]:
            lines.append(f"  pin {pin} differs")
        misses += len(missing) + len(added) + len(changed)
        if old["obs"] is None:
            lines.append(f"{name} obstructions: not in the pin list | {len(new['obs'])} shapes")
        else:
            lines.append(f"{name} obstructions: {len(old['obs'])} | {len(new['obs'])} shapes "
                         f"({'same' if old['obs'] == new['obs'] else 'differ, as the routing under them does'})")
    lines.append("result: outline and pins agree" if misses == 0 else f"result: {misses} differences in outline or pins")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
