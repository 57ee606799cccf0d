#!/usr/bin/env python3
"""Reach of the spare clusters on a placed layout: spare_reach.py DEF|- MAX_UM LEF...

Every cluster must hold the same mix of masters. The reach is the largest Manhattan distance from the centre of a
logic cell to the centre of its nearest cluster, and must not exceed MAX_UM."""
import re
import sys
from collections import Counter, defaultdict

OTHER = re.compile(r"(FILLER|DECAP|TAPCELL)\w*|fakeregfile_\w+")
SPARE = re.compile(r"spare_(\d+)_\w+")


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip())
        return 2
    text = sys.stdin.read() if sys.argv[1] == "-" else open(sys.argv[1]).read()
    limit = float(sys.argv[2])
    sizes = read_sizes(sys.argv[3:])
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        print("FAIL: no UNITS or COMPONENTS section")
        return 1
    scale = float(units.group(1))

    failures = []
    clusters = defaultdict(list)
    logic = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[0] != "-" or not place:
            failures.append(f"unplaced or unparsed component: {statement.strip()[:80]}")
            continue
        name, master = words[1], words[2]
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        spare = SPARE.fullmatch(name)
        if spare:
            clusters[spare.group(1)].append((master, x, y, x + width, y + height))
        elif not OTHER.fullmatch(master):
            logic.append((name, x + width / 2, y + height / 2))

    if not clusters:
        failures.append("no spare cells")
    mixes = Counter(tuple(sorted(cell[0] for cell in cells)) for cells in clusters.values())
    if len(mixes) > 1:
        failures.append(f"clusters hold {len(mixes)} different mixes")
    centres = []
    for cells in clusters.values():
        x1 = min(cell[1] for cell in cells)
        y1 = min(cell[2] for cell in cells)
        x2 = max(cell[3] for cell in cells)
        y2 = max(cell[4] for cell in cells)
        centres.append(((x1 + x2) / 2, (y1 + y2) / 2))

    worst = (0.0, None)
    for name, x, y in logic:
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres) if centres else float("inf")
        if distance > worst[0]:
            worst = (distance, (name, x, y))
    cells = sum(len(cells) for cells in clusters.values())
    print(f"spare clusters {len(clusters)}, spare cells {cells}, logic cells {len(logic)}")
    if mixes:
        mix = Counter(master for master in next(iter(mixes)))
        print("mix of each cluster: " + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))
    if worst[1]:
        name, x, y = worst[1]
        print(f"reach {worst[0]:.2f} um, from {name} at {x:.1f} {y:.1f} um (at most {limit:g})")
    if worst[0] > limit:
        failures.append(f"reach {worst[0]:.2f} um exceeds {limit:g} um")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
