# ==============================================================================
# mask_diff.py
# Layer XOR of two GDS files of tgen
# ==============================================================================

import argparse
import os
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as kdb

# Layers that a metal fix may change, by GDS layer number. Metal1 may differ
# where the router reaches a cell pin, and is listed apart for review.
FIX_LAYERS = {
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
}
REVIEW_LAYERS = {8: "Metal1"}
METAL_LAYERS = {**FIX_LAYERS, **REVIEW_LAYERS, 125: "TopVia1", 126: "TopMetal1"}
UNREAD_KINDS = kdb.Shapes.SEdges | kdb.Shapes.SEdgePairs | kdb.Shapes.SPoints | kdb.Shapes.SUserObjects

failures = []
report = None


def say(text=""):
    print(text, flush=True)
    if report:
        report.write(text + "\n")
        report.flush()


def fail(message):
    say(f"FAIL  {message}")
    failures.append(message)


# Layer names from the kit's layer properties, where given
def layer_names(path):
    names = {}
    if not path:
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(layer), int(datatype)), name.strip())
    return names


def read(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no GDS {path}")
    layout = kdb.Layout()
    layout.read(path)
    return layout


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise RuntimeError(f"{path} has no cell {name}")
    others = [top.name for top in layout.top_cells() if top.cell_index() != cell.cell_index()]
    if others:
        say(f"note  {path} has other top cells, not compared: {', '.join(others[:5])}")
    return cell


# Placements of every cell below the top, arrays counted whole
def multiplicity(layout, top):
    counts = defaultdict(int)
    counts[top.cell_index()] = 1
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += count * instance.cell_inst.size()
    return counts


# Flat shape and text counts of one layer, and shapes that no region or
# text collection takes (edges, points, user objects)
def census(layout, counts, layer):
    if layer is None:
        return 0, 0, 0
    shapes = texts = unread = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(layer)
        if cell_shapes.is_empty():
            continue
        shapes += count * cell_shapes.size()
        texts += count * sum(1 for _ in cell_shapes.each(kdb.Shapes.STexts))
        unread += count * sum(1 for _ in cell_shapes.each(UNREAD_KINDS))
    return shapes, texts, unread


def flat_texts(layout, top, layer):
    found = set()
    if layer is None:
        return found
    shapes = layout.begin_shapes(top, layer)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def kind(layer):
    number = layer[0]
    if number in FIX_LAYERS:
        return "fix"
    if number in REVIEW_LAYERS:
        return "review"
    if number in METAL_LAYERS:
        return "frozen metal"
    return "base"


def main():
    global report
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base")
    parser.add_argument("--eco", required=True, help="GDS to compare with it")
    parser.add_argument("--top", default="tgen", help="top cell")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--layers", help="layer properties of the kit, for layer names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size, um")
    args = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    report = open(args.report, "w")

    start = time.time()
    say(f"mask-diff base {args.base}")
    say(f"          eco  {args.eco}")
    metal = []
    try:
        names = layer_names(args.layers) if args.layers and os.path.isfile(args.layers) else {}
        if not names:
            say(f"note  no layer names read from {args.layers}, layers go by number")
        base = read(args.base)
        eco = read(args.eco)
        base_top = top_cell(base, args.top, args.base)
        eco_top = top_cell(eco, args.top, args.eco)
        say(f"read in {time.time() - start:.1f} s: top cell {args.top}, dbu {base.dbu:g} and {eco.dbu:g} um, "
            f"{base.cells()} and {eco.cells()} cells")
        if base.dbu != eco.dbu:
            say(f"note  database units differ, the XOR works at {min(base.dbu, eco.dbu):g} um")

        # Every layer of either file, by GDS layer and datatype
        layers = {}
        for layout, side in ((base, 0), (eco, 1)):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer < 0 or info.datatype < 0:
                    raise RuntimeError(f"layer {info} carries no GDS layer and datatype")
                layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
        layers = dict(sorted(layers.items()))

        base_counts = multiplicity(base, base_top)
        eco_counts = multiplicity(eco, eco_top)
        say(f"placements below {args.top}: {sum(base_counts.values()) - 1} and {sum(eco_counts.values()) - 1}")

        # One tiled pass XORs every layer
        xor_start = time.time()
        processor = kdb.TilingProcessor()
        processor.dbu = min(base.dbu, eco.dbu)
        processor.scale_to_dbu = True
        processor.tile_size(args.tile, args.tile)
        processor.threads = max(1, args.threads)
        outputs = {}
        script = []
        empty_base = base.layer()
        empty_eco = eco.layer()
        for number, (layer, (base_layer, eco_layer)) in enumerate(layers.items()):
            processor.input(f"a{number}", base, base_top.cell_index(),
                            base_layer if base_layer is not None else empty_base)
            processor.input(f"b{number}", eco, eco_top.cell_index(),
                            eco_layer if eco_layer is not None else empty_eco)
            outputs[layer] = kdb.Region()
            processor.output(f"x{number}", outputs[layer])
            script.append(f"_output(x{number}, a{number} ^ b{number})")
        processor.queue("; ".join(script))
        processor.execute("mask XOR")
        say(f"XOR of {len(layers)} layers in {time.time() - xor_start:.1f} s, "
            f"{processor.threads} threads, tiles of {args.tile:g} um")
        say()

        problems = []
        say(f"{'layer':<22} {'gds':>7}  {'class':<12} {'base shapes':>12} {'eco shapes':>12} "
            f"{'XOR (um2)':>12} {'XOR shapes':>10} {'XOR texts':>9}  result")
        for layer, (base_layer, eco_layer) in layers.items():
            name = names.get(layer, METAL_LAYERS.get(layer[0], "")) or "unnamed"
            gds = f"{layer[0]}/{layer[1]}"
            base_shapes, base_texts, base_unread = census(base, base_counts, base_layer)
            eco_shapes, eco_texts, eco_unread = census(eco, eco_counts, eco_layer)
            texts = flat_texts(base, base_top, base_layer) ^ flat_texts(eco, eco_top, eco_layer) \
                if base_texts or eco_texts else set()
            difference = outputs[layer].merged()
            area = difference.area() * processor.dbu * processor.dbu
            count = difference.count()
            changed = count > 0 or bool(texts)
            result = "same"
            if base_unread or eco_unread:
                result = "unread"
            elif changed:
                result = {"fix": "differs", "review": "differs, review"}.get(kind(layer), "DIFFERS")
            say(f"{name:<22} {gds:>7}  {kind(layer):<12} {base_shapes:>12} {eco_shapes:>12} "
                f"{area:>12.3f} {count:>10} {len(texts):>9}  {result}")
            extent = f", within {difference.bbox().to_dtype(processor.dbu)} um" if count else ""
            texts = f", {plural(len(texts), 'text')}" if texts else ""
            if result == "unread":
                problems.append(f"{name} {gds}: {plural(base_unread + eco_unread, 'shape')} neither polygon "
                                f"nor text, not compared")
            elif changed and kind(layer) in ("base", "frozen metal"):
                problems.append(f"{name} {gds} ({kind(layer)}) differs: {area:.3f} um2 in "
                                f"{plural(count, 'shape')}{texts}{extent}")
            elif changed:
                metal.append(f"{name} {gds}: {area:.3f} um2 in {plural(count, 'shape')}{texts}"
                             + (", outside Metal2 to Metal5, review" if kind(layer) == "review" else ""))
        say()
        for problem in problems:
            fail(problem)
        for entry in metal:
            say(f"metal {entry}")
        if not layers:
            fail("neither file holds a layer")
    except Exception as error:
        say(traceback.format_exc().rstrip())
        fail(f"check stopped: {type(error).__name__}: {error}")

    say()
    elapsed = f"{time.time() - start:.1f} s"
    summary = f"metal and via changes on {plural(len(metal), 'layer')}" if metal else "no metal or via change"
    if failures:
        say(f"mask-diff: FAIL {len(failures)} failure{'s' if len(failures) > 1 else ''}; {summary}, {elapsed}")
    else:
        say(f"mask-diff: PASS no base layer, TopVia1 or TopMetal1 differs; {summary}, {elapsed}")
    report.close()
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
