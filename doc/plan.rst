Replay queue plan
=================

The replay queue (``rpq``) is the load-speculation recovery unit of one performance core. It captures the six
operations that the scheduler issues each cycle, holds them for the five-cycle load shadow, marks those that
consumed a missed load value, cancels their tags at the scheduler and keeps their records in SRAM until the fill
for the miss returns. It then reinserts them into their own issue ports, ahead of new issue and oldest first within
each bank of the queue. The ports, registers and every rule that verification needs are given in *Replay queue
interface*.

The level name and top module are ``rpq``. The design is flat, since 48,000 cells and twelve macros need no
partition, and it is built in ASAP7 for 933 MHz.

Every level carries the same RTL. A0 and the 1.0 GHz grade are laid out from it, B0 is the ECO on A0's routed
database, C0 applies its patch to it, and the revision ``rpq_1ghz_m1`` changes the grade's wiring alone. The RTL last
changed after release 1.3, for the replay links of a shared replay cycle (section Queue) and for the reset crossings
(section Clocks, resets and modes).

Units
-----

===================  =====================  ==========================================================================
unit                 module                 contents
===================  =====================  ==========================================================================
capture              ``rpq_capture``        input register, shadow stages 1 to 5 (six 64-bit records each), left row
                                            1, the destination tags and bank bits of left rows 2 to 5, row hand-off
                                            to the queue
shadow marker        ``rpq_marker``         registered load results and fill, outstanding slots, miss history, tag
                                            compares, ancestor sets, marks and slot masks, poison on entry, cancel
                                            lanes
queue                ``rpq_queue``          twelve SRAM wrappers, row state, head and tail, free rows, space stall,
                                            link conversion, eligibility
pickers              ``rpq_picker``         one per bank, oldest eligible row first
reinsertion arbiter  ``rpq_arbiter``        read buffers, order, sharing and spacing, replay announcement, starvation
                                            counter, 18-to-6 merge, output register
AXI slave            ``rpq_axi``            AXI4-Lite slave, ``LIMIT``, counter read-out
SRAM wrapper         ``rpq_sram``           one ``fakeregfile_64x64`` macro
clock gate           ``rpq_clock_gate``     one integrated clock gate, reset ORed into the enable
reset synchronizer   ``rpq_reset_sync``     two flops, asynchronous assertion
===================  =====================  ==========================================================================

Pipeline
--------

Cycle t of the core holds one merge. The merge selects, for each slot, the input register, the head of the even
read buffer or the head of the odd read buffer, and loads the output register at the end of t. The same six
records load shadow stage 1 at that edge, so stage k in a cycle holds what has been on the issue ports for k−1
cycles. The operations leaving the merge in cycle t are the entering operations of t. A row is the six slots of one
issue-port cycle, and it is either all new issue or all replay.

===========  ====================================================================================================
cycle        new issue
===========  ====================================================================================================
N            operation at ``iss_op``
N+1          input register, merge
N+2          output register drives ``exe_op``, shadow stage 1, entry compares and entry marking
N+3 to N+6   shadow stages 2 to 5
N+7          left row 1, written to the queue at the tail if any operation is marked, dropped otherwise
N+8 to N+11  left rows 2 to 5, destination tags kept for the entry compares
===========  ====================================================================================================

===========  ====================================================================================================
cycle        miss and fill
===========  ====================================================================================================
C0           load result at the port
C1           result registered, shadow operations marked, outstanding slot set, replayed-miss test
C2           cancel lanes at the port
C0           fill at the port
C1           fill registered, slot bit cleared everywhere, rows whose mask becomes zero announced for replay
C2           ``sched_stall`` at the port, pick, SRAM read address
C3           scheduler presents nothing, SRAM read into the read buffer
C4           order and spacing, 18-to-6 merge, output register
C5           replayed operations at ``exe_op``
===========  ====================================================================================================

Marking
~~~~~~~

Each shadow operation keeps an ancestor set, one bit for each older shadow position that it depends on, directly or
through other operations. An operation at stage k has (5−k)·6 bits. The set of stage 1 is combinational, formed from
the compares of the two sources against the destinations of stages 2 to 5, ORed with those producers' own sets. The
sets of stages 2 to 4 are held in 6·(18+12+6) = 216 flops, and stage 5 needs none. A registered miss in C1 then
marks every shadow operation, stage 1 included, that reads the tag directly, or whose ancestor set holds a direct
reader. That is 3 tags against 60 sources followed by one AND-OR level, so the five-stage chain does not ripple.

The entry marking rule of *Replay queue interface*, section Load results and cancel, is applied one cycle late,
while the operation sits in stage 1, so that no compare waits on the merge output. The two sources are compared with
the 24 destinations of stages 2 to 5 and the 30 of left rows 1 to 5 (648 compares of 9 bits for six operations),
which are the rows that the operation met on entry. A fifth left row of tags is kept for this. The marks and masks
of those rows are taken as they stood at the end of the entry cycle, and the miss history is four cycles deep, the
entry cycle and the three before it. A miss registered in the stage-1 cycle itself marks the operation through the
shadow compares.

The same compares give each operation its producer distances, one to nine issue cycles, in two sets: producers from
new issue or the even bank, and producers from the odd bank. Every shadow position and left row keeps, for each
slot, whether its operation came from the odd bank for this. The sets are held to stage 5 in 2 x 9 bits for each
operation (432 flops), and as a row leaves the shadow the sets of its marked operations are ORed into its links.

The slot mask of a marked operation is the OR of the slots of the misses that marked it and the masks of the marked
producers that it reads, ANDed with the outstanding-slot register. That register sets a bit on a registered miss
and clears it on a registered fill, and a miss and a fill on one slot in one cycle leave it set. A registered fill
clears its bit in every shadow operation, left row, queue row and read-buffer entry.

The 33 cancel lanes are registered, one for each load pipe and each shadow position. The stage-1 lanes carry every
mark made in stage 1, by a miss or by the entry rule, so no two tags compete for a lane.

Queue
~~~~~

Row r (0 to ``QUEUE_DEPTH``−1) lies in the even bank when r is even and the odd bank otherwise, at SRAM address
r/2. SRAM (bank b, slot s) holds the slot-s records of bank b. Each row has flops for valid, picked, six marks, an
eight-bit slot mask, a four-bit stamp, nine link bits and ``far``, which is 30 flops a row and 2,880 at a depth of
96. The stamp is the value of a free-running cycle counter when the row is written, a fixed time after its first
issue, so the difference of two stamps is their issue distance (up to 9) modulo 16. Stamp, links and ``far`` are loaded only
when the row is written at the tail, through a clock gate of their own.

A marked new-issue row is written at the tail in left row 1, records into the six SRAMs of the tail's bank and state
into flops. Links are recorded at entry by issue-port distance (1 to 9) and converted at the write into queue
offsets. The queue keeps, for each of the last nine rows that left the shadow, whether it was written at the tail,
whether its even-bank row was rewritten in place and whether its odd-bank row was, and the running count of tail
writes among them, computed a cycle ahead. A producer row that was the j-th tail write before this one sets bit j,
which names row r−j, modulo the depth. A producer in a replayed row that was rewritten in place cannot be named by
an offset and sets ``far`` instead. Two rows, one of each bank, can share a replay cycle, so a link counts for
``far`` only where the row of its own bank was rewritten, and a link to the other row of the cycle, which was freed,
needs none. A producer row that was dropped or freed needs no link.

A replayed row is picked, so it is not waiting. When its operations leave the shadow, a row with any mark set again
is rewritten in place. Its marks and mask are updated and picked is cleared, and the SRAM is not written, since the
records are unchanged. A row with no mark is freed. The stamp and links stay. The head is the oldest valid row and
advances over freed rows, and the tail is the next free row in allocation order. The head is found from the
registered row state, so it follows freed rows one cycle late, which holds back only the free count and ``far``
rows. The free rows are ``QUEUE_DEPTH`` less the rows from head to tail.

Only new issue takes rows, so the space stall (*Replay queue interface*, section Queue space) counts new issue
only. Its reserve of 18 rows is twice the link reach: nine rows that can still arrive behind the stall, and nine
rows below the head that stay free, so that a row named by a link offset is never reused while the link stands.

