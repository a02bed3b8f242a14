# Layout picture by unit
import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units by top-level instance, in legend order
UNITS = [
    ("u_desc_parser", ["u_desc_parser"], 0x66C2A5),
    ("u_token_table", ["u_token_table"], 0xE5C494),
    ("u_seg_queue", ["u_seg_queue"], 0xB0B0E8),
    ("u_translator", ["u_translator"], 0xFC8D62),
    ("u_completion_tracker", ["u_completion_tracker"], 0x8DA0CB),
    ("u_staging_buffer", ["u_staging_buffer"], 0xFFD92F),
    ("u_sq_mux", ["u_sq_mux"], 0xA6D854),
    ("u_status_out", ["u_status_out"], 0xF4B6D2),
    ("u_apb_regs", ["u_apb_regs"], 0xB07CC6),
    ("u_host_*_slice", ["u_host_cmd_slice", "u_host_sts_slice"], 0x9ED8E8),
    ("u_drv_*_slice", ["u_drv_sq_slice", "u_drv_cq_slice", "u_drv_rd_slice", "u_drv_wr_slice"], 0xF2A541),
]
OTHER = ("reset synchronizers, not reached", 0xD0D0D0)
STRAPS = [("M6", "M6 power straps", 0xCDB994), ("M7", "M7 power straps", 0x9C9C9C)]
BUSES = [("read", "drv_rd_tdata to wd_in", 0x1F4FD0), ("write", "rd_out to drv_wr_tdata", 0xD01C1C)]
STAGING_UNIT = "u_staging_buffer"
READ_SLICE = "u_drv_rd_slice"
WRITE_SLICE = "u_drv_wr_slice"
READ_PORT = "drv_rd_tdata"
WRITE_PORT = "drv_wr_tdata"

REPEATER = r"(BUF|INV|HB)[0-9x]"

# A net with more pins than this (clock roots, resets, scan enable) is not walked
WALK_FANOUT = 40
WALK_DEPTH = 8

# The bitmap font draws a fixed number of pixels whatever the scale
FONT_WIDTH_PX = 8
FONT_HEIGHT_PX = 11

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("lefs_file", help="file with one LEF path a line: technology, cells and macros")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
options = parser.parse_args()


def say(message):
    print(f"picture: {message}", flush=True)


# Read the masters and layer widths from the LEFs
lefs = [Path(line.strip()) for line in Path(options.lefs_file).read_text().splitlines() if line.strip()]
for lef in lefs:
    if not lef.is_file():
        raise SystemExit(f"picture: missing {lef}")
masters = {}
layer_widths = {}
for lef in lefs:
    master = layer = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], {"class": "", "size": None, "width": None, "pins": {}})
        elif words[0] == "LAYER" and master is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and master is None and layer not in layer_widths:
            layer_widths[layer] = float(words[1])
        elif master is not None and words[0] == "CLASS":
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif master is not None and words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif master is not None and words[:2] == ["PROPERTY", "width"]:
            master["width"] = int(words[2])
        elif master is not None and words[0] == "PIN":
            pin = words[1]
        elif master is not None and words[0] == "DIRECTION":
            master["pins"][pin] = words[1]
say(f"read {len(masters)} masters and {len(layer_widths)} layer widths from {len(lefs)} LEFs")


# Read placement, straps and connections
def point_list(text):
    return re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text)


def def_sections(path, wanted):
    """Stripped lines of a DEF with the name of the section that holds them, for the wanted sections."""
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", text)
                if match:
                    section = match.group(1)
                else:
                    yield None, text
            elif text == f"END {section}":
                section = None
            elif section in wanted:
                yield section, text


components = {}
connections = {}
straps = defaultdict(list)
units = die = None
net = None
in_header = False
for section, text in def_sections(options.def_file, ("COMPONENTS", "SPECIALNETS", "NETS")):
    if section is None:
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            die = [int(value) for point in point_list(text) for value in point]
    elif section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    elif section == "SPECIALNETS":
        match = re.search(r"(?:ROUTED|NEW) (M6|M7) (\d+) \+ SHAPE STRIPE (.*)", text)
        if match and re.fullmatch(r"(\([^)]*\)\s*){2}", match.group(3)):
            straps[match.group(1)].append((int(match.group(2)), point_list(match.group(3))))
    elif section == "NETS":
        if text.startswith("- "):
            net = text.split()[1]
            connections[net] = []
            in_header = True
            text = text[len(net) + 2:]
        if in_header:
            header, plus, _ = text.partition("+")
            connections[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
            in_header = not plus
if units is None or die is None or len(die) != 4:
    raise SystemExit(f"picture: {options.def_file} has no UNITS or rectangular DIEAREA line")
missing = sorted({master for master, *_ in components.values()} - set(masters))
if missing:
    raise SystemExit(f"picture: no LEF defines {', '.join(missing[:5])}")
dbu = 1.0 / units
say(f"read {len(components)} components, {len(connections)} nets, "
    f"{sum(len(shapes) for shapes in straps.values())} M6 and M7 straps from {options.def_file}")


def box_of(name):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x * dbu, y * dbu, x * dbu + width, y * dbu + height)


