# Hand-off GDS without build dates
#
# Run as: klayout -b -r scripts/handoff_gds.py with GDS_IN (the flow's GDS) and
# GDS_OUT in the environment.

import os

import pya

source = os.environ["GDS_IN"]
target = os.environ["GDS_OUT"]

# Read the flow's GDS
print(f"handoff_gds: reading {os.path.basename(source)}")
layout = pya.Layout()
layout.read(source)
top_cells = [cell.name for cell in layout.top_cells()]

# Write it again without dates
# KLayout otherwise stamps the library and every structure with the time of
# writing, so two builds of one layout would give different files.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = layout.meta_info_value("libname") or "LIB"
layout.write(target, options)
print(f"handoff_gds: wrote {os.path.basename(target)}, top cell {' '.join(top_cells)}, "
      f"{layout.cells()} cells, database unit {layout.dbu} um, no dates")
