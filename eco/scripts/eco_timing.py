"""The timing ECO step: start cells on the ECO's failing paths, sized in place.

It runs on the routed database of the repair pass, with parasitics extracted from that database in a session of
its own (eco_extract.tcl), and reads the failing paths at the slow corner from the ECO's own timing (the flow's
SDC of release 1.0, func mode). The repair pass may touch only the ECO's new cells; what fails after it lies on
start cells (trials e08 to e11, run r12). This step fixes the cells on those paths, in this order:

  1. a faster threshold voltage in the same footprint: the kit's R, L and SL cells of one size share their
     outline and pin shapes (checked here, cell by cell), so every wire stays and no cell moves;
  2. a stronger drive at the same origin, where the wider cell fits free sites;
  3. a tap buffer from a driver with slack.

Steps 2 and 3 would route wires again. They are needed only where step 1 leaves an endpoint failing, and are
not built: the step names any such endpoint in the stage's report and leaves it to sign-off's timing check.

Each choice is greedy on the worst failing endpoint: every candidate cell on its worst path is tried, the one
that gains that endpoint the most slack is kept, and the rest are put back. A swap is refused where the fast
corner's worst hold slack would fall below the flow's hold margin. Clock tree cells and registers are never
candidates. The step writes no wire: the stage's wire comparison holds it to an empty list of nets.
"""
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import EcoError  # noqa: E402

environment = os.environ
tech = Tech()
design = Design(tech)

MASTER = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
# Faster flavours of each, fastest first: SL (super-low threshold) and L (low) are faster than R (regular)
FASTER = {"R": ("SL", "L"), "L": ("SL",), "SL": ()}


def tcl(command):
    # A failing command is caught in Tcl and raised here, so that the step stops with the tool's message
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    if design.evalTclString("set ::eco_status") != "0":
        raise EcoError(f"{command.strip().splitlines()[0]}: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")



TCL_PROCS = r"""
# Endpoints under the target at a scene, worst first: one line each, with the endpoint pin, its slack in ps and
# the worst path's pins with their directions, tab separated
proc ::eco_failing {scene target_ps count} {
  set lines {}
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count $count -endpoint_path_count 1 \
               -slack_max $target_ps -sort_by_slack] {
    set fields [list [get_full_name [$end pin]] [format %.2f [expr {[$end slack] * 1e12}]]]
    foreach pin [[$end path] pins] {
      lappend fields "[get_full_name $pin] [sta::pin_direction $pin]"
    }
    lappend lines [join $fields \t]
  }
  return [join $lines \n]
}
# Worst setup slack at one endpoint pin, in ps
proc ::eco_end_slack {scene name} {
  set end [lindex [find_timing_paths -path_delay max -scenes $scene -to [sta::find_pin $name] \
                   -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} { error "no path to $name" }
  format %.2f [expr {[$end slack] * 1e12}]
}
"""


def scene_slack(scene, side):
    return float(tcl(f"sta::worst_slack_scene {scene} {side}")) * 1e12


def failing_ends(scene, target_ps, count):
    """[(endpoint, slack ps, [(pin, direction), ...]), ...] for endpoints under the target, worst first."""
    result = []
    for line in tcl(f"::eco_failing {scene} {target_ps} {count}").splitlines():
        fields = line.split("\t")
        # STA gives a path's pins from its end back to its start
        pins = [tuple(field.rsplit(" ", 1)) for field in fields[2:]]
        result.append((fields[0], float(fields[1]), pins[::-1]))
    return result


def end_slack(scene, pin):
    return float(tcl(f"::eco_end_slack {scene} {{{pin}}}"))


# The threshold-voltage implant layers of the kit's cells, which a twin draws under another name
IMPLANT = re.compile(r"^(SL|L|R)VT([NP])$")


