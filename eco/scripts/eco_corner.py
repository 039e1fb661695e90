"""Corner spacing between the ECO's wires and held ones.

The routing sessions hold every other net as special wires, and the router keeps no corner-to-corner spacing
against special shapes (trials e10 to e12, run r13). After the last routing pass, the router's own check runs
here over the ECO's wires, where every net is regular again, in tiles of its own size. Each corner spacing marker
between two line ends on neighbouring tracks is mended on the ECO's side: the ECO wire's line end is drawn on past
the other line end, so that the two run side by side at the track spacing and face no corner. The extension is
taken only where it keeps every other shape clear (the track ahead, the neighbouring tracks and the layer's
corner spacing), and is kept only if the router's check of its tile finds no new marker. Only ECO nets change.
"""
import os
import re
import resource
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import EcoError, wire_shapes  # noqa: E402
# The routing step's session (its design and Tcl call), wire copy and marker reader
from eco_route import copy_wire, design, drc_markers, tcl  # noqa: E402

environment = os.environ

# Technology LEF, per routing layer: preferred direction, corner-to-corner spacing (LEF58_CORNERSPACING),
# end-to-end spacing (LEF58_SPACING ENDTOEND) and minimum spacing, in nm
LAYERS = {"M2": ("H", 20, 31, 18), "M3": ("V", 20, 31, 18), "M4": ("H", 40, 40, 24), "M5": ("V", 40, 40, 24),
          "M6": ("H", 40, 40, 32), "M7": ("V", 40, 40, 32)}
# An extension that would face a third line end on a neighbouring track is drawn past that one too, this often
EXTEND_PAST = 3
# Overlap of the extended end past the other line end, in nm: the largest that keeps every other shape clear
OVERLAPS = (10, 6, 3)
TILE_NM = 20000
# Marker kinds that take no extension back: the router's check reads end-of-line keep-out on about 300 of release
# 1.0's own line ends in the ECO's area (run r13's database), where neither sign-off's routing check nor its deck
# finds anything, and on 51 line ends of the ECO's nets before any extension, none of which sign-off found either
NOT_JUDGED = ("Lef58EolKeepOut",)


def metal_boxes(net, layers):
    """Boxes of a net's wire on the given layers, vias' metal included."""
    boxes = []
    if net.getWire() is None:
        return boxes
    for kind, item, geometry in wire_shapes(net.getWire()):
        if kind == "via":
            for box in item.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    boxes.append((layer.getName(), (geometry[0] + box.xMin(), geometry[1] + box.yMin(),
                                                    geometry[0] + box.xMax(), geometry[1] + box.yMax())))
        elif item.getName() in layers:
            boxes.append((item.getName(), geometry))
    return boxes


