#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_gds.py  Masks and placement of two GDS files compared
# ------------------------------------------------------------------

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "korcula_chip"
MASK_DATATYPES = (0, 2, 22)
FILL_DATATYPE = 22
ROUTING = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
NAME_PROPERTY = 1
KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def kit_names(path):
    """Names of the kit's layers by number and by number and datatype."""
    masks, purposes = {}, {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = (int(value) for value in source.split("@")[0].split("/"))
        masks.setdefault(layer, name.split(".")[0])
        purposes[(layer, datatype)] = name
    return masks, purposes


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"compare_gds: {path} has no cell {TOP}")
    return layout, top


def layer_contents(layout, top):
    """Which layer/datatypes hold polygons and which hold texts, below the top cell."""
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    polygons, texts = set(), set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in cells:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            label_count = sum(1 for _ in shapes.each(db.Shapes.STexts))
            if label_count:
                texts.add(key)
            if label_count < shapes.size():
                polygons.add(key)
    return polygons, texts


# ------------------------------------------------------------------ masks
class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


class Extent(db.TileOutputReceiver):
    def __init__(self):
        self.box = db.Box()

    def put(self, ix, iy, tile, box, dbu, clip):
        self.box += box


def xor_areas(layouts, tops, keys, tile_um, threads, xor_layout):
    """XOR area in um2 and extent of each layer/datatype, over tiles of the flat layouts."""
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.frame = tops[0].dbbox() + tops[1].dbbox()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    totals, extents, xor_regions, script = {}, {}, {}, []
    for number, key in enumerate(keys):
        for side, layout, top in (("a", layouts[0], tops[0]), ("b", layouts[1], tops[1])):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer()
            processor.input(f"{side}{number}", db.RecursiveShapeIterator(layout, top, index))
        totals[key] = Total()
        extents[key] = Extent()
        processor.output(f"area{number}", totals[key])
        processor.output(f"extent{number}", extents[key])
        script.append(f"var x{number} = (a{number} ^ b{number}) & _tile;")
        script.append(f"_output(area{number}, x{number}.area);")
        script.append(f"_output(extent{number}, x{number}.bbox);")
        if xor_layout is not None:
            xor_regions[key] = db.Region()
            processor.output(f"xor{number}", xor_regions[key])
            script.append(f"_output(xor{number}, x{number});")
    processor.queue("\n".join(script))
    processor.execute("XOR of the masks")

    for key, region in xor_regions.items():
        if not region.is_empty():
            xor_layout.top_cell().shapes(xor_layout.layer(*key)).insert(region)
    dbu = layouts[0].dbu
    return {key: (totals[key].value * dbu * dbu, extents[key].box.to_dtype(dbu)) for key in keys}


def label_differences(layouts, tops, key):
    """Labels of one layer/datatype found in one file only."""
    sets = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(*key)
        labels = collections.Counter()
        if index is not None:
            for text in db.Texts(db.RecursiveShapeIterator(layout, top, index)).each():
                labels[(text.string, text.x, text.y)] += 1
        sets.append(labels)
    return sum(((sets[0] - sets[1]) + (sets[1] - sets[0])).values()), sum(sets[0].values())


# ------------------------------------------------------------------ placement
def wiring_cells(layout, routing_layers):
    """Cells that draw only on routing layers or only fill, which the masks cover."""
    result = set()
    for cell in layout.each_cell():
        drawn = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        if drawn and (all(info.layer in routing_layers for info in drawn)
                      or all(info.datatype == FILL_DATATYPE for info in drawn)):
            result.add(cell.cell_index())
    return result


def placement(layout, top, routing_layers):
    """Named and unnamed placed instances of the top cell, and the count left to the masks."""
    wiring = wiring_cells(layout, routing_layers)
    named, unnamed, left = {}, collections.Counter(), 0
    for instance in top.each_inst():
        if instance.cell_index in wiring:
            left += 1
            continue
        trans = instance.trans
        place = (instance.cell.name, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())
        if instance.is_regular_array():
            place += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[place] += 1
        elif name in named:
            sys.exit(f"compare_gds: two instances named {name}")
        else:
            named[name] = place
    return named, unnamed, left


def where(place, dbu):
    orientation = db.Trans(place[3], place[4], 0, 0).to_s().split(" ")[0].upper()
    return f"({place[1] * dbu:.3f}, {place[2] * dbu:.3f}) {orientation}"


