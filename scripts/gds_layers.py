#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"^[MV]\d+$")
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
GROUPS = ("base", "routing")
EXAMPLES = 5


class InputError(Exception):
    pass


# LAYER NAMES

def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read {path}: {error}")


def read_layer_names(platform):
    names = {}

    # The DEF reader's own map comes first, since it numbers the routing layers in both files.
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    mapping = read_xml(technology).find("reader-options/lefdef/layer-map")
    if mapping is None or not mapping.text:
        raise InputError(f"no LEF/DEF layer map in {technology}")
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping.text):
        names.setdefault((int(layer), int(datatype)), name.upper())
    if not names:
        raise InputError(f"empty LEF/DEF layer map in {technology}")

    # Cell layers
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for entry in read_xml(properties).iter("properties"):
        name = entry.findtext("name")
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not name or not source:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).split()
        suffix = ""
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            suffix = PURPOSES[words.pop().lower()]
        names.setdefault((int(source.group(1)), int(source.group(2))), "_".join(words).upper() + suffix)
    return names


def stem(name):
    return name.split(".")[0]


def layer_class(name):
    return "routing" if ROUTING.match(stem(name)) else "base"


def gds_number(key):
    return f"{key[0]}/{key[1]}"


def resolve_frozen(tokens, names, present):
    frozen = set()
    for token in tokens:
        word = token.strip()
        number = re.fullmatch(r"(\d+)/(\d+)", word)
        if word.lower() in GROUPS:
            group = {key for key in present if layer_class(names[key]) == word.lower()}
            if not group:
                raise InputError(f"--frozen {token}: neither file has a {word.lower()} layer")
            frozen |= group
        elif number:
            key = (int(number.group(1)), int(number.group(2)))
            if key not in names:
                raise InputError(f"--frozen {token}: layer {word} has no name in the layer map")
            frozen.add(key)
        else:
            matches = {key for key, name in names.items() if word.upper() in (name, stem(name))}
            if not matches:
                raise InputError(f"--frozen {token}: no such layer in the layer map")
            frozen |= matches
    return frozen


# READING

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = [cell for cell in layout.top_cells() if top_name in (None, cell.name)]
    if top_name and not tops:
        raise InputError(f"{path} has no top cell {top_name}")
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, expected one (choose one with --top)")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise InputError(f"{path} places {len(ghosts)} cells that it does not define, such as {', '.join(ghosts[:EXAMPLES])}")
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


# CELL CONTENTS
# Child cells are flattened into their own coordinates. The top cell is kept apart because its
# instances are compared one by one.

def text_key(text):
    return (text.string, str(text.trans))


def cell_contents(layout, cell, keys):
    polygons = {}
    texts = {}
    layers = set()
    for key in keys:
        index = layer_index(layout, key)
        if index is None or cell.bbox(index).empty():
            continue
        layers.add(key)
        # Copied flat on purpose: a region that still reads the layout counts every occurrence
        # of the cell in the layout, not the shapes below this cell.
        polygons[key] = db.Region()
        polygons[key].insert(cell.begin_shapes_rec(index))
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        found = [item.shape().text.transformed(item.trans()) for item in shapes.each()]
        if found:
            texts[key] = found
    return {"polygons": polygons, "texts": texts, "layers": layers}


def all_contents(layout, top, keys):
    return {cell.name: cell_contents(layout, cell, keys) for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}


def top_shapes(layout, top, keys):
    polygons = {}
    texts = {}
    for key in keys:
        index = layer_index(layout, key)
        if index is None:
            continue
        shapes = top.shapes(index)
        found = collections.Counter(text_key(shape.text) for shape in shapes.each(db.Shapes.STexts))
        polygons[key] = shapes.size() - sum(found.values())
        texts[key] = found
    return polygons, texts


def same_cell(before, after):
    if before["layers"] != after["layers"]:
        return False
    for key in before["layers"]:
        if not (before["polygons"][key] ^ after["polygons"][key]).is_empty():
            return False
        texts_before = collections.Counter(text_key(text) for text in before["texts"].get(key, []))
        texts_after = collections.Counter(text_key(text) for text in after["texts"].get(key, []))
        if texts_before != texts_after:
            return False
    return True


