#!/usr/bin/env python3
# ============================================================================
# mask_diff.py    GDS difference by layer, with held layers
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# Layers from mcon up may change in a metal-only ECO. Every other layer,
# named or not, is held.
OPEN_LAYERS = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")

DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
              | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails
              | db.LayoutDiff.FlattenArrayInsts
              | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
              | db.LayoutDiff.DontSummarizeMissingLayers)

# A cell with more differing areas than this is treated as changed over its
# whole extent, to keep the window list short.
MAX_AREAS = 2000

# Window boxes are snapped outward to this grid (um). A window of many small
# boxes, such as one per placement of a redefined via cell, slows the shape
# iterators far more than the extra area does.
WINDOW_GRID = 10.0


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names and classes
# ----------------------------------------------------------------------------

def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and " - " in name:
            names[(int(source.group(1)), int(source.group(2)))] = name.split(" - ")[0].strip()
    if not names:
        raise Failure(f"no layers in the layer map {path}")
    return names


def held_matcher(requests, names):
    held = []
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    for request in requests:
        for item in filter(None, request.split(",")):
            if item not in known and not re.fullmatch(r"\d+/\d+", item):
                raise Failure(f"held layer '{item}' is not in the layer map")
            if item not in held:
                held.append(item)

    def is_held(pair, name):
        if name is None or name.split(".")[0] not in OPEN_LAYERS:
            return True
        return bool({name, name.split(".")[0], "%d/%d" % pair} & set(held))

    return is_held, held


# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------

def read_gds(path):
    if not os.path.isfile(path):
        raise Failure(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not list(layout.layer_indexes()) or layout.cells() == 0:
        raise Failure(f"{path} holds no layers or no cells")
    return layout


def find_top(layout, name, path):
    if name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells, so --top must be given")
        return tops[0]
    cell = layout.cell(name)
    if cell is None:
        raise Failure(f"{path} has no cell {name}")
    return cell


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Hierarchical screen
# ----------------------------------------------------------------------------

def differing_areas(base, changed):
    """Boxes in cell coordinates, per layout and cell, where the two differ."""
    areas = (defaultdict(list), defaultdict(list))
    current = [None, None]

    def begin_cell(cell_a, cell_b):
        current[0] = cell_a.cell_index() if cell_a else None
        current[1] = cell_b.cell_index() if cell_b else None

    def add(side, box):
        if current[side] is None:
            raise Failure("a difference was reported outside any cell")
        areas[side][current[side]].append(box.enlarged(1, 1))

    def whole_cell(side):
        return lambda cell: areas[side][cell.cell_index()].append(cell.bbox().enlarged(1, 1))

    diff = db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    diff.on_cell_in_a_only += whole_cell(0)
    diff.on_cell_in_b_only += whole_cell(1)
    diff.on_instance_in_a_only += lambda inst, prop: add(0, inst.bbox(base))
    diff.on_instance_in_b_only += lambda inst, prop: add(1, inst.bbox(changed))
    diff.on_polygon_in_a_only += lambda shape, prop: add(0, shape.bbox())
    diff.on_polygon_in_b_only += lambda shape, prop: add(1, shape.bbox())
    diff.on_box_in_a_only += lambda shape, prop: add(0, shape)
    diff.on_box_in_b_only += lambda shape, prop: add(1, shape)
    diff.on_path_in_a_only += lambda shape, prop: add(0, shape.bbox())
    diff.on_path_in_b_only += lambda shape, prop: add(1, shape.bbox())
    diff.on_text_in_a_only += lambda shape, prop: add(0, shape.bbox())
    diff.on_text_in_b_only += lambda shape, prop: add(1, shape.bbox())
    identical = diff.compare(base, changed, DIFF_FLAGS)
    return identical, areas


def top_areas(layout, top, areas):
    """Carries the differing boxes of every cell up into top coordinates."""
    called = set(top.called_cells()) | {top.cell_index()}
    inside = {}
    for index in layout.each_cell_bottom_up():
        if index not in called:
            continue
        cell = layout.cell(index)
        boxes = list(areas.get(index, []))
        if any(inside.get(child) for child in cell.each_child_cell()):
            for inst in cell.each_inst():
                child_boxes = inside.get(inst.cell_index)
                if not child_boxes:
                    continue
                if inst.is_regular_array():
                    boxes.append(inst.bbox())
                else:
                    boxes.extend(inst.cplx_trans * box for box in child_boxes)
        if len(boxes) > MAX_AREAS and index != top.cell_index():
            boxes = [cell.bbox().enlarged(1, 1)]
        inside[index] = boxes
    return inside[top.cell_index()]


# ----------------------------------------------------------------------------
# Flat counts
# ----------------------------------------------------------------------------

def multiplicity(layout, top):
    """Placements of every cell in the flattened top."""
    count = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for inst in layout.cell(index).each_inst():
            count[inst.cell_index] += count[index] * inst.size()
    return count


def flat_count(layout, placements, layer):
    return sum(times * layout.cell(index).shapes(layer).size()
               for index, times in placements.items())


# ----------------------------------------------------------------------------
# Windowed XOR
# ----------------------------------------------------------------------------

def windowed_shapes(layout, top, layer, window):
    shapes = layout.begin_shapes(top, layer)
    shapes.region = window
    return shapes


def xor_area(base, base_top, base_layer, changed, changed_top, changed_layer,
             window, threads, tile):
    """Merged XOR of the two flattened layers inside the window."""
    result = db.Region()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile, tile)
    processor.input("a", windowed_shapes(base, base_top, base_layer, window))
    processor.input("b", windowed_shapes(changed, changed_top, changed_layer, window))
    processor.input("w", window)
    processor.output("o", result)

    # Shapes are taken whole from the window, so the XOR is cut back to it.
    processor.queue("_output(o, (a ^ b) & w, true)")
    processor.execute("mask XOR")
    result.merge()
    return result


