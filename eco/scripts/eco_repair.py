import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import EcoError, nets_over_cells  # noqa: E402

environment = os.environ
tech = Tech()
design = Design(tech)


def tcl(command):
    # A failing command is caught in Tcl and raised here, so that the step stops with the tool's message
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    if design.evalTclString("set ::eco_status") != "0":
        raise EcoError(f"{command.strip().splitlines()[0]}: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def signature(inst):
    connections = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                               for iterm in inst.getITerms()
                               if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")))
    return inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), connections


def slack_line(label):
    values = []
    for corner in environment["CORNERS"].split():
        setup = float(tcl(f"sta::worst_slack_scene {corner} max")) * 1e12
        hold = float(tcl(f"sta::worst_slack_scene {corner} min")) * 1e12
        values.append(f"{corner} setup {setup:.1f} ps, hold {hold:.1f} ps")
    return f"{label}: " + "; ".join(values) + \
        f"; slew over {tcl('sta::max_slew_violation_count')}, capacitance over {tcl('sta::max_capacitance_violation_count')}"


def main():
    start_seconds = time.time()
    lines = [f"repair on {environment['ECO_ROUTED']}, ahead of routing pass {environment.get('ECO_REPAIR_PASS', '2')}"]
    tcl("set_thread_count $::env(NUM_CORES)")
    tcl("source $::env(SCRIPTS_DIR)/load.tcl")
    tcl(f"load_design {environment['ECO_ROUTED']} {environment['ECO_START_SDC']}")
    tcl("set_propagated_clock [all_clocks]")
    tcl("set_dont_use $::env(DONT_USE_CELLS)")
    block = design.getBlock()

    # TIMING ON EXTRACTED PARASITICS
    # The SPEF comes from a session of its own (eco_extract.tcl), and each corner reads it on its own, as in the
    # route repair of release 1.0
    for corner in environment["CORNERS"].split():
        tcl(f"read_spef -corner {corner} $::env(ECO_SPEF)")
    lines.append(slack_line("before repair"))
    print(lines[-1])

    # REPAIR OF THE ECO'S OWN CELLS
    # Every start cell and every net without a new cell on it is don't-touch, so the repair can only size the
    # new cells and buffer their nets. Changed nets are estimated from placement, the rest keep their SPEF.
    new_cells = set(line for line in open(environment["ECO_CELLS"]).read().split())
    touchable_nets = set()
    for inst in block.getInsts():
        if inst.getName() in new_cells:
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND") and \
                        iterm.isOutputSignal():
                    touchable_nets.add(iterm.getNet().getName())
    kept_insts = [inst for inst in block.getInsts() if inst.isDoNotTouch()]
    kept_nets = [net for net in block.getNets() if net.isDoNotTouch()]
    for inst in block.getInsts():
        if inst.getName() not in new_cells:
            inst.setDoNotTouch(True)
    for net in block.getNets():
        if net.getName() not in touchable_nets and not net.isSpecial():
            net.setDoNotTouch(True)
    lines.append(f"repair may touch {len(new_cells)} new cells and the {len(touchable_nets)} nets they drive")
    print(lines[-1])

    tcl("remove_fillers")
    before = {inst.getName(): signature(inst) for inst in block.getInsts()}
    tcl("global_route -start_incremental")
    tcl("est::set_parasitics_src placement")
    tcl("repair_design -verbose")
    # Pin swaps, clones and buffer removal would reconnect don't-touch nets, which stops the repair (ODB-0372)
    moves = "-skip_pin_swap -skip_gate_cloning -skip_buffer_removal"
    tcl(f"repair_timing -setup -setup_margin {environment.get('ECO_SETUP_MARGIN_PS', '20')} {moves} -verbose")
    tcl(f"repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {moves} -verbose")
    lines.append(slack_line("after repair, changed nets estimated"))
    print(lines[-1])

    # LEGALIZATION
    locked = []
    for inst in block.getInsts():
        if inst.getName() in before and before[inst.getName()][0] == inst.getMaster().getName() and \
                inst.getPlacementStatus() == "PLACED" and inst.getName() not in new_cells:
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) "
        "-right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)")
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl("check_placement -verbose")
    tcl("global_route -end_incremental")
    tcl("global_connect")

    # NETS TO ROUTE AGAIN
    after = {inst.getName(): signature(inst) for inst in block.getInsts()}
    changed_nets = set()
    added = resized = moved = 0
    for name, value in after.items():
        if before.get(name) == value:
            continue
        if name not in before:
            added += 1
        elif before[name][0] != value[0]:
            resized += 1
        else:
            moved += 1
        changed_nets.update(net for _, net in value[3])
        if name in before:
            changed_nets.update(net for _, net in before[name][3])
    moved_start = [name for name, value in after.items()
                   if name in before and name not in new_cells and before[name][1:3] != value[1:3]]
    if moved_start:
        raise EcoError(f"repair moved start cells: {moved_start[:5]}")
    changed_cells = [block.findInst(name) for name, value in after.items() if before.get(name) != value]
    neighbours = nets_over_cells(block, changed_cells, changed_nets, int(environment.get("ECO_CLEARANCE_NM", "100")))
    changed_nets |= neighbours
    for name in changed_nets:
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    routed_again = sorted(name for name in changed_nets if block.findNet(name) is not None)
    with open(environment["ECO_NETS"], "w") as stream:
        stream.write("".join(name + "\n" for name in routed_again))
    with open(environment["ECO_CELLS"], "a") as stream:
        stream.write("\n".join(name for name in after if name not in before) + "\n")
    lines.append(f"repair: cells added {added}, resized {resized}, moved {moved}; nets to route again "
                 f"{len(changed_nets)}, {len(neighbours)} of them over changed cells")
    print(lines[-1])
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)
    for inst in kept_insts:
        inst.setDoNotTouch(True)
    for net in kept_nets:
        net.setDoNotTouch(True)
    odb.write_db(design.getDb(), os.path.join(environment["RESULTS_DIR"], environment["ECO_REPAIRED"]))
    lines.append(f"ECO repair: {time.time() - start_seconds:.0f} s")
    with open(environment["ECO_REPORT"], "a") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"ECO FAIL: {error}")
        sys.exit(1)