A miss on a replayed load is recognised in C1 when its tag equals the destination of a replayed operation in the
shadow or left rows 1 to 4. Its slot is then added to the mask of every row, since the queue keeps no tags to find
that load's consumers. Only the waiting rows are affected, because a picked row takes a new mask when it returns and
a free row when it is written. The slot is also added to the poison mask of every row picked but not yet merged
(SRAM read in flight or in a read buffer). Operations of a poisoned row are marked with the poison slots as they
enter the shadow, so a row already on its way out is caught and rewritten in place. The eligibility registered at
the end of C1 was computed without the added slot, so it is cleared and no row is picked in C2.

A picked row can also be overtaken by its producer. When a row is rewritten in place, every picked row not yet
merged (picked in that cycle, SRAM read in flight or in a read buffer) whose links name it takes a requeue bit.
A requeued row is marked as it enters the shadow, every operation of it, with no slot added to its mask, so it
returns to the queue and is rewritten in place there. Its links still name the producer, which is waiting again, so
it stays ineligible until the producer is picked, and spacing then applies as at first replay. Without this the
row could leave more than nine cycles after the producer's cancelled replay, beyond the entry compares, and consume
a cancelled value. A row merging in the cycle of the rewrite needs no bit, since its entry compares still see the
producer in the left rows. A ``far`` row needs none either: it is picked only as the head, when no older row is left
to be rewritten. A requeued buffer head is not held by the wait bits or by a linked row at the other buffer head,
because that producer may have been picked again after it and can itself wait for a row behind it in its buffer.
It may therefore share a cycle with that producer. It keeps its spacing hold.

A row is eligible when it is valid, not picked, its mask is zero and no link names a row that is waiting (valid and
not picked). A ``far`` row is eligible only as the head. Eligibility is registered, computed from the row state
after the fills, picks and rewrites of the cycle, so a row whose producer is rewritten in place is not eligible in
the next cycle. A row does not become eligible at the edge that writes it, since its links
are loaded at that edge. Each picker takes the oldest eligible row of its bank from the head, every cycle while its
three-row read buffer has room counting the read in flight. The find-first over the rows of a bank is a parallel
prefix, because the pick drives the SRAM address in the same cycle.

Arbiter
~~~~~~~

The older read-buffer head, by queue age from the head, goes first. The younger goes with it when the two can share
a cycle, which needs disjoint slots, neither row ``far`` and neither head linked to the other. The younger head may
also pass an older head that is held, unless the older is ``far`` or the younger links to it. Without this the
heads could deadlock, since a held head may wait for a producer that sits behind the younger head in the other
buffer. Every record returns to its own slot's port, so each port selects among three sources.

For spacing, the arbiter keeps the row index and stamp of the rows reinserted in the last seven cycles. A row linked
to one of them, or to a row merging in the cycle, leaves no earlier than that row's output cycle plus the stamp
difference. The hold is set as a thermometer code when the row's SRAM read is in flight and shifts down each cycle.
Older entries can never hold a row, because the row merges at least one cycle after its read, nine or more cycles
after such an entry, and the stamp difference is at most nine. A row in a buffer also counts the pops of the other
buffer that must come first when a linked producer is queued there.

A replay merge in cycle M is announced by ``sched_stall`` registered at the end of M−3, so the input register is
empty in M. A cycle is announced when the rows on their way out outnumber the cycles already announced and not yet
merged. Those rows are the read-buffer rows whose spacing lets them leave by the announced cycle, the SRAM reads in
flight, the picks of the cycle and, for each bank, a row eligible in the next cycle. The first replay after a fill
is so announced in C1, from the rows whose mask becomes zero with the registered fill. An announced cycle may go out
empty, for example when spacing holds its row. After ``LIMIT`` consecutive announced replay cycles one cycle is
left to new issue, and a ``LIMIT`` of 0 acts as 1.

Memories and sizing
-------------------

Each of the twelve SRAMs is ``fakeregfile_64x64``, 8.36 x 28.0 um, with one read and one write port whose clocks
both run on ``clk``. Its 208 signal pins are on M4 along one vertical edge, and its supply pins are M4 stripes
across it. Write masks are tied high, since whole records are written. Its Liberty view is typical only, with 218 ps clock to output and 50 ps setup
and hold, and timing applies a 10% derate to it at every corner. The project's own simulation model of the macro
replaces the platform's.

``QUEUE_DEPTH`` counts rows over both banks. It may lie from 96 to 128, which uses 48 to 64 rows of each SRAM, and
it sets the row-state flops and the picker widths. The rates and latencies do not depend on it.

The depth is set by the first synthesis of the full RTL, at the depth that comes nearest 48,000 cells. That run
(run record *First synthesis*) gave 57,971 cells at a depth of 128, with 11,162 um² of area and 12,178
registers, and 53,146 cells at 96. ``QUEUE_DEPTH`` is therefore 96. Every register maps to a flop with an inverted
output and an inverter, so a register costs about two cells, and the 12,178 registers at 128 account for about
24,400 of its cells.

==========================  =======  ============================================
item                        flops    derived from
==========================  =======  ============================================
shadow records              1,920    5 stages x 6 slots x 64 bits
ancestor sets               216      under Marking
row state                   2,880    30 a row at a depth of 96
read buffers                2,586    2 banks x 3 rows x 431 bits
input and output registers  786      2 x 6 records of 64 bits, valid and replay bits
==========================  =======  ============================================

A read-buffer row holds six records and its row index, stamp, marks, links, ``far``, poison mask, requeue bit,
eight bits of spacing hold and three of wait on the other buffer.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, with the data flowing west to east. It was sized from the scan
netlist of the RTL freeze, since a scan flop is 25% larger than a plain one, for a starting utilization of 50%,
counted as cell and macro area over the core area less the keep-out. At a depth of 96 that netlist held 8,605 um² of
standard cells, and the twelve SRAMs take 12 x 8.36 x 28.0 = 2,809 um², so the core needs (8,605 + 2,809) / 0.5 =
22,828 um² outside the keep-out. The core lies 1.08 um inside the die on each side and the keep-out takes 8% of the
outline, so W = 1.5 H and (W − 2.16)(H − 2.16) − 0.08·W·H = 22,828 um². With the core rounded to whole sites and an
even number of rows, the outline is 195.86 x 130.68 um.

The outline is now given to the floorplan, so that every level keeps this place in the core. The repair of the
replay links and of the reset crossings, which every level carries, added 211 um² to the scan netlist. Its 8,816 um²
start at 50.9% in this outline, against the 50% at which it was sized. Sizing it again would give 197.64 x 131.76
um, past the specification's outline area, and would move the pins, keep-out and bump sites of every level.

The keep-out is 8% of the outline, in the proportions 38 to 44 of the first estimate, snapped to sites and rows,
which makes it 42.07 x 48.87 um, 2,056 um² (x 149.74 to 191.81 um, y 77.76 to 126.63 um). It lies 4.05 um from the
north and east edges. The
rows stop two rows short of it above and below and 0.216 um short at its sides, so that no rail or tap straddles
its routing blockage.

The six SRAMs of a bank stand in a row, the even bank along the north edge and the odd bank along the south edge,
in a central band. Each SRAM faces a pin channel of 6 um, so the band is 6 x (8.36 + 6) = 86.16 um, centred on the
core from x 54.81 to 140.97 um, with 8.77 um left between its east end and the keep-out. The SRAMs keep a halo of
2 um, and the channels hold no rows. A channel of 6 um holds 166 vertical M3 tracks (36 nm pitch) and 125 M5
tracks (48 nm), which is room for the 208 pins with the M5 straps.

The SRAMs stand upright only (R0, MY and their flips), because their signal pins lie on the west edge of the
master. The clock and enable pins lie at its top, 25.7 um from the lower edge. The north row is R180 and the south
row MY, so the signal pins face east into the channels on both rows and the clock pins face the band, where their
drivers stand. The rows were first the other way round, with the clock pins toward the die edge and their drivers
25 to 28 um away, which gave the worst clock slew of the block (run record *First clock tree*).

The router reaches the M4 pins only on M4 tracks (48 nm pitch from an offset of 12 nm), and the rows are placed on
the row grid. Each row is therefore moved toward the band by less than one track pitch until its pins lie on the
tracks (run record *First route*), which puts the north row at y 100.952 um and the south row at y 1.104 um.

