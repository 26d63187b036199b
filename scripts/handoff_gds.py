#!/usr/bin/env python3
"""Checks that the top's GDS holds the stage's layout at every stage instance of the routed DEF, merges the
stage's GDS into a copy where it does not, and writes the GDS to hand off.

Exits 1 when even the merged copy misses the stage, and 2 when a file can't be read.
"""

import argparse
import re
import shutil
import sys

import klayout.db as db


class CannotRead(Exception):
    pass


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRead(f"{path}: {error}")
    return layout


def geometry(layout, cell):
    """{(cell name, layer, datatype): merged region} of the cell and every cell under it, each cell's own shapes."""
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = member.shapes(layer)
            if shapes.is_empty():
                continue
            info = layout.get_info(layer)
            found[(member.name, info.layer, info.datatype)] = db.Region(shapes).merged()
    return found


def placements(layout, cell):
    """Sorted (child name, x, y, rotation, mirror) of the cell's instances, in database units."""
    found = []
    for instance in cell.each_inst():
        trans = instance.trans
        found.append((layout.cell(instance.cell_index).name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror()))
    return sorted(found)


def stage_origins(def_path, master):
    """{instance: (x, y, orientation)} in database units of the DEF, for the components of the master."""
    origins = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    try:
        with open(def_path) as stream:
            units = None
            for line in stream:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                found = pattern.match(line)
                if found:
                    origins[found[1]] = (int(found[2]), int(found[3]), found[4])
                if line.startswith("END COMPONENTS"):
                    break
    except OSError as error:
        raise CannotRead(f"{def_path}: {error.strerror}")
    if units is None:
        raise CannotRead(f"{def_path}: no UNITS statement")
    return units, origins


def misses(top, stage, top_name, cell_name, def_units, origins):
    """What the top's layout lacks of the stage's, as a list of lines."""
    found = []
    top_cell = top.cell(top_name)
    if top_cell is None:
        return [f"the top's GDS has no cell {top_name}"]
    stray = sorted(cell.name for cell in top.top_cells() if cell.name != top_name)
    if stray:
        found.append(f"the top's GDS has {len(stray)} top cells besides {top_name}, {', '.join(stray[:5])} first")
    stage_in_top = top.cell(cell_name)
    stage_cell = stage.cell(cell_name)
    if stage_cell is None:
        raise CannotRead(f"the stage's GDS has no cell {cell_name}")
    if stage_in_top is None:
        return [f"the top's GDS has no cell {cell_name}"]

    wanted = geometry(stage, stage_cell)
    held = geometry(top, stage_in_top)
    empty = db.Region()
    for key, region in sorted(wanted.items()):
        if (held.get(key, empty) ^ region).count():
            found.append(f"cell {key[0]} layer {key[1]}/{key[2]}: {region.count()} polygons in the stage's GDS, "
                         f"{held.get(key, empty).count()} in the top's, and they differ")
    if placements(stage, stage_cell) != placements(top, stage_in_top):
        found.append(f"cell {cell_name}: its instances differ from the stage's GDS")

    # Each stage instance of the DEF stands at its origin in the top's GDS, in the GDS's own units.
    scale = top.dbu * def_units
    placed = sorted((round(instance.trans.disp.x * scale), round(instance.trans.disp.y * scale))
                    for instance in top_cell.each_inst() if instance.cell_index == stage_in_top.cell_index())
    expected = sorted((x, y) for x, y, orientation in origins.values())
    if any(orientation != "N" for x, y, orientation in origins.values()):
        found.append("a stage instance is not placed N, which this check does not follow")
    if placed != expected:
        found.append(f"the top's GDS places {cell_name} at {placed}, the DEF at {expected} (DEF units)")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's final GDS")
    parser.add_argument("--stage", required=True, help="the stage's final GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--top-cell", default="mau_top", help="the top's cell name")
    parser.add_argument("--cell", default="mau_stage", help="the stage's cell and master name")
    parser.add_argument("--work", required=True, help="scratch path for a merged copy")
    parser.add_argument("--output", required=True, help="GDS to hand off")
    arguments = parser.parse_args()

    try:
        def_units, origins = stage_origins(arguments.def_path, arguments.cell)
        if not origins:
            raise CannotRead(f"{arguments.def_path}: no component of {arguments.cell}")
        stage = load(arguments.stage)
        top = load(arguments.top)
        found = misses(top, stage, arguments.top_cell, arguments.cell, def_units, origins)
        if not found:
            shutil.copyfile(arguments.top, arguments.output)
            print(f"HANDOFF GDS PASS {arguments.top} holds {arguments.cell} at its {len(origins)} instances")
            return 0

        # MERGE
        # The stage's cells replace those of the same name in a copy of the top, which is then checked again.
        for line in found[:20]:
            print(line)
        print(f"{len(found)} differences, so the stage's GDS is merged into {arguments.work}")
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        top.read(arguments.stage, options)
        top.write(arguments.work)
        merged = load(arguments.work)
        found = misses(merged, stage, arguments.top_cell, arguments.cell, def_units, origins)
    except CannotRead as error:
        print(f"HANDOFF GDS FAIL cannot read {error}")
        return 2
    if found:
        for line in found[:20]:
            print(line)
        print(f"HANDOFF GDS FAIL the merged copy {arguments.work} still misses the stage")
        return 1
    shutil.copyfile(arguments.work, arguments.output)
    print(f"HANDOFF GDS PASS merged copy {arguments.work} holds {arguments.cell} at its {len(origins)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
