import re
import sys

import odb

# Unit of a cell from its instance name, for the layout picture. Flat synthesis keeps
# the hierarchy only in register names, so gates count as other.
UNITS = [
    ("macro", None),
    ("lane 0", r"^u_core\.g_lane\\?\[0\\?\]"),
    ("lane 1", r"^u_core\.g_lane\\?\[1\\?\]"),
    ("lane 2", r"^u_core\.g_lane\\?\[2\\?\]"),
    ("lane 3", r"^u_core\.g_lane\\?\[3\\?\]"),
    ("scheduler", r"^u_core\.u_sched"),
    ("parser", r"^u_core\.u_parser"),
    ("reorder buffer and egress", r"^u_core\.(u_rob|u_axis_out)"),
    ("aligner and FIFO", r"^(u_align|u_rx|u_fifo)"),
    ("other", r""),
]

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.isBlock():
            unit = 0
        else:
            name = inst.getName()
            unit = next(index for index, (_, pattern) in enumerate(UNITS) if pattern is not None and re.search(pattern, name))
        box = inst.getBBox()
        out.write(f"{unit} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
