import argparse
import os
import re
import subprocess
import sys

from netlist_sim import MACRO_MODELS, CheckError, cells_without_model, kit_models, prepare_netlist, run, \
    used_cells

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="database (.odb) or netlist (.v)")
parser.add_argument("--work", default="build/checks/four_state")
parser.add_argument("--reset-ns", type=float, default=64.0, help="reset length, the specification's minimum")
parser.add_argument("--check-ns", type=float, default=300.0, help="time watched after each reset")
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()

OUTPUTS = {
    "cap_req": 1, "cap_lane": 3, "tap_valid": 1, "tap_lane": 3, "tap_assign": 48,
    "ring_out_frame": 1, "ring_out_data": 8, "scan_out": 18,
}

# RESET SEQUENCES
# Both runs start with every flop and macro word unknown. The judged run clears all domains together, as at
# power-up, and then resets each domain alone. The second run resets each domain alone while the others still
# hold unknown state. Its unknown outputs are printed as notes and not judged, because a domain that has never
# been reset may hold any level on its side of a crossing.
SEQUENCES = {
    "together_first": [("together", ["core", "rx", "ring"]), ("core", ["core"]), ("rx", ["rx"]), ("ring", ["ring"])],
    "alone_first": [("core", ["core"]), ("ring", ["ring"]), ("rx", ["rx"]), ("together", ["core", "rx", "ring"])],
}
JUDGED = "together_first"

# Before any other reset, the core reset alone is watched on the ports that it clears
WATCHED = {
    ("alone_first", "core"): ["cap_req", "cap_lane", "tap_valid", "tap_lane", "tap_assign", "scan_out"],
}


def write_bench(path, sequence_name):
    steps = SEQUENCES[sequence_name]
    lines = [
        "`timescale 1ns/1ps",
        "module four_state_tb;",
        "  reg clk_core = 0;",
        "  reg clk_rx = 0;",
        "  reg clk_ring = 0;",
        "  reg rst_core_n = 1;",
        "  reg rst_rx_n = 1;",
        "  reg rst_ring_n = 1;",
    ]
    lines += [f"  wire [{width - 1}:0] {name};" for name, width in OUTPUTS.items()]
    lines += [
        "  integer samples;",
        "  reg [15:0] reported;",
        "",
        "  medora_prp dut (",
        "    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_rx(clk_rx), .rst_rx_n(rst_rx_n),",
        "    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .cap_data(512'b0), .cap_valid(1'b0), .cap_req(cap_req),",
        "    .cap_lane(cap_lane), .tap_assign(tap_assign), .tap_lane(tap_lane), .tap_valid(tap_valid),",
        "    .tap_ready(1'b0), .ring_in_data(8'b0), .ring_in_frame(1'b0), .ring_out_data(ring_out_data),",
        "    .ring_out_frame(ring_out_frame), .clk_scan(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(18'b0),",
        "    .scan_out(scan_out));",
        "",
        "  always #0.4444 clk_core = !clk_core;",
        "  always #0.60235 clk_rx = !clk_rx;",
        "  always #2.0 clk_ring = !clk_ring;",
        "",
        "  task watch(input [8*16-1:0] step, input [15:0] mask);",
        "    begin",
        "      reported = 0;",
        f"      for (samples = 0; samples < {int(arguments.check_ns / 0.8888)}; samples = samples + 1) begin",
        "        @(negedge clk_core);",
    ]
    for bit, (name, width) in enumerate(OUTPUTS.items()):
        lines += [
            f"        if (mask[{bit}] && !reported[{bit}] && ^{name} === 1'bx) begin",
            f'          $display("UNKNOWN %0s %0s %b at %0.3f ns", step, "{name}", {name}, $realtime);',
            f"          reported[{bit}] = 1;",
            "        end",
        ]
    lines += [
        "      end",
        '      $display("CHECKED %0s %0d samples", step, samples);',
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    #20;",
    ]
    for step, domains in steps:
        watched = WATCHED.get((sequence_name, step), list(OUTPUTS))
        mask = sum(1 << bit for bit, name in enumerate(OUTPUTS) if name in watched)
        lines += [f"    {' '.join(f'rst_{domain}_n = 0;' for domain in domains)}",
                  f"    #{arguments.reset_ns};",
                  f"    {' '.join(f'rst_{domain}_n = 1;' for domain in domains)}",
                  f'    watch("{step}", 16\'h{mask:04x});']
    lines += [
        '    $display("FOUR STATE DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


try:
    work = os.path.abspath(arguments.work)
    netlist = prepare_netlist(arguments.netlist, work)
    models = kit_models(work)
    missing = cells_without_model(netlist, models + MACRO_MODELS)
    if missing:
        raise CheckError(f"no simulation model for {' '.join(missing)}")
    print(f"kit and macro models cover the {len(used_cells(netlist))} cell types of {netlist}")

    runs = {}
    for sequence_name in SEQUENCES:
        bench = os.path.join(work, f"{sequence_name}_tb.v")
        write_bench(bench, sequence_name)
        run(["iverilog", "-g2012", "-o", os.path.join(work, f"{sequence_name}.vvp"), "-s", "four_state_tb", bench,
             netlist] + models + [os.path.abspath(path) for path in MACRO_MODELS],
            os.path.join(work, f"{sequence_name}_compile.log"), arguments.timeout)

    # Both runs at once
    for sequence_name in SEQUENCES:
        log = open(os.path.join(work, f"{sequence_name}.log"), "w")
        runs[sequence_name] = (subprocess.Popen(["vvp", "-n", f"{sequence_name}.vvp"], stdout=log,
                                                stderr=subprocess.STDOUT, cwd=work), log)
    for sequence_name, (process, log) in runs.items():
        try:
            process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            for other, _ in runs.values():
                other.kill()
            raise CheckError(f"the {sequence_name} run went past {arguments.timeout} s")
        log.close()

    unknown = 0
    for sequence_name, steps in SEQUENCES.items():
        path = os.path.join(work, f"{sequence_name}.log")
        with open(path) as stream:
            text = stream.read()
        if "FOUR STATE DONE" not in text:
            raise CheckError(f"the {sequence_name} run stopped early, see {path}")
        for step, domains in steps:
            checked = re.search(rf"^CHECKED {step} (\d+) samples$", text, re.MULTILINE)
            if not checked:
                raise CheckError(f"the {sequence_name} run did not watch step {step}, see {path}")
            found = re.findall(rf"^UNKNOWN {step} (\w+) (\S+) at (\S+) ns$", text, re.MULTILINE)
            watched = WATCHED.get((sequence_name, step), list(OUTPUTS))
            verdict = "no unknown output" if not found else f"{len(found)} outputs unknown"
            prefix = "" if sequence_name == JUDGED else "note: "
            print(f"{prefix}{sequence_name}: reset {' and '.join(domains)} for {arguments.reset_ns:g} ns, then "
                  f"{checked.group(1)} core cycles watched on {', '.join(watched)}: {verdict}")
            for name, value, time in found:
                print(f"{prefix}  {name} = {value} at {time} ns")
            if sequence_name == JUDGED:
                unknown += len(found)
except CheckError as error:
    print(f"FOUR STATE FAIL: {error}")
    sys.exit(2)

if unknown:
    print(f"FOUR STATE FAIL: {unknown} control outputs unknown after a reset")
    sys.exit(1)
print("FOUR STATE PASS")
