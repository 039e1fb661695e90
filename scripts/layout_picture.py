import argparse
import collections
import os
import struct
import sys
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# UNIT COLOURS
UNITS = [
    ("capture", ("u_capture",), (230, 190, 0)),
    ("aligner", ("u_aligner",), (213, 94, 0)),
    ("correlator", ("u_correlator",), (0, 114, 178)),
    ("accumulator", ("u_accumulator",), (0, 158, 115)),
    ("detector", ("u_detector",), (204, 121, 167)),
    ("allocator", ("u_allocator",), (150, 60, 200)),
    ("sequencer", ("u_sequencer",), (200, 30, 40)),
    ("csr", ("u_csr",), (120, 80, 30)),
    ("ring node", ("u_ring_node",), (86, 180, 233)),
    ("clock and sync", ("g_", "u_core_", "u_rx_", "u_ring_clock", "u_ring_reset", "u_arm_sync",
                        "u_bridge_", "u_capture_status_sync"), (40, 40, 40)),
]
OTHER_COLOUR = (150, 150, 150)
TAP_COLOUR = (215, 215, 215)
BACKGROUND = (255, 255, 255)
DIE_COLOUR = (250, 250, 246)
MACRO_COLOUR = (200, 200, 210)


def unit_of(name):
    matches = [(len(prefix), index) for index, (_, prefixes, _) in enumerate(UNITS)
               for prefix in prefixes if name.startswith(prefix)]
    return max(matches)[1] if matches else None


# 5x8 FONT
GLYPHS = {
    " ": "0000000000000000", ".": "00000000000c0c00", ",": "00000000000c0408", "-": "0000001f00000000",
    "_": "0000000000001f00", "x": "0000110a040a1100", "(": "0204080808040200", ")": "0804020202040800",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000e100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "y": "00001111110f010e",
    "z": "00001f0204081f00",
    "B": "1e11111e11111e00", "D": "1c12111111121c00", "E": "1f10101e10101f00",
}


def draw_text(image, x, y, text, colour, scale=1):
    for character in text:
        rows = bytes.fromhex(GLYPHS.get(character, GLYPHS[" "]))
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def text_width(text, scale=1):
    return 6 * scale * len(text) - scale


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# DATABASE
# A missing file or another format is caught here because read_db aborts the process on it. Every
# OpenDB file opens with the two magic words ATHE and NADB, stored little-endian.
if not os.path.isfile(arguments.odb):
    print(f"layout_picture: no database {arguments.odb}")
    sys.exit(2)
with open(arguments.odb, "rb") as stream:
    if stream.read(8) != b"EHTABDAN":
        print(f"layout_picture: {arguments.odb} is not an OpenDB database")
        sys.exit(2)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None or block.getDieArea().dx() == 0:
    print(f"layout_picture: {arguments.odb} holds no placed block")
    sys.exit(2)
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# NETLIST GRAPH
instances = list(block.getInsts())
index_of = {instance.getId(): number for number, instance in enumerate(instances)}
instance_unit = [unit_of(instance.getName()) for instance in instances]
instance_inputs = [[] for _ in instances]
instance_outputs = [[] for _ in instances]
net_unit = []
net_drivers = []
net_loads = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    number = len(net_unit)
    net_unit.append(unit_of(net.getName()))
    net_drivers.append([])
    net_loads.append([])
    for iterm in net.getITerms():
        member = index_of[iterm.getInst().getId()]
        if iterm.isOutputSignal():
            net_drivers[number].append(member)
            instance_outputs[member].append(number)
        else:
            net_loads[number].append(member)
            instance_inputs[member].append(number)
    if net.getSigType() == "CLOCK":
        for member in net_drivers[number]:
            if instance_unit[member] is None:
                instance_unit[member] = unit_of("g_")


# UNIT PROPAGATION
# Flattening keeps the unit prefix on flops and named wires only. A gate first takes the unit of the cells
# that it drives, because the units register their outputs, and a gate left over takes that of its drivers.
def propagate(walk_nets, walk_members, vote_nets, vote_members):
    candidates = {member for number, unit in enumerate(net_unit) if unit is not None
                  for member in walk_members[number]}
    candidates |= {member for number, unit in enumerate(instance_unit) if unit is not None
                   for net in walk_nets[number] for member in walk_members[net]}
    while candidates:
        decided = {}
        for member in candidates:
            if instance_unit[member] is not None:
                continue
            votes = collections.Counter()
            for net in vote_nets[member]:
                if net_unit[net] is not None:
                    votes[net_unit[net]] += 1
                votes.update(instance_unit[other] for other in vote_members[net]
                             if instance_unit[other] is not None)
            if votes:
                decided[member] = votes.most_common(1)[0][0]
        for member, unit in decided.items():
            instance_unit[member] = unit
        candidates = {member for number in decided for net in walk_nets[number] for member in walk_members[net]}


propagate(instance_inputs, net_drivers, instance_outputs, net_loads)
propagate(instance_outputs, net_loads, instance_inputs, net_drivers)

# CANVAS
margin = 14
title_height = 22
scale = (arguments.width - 2 * margin) / (die.dx() / dbu)
die_width = round(die.dx() / dbu * scale)
die_height = round(die.dy() / dbu * scale)
legend_top = title_height + die_height + 2 * margin
height = legend_top + 34
image = numpy.empty((height, arguments.width, 3), numpy.uint8)
image[:, :] = BACKGROUND
origin_x = margin
origin_y = title_height + margin

