import os
import re
import resource
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import EcoError, rect_offsets, wire_shapes  # noqa: E402

environment = os.environ
tech = Tech()
design = Design(tech)


def tcl(command):
    # A failing command is caught in Tcl and raised here, so that the step stops with the tool's message
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    if design.evalTclString("set ::eco_status") != "0":
        raise EcoError(f"{command.strip().splitlines()[0]}: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def shape_keys(wire):
    return sorted((kind, item.getName(), tuple(geometry)) for kind, item, geometry in wire_shapes(wire))


def misplaced_shapes(block):
    """Wire boxes that are empty or lie outside the die: a patch copied without its place lands there."""
    die = block.getDieArea()
    found = []
    for net in block.getNets():
        if net.getWire() is None:
            continue
        for kind, item, box in wire_shapes(net.getWire()):
            if kind == "box" and (box[0] >= box[2] or box[1] >= box[3] or box[0] < die.xMin() or
                                  box[1] < die.yMin() or box[2] > die.xMax() or box[3] > die.yMax()):
                found.append(net.getName())
    return found


def copy_wire(source_net, target_net, target_block):
    """Re-encodes a wire of the routing session on the same net of the database that keeps every other wire."""
    target_tech = target_block.getDataBase().getTech()
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = odb.dbWire_create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            # A path's non-default rule follows it as a RULE opcode
            wire_type = decoder.getWireType()
            start = target_tech.findLayer(decoder.getLayer().getName()) if opcode == odb.dbWireDecoder.PATH \
                else junctions[decoder.getJunctionValue()]
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = target_block.findNonDefaultRule(decoder.getRule().getName())
            if rule is not None:
                encoder.newPath(start, wire_type, rule)
            else:
                encoder.newPath(start, wire_type)
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            target_via = target_block.findVia(via.getName())
            if target_via is None:
                target_via = odb.dbVia_create(target_block, via.getName())
                if via.hasParams():
                    target_via.setViaParams(via.getViaParams())
                else:
                    for box in via.getBoxes():
                        odb.dbBox_create(target_via, target_tech.findLayer(box.getTechLayer().getName()),
                                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via)
        elif opcode == odb.dbWireDecoder.RECT:
            junctions[decoder.getJunctionId()] = encoder.addRect(*rect_offsets(source_net.getWire(), decoder))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            pass
        else:
            raise EcoError(f"wire opcode {opcode} of {source_net.getName()} is not copied")
        opcode = decoder.next()
    encoder.end()


def main():
    start_seconds = time.time()
    lines = []

    # ROUTING SESSION
    # Every net that keeps its wires becomes a special net with its shapes as special wires. The routers then
    # take those shapes as obstacles and route only the nets of the ECO.
    # The python mode of openroad leaves the thread count at one
    tcl("set_thread_count $::env(NUM_CORES)")
    tcl("source $::env(SCRIPTS_DIR)/load.tcl")
    tcl(f"load_design {environment['ECO_PLACED']} {environment['ECO_START_SDC']}")
    block = design.getBlock()
    with open(environment["ECO_NETS"]) as stream:
        eco_nets = set(stream.read().split())
    held = 0
    convert_seconds = time.time()
    for net in block.getNets():
        net.clearGuides()
        if net.getName() in eco_nets and net.getWire() is not None:
            # A held net that an earlier round named beside a violation is routed afresh
            odb.dbWire_destroy(net.getWire())
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in eco_nets:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = wire_shapes(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for kind, item, geometry in shapes:
            if kind == "via":
                odb.dbSBox_create(swire, item, geometry[0], geometry[1], "NONE")
            else:
                odb.dbSBox_create(swire, item, *geometry, "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    lines.append(f"nets held as obstacles: {held} ({time.time() - convert_seconds:.0f} s), nets routed: {len(eco_nets)}")
    print(lines[-1])

    # The routing session reads the design from DEF: detailed routing on the database itself crashed while
    # writing pin access points back (dbITerm::setAccessPoint).
    tcl(f"write_def {environment['ECO_SCRATCH_DEF']}")
    with open(environment["ECO_REPORT"], "a") as stream:
        stream.write("\n".join(lines) + "\n")


def splice():
    start_seconds = time.time()
    lines = []
    source = odb.dbDatabase.create()
    odb.read_db(source, os.path.join(environment["RESULTS_DIR"], environment["ECO_SCRATCH_ROUTED"]))
    block = source.getChip().getBlock()
    with open(environment["ECO_NETS"]) as stream:
        eco_nets = set(stream.read().split())

    # SPLICE
    # The new wires go into a fresh copy of the placed database, whose held nets still have their own wires
    target = odb.dbDatabase.create()
    odb.read_db(target, os.path.join(environment["RESULTS_DIR"], environment["ECO_PLACED"]))
    target_block = target.getChip().getBlock()
    unrouted = []
    for name in sorted(eco_nets):
        source_net = block.findNet(name)
        target_net = target_block.findNet(name)
        if source_net is None or target_net is None:
            raise EcoError(f"ECO net {name} is missing")
        if source_net.getWire() is None:
            unrouted.append(name)
            continue
        copy_wire(source_net, target_net, target_block)
        if shape_keys(source_net.getWire()) != shape_keys(target_net.getWire()):
            raise EcoError(f"the copied wire of {name} differs from the routed one")
    if unrouted:
        raise EcoError(f"{len(unrouted)} ECO nets have no wire after routing: {unrouted[:5]}")
    odb.write_db(target, os.path.join(environment["RESULTS_DIR"], environment["ECO_ROUTED"]))

    peak_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576
    lines.append(f"ECO splice: {time.time() - start_seconds:.0f} s, peak memory {peak_gb:.1f} GB")
    print(lines[-1])
    with open(environment["ECO_REPORT"], "a") as stream:
        stream.write("\n".join(lines) + "\n")


def drc_markers(path):
    """The router's own check: (type, layer, box) of each marker and the nets it names."""
    markers = []
    with open(path) as stream:
        text = stream.read()
    pattern = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                         r"on Layer (\S+)")
    for match in pattern.finditer(text):
        kind, sources, x1, y1, x2, y2, layer = match.groups()
        nets = [item[4:] for item in sources.split() if item.startswith("net:")]
        markers.append(((kind, layer, x1, y1, x2, y2), nets))
    if text.count("violation type:") != len(markers):
        raise EcoError(f"{path}: {text.count('violation type:')} markers, {len(markers)} read")
    return markers


def run_check(database_name, report):
    """Runs the router's check over the whole die of one database, in this session."""
    tcl("set_thread_count $::env(NUM_CORES)")
    tcl(f"read_db {os.path.join(environment['RESULTS_DIR'], database_name)}")
    die = design.getBlock().getDieArea()
    if os.path.exists(report):
        os.remove(report)
    tcl(f"drt::check_drc -box {{{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}}} -output_file {report}")
    if not os.path.exists(report):
        raise EcoError(f"the router's check wrote no report on {database_name}")


def baseline():
    run_check(environment["ECO_START"], environment["ECO_DRC_BASELINE"])


def check():
    """The router's own check of the spliced database, where every net is a regular net again. In the routing
    session the held nets are special, and the router checks no corner spacing against special shapes: trial e11
    left 130 corner spacing hits of sign-off's deck on M2 and M3 between new wires and held ones, which the router's
    check finds on the spliced database and not in the routing session. Markers that release 1.0's database also
    has are left aside (the check reads 910 there, where sign-off's deck reads none). The count is reported, and
    sign-off judges the layout: a round that routed the held nets beside the markers again would meet other held
    wires with the same blind spot (406 new markers named 511 held nets on trial e11)."""
    lines = []
    baseline = set(key for key, _ in drc_markers(environment["ECO_DRC_BASELINE"]))
    report = os.path.join(environment["REPORTS_DIR"], f"eco_check{environment['ECO_ROUND_TAG']}.rpt")
    run_check(environment["ECO_ROUTED"], report)
    block = design.getBlock()
    markers = drc_markers(report)
    new = [(key, nets) for key, nets in markers if key not in baseline]
    with open(environment["ECO_NETS"]) as stream:
        listed = set(stream.read().split())
    held = set()
    kinds = {}
    for key, nets in new:
        kinds[key[0]] = kinds.get(key[0], 0) + 1
        for name in nets:
            net = block.findNet(name)
            if net is not None and name not in listed and not net.isSpecial() and net.getSigType() == "SIGNAL":
                held.add(name)
    lines.append(f"router's check of {environment['ECO_ROUTED']}: {len(markers)} markers, {len(new)} not on "
                 f"release 1.0 ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())) or 'none'}), "
                 f"held nets named {len(held)}")
    print("\n".join(lines))
    with open(environment["ECO_REPORT"], "a") as stream:
        stream.write("\n".join(lines) + "\n")


def compare():
    # Each step may change only the wires of its own list: the first routing pass from release 1.0's database to
    # its splice, the repair to the repaired database, and the second pass from there to the final one. No clock
    # net but the leaf of the new flops may be routed again.
    pairs = environment["ECO_PAIRS"].split()
    lists = environment["ECO_NETS"].split()
    lines = []
    failures = []
    for index in range(0, len(pairs), 2):
        databases = []
        for name in pairs[index:index + 2]:
            database = odb.dbDatabase.create()
            odb.read_db(database, os.path.join(environment["RESULTS_DIR"], name))
            databases.append(database.getChip().getBlock())
        start, final = databases
        misplaced = misplaced_shapes(final)
        if misplaced:
            failures.append(f"{pairs[index + 1]}: {len(misplaced)} wire boxes empty or outside the die, on nets "
                            f"{sorted(set(misplaced))[:5]}")
        with open(lists[index // 2]) as stream:
            routed = set(stream.read().split())
        changed = []
        clock_changed = []
        removed = 0
        for net in start.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            other = final.findNet(net.getName())
            if other is None:
                removed += 1
                continue
            before = shape_keys(net.getWire()) if net.getWire() is not None else None
            after = shape_keys(other.getWire()) if other.getWire() is not None else None
            if before == after:
                continue
            if net.getName() not in routed:
                changed.append(net.getName())
            elif net.getSigType() == "CLOCK":
                clock_changed.append(net.getName())
        allowed = set()
        for inst in final.getInsts():
            if start.findInst(inst.getName()) is None and inst.findITerm("CLK") is not None and \
                    inst.findITerm("CLK").getNet() is not None:
                allowed.add(inst.findITerm("CLK").getNet().getName())
        label = f"{pairs[index]} to {pairs[index + 1]}"
        lines += [f"{label}: wire boxes empty or outside the die {len(misplaced)}, nets removed {removed}, "
                  f"nets with other wires outside the list {len(changed)}, "
                  f"clock nets routed again {len(clock_changed)} ({', '.join(clock_changed)})"]
        if changed:
            failures.append(f"{label}: {len(changed)} nets outside the list changed their wires: {changed[:5]}")
        if set(clock_changed) - allowed:
            failures.append(f"{label}: clock nets routed again beyond the new flops' leaf: "
                            f"{sorted(set(clock_changed) - allowed)}")
    print("\n".join(lines))
    with open(environment["ECO_REPORT"], "a") as stream:
        stream.write("\n".join(lines) + "\n")
    if failures:
        raise EcoError("; ".join(failures))


if __name__ == "__main__":
    try:
        if environment.get("ECO_ROUTE_STEP") == "compare":
            compare()
        elif environment.get("ECO_ROUTE_STEP") == "check":
            check()
        elif environment.get("ECO_ROUTE_STEP") == "baseline":
            baseline()
        elif environment.get("ECO_ROUTE_STEP") == "splice":
            splice()
        else:
            main()
    except EcoError as error:
        print(f"ECO FAIL: {error}")
        sys.exit(1)
