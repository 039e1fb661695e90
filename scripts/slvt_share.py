import argparse
import collections
import re
import sys

from odb_open import is_physical_only, open_block

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--max-pct", type=float, default=32.0)
arguments = parser.parse_args()

database, block = open_block(arguments.odb, "SLVT SHARE")

# CELLS BY THRESHOLD VOLTAGE
# Macros, taps, fill and decap are not standard logic cells and are left out of the count.
counts = collections.Counter()
unknown = set()
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or is_physical_only(master):
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master.getName())
    if match is None:
        unknown.add(master.getName())
        continue
    counts[match.group(1)] += 1

if unknown:
    print(f"SLVT SHARE FAIL: cells of unknown threshold voltage: {' '.join(sorted(unknown))}")
    sys.exit(2)
total = sum(counts.values())
share = 100.0 * counts["SL"] / total
print(f"standard cells {total}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, SRAM {counts['SRAM']}")
print(f"SLVT share {share:.2f}% (limit {arguments.max_pct:g}%)")
if share > arguments.max_pct:
    print(f"SLVT SHARE FAIL: {share:.2f}% is over {arguments.max_pct:g}%")
    sys.exit(1)
print("SLVT SHARE PASS")
