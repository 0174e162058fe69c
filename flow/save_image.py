# Layout picture

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_solver": 0x9ecae1,
    "u_align": 0xa1d99b,
    "u_equalizer": 0xfdd0a2,
    "u_coef": 0xbcbddc,
    "u_capture": 0xf7e47a,
    "u_basis": 0x80cdc1,
    "u_regport": 0xd9b38c,
    "u_regfile": 0xc994c7,
    "u_control": 0x9e9ac8,
    "u_clocks": 0x636363,
}
OTHER_COLOUR = 0xd0d0d0
CLOCK_COLOUR = 0xd7191c
TRUNK_COLOUR = 0xe34a33
ROOT_DEPTH = 4
INK = 0x202020
CLOCK_CELLS = re.compile(r"^(clkbuf|clkload|clkdelay|clksplit|clkmacro|clkinv)")
LEFT_OUT = re.compile(r"^(FILLER|ANTENNA|TAP|PHY_)")
DRIVER_PINS = {"X", "Y", "Q", "GCLK"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "keepout": None, "nets": [], "clock_nets": []}
    section = None
    record = []
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and line[0] != " ":
                section = words[0]
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[-2])
                continue
            if section is None:
                continue
            record.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(record)
            record = []
            if section == "COMPONENTS":
                placed = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if placed:
                    name, master, x, y, orient = placed.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif section == "PINS":
                placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if placed and "USE SIGNAL" in text:
                    design["pins"].append((int(placed.group(1)), int(placed.group(2))))
            elif section == "BLOCKAGES" and "PLACEMENT" in text:
                design["keepout"] = [int(value) for value in re.findall(r"-?\d+", text)[-4:]]
            elif section == "NETS":
                read_net(text, design)
    return design


def read_net(text, design):
    head, _, options = text.partition(" + ")
    members = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
    if "USE CLOCK" not in options:
        design["nets"].append(members)
        return

    # Keep the wires of the clock nets routed with the wide rule, and the port nets
    # The nets from the leaf buffers to the registers are left out, because they cover the whole core.
    if "NONDEFAULTRULE" not in options and "( PIN " not in head:
        return
    wires = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", options)[1:]:
        points = []
        for x, y in POINT.findall(part.split("RECT")[0]):
            if not points:
                points.append((int(x), int(y)))
            else:
                last_x, last_y = points[-1]
                points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        if len(points) == 2 and points[0] != points[1]:
            wires.append(points)
    design["clock_nets"].append((re.findall(r"\( (\S+) (\S+) \)", head), wires))


def clock_depths(clock_nets):
    # Count the cells between each clock net and its port
    drivers = defaultdict(list)
    for index, (pins, _) in enumerate(clock_nets):
        for inst, pin in pins:
            if pin in DRIVER_PINS:
                drivers[inst].append(index)
    depth = {index: 0 for index, (pins, _) in enumerate(clock_nets) if any(inst == "PIN" for inst, _ in pins)}
    frontier = list(depth)
    while frontier:
        following = []
        for index in frontier:
            for inst, pin in clock_nets[index][0]:
                if pin in DRIVER_PINS:
                    continue
                for child in drivers.get(inst, []):
                    if child not in depth:
                        depth[child] = depth[index] + 1
                        following.append(child)
        frontier = following
    return depth


def assign_units(components, nets):
    # Name the unit of every cell
    # Most logic cells carry only a number from synthesis, so an unnamed cell takes the unit of most of its neighbours, in rounds out from the named registers.
    unit = {}
    for name, *_ in components:
        if name.startswith("u_"):
            unit[name] = name.split(".")[0]
    neighbours = defaultdict(list)
    for members in nets:
        if 1 < len(members) <= 32:
            for member in members:
                neighbours[member].extend(members)
    unknown = [name for name, *_ in components if name not in unit and not LEFT_OUT.match(name)]
    for _ in range(30):
        found = {}
        for name in unknown:
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        unknown = [name for name in unknown if name not in found]
    return unit


def label(layout, cell, layer, text, x, y, height, centred=True):
    shapes = db.TextGenerator.default_generator().text(text, layout.dbu, height)
    box = shapes.bbox()
    dx = x - (box.center().x if centred else box.left)
    dy = y - box.center().y
    cell.shapes(layer).insert(shapes.moved(dx, dy))


def add_layer(view, layout, colour, frame=None, width=1, pattern=0):
    index = layout.layer(db.LayerInfo(layout.layers() + 1, 0))
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def note_source(picture, definition):
    # Name the generating script in a text chunk right after the header
    text = f"Comment\0Drawn by flow/save_image.py from {os.path.basename(definition)}".encode()
    chunk = b"tEXt" + text
    block = struct.pack(">I", len(text)) + chunk + struct.pack(">I", zlib.crc32(chunk))
    with open(picture, "rb") as image:
        data = image.read()
    with open(picture, "wb") as image:
        image.write(data[:33] + block + data[33:])