def unit_of(name):
    if "." not in name:
        return None
    top = name.split(".", 1)[0]
    for unit, instances, _ in UNITS:
        if top in instances:
            return unit
    return OTHER[0]


# Find the macros and the logic cells
macros = sorted(name for name, (master, *_) in components.items() if masters[master]["class"] == "BLOCK")
pins_of = defaultdict(list)
for net_name, pins in connections.items():
    for instance, pin in pins:
        if instance != "PIN":
            pins_of[instance].append((net_name, pin))
logic = [name for name, (master, *_) in components.items()
         if masters[master]["class"] != "BLOCK" and name in pins_of]
say(f"{len(macros)} macros, {len(logic)} logic cells (cells without a signal net are fill, decap and taps)")

# Assign every logic cell to a unit
# A cell whose name has lost its hierarchy after flattening takes the unit of the named cells it
# reaches first through nets of up to 40 pins, by a walk in steps of one net from every named cell
# and macro at once. At each step a cell takes the unit that most of its already assigned
# neighbours hold, and a cell not reached in eight steps stays in the other group.
assigned = {name: unit_of(name) for name in logic + macros if unit_of(name)}
frontier = sorted(assigned)
reached = Counter({0: len(assigned)})
for depth in range(1, WALK_DEPTH + 1):
    votes = defaultdict(Counter)
    for name in frontier:
        for net_name, _ in pins_of[name]:
            pins = connections[net_name]
            if len(pins) > WALK_FANOUT:
                continue
            for neighbour, _ in pins:
                if neighbour != "PIN" and neighbour not in assigned:
                    votes[neighbour][assigned[name]] += 1
    frontier = []
    for name in sorted(votes):
        assigned[name] = max(sorted(votes[name]), key=lambda unit: votes[name][unit])
        frontier.append(name)
    reached[depth] = len(frontier)
    if not frontier:
        break
unreached = [name for name in logic if name not in assigned]
shares = Counter(assigned.get(name, OTHER[0]) for name in logic)
say("cells by unit: " + ", ".join(f"{unit} {shares[unit]}" for unit in [unit for unit, _, _ in UNITS] + [OTHER[0]]))
say("cells by walk step: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(reached.items()) if count)
    + f"; {len(unreached)} not reached")

# Find the staging bus nets
# The search starts from the nets on the data pins of the staging macros (the pin buses as wide as
# the word), on the data bits of the drive read and write slices and on the drive data ports, and
# goes on through buffers and inverters, so that every repeated stretch of a bus is drawn.
staging = [name for name in macros if unit_of(name) == STAGING_UNIT]
bus_nets = {}
for name in staging:
    master = masters[components[name][0]]
    for net_name, pin in pins_of[name]:
        bus = pin.split("[")[0]
        if sum(1 for other in master["pins"] if other.split("[")[0] == bus) == master["width"]:
            bus_nets.setdefault(net_name, "read" if master["pins"][pin] == "INPUT" else "write")
data_width = sum(1 for pins in connections.values() for instance, pin in pins
                 if instance == "PIN" and pin.startswith(READ_PORT + "["))
slice_bit = re.compile(rf"({READ_SLICE}|{WRITE_SLICE})\.(?:main|skid)_data\\\[(\d+)\\\]")
for net_name, pins in connections.items():
    for instance, pin in pins:
        data_bit = slice_bit.match(instance)
        if data_bit and int(data_bit.group(2)) < data_width and pin not in ("CLK", "SE", "SI"):
            bus_nets.setdefault(net_name, "read" if data_bit.group(1) == READ_SLICE else "write")
        elif instance == "PIN" and pin.split("[")[0] in (READ_PORT, WRITE_PORT):
            bus_nets.setdefault(net_name, "read" if pin.startswith(READ_PORT) else "write")
direct = len(bus_nets)
pending = sorted(bus_nets)
while pending:
    net_name = pending.pop()
    if len(connections[net_name]) > WALK_FANOUT:
        continue
    for instance, _ in connections[net_name]:
        if instance == "PIN" or not re.match(REPEATER, components[instance][0]):
            continue
        for other, _ in pins_of[instance]:
            if other not in bus_nets:
                bus_nets[other] = bus_nets[net_name]
                pending.append(other)
counts = Counter(bus_nets.values())
say(f"staging bus nets ({data_width} bits a port): {counts['read']} toward the macros and {counts['write']} toward the drive write port "
    f"({direct} on the macro, slice and port pins, {len(bus_nets) - direct} behind repeaters)")

# Read the routes of the bus nets
routes = defaultdict(list)
route_statements = 0
for _, text in def_sections(options.def_file, ("NETS",)):
    if text.startswith("- "):
        net = text.split()[1]
    for metal, rest in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+([^+;]*)", text):
        route_statements += 1
        if net in bus_nets:
            routes[net].append((metal, point_list(rest.split("RECT")[0])))
routed = sorted(routes)
say(f"{len(routed)} bus nets routed, {sum(len(shapes) for shapes in routes.values())} route statements")
if route_statements and not routed:
    raise SystemExit("picture: the DEF is routed but no staging bus net has a route")