=============================  ========================================================================
region                         place
=============================  ========================================================================
capture and marker             west quarter and the west end of the band between the SRAM rows
even bank SRAMs                row of six along the north edge, R180, in the central band of 86 um
odd bank SRAMs                 row of six along the south edge, MY, in the same band
read buffers, arbiter, merge   between the SRAM rows, beside the SRAM pins, and on to the east
row state and pickers          south-east, below the keep-out
AXI slave                      south-east corner, beside the AXI pins
keep-out                       east of the north SRAM row, 41.96 x 48.60 um, 4 um from the north and
                               east edges
=============================  ========================================================================

The units are not fenced. The placement follows the data: the read buffers take the band between the SRAM rows,
because the 768 bits of read data from the SRAM pins enter them there, and the merge runs on to the issue-port pins.
The row state, which the rest of the block reaches only through narrow signals (fill slot, picks, eligibility and
the space count), is placed south-east below the keep-out. The first plan had these two the other way round, which
would have carried the read data across the row state. The README's picture shows the placed units.

The keep-out holds the core's thermal and droop sensor. It is a hard placement blockage with routing blockages on
M1 to M4.

=====  =======  ======================================================================
edge   pins     ports
=====  =======  ======================================================================
west   721      ``iss_*`` in, ``sched_*`` out
east   396      ``exe_*`` out, below the keep-out
north  48       ``ld_*`` and ``fill_*`` west of the band, ``clk`` and ``rst_n`` on M5 in the pin channel
                nearest the middle of the edge
south  147      ``s_axi_*``, ``axi_clk`` and ``axi_rst_n`` east of the band, ``scan_*`` west of it
=====  =======  ======================================================================

Signals route on M2 to M7 and clocks on M4 to M7. The global router keeps 25% of each layer from M2 to M5 in
reserve and 10% of M6 and M7. M6 is the only horizontal layer over an SRAM, and the nets from the capture unit to
the issue ports and the odd bank's read data cross the south row on it. With 25% kept on M6 and M7, the global
route overflowed by 79 tracks over the west end of that row, and with 10% it had none (run record *First route*).

Power grid
----------

M8 and M9 carry supply only. The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um every
5.4 um over the cells, M7 straps every 21.6 um, and M8 and M9 straps of 1.6 um every 5.4 um across the block. Over
each SRAM, within its halo, M5 straps of 0.216 um every 2.16 um cross its M4 supply pins, M6 straps every 5.4 um
take the current up to M7 straps every 4.32 um, and these join M8.

Sign-off counts each SRAM at 6.4 mW, its Liberty clock power (1.345 pJ for each edge of ``rclk`` and ``wclk``)
and the 1.2 mW of the limits together. The twelve SRAMs then draw 76 of the block's 102 mW, and the drop budget is
held at that power, not at the 1.2 mW first assumed. An SRAM draws 6.4 mW / 0.7 V = 9.1 mA. The 8.36 um width
holds four M5 straps of each rail, so each carries 2.3 mA, drawn evenly along its 28 um from the M4 pins. M5 of
0.216 um has 19.3 Ω/um x 0.024 / 0.216 = 2.14 Ω/um. Fed from one end, a strap of 28 um (60 Ω) would drop
2.3 mA x 60 Ω / 2 = 69 mV. With M6 straps every 5.4 um, each M5 segment is fed from both ends and carries
2.3 x 5.4 / 28 = 0.44 mA, so its drop is I·R/8 = 0.44 mA x 11.6 Ω / 8 = 0.6 mV, under 0.1% of 0.7 V.

The block is fed at bump sites on M9, which ``scripts/bumps.py`` writes into the sign-off configuration from the
M9 straps of the routed layout (``make bumps``). VDD and VSS bumps alternate on a 21.6 um checkerboard with both
rails in every row, 27 for each rail, and each bump feeds the nearest M9 strap at three points 6 um apart under
its 16 um pad. This pitch is finer than the 43.2 um first assumed and must be confirmed with the package.
``make check-bumps`` fails when the configuration no longer matches the layout.

The design is flat, so the whole 2% of each rail (14 mV) is its own, and static drop is judged at the workload's
power. The measured drops are those of run record *First sign-off*.

===============================================  =============  ========  ========
bump sites                                       M5 over SRAMs  VDD       VSS
===============================================  =============  ========  ========
43.2 um checkerboard, rows alternating           0.12 um        2.54%     4.37%
43.2 um checkerboard, six rows                   0.12 um        3.09%     3.30%
43.2 um checkerboard, six rows                   0.216 um       2.86%     3.08%
21.6 um checkerboard, both rails in every row    0.216 um       1.42%     1.49%
===============================================  =============  ========  ========

With the first bumps the worst points lay on the SRAMs, 8 to 10 mV worse than the cells around them, and the west
of the block lay far from any VSS bump. The wider straps took about 0.2 points off each rail and the finer bumps
the rest. The last row was measured with sign-off's drop script on the same powers, with M8 and M9 straps of 1.6 um
every 10.8 um.

The outline of the requeue RTL moved the bump rows by 0.27 um, and VSS then dropped 2.53% at an SRAM of the south
row (run record *Requeue*). Widening the VSS straps of M8 and M9 to 2.8 um in the same script gave 1.75%, so the
top straps set the drop. M8 and M9 allow at most 2 um of width and need 1 um of spacing once wider than 1 um, so
the straps became 1.2 um every 5.4 um, 22% of each layer for each rail in place of 15%. VSS still dropped 1.85%
against 1.20% on VDD. Each register file has the same via stack on both rails, carrying the same current, but at the worst
of them, ``u_sram_odd_3``, a VDD bump sits over the SRAM while its VSS current runs 12 to 20 um along M9 and M8. The straps are therefore
1.6 um wide at the same pitch, with 1.1 um of spacing, which gives 1.02% on VDD and 1.34% on VSS (run record
*Supply margin*).

Clocks, resets and modes
------------------------

=============  ======================  ==========================================================
clock          period                  notes
=============  ======================  ==========================================================
``clk``        1.0713 ns (933.4 MHz)   ratio-locked to the LPDDR5X-7467 command clock (933.375 MHz)
``axi_clk``    2.1426 ns (466.7 MHz)   divided by two upstream, rising with every second ``clk`` edge
=============  ======================  ==========================================================

Both clocks enter as ports, so the AXI port has its own clock at the boundary. The constraints declare ``axi_clk``
as generated from ``clk`` by two, so every path between the domains is timed as synchronous and needs no
synchronizer. This holds only while the two trees have the same insertion delay (see Clock tree).

Each reset is released through the two-flop ``rpq_reset_sync`` of its domain. Every other flop resets
synchronously, since the ASAP7 scan flop has no reset pin, and the clock-gate wrapper ORs the synchronized reset
into the enable so that gated flops see the edges that reset them.

A synchronizer's output rises asynchronously, so it reaches only the logic of its own domain, and each reset reaches
the other domain through flops of its own. The core reads ``LIMIT`` from the AXI register alone, which takes 0xFF at
the first ``axi_clk`` edge of an AXI reset. The AXI read path takes the core's reset state from ``reset_held``, a
``clk`` flop loaded from the core's synchronizer output at every edge, which outside a setup window is high exactly
in the cycles in which the core's registers hold their reset values. A flop that samples a reset inside its setup
window can settle either way, so for that one edge the other domain can see the old value, the reset value, or for
a register of several bits a mix of the two. *Replay queue interface*, sections Registers and Resets, gives what
the ports then show. The read-buffer entries, the stamp, links and
``far`` of each row and the output records have no reset branch. They are cleared through the data path that they
share, which is forced to zero in reset, to save a gate on every flop.

=======  ==================================================  ==========================================
mode     constraints                                         clocks
=======  ==================================================  ==========================================
func     functional                                          ``clk`` 1.0713 ns, ``axi_clk`` 2.1426 ns
shift    scan shift, ``scan_en`` = 1 by case analysis        both at 10 ns (100 MHz)
=======  ==================================================  ==========================================

Scan is full scan in 16 chains, each inside one clock domain, with chain 15 holding the AXI registers. Plain flops
are swapped for scan flops after the floorplan and the chains are stitched by location after a first global
placement. No chain ends on a synchronizer's first stage, and the synchronizer flops are not scanned. Clock gates
(ASAP7 ICG, test enable on ``scan_en``) sit on the shadow stages, the row-state groups, the read buffers, the output
register and the AXI registers.

