import argparse
import os
import re
import sys

from netlist_sim import MACRO_MODELS, CheckError, cells_without_model, kit_models, prepare_netlist, run, \
    used_cells

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="database (.odb) or netlist (.v) with stitched chains")
parser.add_argument("--chains", default="build/flow/reports/asap7/medora_prp/base/scan_chains.txt")
parser.add_argument("--work", default="build/checks/scan_shift")
parser.add_argument("--extra", type=int, default=200, help="cycles shifted beyond the longest chain")
parser.add_argument("--timeout", type=int, default=1500)
arguments = parser.parse_args()

PERIOD_NS = 10.0


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain list {path}")
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            header = re.match(r"chain (\d+) (\w+) (\d+)$", line.strip())
            if header:
                current = int(header.group(1))
                chains[current] = {"domain": header.group(2), "length": int(header.group(3)), "flops": 0}
            elif line.startswith("  ") and line.strip() and current is not None:
                chains[current]["flops"] += 1
            elif line.strip():
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise CheckError(f"chain {index} lists {chain['flops']} flops but states {chain['length']}")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"chains of {path} are not numbered 0 to {len(chains) - 1}")
    return chains


def write_bench(path, width, cycles, seeds):
    # Each chain gets its own 16-bit LFSR, so that two swapped chains of equal length show different streams.
    # Inputs change at the falling edge, where the outputs are read too.
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clk_scan = 0;",
        f"  reg [{width - 1}:0] scan_in = 0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [15:0] lfsr [0:{width - 1}];",
        "  integer cycle, chain, trace;",
        "",
        "  medora_prp dut (",
        "    .clk_core(1'b0), .rst_core_n(1'b1), .clk_rx(1'b0), .rst_rx_n(1'b1), .clk_ring(1'b0), .rst_ring_n(1'b1),",
        "    .cap_data(512'b0), .cap_valid(1'b0), .cap_req(), .cap_lane(), .tap_assign(), .tap_lane(), .tap_valid(),",
        "    .tap_ready(1'b0), .ring_in_data(8'b0), .ring_in_frame(1'b0), .ring_out_data(), .ring_out_frame(),",
        "    .clk_scan(clk_scan), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
        "",
        f"  always #{PERIOD_NS / 2} clk_scan = !clk_scan;",
        "",
        "  initial begin",
    ]
    lines += [f"    lfsr[{index}] = 16'h{seed:04x};" for index, seed in enumerate(seeds)]
    lines += [
        '    trace = $fopen("shift_trace.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk_scan);",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "        scan_in[chain] = lfsr[chain][0];",
        "        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};",
        "      end",
        '      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);',
        "    end",
        "    $fclose(trace);",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check_trace(path, chains, width):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no {path}")
    inputs = []
    outputs = []
    with open(path) as stream:
        for number, line in enumerate(stream):
            match = re.fullmatch(rf"(\d+) ([01xz]{{{width}}}) ([01xz]{{{width}}})", line.strip())
            if not match or int(match.group(1)) != number:
                raise CheckError(f"{path}:{number + 1}: unparsed line: {line.strip()}")
            # Bit strings are printed with the highest chain first
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
    cycles = len(inputs)
    errors = []
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        inversion = length % 2
        checked = range(length, cycles)
        if len(checked) < 32:
            raise CheckError(f"chain {index} of {length} flops leaves fewer than 32 cycles to compare")
        expected = ["01"[int(inputs[cycle - length][index]) ^ inversion] for cycle in checked]
        seen = [outputs[cycle][index] for cycle in checked]
        mismatches = sum(1 for want, got in zip(expected, seen) if want != got)
        if mismatches == 0:
            print(f"chain {index:2d} {chain['domain']:5s} {length:4d} flops: scan_out[{index}] shows scan_in[{index}] "
                  f"{'inverted ' if inversion else ''}after {length} cycles, {len(checked)} cycles compared")
            continue
        errors.append(index)
        print(f"chain {index:2d} {chain['domain']:5s} {length:4d} flops: {mismatches} of {len(checked)} cycles differ "
              f"({seen.count('x') + seen.count('z')} unknown)")
        # Name what the output shows instead, to tell a cut from a swap or a wrong length
        for source in range(width):
            for delay in range(1, cycles - 32):
                for flip in (0, 1):
                    if all(outputs[cycle][index] == "01"[int(inputs[cycle - delay][source]) ^ flip]
                           for cycle in range(delay, cycles)):
                        print(f"  scan_out[{index}] shows scan_in[{source}]{' inverted' if flip else ''} "
                              f"after {delay} cycles")
                        break
                else:
                    continue
                break
    return errors


try:
    chains = read_chains(arguments.chains)
    width = len(chains)
    work = os.path.abspath(arguments.work)
    netlist = prepare_netlist(arguments.netlist, work)
    models = kit_models(work)
    missing = cells_without_model(netlist, models + MACRO_MODELS)
    if missing:
        raise CheckError(f"no simulation model for {' '.join(missing)}")
    print(f"kit and macro models cover the {len(used_cells(netlist))} cell types of {netlist}")

    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + arguments.extra
    bench = os.path.join(work, "scan_shift_tb.v")
    seeds = [(0xACE1 + 0x1F35 * index) & 0xFFFF or 1 for index in range(width)]
    write_bench(bench, width, cycles, seeds)

    run(["iverilog", "-g2012", "-o", os.path.join(work, "scan_shift.vvp"), "-s", "scan_shift_tb", bench, netlist]
        + models + [os.path.abspath(path) for path in MACRO_MODELS], os.path.join(work, "compile.log"),
        arguments.timeout)
    run(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "simulate.log"), arguments.timeout, cwd=work)
    with open(os.path.join(work, "simulate.log")) as stream:
        if "SHIFT DONE" not in stream.read():
            raise CheckError(f"the simulation stopped early, see {work}/simulate.log")

    print(f"{width} chains, {sum(chain['length'] for chain in chains.values())} flops, {cycles} shift cycles at "
          f"{PERIOD_NS:g} ns, scan_mode = 1, scan_en = 1, functional clocks held low")
    errors = check_trace(os.path.join(work, "shift_trace.txt"), chains, width)
except CheckError as error:
    print(f"SCAN SHIFT FAIL: {error}")
    sys.exit(2)

if errors:
    print(f"SCAN SHIFT FAIL: chains {' '.join(map(str, errors))} do not shift their pattern")
    sys.exit(1)
print("SCAN SHIFT PASS")
