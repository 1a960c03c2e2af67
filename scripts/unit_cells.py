#!/usr/bin/env python3
"""Cells, flops and area by unit from Yosys stat reports.

    python3 scripts/unit_cells.py HIERARCHICAL_STAT [FLAT_STAT_AT_FIVE_LANES]

The first report comes from a synthesis that keeps every module, the second from a flat
one with NUM_LANES = 5. Flop area is counted as the scan twin's, as in the flow.
"""

import re
import sys

MODULE = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s*(\d+)\s+(\S+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+(\S+)\s+([A-Za-z]\w*_ASAP7_75t_\w+|fake\w+)$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+\S+\$\S+$")
AREA = re.compile(r"^\s*Chip area for module '\\(\S+)': ([0-9.]+)$")
FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_")

# the scan twin is wider by this much at every flop size and threshold
SCAN_EXTRA_UM2 = 0.0729


def read(path):
    modules = {}
    current = None
    with open(path) as report:
        for line in report:
            found = MODULE.match(line.rstrip())
            if found:
                current = {"cells": None, "flops": 0, "macros": 0, "area": None}
                modules[found.group(1)] = current
                continue
            if line.startswith("==="):
                # the closing summary of the whole hierarchy
                current = None
                continue
            if current is None:
                continue
            found = CELLS.match(line)
            if found and current["cells"] is None:
                current["cells"] = int(found.group(1))
                continue
            found = SUBMODULE.match(line)
            if found:
                # a submodule instance is counted again inside its own module
                current["cells"] -= int(found.group(1))
                continue
            found = CELL.match(line)
            if found:
                if FLOP.match(found.group(3)):
                    current["flops"] += int(found.group(1))
                if found.group(3).startswith("fake"):
                    current["macros"] += int(found.group(1))
                continue
            found = AREA.match(line.rstrip())
            if found:
                current["area"] = float(found.group(2))
    for name, module in modules.items():
        if module["cells"] is None or module["area"] is None:
            sys.exit(f"{path}: module {name} has no cell count or area")
    if not modules:
        sys.exit(f"{path}: no modules")
    return modules


def unit(name):
    # "lane$flagtail_tsd.u_core.g_lane[0].u_lane" counts under lane
    return name.split("$")[0]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    units = {}
    for name, module in read(sys.argv[1]).items():
        total = units.setdefault(unit(name), {"instances": 0, "cells": 0, "flops": 0, "macros": 0, "area": 0.0})
        total["instances"] += 1
        # macros are cells in Yosys's count but not in the placed count
        total["cells"] += module["cells"] - module["macros"]
        total["flops"] += module["flops"]
        total["macros"] += module["macros"]
        total["area"] += module["area"] + module["flops"] * SCAN_EXTRA_UM2
    if "lane" not in units:
        sys.exit(f"{sys.argv[1]}: no lane module, so the hierarchy was not kept")

    print(f"{'unit':14} {'copies':>6} {'cells':>8} {'flops':>7} {'macros':>6} {'area_um2':>10}")
    for name in sorted(units, key=lambda key: -units[key]["area"]):
        total = units[name]
        print(f"{name:14} {total['instances']:6d} {total['cells']:8d} {total['flops']:7d} "
              f"{total['macros']:6d} {total['area']:10.1f}")
    cells = sum(total["cells"] for total in units.values())
    flops = sum(total["flops"] for total in units.values())
    area = sum(total["area"] for total in units.values())
    print(f"{'total':14} {'':6} {cells:8d} {flops:7d} {'':6} {area:10.1f}")

    if len(sys.argv) == 3:
        flat = read(sys.argv[2])
        if len(flat) != 1:
            sys.exit(f"{sys.argv[2]}: expected one flat module, found {len(flat)}")
        module = next(iter(flat.values()))
        print(f"five lanes, flat: {module['cells'] - module['macros']} cells, {module['flops']} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