Clock tree
~~~~~~~~~~

The tree is built at SS with its wires priced on M5, where they are routed, to a slew aim of 75 ps rather than to
the 150 ps limit of A0. The routed tree must stay under 90 ps at SS, because the B0 ECO must meet 100 ps with the
tree frozen. The worst clock slew came to 66.7 ps after the tree and 65.4 ps on the routed layout, both with
extracted parasitics (run records *First clock tree* and *First route*).

The SRAM clock pins are 25 fF each, and the tree builder would give the twelve SRAMs a tree of their own, clocked
well before the registers. They are therefore taken off the clock before the tree is built. Afterwards each SRAM
gets a BUFx16f driver on the row next to its clock pins, fed from the net that feeds the nearest leaf buffer of the
core tree, so the SRAMs are clocked with the registers around them. The drivers of those nets are sized up to
BUFx16f as well, to keep their slew within the aim.

The ``axi_clk`` tree holds 72 registers and comes out about 150 ps shorter than the core tree. BUFx4 delay
buffers are added at its root until its mean latency is within 10 ps of the core's, and six are needed. Timing is
repaired at SS and FF only after the tree, once the port budgets follow it.

=====================================  ======================
latency at SS, placement parasitics    mean (range)
=====================================  ======================
core registers                         244 ps (228 to 257)
SRAM clock pins                        248 ps (235 to 261)
``axi_clk`` registers                  241 ps (235 to 247)
=====================================  ======================

Timing
------

Setup is closed at SS (0.63 V, 100 C) with 32 ps of setup uncertainty and 5% OCV on cells and nets, and hold at SS
and FF with 5 ps (10 ps in B0). The maximum transition is 150 ps in A0 and 100 ps in B0. The layout uses LVT and SLVT
cells only. SLVT is held to 35% of the cells and hold buffers under 8% of the cell area.

Hold buffers are LVT, not RVT as first planned. The flow and the B0 ECO load only the LVT and SLVT libraries, so that
every corner's timing and every hand-off view rests on two thresholds. An RVT buffer delays more and would take fewer
cells, but the LVT hold buffers already stay at 6.4% of the cell area, under the 8% bar, in both revisions.
The flow repairs setup and hold at both corners with margins of 10 ps and 15 ps.

Port budgets count from the mean clock arrival at the port registers. What is left inside is the period less the
budget and the setup uncertainty, before the register's own setup or clock to output.

===========  =====  =======  ==================  ===========================================================
ports        edge   budget   left inside         path inside
===========  =====  =======  ==================  ===========================================================
``iss_*``    west   430 ps   609 ps              wire to the input register
``ld_*``     north  590 ps   449 ps              wire to the result register
``fill_*``   north  480 ps   559 ps              wire to the fill register
``sched_*``  west   540 ps   499 ps              clock to output of the stall and lane registers, wire
``exe_*``    east   480 ps   559 ps              clock to output of the output register, wire
``s_axi_*``  south  1070 ps  1,041 ps            wire to and from the AXI registers, on ``axi_clk``
===========  =====  =======  ==================  ===========================================================

The SRAM has 218 ps clock to output and 50 ps setup and hold, which the 10% derate makes 240 ps and 55 ps. The
read data is registered in the read buffer, which leaves 1,071 − 240 − 32 = 799 ps for the wire to it, so the 480 ps
output budget meets a flop and not the SRAM. The pick path has 1,071 − 55 − 32 = 984 ps from the row-state flops to
the SRAM address pins. The other tight paths are the fill-to-announce path in C1, the mark from a registered miss
across the ancestor sets in one cycle, and the 648 entry compares in stage 1 with the entry marking behind them.

On the routed layout sign-off measured +72.6 ps of setup slack at SS and +8.7 ps of hold slack at FF, which also
covers the 10 ps hold uncertainty of B0 with 3.7 ps to spare (run record *First sign-off*). The layout has 8,456
hold buffers, 6.4% of the cell area, and 1,344 SLVT cells, 1.8% (run record *First route*).

Verification
------------

The specification and a cycle-level reference model in SystemVerilog come before the RTL. The self-checking
top-level testbench is written from *Replay queue interface* by an engineer other than the RTL's author. It acts
as the scheduler and the memory system, uses the reference model as its scoreboard, and runs in two and four
states.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - run
     - case
     - finding
   * - ``+test=workload``
     - sustained mixed traffic, the four figures, activity for power
     - none
   * - ``+test=dependent_chains``
     - chains two and three deep, miss at every offset 0 to 9, 36 operations marked in one cycle
     - DR-1, R2-6
   * - ``+test=second_miss``
     - replayed load misses again, with a consumer queued, a producer marked again, rows in the read buffers,
       a picked row returned to the queue
     - DR-2, R2-2, R2-3, R3-1
   * - ``+test=fills_under_issue``
     - fills under full issue, every issued operation seen exactly once
     - DR-3
   * - ``+test=many_eligible``
     - many rows eligible on one fill, in one bank and split, consumer row eligible first
     - DR-4, R2-1
   * - ``+test=own_port``
     - replay on the own port, eligible rows with overlapping slots
     - DR-5
   * - ``+test=queue_full``
     - queue full with the head waiting, second miss, new issue and replay needing space
     - DR-6, R2-4
   * - ``+test=early_fill``
     - fills one to four cycles after their miss, fill and reuse of a slot in one cycle
     - DR-7
   * - ``+test=resets``
     - each reset alone in mid-traffic, access in the first cycle after each
     - DR-8
   * - ``+test=axi``
     - registers, responses, simultaneous read and write, effect of ``LIMIT``
     - none
   * - ``+test=random``
     - random traffic with ``+seed=N``
     - none

The workload run prints four figures, whose goals are the bounds in *Replay queue interface*, section Latencies.

===========================  ============================================================================
figure                       measured
===========================  ============================================================================
``capture_ops_per_cycle``    operations captured per cycle, six valid slots each cycle and no miss
``replay_ops_per_cycle``     replayed operations per cycle from the first to the last of a drain of full
                             rows, ``LIMIT`` at 255
``cancel_latency_cycles``    worst cancel latency as the interface defines it
``fill_to_replay_cycles``    worst cycles from a fill to the first released operation, under the stated
                             conditions
===========================  ============================================================================

Two Murphi models, one of the messages and one of the pick and reinsertion pipeline, check the replay rules before
the queue and arbiter RTL, and ``make model`` runs them. *Replay rule models* gives their sizes, omissions and
findings, and each counterexample becomes a directed testbench case.

Random seed 100 (``make probe-seeds``) found a reader row that was picked before its producer row was marked again
and rewritten in place, and then left beyond the reach of the entry compares. The requeue bit above is the fix,
R3-1 of *Replay queue design review*.

The RTL is frozen at commit 34e6480, the requeue fix. From then on an RTL change needs a reason from a report, a
review finding or a failing test, and coverage runs in CI.

Sign-off
--------

Sign-off is the ``signoff`` command with ``signoff/rpq.toml`` for A0 and ``signoff/rpq_b0.toml`` for B0. Both
include the locked ``signoff/rpq.limits.toml`` and ``signoff/rpq_common.toml``, which holds what the revisions
share: the SRAM views, the reset crossings, the scan ports inserted in layout, the unread AXI inputs and the bump
sites. The command judges function, logic, timing in both modes at the slow and fast corners, layout, static drop,
DRC and LVS. The design is flat, so no script of flat timing across levels is needed.

