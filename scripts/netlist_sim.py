import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
COMBINATIONAL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                        "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeram7_256x32.sv"]
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, environment=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"no tool {command[0]}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def prepare_netlist(source, work):
    # A database is written out as Verilog first. The kit models exist for RVT only, and the LVT and SLVT cells
    # have the same function, so every cell name is mapped to its RVT twin.
    os.makedirs(work, exist_ok=True)
    if source.endswith(".odb"):
        if not os.path.isfile(source):
            raise CheckError(f"no database {source}")
        written = os.path.join(work, "netlist_written.v")
        run(["openroad", "-python", "-exit", "-no_splash", os.path.join(SCRIPTS, "write_netlist.py"), source, written],
            os.path.join(work, "write_netlist.log"), 600)
        source = written
    if not os.path.isfile(source):
        raise CheckError(f"no netlist {source}")
    with open(source) as stream:
        text = stream.read()
    if not re.search(r"^module medora_prp\b", text, re.MULTILINE):
        raise CheckError(f"{source} holds no module medora_prp")
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as stream:
        stream.write(text)
    return netlist


def kit_models(work, output_delay_ns=0.01):
    # The kit's flop and latch primitives switch in zero time, so a flop whose clock arrives a few events later
    # takes the new value of its neighbour. A run-time copy of the sequential models therefore delays every
    # flop output by a few picoseconds. Clock paths keep zero delay.
    for name in COMBINATIONAL_MODELS + [SEQUENTIAL_MODEL]:
        if not os.path.isfile(os.path.join(KIT_MODELS, name)):
            raise CheckError(f"no kit model {name} in {KIT_MODELS}")
    with open(os.path.join(KIT_MODELS, SEQUENTIAL_MODEL)) as stream:
        text = stream.read()
    text, count = re.subn(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({output_delay_ns}) (\2, ", text, flags=re.MULTILINE)
    if count == 0:
        raise CheckError(f"no flop output found in {SEQUENTIAL_MODEL}")
    delayed = os.path.join(work, "sequential_models.v")
    with open(delayed, "w") as stream:
        stream.write(text)
    return [os.path.join(KIT_MODELS, name) for name in COMBINATIONAL_MODELS] + [delayed]


def used_cells(netlist):
    with open(netlist) as stream:
        used = set(re.findall(r"^\s+(\w+)\s+[\w\\]\S*\s*\(", stream.read(), re.MULTILINE))
    return used - {"medora_prp", "module", "input", "output", "wire", "assign"}


def cells_without_model(netlist, model_files):
    defined = set()
    for path in model_files:
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.MULTILINE))
    return sorted(used_cells(netlist) - defined)
