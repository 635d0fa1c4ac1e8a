# Bad input for antenna_gds: a GDS with every antenna diode (sg13g2_antennanp) taken out (run with $PYTHON_EXE)
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit(f"no sg13g2_antennanp in {source}")
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == diode.cell_index():
        instance.delete()
        removed += 1
print(f"removed {removed} diodes")
layout.write(target)