The project's own checks cover the targets that the command does not measure. Each is a make target, and each has
a twin of the same name ending in ``-bad`` that must fail on the broken input given, except the seed probe, which
has no twin. It was seen to fail at seed 100 on the RTL before the requeue bit (commit 219829d). ``make checks``
runs the first four with their twins.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - target
     - passes when
     - broken input of the twin
   * - ``check-scan``
     - every chain traced through the routed layout runs from ``scan_in`` to ``scan_out`` in one clock domain,
       and a pattern shifted through every chain in four-state simulation comes out intact
     - the scan input of one flop left open
   * - ``check-xprop``
     - no control output is unknown after both resets, starting from unknown registers, and through 700 cycles of
       traffic after them
     - an RTL copy whose ``s_axi_bvalid`` register has lost its reset
   * - ``check-cells``
     - SLVT cells are at most 35% of the logic cells and hold buffers under 8% of the cell area
     - every LVT cell made SLVT, and every hold buffer made BUFx16f
   * - ``check-clocks``
     - at SS with extracted parasitics, the port registers of each clock lie within 5% of its period (at least
       30 ps) of the mean of their own group and of all its registers, and no clock pin's transition exceeds 90 ps
     - every second leaf buffer of the trees made the smallest delay cell
   * - ``check-floorplan``
     - on the placed layout, the outline is 3:2, utilization is 48 to 56%, the keep-out is 8% of the outline with its routing
       blockages and lies 4 um from the edges, the SRAMs stand R180 in the north row and MY in the south, the
       ports are on their edges, no signal is above M7, and the 16 chains each stay in one domain
     - an SRAM turned R90
   * - ``check-bumps``
     - the bump sites of the sign-off configuration are those that ``scripts/bumps.py`` derives from the routed
       layout
     - the first bump moved
   * - ``b0-disturbance``
     - the B0 layout keeps to the disturbance limits of the B0 ECO
     - one cell moved 3 um
   * - ``views-check``, ``views-check-b0``
     - every hand-off view of the revision reads back in the tool that uses it, and the netlist timed at SS with
       the hand-off SPEF lies within 10 ps of sign-off's setup slack
     - ``views-check-bad``: the A0 SPEF with every capacitance doubled
   * - ``cell-breakdown``
     - every instance of both routed layouts falls in exactly one class, and the classes sum to the DEF's count
     - an instance of an unknown name and master added
   * - ``probe-seeds``
     - the random test passes at seeds 3, 10, 26 and 100, beyond the seeds 1 and 2 of sign-off
     - none, seen to fail at seed 100 on the RTL of commit 219829d

CI runs on every landing and aims at 20 minutes (``make ci``). It runs ``signoff run signoff/rpq.toml --only
lock,design,bench,coverage,mutants``, the flow through placement with its stage checks in both modes, an
equivalence proof of the placed netlist against the RTL, ``signoff run --early`` on the placed DEF, the floorplan
check, and the failing twins of the floorplan and stage checks. The stage checks fail on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. ``make signoff`` rebuilds
both revisions from a clean checkout to GDS with the hand-off views, runs the command on each under the release
bars and then every own check above. Each miss stands in ``signoff/pending`` with its figure until it is fixed.

B0 ECO
------

B0 adopts the revised fast-corner hold guidance, which raises the hold uncertainty to 10 ps, and the aging
transition rule, which lowers the transition limit to 100 ps. A0 RTL and scripts stay as they are, so the build
remakes the A0 database, and ``make b0`` runs the ECO on it. A0 already meets the new hold uncertainty (see
Timing), so the ECO is driven by the transition limit.

=============  ===========================================================================================
rule           limit
=============  ===========================================================================================
frozen         clock tree, SRAMs, ports, pins and outline
disturbance    at most 4% of the instances added or resized (about 3,000 of the 75,659 cells of A0), no
               instance removed, no existing cell moved more than 2 um
setup          slack not negative
SLVT           at most 35% of the cells
logic          equivalent to the unchanged RTL, changed only by sizing and buffers
=============  ===========================================================================================

The ECO script reads the routed A0 database at both corners with the B0 constraints and the parasitics extracted
from its wires, and reports setup, hold and transition before it starts. Every clock net, every driver on one and
every SRAM is marked as not to be touched. The fill is removed and an incremental global route is opened.

Transition is repaired first, 5% inside the limit, because sign-off's extraction reads slews up to 1% above the
router's. Hold is then repaired with setup kept non-negative, against a margin of −0.01 ps. A margin just under
zero fixes only true hold misses. With a margin of zero or more the repair also pads every endpoint that meets
hold narrowly, which on the first B0 run touched 3.99% of the instances with no miss to fix. The repair runs with
2.5 ps more hold uncertainty than the B0 constraints, because sign-off's extraction once found a scan path 1.8 ps
shorter than the router's did (run record *Requeue*), and the reports after it use the constraints' 10 ps.

Every cell that kept its name and master is locked, and the new and resized cells are legalized within 2 um. The
wires of every net that reaches a new or resized cell are removed, and those nets alone are routed again, globally
and in detail. The fill is put back, and the layout is extracted and reported again. The flow's report and GDS
steps then run on the result as a variant of the A0 flow, so B0 has the same reports and a GDS of its own.

``scripts/eco_disturbance.py`` compares the placed instances of the B0 layout with those of A0, leaving out taps,
fill and decap, and fails when the disturbance limits are exceeded (``make b0-disturbance``). It is seen to fail
on a copy of the layout with one cell moved 3 um.

The B0 configuration of sign-off has the same limits, its own constraints with 10 ps of hold uncertainty, and a
transition limit of 100 ps. Its ``[frozen]`` table starts from the routed A0 layout and keeps the logic, the clock
tree, the ports, the pins and their order, and the outline. The ECO changes no RTL, so the A0 synthesis netlist
stays the reference for equivalence and no patch is applied. A frozen tree can meet 100 ps only if A0 already
does, so ``make check-clocks`` holds the A0 tree to 90 ps.

1.0 GHz grade
-------------

The 1.0 GHz grade (``rpq_1ghz``) is a second full layout of the RTL frozen at commit 34e6480, for cores that run at
1.0 GHz. It keeps A0's outline (195.86 x 130.68 um), pins, keep-out, power grid and bump sites, so that either grade
fits the same place in the core. ``axi_clk`` is still divided by two upstream and timed as synchronous with
``clk``. The grade takes the B0 hold and transition rules from the start.

==================  =========  =========  ===========
rule                A0         B0         grade
==================  =========  =========  ===========
``clk``             1.0713 ns  1.0713 ns  1.000 ns
``axi_clk``         2.1426 ns  2.1426 ns  2.000 ns
shift clocks        10 ns      10 ns      10 ns
setup uncertainty   32 ps      32 ps      32 ps
hold uncertainty    5 ps       10 ps      10 ps
OCV                 5%         5%         5%
maximum transition  150 ps     100 ps     100 ps
==================  =========  =========  ===========

Budgets
~~~~~~~

The port budgets are the specification's, unchanged, because the delays of the neighbouring units at the same corner
do not shrink with this block's clock (review finding SG-1). The period is 71.3 ps shorter than A0's, so every
``clk`` path, internal or at a port, has 71.3 ps less than in A0. On ``axi_clk`` the 1,070 ps budget leaves 930 ps of
the 2,000 ps period to the block, against 1,072.6 ps in A0, so every AXI port path has 142.6 ps less. What is left
inside is the period less the budget and the 32 ps of setup uncertainty, as in section Timing.

===========  =======  ===========  ===========
ports        budget   clock        left inside
===========  =======  ===========  ===========
``iss_*``    430 ps   ``clk``      538 ps
``ld_*``     590 ps   ``clk``      378 ps
``fill_*``   480 ps   ``clk``      488 ps
``sched_*``  540 ps   ``clk``      428 ps
``exe_*``    480 ps   ``clk``      488 ps
``s_axi_*``  1070 ps  ``axi_clk``  898 ps
===========  =======  ===========  ===========

At 1.0 ns the SRAM read data has 1,000 − 240 − 32 = 728 ps for the wire to the read buffer, and the pick path has
1,000 − 55 − 32 = 913 ps from the row-state flops to the SRAM address pins.

Netlist and outline
~~~~~~~~~~~~~~~~~~~

The grade is laid out from A0's own synthesis netlist, with 8,605 um² of scan cells and 2,809 um² of SRAM, so A0's
outline keeps the 50% starting utilization. The outline is given to the grade's floorplan and not derived from the
netlist, because a netlist grown by synthesis at the faster target would size a larger die, on which the pins,
keep-out, straps and bump sites no longer match A0 (review finding SG-2). A netlist synthesized for 1.0 ns could
replace A0's only if its scan cells stayed within those 8,605 um². The grade takes its speed in layout instead, by
the choice of threshold and size, by placement and by repair.

Constraints and settings
~~~~~~~~~~~~~~~~~~~~~~~~

