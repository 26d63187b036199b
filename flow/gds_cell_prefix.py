# BLOCK GDS FOR A MERGE
# Every cell of a hardened block's GDS but the block itself takes the block's name in front. The
# top's merge joins cells by name, and pdngen names vias by their cut array only: a stage via and
# a top via of one name but different enclosures became one cell of both shapes, which shorted
# the top's supply to its signal wires.
import klayout.db as db

layout = db.Layout()
layout.read(source)
block_cell = layout.cell(block)
if block_cell is None:
    raise SystemExit(f"{source} has no cell {block}")
for cell in layout.each_cell():
    if cell.cell_index() != block_cell.cell_index():
        cell.name = f"{block}_{cell.name}"
layout.write(target)
