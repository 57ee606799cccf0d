#!/usr/bin/env python3
"""Put the routed changed nets into the patched DEF: m1_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

Every other statement of the patched DEF, the held nets' wiring included, is copied unchanged."""
import re
import sys


def net_statements(text):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL: no NETS section")
    statements = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", section.group(2), re.S | re.M):
        statements[statement.split()[1]] = statement
    if len(statements) != int(section.group(1)):
        raise SystemExit(f"FAIL: NETS declares {section.group(1)} nets and holds {len(statements)}")
    return section, statements


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 2
    patched = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    changed = open(sys.argv[3]).read().split()
    section, patched_nets = net_statements(patched)
    _, routed_nets = net_statements(routed)

    body = section.group(2)
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            raise SystemExit(f"FAIL: changed net {name} is missing from a DEF")
        if "+ ROUTED" not in routed_nets[name] and len(re.findall(r"\( \S+ \S+ \)", routed_nets[name])) > 1:
            raise SystemExit(f"FAIL: changed net {name} is not routed")
        body = body.replace(patched_nets[name], routed_nets[name], 1)
    out = patched[:section.start(2)] + body + patched[section.end(2):]
    open(sys.argv[4], "w").write(out)
    print(f"spliced {len(changed)} routed nets into {sys.argv[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
