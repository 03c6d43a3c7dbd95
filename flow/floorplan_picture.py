# ============================================================================
# floorplan_picture.py  Slices, RAMs, CAM regions and pins from a DEF
# ============================================================================

import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path      = sys.argv[1]
picture_path  = sys.argv[2]
picture_width = 1280
lef_dir       = os.environ["KIT_LEF_DIR"]

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

master_size  = {}
master_class = {}
for lef_path in glob.glob(os.path.join(lef_dir, "*.lef")):
    master = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS":
                master_class[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                master_size[master] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

units      = 1000
die        = None
regions    = {}
components = {}
pins       = {}
nets       = []

connection = re.compile(r"\( (\S+) (\S+) \)")
point      = re.compile(r"\( (-?\d+) (-?\d+) \)")
placement  = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

section     = None
pin_name    = None
net_members = None
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [tuple(map(int, p)) for p in point.findall(line)]
                die     = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue

        # Exclusive regions are written as FENCE
        if section == "REGIONS" and line.startswith("    - ") and "+ TYPE FENCE" in line:
            corners = [tuple(map(int, p)) for p in point.findall(line)]
            regions[line.split()[1]] = [corners[i] + corners[i + 1] for i in range(0, len(corners), 2)]

        elif section == "COMPONENTS" and line.startswith("    - "):
            words = line.split()
            found = placement.search(line)
            if found:
                components[words[1]] = (words[2], int(found.group(1)), int(found.group(2)), found.group(3))

        elif section == "PINS":
            if line.startswith("    - "):
                pin_name       = line.split()[1]
                pins[pin_name] = {"special": "+ SPECIAL" in line}
            elif pin_name:
                found = placement.search(line)
                if found:
                    pins[pin_name]["location"] = (int(found.group(1)), int(found.group(2)))

        # Connections only; the routing after them is skipped
        elif section == "NETS":
            if line.startswith("    - "):
                net_members = []
                nets.append(net_members)
            if net_members is not None:
                head, plus, _ = line.partition("+")
                net_members.extend(connection.findall(head))
                if plus or ";" in head:
                    net_members = None

print(f"floorplan_picture: {len(components)} components, {len(pins)} pins, "
      f"{len(regions)} regions, {len(nets)} nets", file=sys.stderr)

# ----------------------------------------------------------------------------
# Slice of each cell
# ----------------------------------------------------------------------------

SHARED      = "shared"
port_prefix = re.compile(r"^g_port\\?\[(\d+)\\?\]\.")
port_pin    = re.compile(r"^(?:port|fabric)(\d+)_")


def um(value):
    return round(value * units)


def footprint(master, x, y, orientation):
    width, height = master_size[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + um(width), y + um(height))


cells  = {}
macros = {}
for name, (master, x, y, orientation) in components.items():
    kind = master_class.get(master, "")
    if kind.startswith("BLOCK"):
        macros[name] = footprint(master, x, y, orientation)
    elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
        cells[name] = footprint(master, x, y, orientation)

owner = {}
for name in cells:
    found = port_prefix.match(name)
    if found:
        owner[name] = int(found.group(1))
    elif "." in name:
        owner[name] = SHARED
for name in pins:
    found = port_pin.match(name)
    owner["PIN " + name] = int(found.group(1)) if found else SHARED

# Synthesis flattens the logic and keeps hierarchical names on registers only,
# so every other cell takes the slice that most of its neighbours on small nets
# belong to. Clock, reset and scan enable nets would pull everything together.
fanout_limit = 32
neighbours   = collections.defaultdict(list)
for members in nets:
    if len(members) > fanout_limit:
        continue
    names = ["PIN " + pin if instance == "PIN" else instance for instance, pin in members]
    for name in names:
        if name in cells and name not in owner:
            neighbours[name].extend(other for other in names if other != name)

while True:
    claimed = {}
    for name, others in neighbours.items():
        if name in owner:
            continue
        votes = collections.Counter(owner[other] for other in others if other in owner)
        if votes:
            claimed[name] = votes.most_common(1)[0][0]
    if not claimed:
        break
    owner.update(claimed)

named     = sum(1 for name in cells if port_prefix.match(name))
unclaimed = sum(1 for name in cells if name not in owner)
print(f"floorplan_picture: {len(cells)} cells, {named} named by port, "
      f"{unclaimed} without a slice", file=sys.stderr)

# ----------------------------------------------------------------------------
# Layers and colours
# ----------------------------------------------------------------------------

# Layers are drawn in the order made, later ones over earlier ones
layout     = db.Layout()
layout.dbu = 1.0 / units
top        = layout.create_cell("picture")
styles     = []


def style(fill, frame=None, pattern=0, width=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, pattern, width))
    return index


