import argparse
import fnmatch
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=os.environ.get("FLOORPLAN_ODB") or os.path.join(os.environ.get("RESULTS_DIR", ""), "3_place.odb"))
parser.add_argument("--pin-order", default=os.environ.get("PIN_ORDER_FILE"))
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FLOORPLAN FAIL: {message}")


def setting(name):
    value = os.environ.get(name)
    if value is None:
        print(f"FLOORPLAN FAIL: the flow setting {name} is not set")
        sys.exit(2)
    return value


def um(value):
    return value / dbu


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


if not os.path.exists(arguments.odb):
    print(f"FLOORPLAN FAIL: no database {arguments.odb}")
    sys.exit(2)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ROUTING LAYERS
if setting("MIN_ROUTING_LAYER") not in ("M1", "M2"):
    fail(f"MIN_ROUTING_LAYER is {setting('MIN_ROUTING_LAYER')}, not M1 or M2")
if setting("MAX_ROUTING_LAYER") != "M7":
    fail(f"MAX_ROUTING_LAYER is {setting('MAX_ROUTING_LAYER')}, not M7")
top_level = database.getTech().findLayer("M7").getRoutingLevel()
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if bterm.getSigType() not in ("POWER", "GROUND") and layer.getRoutingLevel() > top_level:
                fail(f"pin {bterm.getName()} is on {layer.getName()}, above M7")

# OUTLINE AND UTILIZATION
# The outline was fixed at RTL freeze: core 255.80 x 127.98 um in a 1.08 um margin, about 2:1 with the long edge
# on the SerDes (south). Utilization counts cells, taps and macros over the core, without fill and decap, as
# sign-off does.
FIXED_CORE_UM = (255.80, 127.98)
FIXED_DIE_UM = (257.96, 130.14)

core_width, core_height = um(core.dx()), um(core.dy())
die = block.getDieArea()
die_width, die_height = um(die.dx()), um(die.dy())
if not 1.94 <= core_width / core_height <= 2.06:
    fail(f"core is {core_width:.1f} x {core_height:.1f} um, not 2:1 within 3% with the long edge south")
if abs(core_width - FIXED_CORE_UM[0]) > 0.06 or abs(core_height - FIXED_CORE_UM[1]) > 0.06:
    fail(f"core is {core_width:.3f} x {core_height:.3f} um, not the fixed {FIXED_CORE_UM[0]} x {FIXED_CORE_UM[1]} um")
if abs(die_width - FIXED_DIE_UM[0]) > 0.06 or abs(die_height - FIXED_DIE_UM[1]) > 0.06:
    fail(f"die is {die_width:.3f} x {die_height:.3f} um, not the fixed {FIXED_DIE_UM[0]} x {FIXED_DIE_UM[1]} um")
expected_core = [float(word) for word in setting("CORE_AREA").split()]
actual_core = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
if any(abs(expected - actual) > 0.3 for expected, actual in zip(expected_core, actual_core)):
    fail(f"core {actual_core} differs from CORE_AREA {expected_core}")

cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif not re.match(r"(FILLER|DECAP)", master.getName()):
        cell_area += area
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
low, high = (float(word) for word in setting("UTILIZATION_RANGE_PCT").split())
print(f"utilization {utilization:.1f}% (cells {um(um(cell_area)):.0f} um2, macros {um(um(macro_area)):.0f} um2, "
      f"core {core_width:.2f} x {core_height:.2f} um)")
if not low <= utilization <= high:
    fail(f"utilization {utilization:.1f}% lies outside {low:g} to {high:g}%")

# MACROS
captures = {}
banks = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    capture = re.search(r"capture_([de][0-9])", name)
    bank = re.search(r"bank(?:_|\\?\[)?([0-9])", name)
    if capture:
        captures[capture.group(1)] = inst
    elif bank:
        banks[int(bank.group(1))] = inst
    else:
        fail(f"macro {name} has no role in the floorplan")
if len(captures) != 8 or len(banks) != 8:
    fail(f"{len(captures)} capture macros and {len(banks)} banks, where 8 of each are planned")