The grade has one constraint file for each mode (``constraints/rpq_1ghz_func.sdc`` and
``constraints/rpq_1ghz_shift.sdc``), arranged like A0's. The scan ports are timed at half the period of their
chain's clock, which is 500 ps on ``clk`` and 1,000 ps for chain 15 on ``axi_clk``. Each asynchronous reset is
bounded to one period of its clock (1,000 ps for ``rst_n`` and 2,000 ps for ``axi_rst_n``).

The grade runs A0's flow and hooks. It differs only in the settings of ``flow/config_1ghz.mk``: the constraints, the
given outline and pins, two repair margins and the buffering of timing-driven placement. The Makefile builds it into build/rpq_1ghz when ``GRADE=1ghz`` is given
(``make GRADE=1ghz final``, for example).

=========  ======  ===========  ===========
repair     A0      grade 1.1    grade 1.2
=========  ======  ===========  ===========
setup      10 ps   10 ps        10 ps
hold       15 ps   5 ps         11 ps
slew       none    5%           10%
=========  ======  ===========  ===========

Release 1.2 raised the hold and slew margins to keep a reserve for metal-only fixes (section Spare cells). In
release 1.1 hold was repaired with 5 ps of margin over the 10 ps uncertainty. A0's flow repaired to 15 ps over its 5 ps, and
sign-off read 2.9 ps less at FF (+12.1 ps), so 5 ps covers the difference between the router's timing and
sign-off's. A0's 15 ps also padded paths that already met, and A0 ended with 8,460 hold buffers, 6.44% of the cell
area (run record *Release 1.0*). Slew is repaired 5% inside the 100 ps limit, because the routed wires add to what
placement estimates. The B0 ECO repaired at the same margin, and sign-off read 94.9 ps on B0 (run record
*Release 1.0*).

Timing-driven placement weights nets by slack but keeps none of the buffers of its own repair passes. On the grade's
first layout those passes, run while the cells still moved, left 19,749 buffers and 57.8% placed utilization, where
one repair of the finished placement meets the same limits with about 10,600. Setup repair after the clock tree then
buffers for timing. The grade's pins are A0's: the floorplan places them from A0's pin placement, so the flow places
none of its own, and the grade's build needs A0's placement first. The layouts that led to these settings are in run
record *1.0 GHz grade*.

A0 at 1.0 GHz
~~~~~~~~~~~~~

Before any layout of the grade, sign-off's slack and electrical checks were run on A0's routed layout with the
grade's constraints (commit 703d953). Setup at SS missed by 1.9 ps on one endpoint of 34,666, in the replay counter
(``u_arbiter.exe_replay[0]`` to ``u_arbiter.replay_count[31]``). Hold at FF met by 7.1 ps with the 10 ps
uncertainty, and 140 pins exceeded the 100 ps transition limit at SS, the worst at 144.7 ps. The worst slack of each
class of path is given below. Every port path keeps more than 70 ps, and the tight paths are inside the block.

===============================================  ===========
path                                             setup slack
===============================================  ===========
replay and stall counters                        −1.9 ps
queue head and tail pointers                     +9.9 ps
requeue bookkeeping in the arbiter               +11.5 ps
output register to the capture stage             +17.0 ps
marker from the ``ld_*`` results, inside         +33.9 ps
marker from the ``ld_*`` results, from the port  +72.8 ps
picker to the SRAM address                       +94.2 ps
output register to the ``exe_*`` ports           +127.4 ps
fill fan-out from ``fill_*``                     +241.1 ps
SRAM read to the read buffer                     +492.2 ps
AXI ports                                        +624.2 ps
===============================================  ===========

These figures and those of the grade's own layout are in run record *1.0 GHz grade*.

Sign-off
~~~~~~~~

The grade is signed off with ``signoff/rpq_1ghz.toml``. It includes the grade's locked limits and
``signoff/rpq_common.toml``, which holds the register-file views, the reset crossings and the bump sites that the
levels share. Its design file, ``design_1ghz.json``, gives periods of 1.0 ns and 2.0 ns, so the workload's power
and static drop are judged at the grade's speed (review finding SG-3). The synthesis netlist of the configuration
is A0's, so equivalence is proved against the same RTL.

``make signoff`` runs the grade beside A0 and B0. While rows of the grade stand in ``signoff/pending``, the grade is
run without the release bars and must end in SIGNOFF OPEN, so that one run still judges every level and runs every
own check (review finding SG-4). A0 and B0 keep the release bars. The SPEF views of every level are written at each
corner from the extraction that sign-off uses (review finding RV-2). A0 and B0 keep their layouts and recorded
figures, and only their SPEF views change.

Spare cells
-----------

The grade has not gone to tapeout, so its base carries spare cells from release 1.2 on, and a fix after tapeout can
be made on the metal layers alone. A0 and B0 carry none and keep their layouts.

The spares stand in clusters of one mix, chosen so that a small fix of a cone of logic, a missed enable or an added
pipeline bit can be built anywhere from the cells at hand.

==================  ========  =============  ==============================================================
cell                per       master         use in a fix
                    cluster
==================  ========  =============  ==============================================================
inverter            2         INVx2          polarity, small repeater
NAND2, NOR2         2 each    NAND2x1, NOR2  any function in two levels
AOI22, OAI22        1 each    x1             and-or and or-and terms, inverted
AO21                1         AO21x1         an OR into an existing term
XOR2                1         XOR2x1         parity, compare
2:1 mux             1         AO22x1         ASAP7 has no mux cell, so an AO22 with one of the inverters
buffer              2         BUFx4          repeater on a long wire, medium drive
scan flop           1         SDFHx1         a pipeline bit, already clocked and scanned
tie cell            1         TIELOx1        holds every spare input low
==================  ========  =============  ==============================================================

A cluster holds 15 cells, 1.76 um² in two rows 3.3 um wide. The clusters stand on a grid of 8 columns by 5 rows over
the core, a pitch of 24.2 by 25.7 um, at the centre of each tile. The largest Manhattan distance from a cell to the
centre of its tile is half of each pitch added, 12.1 + 12.9 = 25 um, which is the reach that a fix may need to wire
to the nearest cluster. A grid point that falls in the keep-out, in a register-file row or its pin channel, where
there are no rows, moves to the nearest place with room for a cluster, which lies in the strips beside the keep-out
and the register-file rows. Twelve of the 40 points move, by 8.7 to 17.7 um, so the reach near them stays within
the 25 um (review finding MO-4). The 40 clusters hold 600 cells, 0.72% of the grade's 83,194 cells, and 70.6 um² of
area.

Spare cells are created once global placement has spread the logic, at fixed places, and the second placement and
every legalization after it work around them. Each cluster's tie cell holds every gate input and the flop's D low,
and gate outputs are left open. A spare flop is clocked by the clock of most of the 16 registers nearest to it, which
on this base is ``clk`` for all 40, and joins the scan chain of that clock after the nearest register of the domain, so that a fix that uses it rewires only D and stays fully scanned (review finding MO-3). Spare gates and tie
cells are dont_touch from creation, and spare flops from the end of clock-tree synthesis, since the tree builder
stops on a register that it may not touch (review finding MO-2). The cell breakdown counts the spares as a class of
their own, and the hold-buffer share, the SLVT share, the utilization and the scan chains include them.

A metal fix cannot add a hold buffer, so the base keeps a reserve: hold at FF at least 5 ps over the 10 ps
uncertainty in sign-off, and a worst transition of at most 95 ps (review finding MO-1). Hold is repaired 11 ps over
the uncertainty, because sign-off read 3.6 ps less than the repair's aim on the first base with spares, and slew
10% inside the limit. Port buffers that global placement pulls more than 10 um from their pins are put back beside
them before repair, because the port's own wire cannot be buffered, and on the first base with spares one input
wire of 67 um read 109.5 ps. The layouts are in run record *Spare cells*.

Metal-only revision
-------------------

``rpq_1ghz_m1`` is the first metal-only revision of the grade. STATUS bits 23:16 report the marker's
outstanding-slot register, so that software can name the fill that a waiting queue needs (*Replay queue interface*,
section Registers). Nothing else changes. The RTL change and the testbench's are patches in eco/, which make applies
to copies (``make m1-src``), so that A0, B0 and the grade still build from the released sources.

