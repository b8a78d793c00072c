#!/usr/bin/env python3
"""Layers whose shapes differ between a start GDS and an ECO GDS of one level.

Run with $PYTHON_EXE, which has the klayout module. Every layer and datatype
that holds a polygon, box or path in either file is compared by a region XOR
of the top cell's shapes, flattened (KLayout's deep mode, which works on the
hierarchy and gives the flat result). The layers are named and classed from
the kit's layer properties (sg13g2.lyp):

  metal: Metal1..Metal5, TopMetal1, TopMetal2 (every datatype)
  via:   Via1..Via4, TopVia1, TopVia2 (every datatype)
  base:  every other layer, Cont (contact to the devices) and the marker
         layers among them.

A view "whole" compares the top cell flattened. With --exclude-cell the
script also reports a view "own": the top cell flattened with the instances
of that cell (at the top, the four rsp_bank instances) left out.

A difference on a base layer fails the check, and so does a file that can't
be read or has no single top cell. The mask count of a view is the number of
metal and via layers whose mask shapes differ (drawing, mask, filler or slit
datatype); pin, label and resistor datatypes are listed but are no masks.
Text labels are no mask shapes: their count per layer is compared for
information only.
"""
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
MASK_PURPOSES = {"drawing", "mask", "filler", "slit"}
SHAPES = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def default_lyp():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_lyp(path):
    """(layer, datatype) -> 'Name.purpose' from the kit's layer properties."""
    names = {}
    for prop in ElementTree.parse(path).getroot().iter("properties"):
        name = prop.findtext("name")
        source = prop.findtext("source")
        match = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    return names


def classify(names):
    """Layer numbers of the metals and the vias, from the names in the layer properties."""
    numbers = {}
    for (layer, datatype), name in names.items():
        numbers.setdefault(name.split(".")[0], set()).add(layer)
    kinds = {}
    for kind, group in (("metal", METALS), ("via", VIAS)):
        for name in group:
            found = numbers.get(name)
            if not found or len(found) != 1:
                raise SystemExit("changed_layers: layer %s not found once in the layer properties" % name)
            kinds[found.pop()] = (kind, name)
    return kinds


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise ValueError("can't read %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells (%s), not one" % (path, len(tops), " ".join(c.name for c in tops)))
    return layout


def shapes(layout, info, exclude, texts=False):
    """Recursive iterator over one layer of the top cell, the excluded cell's instances left out."""
    index = layout.find_layer(info)
    if index is None:
        return None
    it = layout.top_cell().begin_shapes_rec(index)
    it.shape_flags = db.Shapes.STexts if texts else SHAPES
    if exclude:
        it.unselect_cells(exclude)
    return it


TASK_INPUT = None
STORES = {}


def has_texts(layout, info):
    """Whether any cell holds a text on this layer (an empty flat search would walk every shape)."""
    index = layout.find_layer(info)
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def compare(task):
    """XOR of one layer in one view, in a worker process that shares the layouts."""
    view, exclude, key = task
    layouts, infos = TASK_INPUT
    began = time.time()
    # The first boolean in a store maps the two layouts' hierarchies (7 s at
    # the top); each process keeps one store a view for the layers after it.
    store = STORES.setdefault(exclude, db.DeepShapeStore())
    regions = []
    marks = []
    counts = []
    for layout in layouts:
        it = shapes(layout, infos[key], exclude)
        regions.append(db.Region(it, store) if it is not None else db.Region())
        it = shapes(layout, infos[key], exclude, texts=True) if has_texts(layout, infos[key]) else None
        texts = db.Texts(it, store) if it is not None else db.Texts()
        counts.append(texts.count())
        marks.append(texts.polygons(1))
    a, b = regions
    xor = a ^ b
    result = {"xor": 0, "text_counts": counts, "texts": 0}
    if any(counts):
        result["texts"] = (marks[0] ^ marks[1]).count()
    if not xor.is_empty():
        # The difference is small: split it flat, against each file's shapes
        # near it only, rather than with two more booleans over the level.
        flat = db.Region()
        flat.insert(xor)
        flat.merge()
        near = flat.sized(1)
        sides = []
        for layout in layouts:
            it = shapes(layout, infos[key], exclude)
            if it is None:
                sides.append(db.Region())
                continue
            it.region = near
            sides.append(flat & db.Region(it))
        box = flat.bbox()
        result.update(xor=flat.count(), xor_area=flat.area(), start=sides[0].count(), start_area=sides[0].area(),
                      eco=sides[1].count(), eco_area=sides[1].area(),
                      bbox=(box.left, box.bottom, box.right, box.top))
    result["seconds"] = time.time() - began
    return result