# PLACED CELLS
# Cells are painted on a grid four times finer than the picture, and each pixel mixes the unit colours
# by the area that they cover, so the density of each region shows as well.
fine = 4
colours = numpy.array([unit[2] for unit in UNITS] + [OTHER_COLOUR, TAP_COLOUR], numpy.float64)
other_index = len(UNITS)
tap_index = other_index + 1
grid = numpy.full((die_height * fine, die_width * fine), -1, numpy.int8)
fine_scale = scale * fine / dbu
macros = []
unit_counts = collections.Counter()
unplaced = 0
for number, instance in enumerate(instances):
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    if master.getType() == "CORE_SPACER":
        continue
    if not instance.isPlaced():
        unplaced += 1
        continue
    box = instance.getBBox()
    if master.getType() in ("CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "ENDCAP"):
        colour_index = tap_index
    else:
        colour_index = other_index if instance_unit[number] is None else instance_unit[number]
        unit_counts[colour_index] += 1
    left = int((box.xMin() - die.xMin()) * fine_scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * fine_scale))
    bottom = int((box.yMin() - die.yMin()) * fine_scale)
    top = max(bottom + 1, int((box.yMax() - die.yMin()) * fine_scale))
    grid[grid.shape[0] - top:grid.shape[0] - bottom, left:right] = colour_index
coverage = numpy.stack([(grid == index) for index in range(len(colours))], axis=-1)
coverage = coverage.reshape(die_height, fine, die_width, fine, len(colours)).mean(axis=(1, 3))
filled = coverage.sum(axis=-1, keepdims=True)
mixed = coverage @ colours + (1 - filled) * numpy.array(DIE_COLOUR)
image[origin_y:origin_y + die_height, origin_x:origin_x + die_width] = mixed.round().astype(numpy.uint8)


def to_pixels(box):
    left = origin_x + round((box.xMin() - die.xMin()) / dbu * scale)
    right = origin_x + round((box.xMax() - die.xMin()) / dbu * scale)
    top = origin_y + die_height - round((box.yMax() - die.yMin()) / dbu * scale)
    bottom = origin_y + die_height - round((box.yMin() - die.yMin()) / dbu * scale)
    return left, right, top, bottom


def outline(left, right, top, bottom, colour):
    image[top, left:right] = colour
    image[bottom - 1, left:right] = colour
    image[top:bottom, left] = colour
    image[top:bottom, right - 1] = colour


# MACROS
for instance in macros:
    left, right, top, bottom = to_pixels(instance.getBBox())
    image[top:bottom, left:right] = MACRO_COLOUR
    outline(left, right, top, bottom, (60, 60, 70))
    parts = instance.getName().split(".")
    wrapper = next((part for part in parts if part.startswith(("u_capture_", "u_bank"))), "")
    label = wrapper.replace("u_capture_", "").replace("u_bank", "b").upper()
    label_scale = 2 if text_width(label, 2) < right - left - 2 else 1
    draw_text(image, (left + right - text_width(label, label_scale)) // 2,
              (top + bottom) // 2 - 7 * label_scale // 2, label, (30, 30, 40), label_scale)
outline(origin_x - 1, origin_x + die_width + 1, origin_y - 1, origin_y + die_height + 1, (0, 0, 0))

# PINS
# A pin is a short tick outside the die edge, coloured by the unit behind its net.
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or net is None:
        continue
    units = collections.Counter(instance_unit[index_of[iterm.getInst().getId()]] for iterm in net.getITerms())
    units.pop(None, None)
    colour = UNITS[units.most_common(1)[0][0]][2] if units else (0, 0, 0)
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        left, right, top, bottom = to_pixels(box)
        x = (left + right) // 2
        y = (top + bottom) // 2
        distances = {"W": box.xMin() - die.xMin(), "E": die.xMax() - box.xMax(),
                     "S": box.yMin() - die.yMin(), "N": die.yMax() - box.yMax()}
        side = min(distances, key=distances.get)
        if side == "S":
            image[origin_y + die_height + 1:origin_y + die_height + 7, x] = colour
        elif side == "N":
            image[origin_y - 7:origin_y - 1, x] = colour
        elif side == "W":
            image[y, origin_x - 7:origin_x - 1] = colour
        else:
            image[y, origin_x + die_width + 1:origin_x + die_width + 7] = colour

# TITLE AND LEGEND
cell_count = sum(unit_counts.values())
title = (f"{block.getName()}  {os.path.basename(arguments.odb)}  "
         f"{die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um  {cell_count} cells  {len(macros)} macros")
draw_text(image, margin, 6, title, (0, 0, 0))
entries = [(name, colour) for name, _, colour in UNITS] + [("taps and ties", TAP_COLOUR)]
if unit_counts[other_index]:
    entries.append(("other", OTHER_COLOUR))
entries.append(("macros (E, D capture, B bank)", MACRO_COLOUR))
x = margin
y = legend_top
for name, colour in entries:
    entry_width = 10 + 4 + text_width(name) + 14
    if x + entry_width > arguments.width - margin:
        x = margin
        y += 14
    image[y:y + 9, x:x + 9] = colour
    outline(x, x + 9, y, y + 9, (80, 80, 80))
    draw_text(image, x + 13, y + 1, name, (0, 0, 0))
    x += entry_width

write_png(arguments.png, image, f"Generated by scripts/layout_picture.py from {os.path.basename(arguments.odb)}")
names = [unit[0] for unit in UNITS] + ["other"]
counts = ", ".join(f"{names[index]} {count}" for index, count in sorted(unit_counts.items()))
print(f"layout_picture: wrote {arguments.png} ({arguments.width} x {height}), placed cells by unit: {counts}, "
      f"not placed {unplaced}")
