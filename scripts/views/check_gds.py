#------------------------------------------------------------------------------
# check_gds.py  The hand-off GDS against the LEF abstract
#------------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db

views = sys.argv[1]
failures = []

gds = os.path.join(views, "ventspils_age.gds")
lef = os.path.join(views, "ventspils_age.lef")

# Outline from the abstract
size = None
if os.path.isfile(lef):
    with open(lef) as file:
        match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.MULTILINE)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
    else:
        failures.append("ventspils_age.lef gives no SIZE")
else:
    failures.append("ventspils_age.lef is missing, so the GDS outline is not compared")

# Stream
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    failures.append("ventspils_age.gds is missing or empty")
else:
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        failures.append("ventspils_age.gds does not read: %s" % str(error).splitlines()[0])
        layout = None
    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != ["ventspils_age"]:
            failures.append("ventspils_age.gds has the top cells %s, not ventspils_age alone" % tops)
        else:
            box = layout.top_cell().dbbox()
            print("gds          %d cells, outline %.3f x %.3f um at (%.3f, %.3f)"
                  % (layout.cells(), box.width(), box.height(), box.left, box.bottom))
            if box.empty() or box.left != 0 or box.bottom != 0:
                failures.append("ventspils_age.gds does not start at the origin: %s" % box)
            elif size and (abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001):
                failures.append("ventspils_age.gds is %.3f x %.3f um, the abstract %.3f x %.3f um"
                                % (box.width(), box.height(), size[0], size[1]))

for message in failures:
    print("FAIL " + message)
if failures:
    print("check_gds: %d failures" % len(failures))
    sys.exit(1)
print("check_gds: pass")
