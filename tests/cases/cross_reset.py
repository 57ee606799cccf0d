#!/usr/bin/env python3
"""Write a copy of a flat netlist in which each synchronized reset drives a flop of the other clock through a buffer."""
import re
import sys

# (synchronizer stage that drives the reset, flop of the other clock whose D takes it, new buffer)
CROSSINGS = [
    ("u_core_reset.stages[1]", "u_axi.s_axi_bvalid", "core_reset_crossing"),
    ("u_axi_reset.stages[1]", "u_arbiter.replay_count[0]", "axi_reset_crossing"),
]
BUFFER = "BUFx2_ASAP7_75t_L"


def instance(text, prefix):
    pattern = re.compile(r"\n\s*\w+\s+\\?" + re.escape(prefix) + r"(\$\S*)?\s+\((.*?)\)\s*;", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {prefix} in the netlist, not one")
    return found[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cross_reset.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    wires = []
    buffers = []
    for synchronizer, flop, buffer in CROSSINGS:
        output = re.search(r"\.QN?\(\s*([^)\s]+)\s*\)", instance(text, synchronizer).group(2))
        if not output:
            sys.exit(f"{synchronizer} has no output connected")
        target = instance(text, flop)
        body = target.group(2)
        data = re.search(r"\.D\(\s*[^)]*\)", body)
        if not data:
            sys.exit(f"{flop} has no D connected")
        body = body[:data.start()] + f".D({buffer}_net)" + body[data.end():]
        text = text[:target.start(2)] + body + text[target.end(2):]
        wires.append(f"  wire {buffer}_net;\n")
        buffers.append(f"  {BUFFER} {buffer} (\n    .A({output.group(1)}),\n    .Y({buffer}_net)\n  );\n")

    first_wire = text.find("\n  wire ")
    end = text.rfind("endmodule")
    if first_wire < 0 or end < 0:
        sys.exit("no wire declaration or endmodule in the netlist")
    text = text[:end] + "".join(buffers) + text[end:]
    text = text[:first_wire + 1] + "".join(wires) + text[first_wire + 1:]
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
