# Bad input for gds_layers: one TopMetal2 box and one TopMetal1 box off the grid (run with $PYTHON_EXE)
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.shapes(layout.layer(134, 0)).insert(kdb.DBox(1000, 700, 1010, 710))
top.shapes(layout.layer(126, 0)).insert(kdb.DBox(20, 20, 22, 30))
layout.write(target)
