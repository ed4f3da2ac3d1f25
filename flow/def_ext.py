# ----------------------------------------------------------------------------
# def_ext.py
# Routed DEF without explicit wire-end extensions
# ----------------------------------------------------------------------------

# python3 flow/def_ext.py TECH_LEF IN_DEF OUT_DEF [NET_LIST]
#
# The detailed router ends its wires at off-grid SRAM pins and ports with
# an explicit extension of 0 (for example "( * 1673700 0 )"). Read back for
# an ECO, it joins such an end with the next segment of the net into one
# diagonal wire and stops (DRT-1010, runs 03 and 07). Each such end is
# moved inward by the layer's default extension less its own and written
# with the default, which leaves the drawn metal exactly as it was.

import re
import sys

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")
PATH = re.compile(r"^(\s*(?:\+\s*ROUTED|NEW)\s+)(\S+)(\s+.*)$")


# The default extension of a wire end: the layer's WIREEXTENSION, else
# half its width
def layer_extensions(lef_file, dbu):
    widths = {}
    extensions = {}
    layer = None
    for line in open(lef_file):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif words[:1] == ["END"] and layer is not None and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer is not None and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * dbu)
        elif layer is not None and words[:1] == ["WIREEXTENSION"]:
            extensions[layer] = round(float(words[1].rstrip(";")) * dbu)
    for layer, width in widths.items():
        extensions.setdefault(layer, width // 2)
    return extensions


def rewrite_path(layer, rest, extensions, counts):
    points = list(POINT.finditer(rest))
    if not any(match.group(3) is not None for match in points):
        return rest
    if layer not in extensions:
        raise SystemExit(f"def_ext.py: no width for layer {layer}")
    default = extensions[layer]

    # Absolute coordinates, with * taken from the point before
    absolute = []
    for match in points:
        x = absolute[-1][0] if match.group(1) == "*" else int(match.group(1))
        y = absolute[-1][1] if match.group(2) == "*" else int(match.group(2))
        absolute.append((x, y))

    pieces = []
    cursor = 0
    for index, match in enumerate(points):
        text = match.group(0)
        if match.group(3) is not None:
            if len(points) < 2 or 0 < index < len(points) - 1:
                raise SystemExit(f"def_ext.py: extension inside a path on {layer}: {rest.strip()}")
            neighbour = absolute[1] if index == 0 else absolute[-2]
            x, y = absolute[index]
            shift = default - int(match.group(3))
            dx = (neighbour[0] > x) - (neighbour[0] < x)
            dy = (neighbour[1] > y) - (neighbour[1] < y)
            if dx and dy:
                raise SystemExit(f"def_ext.py: diagonal segment on {layer}: {rest.strip()}")
            length = abs(neighbour[0] - x) + abs(neighbour[1] - y)
            if length <= shift:
                raise SystemExit(f"def_ext.py: segment of {length} too short to move its end: {rest.strip()}")
            x += dx * shift
            y += dy * shift
            new_x = match.group(1) if match.group(1) == "*" and dx == 0 else str(x)
            new_y = match.group(2) if match.group(2) == "*" and dy == 0 else str(y)
            text = f"( {new_x} {new_y} )"
            counts["ends"] += 1
        pieces.append(rest[cursor:match.start()])
        pieces.append(text)
        cursor = match.end()
    pieces.append(rest[cursor:])
    return "".join(pieces)


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: def_ext.py TECH_LEF IN_DEF OUT_DEF [NET_LIST]")
    lef_file, in_file, out_file = sys.argv[1:4]
    changed = []
    dbu = None
    counts = {"ends": 0, "nets": 0}
    section = None
    net_changed = False
    net_name = None
    with open(in_file) as source, open(out_file, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = int(words[3])
                extensions = layer_extensions(lef_file, dbu)
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = words[0]
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
            if section == "NETS":
                if words[:1] == ["-"]:
                    if net_changed:
                        counts["nets"] += 1
                        changed.append(net_name)
                    net_changed = False
                    net_name = words[1]
                match = PATH.match(line.rstrip("\n"))
                if match:
                    rest = rewrite_path(match.group(2), match.group(3), extensions, counts)
                    if rest != match.group(3):
                        net_changed = True
                        line = match.group(1) + match.group(2) + rest + "\n"
            target.write(line)
    if net_changed:
        counts["nets"] += 1
        changed.append(net_name)
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as listing:
            listing.write("".join(name + "\n" for name in changed))
    if dbu is None:
        raise SystemExit(f"def_ext.py: no UNITS line in {in_file}")
    print(f"def_ext.py: {counts['ends']} wire ends on {counts['nets']} nets written without extension")


if __name__ == "__main__":
    main()