halo_um = float(setting("MACRO_HALO_UM"))
channel_um = float(setting("MACRO_CHANNEL_UM"))
macros = list(captures.values()) + list(banks.values())
blockages = [blockage for blockage in block.getBlockages() if blockage.isSoft()]


def pin_edge(inst):
    """The edge of the macro that holds its signal pins."""
    box = inst.getBBox()
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() - box.xMin() < box.xMax() - pin.xMax():
            west += 1
        else:
            east += 1
    return "west" if west > east else "east"


def check_band(name, ordered, south):
    for inst in ordered:
        box = inst.getBBox()
        centre = (box.yMin() + box.yMax()) / 2
        if south != (centre < (core.yMin() + core.yMax()) / 2):
            fail(f"{inst.getName()} is not in the {'south' if south else 'north'} band")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"{inst.getName()} is {inst.getOrient()}, not upright")
    xs = [inst.getBBox().xMin() for inst in ordered]
    if xs != sorted(xs):
        fail(f"{name} order from west is not {[inst.getName() for inst in ordered]}")
    for west, east in zip(ordered[0::2], ordered[1::2]):
        if pin_edge(west) != "east" or pin_edge(east) != "west":
            fail(f"{west.getName()} and {east.getName()} are not a mirrored pair facing their channel")
        gap = um(east.getBBox().xMin() - west.getBBox().xMax())
        if gap < 10.0 or gap < channel_um - 0.1:
            fail(f"pin channel between {west.getName()} and {east.getName()} is {gap:.2f} um")
        mouth = odb.Rect(west.getBBox().xMax(), west.getBBox().yMin() - int(5 * dbu),
                         east.getBBox().xMin(), west.getBBox().yMax() + int(5 * dbu))
        if not any(overlaps(blockage.getBBox(), mouth) for blockage in blockages):
            fail(f"no soft blockage at the mouth of the channel of {west.getName()}")


capture_order = ["e0", "e1", "d0", "e2", "e3", "d1", "e4", "e5"]
if len(captures) == 8:
    check_band("capture macros", [captures[tag] for tag in capture_order], True)
if len(banks) == 8:
    check_band("banks", [banks[index] for index in range(8)], False)
    west_edge = um(banks[0].getBBox().xMin() - core.xMin())
    if abs(west_edge - float(setting("BANK_WEST_X_UM"))) > 5.0:
        fail(f"banks start {west_edge:.1f} um from the west edge of the core")

# Keep-outs: a halo on every macro, and no standard cell within it
keepouts = []
for inst in macros:
    halo = inst.getHalo()
    if halo is None or min(um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())) < halo_um - 0.01:
        fail(f"{inst.getName()} has no halo of {halo_um} um")
    box = inst.getBBox()
    margin = int(round(halo_um * dbu)) - 1
    keepouts.append((inst.getName(), odb.Rect(box.xMin() - margin, box.yMin() - margin,
                                             box.xMax() + margin, box.yMax() + margin)))
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, keepout in keepouts:
        if overlaps(box, keepout):
            fail(f"cell {inst.getName()} lies in the keep-out of {name}")

# PINS BY SIDE AND ORDER
def expand(word):
    bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
    if not bus:
        return [word]
    base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if first <= last else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


planned = {}
if not arguments.pin_order or not os.path.exists(arguments.pin_order):
    fail(f"no pin order file {arguments.pin_order}")
else:
    with open(arguments.pin_order) as order_file:
        for number, line in enumerate(order_file, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) < 3 or words[0] not in ("north", "south", "east", "west"):
                fail(f"{arguments.pin_order}:{number} cannot be read")
                continue
            for word in words[2:]:
                for pin in expand(word):
                    planned.setdefault(words[0], []).append(pin)


def side_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


placed = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    if not bterm.getBPins():
        fail(f"port {bterm.getName()} is not placed")
        continue
    side = side_of(box)
    along = (box.xMin() + box.xMax()) / 2 if side in ("north", "south") else (box.yMin() + box.yMax()) / 2
    placed[bterm.getName()] = (side, along)

