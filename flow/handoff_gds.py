# ============================================================================
# handoff_gds.py  Hand-off GDS read back against abstract and DEF
# ============================================================================

import collections
import fractions
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree

import pya

started = time.time()
results = []

SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_USES   = ("POWER", "GROUND")

DEF_ORIENTS = {
    "N":  pya.Trans.R0,
    "W":  pya.Trans.R90,
    "S":  pya.Trans.R180,
    "E":  pya.Trans.R270,
    "FN": pya.Trans.M90,
    "FW": pya.Trans.M45,
    "FS": pya.Trans.M0,
    "FE": pya.Trans.M135,
}


class InputError(Exception):
    pass


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        raise InputError("no setting " + name)
    return value


def existing(path):
    if not os.path.isfile(path):
        raise InputError("missing file " + path)
    return path


# Each input is read once; a failed read fails every check that needs it
cache = {}


def once(function):
    def wrapper():
        if function.__name__ not in cache:
            try:
                cache[function.__name__] = (True, function())
            except Exception as error:
                cache[function.__name__] = (False, error)
        ok, value = cache[function.__name__]
        if not ok:
            raise value
        return value
    return wrapper


def verdict(item, ok, detail):
    print("readback %-22s %s  %s" % (item, "PASS" if ok else "FAIL", detail))
    sys.stdout.flush()
    results.append((item, ok))


def run(item, check):
    try:
        ok, detail = check()
    except Exception as error:
        ok, detail = False, "%s: %s" % (type(error).__name__, error)
    verdict(item, ok, detail)


def microns(value):
    return "%.3f" % float(value)


def box_text(box):
    return "(%d %d %d %d)" % (box.left, box.bottom, box.right, box.top)


# ----------------------------------------------------------------------------
# Kit layer tables
# ----------------------------------------------------------------------------

