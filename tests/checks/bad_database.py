import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from odb_open import is_physical_only, open_block

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("output")
parser.add_argument("--slvt-pct", type=float, help="swap standard cells to SLVT until this share")
parser.add_argument("--core-scale", type=float, help="widen the core by this factor")
arguments = parser.parse_args()

database, block = open_block(arguments.odb, "BAD DATABASE")

# SLVT SHARE
if arguments.slvt_pct is not None:
    cells = [instance for instance in block.getInsts()
             if not instance.getMaster().isBlock() and not is_physical_only(instance.getMaster())]
    wanted = int(len(cells) * arguments.slvt_pct / 100.0)
    slvt = sum(1 for instance in cells if instance.getMaster().getName().endswith("_SL"))
    for instance in cells:
        if slvt >= wanted:
            break
        name = instance.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and instance.swapMaster(twin):
            slvt += 1
    print(f"bad database: {slvt} of {len(cells)} standard cells are SLVT")

# WIDER CORE
if arguments.core_scale is not None:
    core = block.getCoreArea()
    width = int(core.dx() * arguments.core_scale)
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + width, core.yMax()))
    print(f"bad database: core widened from {core.dx()} to {width} database units")

odb.write_db(database, arguments.output)
