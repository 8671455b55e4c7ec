#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional patch adds or changes, as edits of the routed database.

The start and patched netlists come from the same synthesis settings. Each endpoint (register data pin, clock
gate enable, macro input and output port) is evaluated in both netlists from the same random values at the
registers, macros and ports where its cone starts. An endpoint whose values differ, or that is new, has its whole
cone copied into the database as new cells and nets, joined to the database's nets where the cone starts.
Registers keep their names. The result is a Tcl file of database edits and a JSON summary.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys


def read_lef_pins(paths):
    directions = {}
    sequential = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    sequential.add(macro)
    return directions, sequential


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.match(r"^[\w\s()~&|^]*$", expression):
                        sys.exit(f"cannot read the function of {cell}/{pin}: {match.group(1)}")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    cells = {}
    statement = re.compile(r"\s*(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*([^;]+);|\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;",
                           re.S)
    position = 0
    while True:
        match = statement.match(body, position)
        if not match:
            rest = body[position:].strip()
            if rest:
                sys.exit(f"cannot parse the netlist {path} near: {rest[:120]}")
            break
        position = match.end()
        if match.group(1):
            if match.group(1) in ("input", "output", "inout"):
                names = [name.strip() for name in match.group(3).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = [int(value) for value in match.group(2)[1:-1].split(":")]
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        ports[name] = match.group(1)
            continue
        master = match.group(4)
        name = match.group(5).strip()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(6)):
            expression = expression.strip()
            if expression.startswith("{"):
                # a bus pin, most significant bit first
                parts = [part.strip() for part in expression[1:-1].split(",")]
                for index, net in enumerate(parts):
                    if not re.match(r"^(\\\S+|[\w$.\[\]]+)$", net):
                        sys.exit(f"cannot read the connection {net} of {name}")
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = net.lstrip("\\")
            elif expression:
                pins[pin] = expression.lstrip("\\")
        cells[name] = (master, pins)
    return ports, cells


def random_word(key, seed, width):
    # After the first round each bus leans, as a whole, towards ones or zeros or neither, chosen afresh in each
    # round, so that carries run through whole counters and wide compares.
    words = []
    for part in range(5):
        digest = hashlib.sha256(f"{seed}:{key}:{part}".encode()).digest()
        while len(digest) * 8 < width:
            digest += hashlib.sha256(digest).digest()
        words.append(int.from_bytes(digest, "little") & ((1 << width) - 1))
    if seed == 0:
        return words[0]
    bus = re.sub(r"\[\d+\]", "", key.split(":", 1)[1])
    lean = hashlib.sha256(f"{seed}:{bus}".encode()).digest()[0] % 3
    value = words[0]
    for word in words[1:]:
        if lean == 1:
            value |= word
        elif lean == 2:
            value &= word
    return value


