#!/usr/bin/env python3
"""Count the instances of a layout by class, with their area from the LEF sizes: cell_breakdown.py DEF|- LEF..."""
import re
import sys

# netlist names: numbered gates and the units' registers
NETLIST = r"_\d+_|u_\S+"
BUFFER = r"(BUF|HB)\w+"
DRIVER = r"(BUF|HB|INV|CKINV)\w+"

# Rules are tried in order and the first whose instance name, master name and LEF class all match names the class.
# The last column is printed as the way each class is found.
RULES = [
    ("register files", r".*", r".*", r"BLOCK", "LEF class BLOCK"),
    ("fill and decap", r"FILLER_.*", r"(FILLER|DECAP).*", r"CORE SPACER", "FILLER_*, FILLER or DECAP master"),
    ("taps and end caps", r"(TAP|PHY_EDGE)_.*", r"TAPCELL.*", r"CORE WELLTAP", "TAP_* and PHY_EDGE_*, TAPCELL master"),
    ("spare cells", r"spare_\d+_\w+", r"\w+", r"CORE( TIE(HIGH|LOW))?", "spare_*, any core master"),
    ("flops", NETLIST, r"(SDF|DFF)\w+", r"CORE", "netlist names, SDF (scan) or DFF master"),
    ("clock tree and gates", NETLIST, r"ICG\w+", r"CORE", "netlist names, ICG master"),
    ("clock tree and gates", r"clkbuf_\S+|\S+_clock_buffer|(even|odd)_(read|write)_clock_(driver|delay)_\d+|axi_clk_delay_\d+", DRIVER, r"CORE",
     "clkbuf_*, *_clock_buffer, *_clock_driver_*, *_clock_delay_*, axi_clk_delay_*, buffer or inverter"),
    ("hold buffers", r"hold\d+", BUFFER, r"CORE", "hold*, buffer"),
    ("port buffers", r"(input|output)\d+|port_buffer_\d+", BUFFER, r"CORE", "input*, output*, port_buffer_*, buffer"),
    ("repair buffers", r"(rebuffer|split|wire|load_slew|max_cap|max_length|fanout)\d+", DRIVER, r"CORE",
     "rebuffer*, split*, wire*, load_slew*, max_cap*, buffer or inverter"),
    ("tie cells", r"\S+", r"TIE(HI|LO)\w+", r"CORE TIE(HIGH|LOW)", "TIEHI or TIELO master"),
    ("logic", NETLIST + r"|remap\d+", r"\w+", r"CORE", "netlist names and remap* of the repair, any other cell"),
]

# sign-off's cell count leaves these out
UNCOUNTED = {"register files", "fill and decap", "taps and end caps"}


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_components(path):
    text = sys.stdin.read() if path == "-" else open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return None, []
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unparsed component: {statement.strip()[:80]}")
        components.append((words[1], words[2]))
    return int(section.group(1)), components


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 2
    masters = read_lefs(sys.argv[2:])
    try:
        declared, components = read_components(sys.argv[1])
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    if declared is None:
        print(f"FAIL: no COMPONENTS section in {sys.argv[1]}")
        return 1
    failures = []

    classes = list(dict.fromkeys(rule[0] for rule in RULES))
    count = dict.fromkeys(classes, 0)
    area = dict.fromkeys(classes, 0.0)
    rules = [(cls, re.compile(name), re.compile(master), re.compile(lef)) for cls, name, master, lef, _ in RULES]
    for instance, master in components:
        lef = masters.get(master, {"class": "", "area": None})
        found = next((cls for cls, name, pattern, lef_class in rules
                      if name.fullmatch(instance) and pattern.fullmatch(master) and lef_class.fullmatch(lef["class"])),
                     None)
        if found is None:
            failures.append(f"unclassified instance {instance} of master {master}")
            continue
        if lef["area"] is None:
            failures.append(f"no LEF size for master {master} of {instance}")
            continue
        count[found] += 1
        area[found] += lef["area"]

    counted_cells = sum(count[cls] for cls in classes if cls not in UNCOUNTED)
    counted_area = sum(area[cls] for cls in classes if cls not in UNCOUNTED)
    print(f"layout {sys.argv[1]}")
    print(f"{'class':<22} {'cells':>8} {'area um2':>10} {'share':>9}  found by")
    for cls in classes:
        share = "" if cls in UNCOUNTED or not counted_area else f"{100.0 * area[cls] / counted_area:8.2f}%"
        how = "; ".join(rule[4] for rule in RULES if rule[0] == cls)
        print(f"{cls:<22} {count[cls]:>8} {area[cls]:>10.1f} {share:>9}  {how}")
    print(f"{'cells':<22} {counted_cells:>8} {counted_area:>10.1f} {'':>9}  "
          f"all but {', '.join(sorted(UNCOUNTED))}, as sign-off counts them")
    print(f"{'instances':<22} {sum(count.values()):>8} {sum(area.values()):>10.1f} {'':>9}  "
          f"the DEF declares {declared}")

    if sum(count.values()) != declared or len(components) != declared:
        failures.append(f"the classes hold {sum(count.values())} instances, the DEF declares {declared} "
                        f"and lists {len(components)}")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
