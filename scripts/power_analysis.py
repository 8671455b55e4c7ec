#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib

MACROS = ("fakeram7_256x256", "fakeram7_256x32", "fakeregfile_64x64")
STANDARD_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
TOLERANCE = 0.005

UNITS = [
    ("lane write", r"g_lane\[\d+\]\.u_lane\.u_write\."),
    ("lane store", r"g_lane\[\d+\]\.u_lane\.u_store\."),
    ("lane read", r"g_lane\[\d+\]\.u_lane\."),
    ("deskew", r"g_port\[\d+\]\.u_port\.u_deskew\."),
    ("descrambler and decoder", r"g_port\[\d+\]\.u_port\.u_(descramble|decode)\."),
    ("FCS and classifier", r"g_port\[\d+\]\.u_port\.u_(fcs|classify)\."),
    ("packer", r"g_port\[\d+\]\.u_port\.u_packer\."),
    ("cell write", r"u_buffer\.u_cell_write\."),
    ("cell banks", r"u_buffer\.g_bank\[\d+\]\.u_cell_bank\."),
    ("links and free list", r"u_buffer\.(u_link|u_alloc|g_bank\[\d+\]\.u_link_ram)\."),
    ("admission and pause", r"u_buffer\.u_(admit|pause)\."),
    ("queues", r"u_buffer\.u_queue\."),
    ("egress", r"u_buffer\.u_egress\."),
    ("registers and AHB-Lite", r"u_(regs|ahb)\."),
    ("clocks and resets", r"(g_lane\[\d+\]\.u_rx_(clock_mux|reset_sync)|u_core_clock_mux|u_hclk_mux"
                          r"|u_core_reset_sync|u_hreset_sync)\."),
]

# the summary classes of the hold buffer record
HOLD_CLASSES = [
    ("scan hop, flops on two leaves", ["scan hop, two leaves"]),
    ("scan hop, flops on one leaf", ["scan hop, one leaf"]),
    ("scan hop, from scan_in or after a lockup latch", ["scan hop, from scan_in", "scan hop, other launch",
                                                         "scan hop, after lockup latch"]),
    ("macro inputs, bank 0 to 3", ["macro input, bank 0", "macro input, bank 1", "macro input, bank 2",
                                   "macro input, bank 3"]),
    ("macro inputs, lane stores", ["macro input, lane stores"]),
    ("lane input registers", ["lane input register"]),
    ("synchronizer stages", ["synchronizer stage"]),
    ("other register to register", ["register to register"]),
    ("output ports and gate inputs", ["output port", "logic input", "clock gate enable"]),
    ("other classes", ["scan hop, into lockup latch", "scan hop, to scan_out", "macro input, other",
                       "Gray pointer register", "input port to register"]),
]

WIDTH_BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, None)]


