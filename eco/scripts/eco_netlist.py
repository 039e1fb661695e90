import argparse
import glob
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

import odb

PATTERN_BITS = 1 << 14
SUPPORT_BITS = 1024
MIN_ONES = 48
SEQUENTIAL_GROUPS = ("ff", "latch", "statetable")
SCAN_FLOP = "SDFHx{drive}_ASAP7_75t_{vt}"
PREFIX = "eco1"


class EcoError(Exception):
    pass


# LIBERTY FUNCTIONS
def group_end(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close == -1:
            raise EcoError("unbalanced braces in a Liberty file")
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end())]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            pins = {}
            position = 0
            pattern = re.compile(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{")
            while True:
                pin = pattern.search(body, position)
                if pin is None:
                    break
                stop = group_end(body, pin.end())
                block = body[pin.end():stop]
                position = stop if pin.group(1) == "pin" else pin.end()
                direction = re.search(r"\n\s*direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block)
                if pin.group(1) == "bus":
                    pins.setdefault(pin.group(2), (direction.group(1) if direction else "input", None))
                else:
                    pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                          function.group(1) if function else None)
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    for name in inputs:
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise EcoError(f"pin name {name} cannot be compiled")
    arguments = ", ".join(inputs)
    return eval(f"lambda MASK, {arguments}: ({text}) & MASK" if inputs else f"lambda MASK: ({text}) & MASK")


# NETLISTS
class Netlist:
    """Single-bit nets with their driver and loads. A driver is (instance, pin), ('port', name) or ('const', v)."""

    def __init__(self):
        self.cells = {}            # instance -> master
        self.pins = {}             # instance -> {pin: net}
        self.driver = {}           # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.inputs = {}           # port bit -> net
        self.outputs = {}

    def rename(self, old_name, new_name):
        self.cells[new_name] = self.cells.pop(old_name)
        self.pins[new_name] = self.pins.pop(old_name)
        for pin, net in self.pins[new_name].items():
            if self.driver.get(net) == (old_name, pin):
                self.driver[net] = (new_name, pin)
            if net in self.loads:
                self.loads[net] = [(new_name if name == old_name else name, other)
                                   for name, other in self.loads[net]]

    def connect(self, instance, pin, net, direction):
        self.pins[instance][pin] = net
        if direction == "output":
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts]


def net_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(net_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    select = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if select:
        return [f"{select.group(1).lstrip(chr(92))}[{select.group(2)}]"]
    name = expression.lstrip("\\").strip()
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_verilog(path, library):
    with open(path) as stream:
        text = stream.read()
    netlist = Netlist()
    widths = {}
    for match in re.finditer(r"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", text, re.M):
        name = match.group(4).lstrip("\\")
        if match.group(2) is not None:
            widths[name] = (int(match.group(2)), int(match.group(3)))
        if match.group(1) in ("input", "output"):
            bits = net_bits(match.group(4), widths)
            for bit in bits:
                if match.group(1) == "input":
                    netlist.inputs[bit] = bit
                    netlist.driver[bit] = ("port", bit)
                else:
                    netlist.outputs[bit] = bit
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, instance = match.group(1), match.group(2).lstrip("\\")
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in library:
            raise EcoError(f"{path}: cell {master} of {instance} is in no Liberty file")
        netlist.cells[instance] = master
        netlist.pins[instance] = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            pin, expression = connection.group(1), connection.group(2)
            if not expression.strip():
                continue
            bits = net_bits(expression, widths)
            pin_info = library[master]["pins"]
            if len(bits) == 1 and pin in pin_info:
                netlist.connect(instance, pin, bits[0], pin_info[pin][0])
            else:
                for index, bit in enumerate(bits):
                    name = f"{pin}[{len(bits) - 1 - index}]"
                    netlist.connect(instance, name, bit, pin_info.get(name, pin_info.get(pin, ("input",)))[0])
    if re.search(r"^\s*assign\s", text, re.M):
        raise EcoError(f"{path} has assign statements, which this reader does not follow")
    return netlist


def read_database(block, library):
    netlist = Netlist()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs[bterm.getName()] = net.getName()
            netlist.driver[net.getName()] = ("port", bterm.getName())
        else:
            netlist.outputs[bterm.getName()] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName().replace("\\", "")
        netlist.cells[name] = master
        netlist.pins[name] = {}
        pins = library.get(master, {"pins": {}})["pins"]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            direction = "output" if iterm.isOutputSignal() else "input"
            if pin in pins:
                direction = pins[pin][0]
            netlist.connect(name, pin, net.getName(), direction)
    return netlist


def rect_offsets(wire, decoder):
    """The offsets of a RECT (a patch) from the last point, read from the wire's own data: the python binding's
    getRect gives no values back, and dbWire.getShape gives a patch neither layer nor place."""
    index = decoder.getJunctionId()
    if wire.getOpcode(index) & 0x1f != 14:
        raise EcoError(f"wire of {wire.getNet().getName()}: opcode {wire.getOpcode(index)} at {index} is no RECT")
    return tuple(wire.getData(index + offset) for offset in range(4))


def wire_shapes(wire):
    """Every segment, via and patch of a routed wire, as (layer or via, box or origin)."""
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shape = odb.dbShape()
    path_start = True
    last_point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            last_point = tuple(decoder.getPoint()) if opcode == odb.dbWireDecoder.POINT \
                else tuple(decoder.getPoint_ext()[:2])
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            path_start = True
        elif opcode == odb.dbWireDecoder.JUNCTION:
            path_start = False
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and path_start:
            # A path's first point ends no segment
            path_start = False
        elif opcode == odb.dbWireDecoder.RECT:
            layer = decoder.getLayer()
            if layer is None or last_point is None:
                raise EcoError(f"wire of {wire.getNet().getName()}: a patch without layer or point")
            x1, y1, x2, y2 = rect_offsets(wire, decoder)
            shapes.append(("box", layer, (last_point[0] + x1, last_point[1] + y1,
                                          last_point[0] + x2, last_point[1] + y2)))
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA,
                        odb.dbWireDecoder.TECH_VIA):
            wire.getShape(decoder.getJunctionId(), shape)
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, tuple(shape.getViaXY())))
            else:
                if shape.getTechLayer() is None:
                    raise EcoError(f"wire of {wire.getNet().getName()}: a segment without layer")
                shapes.append(("box", shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        opcode = decoder.next()
    return shapes


NEIGHBOUR_LAYERS = ("M1", "M2")
LONG_NET_UM = 40.0


def pin_spread_um(net):
    points = [iterm.getInst().getLocation() for iterm in net.getITerms()]
    points += [bterm.getBBox().ll() for bterm in net.getBTerms()]
    points = [(point[0], point[1]) if isinstance(point, (list, tuple)) else (point.x(), point.y())
              for point in points]
    if not points:
        return 0.0
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000


def nets_over_cells(block, cells, skipped, margin, layers=NEIGHBOUR_LAYERS, long_net_um=LONG_NET_UM):
    """Signal nets with a wire, or a via that lands on one of the given layers, within margin of one of the
    cells: a cell's pins lie on M1 and are reached over V1 and M2, while a wire on M3 over it leaves them free.
    A net whose pins spread over more than long_net_um is taken only where its metal overlaps the cell itself
    (flops have M2 inside; a via on the pin of an old cell beside it blocks nothing): routed again, such a net
    comes back with other layers and slower edges (the scan enable trunk on run r12, 239 ps of slew at its far
    load on release 1.0 and 460 ps after). Where a held net still blocks a new pin, the router's
    violation names it and the next round routes it (eco_route.tcl). Clock nets keep their wires: the trunk and
    H run under their non-default rule, and a leaf is routed again only if it gains sinks."""
    bucket = 2000
    boxes = {}
    for inst in cells:
        box = inst.getBBox()
        area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for bx in range((area[0] - margin) // bucket, (area[2] + margin) // bucket + 1):
            for by in range((area[1] - margin) // bucket, (area[3] + margin) // bucket + 1):
                boxes.setdefault((bx, by), []).append(area)

    def near(shape_box, reach):
        for bx in range(shape_box[0] // bucket, shape_box[2] // bucket + 1):
            for by in range(shape_box[1] // bucket, shape_box[3] // bucket + 1):
                for area in boxes.get((bx, by), []):
                    if shape_box[0] <= area[2] + reach and shape_box[2] >= area[0] - reach and \
                            shape_box[1] <= area[3] + reach and shape_box[3] >= area[1] - reach:
                        return True
        return False

    low_layers = set(layers)
    found = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in skipped or net.getSigType() == "CLOCK":
            continue
        reach = 0 if pin_spread_um(net) > long_net_um else margin
        for kind, item, geometry in wire_shapes(net.getWire()):
            if kind == "via":
                # A via counts by its metal on the given layers
                shape_boxes = [(geometry[0] + box.xMin(), geometry[1] + box.yMin(),
                                geometry[0] + box.xMax(), geometry[1] + box.yMax())
                               for box in item.getBoxes()
                               if box.getTechLayer() is not None and box.getTechLayer().getName() in low_layers]
            else:
                shape_boxes = [geometry] if item.getName() in low_layers else []
            if any(near(shape_box, reach) for shape_box in shape_boxes):
                found.add(net.getName())
                break
    return found


# SIMULATION
def leaf_key(netlist, library, net):
    source = netlist.driver.get(net)
    if source is None:
        return "undriven"
    if source[0] == "port":
        return f"port:{source[1]}"
    instance, pin = source
    master = netlist.cells[instance]
    if master not in library or library[master]["sequential"] or master.startswith("fake"):
        return f"state:{instance}/{pin}"
    return None


class Simulator:
    def __init__(self, netlist, library, leaves, seed=1):
        self.seed = seed
        self.supports = {}
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.values = {}
        self.functions = {}

    def leaf_value(self, key):
        if key not in self.leaves:
            generator = random.Random(f"{self.seed}:{key}")
            self.leaves[key] = generator.getrandbits(PATTERN_BITS)
        return self.leaves[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = self.library[master]["pins"][pin][1]
            if expression is None:
                raise EcoError(f"{master}/{pin} has no function")
            inputs = [name for name, (direction, _) in self.library[master]["pins"].items() if direction == "input"
                      and re.search(rf"\b{re.escape(name)}\b", expression)]
            self.functions[key] = (compile_function(expression, inputs), inputs)
        return self.functions[key]

    def value(self, net):
        mask = (1 << PATTERN_BITS) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            key = leaf_key(self.netlist, self.library, current)
            if key == "undriven":
                self.values[current] = 0
                stack.pop()
                continue
            if key is not None:
                self.values[current] = self.leaf_value(key)
                generator = random.Random(f"support:{key}")
                self.supports[current] = sum(1 << generator.randrange(SUPPORT_BITS) for _ in range(4))
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master = self.netlist.cells[instance]
            function, inputs = self.function(master, pin)
            nets = [self.netlist.pins[instance].get(name, "const:0") for name in inputs]
            missing = [name for name in nets if name not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function(mask, *[self.values[name] for name in nets])
            support = 0
            for name in nets:
                support |= self.supports.get(name, 0)
            self.supports[current] = support
            stack.pop()
        return self.values[net]


# ECO
def liberty_paths(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise EcoError(f"no Liberty file matches {pattern}")
        paths.extend(found)
    return paths


def find_anchor(block, prefix):
    # The anchor is named without synthesis's cell suffix ($_SDFFE_PN0P_ and the like)
    found = [inst for inst in block.getInsts()
             if inst.getName().replace("\\", "") == prefix or inst.getName().replace("\\", "").startswith(prefix + "$")]
    if len(found) != 1:
        raise EcoError(f"{len(found)} instances match the anchor {prefix}")
    return found[0]


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    if inst is None:
        raise EcoError(f"no instance {name} in the base database")
    return inst


TAP_BUFFER = "BUFx2_ASAP7_75t_L"
DIRECT_SLACK_PS = 40.0
DIRECT_SLACK_PS_PER_UM = 1.0
DIRECT_DISTANCE_UM = 80.0
INVERTER_PS = 60.0


def patch(database, block, library, netlist_path, anchor_name, lines, timing=None):
    """Applies the ECO netlist to the block. timing(net) gives the latest arrival and the worst setup slack, in
    ps, at the driver of a net of the block. Returns the new instances, the new registers, the names of the nets
    whose pins changed, the removed instances and the places wanted for taps."""
    old = read_database(block, library)
    new = read_verilog(netlist_path, library)

    def is_register(netlist, instance):
        master = netlist.cells[instance]
        return master in library and library[master]["sequential"] and "D" in library[master]["pins"]

    # Registers that synthesis left unnamed (_NNN_) are numbered afresh, so they are paired by the function of
    # their data input, in rounds, each round renaming the pairs found in the ECO netlist
    renamed = []
    while True:
        old_registers = set(name for name in old.cells if is_register(old, name))
        new_registers = set(name for name in new.cells if is_register(new, name))
        old_only = sorted(name for name in old_registers - new_registers if re.fullmatch(r"_\d+_", name))
        new_only = sorted(name for name in new_registers - old_registers if re.fullmatch(r"_\d+_", name))
        if not old_only or not new_only:
            break
        pairing_leaves = {}
        old_pairing = Simulator(old, library, pairing_leaves)
        new_pairing = Simulator(new, library, pairing_leaves)
        by_data = defaultdict(list)
        for name in old_only:
            by_data[old_pairing.value(old.pins[name]["D"])].append(name)
        pairs = []
        for name in new_only:
            found = by_data.get(new_pairing.value(new.pins[name]["D"]), [])
            if len(found) == 1:
                pairs.append((name, found[0]))
        if not pairs:
            break
        for new_name, old_name in pairs:
            if old_name in new.cells:
                new.rename(old_name, f"{old_name}{PREFIX}_gate")
            new.rename(new_name, old_name)
            renamed.append(f"  {new_name} is {old_name}")

    leaves = {}
    old_simulator = Simulator(old, library, leaves)
    new_simulator = Simulator(new, library, leaves)

    new_registers = sorted(name for name in new.cells if is_register(new, name))
    old_registers = set(name for name in old.cells if is_register(old, name))
    added = [name for name in new_registers if name not in old_registers]
    removed = sorted(name for name in old_registers if name not in set(new_registers))
    lines += [f"unnamed registers paired by function: {len(renamed)}", *renamed]
    changed = []
    for name in new_registers:
        if name in old_registers:
            if new_simulator.value(new.pins[name]["D"]) != old_simulator.value(old.pins[name]["D"]):
                changed.append(name)
    lines += [f"registers in the ECO netlist: {len(new_registers)}",
              f"registers added: {len(added)}", *[f"  {name}" for name in added],
              f"registers removed: {len(removed)}", *[f"  {name}" for name in removed],
              f"registers whose next state changed: {len(changed)}", *[f"  {name}" for name in changed]]
    if removed:
        raise EcoError(f"registers of release 1.0 are missing from the ECO netlist: {removed[:5]}")

    # Signatures of the old nets, for matching the new cones. A net that is nearly constant on the patterns is
    # never matched, because a rare difference would not show.
    mask = (1 << PATTERN_BITS) - 1
    by_signature = {}
    for net in sorted(old.driver):
        source = old.driver[net]
        if source[0] != "port" and old.cells[source[0]] not in library:
            continue
        value = old_simulator.value(net)
        ones = bin(value).count("1")
        if MIN_ONES <= ones <= PATTERN_BITS - MIN_ONES:
            by_signature.setdefault((value, old_simulator.supports.get(net, 0)), []).append(net)
    confirm_leaves = {}
    old_confirm = Simulator(old, library, confirm_leaves, seed=3)
    new_confirm = Simulator(new, library, confirm_leaves, seed=3)
    rejected = []

    def driver_point(net):
        drivers = [iterm.getInst().getLocation() for iterm in net.getITerms() if iterm.isOutputSignal()]
        drivers += [bterm.getBBox().ll() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        points = [(point[0], point[1]) if isinstance(point, (tuple, list)) else (point.x(), point.y())
                  for point in drivers]
        return points[0] if points else None

    def estimate(name, target):
        # Latest arrival at the driver of an equal net in release 1.0's timing, plus a picosecond a micron to
        # the register being patched
        point = driver_point(block.findNet(name))
        arrival, slack = timing(name) if timing else (0.0, float("inf"))
        if point is None:
            return float("inf"), slack, float("inf")
        distance = (abs(point[0] - target[0]) + abs(point[1] - target[1])) / 1000
        return arrival + distance, slack, distance

    def lookup(net, inverted, target):
        value = new_simulator.value(net)
        if inverted:
            value = ~value & mask
        candidates = by_signature.get((value, new_simulator.supports.get(net, 0)))
        if not candidates:
            return None
        confirm = new_confirm.value(net)
        if inverted:
            confirm = ~confirm & mask
        accepted = [name for name in candidates if old_confirm.value(name) == confirm]
        rejected.extend((net, name) for name in candidates if name not in accepted)
        if not accepted:
            return None
        return min(accepted, key=lambda name: (estimate(name, target)[0], name))

    counter = {"cell": 0, "net": 0}
    created_cells = []
    created_nets = {}
    touched = set()

    def new_net():
        counter["net"] += 1
        return odb.dbNet_create(block, f"{PREFIX}_net_{counter['net']}")

    def new_cell(master_name, name=None):
        master = database.findMaster(master_name)
        if master is None:
            raise EcoError(f"no master {master_name}")
        if name is None:
            counter["cell"] += 1
            name = f"{PREFIX}_cell_{counter['cell']}"
        inst = odb.dbInst_create(block, master, name)
        created_cells.append(inst)
        return inst

    def old_net(name):
        net = block.findNet(name)
        if net is None:
            raise EcoError(f"no net {name} in the base database")
        touched.add(net.getName())
        return net

    # New registers are scan flops of the netlist's drive and threshold voltage. They take the anchor's clock leaf
    # and scan enable.
    anchor = find_anchor(block, anchor_name)
    register_insts = {}
    for name in added:
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", new.cells[name])
        if not match:
            raise EcoError(f"added register {name} is a {new.cells[name]}, not a DFFHQN")
        # Brackets in a register's name are escaped in the database, as the flow's netlist reader stores them
        inst = new_cell(SCAN_FLOP.format(drive=match.group(1), vt=match.group(2)),
                        name.replace("[", "\\[").replace("]", "\\]"))
        output = new_net()
        inst.findITerm("QN").connect(output)
        inst.findITerm("CLK").connect(old_net(anchor.findITerm("CLK").getNet().getName()))
        inst.findITerm("SE").connect(old_net(anchor.findITerm("SE").getNet().getName()))
        created_nets[new.pins[name]["QN"]] = output
        register_insts[name] = inst

    # Cone copy: a net of the ECO netlist maps to an old net of the same function, to its inverse through a new
    # inverter, or to a copy of its driving gate
    inverters = {}
    copies = {}

    def build(net, target):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in created_nets:
                stack.pop()
                continue
            if current.startswith("const:"):
                high = current.endswith("1")
                tie = new_cell("TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L")
                output = new_net()
                tie.findITerm("H" if high else "L").connect(output)
                created_nets[current] = output
                stack.pop()
                continue
            source = new.driver.get(current)
            if source is None:
                raise EcoError(f"ECO net {current} has no driver")
            if source[0] == "port":
                created_nets[current] = old_net(old.inputs[source[1]])
                stack.pop()
                continue
            instance, pin = source
            if leaf_key(new, library, current) is not None:
                if instance not in old.cells:
                    raise EcoError(f"ECO net {current} comes from {instance}, which the base database lacks")
                created_nets[current] = old_net(old.pins[instance][pin])
                stack.pop()
                continue
            # A net equal to an older one and a net equal to an older one's inverse are weighed together. The
            # inverse pays 60 ps, the new inverter's delay with a margin, so that a new inverter is spent only
            # where it gains much
            match = lookup(current, False, target)
            original = lookup(current, True, target)
            if match is not None and original is not None and \
                    estimate(original, target)[0] + INVERTER_PS < estimate(match, target)[0]:
                match = None
            if match is not None:
                created_nets[current] = tapped(match, target, False)
                stack.pop()
                continue
            if original is not None:
                created_nets[current] = tapped(original, target, True)
                stack.pop()
                continue
            master = new.cells[instance]
            inputs = [(name, other) for name, other in new.pins[instance].items()
                      if library[master]["pins"].get(name, ("input",))[0] == "input"]
            missing = [other for _, other in inputs if other not in created_nets]
            if missing:
                stack.extend(missing)
                continue
            if instance not in copies:
                copy = new_cell(master)
                for name, other in inputs:
                    copy.findITerm(name).connect(created_nets[other])
                copies[instance] = copy
            output = new_net()
            copies[instance].findITerm(pin).connect(output)
            created_nets[current] = output
            stack.pop()
        return created_nets[net]

    # A new load goes on an older net directly only where the net's setup slack covers 40 ps and a picosecond
    # for each micron from its driver to the register being patched, up to 80 um. Otherwise, and for an
    # inverse, one new buffer or inverter beside the older net's driver feeds every new load of that net, so
    # that the older paths see one small load more.
    taps = {}
    tap_places = {}
    tap_notes = []

    def tapped(name, target, inverted):
        _, slack, distance = estimate(name, target)
        if not inverted and slack >= DIRECT_SLACK_PS + DIRECT_SLACK_PS_PER_UM * distance and \
                distance <= DIRECT_DISTANCE_UM:
            return old_net(name)
        key = (name, inverted)
        if key not in taps:
            cell = new_cell("INVx1_ASAP7_75t_L" if inverted else TAP_BUFFER)
            output = new_net()
            cell.findITerm("A").connect(old_net(name))
            cell.findITerm("Y").connect(output)
            taps[key] = output
            tap_places[cell.getName()] = driver_point(block.findNet(name))
            tap_notes.append(f"  {cell.getName()} on {name}: {'inverse, ' if inverted else ''}slack {slack:.0f} ps, "
                             f"{distance:.0f} um")
            if inverted:
                inverters[name] = output
        return taps[key]

    # RECTIFICATION
    # Where a changed register's new function is its old one ANDed or ORed with a new register's output (or its
    # inverse), one gate on a net of the old cone gives it, and the old cone stays. The net taken is the one with
    # the most setup slack in release 1.0, so that the gate lands off the critical path, and every register that
    # the net reaches must come out right with the same gate. Registers left over get their cones copied.
    def cone_nets(root):
        nets, stack = set(), [root]
        while stack:
            net = stack.pop()
            if net in nets or net.startswith("const:"):
                continue
            nets.add(net)
            if leaf_key(old, library, net) is not None:
                continue
            instance, pin = old.driver[net]
            master = old.cells[instance]
            stack.extend(other for name, other in old.pins[instance].items()
                         if library[master]["pins"].get(name, ("input",))[0] == "input")
        return nets

    def fanout_registers(net):
        # Registers whose data input the net reaches through logic, and the nets on the way
        found, seen, stack = set(), set(), [net]
        output_nets = set(old.outputs.values())
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in output_nets:
                found.add(f"port {current}")
            for instance, pin in old.loads.get(current, []):
                master = old.cells[instance]
                if master not in library or library[master]["sequential"]:
                    if pin == "D":
                        found.add(instance)
                    elif master.startswith("fake") or library.get(master, {}).get("sequential"):
                        found.add(f"{instance}/{pin}")
                    continue
                for name, (direction, _) in library[master]["pins"].items():
                    if direction == "output" and name in old.pins[instance]:
                        stack.append(old.pins[instance][name])
        return found, seen

    def value_with(simulator, root, net, replacement, downstream):
        cache = {net: replacement}

        def value(current):
            if current in cache:
                return cache[current]
            if current not in downstream:
                return simulator.value(current)
            instance, pin = old.driver[current]
            function, inputs = simulator.function(old.cells[instance], pin)
            result = function(mask, *[value(old.pins[instance].get(name, "const:0")) for name in inputs])
            cache[current] = result
            return result

        return value(root)

    # Gates: the output of a new flop or its inverse, and, for a register that no flop output rectifies, nets of
    # the ECO netlist's cone within three gates of a new flop (built as cones are)
    def qn_gates():
        return [("qn", name, inverted) for name in added for inverted in (False, True)]

    def cone_gates(root):
        depth = {}
        stack = [root]
        order = []
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            order.append(net)
            source = new.driver.get(net)
            if source is None or source[0] == "port" or leaf_key(new, library, net) is not None:
                continue
            master = new.cells[source[0]]
            stack.extend(other for name, other in new.pins[source[0]].items()
                         if library[master]["pins"].get(name, ("input",))[0] == "input")

        def level(net, trail=()):
            if net in depth:
                return depth[net]
            source = new.driver.get(net)
            if source is None or net.startswith("const:") or source[0] == "port":
                depth[net] = None
            elif leaf_key(new, library, net) is not None:
                depth[net] = 0 if source[0] in added else None
            elif net in trail:
                depth[net] = None
            else:
                master = new.cells[source[0]]
                levels = [level(other, trail + (net,)) for name, other in new.pins[source[0]].items()
                          if library[master]["pins"].get(name, ("input",))[0] == "input"]
                levels = [value for value in levels if value is not None]
                depth[net] = 1 + min(levels) if levels else None
            return depth[net]

        found = [net for net in order if level(net) is not None and 1 <= level(net) <= 3]
        return [("net", net, inverted) for net in sorted(found, key=lambda net: (level(net), net))
                for inverted in (False, True)]

    def gate_value(simulator, gate):
        value = simulator.value(new.pins[gate[1]]["QN"] if gate[0] == "qn" else gate[1])
        return ~value & mask if gate[2] else value

    rectified = {}
    rectify_notes = []
    for name in changed:
        if name in rectified:
            continue
        old_value = old_simulator.value(old.pins[name]["D"])
        new_value = new_simulator.value(new.pins[name]["D"])
        if new_value & ~old_value & mask == 0:
            kind = "and"
        elif old_value & ~new_value & mask == 0:
            kind = "or"
        else:
            continue
        difference = old_value ^ new_value

        def usable(gates):
            return [gate for gate in gates
                    if (kind == "and" and gate_value(new_simulator, gate) & difference == 0) or
                    (kind == "or" and gate_value(new_simulator, gate) & difference == difference)]

        usable_gates = usable(qn_gates()) + usable(cone_gates(new.pins[name]["D"]))
        if not usable_gates:
            continue
        candidates = sorted(cone_nets(old.pins[name]["D"]), key=lambda net: (-timing(net)[1] if timing else 0, net))
        for net in candidates:
            if leaf_key(old, library, net) is not None or old.driver.get(net, ("port",))[0] == "port":
                continue
            reached, downstream = fanout_registers(net)
            if not reached or not reached <= set(changed) - set(rectified):
                continue
            for gate in usable_gates:
                good = True
                for register in sorted(reached):
                    root = old.pins[register]["D"]
                    for old_sim, new_sim in ((old_simulator, new_simulator), (old_confirm, new_confirm)):
                        value = old_sim.value(net)
                        gate_bits = gate_value(new_sim, gate)
                        replaced = value & gate_bits if kind == "and" else value | gate_bits
                        if value_with(old_sim, root, net, replaced, downstream) != \
                                new_sim.value(new.pins[register]["D"]):
                            good = False
                            break
                    if not good:
                        break
                if good:
                    for register in reached:
                        rectified[register] = (net, kind, gate)
                    rectify_notes.append(f"  {', '.join(sorted(reached))}: {net} {kind.upper()} "
                                         f"{'not ' if gate[2] else ''}{gate[1]}{'/QN' if gate[0] == 'qn' else ''}, "
                                         f"slack {timing(net)[1] if timing else 0:.0f} ps")
                    break
            if name in rectified:
                break

    # One gate for each rectified net, between the net and its loads on the way to the rectified registers
    rectify_gates = 0
    for net_name in sorted(set(value[0] for value in rectified.values())):
        register, (_, kind, gate) = next((register, value) for register, value in sorted(rectified.items())
                                         if value[0] == net_name)
        if gate[0] == "qn":
            source = created_nets[new.pins[gate[1]]["QN"]]
        else:
            source = build(gate[1], find_inst(block, register).getLocation())
        if gate[2]:
            inverter = new_cell("INVx1_ASAP7_75t_L")
            inverted = new_net()
            inverter.findITerm("A").connect(source)
            inverter.findITerm("Y").connect(inverted)
            source = inverted
        cell = new_cell("AND2x2_ASAP7_75t_L" if kind == "and" else "OR2x2_ASAP7_75t_L")
        output = new_net()
        net = old_net(net_name)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        cell.findITerm("A").connect(net)
        cell.findITerm("B").connect(source)
        cell.findITerm("Y").connect(output)
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(output)
            touched.add(output.getName())
        rectify_gates += 1
    lines += [f"registers rectified by one gate on their old cone: {len(rectified)}, gates {rectify_gates}",
              *rectify_notes]

    # Changed registers take their new data net, and the old one is swept if nothing else reads it
    swept_candidates = []
    for name in changed:
        if name in rectified:
            continue
        inst = find_inst(block, name)
        data = inst.findITerm("D")
        swept_candidates.append(data.getNet())
        touched.add(data.getNet().getName())
        target = build(new.pins[name]["D"], inst.getLocation())
        data.disconnect()
        data.connect(target)
    for name, inst in register_insts.items():
        inst.findITerm("D").connect(build(new.pins[name]["D"], anchor.getLocation()))

    # Sweep: cells of the old data cones that now drive nothing
    removed_cells = []
    queue = [net for net in swept_candidates if net is not None]
    while queue:
        net = queue.pop()
        if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
            continue
        for iterm in [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]:
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master not in library or library[master]["sequential"]:
                continue
            if any(other.isOutputSignal() and other.getNet() is not None and other.getNet() != net
                   for other in inst.getITerms()):
                continue
            inputs = [other.getNet() for other in inst.getITerms() if other.isInputSignal() and other.getNet()]
            removed_cells.append((inst.getName(), master))
            odb.dbInst_destroy(inst)
            for input_net in inputs:
                touched.add(input_net.getName())
            queue.extend(inputs)
        if not net.getITerms() and not net.getBTerms():
            touched.discard(net.getName())
            odb.dbNet_destroy(net)

    # Every register of the patched block against the ECO netlist, on patterns of another seed
    patched = read_database(block, library)
    check_leaves = {}
    patched_simulator = Simulator(patched, library, check_leaves, seed=4)
    netlist_simulator = Simulator(new, library, check_leaves, seed=4)
    differing = [name for name in new_registers
                 if name not in patched.pins or
                 patched_simulator.value(patched.pins[name]["D"]) != netlist_simulator.value(new.pins[name]["D"])]
    if differing:
        for new_name, net in created_nets.items():
            if net.getName().startswith(PREFIX):
                continue
            a = netlist_simulator.value(new_name)
            b = patched_simulator.value(net.getName())
            if a != b:
                print("mismatch", new_name, net.getName(), bin(a).count("1"), bin(b).count("1"), bin(a ^ b).count("1"))
        raise EcoError(f"{len(differing)} registers differ from the ECO netlist after the patch: {differing[:5]}")
    lines += [f"registers equal to the ECO netlist after the patch (seed 4): {len(new_registers)}",
              f"candidate matches rejected on the second pattern set: {len(rejected)}",
              f"cells added: {len(created_cells)}",
              f"  copied gates {len(copies)}, inverters {len(inverters)}, tap buffers "
              f"{len(taps) - len(inverters)}, registers {len(register_insts)}",
              f"cells swept: {len(removed_cells)}", *[f"  {name} ({master})" for name, master in removed_cells],
              f"taps: {len(tap_notes)}", *tap_notes]
    for inst in created_cells:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                touched.add(iterm.getNet().getName())
    return created_cells, [register_insts[name] for name in added], sorted(touched), removed_cells, tap_places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--anchor", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    library = read_liberty(liberty_paths(arguments.liberty))
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.base)
    block = database.getChip().getBlock()
    lines = []
    patch(database, block, library, arguments.netlist, arguments.anchor, lines)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    odb.write_db(database, arguments.output)


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"ECO FAIL: {error}")
        sys.exit(2)