# PLACEMENTS

def placements(layout, top):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placed = collections.Counter()
    for instance in top.each_inst():
        name = names[instance.cell_index]
        if instance.is_regular_array():
            for transformation in instance.cell_inst.each_cplx_trans():
                placed[(name, transformation)] += 1
        else:
            placed[(name, instance.cplx_trans)] += 1
    return placed


def describe(transformation, dbu):
    orientation = ("m" if transformation.is_mirror() else "r") + f"{transformation.angle:g}"
    return f"{orientation} ({transformation.disp.x * dbu:.3f}, {transformation.disp.y * dbu:.3f})"


def position(transformation):
    return (transformation.disp.y, transformation.disp.x, str(transformation))


def placement_changes(placed_before, placed_after):
    removed = placed_before - placed_after
    added = placed_after - placed_before
    gone = collections.defaultdict(list)
    new = collections.defaultdict(list)
    for (name, transformation), count in removed.items():
        gone[name].extend([transformation] * count)
    for (name, transformation), count in added.items():
        new[name].extend([transformation] * count)

    # A placement that is gone and a new one of the same cell are paired as a move, in order of
    # position, so that a single moved cell reads as one move.
    moves = []
    for name in sorted(set(gone) & set(new)):
        old = sorted(gone[name], key=position)
        fresh = sorted(new[name], key=position)
        pairs = min(len(old), len(fresh))
        moves.extend((name, old[index], fresh[index]) for index in range(pairs))
        gone[name] = old[pairs:]
        new[name] = fresh[pairs:]
    removed_list = [(name, transformation) for name in sorted(gone) for transformation in gone[name]]
    added_list = [(name, transformation) for name in sorted(new) for transformation in new[name]]
    return moves, added_list, removed_list, removed, added


# TEXTS
# Flat texts are compared through their difference only: placements common to both files with
# an unchanged cell give the same texts and cancel, so only the changed placements are flattened.

def text_difference(keys, top_before, top_after, contents_before, contents_after, placed_before, placed_after, added, removed, changed_cells):
    difference = {key: collections.Counter() for key in keys}
    for key in keys:
        difference[key].update(top_after.get(key, {}))
        difference[key].subtract(top_before.get(key, {}))

    def apply(contents, name, transformation, count):
        for key, texts in contents[name]["texts"].items():
            for text in texts:
                difference[key][text_key(text.transformed(transformation))] += count

    for (name, transformation), count in added.items():
        apply(contents_after, name, transformation, count)
    for (name, transformation), count in removed.items():
        apply(contents_before, name, transformation, -count)

    if changed_cells:
        for (name, transformation), count in placed_before.items():
            if name in changed_cells and placed_after.get((name, transformation), 0):
                common = min(count, placed_after[(name, transformation)])
                apply(contents_after, name, transformation, common)
                apply(contents_before, name, transformation, -common)
    return {key: sum(abs(value) for value in counter.values()) for key, counter in difference.items()}


def cell_counts(placed):
    per_cell = collections.Counter()
    for (name, _), count in placed.items():
        per_cell[name] += count
    return per_cell


def flat_counts(keys, top_polygons, top_texts, contents, per_cell):
    polygons = {key: top_polygons.get(key, 0) for key in keys}
    texts = {key: sum(top_texts.get(key, {}).values()) for key in keys}
    for name, count in per_cell.items():
        for key, region in contents[name]["polygons"].items():
            polygons[key] += count * region.count()
        for key, found in contents[name]["texts"].items():
            texts[key] += count * len(found)
    return polygons, texts


# POLYGON XOR

