import re
import sys

PIN = re.compile(r'(\n    pin\("([^"]+)"\) \{\n)(.*?)(\n    \})', re.S)
TIMING = re.compile(r'\n      timing\(\) \{\n.*?\n      \}', re.S)
TABLE = re.compile(r'(\n        (\w+)\((\w+)\) \{.*?values\(")([^"]*)("\);)', re.S)
TEMPLATE = re.compile(r'\n  lu_table_template\((\w+)\) \{.*?\n  \}', re.S)
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    print(f"merge_liberty: {message}")
    sys.exit(2)


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("|")
        if len(fields) != 5:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        figures[tuple(fields[:4])] = [float(value) for value in fields[4].split()]
    return figures


# MEASURED FIGURES INTO ONE MODEL
# Every delay and constraint table takes the figures that write_views.tcl measured on the routed database. A
# table without a figure is an error, except the output transitions, which stay as the model gives them.
def measured_model(lib_path, figures_path, prefix):
    text = open(lib_path).read()
    figures = read_figures(figures_path)
    used = set()

    def measure_table(pin, related, kind, match):
        head, table, template, values, tail = match.groups()
        if template != "scalar":
            head = head.replace(f"({template})", f"({prefix}{template})")
        if table.endswith("_transition"):
            return head + values + tail
        key = (pin, related, kind, table)
        if key not in figures:
            fail(f"{figures_path} has no figure for {' '.join(key)}")
        count = len(values.split(","))
        if len(figures[key]) != count:
            fail(f"{figures_path}: {' '.join(key)} has {len(figures[key])} figures for {count} table entries")
        used.add(key)
        return head + ", ".join(f"{value:.5f}" for value in figures[key]) + tail

    def measure_timing(pin, timing):
        related = re.search(r'related_pin : "([^"]+)"', timing)
        kind = re.search(r'timing_type : (\w+)', timing).group(1)
        related = related.group(1) if related else ""
        return TABLE.sub(lambda match: measure_table(pin, related, kind, match), timing)

    def measure_pin(match):
        head, pin, body, tail = match.groups()
        return head + TIMING.sub(lambda timing: measure_timing(pin, timing.group(0)), body) + tail

    text = PIN.sub(measure_pin, text)
    unused = set(figures) - used
    if unused:
        fail(f"{figures_path} has figures for arcs that {lib_path} lacks: {sorted(unused)[:3]}")
    templates = [template.replace(f"({name})", f"({prefix}{name})")
                 for name, template in ((m.group(1), m.group(0)) for m in TEMPLATE.finditer(text))]
    return TEMPLATE.sub("", text), templates


if len(sys.argv) != 6:
    fail("usage: merge_liberty.py FUNC_LIB FUNC_FIGURES SHIFT_LIB SHIFT_FIGURES OUTPUT")
func_lib, func_figures, shift_lib, shift_figures, output = sys.argv[1:]
func_text, func_templates = measured_model(func_lib, func_figures, "func_")
shift_text, shift_templates = measured_model(shift_lib, shift_figures, "shift_")

# SHIFT-MODE ARCS
# In shift mode only clk_scan runs, so every arc of that model is related to it or to scan_en, which the model
# leaves free, and none repeats a func arc.
shift_arcs = {}
for match in PIN.finditer(shift_text):
    arcs = TIMING.findall(match.group(3))
    if arcs:
        shift_arcs[match.group(2)] = arcs
if "clk_scan" not in shift_arcs:
    fail(f"{shift_lib} has no clock tree path for clk_scan")
for pin, arcs in shift_arcs.items():
    for arc in arcs:
        related = re.search(r'related_pin : "([^"]+)"', arc)
        if related and related.group(1) not in ("clk_scan", "scan_en"):
            fail(f"{shift_lib}: {pin} has an arc related to {related.group(1)}")

# SUPPLY PINS AS PG PINS
# The timing model lists the supply ports as plain inputs. The kit's own Liberty gives them as pg_pin.
func_pins = set()


def merge_pin(match):
    head, pin, body, tail = match.groups()
    func_pins.add(pin)
    if pin in SUPPLIES:
        return f'\n    pg_pin("{pin}") {{\n      voltage_name : {pin};\n      pg_type : {SUPPLIES[pin]};\n    }}'
    return head + body + "".join(shift_arcs.get(pin, [])) + tail


merged = PIN.sub(merge_pin, func_text)
missing = sorted(set(shift_arcs) - func_pins)
if missing:
    fail(f"{func_lib} lacks the pins {' '.join(missing)}")
if not set(SUPPLIES) <= func_pins:
    fail(f"{func_lib} has no supply pins")

voltage = re.search(r'\n  nom_voltage\s*: ([0-9.]+);', merged)
if not voltage:
    fail(f"{func_lib} has no nom_voltage")
header = (f"{voltage.group(0)}\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0);\n" +
          "".join(func_templates + shift_templates))
merged = merged.replace(voltage.group(0), header, 1)

with open(output, "w") as out:
    out.write(merged)
