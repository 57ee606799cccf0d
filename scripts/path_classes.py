#!/usr/bin/env python3
"""Setup endpoints of one of sign-off's timing tables by path class: path_classes.py STA_TSV [MARGIN_PS]"""
import re
import sys

# first match wins; patterns are tried on the start point, then on the end point
CLASSES = [
    ("replay and stall counters", None, r"u_arbiter\.(replay|stall)_count\["),
    ("starvation counter", None, r"u_arbiter\.consecutive\["),
    ("SRAM read to read buffer", r"u_macro/rdata_out", None),
    ("picker and queue to SRAM pins", None, r"u_macro/"),
    ("read buffer and output register to exe_ ports", None, r"^exe_"),
    ("scheduler ports", None, r"^sched_"),
    ("AXI ports", r"^s_axi_", r"^s_axi_"),
    ("marker from ld_ results", r"^ld_", None),
    ("fill fan-out from fill_", r"^fill_", None),
    ("issue slots from iss_", r"^iss_", None),
    ("scan ports", r"^scan_", r"^scan_"),
    ("resets", r"^(rst_n|axi_rst_n)$|_reset\.", None),
    ("marker inside", None, r"^u_marker\."),
    ("queue head, tail and row state", None, r"^u_queue\."),
    ("arbiter inside", None, r"^u_arbiter\."),
    ("capture stages", None, r"^u_capture\."),
    ("AXI registers", None, r"^u_axi\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and re.search(start_pattern, start):
            return name
        if end_pattern and re.search(end_pattern, end):
            return name
    return None


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip())
        return 2
    margin = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
    table = {}
    count = 0
    with open(sys.argv[1]) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) < 7:
                print(f"FAIL: unparsed slack line: {line.strip()[:80]}")
                return 1
            slack = 1000.0 * float(fields[4])
            end, start = fields[5], fields[6]
            name = classify(start, end)
            if name is None:
                print(f"FAIL: no class for {start} to {end}")
                return 1
            entry = table.setdefault(name, [0, 0, 0, None, ""])
            entry[0] += 1
            entry[1] += slack < 0
            entry[2] += slack < margin
            if entry[3] is None or slack < entry[3]:
                entry[3] = slack
                entry[4] = f"{start} to {end}"
            count += 1
    if not count:
        print("FAIL: no setup slack in the table")
        return 1
    print(f"{'class':46} {'endpoints':>9} {'failing':>7} {'< ' + format(margin, 'g') + ' ps':>9} {'worst ps':>9}  worst path")
    for name, _, _ in CLASSES:
        if name in table:
            endpoints, failing, near, worst, path = table[name]
            print(f"{name:46} {endpoints:9d} {failing:7d} {near:9d} {worst:9.1f}  {path}")
    print(f"{'all':46} {count:9d} {sum(entry[1] for entry in table.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
