# ===========================================================================
# break_gds.py : copy of a GDS with one cell removed
# ===========================================================================

import sys

import klayout.db as db

source, output, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
if not layout.has_cell(name):
    sys.exit(f"no cell {name} in {source}")

# the cell goes with its instances, as if it had been left out of the merge
layout.delete_cell(layout.cell(name).cell_index())
layout.write(output)
print(f"removed {name} from {output}")
