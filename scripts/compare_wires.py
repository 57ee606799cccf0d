#!/usr/bin/env python3
"""Wires of a metal-only revision against its base: compare_wires.py BASE_DEF REVISION_DEF CHANGED_NETS

Every net that the change does not name must keep its routing statement exactly, and the special nets (the supply
grid) and the components must be unchanged."""
import re
import sys


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise SystemExit(f"FAIL: no {name} section")
    return int(found.group(1)), found.group(2)


def statements(text, name):
    declared, body = section(text, name)
    found = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        found[statement.split()[1]] = statement
    if len(found) != declared:
        raise SystemExit(f"FAIL: {name} declares {declared} and holds {len(found)}")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    base = open(sys.argv[1]).read()
    revision = open(sys.argv[2]).read()
    changed = set(open(sys.argv[3]).read().split())
    failures = []

    base_nets = statements(base, "NETS")
    revision_nets = statements(revision, "NETS")
    held = [name for name in base_nets if name not in changed]
    differing = [name for name in held if revision_nets.get(name) != base_nets[name]]
    new = [name for name in revision_nets if name not in base_nets]
    unlisted = [name for name in new if name not in changed]
    print(f"nets: {len(base_nets)} in the base, {len(revision_nets)} in the revision, {len(changed)} changed "
          f"({len(new)} of them new), {len(held)} held")
    print(f"held nets with the base's routing: {len(held) - len(differing)} of {len(held)}")
    for name in differing[:10]:
        failures.append(f"held net {name} differs from the base")
    if len(differing) > 10:
        failures.append(f"{len(differing) - 10} more held nets differ")
    for name in unlisted:
        failures.append(f"new net {name} is not in the list of changed nets")

    for name in ("SPECIALNETS", "COMPONENTS", "PINS"):
        same = statements(base, name) == statements(revision, name)
        print(f"{name.lower()}: {'unchanged' if same else 'CHANGED'}")
        if not same:
            failures.append(f"{name} differ from the base")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
