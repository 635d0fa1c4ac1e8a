# Bad input for base_xor: stepping A's GDS with one standard cell moved by one site (run with $PYTHON_EXE)
import sys

import klayout.db as kdb

SITE_UM = 0.48

source, target = sys.argv[1:3]
master = sys.argv[3] if len(sys.argv) > 3 else "sg13g2_inv_2"
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
instances = [instance for instance in top.each_inst() if instance.cell.name == master]
if not instances:
    sys.exit(f"no instance of {master} in {source}")
instance = min(instances, key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))
print(f"moved the {master} at {instance.dcplx_trans.disp} by {SITE_UM} um east")
instance.transform(kdb.DTrans(SITE_UM, 0.0))
layout.write(target)
