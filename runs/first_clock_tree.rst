First clock tree
================

The depth-96 netlist was taken through the clock tree (``make cts``) with the tree's wires priced on M5, a slew aim
of 75 ps at SS, the twelve register files taken off the clock before the tree was built and given drivers on it
afterwards, and timing repaired at SS and FF once the port budgets followed the tree.

Register file clock pins
------------------------

The ``rclk`` and ``wclk`` pins sit at the top of the master, 25.7 um from its lower edge. With the north row MY and
the south row R180 they faced the die edge, and the nearest rows for their driver lay below the north row and above
the south row, 25 to 28 um away. That wire into 50 fF of clock pins gave the worst clock slew of the block::

    clock slew worst 116.9 ps at u_queue.u_sram_odd_2.u_macro/rclk
    clock latency sram: 24 pins, mean 273.5 ps, 253.0 to 287.5 ps

The rows were turned instead, the north row R180 and the south row MY. Both still face their pins east into the
channels, but the clock and enable pins now lie next to the band, and each register file's driver stands within a
few microns of them. The drivers are siblings of the nearest leaf buffer of the core tree, so the register files
are clocked with the registers around them. The nets that feed them then reached 90 ps at the far driver, so their
own drivers are sized up to BUFx16f.

The axi_clk tree holds 72 registers and came out 150 ps shorter than the core tree (mean 91 ps against 240 ps).
Six BUFx4 at its root bring it to within 10 ps of the core latency, in both runs of the table.

=====================================  ======================  ======================
figure (SS, placement parasitics)      first tree              final tree
=====================================  ======================  ======================
worst clock slew                       116.9 ps (SRAM pin)     66.1 ps
core register latency                  240 ps (229 to 265)     244 ps (228 to 257)
register file clock pins               274 ps (253 to 288)     248 ps (235 to 261)
axi_clk register latency               237 ps (233 to 240)     241 ps (235 to 247)
hold buffers after the tree            8,510                   7,494
=====================================  ======================  ======================

On the final layout, after extraction, the flow reads 65.4 ps as the worst clock slew at SS, under the 90 ps that
the A0 tree is built to, and sign-off reads 43.7 ps at TT against its limit of 60 ps. The hold buffers serve mostly
the scan links, whose SI pins are timed in the functional mode with ``scan_en`` free. With those of global route
they come to 8,456 cells and 6.4% of the cell area.