def pin_shapes(master):
    """Outline and every pin and obstruction shape of a master, to compare footprints. Implant shapes are
    compared by their boxes, whatever threshold voltage their layer names."""
    shapes = {"outline": (master.getWidth(), master.getHeight())}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                boxes.append((layer.getName() if layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[mterm.getName()] = sorted(boxes)
    obstructions = []
    for box in master.getObstructions():
        layer = box.getTechLayer()
        name = IMPLANT.sub(r"VT\2", layer.getName()) if layer else ""
        obstructions.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    shapes["obstructions"] = sorted(obstructions)
    return shapes


class Flavours:
    """Faster threshold-voltage twins of a master, in the same footprint and not on the flow's don't-use list."""

    def __init__(self, db, dont_use):
        self.db = db
        self.dont_use = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in dont_use]
        self.cache = {}
        self.refused = {}

    def faster(self, master):
        name = master.getName()
        if name not in self.cache:
            found = []
            match = MASTER.match(name)
            if match:
                for flavour in FASTER[match.group(2)]:
                    twin_name = f"{match.group(1)}_ASAP7_75t_{flavour}"
                    twin = self.db.findMaster(twin_name)
                    if twin is None or any(pattern.match(twin_name) for pattern in self.dont_use):
                        continue
                    if pin_shapes(twin) != pin_shapes(master):
                        self.refused[twin_name] = f"footprint differs from {name}"
                        continue
                    found.append(twin)
            self.cache[name] = found
        return self.cache[name]


def data_cells(block, pins):
    """Instances that drive the data part of a path, pins given from start to end: every output pin after the
    last register output (the launching register's; clock gates and the clock tree come before it), or after the
    start port. Registers, clock gates, clock tree cells and macros are left out."""
    stages = []
    for pin, direction in pins:
        if "/" not in pin:
            stages.append((None, direction))
            continue
        inst_name = pin.rsplit("/", 1)[0]
        # The database keeps bus brackets of flat names escaped, STA prints them plain
        inst = block.findInst(inst_name) or block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            raise EcoError(f"path pin {pin} has no instance in the database")
        stages.append((inst, direction))
    launch = max([index for index, (inst, direction) in enumerate(stages)
                  if inst is not None and direction == "output" and inst.getMaster().isSequential()], default=0)
    cells = []
    for inst, direction in stages[launch + 1:]:
        if inst is None or direction != "output":
            continue
        master = inst.getMaster()
        if master.isSequential() or master.getName().startswith("ICG") or inst.getName().startswith("clk_") or \
                master.isBlock():
            continue
        cells.append(inst)
    return cells


def vt_share(block):
    cells = [inst for inst in block.getInsts() if MASTER.match(inst.getMaster().getName())
             and not inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP"))]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    return slvt, len(cells)


def main():
    start_seconds = time.time()
    lines = [f"timing step on {environment['ECO_ROUTED']}"]
    tcl("set_thread_count $::env(NUM_CORES)")
    tcl("source $::env(SCRIPTS_DIR)/load.tcl")
    tcl(f"load_design {environment['ECO_ROUTED']} {environment['ECO_START_SDC']}")
    tcl("set_propagated_clock [all_clocks]")
    for corner in environment["CORNERS"].split():
        tcl(f"read_spef -corner {corner} $::env(ECO_SPEF)")
    design.evalTclString(TCL_PROCS)
    db = design.getDb()
    block = design.getBlock()
    slow, fast = environment["CORNERS"].split()
    target = float(environment.get("ECO_TIMING_TARGET_PS", "10"))
    hold_margin = float(environment["HOLD_SLACK_MARGIN"])
    new_cells = set(open(environment["ECO_CELLS"]).read().split())
    flavours = Flavours(db, environment["DONT_USE_CELLS"].split())
    paths_report = environment["ECO_TIMING_PATHS"]

    # BEFORE
    tcl(f"report_checks -path_delay max -scenes {slow} -group_path_count 4 -endpoint_path_count 1 "
        f"-fields {{slew cap fanout}} -digits 1 > {paths_report}.before")
    figures = {"setup": scene_slack(slow, "max"), "hold": scene_slack(fast, "min"),
               "hold_slow": scene_slack(slow, "min"), "slvt": vt_share(block)}
    initial = failing_ends(slow, target, 1000)
    initial_slack = {end: slack for end, slack, _ in initial}
    lines.append(f"before: {slow} setup {figures['setup']:.1f} ps, {fast} hold {figures['hold']:.1f} ps, "
                 f"{slow} hold {figures['hold_slow']:.1f} ps; endpoints under the target of {target:g} ps at {slow}: "
                 f"{len(initial)}, {sum(1 for slack in initial_slack.values() if slack < 0)} of them failing")
    print(lines[-1])
    hold_floor = min(figures["hold"], hold_margin)

    # STEP 1: A FASTER THRESHOLD VOLTAGE IN THE SAME FOOTPRINT
    swaps = []
    refused = set()
    refusals = []
    stuck = {}
    trials = 0
    for _ in range(int(environment.get("ECO_TIMING_MAX_SWAPS", "400"))):
        ends = [end for end in failing_ends(slow, target, len(stuck) + 1) if end[0] not in stuck]
        if not ends:
            break
        end, slack, pins = ends[0]
        best = None
        for inst in data_cells(block, pins):
            old = inst.getMaster()
            for twin in flavours.faster(old):
                if (inst.getName(), twin.getName()) in refused:
                    continue
                inst.swapMaster(twin)
                gain = end_slack(slow, end) - slack
                inst.swapMaster(old)
                trials += 1
                if best is None or gain > best[0] + 0.05:
                    best = (gain, inst, old, twin)
        if best is None or best[0] < 0.1:
            stuck[end] = slack
            continue
        gain, inst, old, twin = best
        inst.swapMaster(twin)
        hold = scene_slack(fast, "min")
        if hold < hold_floor:
            inst.swapMaster(old)
            refused.add((inst.getName(), twin.getName()))
            refusals.append(f"  refused for hold: {inst.getName()} {old.getName()} to {twin.getName()}, "
                            f"{fast} hold {hold:.1f} ps")
            continue
        after = end_slack(slow, end)
        swaps.append([inst.getName(), old.getName(), twin.getName(), end, slack, after,
                      "new" if inst.getName() in new_cells else "start"])
        print(f"  {inst.getName()} {old.getName()} -> {twin.getName()}: {end} {slack:.1f} -> {after:.1f} ps")

    # AFTER
    figures_after = {"setup": scene_slack(slow, "max"), "hold": scene_slack(fast, "min"),
                     "hold_slow": scene_slack(slow, "min"), "slvt": vt_share(block)}
    left = failing_ends(slow, target, 1000)
    start_resized = sum(1 for swap in swaps if swap[6] == "start")
    lines.append(f"step 1, faster threshold voltage in the same footprint: {len(swaps)} cells swapped "
                 f"({start_resized} start cells, {len(swaps) - start_resized} new cells), {trials} trials, "
                 f"{len(refused)} refused for hold")
    for swap in swaps:
        lines.append(f"  {swap[0]} ({swap[6]}): {swap[1]} to {swap[2]}, for {swap[3]} "
                     f"({swap[4]:.1f} to {swap[5]:.1f} ps)")
    lines += refusals
    for name, reason in sorted(flavours.refused.items()):
        lines.append(f"  not a twin: {name}, {reason}")
    lines.append(f"after: {slow} setup {figures_after['setup']:.1f} ps, {fast} hold {figures_after['hold']:.1f} ps, "
                 f"{slow} hold {figures_after['hold_slow']:.1f} ps; SLVT cells {figures['slvt'][0]} to "
                 f"{figures_after['slvt'][0]} of {figures_after['slvt'][1]}; endpoints under the target: {len(left)}, "
                 f"{sum(1 for _, slack, _ in left if slack < 0)} of them failing")
    for end, slack, _ in left:
        lines.append(f"  left under the target: {end} {slack:.1f} ps")
    if stuck:
        lines.append(f"endpoints no swap on their worst path helps: {len(stuck)}")
    print("\n".join(lines[-len(left) - 2:]))
    tcl(f"report_checks -path_delay max -scenes {slow} -group_path_count 4 -endpoint_path_count 1 "
        f"-fields {{slew cap fanout}} -digits 1 > {paths_report}.after")

    # Each endpoint served, before and after
    with open(environment["ECO_TIMING_CELLS"], "w") as stream:
        stream.write("# cell\tkind\told master\tnew master\tendpoint\tendpoint slack before (ps)\t"
                     "endpoint slack after (ps)\n")
        for swap in swaps:
            stream.write(f"{swap[0]}\t{swap[6]}\t{swap[1]}\t{swap[2]}\t{swap[3]}\t"
                         f"{initial_slack.get(swap[3], swap[4]):.1f}\t{end_slack(slow, swap[3]):.1f}\n")

    # STEPS 2 AND 3
    failing_left = [end for end, slack, _ in left if slack < 0]
    if failing_left:
        lines.append(f"steps 2 and 3 (a stronger drive, a tap buffer) are not built; {len(failing_left)} endpoints "
                     f"still fail: {', '.join(failing_left[:5])}")
    else:
        lines.append("steps 2 and 3 (a stronger drive, a tap buffer): not needed, no endpoint fails after step 1")
    print(lines[-1])

    odb.write_db(db, os.path.join(environment["RESULTS_DIR"], environment["ECO_TIMED"]))
    lines.append(f"timing step: {time.time() - start_seconds:.0f} s")
    with open(environment["ECO_REPORT"], "a") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"ECO FAIL: {error}")
        sys.exit(1)