slice_colours       = ["#4477aa", "#228833", "#ccbb44", "#ee6677"]
slice_layer         = {port: style(colour) for port, colour in enumerate(slice_colours)}
slice_layer[SHARED] = style("#bbbbbb")
ram_layer           = style("#303030", "#000000")
cam_layer           = style("#000000", "#000000", pattern=1, width=3)
die_layer           = style("#000000", "#606060", pattern=1, width=1)
spare_layer         = style("#ffffff", "#000000", width=1)

# Pin groups by interface
pin_groups = [
    ("port links", re.compile(r"^port\d+_"), "#aa3377"),
    ("fabric links", re.compile(r"^fabric\d+_(eg|in)_"), "#66ccee"),
    ("completions", re.compile(r"^fabric\d+_cpl_"), "#ee7733"),
    ("configuration", re.compile(r"^(cfg_|core_)"), "#000000"),
    ("triggers", re.compile(r"^aux_"), "#009988"),
    ("scan and test", re.compile(r"^(scan_|test_)"), "#888888"),
]
pin_layer = {label: style(colour) for label, pattern, colour in pin_groups}

text_layer     = style("#000000")
ram_text_layer = style("#ffffff")

font        = db.TextGenerator.default_generator()
font_height = font.height() * font.dbu()


def text(string, height, vertical=False):
    weight = 0.03 * height
    shape  = font.text(string, layout.dbu, height / font_height, False, weight, 2 * weight)
    shape.move(-shape.bbox().center().x, -shape.bbox().center().y)
    if vertical:
        shape.transform(db.Trans(db.Trans.R90))
    return shape


def put(layer, shape, x, y):
    shape.move(um(x), um(y))
    top.shapes(layer).insert(shape)
    return shape.bbox()


# ----------------------------------------------------------------------------
# Cells, RAMs and CAM regions
# ----------------------------------------------------------------------------

# Cells by slice
for name, box in cells.items():
    top.shapes(slice_layer[owner.get(name, SHARED)]).insert(box)

# RAMs by port and role
ram_role = [("u_queue", "queue"), ("u_way0_ram", "way 0"), ("u_way1_ram", "way 1")]
for name, box in macros.items():
    top.shapes(ram_layer).insert(box)
    port     = port_prefix.match(name)
    role     = next((label for key, label in ram_role if key in name), "RAM")
    label    = f"P{port.group(1)} {role}" if port else role
    vertical = box.height() > box.width()
    shape    = text(label, 0.45 * min(box.width(), box.height()) / units, vertical)
    put(ram_text_layer, shape, box.center().x / units, box.center().y / units)

# CAM regions
for name, rectangles in regions.items():
    for rectangle in rectangles:
        top.shapes(cam_layer).insert(db.Box(*rectangle))

# Spare groups, each as a square over its cells
spare_group = re.compile(r"^spare_(\d\d_\d\d|aux)_")
spare_boxes = {}
for name, box in cells.items():
    found = spare_group.match(name)
    if found:
        spare_boxes[found.group(1)] = spare_boxes.get(found.group(1), db.Box()) + box
