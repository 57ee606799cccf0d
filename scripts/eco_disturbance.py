#!/usr/bin/env python3
"""Compare the placed instances of two DEF files and hold an ECO to its disturbance limits."""
import re
import sys

FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    units = 1000.0
    components = {}
    inside = False
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"FAIL: no UNITS in {path}")
    units = float(match.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no COMPONENTS section in {path}")
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1]
        master = words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit(f"FAIL: {name} in {path} is not placed")
        components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units)
    if not components:
        sys.exit(f"FAIL: no components read from {path}")
    return components


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_disturbance.py A0.def B0.def MAX_TOUCHED_PCT MAX_MOVE_UM")
    before = read_components(sys.argv[1])
    after = read_components(sys.argv[2])
    touched_limit = float(sys.argv[3])
    move_limit = float(sys.argv[4])

    logic_before = {name: value for name, value in before.items() if not FILL.match(value[0])}
    logic_after = {name: value for name, value in after.items() if not FILL.match(value[0])}
    added = [name for name in logic_after if name not in logic_before]
    removed = [name for name in logic_before if name not in logic_after]
    resized = [name for name in logic_after if name in logic_before and logic_after[name][0] != logic_before[name][0]]
    moves = []
    for name, (master, x, y) in logic_after.items():
        if name in logic_before:
            old = logic_before[name]
            moves.append((max(abs(x - old[1]), abs(y - old[2])), name))
    moved = [item for item in moves if item[0] > 0]
    worst_move = max(moves)[0] if moves else 0.0
    worst_name = max(moves)[1] if moves else "-"
    touched_pct = 100.0 * (len(added) + len(resized)) / len(logic_before)

    print(f"instances_before {len(logic_before)}")
    print(f"instances_after {len(logic_after)}")
    print(f"added {len(added)}")
    print(f"resized {len(resized)}")
    print(f"removed {len(removed)}")
    print(f"moved {len(moved)}")
    print(f"touched_pct {touched_pct:.2f} (limit {touched_limit})")
    print(f"worst_move_um {worst_move:.3f} at {worst_name} (limit {move_limit})")

    failed = False
    if touched_pct > touched_limit:
        print("FAIL: more instances added or resized than allowed")
        failed = True
    if worst_move > move_limit:
        print("FAIL: an existing cell moved further than allowed")
        failed = True
    if removed:
        print(f"FAIL: {len(removed)} instances removed, e.g. {removed[:3]}")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS")


main()