def placement_differences(base, new, dbu):
    lines = []
    base_named, base_unnamed, _ = base
    new_named, new_unnamed, _ = new
    for name in sorted(base_named.keys() | new_named.keys()):
        before, after = base_named.get(name), new_named.get(name)
        if before == after:
            continue
        if after is None:
            lines.append(f"removed {name} {before[0]} at {where(before, dbu)}")
        elif before is None:
            lines.append(f"added {name} {after[0]} at {where(after, dbu)}")
        elif before[0] != after[0]:
            lines.append(f"changed {name} from {before[0]} to {after[0]} at {where(after, dbu)}")
        else:
            lines.append(f"moved {name} {before[0]} from {where(before, dbu)} to {where(after, dbu)}")

    # Unnamed instances pair up by cell, nearest first, to show a move as one line.
    removed = base_unnamed - new_unnamed
    added = new_unnamed - base_unnamed
    by_cell = collections.defaultdict(lambda: ([], []))
    for place, count in removed.items():
        by_cell[place[0]][0].extend([place] * count)
    for place, count in added.items():
        by_cell[place[0]][1].extend([place] * count)
    for cell in sorted(by_cell):
        olds, news = by_cell[cell]
        while olds and news:
            old = olds.pop()
            nearest = min(news, key=lambda place: abs(place[1] - old[1]) + abs(place[2] - old[2]))
            news.remove(nearest)
            lines.append(f"moved {cell} from {where(old, dbu)} to {where(nearest, dbu)}")
        lines += [f"removed {cell} at {where(place, dbu)}" for place in olds]
        lines += [f"added {cell} at {where(place, dbu)}" for place in news]
    return lines


# ------------------------------------------------------------------ report
def main():
    parser = argparse.ArgumentParser(description="Masks and placement of two GDS files compared")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--allow", default="", help="masks that may change, by the kit's names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--xor", help="GDS to write the XOR of every changed mask to")
    parser.add_argument("--layer-properties", default=KIT_LAYERS)
    arguments = parser.parse_args()
    start = time.time()

    mask_names, purpose_names = kit_names(arguments.layer_properties)
    allowed = {name for name in arguments.allow.split(",") if name}
    unknown = allowed - set(mask_names.values())
    if unknown:
        sys.exit(f"compare_gds: no such mask in the kit: {' '.join(sorted(unknown))}")
    routing_layers = {number for number, name in mask_names.items() if name in ROUTING}

    layouts, tops = zip(*(read(path) for path in (arguments.base, arguments.new)))
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit(f"compare_gds: database units differ, {layouts[0].dbu} and {layouts[1].dbu}")
    dbu = layouts[0].dbu

    # ------------------------------------------------------------------ rows
    # A mask joins the drawing, pin and fill datatypes of one GDS layer,
    # each compared on its own. Other datatypes with polygons make rows
    # of their own, and labels are compared by text and position.
    polygons, texts = (a | b for a, b in zip(*(layer_contents(layout, top) for layout, top in zip(layouts, tops))))
    groups = {}
    for layer in sorted({key[0] for key in polygons if key[1] in MASK_DATATYPES}):
        keys = [(layer, datatype) for datatype in MASK_DATATYPES if (layer, datatype) in polygons]
        groups[mask_names.get(layer, f"L{layer}")] = keys
    for key in sorted(key for key in polygons if key[1] not in MASK_DATATYPES):
        groups[purpose_names.get(key, f"L{key[0]}.{key[1]}")] = [key]

    xor_layout = None
    if arguments.xor:
        xor_layout = db.Layout()
        xor_layout.dbu = dbu
        xor_layout.create_cell(TOP)
    areas = xor_areas(layouts, tops, sorted(polygons), arguments.tile, arguments.threads, xor_layout)
    if xor_layout is not None:
        xor_layout.write(arguments.xor)

    rows = []
    for name, keys in groups.items():
        changed = [key for key in keys if areas[key][0] > 0]
        extent = db.DBox()
        for key in changed:
            extent += areas[key][1]
        where = "" if extent.empty() else \
            f"({extent.left:.2f}, {extent.bottom:.2f}; {extent.right:.2f}, {extent.top:.2f})"
        rows.append((name, keys[0][0], f"{keys[0][0]}/" + ",".join(str(key[1]) for key in keys),
                     " ".join(f"{key[0]}/{key[1]}" for key in changed),
                     f"{sum(areas[key][0] for key in keys):.3f} um2", where))
    for key in sorted(texts):
        name = purpose_names.get(key, f"L{key[0]}.{key[1]}")
        differ, count = label_differences(layouts, tops, key)
        rows.append((name + " labels", key[0], f"{key[0]}/{key[1]}", f"{key[0]}/{key[1]}" if differ else "",
                     f"{differ} of {count}", ""))

    print(f"compare_gds: {arguments.base} against {arguments.new}")
    print(f"{'Mask':<22} {'GDS':<12} {'State':<10} {'XOR or labels':>18}  {'Allowed':<8} Extent of the XOR, um")
    failures = []
    for name, layer, gds, changed, difference, where in rows:
        may_change = mask_names.get(layer) in allowed
        print(f"{name:<22} {gds:<12} {'changed' if changed else 'unchanged':<10} {difference:>18}  "
              f"{'yes' if may_change else '':<8} {where}".rstrip())
        if changed and not may_change:
            failures.append(f"FAIL mask {name} changed on {changed}, {difference} {where}".rstrip())

    # ------------------------------------------------------------------ instances
    base, new = (placement(layout, top, routing_layers) for layout, top in zip(layouts, tops))
    print(f"\nInstances: {len(base[0])} named and {sum(base[1].values())} unnamed placed in the base, "
          f"{base[2]} wiring and fill instances left to the masks")
    failures += [f"FAIL {line}" for line in placement_differences(base, new, dbu)]

    print()
    for line in failures:
        print(line)
    verdict = "FAIL" if failures else "PASS"
    print(f"compare_gds: {verdict}, {len(failures)} differences, {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