for side, pins in planned.items():
    for pin in pins:
        if pin not in placed:
            fail(f"{pin} of the pin order file is no placed port")
        elif placed[pin][0] != side:
            fail(f"{pin} is on the {placed[pin][0]} edge, where the pin order file puts it {side}")
    present = [pin for pin in pins if pin in placed and placed[pin][0] == side]
    positions = [placed[pin][1] for pin in present]
    if positions != sorted(positions):
        fail(f"pins on the {side} edge are not in the order of the pin order file")
listed = {pin for pins in planned.values() for pin in pins}
for pin in placed:
    if pin not in listed:
        fail(f"port {pin} is missing from the pin order file")

# SCAN CHAINS
# Traced in the netlist from each scan_in port, through buffers, to its scan_out port.
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def clock_domain(flop):
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return None
        inst = driver.getInst()
        mux = re.search(r"u_(\w+)_clock_mux", inst.getName())
        if mux:
            return mux.group(1)
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def data_source(flop):
    net = flop.findITerm("D").getNet()
    while net is not None:
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        if is_buffer(driver.getInst()):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return driver.getInst()
    return None


def scan_loads(net):
    """Scan inputs and port gates reached from a net through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDFH") and name == "SI":
                found.append(inst)
            elif inst.getName().startswith("scan_out_gate_") and name == "A":
                found.append(inst)
            elif is_buffer(inst) and name == "A":
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def port_loads(net):
    """Ports reached from a net through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found.extend(current.getBTerms())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst) and iterm.getMTerm().getName() == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return found


asynchronous = set(setting("ASYNC_INPUTS").split())
domains = {}
words = setting("SCAN_CHAINS").split()
# An ECO that stitches its flops into one chain states how far that chain may outgrow the others
balance = int(os.environ.get("SCAN_BALANCE_FLOPS") or 1)
plan = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
for flop in flops:
    domains[flop.getName()] = clock_domain(flop)
    if domains[flop.getName()] is None:
        fail(f"clock of {flop.getName()} does not come from a root clock mux")

chained = {}
index = 0
for domain, count in plan:
    lengths = []
    for _ in range(count):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail(f"chain {index} has no scan_in or scan_out port")
            index += 1
            continue
        order = []
        net = scan_in.getNet()
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                fail(f"chain {index} forks or stops after {len(order)} flops")
                break
            if not loads[0].getMaster().getName().startswith("SDFH"):
                gate = loads[0]
                output = gate.findITerm("Y").getNet()
                if output is None or scan_out not in port_loads(output):
                    fail(f"chain {index} does not end at scan_out[{index}]")
                break
            flop = loads[0]
            if flop.getName() in chained:
                fail(f"{flop.getName()} is in chains {chained[flop.getName()]} and {index}")
                break
            chained[flop.getName()] = index
            order.append(flop)
            net = flop.findITerm("QN").getNet()
        lengths.append(len(order))
        others = {domains[flop.getName()] for flop in order} - {domain}
        if others:
            fail(f"chain {index} of domain {domain} also holds flops of {sorted(str(other) for other in others)}")
        if order:
            source = data_source(order[-1])
            if isinstance(source, odb.dbBTerm) and source.getName() in asynchronous or \
                    isinstance(source, odb.dbInst) and source.getName() in domains and \
                    domains[source.getName()] != domains[order[-1].getName()]:
                fail(f"chain {index} ends on the synchronizer first stage {order[-1].getName()}")
        index += 1
    if lengths and max(lengths) - min(lengths) > balance:
        fail(f"chains of domain {domain} are not balanced within {balance}: {lengths}")
    print(f"scan domain {domain}: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
unchained = [flop.getName() for flop in flops if flop.getName() not in chained]
if unchained:
    fail(f"{len(unchained)} scan flops are in no chain, {unchained[:3]} among them")

if failures:
    print(f"FLOORPLAN CHECK FAILED: {len(failures)} problems in {arguments.odb}")
    sys.exit(1)
print(f"FLOORPLAN CHECK PASSED: {arguments.odb}")
