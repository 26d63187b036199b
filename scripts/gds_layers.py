#!/usr/bin/env python3
"""Compares two GDS files layer by layer, flat and by XOR in tiles, and names each layer by the kit's layer map.

A metal-only change may touch M1 to M9 and V1 to V9, labels and pins included. Every other layer (wells, fins,
active, gate and its cuts, selects, local interconnect, V0, threshold implants, cell boundaries and the die
area) must come out the same. Exits 1 when one of those changed, and 2 on a file that can't be read or a layer
that neither the layer map nor --annotation names.

The case command writes a test input from a GDS: the same layout streamed out again, one instance of a cell
moved, or one box added on a layer that no map names.
"""
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_STACK = re.compile(r"^[MV][1-9]$")
SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
NUMBERED_NAME = re.compile(r"^\d+\s*/\s*\d+\s+(.*)$")


class CannotRead(Exception):
    pass


def layer_names(properties_file, technology_file, annotations):
    names = {}
    try:
        for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
            source = SOURCE.match(entry.findtext("source") or "")
            name = NUMBERED_NAME.match((entry.findtext("name") or "").strip())
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name.group(1).split()
        text = open(technology_file).read()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRead(f"layer map: {error}")
    for name, layer, datatype in MAP_ENTRY.findall(text):
        names.setdefault((int(layer), int(datatype)), name.split("."))
    if not names:
        raise CannotRead(f"{properties_file}, {technology_file}: no layer named")
    for annotation in annotations:
        number, _, name = annotation.partition("=")
        source = SOURCE.match(number)
        if not source or not name:
            raise CannotRead(f"--annotation {annotation}: not LAYER/DATATYPE=NAME")
        names[(int(source.group(1)), int(source.group(2)))] = [name]
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRead(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRead(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def polygon_xor(before, after, layer, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = before[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    for name, (layout, top) in (("a", before), ("b", after)):
        index = layers_of(layout).get(layer)
        if index is None:
            index = layout.layer(*layer)
        processor.input(name, layout, top.cell_index(), index)
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {layer[0]}/{layer[1]}")
    return difference.merged().count()


def texts_by_layer(layout, top):
    numbers = {index: (info.layer, info.datatype)
               for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    found = {layer: set() for layer in numbers.values()}
    shapes = db.RecursiveShapeIterator(layout, top, list(numbers))
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[numbers[shapes.layer()]].add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(arguments):
    names = layer_names(arguments.layer_properties, arguments.technology, arguments.annotation)
    before = read_gds(arguments.before)
    after = read_gds(arguments.after)
    if before[0].dbu != after[0].dbu or before[1].name != after[1].name:
        print(f"GDS LAYERS FAIL: top cell or unit differs ({before[1].name} at {before[0].dbu} um, "
              f"{after[1].name} at {after[0].dbu} um)")
        return 1

    layers = sorted(set(layers_of(before[0])) | set(layers_of(after[0])))
    unnamed = [layer for layer in layers if layer not in names]
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        raise CannotRead(f"layers that no map names: {listed}")

    texts_before = texts_by_layer(*before)
    texts_after = texts_by_layer(*after)
    changed_held = []
    changed_metal = []
    for layer in layers:
        started = time.time()
        polygons = polygon_xor(before, after, layer, arguments.tile_um, arguments.threads)
        labels = len(texts_before.get(layer, set()) ^ texts_after.get(layer, set()))
        mask, *purpose = names[layer]
        group = "metal" if METAL_STACK.match(mask) else "held"
        label = f"{layer[0]}/{layer[1]} {' '.join([mask] + purpose)}"
        state = "changed" if polygons or labels else "same"
        print(f"LAYER {label:<24} {group:<6} {state:<8} {polygons} polygons, {labels} labels "
              f"({time.time() - started:.0f} s)", flush=True)
        if state == "changed":
            (changed_metal if group == "metal" else changed_held).append(f"{label} ({polygons} polygons, {labels} labels)")

    print(f"before {arguments.before}, after {arguments.after}, {len(layers)} layers")
    if changed_held:
        print(f"GDS LAYERS FAIL: {len(changed_held)} layers below M1 or outside the metal stack changed: "
              + "; ".join(changed_held))
        return 1
    print(f"GDS LAYERS PASS: {len(changed_metal)} layers changed, all in the metal stack"
          + (": " + "; ".join(changed_metal) if changed_metal else ""))
    return 0


def write_case(arguments):
    layout, top = read_gds(arguments.input)
    if arguments.kind == "moved-cell":
        cell = layout.cell(arguments.cell)
        if cell is None:
            raise CannotRead(f"{arguments.input}: no cell {arguments.cell}")
        instance = next((instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()), None)
        if instance is None:
            raise CannotRead(f"{arguments.input}: {top.name} holds no {arguments.cell}")
        shift = db.DVector(arguments.shift_um, 0)
        print(f"moved {arguments.cell} at {instance.dcplx_trans.disp} by {arguments.shift_um} um")
        instance.transform(db.DCplxTrans(shift))
    elif arguments.kind == "unnamed-layer":
        box = top.dbbox()
        top.shapes(layout.layer(*arguments.layer)).insert(db.DBox(box.left, box.bottom, box.left + 1, box.bottom + 1))
        print(f"added a 1 um box on {arguments.layer[0]}/{arguments.layer[1]}")
    layout.write(arguments.output)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--before", required=True)
    check.add_argument("--after", required=True)
    check.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    check.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt), for its layer map")
    check.add_argument("--annotation", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                       help="a layer of the GDS writer's own, which no kit file names")
    check.add_argument("--tile-um", type=float, default=50.0)
    check.add_argument("--threads", type=int, default=4)
    case = commands.add_parser("case")
    case.add_argument("kind", choices=["restreamed", "moved-cell", "unnamed-layer"])
    case.add_argument("--input", required=True)
    case.add_argument("--output", required=True)
    case.add_argument("--cell", default="INVx1_ASAP7_75t_R")
    case.add_argument("--shift-um", type=float, default=0.054)
    case.add_argument("--layer", type=int, nargs=2, default=[255, 0])
    arguments = parser.parse_args()
    try:
        sys.exit(compare(arguments) if arguments.command == "compare" else write_case(arguments))
    except CannotRead as error:
        print(f"GDS LAYERS ERROR: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
