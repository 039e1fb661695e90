import os
import sys

import odb

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def check_database_file(path, tool):
    # read_db aborts the process on a file of another format, so the OpenDB magic words are checked first
    if not os.path.isfile(path):
        print(f"{tool} FAIL: no database {path}")
        sys.exit(2)
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            print(f"{tool} FAIL: {path} is not an OpenDB database")
            sys.exit(2)


def open_block(path, tool):
    check_database_file(path, tool)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or len(block.getInsts()) == 0:
        print(f"{tool} FAIL: {path} holds no block with instances")
        sys.exit(2)
    return database, block


def is_physical_only(master):
    # Taps, fill and decap have no signal pin, whatever their type in the LEF says
    if master.getType() in PHYSICAL_TYPES:
        return True
    if master.getName().startswith(("DECAP", "FILLER", "TAPCELL")):
        return True
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