def text_differences(base, base_top, base_layer, changed, changed_top, changed_layer, window):
    labels = []
    for layout, top, layer in ((base, base_top, base_layer), (changed, changed_top, changed_layer)):
        texts = db.Texts(windowed_shapes(layout, top, layer, window))
        labels.append(Counter((text.string, text.x, text.y) for text in texts.each()))
    return sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

COLUMNS = "%-20s %-7s %-5s %12s %14s %14s %12s %11s  %s"


def write_report(path, header, rows, result):
    lines = list(header)
    lines.append("")
    lines.append(COLUMNS % ("layer", "gds", "class", "base shapes", "changed shapes",
                            "xor area um2", "xor polygons", "label diffs", "verdict"))
    lines.append(COLUMNS % ("-" * 20, "-" * 7, "-" * 5, "-" * 12, "-" * 14, "-" * 14,
                            "-" * 12, "-" * 11, "-" * 20))
    for row in rows:
        lines.append(COLUMNS % row)
    lines.append("")
    lines.append(result)
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="GDS difference by layer, with held layers")
    parser.add_argument("base", help="base GDS")
    parser.add_argument("changed", help="changed GDS")
    parser.add_argument("--top", help="top cell (default: the one top cell)")
    parser.add_argument("--held", nargs="*", default=[],
                        help="layers held besides those below mcon (met4, met4.pin or 71/20)")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--layer-map", help="KLayout layer properties (default: the PDK's)")
    parser.add_argument("--threads", type=int, choices=range(1, 5), default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--full", action="store_true",
                        help="compare the whole top, not only where the hierarchy differs")
    options = parser.parse_args()
    start = time.time()

    # Layer map
    layer_map = options.layer_map
    if layer_map is None:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set and no --layer-map was given")
        pdk = os.environ.get("PDK", "sky130A")
        layer_map = os.path.join(os.environ["PDK_ROOT"], pdk, "libs.tech", "klayout", "tech",
                                 pdk + ".lyp")
    names = read_layer_map(layer_map)
    is_held, held = held_matcher(options.held, names)

    # Layouts
    base = read_gds(options.base)
    changed = read_gds(options.changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise Failure(f"database units differ ({base.dbu} and {changed.dbu} um)")
    base_top = find_top(base, options.top, options.base)
    changed_top = find_top(changed, base_top.name, options.changed)
    read_time = time.time() - start

    # Hierarchical screen
    identical, areas = differing_areas(base, changed)
    window = db.Region()
    grid = round(WINDOW_GRID / base.dbu)
    for layout, top, side in ((base, base_top, 0), (changed, changed_top, 1)):
        for box in top_areas(layout, top, areas[side]):
            window.insert(db.Box(box.left // grid * grid, box.bottom // grid * grid,
                                 -(-box.right // grid) * grid, -(-box.top // grid) * grid))
    # A difference reported without a location (meta data, for example) makes
    # the whole top the window, so that nothing goes unchecked.
    located = any(areas[0].values()) or any(areas[1].values())
    if options.full or (not identical and not located):
        window = db.Region(base_top.bbox() + changed_top.bbox())
    window.merge()
    screen_time = time.time() - start - read_time

    # Layers of both files
    pairs = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise Failure(f"layer '{info}' has no GDS layer and datatype")
            pairs.add((info.layer, info.datatype))

    # Compare by layer
    base_placements = multiplicity(base, base_top)
    changed_placements = multiplicity(changed, changed_top)
    rows = []
    failures = []
    for pair in sorted(pairs):
        name = names.get(pair)
        held_layer = is_held(pair, name)
        base_layer = base.layer(*pair)
        changed_layer = changed.layer(*pair)
        area = 0.0
        polygons = labels = 0
        if not window.is_empty():
            difference = xor_area(base, base_top, base_layer, changed, changed_top, changed_layer,
                                  window, options.threads, options.tile)
            area = difference.area() * base.dbu * base.dbu
            polygons = difference.count()
            labels = text_differences(base, base_top, base_layer, changed, changed_top,
                                      changed_layer, window)
        if polygons == 0 and labels == 0:
            verdict = "unchanged"
        elif held_layer:
            verdict = "changed (held, fail)"
            failures.append("%s(%d/%d)" % (name, *pair) if name else "%d/%d" % pair)
        else:
            verdict = "changed (allowed)"
        rows.append((name or "%d/%d" % pair, "%d/%d" % pair, "held" if held_layer else "open",
                     flat_count(base, base_placements, base_layer),
                     flat_count(changed, changed_placements, changed_layer),
                     "%.3f" % area, polygons, labels, verdict))
    if len(rows) != len(pairs):
        raise Failure("a layer was not compared")

    # Report
    elapsed = time.time() - start
    held_text = " ".join(held) if held else "none"
    header = [
        "Mask difference by layer",
        "",
        "%-10s %s  md5 %s" % ("base", os.path.basename(options.base), md5(options.base)),
        "%-10s %s  md5 %s" % ("changed", os.path.basename(options.changed), md5(options.changed)),
        "%-10s %s" % ("top", base_top.name),
        "%-10s %s, and every layer outside mcon to met5" % ("held", held_text),
        "%-10s %s" % ("hierarchy", "identical" if identical else "differs"),
        "%-10s %d areas, %.1f um2 compared flat" % ("window", window.count(),
                                                    window.area() * base.dbu * base.dbu),
        "%-10s %.0f s (read %.0f s, screen %.0f s, %d threads)" % ("run time", elapsed, read_time,
                                                                    screen_time, options.threads),
    ]
    if failures:
        result = "FAIL  %d held layers changed: %s" % (len(failures), " ".join(failures))
    else:
        result = "PASS  no held layer changed"
    write_report(options.report, header, rows, result)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"mask_diff: ERROR {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"mask_diff: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
