#!/usr/bin/env python3
# ------------------------------------------------------------------
# korcula_gds.py  GDS merge of the final layout
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db

TOP = "korcula_chip"
PAD_RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
SRAM = "RM_IHPSG13_"
FRONT_FILL = ((1, 22), (5, 22))
METALS = (8, 10, 30, 50, 67, 126, 134)
METAL_DATATYPES = (0, 2, 23, 24)
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22
WINDOW_HALO_UM = 5.0
REFILL_MARGIN_UM = 5.0
STANDARD_CELL = re.compile(r"sg13g2_[a-z]")
ROW_HEIGHT_UM = 3.78


def rows(def_file, dbu):
    """The DEF's rows as boxes in database units of the layout."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = 1.0 / (units * dbu)
    height = round(ROW_HEIGHT_UM / dbu)
    pattern = r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+"
    for x, y, count, step in re.findall(pattern, text, re.M):
        left, bottom = round(int(x) * scale), round(int(y) * scale)
        yield db.Box(left, bottom, left + round(int(count) * int(step) * scale), bottom + height)


def read_def(def_file, lef_files, layer_map):
    """The DEF with its LEF views, routing, pins and labels, and nothing else."""
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_lef_labels = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_fills = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge(arguments):
    layout = read_def(arguments.def_file, arguments.lef, arguments.layer_map)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"korcula_gds: {arguments.def_file} has no cell {TOP}")

    # The die outline of the DEF would count as the density area.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (189, 4):
            top.shapes(index).clear()

    # ------------------------------------------------------------------ keep-out outlines
    # The rows stand for the standard cells, since the union of 100,000
    # abutting cell outlines is slow to merge and size.
    keepout = db.Layout()
    keepout.dbu = layout.dbu
    keep_top = keepout.create_cell(TOP)
    every = keepout.layer(1, 0)
    pads = keepout.layer(2, 0)
    srams = keepout.layer(4, 0)
    for row in rows(arguments.def_file, layout.dbu):
        keep_top.shapes(every).insert(row)

    # ------------------------------------------------------------------ cell layouts
    # The LEF views are emptied and each cell takes its layout from the
    # kit's GDS of the same name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(TOP)
    final_top.copy_tree(layout.cell(TOP))

    # Some of the kit's SRAM cells are empty by design, so only the
    # placed masters must hold a layout.
    masters = {final.cell(index) for index in final_top.each_child_cell()}
    empty = sorted(cell.name for cell in masters if cell.bbox().empty())
    if empty:
        sys.exit(f"korcula_gds: cells without a layout: {' '.join(empty[:20])}")
    orphans = sorted(cell.name for cell in final.top_cells() if cell.name != TOP)
    if orphans:
        sys.exit(f"korcula_gds: cells outside {TOP}: {' '.join(orphans[:20])}")

    # The other outlines come from the cells' own layouts, since the
    # LEF views read with the DEF have no extent.
    counts = {pads: 0, srams: 0}
    for instance in final_top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name.endswith("_DEF_FILL") or STANDARD_CELL.match(name):
            continue
        box = instance.bbox()
        keep_top.shapes(every).insert(box)
        for layer, prefix in ((pads, PAD_RING), (srams, SRAM)):
            if name.startswith(prefix):
                keep_top.shapes(layer).insert(box)
                counts[layer] += 1
    if counts[srams] != 8 or counts[pads] < 54:
        sys.exit(f"korcula_gds: {counts[pads]} pad ring and {counts[srams]} SRAM outlines for the fill keep-out")
    keepout.write(arguments.keepout)

    # ------------------------------------------------------------------ seal ring
    # The seal ring goes into the top cell itself, since no cell may
    # stand above the design's own.
    if arguments.seal_ring:
        ring = db.Layout()
        ring.read(arguments.seal_ring)
        ring_top = ring.top_cell()
        for index in ring.layer_indexes():
            info = ring.get_info(index)
            shapes = db.Region(ring_top.begin_shapes_rec(index))
            if not shapes.is_empty():
                final_top.shapes(final.layer(info)).insert(shapes)
        if final_top.bbox() != ring_top.bbox():
            sys.exit(f"korcula_gds: the seal ring {ring_top.bbox()} is not the die {final_top.bbox()}")

        # The fill area is the inside of the seal ring, 5 um from its edge
        # (Seal.b asks 4.9 um).
        seal = db.Region(ring_top.begin_shapes_rec(ring.layer(39, 0)))
        inside = seal.holes().sized(-5000)
        if inside.is_empty():
            sys.exit("korcula_gds: the seal ring encloses nothing")
        keep_top.shapes(keepout.layer(3, 0)).insert(inside)
        keepout.write(arguments.keepout)

    write(final, arguments.output)
    print(f"korcula_gds: {arguments.output}, {sum(1 for _ in final.each_cell())} cells")


def front_fill(path):
    """The diffusion and poly fill of a fill GDS, without its metal fill."""
    fill = db.Layout()
    fill.read(path)
    fill_top = fill.cell(TOP)
    if fill_top is None:
        sys.exit(f"korcula_gds: {path} has no cell {TOP}")
    for index in fill.layer_indexes():
        info = fill.get_info(index)
        if (info.layer, info.datatype) not in FRONT_FILL:
            fill.clear_layer(index)
    for index in list(fill_top.called_cells()):
        if fill.is_valid_cell_index(index) and fill.cell(index).bbox().empty():
            fill.cell(index).prune_cell()
    if fill_top.bbox().empty():
        sys.exit(f"korcula_gds: {path} holds no diffusion or poly fill")
    return fill, fill_top


def add_fill(arguments):
    layout = db.Layout()
    layout.read(arguments.design)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"korcula_gds: {arguments.design} has no cell {TOP}")

    # Fill cells keep their own names, which no placed master and no
    # other fill shares.
    # The fill alone is written too, as the base fill of a later change.
    fills = db.Layout()
    fills.dbu = layout.dbu
    fills_top = fills.create_cell(TOP)

    def add(fill, fill_top, path):
        names = {layout.cell(index).name for index in top.called_cells()}
        shared = sorted(names & {fill.cell(index).name for index in fill_top.called_cells()})
        if shared:
            sys.exit(f"korcula_gds: {path} shares cell names with the layout: {' '.join(shared[:10])}")
        top.copy_tree(fill_top)
        if arguments.fill_output:
            fills_top.copy_tree(fill_top)

    placed = 0
    for path in arguments.fill:
        fill = db.Layout()
        fill.read(path)
        fill_top = fill.cell(TOP)
        if fill_top is None:
            sys.exit(f"korcula_gds: {path} has no cell {TOP}")

        # A metal-only change keeps the base layout's diffusion and poly
        # fill as it is, and its own fill must then hold metal only.
        if arguments.front_fill:
            drawn = [fill.get_info(index) for index in fill.layer_indexes() if not fill_top.bbox(index).empty()]
            front = [f"{info.layer}/{info.datatype}" for info in drawn if (info.layer, info.datatype) in FRONT_FILL]
            if front:
                sys.exit(f"korcula_gds: {path} has diffusion or poly fill on {' '.join(front)}")
        add(fill, fill_top, path)
        placed += fill_top.child_instances()
    if placed == 0:
        sys.exit(f"korcula_gds: {' '.join(arguments.fill)} hold no fill")

    if arguments.front_fill:
        base, base_top = front_fill(arguments.front_fill)
        add(base, base_top, arguments.front_fill)
        placed += base_top.child_instances()

    write(layout, arguments.output)
    if arguments.fill_output:
        write(fills, arguments.fill_output)
    print(f"korcula_gds: {arguments.output}, {placed} fill instances")


# ------------------------------------------------------------------ fill windows of a metal-only change
def read_top(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"korcula_gds: {path} has no cell {TOP}")
    return layout, top


def metal_changes(base, base_top, design, design_top, threads):
    """Where each metal, its fill blockages and NoMetFiller differ between two layouts."""
    processor = db.TilingProcessor()
    processor.dbu = design.dbu
    processor.frame = base_top.dbbox() + design_top.dbbox()
    processor.tile_size(400.0, 400.0)
    processor.threads = threads
    changes, script = {}, []
    for number in METALS + NO_METAL_FILL[:1]:
        keys = [NO_METAL_FILL] if number == NO_METAL_FILL[0] else [(number, datatype) for datatype in METAL_DATATYPES]
        for side, layout, top in (("a", base, base_top), ("b", design, design_top)):
            indexes = [layout.find_layer(*key) for key in keys]
            indexes = [index for index in indexes if index is not None] or [layout.layer()]
            processor.input(f"{side}{number}", db.RecursiveShapeIterator(layout, top, indexes))
        changes[number] = db.Region()
        processor.output(f"x{number}", changes[number])
        script.append(f"_output(x{number}, a{number} ^ b{number});")
    processor.queue("\n".join(script))
    processor.execute("Metal changes")
    return changes


def elements(instance):
    """The displacement and bounding box of every element of an instance, arrays included."""
    box = instance.cell.bbox()
    origin = instance.trans.disp
    steps = [db.Vector()]
    if instance.is_regular_array():
        steps = [instance.a * column + instance.b * row for column in range(instance.na) for row in range(instance.nb)]
    return [(origin + step, box.moved(origin + step)) for step in steps]


def fill_windows(arguments):
    base, base_top = read_top(arguments.base_design)
    design, design_top = read_top(arguments.design)
    fill, fill_top = read_top(arguments.base_fill)
    if len({base.dbu, design.dbu, fill.dbu}) != 1:
        sys.exit("korcula_gds: the layouts differ in their database unit")
    changes = metal_changes(base, base_top, design, design_top, arguments.threads)
    blocked = changes.pop(NO_METAL_FILL[0])

    # ------------------------------------------------------------------ windows
    # Base fill within the halo of a change is taken out and the window,
    # wider by one large fill square, is filled again. The halo is wider
    # than every fill spacing, the top metals' 3 um included.
    halo = round(WINDOW_HALO_UM / design.dbu)
    margin = round(REFILL_MARGIN_UM / design.dbu)
    windows = db.Layout()
    windows.dbu = design.dbu
    windows_top = windows.create_cell(TOP)
    taken_out = {}
    for number in METALS:
        taken_out[number] = (changes[number] + blocked).merged().sized(halo)
        windows_top.shapes(windows.layer(number, 0)).insert(taken_out[number].sized(margin))
    windows.write(arguments.windows)

    # ------------------------------------------------------------------ kept base fill
    # Each metal fill cell draws one layer. The front fill is left out
    # here, since the final merge takes it from the base fill as it is.
    layer_of = {}
    for cell in fill.each_cell():
        drawn = {(fill.get_info(index).layer, fill.get_info(index).datatype)
                 for index in fill.layer_indexes() if not cell.bbox(index).empty()}
        if len(drawn) == 1:
            number, datatype = drawn.pop()
            if number in METALS and datatype == FILL_DATATYPE:
                layer_of[cell.cell_index()] = number

    touched, hit = set(), set()
    for number, region in taken_out.items():
        near = db.Region()
        near.merged_semantics = False
        for polygon in region.each():
            for instance in fill_top.each_overlapping_inst(polygon.bbox().enlarged(1, 1)):
                if layer_of.get(instance.cell_index) == number:
                    touched.add(instance.cell_inst.to_s())
                    for _, box in elements(instance):
                        near.insert(box)
        hit |= {(number, polygon.bbox().to_s()) for polygon in near.interacting(region).each()}

    kept = []
    removed = collections.Counter()
    for instance in fill_top.each_inst():
        number = layer_of.get(instance.cell_index)
        if number is None:
            continue
        if instance.cell_inst.to_s() not in touched:
            kept.append(instance.cell_inst)
            continue
        parts = elements(instance)
        gone = [(number, box.to_s()) in hit for _, box in parts]
        if not any(gone):
            kept.append(instance.cell_inst)
            continue
        removed[number] += sum(gone)
        kept += [db.CellInstArray(instance.cell_index, db.Trans(displacement))
                 for (displacement, _), out in zip(parts, gone) if not out]
    fill_top.clear_insts()
    for array in kept:
        fill_top.insert(array)
    for cell in [cell for cell in fill.top_cells() if cell.name != TOP]:
        cell.prune_cell()
    write(fill, arguments.kept_fill)

    for number in METALS:
        area = taken_out[number].sized(margin).area() * design.dbu ** 2
        print(f"korcula_gds: layer {number}, {area:.0f} um2 of windows, {removed[number]} base fill shapes taken out")


def die(arguments):
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if corners is None:
        sys.exit(f"korcula_gds: {arguments.def_file} has no rectangular die area")
    left, bottom, right, top = (int(value) / units for value in corners.groups())
    if (left, bottom) != (0, 0):
        sys.exit(f"korcula_gds: the die of {arguments.def_file} does not start at the origin")
    print(f"{right:g} {top:g}")


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description="GDS merge of the final layout")
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge")
    merging.add_argument("--def", dest="def_file", required=True)
    merging.add_argument("--lef", action="append", required=True)
    merging.add_argument("--gds", action="append", required=True)
    merging.add_argument("--layer-map", required=True)
    merging.add_argument("--seal-ring")
    merging.add_argument("--keepout", required=True)
    merging.add_argument("--output", required=True)
    filling = commands.add_parser("fill")
    filling.add_argument("--design", required=True)
    filling.add_argument("--fill", action="append", required=True)
    filling.add_argument("--front-fill", help="fill GDS of the base layout, whose diffusion and poly fill is kept")
    filling.add_argument("--output", required=True)
    filling.add_argument("--fill-output", help="GDS to write the fill alone to")
    windowing = commands.add_parser("windows")
    windowing.add_argument("--design", required=True)
    windowing.add_argument("--base-design", required=True)
    windowing.add_argument("--base-fill", required=True)
    windowing.add_argument("--windows", required=True)
    windowing.add_argument("--kept-fill", required=True)
    windowing.add_argument("--threads", type=int, default=1)
    sizing = commands.add_parser("die")
    sizing.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    {"merge": merge, "fill": add_fill, "windows": fill_windows, "die": die}[arguments.command](arguments)


if __name__ == "__main__":
    main()
