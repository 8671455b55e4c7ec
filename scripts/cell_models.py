#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.M | re.S)


def cannot_run(message):
    print(f"cell models: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--netlist", help="netlist whose cells are wanted")
    parser.add_argument("--cells", nargs="*", default=[], help="cells wanted by name, such as those instantiated in RTL")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules that come from elsewhere, such as macros")
    arguments = parser.parse_args()

    modules = {}
    primitives = {}
    kit = pathlib.Path(arguments.kit)
    sources = sorted(kit.glob("*RVT*.v")) + sorted(kit.glob("empty.v"))
    if not sources:
        cannot_run(f"no RVT models in {arguments.kit}")
    for source in sources:
        for block in BLOCK.finditer(source.read_text()):
            if block.group(1) == "primitive":
                primitives.setdefault(block.group(2), block.group(0))
            else:
                modules[block.group(2)] = block.group(0)

    masters = set(arguments.cells)
    if arguments.netlist:
        try:
            netlist = pathlib.Path(arguments.netlist).read_text()
        except OSError as error:
            cannot_run(str(error))
        masters |= {match.group(1) for match in INSTANCE.finditer(netlist)} - {"module", "input", "output", "wire", "assign"}
    if not masters:
        cannot_run("no cells are wanted")

    # Every kit cell is copied from its RVT model under its own name. Register outputs get one step
    # of delay so that a clock tree without delays cannot race the data it clocks.
    text = ["`timescale 1ns/10ps", ""] + list(primitives.values())
    made = 0
    for master in sorted(masters):
        if master in arguments.skip:
            continue
        match = SUFFIX.match(master)
        if not match:
            cannot_run(f"{master} is neither a kit cell nor one of the skipped modules")
        kit_name = match.group(1) + KIT_SUFFIX
        if kit_name not in modules:
            cannot_run(f"the kit has no model of {kit_name}, needed for {master}")
        body = modules[kit_name].replace(kit_name, master)
        if "altos_" in body:
            body = re.sub(r"^(\s*)buf \((Q|QN|GCLK), ", r"\1buf #0.01 (\2, ", body, flags=re.M)
        text.append(body)
        made += 1

    pathlib.Path(arguments.output).write_text("\n\n".join(text) + "\n")
    print(f"cell models: {made} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
