# ============================================================================
# gds_unique.py
# Copy of a partition's GDS whose via cells carry the partition's name
# ============================================================================
# Usage: $PYTHON_EXE scripts/gds_unique.py IN_GDS OUT_GDS PREFIX
#
# The router and the grid generator name their via cells after the via
# (VIA_VIA56_3_2_66_58), so the tile, the crossbar and the top each have a
# cell of that name, not always drawn alike. KLayout joins cells of one
# name when the top's GDS merges the partitions' layouts, and a partition
# then no longer matches its own GDS (the tile's VIA_VIA56_3_2_66_58 has
# shapes 0.848 um high, the crossbar's 0.904 um). Each via cell is renamed
# PREFIX_<name> in the copy; every shape stays as it is.
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_unique.py IN_GDS OUT_GDS PREFIX")
in_gds, out_gds, prefix = sys.argv[1:]

layout = db.Layout()
layout.read(in_gds)
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA_"):
        cell.name = f"{prefix}_{cell.name}"
        renamed += 1
if renamed == 0:
    sys.exit(f"gds_unique: no via cell in {in_gds}")
layout.write(out_gds)
print(f"gds_unique: {out_gds}, {renamed} via cells renamed with prefix {prefix}")
