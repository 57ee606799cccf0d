#!/usr/bin/env python3
"""Write a copy of a DEF with its first logic cell moved by a given distance in x."""
import re
import sys

source, target, distance_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.find("\nCOMPONENTS ")
pattern = re.compile(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\S+ [^;]*?\+ PLACED \( )(-?\d+)( -?\d+ \))")
match = pattern.search(text, start)
if not match:
    sys.exit("no placed logic cell found")
moved = int(match.group(2)) + int(distance_um * units)
text = text[:match.start(2)] + str(moved) + text[match.end(2):]
open(target, "w").write(text)