@once
def kit_tables():
    technologies = glob.glob(os.path.join(setting("PLATFORM_DIR"), "KLayout", "*.lyt"))
    if len(technologies) != 1:
        raise InputError("expected one technology file in the kit, found %d" % len(technologies))
    technology = xml.etree.ElementTree.parse(technologies[0]).getroot()

    # LEF layer names to GDS numbers, as the kit's DEF reader maps them
    names   = {}
    mapping = technology.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.fullmatch(r"\s*layer_map\((.*)\)\s*", mapping, re.S)
    if entries is None:
        raise InputError("layer map of the technology file: " + mapping[:80])
    for entry in re.findall(r"'([^']*)'", entries.group(1)):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if match is None:
            raise InputError("layer map entry " + entry)
        names[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise InputError("the technology file names no layer properties file")
    properties_file = existing(os.path.join(os.path.dirname(technologies[0]), properties_name))
    defined         = set(names.values())
    sources         = [source.text or "" for source in xml.etree.ElementTree.parse(properties_file).iter("source")]
    for source in sources:
        match = re.fullmatch(r"\s*(?:\S+\s+)?(\d+)/(\d+)(?:@\d+)?\s*", source)
        if match is None:
            raise InputError("layer properties source " + source)
        defined.add((int(match.group(1)), int(match.group(2))))
    if not sources or not names:
        raise InputError("empty layer tables in the kit")
    return names, defined, len(sources), len(names)


def gds_layer(name):
    names = kit_tables()[0]
    if name not in names:
        raise InputError("the kit's layer map has no layer " + name)
    return names[name]


# ----------------------------------------------------------------------------
# GDS and LEF
# ----------------------------------------------------------------------------

@once
def layout():
    gds_file = os.environ.get("READBACK_GDS") or os.path.join(setting("HANDOFF_DIR"), setting("DESIGN_TOP") + ".gds")
    layout   = pya.Layout()
    layout.read(existing(gds_file))
    return layout


def gds_per_micron():
    per_micron = 1 / fractions.Fraction(repr(layout().dbu))
    if per_micron.denominator != 1:
        raise InputError("database unit %s um is not a whole fraction of a micron" % layout().dbu)
    return per_micron


def to_gds(value, per_unit):
    scaled = fractions.Fraction(value) * per_unit
    if scaled.denominator != 1:
        raise InputError("coordinate %s is off the GDS grid" % value)
    return int(scaled)


def macro_box(lef_file, macro):
    size   = None
    inside = False
    with open(existing(lef_file)) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["SIZE"]:
                match = re.fullmatch(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;\s*", line)
                if match is None:
                    raise InputError("SIZE line of %s: %s" % (macro, line.strip()))
                size = match.groups()
            elif inside and words[:1] == ["ORIGIN"] and [float(word) for word in words[1:3]] != [0, 0]:
                raise InputError("ORIGIN of %s is not 0 0" % macro)
    if size is None:
        raise InputError("no SIZE of MACRO %s in %s" % (macro, lef_file))
    per_micron = gds_per_micron()
    return pya.Box(0, 0, to_gds(size[0], per_micron), to_gds(size[1], per_micron)), size


def top_cell():
    tops = layout().top_cells()
    if len(tops) != 1 or tops[0].name != setting("DESIGN_TOP"):
        raise InputError("top cells " + " ".join(cell.name for cell in tops))
    return tops[0]


def count_shapes(iterator):
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def shape_boxes(shapes, transformation=None):
    boxes  = []
    others = 0
    for shape in shapes.each():
        if shape.is_text():
            continue
        polygon = shape.polygon
        if polygon is None or not polygon.is_box():
            others += 1
            continue
        box = polygon.bbox()
        boxes.append(box.transformed(transformation) if transformation else box)
    return boxes, others


# ----------------------------------------------------------------------------
# Final DEF
# ----------------------------------------------------------------------------

# Sections read statement by statement; the others are passed over
DEF_READ     = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
DEF_SECTIONS = DEF_READ + ("NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "NETS", "GROUPS", "FILLS",
                           "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "SLOTS", "PINPROPERTIES",
                           "COMPONENTMASKSHIFT", "BEOLSTYLES")


@once
def def_file():
    path       = existing(setting("HANDOFF_DEF"))
    ram_master = setting("RAM_MASTER")
    units      = None
    section    = None
    counted    = 0
    statement  = []
    statements = {name: [] for name in DEF_READ}
    done       = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise InputError("line %d: %s" % (number, line.strip()))
                    units = int(words[3])
                elif words[0] in DEF_SECTIONS:
                    section = words[0]
                    counted = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                continue
            if words == ["END", section]:
                if statement:
                    raise InputError("line %d: statement without its end in %s" % (number, section))
                if section in DEF_READ and counted is not None and len(statements[section]) != counted:
                    raise InputError("%s holds %d statements, its header says %d"
                                   % (section, len(statements[section]), counted))
                done.add(section)
                section = None
                if done >= {"COMPONENTS", "PINS", "SPECIALNETS"}:
                    break
                continue
            if section not in DEF_READ:
                continue
            if not statement and words[0] != "-":
                raise InputError("line %d: %s" % (number, line.strip()))
            statement.extend(words)
            if statement[-1] == ";":
                # Of the components only the RAM instances are kept
                if section != "COMPONENTS" or (len(statement) > 2 and statement[2] == ram_master):
                    statements[section].append(statement)
                else:
                    statements[section].append(None)
                statement = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in done:
            raise InputError("no complete %s section in %s" % (name, path))
    if units is None:
        raise InputError("no UNITS in " + path)
    statements["COMPONENTS"] = [words for words in statements["COMPONENTS"] if words]
    return units, statements


def def_scale():
    units, statements = def_file()
    return gds_per_micron() / units


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def groups(words):
    # Splits a statement at its '+' keywords
    parts = []
    for word in words:
        if word == "+":
            parts.append([])
        elif parts:
            parts[-1].append(word)
    if words[-1] == ";" and parts:
        parts[-1] = parts[-1][:-1] if parts[-1][-1:] == [";"] else parts[-1]
    return parts


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise InputError("point at " + " ".join(words[index:index + 4]))
    return fractions.Fraction(words[index + 1]), fractions.Fraction(words[index + 2])


def def_box(layer_boxes, layer, x1, y1, x2, y2):
    layer_boxes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


# ----------------------------------------------------------------------------
# Via geometry of the DEF and of the kit's technology LEF
# ----------------------------------------------------------------------------

@once
def vias():
    units, statements = def_file()
    geometry = {}
    for words in statements["VIAS"]:
        name        = words[1]
        rule        = {}
        layer_boxes = {}
        for part in groups(words):
            keyword, arguments = part[0], part[1:]
            if keyword == "RECT":
                x1, y1 = point(arguments, len(arguments) - 8)
                x2, y2 = point(arguments, len(arguments) - 4)
                def_box(layer_boxes, arguments[0], x1, y1, x2, y2)
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[keyword] = arguments
            elif keyword in ("PATTERN", "MASK"):
                continue
            else:
                raise InputError("via %s: %s" % (name, keyword))
        if "VIARULE" in rule:
            cut_x, cut_y = (fractions.Fraction(value) for value in rule["CUTSIZE"])
            space_x, space_y = (fractions.Fraction(value) for value in rule["CUTSPACING"])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
            enclosure = [fractions.Fraction(value) for value in rule["ENCLOSURE"]]
            origin    = [fractions.Fraction(value) for value in rule.get("ORIGIN", ["0", "0"])]
            offset    = [fractions.Fraction(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
            half_x    = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y    = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = rule["LAYERS"]
            for layer, extra_x, extra_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                              (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                centre_x = origin[0] + shift_x
                centre_y = origin[1] + shift_y
                def_box(layer_boxes, layer, centre_x - half_x - extra_x, centre_y - half_y - extra_y,
                        centre_x + half_x + extra_x, centre_y + half_y + extra_y)
        geometry[name] = layer_boxes

    # Fixed vias of the technology LEF, in microns
    lef_file = existing(os.path.join(setting("KIT_LEF_DIR"), "asap7_tech_1x_201209.lef"))
    name     = None
    with open(lef_file) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name, layer, layer_boxes = words[1], None, {}
            elif name and words == ["END", name]:
                geometry.setdefault(name, layer_boxes)
                name = None
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and words[:1] == ["RECT"] and len(words) == 6:
                x1, y1, x2, y2 = (fractions.Fraction(word) * units for word in words[1:5])
                def_box(layer_boxes, layer, x1, y1, x2, y2)
            elif name and words[:1] == ["RESISTANCE"]:
                continue
            elif name:
                layer_boxes.setdefault("unparsed", []).append(line.strip())
    return geometry


def via_boxes(name, x, y):
    geometry = vias()
    if name not in geometry:
        raise InputError("via %s is defined neither in the DEF nor in the technology LEF" % name)
    if "unparsed" in geometry[name]:
        raise InputError("via %s: %s" % (name, geometry[name]["unparsed"][0]))
    placed = {}
    for layer, boxes in geometry[name].items():
        for x1, y1, x2, y2 in boxes:
            def_box(placed, layer, x1 + x, y1 + y, x2 + x, y2 + y)
    return placed


# ----------------------------------------------------------------------------
# Supply wires, vias and pins of the DEF
# ----------------------------------------------------------------------------

def routing(words, index, wires, via_shapes):
    # One routing statement of a special net, up to the next '+' or ';'
    while True:
        layer = words[index]
        width = fractions.Fraction(words[index + 1])
        index += 2
        while words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
            index += 3
        if words[index] == "+" and words[index + 1] == "STYLE":
            raise InputError("wire STYLE on " + layer)
        previous = None
        while words[index] not in ("NEW", "+", ";"):
            if words[index] == "(":
                closing = words.index(")", index)
                values    = words[index + 1:closing]
                x         = previous[0] if values[0] == "*" else fractions.Fraction(values[0])
                y         = previous[1] if values[1] == "*" else fractions.Fraction(values[1])
                extension = fractions.Fraction(values[2]) if len(values) == 3 else 0
                if len(values) not in (2, 3):
                    raise InputError("routing point " + " ".join(values))
                if previous is not None:
                    segment(wires, layer, width, previous, (x, y, extension))
                previous = (x, y, extension)
                index    = closing + 1
            elif words[index] == "MASK":
                index += 2
            elif words[index] in ("DO", "VIRTUAL", "RECT"):
                raise InputError("routing element " + words[index])
            else:
                if previous is None:
                    raise InputError("via %s without a point" % words[index])
                for via_layer, boxes in via_boxes(words[index], previous[0], previous[1]).items():
                    via_shapes.setdefault(via_layer, []).extend(boxes)
                index += 1
        if words[index] != "NEW":
            return index
        index += 1


def segment(wires, layer, width, start, end):
    half = width / 2
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    if x1 == x2 and y1 == y2:
        raise InputError("wire of no length on %s at %s %s" % (layer, x1, y1))
    if x1 == x2:
        low, high = (extension1, extension2) if y1 < y2 else (extension2, extension1)
        def_box(wires, layer, x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
    elif y1 == y2:
        low, high = (extension1, extension2) if x1 < x2 else (extension2, extension1)
        def_box(wires, layer, min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
    else:
        raise InputError("diagonal wire on " + layer)


@once
def supply_grid():
    units, statements = def_file()
    wires      = {}
    via_shapes = {}
    nets       = []
    for words in statements["SPECIALNETS"]:
        net_wires = {}
        net_vias  = {}
        use       = None
        index     = 2
        while words[index] == "(":
            index = words.index(")", index) + 1
        while words[index] != ";":
            if words[index] != "+":
                raise InputError("special net %s at %s" % (words[1], words[index]))
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index = routing(words, index + 2, net_wires, net_vias)
            elif keyword == "SHIELD":
                index = routing(words, index + 3, net_wires, net_vias)
            elif keyword == "RECT":
                x1, y1 = point(words, index + 3)
                x2, y2 = point(words, index + 7)
                def_box(net_wires, words[index + 2], x1, y1, x2, y2)
                index += 11
            elif keyword == "USE":
                use = words[index + 2]
                index += 3
            elif keyword in ("VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY"):
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise InputError("special net %s: %s" % (words[1], keyword))
        if use in SUPPLY_USES:
            nets.append(unescape(words[1]))
            for layer in SUPPLY_LAYERS:
                wires.setdefault(layer, []).extend(net_wires.get(layer, []))
                via_shapes.setdefault(layer, []).extend(net_vias.get(layer, []))
        elif any(layer in net_wires or layer in net_vias for layer in SUPPLY_LAYERS):
            raise InputError("special net %s, not a supply, is routed on %s" % (words[1], "/".join(SUPPLY_LAYERS)))
    return nets, wires, via_shapes


@once
def supply_pins():
    units, statements = def_file()
    pins        = {}
    signal_pins = []
    for words in statements["PINS"]:
        net   = None
        use   = None
        ports = [[[], None]]
        for part in groups(words):
            keyword, arguments = part[0], part[1:]
            if keyword == "NET":
                net = arguments[0]
            elif keyword == "USE":
                use = arguments[0]
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword == "LAYER":
                x1, y1 = point(arguments, len(arguments) - 8)
                x2, y2 = point(arguments, len(arguments) - 4)
                ports[-1][0].append((arguments[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y = point(arguments, 0)
                ports[-1][1] = (x, y, arguments[4])
            elif keyword in ("POLYGON", "VIA"):
                if keyword == "POLYGON" and arguments[0] not in SUPPLY_LAYERS:
                    continue
                raise InputError("pin %s: %s" % (words[1], " ".join(part[:4])))
            elif keyword in ("SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MASK",
                             "SPACING", "DESIGNRULEWIDTH") or keyword.startswith("ANTENNA"):
                continue
            else:
                raise InputError("pin %s: %s" % (words[1], keyword))
        for shapes, placement in ports:
            if not shapes:
                continue
            if placement is None:
                raise InputError("pin %s has shapes but no placement" % words[1])
            x, y, orient = placement
            rotation = pya.Trans(DEF_ORIENTS[orient], 0, 0)
            for layer, x1, y1, x2, y2 in shapes:
                if layer not in SUPPLY_LAYERS:
                    continue
                if use not in SUPPLY_USES:
                    signal_pins.append(unescape(words[1]))
                    continue
                # Rotated in doubled units so that half units stay whole
                turned = pya.Box(int(2 * x1), int(2 * y1), int(2 * x2), int(2 * y2)).transformed(rotation)
                pins.setdefault(layer, []).append((fractions.Fraction(turned.left, 2) + x,
                                                   fractions.Fraction(turned.bottom, 2) + y,
                                                   fractions.Fraction(turned.right, 2) + x,
                                                   fractions.Fraction(turned.top, 2) + y))
    return pins, sorted(set(signal_pins))


def gds_boxes(boxes):
    scale = def_scale()
    return [pya.Box(to_gds(x1, scale), to_gds(y1, scale), to_gds(x2, scale), to_gds(y2, scale))
            for x1, y1, x2, y2 in boxes]


def difference(expected, found):
    expected_count = collections.Counter(box_text(box) for box in expected)
    found_count    = collections.Counter(box_text(box) for box in found)
    missing        = expected_count - found_count
    extra          = found_count - expected_count
    return sum(missing.values()), sum(extra.values()), (list(missing) + list(extra))[:2]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_top():
    tops  = layout().top_cells()
    names = " ".join(cell.name for cell in tops) or "none"
    ok    = len(tops) == 1 and tops[0].name == setting("DESIGN_TOP")
    return ok, "%d top cell (%s), %d cells, database unit %s um" % (len(tops), names, layout().cells(), layout().dbu)


def check_outline():
    top = setting("DESIGN_TOP")
    expected, size = macro_box(os.path.join(setting("HANDOFF_DIR"), top + ".lef"), top)
    found = top_cell().bbox()
    return found == expected, "bounding box %s, abstract SIZE %s x %s um = %s, compared exactly" % (
        box_text(found), size[0], size[1], box_text(expected))


@once
def ram_outline():
    ram = setting("RAM_MASTER")
    return macro_box(os.path.join(setting("KIT_LEF_DIR"), ram + ".lef"), ram)


def check_ram_placement():
    ram = setting("RAM_MASTER")
    outline, size = ram_outline()
    scale    = def_scale()
    expected = {}
    for words in def_file()[1]["COMPONENTS"]:
        placed = [part for part in groups(words) if part[0] in ("PLACED", "FIXED", "COVER")]
        others = [part[0] for part in groups(words) if part[0] not in ("PLACED", "FIXED", "COVER", "SOURCE", "WEIGHT",
                                                                       "REGION", "HALO", "ROUTEHALO", "PROPERTY")]
        if len(placed) != 1 or others:
            raise InputError("component " + " ".join(words))
        x, y = point(placed[0], 1)
        rotation = pya.Trans(DEF_ORIENTS[placed[0][5]], 0, 0)
        corner   = outline.transformed(rotation).p1
        expected[unescape(words[1])] = pya.Trans(DEF_ORIENTS[placed[0][5]],
                                                 to_gds(x, scale) - corner.x, to_gds(y, scale) - corner.y)
    if not expected:
        return False, "no component of master %s in the DEF" % ram

    cell = layout().cell(ram)
    if cell is None:
        return False, "no cell %s in the GDS, %d expected instances" % (ram, len(expected))
    top      = top_cell()
    found    = {}
    problems = []
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        name     = instance.property(1)
        if parent.parent_cell_index() != top.cell_index():
            problems.append("instance under %s" % layout().cell(parent.parent_cell_index()).name)
        elif instance.is_regular_array() or instance.is_complex():
            problems.append("array or scaled instance %s" % name)
        elif name is None:
            problems.append("instance without a name at %s" % instance.trans)
        else:
            found[str(name)] = instance.trans
    missing = sorted(set(expected) - set(found))
    extra   = sorted(set(found) - set(expected))
    moved   = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    problems += ["missing %s" % name for name in missing] + ["extra %s" % name for name in extra]
    problems += ["%s at %s, DEF %s" % (name, found[name], expected[name]) for name in moved]
    detail = "%d instances of %s in the DEF, %d in the GDS, %d at the DEF placement, names from instance property 1" % (
        len(expected), ram, len(found), len(set(expected) & set(found)) - len(moved))
    if problems:
        detail += "; " + ", ".join(problems[:4])
    return not problems, detail


def check_ram_layout():
    ram = setting("RAM_MASTER")
    outline, size = ram_outline()
    cell = layout().cell(ram)
    if cell is None:
        return False, "no cell " + ram

    # Layers of the RAM's own LEF, in the kit's GDS numbers
    lef_layers = set()
    with open(os.path.join(setting("KIT_LEF_DIR"), ram + ".lef")) as lines:
        for line in lines:
            match = re.fullmatch(r"\s*LAYER\s+(\S+)\s*;\s*", line)
            if match:
                lef_layers.add(match.group(1))
    numbers = set()
    for name in lef_layers:
        numbers.add(gds_layer(name))
        if name + ".PIN" in kit_tables()[0]:
            numbers.add(gds_layer(name + ".PIN"))
    shapes = 0
    for index in layout().layer_indexes():
        info = layout().get_info(index)
        if (info.layer, info.datatype) in numbers:
            shapes += count_shapes(cell.begin_shapes_rec(index))
    found = cell.bbox()
    ok    = shapes > 0 and found == outline
    return ok, "cell %s holds %d shapes on its LEF layers %s, bounding box %s, LEF SIZE %s x %s um = %s" % (
        ram, shapes, " ".join(sorted(lef_layers)), box_text(found) if not found.empty() else "empty",
        size[0], size[1], box_text(outline))


def check_layers():
    names, defined, source_count, map_count = kit_tables()
    used = {}
    for index in layout().layer_indexes():
        info  = layout().get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout().each_cell())
        if count:
            used[(info.layer, info.datatype)] = count
    unknown = sorted(key for key in used if key not in defined)
    detail = "%d layers in use, %d defined by the kit (%d layer properties, %d layer map entries)" % (
        len(used), len(defined), source_count, map_count)
    if unknown:
        detail += "; not defined: " + ", ".join("%d/%d (%d shapes)" % (key + (used[key],)) for key in unknown)
    return not unknown, detail


def check_supply(layer):
    nets, wires, via_shapes = supply_grid()
    pins, signal_pins = supply_pins()
    top       = top_cell()
    drawing   = layout().find_layer(*gds_layer(layer))
    pin_layer = layout().find_layer(*gds_layer(layer + ".PIN"))

    expected_wires = gds_boxes(wires.get(layer, []))
    expected_vias  = gds_boxes(via_shapes.get(layer, []))
    expected_pins  = gds_boxes(pins.get(layer, []))

    found_wires, odd_wires = shape_boxes(top.shapes(drawing)) if drawing is not None else ([], 0)
    found_pins, odd_pins = shape_boxes(top.shapes(pin_layer)) if pin_layer is not None else ([], 0)

    # Via shapes: every child cell with shapes on the layer, at each placement
    found_vias = []
    odd_vias   = 0
    if drawing is not None:
        for cell in layout().each_cell():
            if cell.cell_index() == top.cell_index() or cell.bbox_per_layer(drawing).empty():
                continue
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() != top.cell_index():
                    odd_vias += 1
                    continue
                for transformation in parent.child_inst().cell_inst.each_cplx_trans():
                    boxes, others = shape_boxes(cell.shapes(drawing), transformation)
                    found_vias += boxes
                    odd_vias += others + sum(1 for _ in cell.each_inst())

    # Everything on the layer, flat, against the DEF's wires and vias
    expected_region = pya.Region()
    for box in expected_wires + expected_vias:
        expected_region.insert(box)
    found_region      = pya.Region(top.begin_shapes_rec(drawing)) if drawing is not None else pya.Region()
    exclusive         = (expected_region ^ found_region).area()
    per_square_micron = float(gds_per_micron()) ** 2

    wire_missing, wire_extra, wire_examples = difference(expected_wires, found_wires)
    via_missing, via_extra, via_examples = difference(expected_vias, found_vias)
    pin_missing, pin_extra, pin_examples = difference(expected_pins, found_pins)
    ok = (not (wire_missing or wire_extra or via_missing or via_extra or pin_missing or pin_extra)
          and not (odd_wires or odd_vias or odd_pins or signal_pins) and exclusive == 0 and expected_wires)
    detail = ("nets %s; wires DEF %d GDS %d; via shapes DEF %d GDS %d; pins DEF %d GDS %d; "
              "missing %d, extra %d, not rectangles %d; area DEF %.3f GDS %.3f um2, exclusive or %.3f um2") % (
        " ".join(nets), len(expected_wires), len(found_wires), len(expected_vias), len(found_vias),
        len(expected_pins), len(found_pins), wire_missing + via_missing + pin_missing,
        wire_extra + via_extra + pin_extra, odd_wires + odd_vias + odd_pins,
        expected_region.merged().area() / per_square_micron, found_region.merged().area() / per_square_micron,
        exclusive / per_square_micron)
    if signal_pins:
        detail += "; signal pins on %s: %s" % (layer, " ".join(signal_pins[:4]))
    examples = wire_examples + via_examples + pin_examples
    if examples:
        detail += "; for example " + " ".join(examples[:2])
    return ok, detail


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

run("gds_top_cell", check_top)
run("gds_outline", check_outline)
run("gds_ram_placement", check_ram_placement)
run("gds_ram_layout", check_ram_layout)
run("gds_layers", check_layers)
for supply_layer in SUPPLY_LAYERS:
    run("gds_supply_" + supply_layer.lower(), lambda: check_supply(supply_layer))

failed  = [item for item, ok in results if not ok]
seconds = time.time() - started
if failed:
    print("FAIL gds readback in %.1f s, failed: %s" % (seconds, " ".join(failed)))
else:
    print("gds readback PASS, %d checks in %.1f s" % (len(results), seconds))
sys.stdout.flush()
sys.exit(1 if failed else 0)
