import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# groups in legend order: name, fill colour
GROUPS = [
    ("lanes", "#1f6fd1"),
    ("ports", "#f08c1a"),
    ("cell write and banks", "#2fa84f"),
    ("link, queues and admission", "#d8343a"),
    ("egress", "#8a4fc4"),
    ("AHB and registers", "#8c5a3c"),
    ("SRAM macros", "#5b6770"),
    ("clock tree", "#111111"),
    ("logic of no unit", "#c8c8c8"),
    ("inserted buffers", "#cfc96b"),
    ("cells of an ECO", "#e0107a"),
    ("spare cells", "#00b8c8"),
]
GROUP_INDEX = {name: index for index, (name, colour) in enumerate(GROUPS)}

# Cells are far smaller than a pixel, so the buffers go underneath and the units show through them.
DRAWING_ORDER = ["inserted buffers", "logic of no unit", "lanes", "ports", "cell write and banks",
                 "link, queues and admission", "egress", "AHB and registers", "clock tree", "SRAM macros",
                 "cells of an ECO", "spare cells"]

UNITS = [
    (r"g_lane\[", "lanes"),
    (r"g_port\[", "ports"),
    (r"u_buffer\.(u_cell_write|g_bank\[)", "cell write and banks"),
    (r"u_buffer\.u_egress", "egress"),
    (r"u_buffer\.", "link, queues and admission"),
    (r"(u_ahb|u_regs|u_hreset_sync|u_core_reset_sync)\b", "AHB and registers"),
]
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|macro_clock_buffer|scan_leg|scan_trim)|_mux\.u_(mux|select_invert)$")
BUFFER_NAMES = re.compile(r"^(hold|rebuffer|load_slew|input|output|split|wire|max_cap|max_length|scan_in_buffer|scan_out_buffer)\d")

# Nets wider than this are clocks, resets or scan enables, which would join every unit to every other.
WIDEST_NET = 20


def fail(message):
    print(f"placement picture: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [None, None, None]
                elif name and words[0] == "CLASS":
                    sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name][0:2] = [float(words[1]), float(words[3])]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    nets = []
    section = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                    connecting = False
                continue
            if words[0] == "END":
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                if words[0] == "-":
                    components.append([words[1].replace("\\", ""), words[2], None])
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    components[-1][2] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
            else:
                if words[0] == "-":
                    nets.append([])
                    connecting = True
                if connecting:
                    text = line.split("+")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if inst != "PIN":
                            nets[-1].append(inst.replace("\\", ""))
                    if "+" in line or ";" in line:
                        connecting = False
    if units is None or die is None or not components:
        fail(f"{path} has no units, die area or components")
    if not nets:
        fail(f"{path} has no nets")
    return units, die, components, nets


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    parser.add_argument("--start", help="DEF of the start of an ECO, whose new cells are drawn on top")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef.split())
    units, die, components, nets = read_def(arguments.design)
    start_names = None
    if arguments.start:
        start_names = {name for name, master, place in read_def(arguments.start)[2]}

    # cells by kind, with fillers, taps and end caps left out
    cells = {}
    for name, master, place in components:
        if master not in sizes or sizes[master][0] is None:
            fail(f"{name} is a {master}, which no LEF gives a size")
        if place is None:
            fail(f"{name} is not placed")
        width, height, kind = sizes[master]
        kind = kind or ""
        if kind.startswith("BLOCK"):
            group = "SRAM macros"
        elif kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or kind.startswith("ENDCAP"):
            continue
        elif name.startswith("spare_"):
            group = "spare cells"
        elif CLOCK_NAMES.search(name) or master.startswith("ICG"):
            group = "clock tree"
        elif start_names is not None and name not in start_names:
            group = "cells of an ECO"
        elif BUFFER_NAMES.match(name):
            group = "inserted buffers"
        else:
            group = None
        cells[name] = [group, unit_of(name), place, width, height]

    # Synthesis leaves most gates with numbered names, so each takes the unit that most of its neighbours
    # have, spreading out from the named registers one step at a time.
    neighbours = collections.defaultdict(list)
    for net in nets:
        if 2 <= len(net) <= WIDEST_NET:
            for inst in net:
                if inst in cells:
                    neighbours[inst].extend(other for other in net if other != inst and other in cells)
    open_cells = [name for name, cell in cells.items() if cell[1] is None]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(cells[other][1] for other in neighbours[name] if cells[other][1])
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        for name, unit in found.items():
            cells[name][1] = unit
        open_cells = [name for name in open_cells if name not in found]

    # shapes, one layer per group
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    outline = layout.layer(100, 0)
    counts = collections.Counter()
    for name, (group, unit, place, width, height) in cells.items():
        group = group or unit or "logic of no unit"
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x + width * units), int(y + height * units))
        if group in ("cells of an ECO", "spare cells"):
            # a few pixels across, since a cell is far smaller than one
            box = box.enlarged(int(0.8 * units))
        top.shapes(layers[GROUP_INDEX[group]]).insert(box)
        counts[group] += 1
    x0, y0, x1, y1 = (int(value) for value in die)
    top.shapes(outline).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1),
                                        db.Point(x0, y0)], int(0.6 * units)))

    # title above and legend below the die, placed in screen pixels of the picture
    margin = (x1 - x0) // 50
    pixel = (x1 - x0 + 2 * margin) / arguments.width
    line = 18 * pixel
    columns = 3
    rows = -(-len(GROUPS) // columns)
    frame = db.Box(x0 - margin, y0 - margin - int((rows + 0.5) * line), x1 + margin, y1 + margin + int(1.5 * line))
    labels = layout.layer(101, 0)

    def write(text, x, y):
        label = db.Text(text, db.Trans(db.Point(int(x), int(y))))
        label.valign = db.Text.VAlignCenter
        top.shapes(labels).insert(label)

    write(arguments.title, x0, y1 + margin + 0.7 * line)
    entries = []
    shown = [group for group in GROUPS if (group[0] != "cells of an ECO" or start_names is not None)
             and (group[0] != "spare cells" or counts[group[0]] > 0)]
    for name, colour in shown:
        note = ", drawn beneath" if name == "inserted buffers" else ""
        entries.append(f"{name} ({counts[name]}{note})")
    # columns as wide as their longest entry, at about 7.5 pixels a character of the view's font
    offsets = [0.0]
    for column in range(columns - 1):
        longest = max(len(entry) for entry in entries[column::columns])
        offsets.append(offsets[-1] + (36 + 7.5 * longest) * pixel)
    for index, entry in enumerate(entries):
        row, column = divmod(index, columns)
        x = x0 + offsets[column]
        y = y0 - margin - (row + 0.7) * line
        top.shapes(layers[GROUP_INDEX[shown[index][0]]]).insert(db.Box(int(x), int(y - 5 * pixel), int(x + 14 * pixel), int(y + 5 * pixel)))
        write(entry, x + 20 * pixel, y)

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in DRAWING_ORDER:
        number = GROUP_INDEX[name]
        colour = GROUPS[number][1]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = 0x000000 if name == "SRAM macros" else int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source in (100, 101):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}/0"
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    height = int(round(arguments.width * frame.height() / frame.width()))
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
    print(f"{arguments.output}: {len(cells)} cells, " + ", ".join(f"{name} {counts[name]}" for name, colour in GROUPS))


if __name__ == "__main__":
    main()
