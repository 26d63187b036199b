# BLOCK GDS FOR A MERGE
# The via cells of a hardened block's GDS take the block's name in front. The top's merge joins
# cells by name, and pdngen names vias by their cut array only: a stage via and a top via of one
# name but different enclosures became one cell of both shapes, which shorted the top's supply
# to its signal wires. The kit's cells are the same at both levels and keep their names.
#
# The kit's SRAMs have empty GDS cells. Sign-off draws a black box's LEF pins at the level that
# places it, but not inside a hardened block at the top, where the grid's vias on the SRAM pins
# then stood alone and broke M4.W.3. Each empty cell that a LEF here describes gets its pin
# shapes, so that both levels see the same SRAM.
import re
import klayout.db as db

layout = db.Layout()
layout.read(source)
block_cell = layout.cell(block)
if block_cell is None:
    raise SystemExit(f"{source} has no cell {block}")

# VIA CELLS
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{block}_{cell.name}"
        renamed += 1

# SRAM PINS
layers = {}
with open(layer_map) as handle:
    for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", handle.read()):
        layers[name] = layout.layer(int(number), int(datatype))
if not layers:
    raise SystemExit(f"{layer_map} maps no metal layer")

pins = {}
for path in lefs.split():
    macro = None
    in_pin = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and macro and in_pin:
                if layer not in layers:
                    raise SystemExit(f"{path}: pin of {macro} on {layer}, which the layer map lacks")
                pins[macro].append((layer, [float(value) for value in words[1:5]]))

filled = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.name in pins and pins[cell.name]:
        for layer, (x1, y1, x2, y2) in pins[cell.name]:
            cell.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))
        filled += 1
print(f"{source}: {renamed} via cells renamed, {filled} empty SRAM cells given their LEF pins")
layout.write(target)