``eco/m1.tcl`` works on the grade's routed database and uses spare cells and nets that exist. It finds by query the
eight slot registers (``u_marker.outstanding_q``), the eight read-data registers (``u_axi.s_axi_rdata[23:16]``), the
synthesized select of a STATUS read outside an AXI reset and the core reset that the read path sees. The select is
the net among the inputs of the gate in front of read-data bit 8 that a two-input gate drives from the AXI reset and
the address decode and that reaches no read-data bit outside 15:8, and its polarity follows from that gate. The core
reset is ``u_arbiter.reset_held``, the ``clk`` flop from which the read path takes it, so the change makes no
crossing of its own (review finding RR-4). The three clusters nearest the read-data registers take the gates. The
nearest makes the read enable from the select and the reset, and its complement, and drives both to the three
through its two buffers, so that the new bits read 0 whenever bit 0 reads 1 (review finding MO-5) and the select's
and the reset's nets gain one short branch each. With an active-low select the enable is a NOR2. With an active-high
one its complement needs a NAND, and the cluster's nand2 set below takes both NAND2s, so the AOI22 stands in with its
second pair held low by the tie cell. Each slot is ORed into the old read data by one of three gate sets.

======  =================================  ============================================================
set     cells                              function
======  =================================  ============================================================
ao21    AO21                               (enable & slot) | old
xor2    NOR2, XOR2                         old ^ (enable & slot), an OR because old is 0 when enabled
nand2   NAND2, NAND2, inverter             nand(nand(enable, slot), ~old)
======  =================================  ============================================================

The old read data is 0 whenever the enable is high, because it decodes another word. The third cluster lies more
than 25 um from the registers and drives their D pins through its buffers. The four-pin AO22 is not used, because
beside a used XOR2 its pins left the router no access between the held wires.

The slot registers lie in the marker in the west quarter and the read-data registers in the south-east corner,
about 200 um apart. Each slot register drives the marker through a repair buffer, which carries the same value with
more drive, so each slot is tapped on that buffer's output by the free buffer nearest to it, and the registers' own
nets are not touched. The reset is tapped on the flop's own net, or, where that net has no room for one more branch
(at most 60 ps), on the nearest net of its buffers that has. Every tapped signal reaches its
gates through repeaters on the shortest chain of clusters in which a buffer drives at most 55 um and an inverter at
most 35 um, each repeater counting as 15 um of wire, and the chain ends with the polarity that its gates want.
With 100 um between repeaters their inputs read up to 103 ps in the placement estimate, and an inverter that drove
49 um read 97 ps once routed. A cluster gives repeaters its buffers and its second inverter only, because the first
inverter abuts the tie cell, and with both inverters of one cluster in use the router found no access to their pins.

The router moves neighbouring wires and clock trunks even when they are marked fixed. ``eco/m1_route.tcl`` therefore
reads the patched layout in a session of its own, turns every net that the change does not touch into a special net
whose wires become special shapes, routes the changed nets, and ``eco/m1_splice.py`` puts their routes into the
patched layout. Every other statement of that layout is the base's. The report stage and the GDS of the flow then
run on it as variant m1 of the grade. ``scripts/compare_wires.py`` compares every held net, the supply nets, the
cells and the pins with the base (``make m1-wires``).

The revision is signed off with ``signoff/rpq_1ghz_m1.toml``, which includes the grade's locked limits. Its design
file names the patched copies, and its synthesis netlist is the patched RTL's, synthesized with A0's settings, so
equivalence is proved against the patched RTL. Its [frozen] table keeps, against the grade's routed layout, the
base layers (every cell of the base in its place), the clock tree, the ports, the pins and their order and the
outline, and lists V7, M8, V8 and M9 under layers, because the base-layer comparison sees cells alone and the
supply grid above M7 must not change either (review finding MO-6). Every target of the grade holds at 1.0 GHz.

C0 stepping
-----------

C0 (``rpq_c0``) is the next full-layer stepping of the 933 MHz part, laid out afresh to recover the power and area
that A0 left. It is a drop-in for A0: the same outline, pins and pin order, keep-out, power grid and bump sites, the
specification's port budgets, A0's clocks, and B0's hold and transition rules from the start. It carries the
grade's spare-cell grid and its reserve for metal-only fixes. A0, B0, the grade and the revision keep their
sources and layouts.

==================  =========  =========  =========
rule                A0         B0         C0
==================  =========  =========  =========
``clk``             1.0713 ns  1.0713 ns  1.0713 ns
``axi_clk``         2.1426 ns  2.1426 ns  2.1426 ns
shift clocks        10 ns      10 ns      10 ns
setup uncertainty   32 ps      32 ps      32 ps
hold uncertainty    5 ps       10 ps      10 ps
maximum transition  150 ps     100 ps     100 ps
spare cells         none       none       40 clusters
==================  =========  =========  =========

C0 uses B0's constraint files (``constraints/rpq_func_b0.sdc`` and ``constraints/rpq_shift_b0.sdc``). Its RTL is
the released RTL with ``c0/rtl.patch`` applied to a copy (``make c0-src``), and it is synthesized with A0's
constraints. B0's 100 ps limit added about 1,000 buffers (91 um²) on synthesis's fan-out estimates, where the
layout's repair meets the limit on real wires.

Gated register-file clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts 76.8 mW of B0's 96.5 mW in the twelve register files, because each charges 1.345 pJ on every edge of
``rclk`` and ``wclk``, and both ran on ``clk`` in every cycle. A row is written only when it leaves the shadow with
a mark, and read only when it is picked. C0 therefore gates each bank's ``wclk`` and ``rclk`` through a clock gate of
the existing wrapper (test enable on ``scan_en``, reset opening the gate), four gates in all, and ``rpq_sram`` takes
the two clocks apart.

=====================  ======================  =======================================================
gate                   enable                  pins
=====================  ======================  =======================================================
``u_even_write_gate``  ``even_write``          ``wclk`` of ``u_sram_even_0`` to ``u_sram_even_5``
``u_odd_write_gate``   ``odd_write``           ``wclk`` of ``u_sram_odd_0`` to ``u_sram_odd_5``
``u_even_read_gate``   ``even_read_open``      ``rclk`` of ``u_sram_even_0`` to ``u_sram_even_5``
``u_odd_read_gate``    ``odd_read_open``       ``rclk`` of ``u_sram_odd_0`` to ``u_sram_odd_5``
=====================  ======================  =======================================================

The write gates take the register files' own write enable. The picker's valid is one of the block's long paths and
would have to settle at the gate's clock pin, earlier than the register files' enable check by the gate's insertion,
so the read gates take a flop of their own instead. ``even_read_open`` is loaded with ``next_eligible_even``, the OR
of the bank's next eligible rows, which is the value that the eligible register itself takes. In every cycle it
equals the OR of the bank's eligible rows, and the picker can read only an eligible row, so the gate is open at
every edge with a read, the first read after a fill included (review finding PC-1). It is also open in cycles in
which the bank has an eligible row and its read FIFO is full, which costs idle edges and no function. A gated edge
changes no stored or read value, because a register file with its enable low neither writes nor changes its read
data. The locked testbench passes on the patched RTL, and fails on a copy whose read gates take the previous
cycle's eligibility (``make c0-twin-bench``).

Gated marker registers
~~~~~~~~~~~~~~~~~~~~~~

With the register files gated, about 1,700 registers still saw an edge in every cycle while their outputs changed
in under 2% of the workload's cycles. Most of them are the shadow marker's per-age registers, which hold zeros while
no missed load has marked an op in the shadow. C0 gates them through eight more gates of the wrapper, each enabled
by a term computed from registers outside the one-cycle mark chain, so that no enable waits on it.

The marker counts ages from stage 1: age 0 is stage 1, ages 1 to 4 are stages 2 to 5, and ages 5 to 9 are left
rows 1 to 5. The register of age a holds the mark or mask of the op at that age, and the cancel lane of age a is
loaded in the cycle that the op at age a is newly marked.

========================  ==========================================  ================================================
gate                      registers                                   open while
========================  ==========================================  ================================================
``g_age[1].u_gate``       marks and masks of age 1, cancel lanes of   an op at any age from 1 to 9 is marked, a miss
                          age 0                                       is registered or in the history, an op's poison
                                                                      meets an outstanding slot, or an op is requeued
