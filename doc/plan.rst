Replay queue plan
=================

The replay queue (``rpq``) is the load-speculation recovery unit of one performance core. It captures the six
operations that the scheduler issues each cycle, holds them for the five-cycle load shadow, marks those that
consumed a missed load value, cancels their tags at the scheduler and keeps their records in SRAM until the fill
for the miss returns. It then reinserts them into their own issue ports, oldest first and ahead of new issue. The
ports, registers and every rule that verification needs are given in *Replay queue interface*.

The level name and top module are ``rpq``. The design is flat, since 48,000 cells and twelve macros need no
partition, and it is built in ASAP7 for 933 MHz.

Units
-----

===================  =====================  ==========================================================================
unit                 module                 contents
===================  =====================  ==========================================================================
capture              ``rpq_capture``        input register, shadow stages 1 to 5 (six 64-bit records each), left row
                                            1, the destination tags of left rows 2 to 5, row hand-off to the queue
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
offsets. The queue keeps, for each of the last nine rows that left the shadow, whether it was written at the tail or
rewritten in place, and the running count of tail writes among them, computed a cycle ahead. A producer row that was
the j-th tail write before this one sets bit j, which names row r−j, modulo the depth. A producer in a replayed row
that was rewritten in place cannot be named by an offset and sets ``far`` instead. A producer row that was dropped
or freed needs no link.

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

A row is eligible when it is valid, not picked, its mask is zero and no link names a row that is waiting (valid and
not picked). A ``far`` row is eligible only as the head. Eligibility is registered, computed from the row state
after the fills and picks of the cycle. A row does not become eligible at the edge that writes it, since its links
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
(run record *First synthesis*) gave 58,147 cells at a depth of 128, with 11,184 um² of cell area and 12,217
registers, and 53,146 cells at 96. ``QUEUE_DEPTH`` is therefore 96. Every register maps to a flop with an inverted
output and an inverter, so a register costs about two cells, and the 12,217 registers at 128 account for about
24,400 of its cells.

==========================  =======  ============================================
item                        flops    derived from
==========================  =======  ============================================
shadow records              1,920    5 stages x 6 slots x 64 bits
ancestor sets               216      under Marking
row state                   2,880    30 a row at a depth of 96
read buffers                2,580    2 banks x 3 rows x 430 bits
input and output registers  786      2 x 6 records of 64 bits, valid and replay bits
==========================  =======  ============================================

A read-buffer row holds six records and its row index, stamp, marks, links, ``far``, poison mask, eight bits of
spacing hold and three of wait on the other buffer.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, with the data flowing west to east. Its starting utilization is
50%, counted as cell and macro area over the core area less the keep-out, from the scan netlist, since a scan flop
is 25% larger than a plain one. With about 6,800 um² of cells and 12 x 8.36 x 28.0 = 2,809 um² of SRAM, the core
needs 19,218 um² outside the keep-out. With the keep-out at 8% of the outline, the core is 19,218 / 0.92 = 20,889
um², so W = √(1.5 x 20,889) = 177 um and H = 118 um. The keep-out is then 1,671 um², for example 38 x 44 um.

The six SRAMs of a bank stand in a row, the even bank along the north edge and the odd bank along the south edge,
in a central band. Each SRAM faces a pin channel of about 6 um, so the band is 6 x (8.36 + 6) = 86 um, which is
88 um with the placement grid and halos. A channel of 6 um holds 166 vertical M3 tracks (36 nm pitch) and 125 M5
tracks (48 nm), which is room for the 208 pins with the M5 straps. The SRAMs stand upright only (R0, MY and their
flips), because their pins are on a vertical edge. The north row is MY and the south row R180, so the pins face
east on both rows, toward the channels.

=============================  ========================================================================
region                         place
=============================  ========================================================================
capture and marker             west quarter and the west end of the band between the SRAM rows
even bank SRAMs                row of six along the north edge, in the central band of about 88 um
odd bank SRAMs                 row of six along the south edge, in the same band
row state and pickers          between the SRAM rows, each bank's half beside its SRAMs
read buffers, arbiter, merge   east of the band and its east end, beside the issue-port pins
AXI slave                      south-east corner, beside the AXI pins
keep-out                       east of the north SRAM row, 38 x 44 um, at least 4 um from the north and
                               east edges
=============================  ========================================================================

The keep-out holds the core's thermal and droop sensor. It is a hard placement blockage with routing blockages on
M1 to M4.

=====  =======  ======================================================================
edge   pins     ports
=====  =======  ======================================================================
west   721      ``iss_*`` in, ``sched_*`` out
east   396      ``exe_*`` out, below the keep-out
north  48       ``ld_*``, ``fill_*``, and ``clk`` with ``rst_n`` at the middle in a channel
south  147      ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, ``scan_*``
=====  =======  ======================================================================

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry supply only. The grid has M1 and M2 rails, M5 and M6 straps over the
cells, sparse M7 straps up to M8, and M8 and M9 across the block, fed at bump sites on M9. Over each SRAM, M5
straps cross its M4 supply pins, and M6 and M7 straps over both SRAM rows take the current up to M8.