for box in spare_boxes.values():
    centre = box.center()
    half   = um(1.8)
    top.shapes(spare_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
print(f"floorplan_picture: {len(spare_boxes)} spare groups", file=sys.stderr)

# ----------------------------------------------------------------------------
# Pins as ticks on the die edge
# ----------------------------------------------------------------------------

die_box = db.Box(*die)
top.shapes(die_layer).insert(die_box)
tick_length = um(4.0)
tick_width  = um(0.5)
for name, pin in pins.items():
    if pin["special"] or "location" not in pin:
        continue
    group = next((label for label, pattern, colour in pin_groups if pattern.match(name)), None)
    if group is None:
        continue
    x, y = pin["location"]
    distances = {
        "west": x - die_box.left, "east": die_box.right - x,
        "south": y - die_box.bottom, "north": die_box.top - y,
    }
    edge = min(distances, key=distances.get)
    if edge == "south":
        tick = db.Box(x - tick_width // 2, die_box.bottom - tick_length, x + tick_width // 2, die_box.bottom)
    elif edge == "north":
        tick = db.Box(x - tick_width // 2, die_box.top, x + tick_width // 2, die_box.top + tick_length)
    elif edge == "west":
        tick = db.Box(die_box.left - tick_length, y - tick_width // 2, die_box.left, y + tick_width // 2)
    else:
        tick = db.Box(die_box.right, y - tick_width // 2, die_box.right + tick_length, y + tick_width // 2)
    top.shapes(pin_layer[group]).insert(tick)

# ----------------------------------------------------------------------------
# Slice names, legend and scale bar
# ----------------------------------------------------------------------------

legend_height = 3.5
swatch        = 3.2
gap           = 5.0
row_pitch     = 6.5


def legend_width(label):
    return swatch + 1.5 + text(label, legend_height).bbox().width() / units


def legend_entry(layer, label, x, y):
    top.shapes(layer).insert(db.Box(um(x), um(y - swatch / 2), um(x + swatch), um(y + swatch / 2)))
    shape = text(label, legend_height)
    box   = put(text_layer, shape, x + swatch + 1.5 + shape.bbox().width() / units / 2, y)
    return box.right / units


# Each slice is named under the middle of its own RAMs
ram_centres = collections.defaultdict(list)
for name, box in macros.items():
    port = port_prefix.match(name)
    if port:
        ram_centres[int(port.group(1))].append(box.center().x / units)

row_y = (die_box.bottom - tick_length) / units - 1.5 - legend_height / 2
for port, centres in sorted(ram_centres.items()):
    label = f"port {port} slice"
    legend_entry(slice_layer[port], label, sum(centres) / len(centres) - legend_width(label) / 2, row_y)

# Legend
rows = [
    [(slice_layer[SHARED], "shared logic"), (ram_layer, "RAM"), (cam_layer, "CAM region"),
     (spare_layer, "spare group")],
    [(pin_layer[label], label) for label, pattern, colour in pin_groups],
]
row_y -= row_pitch + 1.0
scale_y = row_y
for row in rows:
    x = die_box.left / units
    for layer, label in row:
        x = legend_entry(layer, label, x, row_y) + gap
    row_y -= row_pitch

# Scale bar
scale       = 20.0
scale_right = die_box.right / units
scale_left  = scale_right - scale
top.shapes(text_layer).insert(db.Box(um(scale_left), um(scale_y - 0.4), um(scale_right), um(scale_y + 0.4)))
for end in (scale_left, scale_right):
    top.shapes(text_layer).insert(db.Box(um(end - 0.3), um(scale_y - 1.2), um(end + 0.3), um(scale_y + 1.2)))
shape = text(f"{scale:g} um", legend_height)
put(text_layer, shape, scale_left - 2.5 - shape.bbox().width() / units / 2, scale_y)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, pattern, width in styles:
    properties                = lay.LayerPropertiesNode()
    properties.source         = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color     = int(fill[1:], 16)
    properties.frame_color    = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width          = width
    view.insert_layer(view.end_layers(), properties)

extent         = top.bbox().enlarged(um(3.0), um(3.0))
picture_height = round(picture_width * extent.height() / extent.width())
view.save_image_with_options(picture_path, picture_width, picture_height, 0, 2, 0,
                             db.DBox(extent.left / units, extent.bottom / units,
                                     extent.right / units, extent.top / units), False)
print(f"floorplan_picture: wrote {picture_path}, {picture_width} x {picture_height} px", file=sys.stderr)
