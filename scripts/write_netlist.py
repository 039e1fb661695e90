import argparse

from openroad import Design, Tech

from odb_open import check_database_file, is_physical_only

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("verilog")
arguments = parser.parse_args()

check_database_file(arguments.odb, "NETLIST")
tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()

# Taps, fill and decap have no function and no simulation model
physical = sorted({instance.getMaster().getName() for instance in block.getInsts()
                   if not instance.getMaster().isBlock() and is_physical_only(instance.getMaster())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {{{arguments.verilog}}}")
print(f"netlist {arguments.verilog}: {len(block.getInsts())} instances, left out {' '.join(physical) or 'none'}")
