#!/usr/bin/env python3
"""Reads the hand-off GDS back in KLayout (PYTHON_EXE, which has the klayout module).

Usage: handoff_gds.py HANDOFF_DIR

The top cell must be algenib_cls with the LEF's outline, and the cells without a layout of
their own (the SRAMs and the sensor) must be there and empty.
"""
import os
import re
import sys

folder = sys.argv[1]
try:
    import klayout.db as db
except ImportError:
    sys.exit('FAIL readback: no klayout module in %s; run with PYTHON_EXE' % sys.executable)

layout = db.Layout()
layout.read(os.path.join(folder, 'algenib_cls.gds'))
tops = [cell.name for cell in layout.top_cells()]
if tops != ['algenib_cls']:
    sys.exit('FAIL readback: GDS top cells %s, not algenib_cls' % tops)

lef = open(os.path.join(folder, 'algenib_cls.lef')).read()
width, height = (float(value) for value in re.search(r'SIZE ([0-9.]+) BY ([0-9.]+) ;', lef).groups())
box = layout.top_cell().dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit('FAIL readback: GDS is %.3f x %.3f um, the LEF %.3f x %.3f um'
             % (box.width(), box.height(), width, height))

empty = []
for name in ('fakeram_256x128', 'fakeram_256x64', 'thermal_droop_sensor'):
    cell = layout.cell(name)
    if cell is None:
        sys.exit('FAIL readback: GDS has no cell %s' % name)
    if not cell.bbox().empty():
        sys.exit('FAIL readback: cell %s has shapes; the hand-off says it is empty' % name)
    empty.append(name)
print('readback gds: algenib_cls %.3f x %.3f um, %d cells, empty: %s'
      % (box.width(), box.height(), layout.cells(), ' '.join(empty)))
