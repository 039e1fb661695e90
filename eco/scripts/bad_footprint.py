"""A bad input for the timing step's footprint comparison (eco/scripts/eco_timing.py).

The kit's regular (R) and super-low threshold (SL) cell views are read into a scratch database, with one pin
rectangle of NAND2x1_ASAP7_75t_SL moved by one M1 track in a copy written to the given folder. The comparison
must still take NAND2x2_ASAP7_75t_SL as the twin of NAND2x2_ASAP7_75t_R (its views are the kit's own), and must
refuse the moved NAND2x1_ASAP7_75t_SL as the twin of NAND2x1_ASAP7_75t_R. The script exits 1 when it refuses,
as a failing check does, and 2 if the good twin is not found.

    openroad -python -exit -no_splash eco/scripts/bad_footprint.py FOLDER
"""
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_timing import Flavours  # noqa: E402

LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
TECH = os.path.join(LEF, "asap7_tech_1x_201209.lef")
CELLS = {flavour: os.path.join(LEF, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "SL")}


def moved_copy(folder):
    """The SL views with pin A's first rectangle of NAND2x1_ASAP7_75t_SL moved right by 0.036 um."""
    text = open(CELLS["SL"]).read()
    start = text.index("MACRO NAND2x1_ASAP7_75t_SL")
    pin = text.index("PIN A", start)
    match = re.compile(r"RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;").search(text, pin)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT {x0 + 0.036:.3f} {y0:.3f} {x1 + 0.036:.3f} {y1:.3f} ;"
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "bad_footprint_SL.lef")
    with open(path, "w") as stream:
        stream.write(text[:match.start()] + moved + text[match.end():])
    print(f"moved in {path}: {match.group(0)} to {moved}")
    return path


def main():
    database = odb.dbDatabase.create()
    odb.read_lef(database, TECH)
    odb.read_lef(database, CELLS["R"])
    odb.read_lef(database, moved_copy(sys.argv[1]))
    flavours = Flavours(database, [])
    good = [master.getName() for master in flavours.faster(database.findMaster("NAND2x2_ASAP7_75t_R"))]
    bad = [master.getName() for master in flavours.faster(database.findMaster("NAND2x1_ASAP7_75t_R"))]
    print(f"twins of NAND2x2_ASAP7_75t_R: {good}")
    print(f"twins of NAND2x1_ASAP7_75t_R: {bad}")
    for name, reason in sorted(flavours.refused.items()):
        print(f"not a twin: {name}, {reason}")
    if "NAND2x2_ASAP7_75t_SL" not in good:
        print("the kit's own NAND2x2_ASAP7_75t_SL was not taken as a twin")
        sys.exit(2)
    sys.exit(1 if "NAND2x1_ASAP7_75t_SL" in flavours.refused else 0)


if __name__ == "__main__":
    main()
