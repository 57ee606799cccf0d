First synthesis
===============

The whole RTL at the planned depth of 128 rows was synthesized at the slow corner with LVT and SLVT cells, every
register kept (``make synth`` at commit 6668712).

=====================  ==============  ==============
figure                 depth 128       depth 96
=====================  ==============  ==============
cells                  57,971          53,146
registers              12,178          11,193
area (um2)             11,162          10,518
worst slack (ps)       -322            -236
=====================  ==============  ==============

The depth-96 column comes from a trial synthesis of the same RTL with the parameter changed, not kept.

Every register maps to a flop with an inverted output and an inverter, so a register costs about two cells. Of the
total, capture and the marker take about 30,000 cells at either depth (the 1,146 nine-bit tag compares of the
marker are about 60% of it), the queue 17,100 at depth 128 and the arbiter 10,400.

The worst slack is by ideal clocks with wires estimated from fan-out and before any repair, so it only ranks paths.
The worst were the marker's registered miss tag through the tag compares to the stage-1 cancel lanes and the pick
path from the eligible rows to the SRAM read address.

Decision
--------

The plan sets the depth to come nearest 48,000 cells within 96 to 128. Depth 96 gives 53,146 cells, 11% over the
planned size and the nearest the range allows, so ``QUEUE_DEPTH`` is 96 from the next commit. The outline is sized
again from the scan netlist of that depth.
