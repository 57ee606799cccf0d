"""Writes a copy of a DEF with one instance pin moved onto the net of another pin, named as DEF names it
(instance and pin, or PIN and a port)."""
import re
import sys

source, target, instance, pin, onto_instance, onto_pin = sys.argv[1:7]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
statements = list(re.finditer(r"\n\s*- (\S+)[^;]*;", text[start:end]))


def net_of(connection):
    found = [match for match in statements if connection in match.group(0)]
    if len(found) != 1:
        sys.exit(f"{connection} is on {len(found)} nets of {source}")
    return found[0]


moved = f"( {instance} {pin} )"
old = net_of(moved)
new = net_of(f"( {onto_instance} {onto_pin} )")
if old is new:
    sys.exit(f"{moved} is already on net {new.group(1)}")
edits = [
    (old, old.group(0).replace(" " + moved, "", 1)),
    (new, new.group(0).replace(new.group(1), f"{new.group(1)} {moved}", 1)),
]
nets = text[start:end]
for match, statement in sorted(edits, key=lambda edit: -edit[0].start()):
    nets = nets[:match.start()] + statement + nets[match.end():]
open(target, "w").write(text[:start] + nets + text[end:])
print(f"{instance} {pin} moved from net {old.group(1)} to net {new.group(1)}")
