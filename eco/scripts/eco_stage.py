import os
import re
import resource
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import EcoError, find_anchor, find_inst, liberty_paths, nets_over_cells, patch, read_liberty  # noqa: E402

environment = os.environ
start_seconds = time.time()
tech = Tech()
design = Design(tech)


def tcl(command):
    # A failing command is caught in Tcl and raised here, so that the stage stops with the tool's message
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    if design.evalTclString("set ::eco_status") != "0":
        raise EcoError(f"{command.strip().splitlines()[0]}: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def report(lines, text):
    print(text)
    lines.append(text)


def main():
    # LOAD
    # The start is release 1.0's final database with its constraints. Fill is taken out so that new cells find room.
    # The python mode of openroad leaves the thread count at one
    tcl("set_thread_count $::env(NUM_CORES)")
    tcl("source $::env(SCRIPTS_DIR)/load.tcl")
    tcl(f"load_design {environment['ECO_START']} {environment['ECO_START_SDC']}")
    tcl("set_propagated_clock [all_clocks]")
    tcl("set_dont_use $::env(DONT_USE_CELLS)")
    block = design.getBlock()
    database = design.getDb()
    lines = []

    start_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                                    inst.getPlacementStatus()) for inst in block.getInsts()}
    # RELEASE 1.0'S TIMING
    # Arrival and setup slack at every net's driver pin, on release 1.0's extracted parasitics, before any edit.
    # A net that an input port drives counts as arriving at 0 with slack to spare.
    tcl("read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_START_SPEF)")
    tcl("read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_START_SPEF)")
    tcl("report_worst_slack -max -digits 1")
    timing_file = os.path.join(environment["OBJECTS_DIR"], "eco_driver_timing.txt")
    tcl(f"""
set stream [open {timing_file} w]
proc eco_driver_line {{stream object net}} {{
  if {{[llength $net] != 1}} return
  catch {{
    puts $stream "[get_full_name $net] [get_property $object arrival_max_rise] \\
      [get_property $object arrival_max_fall] [get_property $object slack_max]"
  }}
}}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {{
  eco_driver_line $stream $pin [get_nets -quiet -of_objects $pin]
}}
close $stream
""")
    driver_timing = {}

    def number(text):
        try:
            return float(text)
        except ValueError:
            return float("inf") if "INF" in text.upper() else 0.0

    with open(timing_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4:
                driver_timing[fields[0].replace("\\", "")] = (max(number(fields[1]), number(fields[2])),
                                                               number(fields[3]))
    report(lines, f"release 1.0 timing read at {len(driver_timing)} net drivers")

    def timing(name):
        arrival, slack = driver_timing.get(name.replace("\\", ""), (0.0, float("inf")))
        return (0.0 if arrival == float("inf") else arrival), slack

    tcl("remove_fillers")

    # NETLIST PATCH
    library = read_liberty(liberty_paths(environment["ECO_LIBERTY"].split()))
    created, registers, touched, swept, tap_places = patch(database, block, library, environment["ECO_NETLIST"],
                                                           environment["ECO_ANCHOR"], lines, timing)
    touched = set(touched)

    # SCAN
    # The new flops follow the anchor in its chain, in name order. The link that left the anchor (a direct scan
    # input, or the first repeater of a buffered link) now leaves the last new flop.
    anchor = find_anchor(block, environment["ECO_ANCHOR"])
    anchor_output = anchor.findITerm("QN").getNet()
    with open(environment["ECO_CHAINS_IN"]) as stream:
        chain_lines = stream.read().splitlines()
    anchor_line = None
    for index, line in enumerate(chain_lines):
        if line.startswith("  ") and line.strip().replace("\\", "") == anchor.getName().replace("\\", ""):
            anchor_line = index
    if anchor_line is None or anchor_line + 1 >= len(chain_lines) or not chain_lines[anchor_line + 1].startswith("  "):
        raise EcoError(f"the anchor {environment['ECO_ANCHOR']} has no successor in {environment['ECO_CHAINS_IN']}")
    successor = find_inst(block, chain_lines[anchor_line + 1].strip().replace("\\", ""))


    def scan_link_start(iterm, target_net):
        """The load on target_net through which the scan input iterm is reached over buffers, or None."""
        net = iterm.getNet()
        while net is not None:
            if net == target_net:
                return iterm
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1:
                return None
            cell = drivers[0].getInst()
            inputs = [other for other in cell.getITerms() if other.isInputSignal() and other.getNet() is not None]
            if len(inputs) != 1 or not re.match(r"(BUF|HB|INV)", cell.getMaster().getName()):
                return None
            iterm = inputs[0]
            net = iterm.getNet()
        return None


    link = scan_link_start(successor.findITerm("SI"), anchor_output)
    if link is None:
        raise EcoError(f"no scan link from {anchor.getName()} to {successor.getName()}")
    previous = anchor_output
    for flop in registers:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
    link.disconnect()
    link.connect(previous)
    touched.update([anchor_output.getName(), previous.getName()])
    report(lines, f"scan: {len(registers)} flops after {anchor.getName()}, ahead of {successor.getName()}")

    header = None
    for index in range(anchor_line, -1, -1):
        if chain_lines[index].startswith("chain "):
            header = index
            break
    chain, domain, length = re.match(r"chain (\d+) (\w+) (\d+)$", chain_lines[header]).groups()
    chain_lines[header] = f"chain {chain} {domain} {int(length) + len(registers)}"
    chain_lines[anchor_line + 1:anchor_line + 1] = ["  " + flop.getName() for flop in registers]
    with open(environment["ECO_CHAINS_OUT"], "w") as stream:
        stream.write("\n".join(chain_lines) + "\n")
    report(lines, f"scan: chain {chain} ({domain}) grows from {length} to {int(length) + len(registers)} flops")
    report(lines, f"clock: new flops on {anchor.findITerm('CLK').getNet().getName()}, the leaf of {anchor.getName()}")

    # PLACEMENT
    # A new cell starts at the mean of the cells it connects to, the new flops at the anchor, and detailed placement
    # then moves only new cells: every start cell is locked.
    anchor_x, anchor_y = anchor.getLocation()
    position = {inst.getName(): (anchor_x, anchor_y) for inst in registers}
    position.update({name: point for name, point in tap_places.items() if point is not None})
    fixed_start = set(position)
    created_names = set(inst.getName() for inst in created)

    def pin_points(inst):
        # The drivers of the gate's inputs and the loads of its output. Other loads of an input net would pull
        # the gate towards wherever that net goes.
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            wanted = [other for other in net.getITerms() if other.getInst() != inst and
                      (other.isOutputSignal() if iterm.isInputSignal() else other.isInputSignal())]
            for other in wanted:
                name = other.getInst().getName()
                if name in created_names:
                    if name in position:
                        points.append(position[name])
                else:
                    points.append(other.getInst().getLocation())
        return points

    for _ in range(20):
        for inst in created:
            if inst.getName() in fixed_start:
                continue
            points = pin_points(inst)
            if points:
                position[inst.getName()] = (sum(x for x, _ in points) // len(points),
                                            sum(y for _, y in points) // len(points))
    for inst in created:
        x, y = position.get(inst.getName(), (anchor_x, anchor_y))
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    locked = []
    for inst in block.getInsts():
        if inst.getName() in created_names or inst.getPlacementStatus() != "PLACED":
            continue
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
    tcl("set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) "
        "-right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)")
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl("check_placement -verbose")
    tcl("global_connect")

    moved = [name for name, (_, location, orient, _) in start_cells.items()
             if block.findInst(name) is not None and not name.startswith("FILLER_")
             and (block.findInst(name).getLocation() != location or block.findInst(name).getOrient() != orient)]
    report(lines, f"start cells moved by placement: {len(moved)}")
    if moved:
        raise EcoError(f"start cells moved: {moved[:5]}")
    distances = []
    for inst in created:
        x, y = inst.getLocation()
        want_x, want_y = position.get(inst.getName(), (x, y))
        distances.append((abs(x - want_x) + abs(y - want_y)) / 1000)
    report(lines, f"new cells: mean move in legalization {sum(distances) / len(distances):.1f} um, "
                  f"largest {max(distances):.1f} um")

    # NETS TO ROUTE
    # Nets whose pins changed lose their wires, and so do nets with wires on M1 to M3 over a new cell, which
    # would otherwise block its pins. eco_route.py routes them with every other wire held.
    with open(environment["ECO_CELLS"], "w") as stream:
        stream.write("\n".join(inst.getName() for inst in created) + "\n")
    neighbours = nets_over_cells(block, created, touched, int(environment.get("ECO_CLEARANCE_NM", "100")))
    report(lines, f"nets over new cells, routed again: {len(neighbours)}")
    touched |= neighbours
    rerouted = []
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        rerouted.append(name)
    report(lines, f"nets to route again: {len(rerouted)}")
    with open(environment["ECO_NETS"], "w") as stream:
        stream.write("\n".join(rerouted) + "\n")
    odb.write_db(database, os.path.join(environment["RESULTS_DIR"], environment["ECO_PLACED"]))

    # FIGURES
    final_names = set(inst.getName() for inst in block.getInsts())
    fill = re.compile(r"^FILLER_")
    added = [name for name in final_names - set(start_cells) if not fill.match(name)]
    removed = [name for name in set(start_cells) - final_names if not fill.match(name)]
    resized = [name for name in final_names & set(start_cells)
               if block.findInst(name).getMaster().getName() != start_cells[name][0]]
    report(lines, f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}")
    peak_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576
    report(lines, f"ECO stage: {time.time() - start_seconds:.0f} s, peak memory {peak_gb:.1f} GB")
    with open(environment["ECO_REPORT"], "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"ECO FAIL: {error}")
        sys.exit(1)
