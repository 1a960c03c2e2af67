import argparse
import os
import re
import sys

import odb

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Cells that drive a clock net, and loads on one other than clock pins (the tree
# builder's dummy loads), make up the clock tree.
def clock_tree_cells(block):
    cells = set()
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or not iterm.isClocked():
                cells.add(iterm.getInst().getName())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=float(os.environ.get("VT_SHARE_LIMIT", "35")))
    arguments = parser.parse_args()

    if not os.path.exists(arguments.database):
        print(f"FAIL database {arguments.database} not found")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    if database.getChip() is None or database.getChip().getBlock() is None:
        print(f"FAIL database {arguments.database} holds no block")
        return 1
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    tree = clock_tree_cells(block)

    # count and area by flavour, over all standard cells and over the clock tree
    count = {}
    area = {}
    tree_count = {}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or PHYSICAL_ONLY.match(name):
            continue
        found = FLAVOUR.search(name)
        if not found:
            unknown.add(name)
            continue
        flavour = found.group(1)
        count[flavour] = count.get(flavour, 0) + 1
        area[flavour] = area.get(flavour, 0.0) + master.getWidth() * master.getHeight() / scale ** 2
        if inst.getName() in tree:
            tree_count[flavour] = tree_count.get(flavour, 0) + 1

    if unknown:
        print(f"FAIL masters without a Vt flavour: {', '.join(sorted(unknown))}")
        return 1
    cells = sum(count.values())
    if cells == 0:
        print(f"FAIL no standard cells in {arguments.database}")
        return 1
    cell_area = sum(area.values())
    tree_cells = sum(tree_count.values())

    print(f"database {arguments.database}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7} {'clock tree':>10}")
    for flavour in sorted(count):
        print(f"{flavour:8} {count[flavour]:8d} {share(count[flavour], cells):6.2f}% "
              f"{area[flavour]:10.1f} {share(area[flavour], cell_area):6.2f}% {tree_count.get(flavour, 0):10d}")
    print(f"{'all':8} {cells:8d} {'':7} {cell_area:10.1f} {'':7} {tree_cells:10d}")
    print(f"slvt by area {share(area.get('SL', 0.0), cell_area):.2f}%")
    print(f"slvt in the clock tree {tree_count.get('SL', 0)} of {tree_cells} cells, "
          f"{share(tree_count.get('SL', 0), tree_cells):.2f}%")

    slvt = share(count.get("SL", 0), cells)
    verdict = "pass" if slvt <= arguments.limit else "fail"
    print(f"slvt {slvt:.2f}% of {cells} cells limit {arguments.limit:g}% {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
