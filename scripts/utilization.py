import argparse
import sys

from odb_open import is_physical_only, open_block

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--target-pct", type=float, default=46.0)
parser.add_argument("--band-pct", type=float, nargs=2, default=(40.0, 52.0))
arguments = parser.parse_args()

database, block = open_block(arguments.odb, "UTILIZATION")
core = block.getCoreArea()
if core.dx() == 0 or core.dy() == 0:
    print(f"UTILIZATION FAIL: {arguments.odb} has no core area")
    sys.exit(2)

# AREAS
# Fill, taps and decap are left out. A macro counts with its own outline, without its halo.
cell_area = 0
macro_area = 0
cells = 0
macros = 0
left_out = 0
for instance in block.getInsts():
    master = instance.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
        macros += 1
    elif is_physical_only(master) or master.getName().startswith("DECAP"):
        left_out += 1
    else:
        cell_area += area
        cells += 1

dbu = block.getDbUnitsPerMicron()
core_area = core.dx() * core.dy()
utilization = 100.0 * (cell_area + macro_area) / core_area
low, high = arguments.band_pct
print(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area / dbu ** 2:.0f} um2")
print(f"standard cells {cells}, {cell_area / dbu ** 2:.0f} um2; macros {macros}, {macro_area / dbu ** 2:.0f} um2; "
      f"taps, fill and decap left out {left_out}")
print(f"utilization {utilization:.2f}% (target {arguments.target_pct:g}%, accepted {low:g} to {high:g}%)")
if not low <= utilization <= high:
    print(f"UTILIZATION FAIL: {utilization:.2f}% lies outside {low:g} to {high:g}%")
    sys.exit(1)
print("UTILIZATION PASS")
