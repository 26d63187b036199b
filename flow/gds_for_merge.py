# BLOCK GDS FOR A MERGE
# The via cells of a hardened block's GDS take the block's name in front. The top's merge joins
# cells by name, and pdngen names vias by their cut array only: a stage via and a top via of one
# name but different enclosures became one cell of both shapes, which shorted the top's supply
# to its signal wires. The kit's cells are the same at both levels and keep their names.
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

print(f"{source}: {renamed} via cells renamed")
layout.write(target)
