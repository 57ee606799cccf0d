#!/usr/bin/env python3
"""Duty of the C0 register-file and marker clock gates, from a VCD of the bench's probe."""

import argparse
import re
import sys

SCOPE = "rpq_duty_probe"

GATES = [
    ("u_even_read_gate", "even_read_enable", "even_read_clock"),
    ("u_odd_read_gate", "odd_read_enable", "odd_read_clock"),
    ("u_even_write_gate", "even_write_enable", "even_write_clock"),
    ("u_odd_write_gate", "odd_write_enable", "odd_write_clock"),
    ("u_marker.g_age[1]", "age_1_enable", "age_1_clock"),
    ("u_marker.g_age[2]", "age_2_enable", "age_2_clock"),
    ("u_marker.g_age[3]", "age_3_enable", "age_3_clock"),
    ("u_marker.g_age[4]", "age_4_enable", "age_4_clock"),
    ("u_marker.g_age[5]", "age_5_enable", "age_5_clock"),
    ("u_left_gate", "left_enable", "left_clock"),
    ("u_history_gate", "history_enable", "history_clock"),
    ("u_ancestor_gate", "ancestor_enable", "ancestor_clock"),
]

BANKS = [
    ("even", "even_read_enable", "pick_even_valid", "room_even", "eligible_even"),
    ("odd", "odd_read_enable", "pick_odd_valid", "room_odd", "eligible_odd"),
]

SHARED = ["clk", "reset", "scan_en", "fill_valid"]


class DumpError(Exception):
    pass


def read_header(lines):
    codes = {}
    scopes = []
    section = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue

        # free text of $date, $version, $timescale and $comment may run over several lines
        if section:
            section = words[-1] != "$end"
            continue
        if not words[0].startswith("$"):
            raise DumpError(f"line {number} can't be parsed: {line.strip()}")
        if words[-1] != "$end" and words[0] in ("$date", "$version", "$timescale", "$comment"):
            section = True
        elif words[0] == "$scope":
            scopes.append(words[2] if len(words) > 2 else "")
        elif words[0] == "$upscope":
            if not scopes:
                raise DumpError(f"line {number} closes no scope")
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise DumpError(f"line {number} can't be parsed: {line.strip()}")
            if scopes == [SCOPE]:
                name = words[4]
                if name in codes:
                    raise DumpError(f"{name} appears twice in the dump")
                codes[name] = words[3]
        elif words[0] == "$enddefinitions":
            return codes
    raise DumpError("the dump has no $enddefinitions")


def gate_open(values, enable):
    terms = [values[enable], values["reset"], values["scan_en"]]
    if "1" in terms:
        return "1"
    if all(term == "0" for term in terms):
        return "0"
    return "x"


def ones(vector):
    if not vector or any(bit not in "01" for bit in vector):
        return None
    return vector.count("1")


def measure(path):
    with open(path) as handle:
        lines = enumerate(handle, start=1)
        codes = read_header(lines)

        needed = SHARED + [name for gate in GATES for name in gate[1:]]
        needed += [name for bank in BANKS for name in bank[2:]]
        missing = [name for name in needed if name not in codes]
        if missing:
            raise DumpError(f"missing from the dump: {', '.join(missing)}")

        names_of = {}
        for name in needed:
            names_of.setdefault(codes[name], []).append(name)
        values = {name: "x" for name in needed}

        scalar = re.compile(r"^([01xXzZ])(\S+)$")
        vector = re.compile(r"^[bB]([01xXzZ]+)\s+(\S+)$")
        keywords = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}

        # each rising edge of clk is judged on the values held just before its time step, as the gate's latch
        # sees them, since the flops behind the edge change within the same step
        edges = []
        gated_rises = {gate[2]: 0 for gate in GATES}
        before = dict(values)
        rose = False

        for number, line in lines:
            text = line.strip()
            if not text or text in keywords:
                continue
            if text.startswith("#"):
                if not text[1:].isdigit():
                    raise DumpError(f"line {number} can't be parsed: {text}")
                if rose:
                    edges.append(before)
                before = dict(values)
                rose = False
                continue
            if text.startswith("$comment") and text.endswith("$end"):
                continue

            match = scalar.match(text) or vector.match(text)
            if not match:
                raise DumpError(f"line {number} can't be parsed: {text}")
            value = match.group(1).lower()
            for name in names_of.get(match.group(2), []):
                if values[name] == "0" and value == "1":
                    if name == "clk":
                        rose = True
                    elif name in gated_rises:
                        gated_rises[name] += 1
                values[name] = value

        if rose:
            edges.append(before)

    return edges, gated_rises


