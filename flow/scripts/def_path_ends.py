"""Align the path ends of the final DEF with the database's wire shapes before the GDS is streamed.

A database can hold wires that end with a last step shorter than half the wire's width, in line with the step
before it, and with an extension of 0 at the last point, such as '( 46740 * ) ( 46737 * 0 )', or start so, as
'( 128817 125775 0 ) ( 128820 * ) ( 129501 * )'. Run r19's database, which had lost the router's patches (it
was written after extract_parasitics), held 6 of them on M2; run r21's, written with its patches, held none.
The database gives the longer step its default extension of half the width, so the metal reaches past the
short step's outer point, while the DEF reader of the GDS stream reads the path as one wire that ends at that
point with no extension, so the GDS lacks that piece of metal (6 nm each on r19, found by sign-off's check of
the GDS against the database). This script drops such a point, so that the path ends at the point next to it
with the default extension, as the database has it. Nothing else in the file changes, and a DEF without such
ends is left as it is.

Usage: python3 def_path_ends.py FINAL.def   (rewritten in place; the original is kept as FINAL.def.unaligned)
"""

import re
import shutil
import sys

# Half the narrowest wire (M1 to M3 are 18 nm wide in the kit), in DEF units of 1 nm: a shorter last step always
# lies inside the extension of the step before it, whatever the layer.
HALF_WIDTH_MIN = 9

TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|NEW\b|\+|;|[A-Za-z_][\w\[\]\\.$]*|\S+")


def main():
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_path_ends: no NETS section in {path}")

    drops = []
    points = []  # (x, y, ext, span) of the present statement, in order
    last_was_point = False
    for match in TOKEN.finditer(text, start, end):
        token = match.group(0)
        if match.group(1) is not None:
            x_text, y_text, ext = match.group(1), match.group(2), match.group(3)
            x = points[-1][0] if x_text == "*" else int(x_text)
            y = points[-1][1] if y_text == "*" else int(y_text)
            points.append((x, y, ext, match.span(), last_was_point))
            last_was_point = True
            continue
        if token in ("NEW", "+", ";"):
            check_statement(points, drops)
            points = []
            last_was_point = False
            continue
        # a layer, a via or a keyword: a via between points breaks the run of wire steps
        last_was_point = False
    check_statement(points, drops)

    if not drops:
        print(f"def_path_ends: {path}: no path end to align")
        return
    shutil.copyfile(path, path + ".unaligned")
    pieces = []
    cursor = 0
    for (span_start, span_end), replacement in sorted(drops):
        if replacement:
            pieces.append(text[cursor:span_start] + replacement)
        else:
            pieces.append(text[cursor:span_start].rstrip(" "))
        cursor = span_end
    pieces.append(text[cursor:])
    with open(path, "w") as stream:
        stream.write("".join(pieces))
    print(f"def_path_ends: {path}: {len(drops)} path ends aligned with the database")


def in_line(first, second, third):
    """True if the steps first to second and second to third run along one axis in one direction."""
    step = (second[0] - first[0], second[1] - first[1])
    after = (third[0] - second[0], third[1] - second[1])
    if (step[0] and step[1]) or (after[0] and after[1]) or step == (0, 0) or after == (0, 0):
        return False
    return (step[0] * after[0] > 0) or (step[1] * after[1] > 0)


def short(first, second):
    return abs(second[0] - first[0]) + abs(second[1] - first[1]) < HALF_WIDTH_MIN


def check_statement(points, drops):
    """Drops a short first or last step of the statement that runs on in line with the wire step next to it.

    At the end: the last point has an extension of 0, the one before it none, and no via lies between them. At
    the start, the same mirrored; the second point is then written out in full, since it may repeat a
    coordinate of the first with '*'.
    """
    if len(points) < 3:
        return
    x0, x1, x2 = points[-3], points[-2], points[-1]
    if x2[2] == "0" and x1[2] is None and x2[4] and in_line(x0, x1, x2) and short(x1, x2):
        drops.append((x2[3], ""))
    p0, p1, p2 = points[0], points[1], points[2]
    if p0[2] == "0" and p1[2] is None and p1[4] and p2[4] and in_line(p0, p1, p2) and short(p0, p1):
        drops.append(((p0[3][0], p1[3][1]), f"( {p1[0]} {p1[1]} )"))


if __name__ == "__main__":
    main()
