"""Compares two GDS of the block on every layer below Metal1: a metal-only ECO must leave them equal.

Usage: compare_base_layers.py BASE_GDS ECO_GDS REPORT
"""

import bisect
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_NAME = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")
ROUTING_LAYERS = 13
ORIENTATIONS = {(0, False): "N", (1, False): "W", (2, False): "S", (3, False): "E",
                (0, True): "FS", (1, True): "FE", (2, True): "FN", (3, True): "FW"}
# A removed and an added instance of one master closer than this are reported as one move
MOVE_LIMIT = 20.0
SHOWN = 500
# Fill and decap cells are placed again around every new cell, so they are listed apart
FILLER_NAME = re.compile(r"_(fill|decap)_\d+$")

layouts = {}


class CheckError(Exception):
    pass


def routing_numbers(map_file, properties_file):
    numbers = {}
    try:
        lines = open(map_file).read().splitlines()
    except OSError as error:
        raise CheckError(f"layer map {map_file}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        if ROUTING_NAME.match(name):
            if not fields[-2].isdigit():
                raise CheckError(f"layer map {map_file}: no layer number in '{line}'")
            numbers.setdefault(int(fields[-2]), set()).add(name)
    found = set().union(*numbers.values()) if numbers else set()
    if len(found) != ROUTING_LAYERS:
        raise CheckError(f"layer map {map_file} names {len(found)} of {ROUTING_LAYERS} routing layers")

    # The kit's layer properties name every datatype, so they catch numbers the map leaves out
    names = {}
    try:
        root = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer properties {properties_file}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        name = entry.findtext("name") or ""
        if not source:
            continue
        number, datatype = int(source.group(1)), int(source.group(2))
        names[(number, datatype)] = name
        if ROUTING_NAME.match(name.split(".")[0]):
            numbers.setdefault(number, set()).add(name.split(".")[0])
    if not names:
        raise CheckError(f"layer properties {properties_file} name no layers")
    return numbers, names


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells")
    return layout


def layer_index(layout, spec):
    return layout.find_layer(db.LayerInfo(*spec))


def compare_layer(spec):
    """Runs in a worker: XOR of one layer in deep mode, and the texts on it."""
    start = time.time()
    regions = []
    texts = []
    store = db.DeepShapeStore()
    store.threads = 1
    for side in ("base", "eco"):
        layout = layouts[side]
        index = layer_index(layout, spec)
        if index is None:
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        flat_texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
        texts.append(collections.Counter((text.string, text.x, text.y) for text in flat_texts.each()))

    xor = regions[0] ^ regions[1]
    boxes = []
    if not xor.is_empty():
        for polygon in xor.each():
            boxes.append(polygon.bbox())
            if len(boxes) == 5:
                break
    dbu = layouts["base"].dbu
    text_only_base = texts[0] - texts[1]
    text_only_eco = texts[1] - texts[0]
    return {
        "spec": spec,
        "polygons": (regions[0].count(), regions[1].count()),
        "texts": (sum(texts[0].values()), sum(texts[1].values())),
        "xor_polygons": xor.count(),
        "xor_area": xor.area() * dbu * dbu,
        "xor_boxes": [box.to_dtype(dbu) for box in boxes],
        "text_only": (sum(text_only_base.values()), sum(text_only_eco.values())),
        "text_examples": sorted(text_only_base)[:3] + sorted(text_only_eco)[:3],
        "seconds": time.time() - start,
    }


def base_cells(layout, specs):
    """Cells with shapes on a compared layer, themselves or below."""
    indexes = [index for index in (layer_index(layout, spec) for spec in specs) if index is not None]
    return {cell.cell_index() for cell in layout.each_cell()
            if any(not cell.bbox(index).empty() for index in indexes)}


def instance_key(instance):
    trans = instance.dcplx_trans
    key = (instance.cell.name, round(trans.disp.x, 4), round(trans.disp.y, 4),
           trans.angle, trans.is_mirror(), trans.mag)
    if instance.is_regular_array():
        key += (str(instance.da), str(instance.db), instance.na, instance.nb)
    return key


def placement(key):
    name, x, y, angle, mirror, magnification = key[:6]
    orientation = ORIENTATIONS.get((round(angle / 90) % 4, mirror), f"r{angle:g}{' m' if mirror else ''}")
    text = f"{x:.3f}, {y:.3f} {orientation}"
    if magnification != 1:
        text += f" mag {magnification:g}"
    if len(key) > 6:
        text += f" array {key[8]}x{key[9]}"
    return text


def top_instances(layout, cells):
    instances = collections.Counter()
    for instance in layout.top_cell().each_inst():
        if instance.cell_index in cells:
            instances[instance_key(instance)] += 1
    return instances


def compare_instances(base, eco):
    removed = base - eco
    added = eco - base

    # Another master in the same place
    changed = []
    added_at = collections.defaultdict(list)
    for key in added.elements():
        added_at[key[1:]].append(key)
    for key in sorted(removed.elements()):
        candidates = [other for other in added_at[key[1:]] if other[0] != key[0]]
        if candidates:
            added_at[key[1:]].remove(candidates[0])
            added[candidates[0]] -= 1
            removed[key] -= 1
            changed.append((key, candidates[0]))

    # The same master nearby
    moved = []
    added_by_master = collections.defaultdict(list)
    for key in (+added).elements():
        added_by_master[key[0]].append(key)
    for keys in added_by_master.values():
        keys.sort(key=lambda key: key[1])
    for key in sorted((+removed).elements()):
        keys = added_by_master[key[0]]
        low = bisect.bisect_left(keys, key[1] - MOVE_LIMIT, key=lambda other: other[1])
        high = bisect.bisect_right(keys, key[1] + MOVE_LIMIT, key=lambda other: other[1])
        nearby = [(abs(other[1] - key[1]) + abs(other[2] - key[2]), position)
                  for position, other in enumerate(keys[low:high], low) if len(other) == len(key)]
        if not nearby or min(nearby)[0] > MOVE_LIMIT:
            continue
        other = keys.pop(min(nearby)[1])
        added[other] -= 1
        removed[key] -= 1
        moved.append((key, other))
    return sorted((+added).elements()), sorted((+removed).elements()), sorted(moved), sorted(changed)


def compare_masters(base_layout, eco_layout, specs, base_set, eco_set):
    """Library cells used in both files must hold the same shapes and children on the compared layers."""
    differ = []
    base_cells_by_name = {base_layout.cell(index).name: base_layout.cell(index) for index in base_set}
    eco_cells_by_name = {eco_layout.cell(index).name: eco_layout.cell(index) for index in eco_set}
    top_name = base_layout.top_cell().name
    for name in sorted(set(base_cells_by_name) & set(eco_cells_by_name)):
        if name == top_name:
            continue
        base_cell, eco_cell = base_cells_by_name[name], eco_cells_by_name[name]
        for spec in specs:
            base_index, eco_index = layer_index(base_layout, spec), layer_index(eco_layout, spec)
            base_region = db.Region(base_cell.shapes(base_index)) if base_index is not None else db.Region()
            eco_region = db.Region(eco_cell.shapes(eco_index)) if eco_index is not None else db.Region()
            if not (base_region ^ eco_region).is_empty():
                differ.append(f"{name} on {spec[0]}/{spec[1]}")
        base_children = collections.Counter(instance_key(instance) for instance in base_cell.each_inst()
                                            if instance.cell_index in base_set)
        eco_children = collections.Counter(instance_key(instance) for instance in eco_cell.each_inst()
                                           if instance.cell_index in eco_set)
        if base_children != eco_children:
            differ.append(f"{name} in its child instances")
    only = sorted(set(base_cells_by_name) ^ set(eco_cells_by_name))
    return differ, only


def main():
    if len(sys.argv) != 4:
        print("ERROR base_layers: usage: compare_base_layers.py BASE_GDS ECO_GDS REPORT", file=sys.stderr)
        return 2
    base_path, eco_path, report_path = sys.argv[1:]
    start = time.time()
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    # A stale report must never stand in for this run
    if os.path.exists(report_path):
        os.remove(report_path)

    try:
        flow_home = os.environ.get("FLOW_HOME", "")
        pdk_root = os.environ.get("PDK_ROOT", "")
        map_file = os.environ.get("LAYER_MAP") or f"{flow_home}/platforms/ihp-sg13g2/sg13g2.map"
        properties_file = (os.environ.get("LAYER_PROPERTIES")
                           or f"{pdk_root}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
        threads = min(4, max(1, int(os.environ.get("THREADS", "4"))))
        routing, names = routing_numbers(map_file, properties_file)

        layouts["base"] = read_layout(base_path)
        layouts["eco"] = read_layout(eco_path)
        base_layout, eco_layout = layouts["base"], layouts["eco"]
        if base_layout.dbu != eco_layout.dbu:
            raise CheckError(f"database units differ: {base_layout.dbu} and {eco_layout.dbu} um")

        found = {(info.layer, info.datatype) for layout in (base_layout, eco_layout)
                 for info in layout.layer_infos()}
        specs = sorted(spec for spec in found if spec[0] not in routing)
        left_out = sorted(spec for spec in found if spec[0] in routing)
        if not specs:
            raise CheckError("no layer below Metal1 in either file")

        say(f"Layers below Metal1: {eco_path} against {base_path}")
        say(f"Routing layers left out ({len(left_out)}): "
            + " ".join(f"{number}/{datatype}" for number, datatype in left_out))
        say(f"Routing layer numbers: "
            + ", ".join(f"{number} {'/'.join(sorted(routing[number]))}" for number in sorted(routing)))
        say()

        # Layers
        say(f"{'layer':<22} {'gds':>7} {'base shapes':>12} {'eco shapes':>12} {'base texts':>11} {'eco texts':>11}"
            f" {'xor polygons':>13} {'xor area um2':>13} {'texts differ':>13} {'seconds':>8}")
        # Longest layers first, so the workers finish together. The workers are forked after both
        # files are read, so they share the layouts and never read them again.
        usage = collections.Counter(instance.cell_index for instance in base_layout.top_cell().each_inst())
        usage[base_layout.top_cell().cell_index()] = 1

        def weight(spec):
            index = layer_index(base_layout, spec)
            if index is None:
                return 0
            return sum(count * base_layout.cell(cell).shapes(index).size() for cell, count in usage.items())

        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as pool:
            results = {result["spec"]: result
                       for result in pool.map(compare_layer, sorted(specs, key=weight, reverse=True))}
        differing_layers = []
        xor_area = 0.0
        details = []
        for spec in specs:
            result = results[spec]
            name = names.get(spec, "(unnamed)")
            text_differ = sum(result["text_only"])
            say(f"{name:<22} {spec[0]:>3}/{spec[1]:<3} {result['polygons'][0]:>12} {result['polygons'][1]:>12}"
                f" {result['texts'][0]:>11} {result['texts'][1]:>11} {result['xor_polygons']:>13}"
                f" {result['xor_area']:>13.3f} {text_differ:>13} {result['seconds']:>8.1f}")
            if result["xor_polygons"] or text_differ:
                differing_layers.append(name)
                xor_area += result["xor_area"]
                for box in result["xor_boxes"]:
                    details.append(f"  {name} xor at {box.left:.3f}, {box.bottom:.3f}"
                                   f" to {box.right:.3f}, {box.top:.3f}")
                for string, x, y in result["text_examples"]:
                    details.append(f"  {name} text '{string}' at {x * base_layout.dbu:.3f}, {y * base_layout.dbu:.3f}"
                                   f" in one file only")
        for line in details:
            say(line)
        say()

        # Instances of the top cell
        base_set = base_cells(base_layout, specs)
        eco_set = base_cells(eco_layout, specs)
        base_instances = top_instances(base_layout, base_set)
        eco_instances = top_instances(eco_layout, eco_set)
        base_fillers = collections.Counter({key: count for key, count in base_instances.items()
                                            if FILLER_NAME.search(key[0])})
        eco_fillers = collections.Counter({key: count for key, count in eco_instances.items()
                                           if FILLER_NAME.search(key[0])})
        added, removed, moved, changed = compare_instances(base_instances - base_fillers, eco_instances - eco_fillers)
        fillers_added = sorted((eco_fillers - base_fillers).elements())
        fillers_removed = sorted((base_fillers - eco_fillers).elements())
        say(f"Top cell {base_layout.top_cell().name}: {sum(base_instances.values())} instances with shapes below"
            f" Metal1 in base, {sum(eco_instances.values())} in eco")
        top_differs = base_layout.top_cell().name != eco_layout.top_cell().name
        if top_differs:
            say(f"  top cell is {eco_layout.top_cell().name} in eco")
        groups = (
            [f"  added {key[0]} at {placement(key)}" for key in added],
            [f"  removed {key[0]} at {placement(key)}" for key in removed],
            [f"  moved {key[0]} from {placement(key)} to {placement(other)}" for key, other in moved],
            [f"  changed master {key[0]} to {other[0]} at {placement(key)}" for key, other in changed],
            [f"  filler added {key[0]} at {placement(key)}" for key in fillers_added],
            [f"  filler removed {key[0]} at {placement(key)}" for key in fillers_removed],
        )
        masters_differ, masters_only = compare_masters(base_layout, eco_layout, specs, base_set, eco_set)
        groups += (
            [f"Masters: {len(masters_differ)} differences, {len(masters_only)} cells in one file only"],
            [f"  master {line}" for line in masters_differ],
            [f"  master {name} in one file only" for name in masters_only],
        )
        for group in groups:
            for line in group[:SHOWN]:
                say(line)
            if len(group) > SHOWN:
                say(f"  and {len(group) - SHOWN} more")
        say()

        summary = (f"instances {len(added)} added, {len(removed)} removed, {len(moved)} moved,"
                   f" {len(changed)} changed master, fillers {len(fillers_added)} added,"
                   f" {len(fillers_removed)} removed,"
                   f" masters {len(masters_differ)} differ, {len(masters_only)} in one file only")
        seconds = time.time() - start
        failed = (differing_layers or added or removed or moved or changed or fillers_added or fillers_removed
                  or masters_differ or masters_only or top_differs)
        if failed:
            say(f"FAIL base_layers: {len(differing_layers)} of {len(specs)} layers differ, xor area {xor_area:.3f} um2"
                f" ({', '.join(differing_layers) or 'none'}), {summary} ({seconds:.0f} s)")
        else:
            say(f"PASS base_layers: {len(specs)} of {len(specs)} layers equal, {sum(base_instances.values())}"
                f" instances compared, {summary} ({seconds:.0f} s)")
        status = 1 if failed else 0
    except CheckError as error:
        say(f"ERROR base_layers: {error}")
        status = 2

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
