#!/usr/bin/env python3
"""The base's reserve for metal-only fixes, from a whole sign-off run: reserve.py REPORT_JSON HOLD_PS SLEW_PS

Hold slack at every fast corner must be at least HOLD_PS over the uncertainty, and the worst transition of every
mode and corner at most SLEW_PS."""
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    report = json.load(open(sys.argv[1]))
    hold_ps = float(sys.argv[2])
    slew_ps = float(sys.argv[3])
    failures = []

    holds = {name: value for name, value in report.get("figures", {}).items()
             if re.fullmatch(r"hold_slack_\w+_FF_ns", name)}
    if not holds:
        failures.append("no fast-corner hold figure in the report")
    for name, value in sorted(holds.items()):
        print(f"{name}: {1000 * value:.2f} ps (at least {hold_ps:g})")
        if 1000 * value < hold_ps:
            failures.append(f"{name} is {1000 * value:.2f} ps, under the reserve of {hold_ps:g} ps")

    items = report.get("checks", {}).get("electrical", {}).get("items", [])
    slews = [item for item in items if item.get("name", "").startswith("slew/")]
    if not slews:
        failures.append("no slew items in the electrical check")
    for item in slews:
        found = re.search(r"worst (\S+) ([0-9.]+) ns", item.get("text", ""))
        if not found:
            failures.append(f"unparsed slew item {item.get('name')}: {item.get('text')}")
            continue
        value = 1000 * float(found.group(2))
        print(f"{item['name']}: {value:.1f} ps at {found.group(1)} (at most {slew_ps:g})")
        if value > slew_ps:
            failures.append(f"{item['name']} is {value:.1f} ps at {found.group(1)}, over the reserve of {slew_ps:g} ps")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
