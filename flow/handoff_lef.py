import argparse
import re
import sys
from decimal import Decimal

# the abstract from write_abstract_lef is generated, so it is redrawn here on every run and
# never edited by hand. LEF gives a macro a rectangular SIZE only, and the kit's technology
# LEF leaves its OVERLAP layer commented out, so the L is described by obstructions alone.


def to_dbu(text, scale):
    return int(Decimal(text) * scale)


def from_dbu(value, scale):
    return format(Decimal(value) / scale, "f")


def read_die(def_path):
    scale = None
    with open(def_path) as def_file:
        for line in def_file:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                scale = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.lstrip().startswith("COMPONENTS"):
                sys.exit(f"handoff_lef: no DIEAREA in {def_path}")
        else:
            sys.exit(f"handoff_lef: no DIEAREA in {def_path}")
    if scale is None:
        sys.exit(f"handoff_lef: no units in {def_path}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points, scale


def slabs(points, inside):
    # rectangles of the outline, or of its box less the outline, cut at every corner's height
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    rects = []
    for y0, y1 in zip(ys, ys[1:]):
        middle = (y0 + y1) / 2
        crossings = sorted(x for x, low, high in vertical if low < middle < high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if not inside:
            bounds = [xs[0]] + [x for span in spans for x in span] + [xs[-1]]
            spans = [(a, b) for a, b in zip(bounds[0::2], bounds[1::2]) if b > a]
        rects += [(x0, y0, x1, y1) for x0, x1 in spans]
    return rects


def overlap(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--cover", nargs="+", required=True, help="layers obstructed over the whole outline")
    args = parser.parse_args()

    outline, def_scale = read_die(args.def_file)
    lines = open(args.abstract).read().split("\n")
    units = next((re.match(r"\s*DATABASE MICRONS (\d+)", line) for line in lines
                  if re.match(r"\s*DATABASE MICRONS", line)), None)
    scale = int(units.group(1)) if units else 1000
    outline = [(x * scale // def_scale, y * scale // def_scale) for x, y in outline]
    shape = slabs(outline, True)
    notch = slabs(outline, False)
    if not notch:
        sys.exit("handoff_lef: the die is a rectangle, nothing to redraw")

    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"handoff_lef: no OBS in {args.abstract}")
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")

    # pin shapes must already keep out of the notch
    layer = None
    for number, line in enumerate(lines[:start]):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            box = tuple(to_dbu(value, scale) for value in found.groups())
            if any(overlap(box, cut) for cut in notch):
                sys.exit(f"handoff_lef: a pin shape on {layer} lies in the notch (line {number + 1})")

    # obstructions clipped to the outline
    layers = {}
    layer = None
    for line in lines[start + 1:end]:
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, [])
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not found or layer is None:
            sys.exit(f"handoff_lef: cannot read the obstruction line '{line.strip()}'")
        box = tuple(to_dbu(value, scale) for value in found.groups())
        layers[layer] += [piece for part in shape if (piece := overlap(box, part))]

    # signal layers obstructed over the whole L
    for name in args.cover:
        layers[name] = list(shape)

    body = ["  OBS"]
    for name, boxes in layers.items():
        if not boxes:
            continue
        body.append(f"    LAYER {name} ;")
        body += ["     RECT  " + " ".join(from_dbu(value, scale) for value in box) + " ;" for box in boxes]
    with open(args.output, "w") as output:
        output.write("\n".join(lines[:start] + body + lines[end:]))

    print(f"handoff_lef: {len(shape)} rectangles of outline, {len(notch)} of notch, "
          f"{sum(len(boxes) for boxes in layers.values())} obstructions on {len(layers)} layers")


if __name__ == "__main__":
    main()