Each SRAM draws 1.2 mW / 0.7 V = 1.71 mA. The 8.36 um width holds four M5 straps of each rail, so each carries
0.43 mA, drawn evenly along its 28 um from the M4 pins every 1.54 um. M5 of 0.12 um has 19.3 Ω/um x 0.024 / 0.12 =
3.86 Ω/um, so a strap is 108 Ω. Fed from one end, its drop is I·R/2 = 0.43 mA x 108 Ω / 2 = 23 mV, which is 3.3% of
0.7 V from this run alone, against a 2% limit. With M6 straps every 5.4 um, each M5 segment is fed from both ends
over 5.4 um, and its drop is I·R/8 = 0.083 mA x 20.8 Ω / 8 = 0.2 mV, under 0.1%. The M6 straps carry their share
over at most 4.32 um to the M7 straps, so the local SRAM drop is negligible and the 2% is left to the M8 and M9
mesh and the cell rails. The design is flat, so the whole 2% of each rail is its own, and static drop is judged
at the workload's power with 1.2 mW for each SRAM.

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
synchronizer. The AXI clock tree is balanced to the insertion delay of the core tree. The SRAM clock pins are
connected to the register tree after clock tree synthesis, which meets the 50 ps hold into the SRAMs without long
buffer chains.

Each reset is released through the two-flop ``rpq_reset_sync`` of its domain. Every other flop resets
synchronously, since the ASAP7 scan flop has no reset pin, and the clock-gate wrapper ORs the synchronized reset
into the enable so that gated flops see the edges that reset them. The read-buffer entries, the stamp, links and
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

The A0 clock tree is built to a transition of 100 ps at SS with margin, rather than to the 150 ps limit of A0,
because the B0 ECO must meet 100 ps with the tree frozen.

Timing
------

Setup is closed at SS (0.63 V, 100 C) with 32 ps of setup uncertainty and 5% OCV on cells and nets, and hold at SS
and FF with 5 ps (10 ps in B0). The maximum transition is 150 ps in A0 and 100 ps in B0. LVT is the main threshold.
SLVT is held to 35% of the cells, and hold buffers use RVT and are held under 8% of the cell area.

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
     - replayed load misses again, with a consumer queued, a producer marked again, rows in the read buffers
     - DR-2, R2-2, R2-3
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
the queue and arbiter RTL. *Replay rule models* gives their sizes, omissions and findings, and each counterexample
becomes a directed testbench case.

Sign-off
--------

Sign-off is the ``signoff`` command with ``signoff/rpq.toml`` for A0 and ``signoff/rpq_b0.toml`` for B0, both
including the locked ``signoff/rpq.limits.toml``. The command judges function, logic, timing in both modes at the
slow and fast corners, layout, static drop, DRC and LVS. The design is flat, so no script of flat timing across
levels is needed. The project's own scripts cover the targets that the command does not measure.

=================  ================================================================================
own check          target
=================  ================================================================================
hold buffers       hold-buffer area under 8% of the cell area
SLVT share         at most 35% of the cells
floorplan          utilization near 50% at start, keep-out near 8% with its layers, pin edges, SRAM
                   orientation, no signal above M7, 16 chains each in one domain
clock balance      AXI tree insertion delay matched to the core tree's, skew at the port registers
scan shift         a pattern shifted through every chain in shift mode
four-state reset   no control output unknown after each reset
=================  ================================================================================

CI runs on every landing and aims at 20 minutes. It runs ``signoff run signoff/rpq.toml --only lock,design,bench``
(with mutants from the first landing whose testbench passes and coverage from RTL freeze), the flow through global
placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, an equivalence proof of that netlist against the RTL, ``signoff run --early`` on the placed
DEF, and the floorplan check. ``make signoff`` rebuilds both revisions from a clean checkout to GDS and runs the
command and the own checks outside CI. Each miss stands in ``signoff/pending`` with its figure until it is fixed.

B0 ECO
------

B0 adopts the revised fast-corner hold guidance and the aging transition rule. A0 RTL and scripts stay as they
are, so the build remakes the A0 database. The ECO is a script on the routed A0 database that meets 10 ps of hold
uncertainty and a 100 ps transition limit by sizing and added buffers, with unchanged cells locked during
legalization and the touched nets rerouted incrementally.

=============  ===========================================================================================
rule           limit
=============  ===========================================================================================
frozen         clock tree and macros
disturbance    at most 4% of instances added or resized (about 1,900 of 48,000), no existing cell moved
               more than 2 um
setup          slack not negative
SLVT           at most 35% of the cells
logic          equivalent to the unchanged RTL
=============  ===========================================================================================

The B0 configuration has the same limits, a ``[frozen]`` table with the routed A0 database as its start, and its own
hold uncertainty and transition limit. Its measured disturbance, the cells added, resized and moved, is recorded
with the run. The ECO changes no RTL, so no patch is applied. A frozen tree can meet 100 ps only if A0 already
does, so before A0 is frozen a check on the routed A0 database confirms that every clock net's transition at SS is
below 100 ps with margin.
