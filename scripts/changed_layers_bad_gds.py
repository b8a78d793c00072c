#!/usr/bin/env python3
"""Changed-layer check's bad inputs: a copy of a GDS with one shape changed.

Run with $PYTHON_EXE. Modes:
  metal CELL   move the first Metal2 drawing shape (10/0) of cell CELL up by
               0.42 um (CELL is the top cell, or the bank cell inside the top)
  base         move one GatPoly drawing shape (5/0) by 0.1 um in a copy of
               the cell of one standard-cell instance of the top cell, so that
               only that instance changes
"""
import sys

import klayout.db as db

mode, source, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

if mode == "metal":
    cell = layout.cell(sys.argv[4]) if len(sys.argv) > 4 else top
    index = layout.find_layer(10, 0)
    shape = next(iter(cell.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths)))
    before = shape.bbox()
    shape.transform(db.Trans(0, 420))
    print("changed_layers_bad_gds: moved a Metal2 shape of cell %s at %s up by 0.42 um in %s" % (cell.name, before, target))
elif mode == "base":
    index = layout.find_layer(5, 0)
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name == "sg13g2_inv_1" and not cell.shapes(index).is_empty():
            break
    else:
        sys.exit("changed_layers_bad_gds: no sg13g2_inv_1 instance with GatPoly in the top cell")
    copy = layout.cell(layout.add_cell(cell.name + "_bad"))
    copy.copy_tree(cell)
    shape = next(iter(copy.shapes(index).each()))
    before = shape.bbox()
    shape.transform(db.Trans(100, 0))
    inst.cell_index = copy.cell_index()
    print("changed_layers_bad_gds: moved a GatPoly shape at %s by 0.1 um in one %s instance at %s in %s"
          % (before, cell.name, inst.trans, target))
else:
    sys.exit("changed_layers_bad_gds: mode is metal or base")
layout.write(target)