class Design:
    def __init__(self, path, directions, blocks):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.blocks = blocks
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"{path}: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value_cache = {}

    def is_register(self, master):
        return bool(re.match(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)", master))

    def is_boundary(self, master):
        return self.is_register(master) or master in self.blocks

    def values(self, net, functions, seed, width):
        # bit-parallel values of random starts, the same for a start of the same name in either netlist
        cache = self.value_cache
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key = None
            if current not in self.driver:
                key = f"port:{current}"
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if master.startswith("TIEHI"):
                    cache[current] = mask
                    stack.pop()
                    continue
                if master.startswith("TIELO"):
                    cache[current] = 0
                    stack.pop()
                    continue
                if self.is_boundary(master):
                    key = f"{name}/{pin}"
            if key is not None:
                cache[current] = random_word(f"{seed}:{key}", seed, width)
                stack.pop()
                continue
            if master not in functions or pin not in functions[master]:
                sys.exit(f"no function for {master}/{pin}")
            inputs = {p: n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in cache]
            if pending:
                stack.extend(pending)
                continue
            scope = {p: cache[n] for p, n in inputs.items()}
            cache[current] = eval(functions[master][pin], {"__builtins__": {}}, scope) & mask
            stack.pop()
        return cache[net]

    def reached(self, registers, directions):
        # endpoints that the outputs of the given registers reach through logic
        points = set()
        work = [net for name in registers for pin, net in self.cells[name][1].items()
                if directions[self.cells[name][0]][pin] == "OUTPUT"]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                points.add(("", net))
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if self.is_boundary(master):
                    if pin not in ("CLK", "clk"):
                        points.add((name, pin))
                    continue
                work.extend(out for out_pin, out in pins.items() if directions[master][out_pin] == "OUTPUT")
        return points

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.is_boundary(master):
                for pin, net in pins.items():
                    direction = self.directions[master][pin]
                    if direction != "OUTPUT" and pin not in ("CLK", "clk"):
                        points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("", port)] = port
        return points


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL, same settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lef)
    start = Design(args.start, directions, blocks)
    patched = Design(args.patched, directions, blocks)

    start_points = start.endpoints()
    patched_points = patched.endpoints()
    removed = sorted(f"{name}/{pin}" for (name, pin) in start_points if (name, pin) not in patched_points)
    removed_registers = sorted(name for name, (master, _) in start.cells.items()
                               if start.is_register(master) and name not in patched.cells)
    unknown = [name for name in removed_registers if not re.match(r"^DFF[HL]QNx[123]_", start.cells[name][0])]
    if unknown:
        sys.exit(f"removed registers of a kind this stage cannot take out: {unknown}")

    # An endpoint has changed when random values at the cone starts give it other values in the two netlists.
    # Synthesis restructures logic far from the patch, so the structure alone does not tell.
    functions = read_liberty_functions(args.liberty)
    changed = set(point for point in patched_points if point not in start_points)
    for seed in range(args.rounds):
        start.value_cache = {}
        patched.value_cache = {}
        for point, net in patched_points.items():
            if point in changed:
                continue
            if patched.values(net, functions, seed, 256) != start.values(start_points[point], functions, seed, 256):
                changed.add(point)

    # Random values rarely reach a condition of many bits, such as a request that needs one register state, a
    # first cell and a wait. Every endpoint that reads a new register, or read a removed one, changes by structure.
    new_registers = sorted(name for name, (master, _) in patched.cells.items()
                           if patched.is_register(master) and name not in start.cells)
    changed.update(point for point in start.reached(removed_registers, directions) if point in patched_points)
    changed.update(point for point in patched.reached(new_registers, directions) if point in patched_points)
    changed = sorted(changed)
    unknown = [name for name in new_registers if not re.match(r"^DFF[HL]QNx[123]_", patched.cells[name][0])]
    if unknown:
        sys.exit(f"new registers of a kind this stage cannot place: {unknown}")

    # cones of the changed endpoints, back to registers, macros, ports and ties
    def cone():
        cells = set()
        starts = set()
        work = [patched_points[point] for point in changed]
        for name in new_registers:
            work.append(patched.cells[name][1]["D"])
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in patched.driver:
                if net not in patched.ports:
                    sys.exit(f"net {net} in a cone has no driver")
                starts.add(net)
                continue
            name, pin = patched.driver[net]
            master, pins = patched.cells[name]
            if patched.is_boundary(master):
                starts.add(net)
                continue
            cells.add(name)
            for input_pin, input_net in pins.items():
                if directions[master][input_pin] != "OUTPUT":
                    work.append(input_net)
        return cells, starts

    cone_cells, boundary_nets = cone()

    # every boundary must exist in the start design: a register, macro or port of the same name, or a tie
    lines = []
    emit = lines.append
    emit("set eco_block [ord::get_db_block]")
    emit("set eco_db [ord::get_db]")
    emit("set eco_new_insts {}")
    emit("set eco_new_nets {}")
    emit("set eco_changed_regs {}")
    emit("set eco_new_regs {}")
    emit("set eco_old_data {}")
    emit("set eco_removed_regs {}")
    emit("proc eco_find_inst {name} {")
    emit("  set inst [[ord::get_db_block] findInst $name]")
    emit("  if {$inst == \"NULL\"} { error \"eco: no instance $name in the start database\" }")
    emit("  return $inst")
    emit("}")
    emit("proc eco_pin_net {name pin} {")
    emit("  set iterm [[eco_find_inst $name] findITerm $pin]")
    emit("  if {$iterm == \"NULL\"} { error \"eco: $name has no pin $pin\" }")
    emit("  set net [$iterm getNet]")
    emit("  if {$net == \"NULL\"} { error \"eco: $name/$pin is not connected\" }")
    emit("  return $net")
    emit("}")
    emit("proc eco_port_net {name} {")
    emit("  set bterm [[ord::get_db_block] findBTerm $name]")
    emit("  if {$bterm == \"NULL\"} { error \"eco: no port $name\" }")
    emit("  set net [$bterm getNet]")
    emit("  # an input port drives only its buffer, so the cone reads the buffer's output")
    emit("  set loads [$net getITerms]")
    emit("  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {")
    emit("    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]")
    emit("  }")
    emit("  return $net")
    emit("}")

    net_var = {}
    counter = 0

    def net_ref(net):
        nonlocal counter
        if net in net_var:
            return net_var[net]
        counter += 1
        var = f"n{counter}"
        net_var[net] = var
        if net in boundary_nets:
            if net in patched.driver:
                name, pin = patched.driver[net]
                master = patched.cells[name][0]
                if master.startswith("TIE"):
                    # a tie of its own for the patch
                    inst_name = f"{args.prefix}tie_{counter}"
                    emit(f"set {var} [odb::dbNet_create $eco_block {{{args.prefix}net_{counter}}}]")
                    emit(f"set tie [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {{{inst_name}}}]")
                    emit(f"[$tie findITerm {pin}] connect ${var}")
                    emit("lappend eco_new_insts $tie")
                    emit(f"lappend eco_new_nets ${var}")
                elif name in new_registers:
                    emit(f"set {var} [odb::dbNet_create $eco_block {{{args.prefix}net_{counter}}}]")
                    emit(f"lappend eco_new_nets ${var}")
                else:
                    if name not in start.cells:
                        sys.exit(f"cone start {name} is not in the start netlist")
                    emit(f"set {var} [eco_pin_net {{{database_name(name)}}} {pin}]")
            else:
                emit(f"set {var} [eco_port_net {{{net}}}]")
        else:
            emit(f"set {var} [odb::dbNet_create $eco_block {{{args.prefix}net_{counter}}}]")
            emit(f"lappend eco_new_nets ${var}")
        return var

    # new registers, named as synthesis named them, as scan flops joined to chains and clocks later
    emit("# new registers")
    for name in new_registers:
        master, pins = patched.cells[name]
        edge, drive, vt = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_(.*)$", master).groups()
        scan_master = f"SDF{edge}x{drive}_ASAP7_75t_{vt}"
        clock_net = pins["CLK"]
        references = [cell for cell, (m, p) in patched.cells.items()
                      if p.get("CLK") == clock_net and cell in start.cells and patched.is_register(m)
                      and not m.startswith("ICG")]
        if not references:
            sys.exit(f"no register of the start design shares the clock of {name}")
        emit(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {scan_master}] {{{database_name(name)}}}]")
        emit("lappend eco_new_insts $inst")
        emit(f"lappend eco_new_regs [list $inst {{{database_name(references[0])}}}]")
        emit(f"[$inst findITerm QN] connect ${net_ref(pins['QN'])}")

    emit("# cone cells")
    for name in sorted(cone_cells):
        master, pins = patched.cells[name]
        counter += 1
        emit(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {{{args.prefix}cell_{counter}}}]")
        emit("lappend eco_new_insts $inst")
        for pin, net in sorted(pins.items()):
            emit(f"[$inst findITerm {pin}] connect ${net_ref(net)}")

    emit("# endpoints")
    for name in new_registers:
        master, pins = patched.cells[name]
        emit(f"[[eco_find_inst {{{database_name(name)}}}] findITerm D] connect ${net_ref(pins['D'])}")
    changed_existing = []
    for (name, pin) in changed:
        if name in new_registers:
            continue
        if name == "":
            sys.exit(f"output port {pin} changed, which this stage does not handle")
        changed_existing.append(f"{name}/{pin}")
        net = patched_points[(name, pin)]
        emit(f"set iterm [[eco_find_inst {{{database_name(name)}}}] findITerm {pin}]")
        emit("lappend eco_changed_regs [$iterm getInst]")
        emit("lappend eco_old_data [[$iterm getInst] getName] [$iterm getNet]")
        emit("$iterm disconnect")
        emit(f"$iterm connect ${net_ref(net)}")

    emit("# removed registers, which leave their chains in the stage")
    for name in removed_registers:
        emit(f"lappend eco_removed_regs [eco_find_inst {{{database_name(name)}}}]")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the start netlist's cells that feed only changed endpoints, which the stage should find dead
    start_cone = set()
    work = [start_points[point] for point in changed if point in start_points]
    work += [start.cells[name][1]["D"] for name in removed_registers]
    while work:
        net = work.pop()
        if net not in start.driver:
            continue
        name, pin = start.driver[net]
        master, pins = start.cells[name]
        if start.is_boundary(master) or name in start_cone:
            continue
        start_cone.add(name)
        work.extend(net for pin, net in pins.items() if directions[master][pin] != "OUTPUT")
    kept = set()
    work = [net for point, net in start_points.items() if point not in set(changed) and point[0] not in removed_registers]
    while work:
        net = work.pop()
        if net not in start.driver:
            continue
        name, pin = start.driver[net]
        master, pins = start.cells[name]
        if start.is_boundary(master) or name in kept or name not in start_cone:
            continue
        kept.add(name)
        work.extend(net for pin, net in pins.items() if directions[master][pin] != "OUTPUT")

    summary = {
        "start_cone_cells": len(start_cone),
        "start_cells_left_dead": len(start_cone - kept),
        "new_registers": new_registers,
        "removed_registers": removed_registers,
        "changed_endpoints": changed_existing,
        "removed_endpoints": removed,
        "cone_cells": len(cone_cells),
        "cone_cells_by_master": {},
        "boundary_nets": len(boundary_nets),
    }
    for name in cone_cells:
        master = patched.cells[name][0]
        summary["cone_cells_by_master"][master] = summary["cone_cells_by_master"].get(master, 0) + 1
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print(f"eco cones: {len(new_registers)} new registers, {len(removed_registers)} removed registers, "
          f"{len(changed_existing)} changed endpoints, "
          f"{len(cone_cells)} cone cells, {len(boundary_nets)} cone inputs")


if __name__ == "__main__":
    main()
