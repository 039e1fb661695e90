import re
import sys

# Writes the except list of the ECO configuration's [frozen] table from the ECO stage's report: the new
# registers (new sinks of the clock tree) and the swept gates (removed start cells). Fill is not counted.
# Usage: python3 eco/scripts/frozen_except.py REPORT CONFIG

BEGIN = "# except list: written by eco/scripts/frozen_except.py from the ECO stage's report"
END = "# end of except list"


def section(lines, title):
    names = []
    for index, line in enumerate(lines):
        if re.match(rf"{title}: \d+", line):
            for entry in lines[index + 1:]:
                if not entry.startswith("  "):
                    break
                names.append(entry.split()[0].replace("\\", ""))
            return names
    raise SystemExit(f"frozen_except: no '{title}' section in the report")


def main():
    report, config = sys.argv[1:3]
    with open(report) as stream:
        lines = stream.read().splitlines()
    registers = section(lines, "registers added")
    swept = section(lines, "cells swept")
    body = [BEGIN, "except = [", "  # new flops of the group clear, sinks of the free-branch leaf of the register file"]
    body += [f'  "{name}",' for name in registers]
    body += ["  # gates of the old data cones of the changed registers, swept once nothing read them"]
    body += [f'  "{name}",' for name in swept]
    body += ["]", END]
    with open(config) as stream:
        text = stream.read()
    pattern = re.compile(rf"^{re.escape(BEGIN)}\n.*?^{re.escape(END)}$", re.M | re.S)
    if not pattern.search(text):
        raise SystemExit(f"frozen_except: {config} has no except list between the markers")
    text = pattern.sub(lambda _: "\n".join(body), text)
    with open(config, "w") as stream:
        stream.write(text)
    print(f"frozen_except: {len(registers)} registers, {len(swept)} swept gates")


if __name__ == "__main__":
    main()