class Collector(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()
        self.tiles = 0

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles += 1
        self.area += region.area()
        self.box += region.bbox()


def xor_layers(before, after, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = before[0].dbu
    collectors = {}
    script = []
    for number, key in enumerate(keys):
        for side, (layout, top) in (("a", before), ("b", after)):
            index = layer_index(layout, key)
            shapes = db.Region() if index is None else top.begin_shapes_rec(index)
            processor.input(f"{side}{number}", shapes)
        collectors[key] = Collector()
        processor.output(f"x{number}", collectors[key])
        script.append(f"_output(x{number}, _tile ? (a{number} ^ b{number}) & _tile : a{number} ^ b{number})")
    processor.queue(";\n".join(script))
    processor.execute("layer XOR")

    # Every layer must have seen every tile, or part of the layout went unchecked.
    tiles = {collector.tiles for collector in collectors.values()}
    if len(tiles) != 1 or 0 in tiles:
        raise InputError(f"the XOR delivered {sorted(tiles)} tiles per layer, expected one count for all")
    return collectors


# REPORT

def area_text(area, dbu):
    return f"{area * dbu * dbu:.10f}".rstrip("0").rstrip(".")


def box_text(box, dbu):
    if box.empty():
        return ""
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of a block layer by layer.")
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--frozen", nargs="+", action="extend", default=[], metavar="LAYER",
                        help="layers that must not change: a name (M4, V3, GATE), its purpose (M4.PIN), a number (40/0), or base or routing")
    parser.add_argument("--out", help="TSV report")
    parser.add_argument("--top", help="top cell, where a file has more than one")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="platform folder with the KLayout layer map")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="XOR tile size in um")
    arguments = parser.parse_args()
    if not arguments.platform:
        raise InputError("no platform folder: set PLATFORM_DIR or give --platform")
    if arguments.threads < 1 or arguments.tile <= 0:
        raise InputError("--threads and --tile must be positive")

    # The report is opened first so that a bad path fails before the long XOR, and it is removed
    # again when the comparison fails, so that no stale or empty report is left behind.
    if not arguments.out:
        return compare(arguments, None)
    try:
        report = open(arguments.out, "w")
    except OSError as error:
        raise InputError(f"cannot write {arguments.out}: {error}")
    try:
        with report:
            return compare(arguments, report)
    except BaseException:
        os.remove(arguments.out)
        raise