READ_ROWS = ["reads", "open, no read", "open, fifo full", "read on a closed gate", "opened with a read",
             "  fill, only row"]


def read_side(edges, enable, pick, room, eligible):
    counts = dict.fromkeys(READ_ROWS, 0)
    first = {}
    previous = None
    for number, edge in enumerate(edges, start=1):
        state = gate_open(edge, enable)
        read = edge[pick] == "1"
        found = {
            "reads": read,
            "open, no read": state == "1" and edge[pick] == "0",
            "open, fifo full": state == "1" and edge[room] == "0",
            "read on a closed gate": state == "0" and read,
        }

        # The gate opens at this edge with a read. Where a fill in the cycle before made the only row of an empty
        # bank eligible, an enable taken from the previous cycle's eligible rows would still be low.
        opened = previous is not None and state == "1" and gate_open(previous, enable) == "0" and read
        found["opened with a read"] = opened
        found["  fill, only row"] = opened and previous["fill_valid"] == "1" and ones(previous[eligible]) == 0 \
            and ones(edge[eligible]) == 1

        for row, hit in found.items():
            if hit:
                counts[row] += 1
                first.setdefault(row, number)
        previous = edge
    return counts, first


def bench_cycles(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("FIGURE cycles "):
                return int(line.split()[2])
    raise DumpError(f"no FIGURE cycles line in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--log", help="bench log, whose FIGURE cycles must match the edges in the dump")
    arguments = parser.parse_args()

    try:
        edges, gated_rises = measure(arguments.dump)
        if not edges:
            raise DumpError("no rising edge of clk in the dump")
        cycles = bench_cycles(arguments.log) if arguments.log else None
        if cycles is not None and cycles != len(edges):
            raise DumpError(f"{len(edges)} edges in the dump, {cycles} cycles in the bench log")

        passed = {}
        for gate, enable, clock in GATES:
            states = [gate_open(edge, enable) for edge in edges]
            unknown = states.count("x")
            if unknown:
                raise DumpError(f"{gate} has an unknown enable at {unknown} edges")
            passed[gate] = states.count("1")
            if passed[gate] != gated_rises[clock]:
                raise DumpError(f"{gate} passed {passed[gate]} edges, its clock rose {gated_rises[clock]} times")
    except (DumpError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    total = len(edges)
    print(f"dump          {arguments.dump}")
    print(f"clk edges     {total}" + (f" (bench cycles {cycles})" if cycles is not None else ""))
    print()
    print(f"{'gate':<20}{'enable':<20}{'passed':>8}{'duty':>9}")
    for gate, enable, _ in GATES:
        print(f"{gate:<20}{enable:<20}{passed[gate]:>8}{100.0 * passed[gate] / total:>8.2f}%")

    # read side of each bank over the same edges
    sides = [read_side(edges, *bank[1:]) for bank in BANKS]
    print()
    print(f"{'read side':<28}{'even':>8}{'odd':>8}")
    for row in READ_ROWS:
        print(f"{row:<28}{sides[0][0][row]:>8}{sides[1][0][row]:>8}")
    print()
    print(f"{'first edge':<28}{'even':>8}{'odd':>8}")
    for row in ("opened with a read", "  fill, only row"):
        even, odd = (str(side[1].get(row, "-")) for side in sides)
        print(f"{row:<28}{even:>8}{odd:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