def draw_review(definition, picture, width):
    sizes = lef_sizes([os.environ["SC_LEF"]])
    macro_sizes = lef_sizes(os.environ["ADDITIONAL_LEFS"].split())
    sizes.update(macro_sizes)
    print(f"reading {definition}")
    design = read_def(definition)
    if not design["components"] or not any(wires for _, wires in design["clock_nets"]):
        sys.exit(f"{definition} has no placed cells or no routed clock trunk")
    scale = 1000 / design["dbu"]
    components = design["components"]
    depth = clock_depths(design["clock_nets"])
    print(f"{len(components)} components, {len(design['clock_nets'])} clock trunk nets, depths " +
          ", ".join(f"{level}: {count}" for level, count in sorted(Counter(depth.values()).items())))
    unit = assign_units(components, design["nets"])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("review")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # Add the layers in drawing order
    unit_counts = Counter(unit.values())
    units = sorted(UNIT_COLOURS, key=lambda name: -unit_counts[name])
    layers = {name: add_layer(view, layout, UNIT_COLOURS[name]) for name in units}
    layers["other"] = add_layer(view, layout, OTHER_COLOUR)
    keepout_layer = add_layer(view, layout, 0x909090, INK, 1, 5)
    macro_layer = add_layer(view, layout, 0xf2f2f2, INK, 2)
    trunk_layer = add_layer(view, layout, TRUNK_COLOUR, width=1)
    root_layer = add_layer(view, layout, CLOCK_COLOUR, width=3)
    buffer_layer = add_layer(view, layout, 0x7f0000, width=1)
    pin_layer = add_layer(view, layout, INK)
    outline_layer = add_layer(view, layout, INK, width=2, pattern=1)
    ink_layer = add_layer(view, layout, INK)

    # Draw the standard cells by unit and the clock buffers on top
    cells = defaultdict(db.Region)
    counts = Counter()
    macros = []
    for name, master, x, y, orient in components:
        if LEFT_OUT.match(name) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(int(x * scale), int(y * scale), int(x * scale + w * 1000), int(y * scale + h * 1000))
        if master in macro_sizes:
            macros.append((name, master, box))
        elif CLOCK_CELLS.match(name):
            cells["clock"].insert(box)
            counts["clock"] += 1
        else:
            group = unit.get(name, "other")
            cells[group].insert(box)
            counts[group] += 1
    for group, region in cells.items():
        layer = buffer_layer if group == "clock" else layers.get(group, layers["other"])
        top.shapes(layer).insert(region.merged())
    print("cells by unit: " + ", ".join(f"{group} {count}" for group, count in counts.most_common()))

    # Draw the clock trunks, heavier from the ports to the first buffers
    for index, (_, wires) in enumerate(design["clock_nets"]):
        layer = root_layer if depth.get(index, ROOT_DEPTH + 1) <= ROOT_DEPTH else trunk_layer
        for start, end in wires:
            x0, x1 = sorted((int(start[0] * scale), int(end[0] * scale)))
            y0, y1 = sorted((int(start[1] * scale), int(end[1] * scale)))
            top.shapes(layer).insert(db.Box(x0, y0, x1, y1))

    # Outline the die, the keep-out and the macros
    die = db.Box(*[int(value * scale) for value in design["die"]])
    top.shapes(outline_layer).insert(db.Region(die) - db.Region(die.enlarged(-2500, -2500)))
    text_height = 24.0
    if design["keepout"]:
        keepout = db.Box(*[int(value * scale) for value in design["keepout"]])
        top.shapes(keepout_layer).insert(keepout)
        label(layout, top, ink_layer, "PLL keep-out", keepout.center().x, keepout.center().y, text_height)
    for name, master, box in macros:
        top.shapes(macro_layer).insert(box)
        short = name.replace(".u_macro", "").replace(".", "/")
        label(layout, top, ink_layer, short, box.center().x, box.center().y + 18000, text_height)
        label(layout, top, ink_layer, master.split("_")[3], box.center().x, box.center().y - 18000, text_height * 0.8)
    for x, y in design["pins"]:
        top.shapes(pin_layer).insert(db.Box(int(x * scale), int(y * scale), int(x * scale), int(y * scale)).enlarged(3000, 3000))

    # Draw the legend under the die
    entries = [(name, layers[name]) for name in units if counts[name]]
    entries += [("other logic", layers["other"]), ("clock buffers", buffer_layer),
                ("clock roots", root_layer), ("clock trunks", trunk_layer)]
    step = die.width() // 6
    for index, (text, layer) in enumerate(entries):
        x = die.left + (index % 6) * step
        y = die.bottom - 70000 - (index // 6) * 50000
        swatch = db.Box(x, y - 12000, x + 40000, y + 12000)
        if layer in (root_layer, trunk_layer):
            swatch = db.Box(x, y - 1500, x + 40000, y + 1500)
        top.shapes(layer).insert(swatch)
        label(layout, top, ink_layer, text, x + 55000, y, text_height, centred=False)
    label(layout, top, ink_layer, "nahanni_dpd, routed", die.left, die.top + 40000, text_height * 1.2, centred=False)

    # Save the picture at the die's aspect ratio with the legend
    # Oversampling smooths the labels but doubles the file, so the picture is drawn once at its own size.
    view.max_hier()
    frame = top.bbox().enlarged(20000, 20000)
    height = int(width * frame.height() / frame.width())
    view.save_image_with_options(picture, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
    note_source(picture, definition)
    print(f"wrote {picture}, {width} x {height} px")


def draw_cells(definition, picture):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # Read the placed DEF with the kit's LEFs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
    config.macro_resolution_mode = 1
    print(f"reading {definition}")
    view = lay.LayoutView()
    view.load_layout(definition, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))

    # Draw cell outlines and pins over a dark background, about 800 pixels wide
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 800, 615)
    note_source(picture, definition)
    print(f"wrote {picture}")


parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("picture")
parser.add_argument("--units", action="store_true", help="units, macros and clock trunks for review")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()
if arguments.units:
    draw_review(arguments.definition, arguments.picture, arguments.width)
else:
    draw_cells(arguments.definition, arguments.picture)