def cannot_run(message):
    print(f"power analysis: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not path or not os.path.isfile(path):
        cannot_run(f"missing file {path or '(not given)'}")
    with open(path) as handle:
        return handle.read()


def base_cell(cell):
    return cell.split("_ASAP7")[0]


def cell_kind(cell):
    name = base_cell(cell)
    if cell in MACROS:
        return "macro"
    if name.startswith(("SDFH", "DFF")):
        return "flop"
    if name.startswith(("DLL", "DHL")):
        return "latch"
    if name.startswith("ICG"):
        return "gate"
    return "logic"


def is_buffer(cell):
    return base_cell(cell).startswith(("BUF", "HB"))


def is_inverter(cell):
    return base_cell(cell).startswith(("INV", "CKINV"))


def is_mux_like(cell):
    return base_cell(cell).startswith(("AO", "OA", "MUX"))


def is_two_input_gate(cell):
    return re.match(r"(AND|OR|NAND|NOR)2", base_cell(cell)) is not None


def read_lefs(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"area": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    cannot_run(f"{path}:{number}: cannot read SIZE")
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        cannot_run(f"{path} holds no module header")
    body = text[header.end():]
    if body.count("endmodule") != 1:
        cannot_run(f"{path} must hold exactly one module")
    body = body[:body.index("endmodule")]

    instances = {}
    ports = {"input": set(), "output": set()}
    aliases = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)\s*,?")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", statement)
            if not match:
                cannot_run(f"{path}: cannot read declaration '{statement[:80]}'")
            if keyword in ports:
                name = unescape(match.group(4))
                if match.group(1):
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    ports[keyword].update(f"{name}[{index}]" for index in range(low, high + 1))
                else:
                    ports[keyword].add(name)
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not match:
                cannot_run(f"{path}: cannot read '{statement[:80]}'")
            aliases[unescape(match.group(2))] = unescape(match.group(1))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            cannot_run(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin in connection.finditer(connections):
            net = pin.group(2)
            if not net or re.match(r"\d+'[bh]", net):
                continue
            if not net.startswith("{"):
                pins[pin.group(1)] = unescape(net)
                continue
            # a bus is connected most significant bit first
            members = re.findall(r"\\\S+\s|[^,\s{}]+", net)
            for index, member in enumerate(reversed(members)):
                if not re.match(r"\d+'[bh]", member):
                    pins[f"{pin.group(1)}[{index}]"] = unescape(member)
        if connection.sub("", connections).strip():
            cannot_run(f"{path}: cannot read the connections of {unescape(name)}")
        instances[unescape(name)] = (cell, pins)

    if aliases:
        for cell, pins in instances.values():
            for pin, net in pins.items():
                pins[pin] = aliases.get(net, net)
    if not instances:
        cannot_run(f"{path} holds no instance")
    return instances, ports


def read_instance_table(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        cannot_run(f"{path} does not begin with the instance table's header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            cannot_run(f"{path}:{number}: cannot read '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            cannot_run(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        table[fields[0]] = (fields[1], internal, switching, leakage)
    return table


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = read_text(path).splitlines()
    code = None
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            code = code or number
            continue
        # the figures come first, and the code that applies them follows them
        if code:
            cannot_run(f"{path}:{code}: cannot read '{lines[code - 1][:80]}'")
        match = pattern.match(line)
        if not match:
            cannot_run(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            cannot_run(f"{path}:{number}: cannot read '{line[:80]}'")
    if not activity:
        cannot_run(f"{path} holds no pin activity")
    return activity


def read_hold_table(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:4] != ["buffer", "master", "stage", "class"]:
        cannot_run(f"{path} does not begin with the hold buffer table's header")
    classes = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 4:
            cannot_run(f"{path}:{number}: cannot read '{line[:80]}'")
        summary = None
        detail = re.sub(r"macro input, lane \d+$", "macro input, lane stores", fields[3].replace(", past logic", ""))
        for title, members in HOLD_CLASSES:
            if detail in members:
                summary = title
        if summary is None:
            cannot_run(f"{path}:{number}: unknown hold buffer class '{fields[3]}'")
        classes[fields[0]] = (fields[1], summary)
    return classes


def liberty_groups(text, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                yield match.group(1).strip(), text[match.end():position]
                break
        else:
            cannot_run(f"Liberty group {keyword} ({match.group(1)}) is not closed")


class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        # Liberty energy is capacitance times voltage squared, so its unit follows the capacitance unit
        match = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", self.text)
        if not match or match.group(1).lower() not in ("ff", "pf"):
            cannot_run(f"{path} states no capacitive_load_unit in ff or pf")
        self.farad = 1e-15 if match.group(1).lower() == "ff" else 1e-12
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", self.text)
        self.voltage = float(voltage.group(1)) if voltage else None

    def cell(self, name):
        for argument, body in liberty_groups(self.text, "cell"):
            if argument == name:
                return body
        cannot_run(f"{self.path} holds no cell {name}")

    def pin_capacitance(self, cell, pin):
        for argument, body in liberty_groups(self.cell(cell), "pin"):
            match = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
            if argument == pin and match:
                return float(match.group(1)) * self.farad
        cannot_run(f"{self.path} gives no capacitance for pin {pin} of {cell}")

    def power_groups(self, cell):
        groups = []
        for pin, body in liberty_groups(self.cell(cell), "pin"):
            for _, content in liberty_groups(body, "internal_power"):
                related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", content)
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", content)
                tables = {}
                for edge in ("rise_power", "fall_power"):
                    found = list(liberty_groups(content, edge))
                    values = re.search(r"values\s*\((.*?)\)", found[0][1], re.S) if found else None
                    if not values:
                        cannot_run(f"{self.path}: internal power of {cell} pin {pin} has no {edge} values")
                    rows = [[float(number) for number in row.split(",")]
                            for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", found[0][1])
                    slews = [float(number) for number in index.group(1).split(",")] if index else None
                    tables[edge] = (slews, rows)
                groups.append({"pin": pin, "related": related.group(1) if related else None,
                               "when": when.group(1) if when else None, "tables": tables})
        return groups


def holds(condition, state):
    if condition is None:
        return True
    expression = condition.replace("*", " and ").replace("+", " or ").replace("!", " not ")
    if re.search(r"[^\w\s()]", expression):
        cannot_run(f"cannot read the Liberty condition '{condition}'")
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"and", "or", "not"}
    if not names <= set(state):
        return None
    return eval(expression, {"__builtins__": {}}, {name: bool(state[name]) for name in names})


def table_value(table, slew):
    slews, rows = table
    if slews is None or len(rows[0]) == 1 and len(rows) == 1:
        return rows[0][0]
    column = [row[0] for row in rows] if len(rows) == len(slews) else rows[0]
    if slew <= slews[0]:
        return column[0]
    for index in range(1, len(slews)):
        if slew <= slews[index]:
            share = (slew - slews[index - 1]) / (slews[index] - slews[index - 1])
            return column[index - 1] + share * (column[index] - column[index - 1])
    return column[-1]


def clock_energy(groups, states, slew, arcs=()):
    # one clock cycle, rise and fall, averaged over the given states of the other pins
    totals = []
    for state in states:
        total = 0.0
        for group in groups:
            on_clock_pin = group["pin"] == "CLK" and group["related"] is None
            on_arc = (group["pin"], group["related"]) in arcs
            if not (on_clock_pin or on_arc) or holds(group["when"], state) is not True:
                continue
            total += sum(table_value(group["tables"][edge], slew) for edge in ("rise_power", "fall_power"))
        totals.append(total)
    return sum(totals) / len(totals)


def macro_clock_energy(liberty, cell):
    energies = {}
    for group in liberty.power_groups(cell):
        if group["related"] is None and group["pin"] in ("clk", "rclk", "wclk"):
            rise = table_value(group["tables"]["rise_power"], 0.0)
            fall = table_value(group["tables"]["fall_power"], 0.0)
            energies[group["pin"]] = (rise + fall) / 2 * liberty.farad
    if not energies:
        cannot_run(f"{liberty.path} gives no internal power on a clock pin of {cell}")
    return energies


def rst_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def register_name(name):
    name = re.sub(r"\$\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def width_bin(width):
    for low, high in WIDTH_BINS:
        if width >= low and (high is None or width <= high):
            return f"{low}+" if high is None else (f"{low}" if low == high else f"{low}-{high}")


def main():
    parser = argparse.ArgumentParser(description="power and cells of a routed layout by group, unit and class")
    parser.add_argument("--instances", required=True, help="the sign-off command's per-instance power table")
    parser.add_argument("--activity", required=True, help="the sign-off command's pin activity of the workload run")
    parser.add_argument("--report", required=True, help="the sign-off command's report.json of the run")
    parser.add_argument("--netlist", required=True, help="the final Verilog netlist of the layout")
    parser.add_argument("--hold-table", required=True, help="hold buffers by class (make hold-buffers)")
    parser.add_argument("--limits", required=True, help="the limits TOML that states the SRAM power")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--clocks", default="core_clk hclk rxclk[*]", help="the functional clock ports")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="clock slew in ps for the Liberty figures")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    arguments = parser.parse_args()

    lef_paths = [os.path.join(arguments.platform, "lef", name) for name in STANDARD_LEFS]
    lef_paths += [os.path.join(arguments.platform, "lef", f"{macro}.lef") for macro in MACROS]
    lefs = read_lefs(lef_paths)
    instances, ports = read_netlist(arguments.netlist)
    table = read_instance_table(arguments.instances)
    activity = read_activity(arguments.activity)
    hold_classes = read_hold_table(arguments.hold_table)
    try:
        report = json.loads(read_text(arguments.report))
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        cannot_run(f"{arguments.report} is not a sign-off report ({error})")
    try:
        limits = tomllib.loads(read_text(arguments.limits))
        stated = {macro: float(limits["power"]["macro_mw"][macro]) * 1e-3 for macro in MACROS}
    except (tomllib.TOMLDecodeError, KeyError) as error:
        cannot_run(f"{arguments.limits} states no SRAM power for every macro ({error})")

    # the netlist and the power table must hold the same cells
    for name, (cell, pins) in instances.items():
        if cell not in lefs:
            cannot_run(f"no LEF holds {cell} of {name}")
        if name not in table:
            cannot_run(f"the power table has no line for {name}")
        if table[name][0] != cell:
            cannot_run(f"{name} is {cell} in the netlist and {table[name][0]} in the power table")
    physical = collections.Counter()
    for name, (cell, *values) in table.items():
        if name in instances:
            continue
        if not PHYSICAL.match(cell):
            cannot_run(f"{name} ({cell}) is in the power table but not in the netlist")
        if any(values):
            cannot_run(f"physical cell {name} has power in the table")
        physical[cell] += 1
    power_items = [item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])]
    if not any(f"corner {arguments.corner}" in text for text in power_items):
        cannot_run(f"the power check of {arguments.report} does not name the corner {arguments.corner}")

    # connectivity
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = lefs[cell]["pins"]
        for pin, net in pins.items():
            if pin not in directions:
                cannot_run(f"{cell} has no pin {pin} ({name})")
            if directions[pin] == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def output_nets(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if lefs[cell]["pins"][pin] == "OUTPUT"]

    def behind_buffers(net):
        for _ in range(50):
            source = driver.get(net)
            if not source or not is_buffer(instances[source[0]][0]):
                return net
            net = instances[source[0]][1]["A"]
        return net

    # clock network, traced from the functional clock ports as the timer does
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.clocks.split()]
    roots = [port for port in sorted(ports["input"]) if any(pattern.match(port) for pattern in patterns)]
    if not roots:
        cannot_run(f"no input port matches the clocks '{arguments.clocks}'")
    clock_root = {}
    clock_cells = set()
    gated = set()
    sink_clock = {}
    front = [(root, root, False) for root in roots]
    for root, _, _ in front:
        clock_root[root] = root
    while front:
        net, root, behind_gate = front.pop()
        for name, pin in loads[net]:
            cell = instances[name][0]
            kind = cell_kind(cell)
            if kind in ("flop", "latch", "macro"):
                sink_clock[(name, pin)] = root
                if behind_gate:
                    gated.add(name)
                continue
            if kind == "gate" and pin != "CLK":
                continue
            clock_cells.add(name)
            for output in output_nets(name):
                if output not in clock_root:
                    clock_root[output] = root
                    front.append((output, root, behind_gate or kind == "gate"))

    # spare flops have their clock pins tied
    flops = sorted(name for name, (cell, _) in instances.items()
                   if cell_kind(cell) == "flop" and not name.startswith("spare_"))
    for name in flops:
        if (name, "CLK") not in sink_clock:
            cannot_run(f"flop {name} has no functional clock")
        for pin in ("CLK", "QN"):
            if f"{name}.{pin}" not in activity:
                cannot_run(f"the activity has no figure for {name}.{pin}")

    # power groups, formed as the sign-off command forms them
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind == "macro":
            group = "macros (Liberty)"
        elif name in clock_cells:
            group = "clock network"
        elif kind in ("flop", "latch"):
            group = "registers"
        else:
            group = "combinational"
        groups[group][0] += 1
        for index in range(3):
            groups[group][index + 1] += table[name][index + 1]
    macro_counts = collections.Counter(cell for cell, _ in instances.values() if cell in MACROS)
    stated_total = sum(stated[macro] * count for macro, count in macro_counts.items())

    signoff = {
        "clock network": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "macros": figures["macro_power_mw"],
    }
    rows = []
    misses = []
    totals = [0, 0.0, 0.0, 0.0]
    for group in ("clock network", "registers", "combinational", "macros (Liberty)"):
        count, internal, switching, leakage = groups[group]
        totals = [totals[0] + count, totals[1] + internal, totals[2] + switching, totals[3] + leakage]
        total = internal + switching + leakage
        reference = signoff.get(group)
        compared = ""
        if reference is not None:
            compared = f"{reference:.3f}"
            if abs(total * 1e3 - reference) > TOLERANCE * reference:
                misses.append(f"{group}: {total * 1e3:.3f} mW against the sign-off's {reference:.3f} mW")
        rows.append([group, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), compared])
    macro_total = groups["macros (Liberty)"][1] + groups["macros (Liberty)"][2] + groups["macros (Liberty)"][3]
    rows.append(["SRAM power stated for sign-off", sum(macro_counts.values()), "", "", "", milliwatts(stated_total),
                 ""])
    rows.append(["macros with stated SRAM power", "", "", "", "", milliwatts(macro_total + stated_total),
                 f"{signoff['macros']:.3f}"])
    if abs((macro_total + stated_total) * 1e3 - signoff["macros"]) > TOLERANCE * signoff["macros"]:
        misses.append(f"macros: {(macro_total + stated_total) * 1e3:.3f} mW against the sign-off's "
                      f"{signoff['macros']:.3f} mW")
    grand = totals[1] + totals[2] + totals[3] + stated_total
    rows.append(["total", f"{totals[0]:,}", milliwatts(totals[1]), milliwatts(totals[2]), milliwatts(totals[3]),
                 milliwatts(grand), f"{figures['power_mw']:.3f}"])
    for label, value, key in (("total", grand, "power_mw"), ("internal", totals[1], "internal_power_mw"),
                              ("switching", totals[2], "switching_power_mw"),
                              ("leakage", totals[3], "leakage_power_mw")):
        if abs(value * 1e3 - figures[key]) > TOLERANCE * figures[key]:
            misses.append(f"{label}: {value * 1e3:.3f} mW against the sign-off's {figures[key]:.3f} mW")

    print(f"Generated by scripts/power_analysis.py (make power-analysis) from sign-off run {arguments.run} on layout "
          f"{arguments.layout}, at corner {arguments.corner} on the workload run's activity.")
    print()
    print("Power by group")
    print("--------------")
    print()
    print(rst_table(["group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                     "sign-off (mW)"], rows))
    print()
    difference = round(grand * 1e3 - figures["power_mw"], 3) + 0.0
    print(f"The groups add up to {grand * 1e3:.3f} mW against the sign-off's {figures['power_mw']:.3f} mW, a "
          f"difference of {difference:+.3f} mW. Leakage is {totals[3] * 1e3:.3f} mW against "
          f"{figures['leakage_power_mw']:.3f} mW.")
    print()

    # macro clock pins
    liberty_dir = os.path.join(arguments.platform, "lib", "NLDM")
    rows = []
    for macro in MACROS:
        members = sorted(name for name, (cell, _) in instances.items() if cell == macro)
        energies = macro_clock_energy(Liberty(os.path.join(liberty_dir, f"{macro}.lib")), macro)
        liberty_power = sum(sum(table[name][1:]) for name in members)
        clock_part = 0.0
        drivers = {}
        for name in members:
            for pin, energy in energies.items():
                figure = activity.get(f"{name}.{pin}")
                if figure is None:
                    cannot_run(f"the activity has no figure for {name}.{pin}")
                clock_part += figure[0] * energy
                root = sink_clock.get((name, pin))
                if root is None:
                    cannot_run(f"macro clock pin {name}.{pin} has no functional clock")
                drivers.setdefault(pin, set()).add("rxclk" if root.startswith("rxclk") else root)
        enables = [pin for pin in ("ce_in", "ren_in", "wen_in") if pin in instances[members[0]][1]]
        duty = []
        for pin in enables:
            values = [activity.get(f"{name}.{pin}", (None, None))[1] for name in members]
            if None in values:
                cannot_run(f"the activity has no figure for the {pin} pins of {macro}")
            duty.append(f"{pin} {100 * sum(values) / len(values):.1f}%")
        energy_text = ", ".join(f"{pin} {energy * 1e12:.3f}" for pin, energy in sorted(energies.items()))
        clock_text = ", ".join(f"{pin} {', '.join(sorted(clocks))}" for pin, clocks in sorted(drivers.items()))
        rows.append([macro, len(members), clock_text, energy_text, milliwatts(liberty_power), milliwatts(clock_part),
                     milliwatts(liberty_power - clock_part),
                     milliwatts(stated[macro] * len(members)), ", ".join(duty)])
    print("Macro power by kind")
    print("-------------------")
    print()
    print(rst_table(["macro", "count", "clock pins", "pJ a clock edge", "Liberty (mW)", "clock pins (mW)",
                     "other pins and leakage (mW)", "stated (mW)", "enable asserted"], rows))
    print()
    print("The clock pin part is the pin's toggle rate in the activity times the Liberty energy of an edge. The "
          "stated power is the limits' SRAM figure, which the sign-off adds to the Liberty power. The enable "
          "column gives the share of time that each enable pin is asserted.")
    print()

    # cell roles
    flop_set = set(flops)
    output_inverters = {}
    for name, (cell, pins) in instances.items():
        if is_inverter(cell):
            source = driver.get(pins.get("A"))
            if source and source[0] in flop_set and source[1] == "QN":
                output_inverters.setdefault(source[0], []).append(name)

    def enable_mux(flop):
        pins = instances[flop][1]
        own = {pins["QN"]} | {instances[inverter][1]["Y"] for inverter in output_inverters.get(flop, [])}
        net = pins.get("D")
        for _ in range(50):
            source = driver.get(net)
            if not source:
                return None
            cell = instances[source[0]][0]
            if is_buffer(cell) or is_inverter(cell):
                net = instances[source[0]][1]["A"]
                continue
            break
        if not source or not is_mux_like(cell):
            return None
        mux = source[0]
        for pin, net in instances[mux][1].items():
            if lefs[cell]["pins"][pin] != "INPUT":
                continue
            if net in own or behind_buffers(net) in own:
                return mux
            before = driver.get(behind_buffers(net))
            if before and is_two_input_gate(instances[before[0]][0]):
                for gate_pin, gate_net in instances[before[0]][1].items():
                    if gate_pin != "Y" and behind_buffers(gate_net) in own:
                        return mux
        return None

    loop_mux = {}
    for flop in flops:
        if flop not in gated:
            mux = enable_mux(flop)
            if mux:
                loop_mux[flop] = mux
    mux_cells = set(loop_mux.values())
    inverter_cells = {name for names in output_inverters.values() for name in names}

    scan_cells = set()
    for port in ("scan_en", "scan_clk"):
        if port not in ports["input"]:
            cannot_run(f"the netlist has no input port {port}")
        front = [port]
        while front:
            net = front.pop()
            for name, _ in loads[net]:
                cell = instances[name][0]
                if name not in scan_cells and name not in clock_cells and (is_buffer(cell) or is_inverter(cell)) \
                        and name not in hold_classes:
                    scan_cells.add(name)
                    front.extend(output_nets(name))
    for name, (cell, pins) in instances.items():
        # a spare buffer has no output net
        if is_buffer(cell) and name not in hold_classes and "Y" in pins:
            targets = loads[pins["Y"]]
            if targets and all(pin == "SI" for _, pin in targets):
                scan_cells.add(name)

    def port_buffer(name, pins):
        if "A" not in pins or "Y" not in pins:
            return False
        if behind_buffers(pins["A"]) in ports["input"]:
            return True
        net = pins["Y"]
        for _ in range(50):
            if net in ports["output"]:
                return True
            targets = loads[net]
            if len(targets) != 1 or not is_buffer(instances[targets[0][0]][0]):
                return False
            net = instances[targets[0][0]][1]["Y"]
        return False

    role = {}
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind == "macro":
            role[name] = "macro"
        elif kind == "flop":
            role[name] = "scan flops" if "SI" in pins else "flops without scan"
        elif kind == "latch":
            role[name] = "lockup latches"
        elif kind == "gate":
            role[name] = "clock gates"
        elif name in clock_cells:
            role[name] = "clock tree buffers and muxes"
        elif name in hold_classes:
            if hold_classes[name][0] != cell:
                cannot_run(f"hold buffer {name} is {cell} here and {hold_classes[name][0]} in the hold table")
            role[name] = "hold: " + hold_classes[name][1]
        elif name in scan_cells:
            role[name] = "scan enable, scan clock and chain buffers"
        elif is_buffer(cell) and port_buffer(name, pins):
            role[name] = "port buffers"
        elif is_buffer(cell):
            role[name] = "repair buffers"
        elif name in inverter_cells:
            role[name] = "flop output inverters"
        elif name in mux_cells:
            role[name] = "enable muxes"
        elif base_cell(cell).startswith("TIE"):
            role[name] = "tie cells"
        else:
            role[name] = "other logic"
    found = set(hold_classes) & set(instances)
    if len(found) != len(hold_classes):
        cannot_run(f"{len(hold_classes) - len(found)} buffers of the hold table are not in the netlist")

    order = ["scan flops", "flops without scan", "lockup latches", "clock gates", "clock tree buffers and muxes"]
    order += ["hold: " + title for title, _ in HOLD_CLASSES]
    order += ["scan enable, scan clock and chain buffers", "port buffers", "repair buffers", "flop output inverters",
              "enable muxes", "tie cells", "other logic"]
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, _) in instances.items():
        if role[name] == "macro":
            continue
        for key in [role[name]] + (["SLVT"] if cell.endswith("_SL") else []):
            entry = classes[key]
            entry[0] += 1
            entry[1] += lefs[cell]["area"]
            entry[2] += sum(table[name][1:])
            entry[3] += table[name][3]
    rows = []
    for title in order:
        count, area, power, leakage = classes[title]
        if count or not title.startswith("hold: "):
            rows.append([title, f"{count:,}", f"{area:,.1f}", milliwatts(power), milliwatts(leakage)])
    placed, area, power, leakage = (sum(classes[title][index] for title in order) for index in range(4))
    rows.append(["placed standard cells", f"{placed:,}", f"{area:,.1f}", milliwatts(power), milliwatts(leakage)])
    slvt = classes["SLVT"]
    rows.append([f"of which SLVT ({100 * slvt[0] / placed:.2f}% of cells)", f"{slvt[0]:,}", f"{slvt[1]:,.1f}",
                 milliwatts(slvt[2]), milliwatts(slvt[3])])
    hold_total = [sum(classes[t][index] for t in order if t.startswith("hold: ")) for index in range(3)]
    print("Cells by class")
    print("--------------")
    print()
    print(rst_table(["class", "cells", "area (um2)", "power (mW)", "of which leakage (mW)"], rows))
    print()
    print(f"Each cell is counted once, in the first class that fits, in the order of the table. The hold buffers "
          f"({hold_total[0]:,} cells, {hold_total[1]:,.1f} um2, {hold_total[2] * 1e3:.3f} mW) carry the classes of "
          f"the hold table, matched by name and master. {len(output_inverters):,} flops drive "
          f"{len(inverter_cells):,} output inverters. {len(loop_mux):,} flops that no clock gate drives take an "
          f"enable through {len(mux_cells):,} muxes.")
    print()
    difference_cells = placed - figures["placed_cells"]
    difference_area = round(area - figures["cell_area_um2"], 2) + 0.0
    print(f"The sign-off counts {figures['placed_cells']:,} placed cells and {figures['cell_area_um2']:,.1f} um2 of "
          f"cell area, against {placed:,} and {area:,.1f} um2 here ({difference_cells:+d} cells, "
          f"{difference_area:+.2f} um2). Both leave out the {sum(macro_counts.values())} macros and the "
          f"{sum(physical.values()):,} fill and tap cells of the layout, which draw no power in the table.")
    print()
    if abs(difference_cells) > TOLERANCE * figures["placed_cells"]:
        misses.append(f"placed cells: {placed} against the sign-off's {figures['placed_cells']}")
    if abs(difference_area) > TOLERANCE * figures["cell_area_um2"]:
        misses.append(f"cell area: {area:.1f} um2 against the sign-off's {figures['cell_area_um2']:.1f} um2")

    # units, with logic that has no name of its own given to the unit whose registers it feeds
    named_unit = {}
    for name in instances:
        if "." in name:
            unit = unit_of(name)
            if unit is None:
                cannot_run(f"no unit matches instance {name}")
            named_unit[name] = unit
    own_lines = {"clock tree buffers and muxes": "clock tree", "scan enable, scan clock and chain buffers": "scan",
                 "port buffers": "port buffers", "repair buffers": "repair buffers", "lockup latches": "scan"}

    def line_of(name):
        if name in named_unit:
            return named_unit[name]
        if role[name].startswith("hold: "):
            return "hold buffers"
        return own_lines.get(role[name])

    def passes(name):
        return name not in named_unit and cell_kind(instances[name][0]) == "logic"

    def neighbours_forward(name):
        return [target for net in output_nets(name) for target, _ in loads[net]]

    def neighbours_backward(name):
        cell, pins = instances[name]
        return [driver[net][0] for pin, net in pins.items()
                if lefs[cell]["pins"][pin] == "INPUT" and net in driver]

    def attribute(start, neighbours):
        result = {}
        for first in start:
            if first in result:
                continue
            found = {first: []}
            stack = [(first, iter(neighbours(first)))]
            while stack:
                node, pending = stack[-1]
                descended = False
                for other in pending:
                    if other in named_unit:
                        found[node].append((1, named_unit[other]))
                    elif passes(other) and other not in found:
                        if other in result:
                            if result[other]:
                                found[node].append((result[other][0] + 1, result[other][1]))
                        else:
                            found[other] = []
                            stack.append((other, iter(neighbours(other))))
                            descended = True
                            break
                if descended:
                    continue
                stack.pop()
                candidates = found.pop(node)
                best = None
                if candidates:
                    depth = min(candidate[0] for candidate in candidates)
                    votes = collections.Counter(unit for level, unit in candidates if level == depth)
                    best = (depth, sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0])
                result[node] = best
                if stack and best:
                    found[stack[-1][0]].append((best[0] + 1, best[1]))
        return result

    unnamed = [name for name in instances if line_of(name) is None]
    forward = attribute(unnamed, neighbours_forward)
    backward = attribute([name for name in unnamed if not forward.get(name)], neighbours_backward)
    unit_lines = {}
    unplaced = 0
    for name in instances:
        line = line_of(name)
        if line is None:
            best = forward.get(name) or backward.get(name)
            line = best[1] if best else "no unit reached"
            unplaced += best is None
        unit_lines[name] = line

    rows = []
    unit_power = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, _) in instances.items():
        entry = unit_power[unit_lines[name]]
        entry[0] += cell_kind(cell) != "macro"
        entry[1] += cell_kind(cell) == "flop"
        if cell_kind(cell) == "macro":
            entry[4] += sum(table[name][1:])
        else:
            entry[2] += lefs[cell]["area"]
            entry[3] += sum(table[name][1:3])
            entry[5] += table[name][3]
    line_order = [unit for unit, _ in UNITS] + ["clock tree", "hold buffers", "repair buffers", "port buffers",
                                                 "scan", "no unit reached"]
    for unit in sorted(unit_power, key=line_order.index):
        cells, flop_count, area, dynamic, macro, leakage = unit_power[unit]
        rows.append([unit, f"{cells:,}", f"{flop_count:,}", f"{area:,.1f}", milliwatts(dynamic), milliwatts(leakage),
                     milliwatts(macro), milliwatts(dynamic + leakage + macro),
                     f"{100 * (dynamic + leakage + macro) / grand:.1f}"])
    rows.append(["SRAM power stated for sign-off", "", "", "", "", "", milliwatts(stated_total),
                 milliwatts(stated_total), f"{100 * stated_total / grand:.1f}"])
    rows.append(["total", f"{placed:,}", f"{len(flops):,}", f"{sum(entry[2] for entry in unit_power.values()):,.1f}",
                 milliwatts(sum(entry[3] for entry in unit_power.values())),
                 milliwatts(sum(entry[5] for entry in unit_power.values())),
                 milliwatts(sum(entry[4] for entry in unit_power.values()) + stated_total), milliwatts(grand), "100.0"])
    print("Power by unit")
    print("-------------")
    print()
    print(rst_table(["unit", "cells", "flops", "area (um2)", "cells dynamic (mW)", "cells leakage (mW)",
                     "macros (mW)", "total (mW)", "share (%)"], rows))
    print()
    print("A unit is named by the instance's hierarchy. Logic without a name of its own goes to the unit of the "
          "registers that it feeds at the fewest levels (the majority at that level), or, if it feeds none, to the "
          "unit of the registers that feed it. Clock tree, hold, repair and port buffers and the scan distribution "
          f"have lines of their own. {unplaced} cells reach no register either way.")
    print()

    # flop clock pins
    per_master = collections.defaultdict(lambda: {"idle": [], "busy": [], "rate": []})
    for flop in flops:
        cell = instances[flop][0]
        output = activity[f"{flop}.QN"][0]
        if sink_clock[(flop, "CLK")] == arguments.core_clock and flop not in gated:
            key = "idle" if output == 0 else "busy"
            per_master[cell][key].append(table[flop][1])
            if output:
                per_master[cell]["rate"].append(output)
    if arguments.core_clock not in roots or arguments.core_clock not in activity:
        cannot_run(f"the core clock {arguments.core_clock} is not a traced clock with an activity figure")
    frequency = activity[arguments.core_clock][0] / 2
    cycle_energy = {cell: sum(entry["idle"]) / len(entry["idle"]) / frequency
                    for cell, entry in per_master.items() if entry["idle"]}
    fallback = cycle_energy.get("SDFHx1_ASAP7_75t_L")
    if fallback is None:
        cannot_run("no idle SDFHx1_ASAP7_75t_L flop on a free-running core clock to take a clock pin energy from")

    def clock_pin_power(flop):
        energy = cycle_energy.get(instances[flop][0], fallback)
        return energy * activity[f"{flop}.CLK"][0] / 2

    rows = []
    for cell in sorted(per_master, key=lambda cell: -len(per_master[cell]["idle"]) - len(per_master[cell]["busy"])):
        idle, busy, rate = per_master[cell]["idle"], per_master[cell]["busy"], per_master[cell]["rate"]
        if len(idle) + len(busy) < 10:
            continue
        idle_mean = sum(idle) / len(idle) if idle else None
        busy_mean = sum(busy) / len(busy) if busy else None
        rows.append([cell, len(idle), f"{idle_mean * 1e6:.3f}" if idle else "", len(busy),
                     f"{busy_mean * 1e6:.3f}" if busy else "",
                     f"{sum(rate) / len(rate) / 1e6:.1f}" if rate else "",
                     f"{cycle_energy[cell] * 1e15:.3f}" if cell in cycle_energy else ""])
    leaf_switching = 0.0
    leaf_sinks = 0
    for name in clock_cells:
        if cell_kind(instances[name][0]) == "gate":
            continue
        for net in output_nets(name):
            sinks = [target for target, pin in loads[net] if cell_kind(instances[target][0]) == "flop"]
            if sinks and clock_root.get(net) == arguments.core_clock and not any(target in gated for target in sinks):
                leaf_switching += table[name][2]
                leaf_sinks += len(loads[net])
    print("Flop clock pins")
    print("---------------")
    print()
    print(f"Flops on the free-running core clock ({frequency / 1e9:.2f} GHz in the workload run), by master. A flop is "
          f"idle when its output never changes in the run.")
    print()
    print(rst_table(["master", "idle flops", "idle, internal (uW)", "toggling flops", "toggling, internal (uW)",
                     "toggling, output (M/s)", "idle, fJ a clock cycle"], rows))
    print()
    if leaf_sinks:
        print(f"The leaf nets of the free-running core clock add {leaf_switching / leaf_sinks * 1e6:.3f} uW a sink in "
              f"switching power ({leaf_sinks:,} sinks, {leaf_switching * 1e3:.3f} mW in the clock network group), "
              f"which the table leaves out.")
        print()

    # clock gate against flop clock pins, from the Liberty
    candidates = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_SEQ_LVT_{arguments.corner}_nldm_*.lib")))
    if not candidates:
        cannot_run(f"no LVT sequential Liberty of corner {arguments.corner} in {liberty_dir}")
    liberty = Liberty(candidates[0])
    if liberty.voltage is None:
        cannot_run(f"{liberty.path} states no nom_voltage")
    flop_states = [{"D": data, "QN": 1 - data, "SE": 0, "SI": scan} for data in (0, 1) for scan in (0, 1)]
    flop_internal = clock_energy(liberty.power_groups("SDFHx1_ASAP7_75t_L"), flop_states, arguments.clock_slew)
    gate_groups = liberty.power_groups("ICGx1_ASAP7_75t_L")
    gate_on = clock_energy(gate_groups, [{"ENA": 1, "SE": 0, "GCLK": 0}], arguments.clock_slew,
                           arcs=(("GCLK", "CLK"),))
    gate_off = clock_energy(gate_groups, [{"ENA": 0, "SE": 0, "GCLK": 0}], arguments.clock_slew)
    if flop_internal <= 0 or gate_on <= 0:
        cannot_run(f"{liberty.path} gives no clock energy for SDFHx1 or ICGx1")
    flop_pin = liberty.pin_capacitance("SDFHx1_ASAP7_75t_L", "CLK")
    gate_pin = liberty.pin_capacitance("ICGx1_ASAP7_75t_L", "CLK")
    flop_total = flop_internal * liberty.farad + flop_pin * liberty.voltage ** 2
    rows = []
    for label, internal, capacitance, cell in (("SDFHx1, data steady", flop_internal, flop_pin, "SDFHx1_ASAP7_75t_L"),
                                               ("ICGx1, enabled", gate_on, gate_pin, "ICGx1_ASAP7_75t_L"),
                                               ("ICGx1, disabled", gate_off, gate_pin, "")):
        total = internal * liberty.farad + capacitance * liberty.voltage ** 2
        rows.append([label, f"{internal * liberty.farad * 1e15:.3f}", f"{capacitance * 1e15:.3f}",
                     f"{capacitance * liberty.voltage ** 2 * 1e15:.3f}", f"{total * 1e15:.3f}",
                     f"{total / flop_total:.2f}", f"{lefs[cell]['area']:.4f}" if cell else ""])
    measured = [table[name][1] / activity[f"{name}.CLK"][0] * 2 for name, (cell, _) in instances.items()
                if cell == "ICGx1_ASAP7_75t_L"]
    print("Clock gate cost")
    print("---------------")
    print()
    print(f"Energy of a clock cycle from {os.path.basename(liberty.path)}, at a clock slew of "
          f"{arguments.clock_slew:g} ps. The internal energy sums rise and fall on both supplies, as the power "
          f"analysis does, and that of the enabled gate includes its GCLK output arc. The clock pin is charged at "
          f"{liberty.voltage:g} V from its Liberty capacitance, without wire. The area is the LEF's.")
    print()
    print(rst_table(["cell", "internal (fJ)", "CLK pin (fF)", "CLK pin (fJ)", "total (fJ)", "flop clock pins",
                     "area (um2)"], rows))
    print()
    if measured:
        print(f"In the power table, the {len(measured)} ICGx1 cells of the layout take "
              f"{sum(measured) / len(measured) * 1e15:.3f} fJ of internal energy a core clock cycle on average, and an "
              f"idle SDFHx1 flop {fallback * 1e15:.3f} fJ.")
        print()

    # clock gating coverage
    coverage = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0, 0])
    registers = collections.defaultdict(list)
    for flop in flops:
        unit = unit_lines[flop]
        entry = coverage[unit]
        entry[0] += 1
        power = clock_pin_power(flop)
        if flop in gated:
            entry[1] += 1
        elif flop in loop_mux:
            entry[2] += 1
            entry[4] += power
        else:
            entry[3] += 1
            entry[5] += power
        registers[register_name(flop)].append(flop)
    for name, (cell, _) in instances.items():
        if cell_kind(cell) == "gate":
            coverage[unit_lines[name]][6] += 1
    rows = []
    for unit in sorted(coverage, key=line_order.index):
        count, gated_count, loop_count, free, loop_power, free_power, gates = coverage[unit]
        rows.append([unit, f"{count:,}", gates, f"{gated_count:,}", f"{loop_count:,}", milliwatts(loop_power),
                     f"{free:,}", milliwatts(free_power)])
    sums = [sum(entry[index] for entry in coverage.values()) for index in range(7)]
    rows.append(["total", f"{sums[0]:,}", sums[6], f"{sums[1]:,}", f"{sums[2]:,}", milliwatts(sums[4]),
                 f"{sums[3]:,}", milliwatts(sums[5])])
    print("Clock gating by unit")
    print("--------------------")
    print()
    print(rst_table(["unit", "flops", "clock gates", "behind a gate", "enable loop", "enable loop, clock pins (mW)",
                     "free-running", "free-running, clock pins (mW)"], rows))
    print()
    print("A flop is behind a gate when a clock gate lies on its clock path. A flop that no gate drives takes its "
          "enable through a loop when the first logic cell before its D (past buffers and inverters) is an AND-OR or "
          "OR-AND cell, one of whose inputs comes back from the flop's own QN or output inverter, directly or through "
          "one two-input gate. The clock pin power is the idle energy of the flop's master (that of SDFHx1 where the "
          "master has no idle flop on the core clock) times its clock rate.")
    print()

    histogram = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0])
    for name, members in registers.items():
        width = len(members)
        entry = histogram[width_bin(width)]
        looped = [flop for flop in members if flop in loop_mux]
        if looped:
            entry[0] += 1
            entry[1] += len(looped)
            entry[2] += sum(clock_pin_power(flop) for flop in looped)
            entry[3] += sum(table[flop][1] for flop in looped)
        entry[4] += sum(flop in gated for flop in members)
        entry[5] += sum(flop not in gated and flop not in loop_mux for flop in members)
    rows = []
    for low, high in WIDTH_BINS:
        label = width_bin(low)
        entry = histogram[label]
        rows.append([label, f"{entry[0]:,}", f"{entry[1]:,}", milliwatts(entry[2]), milliwatts(entry[3]),
                     f"{entry[4]:,}", f"{entry[5]:,}"])
    totals = [sum(entry[index] for entry in histogram.values()) for index in range(6)]
    rows.append(["all", f"{totals[0]:,}", f"{totals[1]:,}", milliwatts(totals[2]), milliwatts(totals[3]),
                 f"{totals[4]:,}", f"{totals[5]:,}"])
    print("Clock gating by register width")
    print("------------------------------")
    print()
    print(f"A register is the set of flops that share a name but for the last bit index ({len(registers):,} "
          f"registers). Width is its number of flops.")
    print()
    print(rst_table(["width (bits)", "enable registers", "enable loop flops", "their clock pins (mW)",
                     "their internal (mW)", "flops behind a gate", "free-running flops"], rows))
    print()

    families = collections.defaultdict(lambda: [set(), 0, 0.0])
    for flop in loop_mux:
        register = register_name(flop)
        entry = families[re.sub(r"\[\d+\]", "[*]", register)]
        entry[0].add(register)
        entry[1] += 1
        entry[2] += clock_pin_power(flop)
    rows = []
    for family, (members, count, power) in sorted(families.items(), key=lambda item: -item[1][2])[:15]:
        rows.append([family, len(members), f"{count / len(members):.1f}", f"{count:,}", milliwatts(power)])
    print("Largest enable registers")
    print("------------------------")
    print()
    print("Enable loop flops by register name with every index replaced by an asterisk, the 15 with the most clock "
          "pin power.")
    print()
    print(rst_table(["register", "registers", "mean width (bits)", "enable loop flops", "clock pins (mW)"], rows))
    print()

    if misses:
        for miss in misses:
            print(f"power analysis: differs from the sign-off by more than {100 * TOLERANCE:g}%: {miss}",
                  file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
