import argparse
import os
import re
import sys

from netlist_sim import COMBINATIONAL_MODELS, KIT_MODELS, MACRO_MODELS, SCRIPTS, CheckError, cells_without_model, \
    prepare_netlist, run

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="database whose netlist is simulated and whose cells are powered")
parser.add_argument("--sdc", help="default: the constraints beside the database")
parser.add_argument("--spef", help="default: the parasitics beside the database, else estimated from placement")
parser.add_argument("--work", default="build/checks/idle_ratio")
parser.add_argument("--idle-saif", help="activity of the idle window, instead of simulating it")
parser.add_argument("--workload-saif", help="activity of the workload window, instead of simulating it")
parser.add_argument("--max-pct", type=float, default=18.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--bench", default="tb", help="folder of the bench, such as a patched copy's")
arguments = parser.parse_args()

BENCH = [os.path.join(arguments.bench, name) for name in
         ["prp_tb_pkg.sv", "prp_ring_driver.sv", "prp_dsp_model.sv", "prp_core_monitor.sv", "prp_tap_controller.sv",
          "medora_prp_tb.sv"]]
WINDOWS = {"workload": ("load_from_ns", "load_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}
SCOPE = "power_window/bench/dut"


def build_simulation(netlist, work):
    models = [os.path.join(KIT_MODELS, name) for name in COMBINATIONAL_MODELS]
    models.append(os.path.join(SCRIPTS, "power_sim_cells.v"))
    missing = cells_without_model(netlist, models + MACRO_MODELS)
    if missing:
        raise CheckError(f"no simulation model for {' '.join(missing)}")

    # Only the design is traced. Tracing the bench's tasks and automatic variables stops Verilator with an
    # internal error, and switching a whole bench file off would also hide the design below it.
    with open(BENCH[-1]) as stream:
        bench_lines = stream.read().splitlines()
    design_line = next((number for number, line in enumerate(bench_lines, 1)
                        if re.match(r"\s*medora_prp\s", line)), None)
    code_line = next((number for number, line in enumerate(bench_lines, 1)
                      if re.match(r"\s*(always|initial|task|function)\b", line)), None)
    if design_line is None or code_line is None or code_line < design_line:
        raise CheckError("the bench's design instance is not ahead of its processes")
    with open(os.path.join(SCRIPTS, "power_window.sv")) as stream:
        window_line = next(number for number, line in enumerate(stream, 1) if "medora_prp_tb bench" in line) + 1
    control = os.path.join(work, "trace.vlt")
    with open(control, "w") as stream:
        stream.write('`verilator_config\n'
                     f'tracing_off -file "*tb/medora_prp_tb.sv" -lines {code_line}-100000\n'
                     'tracing_off -file "*tb/medora_prp_tests.svh"\n'
                     'tracing_off -file "*tb/prp_*"\n'
                     f'tracing_off -file "*scripts/power_window.sv" -lines {window_line}-100000\n')
    run(["verilator", "--binary", "--trace-saif", "--trace-underscore", "--timing", "-j", str(arguments.threads),
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
         "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique",
         "--top-module", "power_window", "--prefix", "Vpower", f"-I{arguments.bench}", "-Mdir", os.path.join(work, "obj"),
         "-o", "simulation", control] + models + MACRO_MODELS + [netlist] + BENCH
        + [os.path.join(SCRIPTS, "power_window.sv")], os.path.join(work, "build.log"), arguments.timeout)
    return os.path.join(work, "obj", "simulation")


def simulate(simulation, test, work):
    # The first run gives the window and shows that the netlist passes the bench. The second records the
    # activity of that window alone.
    first = os.path.join(work, f"{test}_figures.log")
    run([simulation, f"+test={test}", "+window_from_ns=1e12", "+window_to_ns=2e12", "+saif=none"], first,
        arguments.timeout)
    with open(first) as stream:
        text = stream.read()
    if "BENCH PASS" not in text:
        raise CheckError(f"the netlist fails the bench's {test} run, see {first}")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.MULTILINE))
    start, end = (figures.get(name) for name in WINDOWS[test])
    if start is None or end is None or int(end) <= int(start):
        raise CheckError(f"the {test} run gives no window ({' and '.join(WINDOWS[test])}), see {first}")
    start, end = int(start), int(end)

    saif = os.path.join(work, f"{test}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    second = os.path.join(work, f"{test}_activity.log")
    run([simulation, f"+test={test}", f"+window_from_ns={start}", f"+window_to_ns={end}", f"+saif={saif}"], second,
        arguments.timeout)
    with open(second) as stream:
        text = stream.read()
    if not re.search(r"^WINDOW END", text, re.MULTILINE) or not os.path.isfile(saif):
        raise CheckError(f"the {test} activity run did not reach the end of its window, see {second}")
    return trim_saif(saif, start, end), start, end


def trim_saif(path, start_ns, end_ns):
    # Verilator counts toggles and time at 1 from $dumpvars on, but states the duration from time 0. The
    # duration is set to the window, and the time at 0 to the rest of it.
    with open(path) as stream:
        text = stream.read()
    unit = re.search(r"\(TIMESCALE (\d+)\s*(ps|ns)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not unit or not duration:
        raise CheckError(f"{path} has no TIMESCALE or DURATION")
    per_ns = {"ps": 1000, "ns": 1}[unit.group(2)] // int(unit.group(1))
    window = (end_ns - start_ns) * per_ns
    if int(duration.group(1)) != end_ns * per_ns:
        raise CheckError(f"{path} lasts {duration.group(1)} units, not up to the window end {end_ns} ns")

    def state(match):
        high, unknown, floating = (int(match.group(index)) for index in (2, 3, 4))
        if high + unknown + floating > window:
            raise CheckError(f"{path}: a net is at 1 longer than the window")
        return f"(T0 {window - high - unknown - floating}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {window})", text, count=1)
    text, nets = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", state, text)
    if nets == 0:
        raise CheckError(f"{path} holds no net")
    trimmed = path.replace(".saif", "_window.saif")
    with open(trimmed, "w") as stream:
        stream.write(text)
    return trimmed


def cell_power(odb, sdc, spef, saif, name, work):
    log = os.path.join(work, f"{name}_power.log")
    environment = dict(os.environ, POWER_ODB=odb, POWER_SDC=sdc, POWER_SPEF=spef or "", POWER_SAIF=saif,
                       POWER_SCOPE=SCOPE, POWER_EXTRACTED=os.path.join(work, "extracted.spef"))
    run(["openroad", "-no_init", "-exit", os.path.join(SCRIPTS, "idle_ratio_power.tcl")], log, arguments.timeout,
        environment=environment)
    with open(log) as stream:
        text = stream.read()
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if not match:
            raise CheckError(f"no {group} row in the power report, see {log}")
        groups[group] = float(match.group(4))
    # Every pin must take its activity from the simulation, not from a default
    annotated = re.search(r"^saif\s+(\d+)$", text, re.MULTILINE)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    if not annotated or not missing:
        raise CheckError(f"no activity annotation report, see {log}")
    if int(annotated.group(1)) == 0 or int(missing.group(1)) > 0.01 * int(annotated.group(1)):
        raise CheckError(f"{missing.group(1)} pins lack activity against {annotated.group(1)} annotated, see {log}")
    groups["annotated"] = int(annotated.group(1))
    standard = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(standard + groups["Macro"] + groups["Pad"] - groups["Total"]) > 1e-3 * groups["Total"]:
        raise CheckError(f"the power groups do not add up to the total, see {log}")
    return standard, groups, log


# The bench reads its cases relative to the project root
odb = os.path.abspath(arguments.odb)
for name in ("sdc", "spef", "idle_saif", "workload_saif"):
    if getattr(arguments, name):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
work = os.path.abspath(arguments.work)
os.chdir(os.path.dirname(SCRIPTS))

try:
    if not os.path.isfile(odb):
        raise CheckError(f"no database {odb}")
    stem = os.path.splitext(odb)[0]
    sdc = arguments.sdc or stem + ".sdc"
    if not os.path.isfile(sdc):
        raise CheckError(f"no constraints {sdc}")
    spef = arguments.spef or (stem + ".spef" if os.path.isfile(stem + ".spef") else None)
    if arguments.spef and not os.path.isfile(arguments.spef):
        raise CheckError(f"no parasitics {arguments.spef}")
    os.makedirs(work, exist_ok=True)

    given = {"idle": arguments.idle_saif, "workload": arguments.workload_saif}
    activity = {}
    if not all(given.values()):
        netlist = prepare_netlist(odb, work)
        simulation = build_simulation(netlist, work)
    for test in ("workload", "idle"):
        if given[test]:
            if not os.path.isfile(given[test]):
                raise CheckError(f"no activity file {given[test]}")
            activity[test] = given[test]
            print(f"{test}: activity from {given[test]}")
        else:
            activity[test], start, end = simulate(simulation, test, work)
            print(f"{test}: window {start} to {end} ns ({end - start} ns) of the bench's +test={test} on the netlist")

    power = {}
    for test in ("workload", "idle"):
        power[test], groups, log = cell_power(odb, sdc, spef, activity[test], test, work)
        print(f"{test}: standard cells {power[test] * 1e3:.4f} mW (sequential {groups['Sequential'] * 1e3:.4f}, "
              f"combinational {groups['Combinational'] * 1e3:.4f}, clock {groups['Clock'] * 1e3:.4f}), "
              f"macros {groups['Macro'] * 1e3:.4f} mW left out, {groups['annotated']} pins annotated")
    if power["workload"] <= 0:
        raise CheckError("the workload draws no standard-cell power")
except CheckError as error:
    print(f"IDLE RATIO FAIL: {error}")
    sys.exit(2)

ratio = 100.0 * power["idle"] / power["workload"]
basis = f"extracted parasitics {spef}" if spef else "parasitics estimated from placement, so the figure is an estimate"
print(f"idle ratio {ratio:.2f}% (limit {arguments.max_pct:g}%), TT, {basis}")
if ratio > arguments.max_pct:
    print(f"IDLE RATIO FAIL: {ratio:.2f}% is over {arguments.max_pct:g}%")
    sys.exit(1)
print("IDLE RATIO PASS")