def compare(arguments, report):
    started = time.time()
    timings = []

    # INPUTS
    names = read_layer_names(arguments.platform)
    before = read_gds(arguments.before, arguments.top)
    after = read_gds(arguments.after, arguments.top)
    (layout_before, top_before), (layout_after, top_after) = before, after
    if top_before.name != top_after.name:
        raise InputError(f"top cells differ: {top_before.name} in {arguments.before}, {top_after.name} in {arguments.after}")
    if layout_before.dbu != layout_after.dbu:
        raise InputError(f"database units differ: {layout_before.dbu} and {layout_after.dbu} um")
    dbu = layout_before.dbu
    keys = sorted(layer_keys(layout_before) | layer_keys(layout_after))
    if not keys:
        raise InputError("neither file has any layer")
    unnamed = [gds_number(key) for key in keys if key not in names]
    if unnamed:
        raise InputError(f"layers missing from the layer map: {', '.join(unnamed)}")
    keys.sort(key=lambda key: (layer_class(names[key]) != "base", key))
    frozen = resolve_frozen(arguments.frozen, names, keys)
    timings.append(("read", time.time() - started))

    # CELLS AND PLACEMENTS
    mark = time.time()
    contents_before = all_contents(layout_before, top_before, keys)
    contents_after = all_contents(layout_after, top_after, keys)
    changed_cells = sorted(name for name in set(contents_before) & set(contents_after)
                           if not same_cell(contents_before[name], contents_after[name]))
    placed_before = placements(layout_before, top_before)
    placed_after = placements(layout_after, top_after)
    moves, added_list, removed_list, removed, added = placement_changes(placed_before, placed_after)
    polygons_top_before, texts_top_before = top_shapes(layout_before, top_before, keys)
    polygons_top_after, texts_top_after = top_shapes(layout_after, top_after, keys)
    cells_before = cell_counts(placed_before)
    cells_after = cell_counts(placed_after)
    polygons_before, texts_before = flat_counts(keys, polygons_top_before, texts_top_before, contents_before, cells_before)
    polygons_after, texts_after = flat_counts(keys, polygons_top_after, texts_top_after, contents_after, cells_after)
    text_changes = text_difference(keys, texts_top_before, texts_top_after, contents_before, contents_after,
                                   placed_before, placed_after, added, removed, set(changed_cells))
    timings.append(("placements and texts", time.time() - mark))

    # XOR
    mark = time.time()
    collectors = xor_layers(before, after, keys, arguments.threads, arguments.tile)
    timings.append(("XOR", time.time() - mark))

    # LAYER TABLE
    columns = ["layer", "gds", "class", "shapes_before", "shapes_after", "texts_before", "texts_after",
               "xor_area_um2", "texts_differing", "status", "frozen", "note"]
    rows = []
    violations = []
    for key in keys:
        collector = collectors[key]
        changed = collector.area > 0 or text_changes[key] > 0
        status = "changed" if changed else "same"
        if changed and key in frozen:
            violations.append(names[key])
        rows.append([names[key], gds_number(key), layer_class(names[key]), polygons_before[key], polygons_after[key],
                     texts_before[key], texts_after[key], area_text(collector.area, dbu), text_changes[key], status,
                     "frozen" if key in frozen else "-", box_text(collector.box, dbu)])

    # INSTANCE TABLE
    classes = {}
    guarded = {}
    for name in set(contents_before) | set(contents_after):
        layers = (contents_after.get(name) or contents_before[name])["layers"]
        routing_only = layers and all(layer_class(names[key]) == "routing" for key in layers)
        classes[name] = "routing" if routing_only else "base"
        # A cell without layout (an SRAM black box) is held by the base layers.
        guarded[name] = bool(layers & frozen) if layers else any(layer_class(names[key]) == "base" for key in frozen)

    def instance_count(per_cell, group):
        return sum(count for name, count in per_cell.items() if classes[name] == group)

    examples = []
    frozen_instances = 0
    for group in GROUPS:
        moved = [item for item in moves if classes[item[0]] == group]
        new = [item for item in added_list if classes[item[0]] == group]
        gone = [item for item in removed_list if classes[item[0]] == group]
        frozen_instances += sum(1 for item in moved + new + gone if guarded[item[0]])
        held = any(guarded[name] for name in classes if classes[name] == group)
        status = "changed" if moved or new or gone else "same"
        rows.append([f"instances:{group}", "-", group, instance_count(cells_before, group), instance_count(cells_after, group),
                     "-", "-", "-", "-", status, "frozen" if held else "-", f"moved {len(moved)} added {len(new)} removed {len(gone)}"])
        examples += [f"moved {group} {name} {describe(old, dbu)} -> {describe(fresh, dbu)}" for name, old, fresh in moved[:EXAMPLES]]
        examples += [f"added {group} {name} {describe(transformation, dbu)}" for name, transformation in new[:EXAMPLES]]
        examples += [f"removed {group} {name} {describe(transformation, dbu)}" for name, transformation in gone[:EXAMPLES]]

    # OUTPUT
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns) - 1)]
    for row in [columns] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + "  " + str(row[-1]))
    for line in examples:
        print(line)
    if changed_cells:
        print(f"cells whose own layout differs: {len(changed_cells)}, such as {', '.join(changed_cells[:EXAMPLES])}")
    if report:
        for row in [columns] + rows:
            report.write("\t".join(str(value) for value in row) + "\n")
    timings.append(("total", time.time() - started))
    print("time: " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in timings) + f", {arguments.threads} threads")

    # VERDICT
    changed_layers = [row[0] for row in rows if row[9] == "changed" and not row[0].startswith("instances:")]
    print(f"changed layers: {', '.join(changed_layers) if changed_layers else 'none'}")
    if not frozen:
        return 0
    if violations or frozen_instances:
        print(f"FAIL: frozen layers changed: {', '.join(violations) if violations else 'none'}")
        print(f"FAIL: placements changed of cells on frozen layers: {frozen_instances}")
        return 1
    print(f"PASS: no frozen layer changed ({len(frozen & set(keys))} present in the files)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"gds_layers: cannot compare: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