``g_age[a].u_gate``,      marks and masks of age a, cancel lanes of   an op at age a - 1 or a is marked, or a miss is
a = 2 to 5                age a - 1 and their valid bits              registered
``u_left_gate``           marks and masks of ages 6 to 9              an op at any age from 5 to 9 is marked
``u_history_gate``        valid bits, tags and live bits of the miss  a miss is registered or in the history
                          history
``u_ancestor_gate``       the ancestor sets                           an entering op reads a producer at ages 1 to 3,
                                                                      or a set is held
========================  ==========================================  ================================================

Each enable holds because of three facts of the marker. A mask holds slots only of a marked op, since every slot
that enters a mask enters with a mark. A cancel lane holds a tag only in the cycle after its op was marked, and a
mark moves on to the next age with its op. A history tag is non-zero only for a valid entry. A closed gate therefore
holds zeros that its registers would load again. The history's slot registers stay on the free clock, so that every
register holds the value it would hold without the gates. ``make c0-gate-proof`` proves this by k-induction on the
marker with every gate open (``c0/open_clock_gate.sv``): wherever a gate would be closed, each register behind it
loads the value it holds. The twin, whose ages 2 to 5 leave the registered miss out of their enables, fails in the
second cycle after reset (``make c0-gate-proof-bad``).

The queue's eligible and head registers and the arbiter's recent rows and flight registers also change in under 2%
of cycles (about 0.4 mW in all). Their change is decided by the same cycle's pick or merge, at the ends of the
block's longest paths, so a gate would need an early superset of its own, as the read gates have. They stay on the
free clock.

Register-file clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

A0's tree hooks take the register-file pins off the clock and drive each register file from a buffer on a leaf net,
with ``rclk`` and ``wclk`` joined, which would ungate C0 (review finding PC-2). C0's hooks keep each pin behind its
bank's gate. Before the tree, ``flow/c0_tree_prepare.tcl`` takes the four gates off the clock, so that the tree
builder neither balances them as sinks nor builds trees behind them, and A0's preparation then takes the
register-file pins off their gated nets. After the tree, ``flow/register_file_clocks.tcl`` places each gate in the
row beside its bank, at the middle of its pins, and drives the six pins through two BUFx16f, each at the middle of
three register files. The six pins take 150 fF, on which the kit's strongest buffer, BUFx24, has a transition of
129 ps at SS in its Liberty table, so one driver cannot keep them within the 100 ps limit (review finding PC-6).
The gate cell is sized up from the wrapper's ICGx1 to ICGx4, because ICGx1 took about 140 ps to carry the edge to
the two drivers.

Each gate is then fed from the tree net, with up to six BUFx2 in front of it, that lands its pins nearest the middle
of A0's register-file range of 235 to 261 ps at SS, so that their 50 ps hold is met as in A0 and not by hold buffers.
The hook tries every net above the leaves and the six nearest leaf nets on the placement estimate, gives each the
count of delay buffers that would centre its pins, measures the four best with that count and one more and one fewer,
and keeps the best. The tree offers nets about 100 ps apart near the root, which the delay buffers bridge. The
final report gives, for each gate, the latency of its pins, its clock pin's arrival and its enable's setup and hold
slack, and the floorplan check fails unless every ``rclk`` and ``wclk`` traces to its own bank's gate and the two
clocks of a register file are on different nets (``make GRADE=c0 c0-check-floorplan-routed``).

Scan order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

In the grade's base 6,650 of 9,640 hold buffers protect a scan input (review finding PC-4). The chains are cut by
location at the first global placement, while the tree's leaves follow the final placement, and a link between two
leaves with a few picoseconds of skew falls under the 10 ps uncertainty. ``flow/scan_order.tcl`` orders each chain
again in C0's post-tree hook. A chain keeps its flops, so its clock domain, and its first and last flop, because the
port buffer on ``scan_out`` may not be touched (review finding PC-3). Between them the flops go leaf net by leaf net,
the nearest group next, and within a group by nearest neighbour. Gated flops hang on the nets behind their own gates,
so they form groups of their own. The order runs before the spare flops become dont_touch, and hold is repaired after
it. The chain count, the domain of each chain and the scan ports are A0's.

Expected power
~~~~~~~~~~~~~~

A register-file clock pin costs 2 x 1.345 pJ x 933.4 MHz = 2.51 mW when it runs in every cycle, and each register
file adds the 1.2 mW of the limits. With the gates, a pin costs its gate's duty times that. The workload's duty was
measured on the patched RTL before layout (run record *C0 register-file gate duty*): 3.3% and 3.4% for the read
gates and 3.2% for both write gates, so the twelve register files come to about 18.5 mW in place of 76.8 mW. With
B0's 19.7 mW of logic, clock tree, registers and wires, C0 is expected at about 38 mW, against the goal of at most
64 mW. The goal holds for a duty of up to 46% on all four gates. The figure is an estimate, because the register-file
Liberty is typical-only and its clock power is unconditional.

The marker's gates were measured the same way (run record *C0 register-file gate duty*, section Marker gates): 33%
at age 1, 10% to 15% at ages 2 to 5, 21% for the left rows and for the history, and 54% for the ancestor sets. A
register clocked in every cycle with an output that rarely changes cost about 1.2 µW in C0's first layouts (run
record *C0 layout*, section Power by group), so the 1,125 registers behind these gates save about 1.0 mW, and C0 is
expected at about 37.2 mW.

Area budget
~~~~~~~~~~~

The standard-cell area must not exceed A0's, which is 10,866 µm² in A0's layout from the RTL with the repaired
replay links and reset crossings, although C0 adds B0's hold uncertainty, the reserve for metal-only fixes, the
spares and the gates. C0 aims at a hold-buffer share of 4%, and its additions are small beside the hold buffers.

========================================  ===========
addition against A0                       cells (µm²)
========================================  ===========
600 spare cells in 40 clusters            70.6
port buffers put back beside their pins   33
four ICGx4 and eight BUFx16f              3.8
two enable flops (SDFHx1)                 0.7
eight ICGx1 in the marker                 2.1
========================================  ===========

The layout with the marker's gates measured 198 µm² more than the layout before them, nearly all of it buffers of
the setup repair after the tree, spread over the die (run record *C0 layout*, section Marker gates). C0's layout
from the repaired RTL holds 10,851 µm² with 1.91% of hold buffers, so its cells outside them take about 10,644 µm²,
the bound holds up to a hold-buffer share of about 2.0%, and 15 µm² remain (review finding MG-2).

The repair buffers are about a fifth of the cells, and they decide the area. A placement repair of the grade's base
buffers the nets of wide fan-out for the 100 ps limit, and the setup repair after the tree buffers for timing from
about -190 ps, so that the routed layouts kept 40 to 50 ps of setup slack at SS where the repairs aimed at 10 ps. C0
gives that slack back before the global route: every cell on a path with slack is sized down on the placement's
estimate (``flow/c0_global_route.tcl``), with the kit's xp33 and xp67 sizes allowed to it, which synthesis uses
throughout and the other repairs leave out. Hold repair may take the kit's hold buffers (HB1xp67 to HB4xp67), which
give more delay than a BUFx2 for less area, and the clock tree keeps to the BUF cells.

Settings by stage
~~~~~~~~~~~~~~~~~

==================  ==========================================================================================
stage               C0 against A0 (``flow/config_c0.mk``)
==================  ==========================================================================================
constraints         B0's (``rpq_func_b0.sdc``, ``rpq_shift_b0.sdc``)
floorplan           A0's die, core and pin placement, given rather than derived
placement           the grade's: one repair of the finished placement, port buffers put back within 10 µm of
                    their pins, 40 spare clusters after global placement
clock tree          register-file gates and pins off the clock before the tree; after it the scan order, the
                    register-file drivers and feed nets, then hold repair; tree buffers BUFx2 to BUFx24 (LVT)
repair              hold 11 ps over the 10 ps uncertainty, slew 10% inside the limit; HB1xp67 to HB4xp67
                    allowed
global route        power recovery on the placement's estimate before the route
detailed route      transition repaired on the extracted routed wires, 7% inside the limit, and the changed nets
                    routed again
final report        the register-file gates' latency and enable slack
==================  ==========================================================================================
