"""A bad input for the corner step's verification: a copy of the ECO's cornered database in which one ECO net gets
an extension of a later round laid over the nearest held wire on its layer, a short that the router's check must
find and the verification must take back. Run in the ECO's work area like eco_corner.py, with ECO_CORNERED the copy
to write, ECO_CORNER_ROUND the bad round and the corner step's files (eco/eco.mk, eco-checks-faults)."""
import os
import shutil
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_corner  # noqa: E402
from eco_netlist import EcoError  # noqa: E402

environment = os.environ


def main():
    block, pristine_block, eco, _ = eco_corner.load(environment["ECO_CORNER_SOURCE"])
    index = eco_corner.ShapeIndex(block)
    extensions = eco_corner.read_extensions(environment["ECO_CORNER_SOURCE_PLAN"])
    for name in sorted(eco):
        net = block.findNet(name)
        for layer, box in eco_corner.metal_boxes(net, ("M3",)):
            held = [other for owner, other in index.near(layer, box, 300)
                    if owner is not None and owner not in eco]
            if not held:
                continue
            target = held[0]
            bad = (max(target[0], box[0] - 300), max(target[1], box[1] - 300),
                   min(target[2], box[2] + 300), min(target[3], box[3] + 300))
            if bad[0] >= bad[2] or bad[1] >= bad[3]:
                continue
            extensions.append((name, layer, bad, int(environment["ECO_CORNER_ROUND"])))
            eco_corner.build_wire(net, pristine_block, eco_corner.by_net(extensions)[name])
            odb.write_db(block.getDataBase(), os.path.join(environment["RESULTS_DIR"], environment["ECO_CORNERED"]))
            eco_corner.write_extensions(environment["ECO_CORNER_PLAN"], extensions)
            shutil.copy(environment["ECO_CORNER_SOURCE_MARKERS"], environment["ECO_CORNER_MARKERS"])
            print(f"bad extension of {name} on {layer} over a held wire: {bad}")
            return
    raise EcoError("no ECO wire on M3 beside a held one")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"ECO FAIL: {error}")
        sys.exit(1)