if not route_statements:
    say("the DEF holds no signal routes, so the picture shows placement and straps only")

# Build the picture
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
drawn = []


def layer(name, fill, frame=None, pattern=0, line_width=1):
    index = layout.layer(len(drawn) + 1, 0)
    drawn.append((len(drawn) + 1, name, fill, frame if frame is not None else fill, pattern, line_width))
    return top.shapes(index)


die_box = db.DBox(die[0] * dbu, die[1] * dbu, die[2] * dbu, die[3] * dbu)
scale = options.width / (die_box.width() + 6.0)
pixel = 1.0 / scale
line_height = FONT_HEIGHT_PX * 1.45 * pixel
legend_rows = 5
legend_height = (legend_rows + 1) * line_height
view_box = db.DBox(die_box.left - 3.0, die_box.bottom - legend_height - 2.0, die_box.right + 3.0, die_box.top + 3.0)

# Shade the cells by unit
# Each unit's cells are merged and closed over 0.6 um, so that the fill and decap cells between
# them do not break the shading into dots.
cells = defaultdict(db.Region)
for name in logic:
    unit = assigned.get(name, OTHER[0])
    cells[unit].insert(box_of(name).to_itype(layout.dbu))
closing = round(0.6 / layout.dbu)
for unit, _, colour in [(OTHER[0], None, OTHER[1])] + UNITS:
    shapes = layer(unit, colour)
    if unit in cells:
        shapes.insert(cells[unit].merged().sized(closing).sized(-closing))

# Place the macros, the straps and the bus wires
macro_fill = layer("macro", 0xFFFFFF)
for name in macros:
    macro_fill.insert(box_of(name))
for metal, _, colour in STRAPS:
    shapes = layer(metal, colour)
    for width, ((x0, y0), (x1, y1)) in straps[metal]:
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        box = db.Box(int(x0), int(y0), int(x1), int(y1)).enlarged(width // 2, width // 2)
        shapes.insert(box.to_dtype(dbu))
wire_shapes = {kind: layer(kind, colour) for kind, _, colour in BUSES}
for net_name in routed:
    shapes = wire_shapes[bus_nets[net_name]]
    for metal, points in routes[net_name]:
        half = round(layer_widths.get(metal, 0.02) / dbu / 2)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                box = db.Box(min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y))
                shapes.insert(box.enlarged(half, half).to_dtype(dbu))
            previous = (x, y)

# Outline and name the macros
# Each macro is named by its instance inside the unit (u_bank0_high gives BANK0 / HIGH), and the
# label sits on a white box so that the wires over the macro do not hide it.
frames = layer("macro outline", 0xFFFFFF, 0x000000, pattern=1, line_width=2)
label_backs = layer("label back", 0xFFFFFF)
labels = layer("label", 0x000000, 0xFFFFFF)
frames.insert(die_box)
for name in macros:
    box = box_of(name)
    frames.insert(box)
    words = name.split(".")[1].removeprefix("u_").split("_")
    height = len(words) * FONT_HEIGHT_PX * pixel
    width = max(len(word) for word in words) * FONT_WIDTH_PX * pixel
    middle = box.center()
    label_backs.insert(db.DBox(middle.x - width / 2 - 2 * pixel, middle.y - height / 2 - 2 * pixel,
                               middle.x + width / 2 + 2 * pixel, middle.y + height / 2 + 2 * pixel))
    for row, word in enumerate(words):
        y = middle.y + height / 2 - (row + 0.5) * FONT_HEIGHT_PX * pixel
        text = db.DText(word.upper(), db.DTrans(middle.x, y))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        labels.insert(text)

# Draw the legend below the die
entries = [(unit, colour) for unit, _, colour in UNITS] + [OTHER]
entries += [(label, colour) for _, label, colour in STRAPS + (BUSES if routed else [])]
swatch = 2.0 * FONT_HEIGHT_PX * pixel
left = die_box.left
swatch_layers = {}
for start in range(0, len(entries), legend_rows):
    column = entries[start:start + legend_rows]
    for row, (label, colour) in enumerate(column):
        y = die_box.bottom - 2.0 - (row + 0.5) * line_height
        if colour not in swatch_layers:
            swatch_layers[colour] = layer(f"legend {colour:06x}", colour, 0x000000)
        swatch_layers[colour].insert(db.DBox(left, y - swatch / 4, left + swatch, y + swatch / 4))
        text = db.DText(label, db.DTrans(left + swatch + 4 * pixel, y))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        labels.insert(text)
    left += swatch + (4 + FONT_WIDTH_PX * (max(len(label) for label, _ in column) + 3)) * pixel

# Render the picture
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, name, fill, frame, pattern, line_width in drawn:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("text-point-mode", "false")
view.max_hier()
height = round(view_box.height() * scale)
view.save_image_with_options(options.png_file, options.width, height, 0, 1, 0, view_box, False)
say(f"wrote {options.png_file}, {options.width} x {height} pixels, {Path(options.png_file).stat().st_size // 1024} kB")