class ShapeIndex:
    """Every shape on the mended layers, by net (None for power, instances and obstructions), in 1 um buckets."""
    BUCKET = 1000

    def __init__(self, block):
        self.buckets = {}
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for sbox in swire.getWires():
                        layer = sbox.getTechLayer() if not sbox.isVia() else None
                        if sbox.isVia():
                            # A power via counts by its box on each layer it touches
                            via = sbox.getTechVia() or sbox.getBlockVia()
                            if via is not None:
                                x, y = sbox.getViaXY()
                                for box in via.getBoxes():
                                    if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS:
                                        self.add(box.getTechLayer().getName(), None,
                                                 (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                        elif layer is not None and layer.getName() in LAYERS:
                            self.add(layer.getName(), None, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
                if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                    raise EcoError(f"special signal net {net.getName()} is not indexed")
                continue
            for layer, box in metal_boxes(net, LAYERS):
                self.add(layer, net.getName(), box)
        masters = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName() not in masters:
                shapes = list(master.getObstructions())
                for mterm in master.getMTerms():
                    for mpin in mterm.getMPins():
                        shapes += list(mpin.getGeometry())
                masters[master.getName()] = [
                    (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for box in shapes if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS]
            if not masters[master.getName()]:
                continue
            transform = inst.getTransform()
            for layer, x1, y1, x2, y2 in masters[master.getName()]:
                # Flops, clock gates and some gates draw M2 or M3 inside
                corners = [odb.Point(x1, y1), odb.Point(x2, y2)]
                for point in corners:
                    transform.apply(point)
                xs = [point.x() for point in corners]
                ys = [point.y() for point in corners]
                self.add(layer, None, (min(xs), min(ys), max(xs), max(ys)))

    def add(self, layer, name, box):
        for bx in range(box[0] // self.BUCKET, box[2] // self.BUCKET + 1):
            for by in range(box[1] // self.BUCKET, box[3] // self.BUCKET + 1):
                self.buckets.setdefault((layer, bx, by), []).append((name, box))

    def near(self, layer, box, reach):
        found = set()
        for bx in range((box[0] - reach) // self.BUCKET, (box[2] + reach) // self.BUCKET + 1):
            for by in range((box[1] - reach) // self.BUCKET, (box[3] + reach) // self.BUCKET + 1):
                for name, other in self.buckets.get((layer, bx, by), ()):
                    if other[0] <= box[2] + reach and other[2] >= box[0] - reach and \
                            other[1] <= box[3] + reach and other[3] >= box[1] - reach:
                        found.add((name, other))
        return found


def along(direction, box):
    """(across low, across high, along low, along high) of a box on a layer of the given direction."""
    return (box[1], box[3], box[0], box[2]) if direction == "H" else (box[0], box[2], box[1], box[3])


def to_box(direction, across_low, across_high, along_low, along_high):
    return (along_low, across_low, along_high, across_high) if direction == "H" else \
        (across_low, along_low, across_high, along_high)


def merged(direction, boxes):
    """One net's boxes as polygons along their tracks: boxes of one width on one track that overlap or abut are
    one piece, as a wire and the metal of its vias are."""
    pieces = []
    for item in sorted(along(direction, box) for box in boxes):
        last = pieces[-1] if pieces else None
        if last is not None and last[0] == item[0] and last[1] == item[1] and item[2] <= last[3]:
            pieces[-1] = (last[0], last[1], last[2], max(last[3], item[3]))
        else:
            pieces.append(item)
    return pieces


def conflicts(layer, piece, net_name, index):
    """Where a piece of a net's metal breaks the layer's spacing to shapes of other nets: the end-to-end spacing
    ahead on its own track, the minimum spacing beside it, and the corner spacing to line ends on the neighbouring
    tracks. Each as (what, the other line end along the track, or None)."""
    direction, corner, end_to_end, spacing = LAYERS[layer]
    a_low, a_high, l_low, l_high = along(direction, piece)
    by_net = {}
    for name, other in index.near(layer, piece, max(corner, end_to_end) + 200):
        if name != net_name:
            by_net.setdefault(name, []).append(other)
    found = []
    for name, boxes in sorted(by_net.items(), key=lambda item: item[0] or ""):
        pieces = merged(direction, boxes) if name is not None else [along(direction, box) for box in boxes]
        for o_a_low, o_a_high, o_l_low, o_l_high in pieces:
            across_gap = max(o_a_low - a_high, a_low - o_a_high)
            along_gap = max(o_l_low - l_high, l_low - o_l_high)
            label = name or "a fixed shape"
            if across_gap < 0 and along_gap < end_to_end:
                found.append((f"{label} {along_gap} nm ahead on the track", None))
            elif across_gap >= 0 and across_gap < spacing and along_gap < 0:
                found.append((f"{label} {across_gap} nm beside", None))
            elif across_gap >= 0 and along_gap >= 0 and max(across_gap, along_gap) < corner:
                found.append((f"{label} {across_gap} by {along_gap} nm corner to corner",
                              o_l_low if o_l_low >= l_high else o_l_high))
    return found


def plan_extension(block, marker, eco, index, refused=()):
    """The extension of an ECO line end that mends one corner spacing marker, or None with the reason."""
    (kind, layer, x1, y1, x2, y2), nets = marker
    if layer not in LAYERS:
        return None, f"layer {layer} is not mended"
    if len(nets) != 2:
        return None, f"{len(nets)} nets named"
    direction = LAYERS[layer][0]
    scale = block.getDbUnitsPerMicron()
    area = (int(round(float(x1) * scale)), int(round(float(y1) * scale)),
            int(round(float(x2) * scale)), int(round(float(y2) * scale)))
    m_a_low, m_a_high, m_l_low, m_l_high = along(direction, area)

    def pieces_at(name):
        # The net's pieces on this layer that touch the marker
        boxes = [box for owner, box in index.near(layer, area, 400) if owner == name]
        return [piece for piece in merged(direction, boxes)
                if piece[0] <= m_a_high + 1 and piece[1] >= m_a_low - 1 and
                piece[2] <= m_l_high + 1 and piece[3] >= m_l_low - 1]

    reasons = []
    for own, other in (nets, nets[::-1]):
        if own not in eco:
            continue
        own_pieces = pieces_at(own)
        other_pieces = pieces_at(other)
        if len(own_pieces) != 1 or len(other_pieces) != 1:
            reasons.append(f"{own}: {len(own_pieces)} and {len(other_pieces)} pieces at the marker")
            continue
        a_low, a_high, own_low, own_high = own_pieces[0]
        o_a_low, o_a_high, o_low, o_high = other_pieces[0]
        if o_a_low <= a_high and o_a_high >= a_low:
            reasons.append(f"{own}: {other} is on the same track")
            continue
        why = ""
        if o_low >= own_high:
            upward, target = True, o_low
        elif o_high <= own_low:
            upward, target = False, o_high
        else:
            reasons.append(f"{own}: its metal already runs beside {other}")
            continue
        # What the piece already meets at its other end is not the extension's doing
        original = to_box(direction, a_low, a_high, own_low, own_high)
        already = set(what for what, _ in conflicts(layer, original, own, index))
        for attempt in range(EXTEND_PAST + 1):
            past = None
            for overlap in OVERLAPS:
                if upward:
                    extension = to_box(direction, a_low, a_high, own_high, target + overlap)
                    piece = to_box(direction, a_low, a_high, own_low, target + overlap)
                else:
                    extension = to_box(direction, a_low, a_high, target - overlap, own_low)
                    piece = to_box(direction, a_low, a_high, target - overlap, own_high)
                new = [(what, end) for what, end in conflicts(layer, piece, own, index) if what not in already]
                if not new and (own, layer, extension) in refused:
                    new = [("an extension that a verification took back", None)]
                if not new:
                    return (own, layer, extension), ""
                why = new[0][0]
                if past is None:
                    past = next((end for _, end in new if end is not None), None)
            # Drawn past the third line end that blocked the largest overlap
            if past is None or (upward and past <= target) or (not upward and past >= target):
                break
            target = past
            length = (target - own_high) if upward else (own_low - target)
            if length > 4 * LAYERS[layer][2]:
                why += f"; drawn past it the extension would be {length} nm"
                break
        reasons.append(f"{own}: {why}")
    return None, "; ".join(reasons) or "no ECO net named"


def build_wire(net, pristine_block, extensions):
    """The net's wire as the last routing pass left it, with patches for its accepted extensions."""
    block = net.getBlock()
    copy_wire(pristine_block.findNet(net.getName()), net, block)
    if not extensions:
        return
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    tech_db = block.getDataBase().getTech()
    for layer, box in extensions:
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        encoder.newPath(tech_db.findLayer(layer), "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(box[0] - x, box[1] - y, box[2] - x, box[3] - y)
    encoder.end()


def tiles_over(boxes, size, halo):
    tiles = set()
    for box in boxes:
        for tx in range((box[0] - halo) // size, (box[2] + halo) // size + 1):
            for ty in range((box[1] - halo) // size, (box[3] + halo) // size + 1):
                tiles.add((tx, ty))
    return sorted(tiles)


def check_tiles(tiles, size, report_stem, die):
    """The router's check over each tile; markers of every tile, without repeats."""
    markers = {}
    for number, (tx, ty) in enumerate(tiles):
        box = (max(die.xMin(), tx * size), max(die.yMin(), ty * size),
               min(die.xMax(), (tx + 1) * size), min(die.yMax(), (ty + 1) * size))
        report = f"{report_stem}_{number}.rpt"
        if os.path.exists(report):
            os.remove(report)
        tcl(f"drt::check_drc -box {{{box[0]} {box[1]} {box[2]} {box[3]}}} -output_file {report}")
        if not os.path.exists(report):
            raise EcoError(f"the router's check wrote no report for tile {box}")
        for key, nets in drc_markers(report):
            markers[key] = sorted(nets)
        os.remove(report)
    return markers


def load(database_name):
    """The database in this session, a second copy as the routing pass left it, the ECO's nets and the tiles of
    the router's check over their metal."""
    tcl("set_thread_count $::env(NUM_CORES)")
    path = os.path.join(environment["RESULTS_DIR"], database_name)
    tcl(f"read_db {path}")
    block = design.getBlock()
    pristine = odb.dbDatabase.create()
    odb.read_db(pristine, os.path.join(environment["RESULTS_DIR"], environment["ECO_ROUTED"]))
    eco = set()
    for path in environment["ECO_NETS"].split():
        with open(path) as stream:
            eco |= set(stream.read().split())
    eco_boxes = []
    for name in sorted(eco):
        net = block.findNet(name)
        if net is None:
            raise EcoError(f"ECO net {name} is missing")
        eco_boxes += [box for _, box in metal_boxes(net, ("M1", "M2", "M3", "M4", "M5", "M6", "M7"))]
    return block, pristine.getChip().getBlock(), eco, tiles_over(eco_boxes, TILE_NM, 0)


def summary(markers, eco):
    counts = {}
    for key, nets in markers.items():
        if any(name in eco for name in nets):
            label = f"{key[0]} {key[1]}"
            counts[label] = counts.get(label, 0) + 1
    return ", ".join(f"{label} {count}" for label, count in sorted(counts.items())) or "none"


def write_markers(path, markers):
    with open(path, "w") as stream:
        for key, nets in sorted(markers.items()):
            stream.write("\t".join(list(key) + [" ".join(nets)]) + "\n")


def read_markers(path):
    markers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise EcoError(f"{path}: unreadable line {line!r}")
            markers[tuple(fields[:6])] = fields[6].split()
    return markers


def report(lines):
    print("\n".join(lines))
    with open(environment["ECO_REPORT"], "a") as stream:
        stream.write("\n".join(lines) + "\n")


def read_extensions(path):
    """(net, layer, box, round) of each extension in a plan file; an absent file is an empty plan."""
    extensions = []
    if not os.path.exists(path):
        return extensions
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise EcoError(f"{path}: unreadable line {line!r}")
            extensions.append((fields[0], fields[1], tuple(int(value) for value in fields[2].split()), int(fields[3])))
    return extensions


def write_extensions(path, extensions):
    with open(path, "w") as stream:
        for name, layer, box, round_number in sorted(extensions):
            stream.write(f"{name}\t{layer}\t{box[0]} {box[1]} {box[2]} {box[3]}\t{round_number}\n")


def by_net(extensions):
    nets = {}
    for name, layer, box, _ in extensions:
        nets.setdefault(name, []).append((layer, box))
    return nets


def mend():
    """One round: the extensions that mend the corner markers of the ECO's nets. The first round runs the router's
    check of the last routing pass's database; a later one starts from the markers and extensions that the
    previous round's verification kept, and tries no extension that a verification took back."""
    start_seconds = time.time()
    round_number = int(environment["ECO_CORNER_ROUND"])
    start = environment["ECO_ROUTED"] if round_number == 1 else environment["ECO_CORNERED"]
    block, pristine_block, eco, tiles = load(start)
    lines = []
    if round_number == 1:
        for path in (environment["ECO_CORNER_PLAN"], environment["ECO_CORNER_REFUSED"]):
            if os.path.exists(path):
                os.remove(path)
        report_stem = os.path.join(environment["REPORTS_DIR"], "eco_corner_check")
        markers = check_tiles(tiles, TILE_NM, report_stem, block.getDieArea())
        write_markers(environment["ECO_CORNER_MARKERS"], markers)
        lines.append(f"corner check: the router's check of {start} in {len(tiles)} tiles of {TILE_NM // 1000} um "
                     f"over the ECO's metal: {len(markers)} markers, on ECO nets: {summary(markers, eco)}")
    else:
        markers = read_markers(environment["ECO_CORNER_MARKERS"])
    kept = read_extensions(environment["ECO_CORNER_PLAN"])
    refused_before = set((name, layer, box) for name, layer, box, _ in
                         read_extensions(environment["ECO_CORNER_REFUSED"]))
    targets = {key: nets for key, nets in markers.items()
               if key[0] == "Corner Spacing" and any(name in eco for name in nets)}
    index = ShapeIndex(block)
    planned = []
    not_mended = []
    for key, nets in sorted(targets.items()):
        plan, why = plan_extension(block, (key, nets), eco, index, refused_before)
        if plan is None:
            not_mended.append(f"  not mended: {key[1]} {' and '.join(nets)} at {key[2]} {key[3]}: {why}")
            continue
        own, layer, box = plan
        planned.append((own, layer, box, round_number))
        # Later plans see this extension
        index.add(layer, own, box)
    every = by_net(kept + planned)
    for name in set(name for name, _, _, _ in planned):
        build_wire(block.findNet(name), pristine_block, every[name])
    odb.write_db(block.getDataBase(), os.path.join(environment["RESULTS_DIR"], environment["ECO_CORNERED"]))
    write_extensions(environment["ECO_CORNER_PLAN"], kept + planned)
    peak_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576
    report(lines + [f"corner round {round_number}: {len(targets)} corner spacing markers on ECO nets, "
                    f"{len(planned)} line ends extended on {len(set(name for name, _, _, _ in planned))} nets, "
                    f"{len(not_mended)} not mended"] + not_mended +
           [f"corner round {round_number}: {time.time() - start_seconds:.0f} s, peak memory {peak_gb:.1f} GB"])


def verify():
    """The router's check again, in a session of its own (the router keeps the design that its first check read).
    An extension of this round beside a marker that the round's start did not have is taken back."""
    start_seconds = time.time()
    round_number = int(environment["ECO_CORNER_ROUND"])
    block, pristine_block, eco, tiles = load(environment["ECO_CORNERED"])
    before = read_markers(environment["ECO_CORNER_MARKERS"])
    extensions = read_extensions(environment["ECO_CORNER_PLAN"])
    report_stem = os.path.join(environment["REPORTS_DIR"], "eco_corner_verify")
    after = check_tiles(tiles, TILE_NM, report_stem, block.getDieArea())
    new = {key: nets for key, nets in after.items() if key not in before and key[0] not in NOT_JUDGED}
    not_judged = [key for key in after if key not in before and key[0] in NOT_JUDGED]
    scale = block.getDbUnitsPerMicron()
    taken_back = []
    for name, layer, extension, made in extensions:
        if made != round_number:
            continue
        for key, nets in new.items():
            box = [int(round(float(value) * scale)) for value in key[2:6]]
            if name in nets and extension[0] <= box[2] + 200 and extension[2] >= box[0] - 200 and \
                    extension[1] <= box[3] + 200 and extension[3] >= box[1] - 200:
                taken_back.append((name, layer, extension, made))
                break
    kept = [item for item in extensions if item not in taken_back]
    every = by_net(kept)
    for name in set(name for name, _, _, _ in taken_back):
        build_wire(block.findNet(name), pristine_block, every.get(name, []))
    odb.write_db(block.getDataBase(), os.path.join(environment["RESULTS_DIR"], environment["ECO_CORNERED"]))
    write_extensions(environment["ECO_CORNER_PLAN"], kept)
    write_extensions(environment["ECO_CORNER_REFUSED"],
                     read_extensions(environment["ECO_CORNER_REFUSED"]) + taken_back)
    # The next round starts from this check, with the round's start markers on the nets whose extensions were
    # taken back in place of the new markers beside them
    back = set(name for name, _, _, _ in taken_back)
    following = {key: nets for key, nets in after.items()
                 if key not in new or not any(name in back for name in nets)}
    following.update({key: nets for key, nets in before.items() if any(name in back for name in nets)})
    write_markers(environment["ECO_CORNER_MARKERS"], following)
    with open(environment["ECO_CORNER_NETS"], "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(every)))
    left = {key: nets for key, nets in after.items()
            if key[0] == "Corner Spacing" and any(name in eco for name in nets)}
    peak_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576
    lines = [f"corner round {round_number} checked: {len(after)} markers, on ECO nets: {summary(after, eco)}; "
             f"{len(new)} markers not on the round's start (and {len(not_judged)} end-of-line keep-out, not judged), "
             f"{len(taken_back)} extensions beside them taken back "
             f"({', '.join(sorted(set(name for name, _, _, _ in taken_back))) or 'none'}); extensions kept "
             f"{len(kept)} on {len(every)} nets; corner spacing markers on ECO nets {len(left)} before the "
             f"extensions taken back"]
    lines += [f"  new: {key[0]} {key[1]} {' and '.join(nets)} at {key[2]} {key[3]}" for key, nets in sorted(new.items())[:20]]
    lines += [f"  not judged: {key[0]} {key[1]} {' and '.join(after[key])} at {key[2]} {key[3]}" for key in sorted(not_judged)[:20]]
    lines.append(f"corner round {round_number} checked: {time.time() - start_seconds:.0f} s, peak memory {peak_gb:.1f} GB")
    report(lines)


if __name__ == "__main__":
    try:
        if environment.get("ECO_CORNER_STEP") == "verify":
            verify()
        else:
            mend()
    except EcoError as error:
        print(f"ECO FAIL: {error}")
        sys.exit(1)
