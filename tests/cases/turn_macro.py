"""Writes a copy of a placed DEF with its first register file turned R90 (DEF orientation W)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- \S+ fakeregfile_64x64\b[^;]*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)")
turned, count = pattern.subn(lambda match: match.group(1) + "W", text, count=1)
if count != 1:
    sys.exit(f"no placed fakeregfile_64x64 in {source}")
open(target, "w").write(turned)
