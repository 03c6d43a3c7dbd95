#!/usr/bin/env python3
# ============================================================================
# mask_compare.py  Mask layers and cell places of two final GDS files
# ============================================================================
"""Usage: mask_compare.py OLD_GDS NEW_GDS --platform DIR [--report FILE] [--threads N]

The exit status is 0 on PASS, 1 on a difference that fails and 2 on input
that cannot be judged.
"""
import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

LAST_FRONT_END = "V0"
PURPOSES       = {"drawing", "pin", "label", "net", "blockage"}
LISTED         = 40


class Unjudged(Exception):
    pass


class Report:
    def __init__(self, path):
        self.file = None
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            self.file = open(path, "w")

    def line(self, text=""):
        print(text, flush=True)
        if self.file:
            self.file.write(text + "\n")
            self.file.flush()


# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------

class KitLayers:
    """Mask name of every GDS layer of the kit, its order, and the back end."""

    def __init__(self, platform):
        klayout_dir = os.path.join(platform, "KLayout")
        technologies = sorted(name for name in os.listdir(klayout_dir) if name.endswith(".lyt")) \
            if os.path.isdir(klayout_dir) else []
        if len(technologies) != 1:
            raise Unjudged(f"expected one technology file in {klayout_dir}, found {len(technologies)}")
        self.technology_file = os.path.join(klayout_dir, technologies[0])
        technology = ElementTree.parse(self.technology_file).getroot()

        properties_name = technology.findtext("layer-properties_file")
        if not properties_name:
            raise Unjudged(f"{self.technology_file} names no layer properties file")
        self.properties_file = os.path.join(klayout_dir, properties_name)

        self.names = {}
        self.order = []
        self.purpose = {}
        self.read_properties()
        self.read_layer_map(technology)
        self.read_stack(technology)

    def add(self, layer, datatype, mask, purpose):
        if mask not in self.order:
            self.order.append(mask)
        self.names.setdefault(layer, mask)
        self.purpose.setdefault((layer, datatype), purpose)

    # Layer properties: "18 / 0  V0 drawing", the mask name between the
    # numbers and the purpose
    def read_properties(self):
        root = ElementTree.parse(self.properties_file).getroot()
        for entry in root.iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
            if not source:
                continue
            layer, datatype = int(source.group(1)), int(source.group(2))
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            purpose = "drawing"
            if words and words[-1].lower() in PURPOSES:
                purpose = words.pop().lower()
            if words:
                self.add(layer, datatype, "_".join(words), purpose)
            else:
                self.purpose.setdefault((layer, datatype), purpose)

    # The DEF reader's layer map adds layers that the properties leave out,
    # such as the V0 labels on 29/0
    def read_layer_map(self, technology):
        self.layer_map = {}
        text = technology.findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            mask, _, purpose = name.partition(".")
            self.layer_map[mask] = (int(layer), int(datatype))
            if int(layer) not in self.names:
                self.add(int(layer), int(datatype), mask, purpose.lower() or "drawing")
            else:
                self.purpose.setdefault((int(layer), int(datatype)), purpose.lower() or "drawing")

    # The back end is M1 and every conductor and cut that the connectivity
    # stacks on it, found from the connection through V0
    def read_stack(self, technology):
        symbols = {}
        for text in technology.findall("connectivity/symbols"):
            found = re.match(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*$", text.text or "")
            if found:
                symbols[found.group(1)] = int(found.group(2))
        connections = [tuple(part.strip() for part in (text.text or "").split(","))
                       for text in technology.findall("connectivity/connection")]
        connections = [connection for connection in connections if len(connection) == 3]

        first = sorted({upper for _, via, upper in connections if via == LAST_FRONT_END})
        if len(first) != 1:
            raise Unjudged(f"{self.technology_file}: no single conductor above {LAST_FRONT_END} in its connectivity")
        stack = []
        pending = list(first)
        while pending:
            name = pending.pop(0)
            if name in stack:
                continue
            stack.append(name)
            for lower, via, upper in connections:
                if lower == name:
                    pending += [via, upper]

        self.back_end = []
        self.back_numbers = set()
        for name in stack:
            number = symbols.get(name, self.layer_map.get(name, (None,))[0])
            if number is None:
                number = next((layer for layer, mask in self.names.items() if mask == name), None)
            if number is None:
                continue
            if self.names.get(number, name) != name:
                raise Unjudged(f"kit layer {number} is {self.names[number]} in the layer properties and {name} in the connectivity")
            self.names[number] = name
            self.back_end.append(name)
            self.back_numbers.add(number)
        if not self.back_end:
            raise Unjudged(f"{self.technology_file}: no back-end layer resolves to a GDS layer")
        self.front_end = [mask for mask in self.order if mask not in self.back_end]
        if LAST_FRONT_END not in self.front_end:
            raise Unjudged(f"no kit layer named {LAST_FRONT_END}")

    def mask(self, layer):
        return self.names.get(layer)

    def is_back_end(self, layer):
        return layer in self.back_numbers

    def known(self, layer, datatype):
        return (layer, datatype) in self.purpose


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise Unjudged(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unjudged(f"{path} cannot be read: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unjudged(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def via_cells(layout, top, kit, layers):
    """Cells below the top that hold shapes on back-end layers only."""
    vias = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        held = [key for key, index in layers.items() if not cell.bbox(index).empty()]
        if held and all(kit.is_back_end(layer) for layer, _ in held):
            vias.add(cell.cell_index())
    return vias


def master_instances(layout, top, vias):
    """Library-master instances of the top by (master, transformation), and
    each one's name where the GDS carries the DEF's instance names."""
    placed = collections.Counter()
    places = {}
    named = {}
    via_count = 0
    for instance in top.each_inst():
        if instance.cell_index in vias:
            via_count += instance.size()
            continue
        master = instance.cell.name
        name = instance.property(1)
        transforms = [instance.cplx_trans]
        if instance.is_regular_array():
            transforms = [db.ICplxTrans(instance.a * column + instance.b * row) * instance.cplx_trans
                          for column in range(instance.na) for row in range(instance.nb)]
            name = None
        for transform in transforms:
            key = (master, str(transform))
            placed[key] += 1
            places[key] = transform
            if name is not None:
                named[str(name)] = (master, transform)
    return placed, places, named, via_count


def flat_texts(layout, top, index):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


# ----------------------------------------------------------------------------
# Instance comparison
# ----------------------------------------------------------------------------

def describe(transform, dbu):
    return f"{transform.disp.x * dbu:.3f} {transform.disp.y * dbu:.3f} {transform.s_trans().to_s().split()[0]}"


def compare_instances(old, new, via_masters, dbu, report):
    old_placed, old_places, old_named, old_vias = old
    new_placed, new_places, new_named, new_vias = new
    removed = old_placed - new_placed
    added = new_placed - old_placed
    equal = sum((old_placed & new_placed).values())

    # Unmatched places are explained by instance name where both files carry it
    changes = collections.defaultdict(list)
    for name in sorted(set(old_named) & set(new_named)):
        old_master, old_transform = old_named[name]
        new_master, new_transform = new_named[name]
        old_key = (old_master, str(old_transform))
        new_key = (new_master, str(new_transform))
        if old_key == new_key or removed[old_key] < 1 or added[new_key] < 1:
            continue
        if old_master != new_master:
            kind = "new-master"
        elif old_transform.disp != new_transform.disp:
            kind = "moved"
        else:
            kind = "re-oriented"
        changes[kind].append(f"{name} {old_master} {describe(old_transform, dbu)} -> "
                             f"{new_master} {describe(new_transform, dbu)}")
        removed[old_key] -= 1
        added[new_key] -= 1
    removed = +removed
    added = +added

    # Names for the places that stay unmatched
    old_by_key = {(master, str(transform)): name for name, (master, transform) in old_named.items()}
    new_by_key = {(master, str(transform)): name for name, (master, transform) in new_named.items()}
    for kind, unmatched, names, places in (("removed", removed, old_by_key, old_places),
                                           ("added", added, new_by_key, new_places)):
        for key, count in sorted(unmatched.items()):
            for _ in range(count):
                changes[kind].append(f"{names.get(key, '(unnamed)')} {key[0]} {describe(places[key], dbu)}")

    report.line("Instances of library masters, by master, place and orientation")
    report.line()
    report.line(f"  {'instances':<26}{'old':>10}{'new':>10}")
    report.line(f"  {'library masters':<26}{sum(old_placed.values()):>10}{sum(new_placed.values()):>10}")
    report.line(f"  {'via cells (wiring)':<26}{old_vias:>10}{new_vias:>10}")
    report.line(f"  {'via cell masters':<26}{len(via_masters[0]):>10}{len(via_masters[1]):>10}")
    unusual = sorted(name for name in via_masters[0] | via_masters[1] if not name.startswith("VIA_"))
    if unusual:
        report.line("  via cell masters not named VIA_: " + " ".join(unusual[:LISTED]))
    report.line()
    report.line(f"  {'comparison':<26}{'count':>10}")
    report.line(f"  {'equal':<26}{equal:>10}")
    failures = 0
    for kind in ("moved", "re-oriented", "new-master", "added", "removed"):
        report.line(f"  {kind:<26}{len(changes[kind]):>10}")
        failures += len(changes[kind])
    for kind in ("moved", "re-oriented", "new-master", "added", "removed"):
        for entry in changes[kind][:LISTED]:
            report.line(f"  instance {kind} {entry}")
        if len(changes[kind]) > LISTED:
            report.line(f"  instance {kind} and {len(changes[kind]) - LISTED} more")
    report.line()
    return failures


# ----------------------------------------------------------------------------
# Layer comparison
# ----------------------------------------------------------------------------

# The layouts are read once, and each worker process forked from the reader
# compares whole layers on its own copy, since a deep shape store's boolean
# runs mostly on one thread
SOURCES = {}


def compare_layer(key):
    started = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    regions = []
    texts = []
    for layout, top, layers in SOURCES["layouts"]:
        if key in layers:
            regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
            texts.append(flat_texts(layout, top, layers[key]))
        else:
            regions.append(db.Region())
            texts.append(collections.Counter())
    xor = regions[0] ^ regions[1]
    box = xor.bbox()
    return {
        "shapes": [region.count() + sum(counts.values()) for region, counts in zip(regions, texts)],
        "area": xor.area(),
        "polygons": xor.count(),
        "texts": sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values()),
        "box": None if box.empty() else (box.left, box.bottom, box.right, box.top),
        "seconds": time.time() - started,
    }


def compare_layers(kit, old, new, threads, report):
    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    dbu = old_layout.dbu

    rank = {mask: position for position, mask in enumerate(kit.front_end + kit.back_end)}
    keys = sorted(set(old_layers) | set(new_layers), key=lambda key: (rank[kit.mask(key[0])], key))
    SOURCES["layouts"] = [old, new]

    report.line("Layers, flattened and merged, with shapes and texts counted flat")
    report.line()
    report.line(f"  {'mask':<10}{'layer':<9}{'purpose':<10}{'side':<7}{'shapes old':>12}{'shapes new':>12}"
                f"{'xor um2':>12}{'xor polys':>11}{'texts xor':>11}  verdict")
    differing = collections.OrderedDict()
    with ProcessPoolExecutor(max_workers=threads, mp_context=multiprocessing.get_context("fork")) as pool:
        for key, result in zip(keys, pool.map(compare_layer, keys)):
            mask = kit.mask(key[0])
            differs = result["polygons"] > 0 or result["texts"] > 0
            if differs:
                differing.setdefault(mask, []).append(key)
            side = "back" if kit.is_back_end(key[0]) else "front"
            verdict = "differs" if differs else "equal"
            layer = f"{key[0]}/{key[1]}"
            report.line(f"  {mask:<10}{layer:<9}{kit.purpose[key]:<10}{side:<7}"
                        f"{result['shapes'][0]:>12}{result['shapes'][1]:>12}{result['area'] * dbu * dbu:>12.6f}"
                        f"{result['polygons']:>11}{result['texts']:>11}  {verdict} ({result['seconds']:.0f} s)")
            if result["box"]:
                left, bottom, right, top = (value * dbu for value in result["box"])
                report.line(f"  {'':<10}xor box {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um")

    present = {kit.mask(key[0]) for key in keys}
    absent = [mask for mask in kit.front_end + kit.back_end if mask not in present]
    report.line()
    report.line("  kit layers with no shapes in either file: " + (" ".join(absent) or "none"))
    report.line()
    return differing


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Mask layers and cell places of two final GDS files")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    report = Report(arguments.report)
    started = time.time()

    try:
        if not arguments.platform:
            raise Unjudged("no platform folder, set PLATFORM_DIR or --platform")
        kit = KitLayers(arguments.platform)
        report.line(f"# mask comparison of {arguments.old} (old) and {arguments.new} (new)")
        report.line(f"# kit layers from {kit.technology_file} and {os.path.basename(kit.properties_file)}")
        report.line(f"# back end, stacked on {LAST_FRONT_END} in the kit's connectivity, may differ: {' '.join(kit.back_end)}")
        report.line(f"# front end, every other kit layer, must be equal: {' '.join(kit.front_end)}")
        report.line()

        old_layout, old_top = read_layout(arguments.old)
        new_layout, new_top = read_layout(arguments.new)
        if old_top.name != new_top.name:
            raise Unjudged(f"top cells differ: {old_top.name} and {new_top.name}")
        if old_layout.dbu != new_layout.dbu:
            raise Unjudged(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")
        old_layers = used_layers(old_layout, old_top)
        new_layers = used_layers(new_layout, new_top)
        unknown = sorted(key for key in set(old_layers) | set(new_layers) if not kit.known(*key))
        if unknown:
            raise Unjudged("layers unknown to the kit: " + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

        old_vias = via_cells(old_layout, old_top, kit, old_layers)
        new_vias = via_cells(new_layout, new_top, kit, new_layers)
        via_masters = ({old_layout.cell(index).name for index in old_vias},
                       {new_layout.cell(index).name for index in new_vias})
        instance_failures = compare_instances(master_instances(old_layout, old_top, old_vias),
                                              master_instances(new_layout, new_top, new_vias),
                                              via_masters, old_layout.dbu, report)

        differing = compare_layers(kit, (old_layout, old_top, old_layers), (new_layout, new_top, new_layers),
                                   arguments.threads, report)
        front = [mask for mask in differing if mask in kit.front_end]
        back = [mask for mask in kit.back_end if mask in differing]
        report.line(f"front-end layers that differ: {' '.join(front) or 'none'}")
        report.line(f"instances that differ:        {instance_failures}")
        report.line(f"masks to cut again:           {' '.join(back) or 'none'}")
        report.line(f"run time:                     {time.time() - started:.0f} s")
        report.line("FAIL" if front or instance_failures else "PASS")
        return 1 if front or instance_failures else 0

    except Unjudged as error:
        report.line(f"cannot judge: {error}")
    except Exception:
        for text in traceback.format_exc().splitlines():
            report.line(text)
    report.line("FAIL")
    return 2


if __name__ == "__main__":
    sys.exit(main())