def compare_share(share):
    view, exclude, keys = share
    return [compare((view, exclude, key)) for key in keys]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start", help="GDS before the ECO")
    parser.add_argument("eco", help="GDS after the ECO")
    parser.add_argument("--level", help="name in the output (default: the top cell's name)")
    parser.add_argument("--exclude-cell", help="also report the top's own shapes, without this cell's instances")
    parser.add_argument("--lyp", default=default_lyp(), help="the kit's layer properties")
    parser.add_argument("--jobs", type=int, default=8, help="processes, one layer and view each at a time")
    parser.add_argument("--report", help="write the report here too")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def finish(code):
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as out:
                out.write("\n".join(lines) + "\n")
        return code

    tag = "changed-layers"
    level = args.level or "level"
    try:
        names = read_lyp(args.lyp)
    except (OSError, ElementTree.ParseError) as error:
        say("%s: can't read the layer properties %s: %s" % (tag, args.lyp, error))
        say("CHECK changed-layers FAIL %s: no layer properties" % level)
        return finish(1)
    kinds = classify(names)
    layouts = []
    for role, path in (("start", args.start), ("ECO", args.eco)):
        began = time.time()
        try:
            layouts.append(load(path))
        except ValueError as error:
            say("%s: %s: %s" % (tag, role, error))
            say("CHECK changed-layers FAIL %s: %s GDS %s can't be read" % (level, role, path))
            return finish(1)
        layout = layouts[-1]
        say("%s: %s %s: top cell %s, %d cells, %d layers, dbu %g, read in %.1f s"
            % (tag, role, path, layout.top_cell().name, layout.cells(), len(layout.layer_indexes()),
               layout.dbu, time.time() - began))
    start, eco = layouts
    level = args.level or start.top_cell().name
    if start.top_cell().name != eco.top_cell().name or start.dbu != eco.dbu:
        say("CHECK changed-layers FAIL %s: top cells %s and %s, dbu %g and %g"
            % (level, start.top_cell().name, eco.top_cell().name, start.dbu, eco.dbu))
        return finish(1)
    views = [("whole", None)]
    if args.exclude_cell:
        for layout, role in ((start, "start"), (eco, "ECO")):
            if not layout.has_cell(args.exclude_cell):
                say("CHECK changed-layers FAIL %s: the %s GDS has no cell %s" % (level, role, args.exclude_cell))
                return finish(1)
        views.insert(0, ("own", args.exclude_cell))

    infos = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    say("%s: %s: %d layers in either file; metal and via layers are %s"
        % (tag, level, len(infos), " ".join("%s=%d" % (name, number) for number, (kind, name)
                                            in sorted(kinds.items(), key=lambda item: item[1][1]))))

    tasks = [(view, exclude, key) for view, exclude in views for key in sorted(infos)]
    global TASK_INPUT
    TASK_INPUT = (layouts, infos)
    began = time.time()
    # Each process takes a fixed share of one view's layers, so that it maps
    # the hierarchies once; the layers with most shapes in the top cell's own
    # routing go first, spread over the shares.
    weight = {key: 1 + sum(layout.top_cell().shapes(layout.find_layer(info)).size()
                           for layout in layouts if layout.find_layer(info) is not None)
              for key, info in infos.items()}
    per_view = max(1, args.jobs // len(views))
    shares = []
    for view, exclude in views:
        bins = [[0, []] for _ in range(per_view)]
        for key in sorted(infos, key=lambda key: -weight[key]):
            lightest = min(bins, key=lambda item: item[0])
            lightest[0] += weight[key] + 200000
            lightest[1].append(key)
        shares.extend((view, exclude, keys) for _, keys in bins if keys)
    with multiprocessing.get_context("fork").Pool(len(shares)) as pool:
        results = {}
        for share, answers in zip(shares, pool.map(compare_share, shares, chunksize=1)):
            for key, answer in zip(share[2], answers):
                results[(share[0], share[1], key)] = answer
    slowest = max(tasks, key=lambda task: results[task]["seconds"])
    say("%s: %s: %d layer comparisons in %d processes in %.1f s, %.1f s of work; the longest %.1f s (%s %d/%d)"
        % (tag, level, len(tasks), len(shares), time.time() - began, sum(r["seconds"] for r in results.values()),
           results[slowest]["seconds"], slowest[0], *slowest[2]))

    failed = []
    summary = []
    dbu2 = start.dbu ** 2
    for view, exclude in views:
        label = "whole top cell flattened" if exclude is None else "top cell without the %s instances" % exclude
        say("%s: %s: view %s (%s)" % (tag, level, view, label))
        changed = []
        base = []
        masks = set()
        for key in sorted(infos):
            layer, datatype = key
            name = names.get(key, "%d/%d (not in the layer properties)" % key)
            kind = kinds.get(layer, ("base", None))[0]
            result = results[(view, exclude, key)]
            if result["texts"]:
                say("%s: %s: %s: INFO %d/%d %s: text labels at %d places differ (%d labels in start, %d in ECO)"
                    % (tag, level, view, layer, datatype, name, result["texts"], *result["text_counts"]))
            if not result["xor"]:
                continue
            box = result["bbox"]
            say("%s: %s: %s: changed %d/%d %s (%s): XOR %d polygons, %.4f um2; only in start %d polygons %.4f um2, "
                "only in ECO %d polygons %.4f um2; within (%.3f %.3f)-(%.3f %.3f) um"
                % (tag, level, view, layer, datatype, name, kind, result["xor"], result["xor_area"] * dbu2,
                   result["start"], result["start_area"] * dbu2, result["eco"], result["eco_area"] * dbu2,
                   box[0] * start.dbu, box[1] * start.dbu, box[2] * start.dbu, box[3] * start.dbu))
            changed.append(name)
            if kind == "base":
                base.append(name)
            elif name.split(".")[-1] in MASK_PURPOSES:
                masks.add(kinds[layer][1])
        mask_list = sorted(masks, key=lambda name: (METALS + VIAS).index(name))
        say("%s: %s: %s: %d layers differ: %s" % (tag, level, view, len(changed), " ".join(changed) or "none"))
        say("%s: %s: %s: %d masks changed: %s; base layers differing: %s"
            % (tag, level, view, len(mask_list), " ".join(mask_list) or "none", " ".join(base) or "none"))
        summary.append("%s %d masks (%s)" % (view, len(mask_list), " ".join(mask_list) or "none"))
        if base:
            failed.append("%s: base layers differ: %s" % (view, " ".join(base)))

    if failed:
        say("CHECK changed-layers FAIL %s: %s" % (level, "; ".join(failed)))
        return finish(1)
    say("CHECK changed-layers PASS %s: %s, no base layer differs" % (level, ", ".join(summary)))
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
