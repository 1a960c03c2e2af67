#!/usr/bin/env python3
"""Starting utilization: standard cells with scan flops, plus macros, over the core.

    python3 scripts/utilization.py --netlist build/flow/results/1_synth.v
    openroad -python -exit scripts/utilization.py build/flow/results/2_floorplan.odb

The first form counts a synthesised netlist, sizes each flop as its scan twin, and
derives a 3:2 core for the target. The second measures a floorplan or a placed database.
"""

import argparse
import glob
import math
import os
import re
import sys

TARGET = 0.56
ASPECT = 1.5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kit_sizes():
    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME is not set")
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += [os.path.join(lef, name + ".lef") for name in
              ("fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
    return lef_sizes(paths)


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def from_netlist(path):
    sizes = kit_sizes()
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) in sizes:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    if not counts:
        sys.exit(f"{path}: no kit cells found")

    cells = macros = scan = 0.0
    flops = number = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if width * height > 50:
            macros += count * width * height
            continue
        number += count
        flop = FLOP.match(master)
        if flop:
            flops += count
            width = sizes[f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"][0]
            scan += count * (width - sizes[master][0]) * height
        cells += count * width * height

    core = (cells + macros) / TARGET
    height = snap(math.sqrt(core / ASPECT), ROW_HEIGHT)
    width = snap(height * ASPECT, SITE_WIDTH)
    print(f"cells                {number}")
    print(f"flops                {flops}")
    print(f"cell_area_um2        {cells:.1f}   (scan flops in, {scan:.1f} of it from scan)")
    print(f"macro_area_um2       {macros:.1f}")
    print(f"core_for_{TARGET:.0%}_um2    {core:.1f}")
    print(f"core_3to2_um         {width:.3f} x {height:.3f}")
    return 0


def from_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale ** 2

    cells = macros = 0.0
    number = scan = plain = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale ** 2
        if master.isBlock():
            macros += area
        elif not PHYSICAL_ONLY.match(master.getName()):
            cells += area
            number += 1
            scan += master.getName().startswith("SDFH")
            plain += master.getName().startswith("DFF")

    print(f"core_um              {core.dx() / scale:.3f} x {core.dy() / scale:.3f}")
    print(f"cells                {number}")
    print(f"scan_flops           {scan}")
    print(f"other_flops          {plain}")
    print(f"cell_area_um2        {cells:.1f}")
    print(f"macro_area_um2       {macros:.1f}")
    print(f"utilization_pct      {100 * (cells + macros) / core_area:.2f}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("database", nargs="?")
    arguments = parser.parse_args()
    if arguments.netlist:
        return from_netlist(arguments.netlist)
    if arguments.database:
        return from_database(arguments.database)
    parser.error("give --netlist or a database")


if __name__ == "__main__":
    sys.exit(main())
