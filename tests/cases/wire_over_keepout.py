"""Writes a copy of a routed DEF with one signal wire drawn on M2 across the keep-out."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
keepout = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not keepout:
    sys.exit(f"no placement blockage in {source}")
x_min, y_min, x_max, y_max = map(int, keepout.groups())
y = (y_min + y_max) // 2
nets = text.index("\nNETS ")
route = re.compile(r"\+ ROUTED M\d [^\n]*")
match = route.search(text, nets)
if not match:
    sys.exit(f"no routed signal net in {source}")
segment = f"{match.group(0)}\n      NEW M2 ( {x_min + 1000} {y} ) ( {x_max - 1000} {y} )"
open(target, "w").write(text[:match.start()] + segment + text[match.end():])
