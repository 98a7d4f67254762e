"""Give a hardened block's via cells a prefix of their own in its GDS.

The layout tools name a generated via by its layers, cut array and enclosure,
so a block and the top that places it can each define a cell of the same
name with different shapes. The top's GDS merge then joins the two into one
cell, and the block is no longer drawn as in its own GDS. Slice run 16 and
top run 42 both defined VIA_VIA56_2_2_66_58, with M6 enclosures of 74 and
76 nm. Renaming the block's via cells before the top merges its GDS keeps
them apart. The shapes and their places do not change.

Usage: prefix_vias.py GDS PREFIX
"""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, prefix = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(path)
    vias = [cell for cell in layout.each_cell() if cell.name.startswith(("VIA_", prefix + "VIA_"))]
    if not vias:
        sys.exit(f"prefix_vias: no via cell in {path}")
    renamed = 0
    for cell in vias:
        if not cell.name.startswith(prefix):
            cell.name = prefix + cell.name
            renamed += 1
    if renamed == 0:
        print(f"prefix_vias: the {len(vias)} via cells of {path} have the prefix already")
        return
    names = [cell.name for cell in layout.each_cell()]
    if len(names) != len(set(names)):
        sys.exit(f"prefix_vias: renaming gave two cells one name in {path}")
    temporary = path + ".prefixed.gds"
    layout.write(temporary)
    os.replace(temporary, path)
    print(f"prefix_vias: {renamed} via cells of {path} renamed with {prefix}")


if __name__ == "__main__":
    main()
