#!/usr/bin/env python3
# Prints what a parent sees of a layout: outline, keep-out and what lies over it, pins by edge and layer, and the top
# supply straps. Usage: boundary.py DEF
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def fail(text):
    sys.exit(f"FAIL: {text}")


def read_def(path):
    layout = {"units": None, "die": None, "pins": [], "blockages": [], "wires": [], "straps": [], "rows": []}
    section = None
    pin = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
                continue
            if words[0] == "DIEAREA":
                layout["die"] = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                continue
            if words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                layout["rows"].append((x, y, x + count * step))
                continue
            if words[0] in ("PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": words[words.index("DIRECTION") + 1]}
                    layout["pins"].append(pin)
                if "LAYER" in words:
                    pin["layer"] = words[words.index("LAYER") + 1]
                if "PLACED" in words or "FIXED" in words:
                    x, y = POINT.search(line).groups()
                    pin["x"], pin["y"] = float(x), float(y)
            elif section == "BLOCKAGES" and words[0] == "-":
                kind = words[2] if words[1] == "LAYER" else words[1]
                numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])[:4]]
                layout["blockages"].append((kind, numbers))
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = words[1]
                    continue
                if words[0] in ("+", "NEW"):
                    shape = words[2:] if words[0] == "+" else words[1:]
                    if not shape or not re.fullmatch(r"M\d+", shape[0]):
                        continue
                    points = POINT.findall(line)
                    if len(points) < 2:
                        continue
                    width = float(shape[1]) if section == "SPECIALNETS" else 0.0
                    (x1, y1), (x2, y2) = points[:2]
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    segment = (net, shape[0], width, float(x1), float(y1), float(x2), float(y2))
                    layout["wires" if section == "NETS" else "straps"].append(segment)
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not layout["pins"]:
        fail(f"{path} has no pins")
    return layout


# a pin's origin lies half its shape inside the die, so the nearest edge is taken
def edge_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    return min(distances, key=distances.get)


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def overlap(segment, box):
    net, layer, width, x1, y1, x2, y2 = segment
    low_x, high_x = sorted((x1, x2))
    low_y, high_y = sorted((y1, y2))
    low_x, high_x = max(low_x, box[0]), min(high_x, box[2])
    low_y, high_y = max(low_y, box[1]), min(high_y, box[3])
    if low_x > high_x or low_y > high_y:
        return None
    return (high_x - low_x) + (high_y - low_y)


def layer_lengths(segments, box, unit):
    lengths = defaultdict(float)
    nets = defaultdict(set)
    for segment in segments:
        length = overlap(segment, box)
        if length:
            lengths[segment[1]] += length / unit
            nets[segment[1]].add(segment[0])
    found = ", ".join(f"{layer} {lengths[layer]:.1f} um of {len(nets[layer])} nets"
                      for layer in sorted(lengths, key=lambda name: int(name[1:])) if lengths[layer] >= 0.05)
    return found or "none"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: boundary.py DEF")
    layout = read_def(sys.argv[1])
    unit = layout["units"]
    die = layout["die"]
    width, height = (die[2] - die[0]) / unit, (die[3] - die[1]) / unit
    print(f"outline {width:.3f} x {height:.3f} um, {width * height:.1f} um2")

    # keep-out
    placement = [box for kind, box in layout["blockages"] if kind == "PLACEMENT"]
    if len(placement) != 1:
        fail(f"{len(placement)} placement blockages, expected the keep-out alone")
    box = placement[0]
    keepout = [value / unit for value in box]
    area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    print("keep-out x {:.3f} to {:.3f}, y {:.3f} to {:.3f} um, {:.3f} x {:.3f} um, {:.1f} um2, {:.2f}% of the "
          "outline".format(keepout[0], keepout[2], keepout[1], keepout[3], keepout[2] - keepout[0],
                           keepout[3] - keepout[1], area, 100 * area / width / height))
    print(f"keep-out {width - keepout[2]:.3f} um from the east edge and {height - keepout[3]:.3f} um from the north "
          "edge")
    layers = sorted(kind for kind, blocked in layout["blockages"] if kind != "PLACEMENT" and blocked == box)
    print("keep-out routing blockages: " + (" ".join(layers) if layers else "none in this DEF"))
    for kind, segments in (("signal", layout["wires"]), ("supply", layout["straps"])):
        print(f"{kind} wires over the keep-out: {layer_lengths(segments, box, unit)}")

    # the strips between the keep-out and the north and east edges
    strips = {"north": [box[0], box[3], box[2], die[3]], "east": [box[2], box[1], die[2], box[3]]}
    for side, strip in strips.items():
        rows = sum(1 for x1, y, x2 in layout["rows"] if strip[1] <= y < strip[3] and x1 < strip[2] and x2 > strip[0])
        print(f"{side} of the keep-out: {rows} rows, signal wires {layer_lengths(layout['wires'], strip, unit)}")

    # pins by edge and layer, and the ports on each edge
    table = defaultdict(lambda: defaultdict(int))
    spans = {}
    groups = defaultdict(dict)
    for pin in layout["pins"]:
        if "x" not in pin:
            fail(f"pin {pin['name']} is not placed")
        edge = edge_of(pin, die)
        table[edge][pin["layer"]] += 1
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        low, high = spans.get(edge, (along, along))
        spans[edge] = (min(low, along), max(high, along))
        key = (port_group(pin["name"]), pin["direction"].lower(), pin["layer"])
        groups[edge].setdefault(key, []).append(along)
    print(f"{len(layout['pins'])} pins")
    print(f"{'edge':6} {'layer':6} {'pins':>5}  span along the edge (um)")
    for edge in ("north", "east", "south", "west"):
        for layer in sorted(table[edge]):
            low, high = spans[edge]
            print(f"{edge:6} {layer:6} {table[edge][layer]:5d}  {low / unit:.3f} to {high / unit:.3f}")
    for edge in ("north", "east", "south", "west"):
        for (name, direction, layer), places in sorted(groups[edge].items(), key=lambda item: min(item[1])):
            print(f"  {edge:6} {name:20} {direction:6} {layer:4} {len(places):4d}  "
                  f"{min(places) / unit:.3f} to {max(places) / unit:.3f}")

    # top supply straps, by rail
    for layer in ("M8", "M9"):
        for rail in ("VDD", "VSS"):
            straps = [segment for segment in layout["straps"] if segment[0] == rail and segment[1] == layer
                      and segment[2] > 0]
            if not straps:
                fail(f"no {layer} straps on {rail}")
            vertical = straps[0][3] == straps[0][5]
            centres = sorted({(segment[3] if vertical else segment[4]) / unit for segment in straps})
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            print("{} {}: {} {} straps of {:.2f} um, centres {:.3f} to {:.3f} um, pitch {} um".format(
                layer, rail, len(centres), "vertical" if vertical else "horizontal", straps[0][2] / unit,
                centres[0], centres[-1], " ".join(f"{pitch:.3f}" for pitch in pitches)))


if __name__ == "__main__":
    main()
