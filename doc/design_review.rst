Replay queue design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it and who worked concrete cases
through it. Findings DR-1 to DR-10 come from that review. The later changes to the pipeline were reviewed in the
same way, giving R2-1 to R2-6. R3-1 was found later by a random seed beyond those of sign-off, and its fix was
reviewed in the same way, giving R4-1 to R4-5. Each fix is part of *Replay queue plan* and *Replay queue interface*.
SG-1 to SG-7 come from the review of the 1.0 GHz grade before its layout, and RV-1 and RV-2 from the review of
release 1.0 (section Review of the 1.0 GHz grade). PC-1 to PC-5 come from the review of stepping C0 before its
layout, and PC-6 from its first routed layout (section Review of stepping C0). A check marked planned does not exist yet and covers nothing until
it runs, and one marked failing exists but covers nothing until it passes. A model or check marked run not recorded
exists, but covers nothing until a passing run of it is recorded. The testbench runs are those of *Testbench*,
section Runs, and the make targets and sign-off checks are those of *Replay queue plan*, section Sign-off, and for
the grade and C0 their own sections.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A load misses while its consumer P is in shadow stage 5. P's own consumer D enters one to three cycles
       later, after P has left, and matches no tag, or D enters in the marking cycle and reads P's mark before it
       is set. D retires a wrong value.
     - serious
     - Entering operations are compared with the 30 shadow destinations, the four left rows, the marks set in the
       same cycle and the misses of the last four cycles. The registered miss is applied to the new ancestor set.
     - ``+test=dependent_chains``
   * - DR-2
     - Replayed producer P misses again on another slot while its consumer D waits on a third slot. D replays when
       that slot fills and reads P's stale result.
     - serious
     - A miss on a replayed load adds its slot to every waiting row's mask. Spacing uses the stamps of the rows
       reinserted in the last seven cycles, the oldest that can still hold a row.
     - ``+test=second_miss``, message model (``make model``)
   * - DR-3
     - With the replay stall one cycle ahead, the scheduler has already sent the six operations that the replay
       cycle displaces, and they are lost.
     - serious
     - A stall in cycle N stops issue in N+1. Each replay cycle is announced three cycles ahead, the first after a
       fill in C1, and fill to issue port stays five cycles.
     - ``+test=fills_under_issue``, ``fill_to_replay_cycles`` of ``+test=workload``, sign-off ``slack`` on the
       routed layout
   * - DR-4
     - Four independent full rows become eligible on one fill. The second odd row's read data has nowhere to go,
       or a row freed only when sent is picked twice.
     - serious
     - Each bank has a three-row read buffer, and its picker reads only while the buffer has room, counting the
       read in flight.
     - ``+test=many_eligible``, pipeline model (``make model``)
   * - DR-5
     - The merge sends a replayed load to a pipe without a load unit, or moves a producer to a pipe of another
       latency than its spacing assumed.
     - serious
     - Every record returns to its own slot's port. Rows share a cycle only with disjoint slots and are not split.
     - ``+test=own_port``
   * - DR-6
     - The queue is full and the oldest row waits. Replayed rows that miss again need tail rows, but rows freed
       behind the head cannot be reused, so a write overwrites the head or is dropped.
     - serious
     - First fixed by a reservation for replays in flight. Replaced by the fix of R2-4, under which replays need
       no rows. The head row can always be read.
     - ``+test=queue_full``, message model (``make model``)
   * - DR-7
     - A fill arrives within four cycles of its miss. Consumers entering afterwards take the slot from the miss
       history and wait for a fill that has already come, which stops retirement.
     - serious
     - An outstanding-slot register (set by a miss, cleared by a fill, the miss winning in one cycle) is ANDed
       into every mask as it is formed.
     - ``+test=early_fill``
   * - DR-8
     - A row group whose clock gate stays closed through a core reset keeps stale valid rows, which replay after
       the reset. An AXI reset leaves the programmed starvation limit in place.
     - serious
     - The clock-gate wrapper ORs the synchronized reset into the enable, and the reset length counts those
       edges. An AXI reset restores ``LIMIT`` to 0xFF.
     - ``+test=resets``, ``make check-xprop``, sign-off ``gatesim`` from random states (passes in the whole runs of *First sign-off* and *B0 eco*)
   * - DR-9
     - Six SRAMs with their pin channels need about 88 um, not the 57 um middle third. The keep-out then falls
       under the SRAM row, and an outline sized before scan misses about 630 um² of scan flops.
     - serious
     - SRAM rows in a central band of 86 um, the keep-out east of the north row and 4 um from the edges, the
       outline (195.37 x 130.14 um at a depth of 96) sized from the scan netlist.
     - ``make check-floorplan`` (outline, 3:2 aspect, utilization, keep-out, orientation, pin sides),
       global-route overflow of *First route*, the placed floorplan picture (``make floorplan-picture``)
   * - DR-10
     - An SRAM fed through 28 um of M5 from one end drops 3.3% on each rail from that run alone, against 2%.
     - serious
     - M6 straps at 5.4 um pitch and M7 straps over both SRAM rows, with vias to M8. Sign-off counts each SRAM
       at 6.4 mW, so the M5 straps over them are 0.216 um wide and the bumps lie on a 21.6 um checkerboard.
     - sign-off ``ir``, 1.42% on VDD and 1.49% on VSS in *First sign-off*, 1.02% and 1.34% with the 1.6 um top
       straps of *Supply margin*
   * - R2-1
     - Producer and consumer rows wait on one slot. When it fills, the consumer's row in the other bank is picked
       first or shares the producer's cycle, so the consumer runs ahead of its producer.
     - serious
     - A row is eligible only when no linked producer row is waiting. A ``far`` row is eligible only when it is
       the oldest row in the queue.
     - ``+test=many_eligible``, pipeline model (``make model``)
   * - R2-2
     - A replayed producer that is marked again is written at the tail, behind its waiting consumer, which then
       replays first.
     - serious
     - A replayed row marked again is rewritten in place and keeps its age, stamp and links.
     - ``+test=second_miss``, pipeline model (``make model``)
   * - R2-3
     - A replayed load misses again while its consumers' rows are already in the read buffers. Those rows are
       not waiting, escape the added slot and go out with the stale value.
     - serious
     - Rows picked but not yet merged take the slot as poison, and their operations are marked as they enter the
       shadow.
     - ``+test=second_miss`` with ``LIMIT`` at 1, message model (``make model``)
   * - R2-4
     - New issue and replays reserve the same free rows. A replayed row marked again and a new marked row both
       claim the last free row, and one is lost.
     - serious
     - Replays never need new rows, since they are rewritten in place. The reservation counts new issue only.
     - ``+test=queue_full``
   * - R2-5
     - The A0 clock tree is built to the 150 ps limit. B0 must meet 100 ps with the tree frozen, which it cannot
       do.
     - serious
     - The A0 tree is built to a slew aim of 75 ps at SS and must stay under 90 ps once routed.
     - ``make check-clocks`` on the routed A0 layout
   * - R2-6
     - Six operations in each of six consecutive cycles read one load. At the miss, 30 shadow operations and 6
       entering ones are newly marked, against 30 lanes.
     - serious
     - Operations marked on entry use their stage-1 lane in the next cycle and are cancelled at C3.
     - ``+test=dependent_chains``
   * - R3-1
     - A producer row is replayed and marked again, by poison or at entry, and is rewritten in place. Its reader's
       row has already been picked and leaves more than nine cycles later, ahead of the producer's second replay
       and beyond the reach of the entry compares. The reader consumes a cancelled value and is never cancelled.
     - serious
     - A picked row not yet merged whose links name a row rewritten in place takes a requeue bit. It is marked
       as it enters, returns to the queue and waits for the producer again. A requeued buffer head is not held
       for producers that have not left, and keeps its spacing.
     - ``make probe-seeds`` (seed 100), ``+test=second_miss`` (return to queue)
   * - R4-1
     - A producer row P is rewritten in place in the cycle in which the fill that clears its reader row R also
       clears P. If R were registered eligible in that cycle, it would be picked after the rewrite without a
       requeue bit and leave beyond the entry compares.
     - serious
     - None needed in the RTL. Eligibility is computed from the row state after the rewrites of the cycle, so P
       counts as waiting and R is not eligible. The plan now says so.
     - ``+test=second_miss`` (return to queue)
   * - R4-2
     - A reader row that merges before its producer's rewrite is marked by the entry compares on its readers of
       the producer only, while the interface said every operation of the group is marked.
     - minor
     - The interface now says the whole group can be marked, and that readers of a cancelled result always are.
     - testbench reference model
   * - R4-3
     - A reader row links to a producer issue cycle through an operation that was not queued. The interface named
       only the groups that the reader read from.
     - minor
     - The interface defines producer groups by the issue cycles read at first issue.
     - testbench reference model
   * - R4-4
     - The spacing and sharing rules named any producer marked again, which would forbid a requeued row from
       sharing a cycle after its producer's clean replay.
     - minor
     - Both rules now name a producer that, at the reader's first issue, was a replay later marked again.
     - testbench ``far spacing`` and ``sharing`` checks
   * - R4-5
     - The pipeline model exempts marked heads from spacing, requeues ``far`` rows and uses another requeue
       window than the RTL, so ``make model`` does not check the RTL's own rule.
     - minor
     - The pipeline model gains the RTL's rule (``RTL_RULES=1``), and ``make model`` runs it in four
       configurations without an error. Deliberate fault 9 (no requeue bit in the rewrite cycle) is found,
       and fault 10 (a requeued head that waits for its producer) by the run ``rpq_pipeline_rtl_chain`` of four
       rows with one miss slot and one issue slot.
     - ``make model`` (``rtl_*`` runs), testbench (``+test=second_miss``, random seeds)

Review of the 1.0 GHz grade
---------------------------

The plan of the 1.0 GHz grade (``rpq_1ghz``) was reviewed before the grade was laid out, against the grade's
requirements, *Replay queue plan* with its section 1.0 GHz grade, the locked limits of A0 and of the grade, and the
figures measured in release 1.0. Its findings are SG-1 to SG-7. RV-1 and RV-2 come from the review of release 1.0
and are kept in the same table.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - The grade's first limits scaled the port budgets with the period, which gave the issue slots 402 ps in
       place of 430 ps. The block then took 28 ps of the scheduler's share of the cycle, and the scheduler outputs,
       budgeted at 505 ps, left the scheduler 35 ps less than the specification promises. Nothing showed that the
       neighbours' delays shrink at the same corner.
     - serious
     - The grade's limits keep the specification's port budgets. Every ``clk`` path then has 71.3 ps less than in
       A0, and every ``axi_clk`` port path 142.6 ps less.
     - sign-off ``slack`` of ``rpq_1ghz`` against its own limits, run record *1.0 GHz grade*, section Whole run
   * - SG-2
     - The outline step sizes the die from the synthesized scan netlist. A netlist with 1% more cells at the faster
       target gives a die of 196.56 x 131.22 um, on which the pins, keep-out, straps and bump sites no longer
       match A0. With 2% more the die exceeds the outline goal of 25,850 um², and keeping A0's outline instead
       raises the starting utilization to 50.75%.
     - serious
     - The grade's floorplan is given A0's outline (195.86 x 130.68 um), and the grade is laid out from A0's own
       synthesis netlist (8,605 um² of scan cells). Its speed is taken in layout.
     - ``make GRADE=1ghz check-floorplan`` on the grade's placed layout, and ``make boundary`` against A0, run record
       *1.0 GHz grade*, section Own checks
   * - SG-3
     - The design file gives ``clk`` a period of 1.0713 ns. The workload, and the power and drop computed from it,
       would then run at 933 MHz while the grade is signed off at 1.0 ns. Changing that file would break A0 and
       B0.
     - serious
     - The grade has a design file of its own, ``design_1ghz.json``, with periods of 1.0 ns and 2.0 ns.
     - sign-off ``power`` and ``ir`` of ``rpq_1ghz``, run record *1.0 GHz grade*, section Whole run
   * - SG-4
     - ``make signoff`` applies the release bars to every level. A grade with a listed miss would end in SIGNOFF
       FAIL and stop make before the project's own checks, so one run from a clean checkout could never judge
       every level and run every own check.
     - serious
     - While rows of the grade stand in the pending list, the grade is run without the release bars and must end
       in SIGNOFF OPEN. A0 and B0 keep the bars, and the own checks still run.
     - one ``make signoff`` from a clean checkout, run record *Release 1.1*, which ran every part under the
       bars; the path without them was not exercised, since nothing of the grade was pending
   * - SG-5
     - The plan said that port paths lose 40 ps or less. With the scaled budgets of SG-1 the issue slots lost
       43.3 ps and the AXI ports 71.6 ps.
     - minor
     - The losses were worked out again with the specification's budgets (SG-1).
     - timing of A0's routed layout at 1.0 ns, run record *1.0 GHz grade*
   * - SG-6
     - The size limit of 96,000 cells sets a bar of 144,000 synthesized cells, so a grade netlist grown by
       synthesis would pass unnoticed.
     - minor
     - Every level's limits now plan the specification's 48,000 cells, a bar of 72,000. The grade's netlist is
       also held to A0's cell area (SG-2).
     - sign-off's size check of every level, run record *Size limit at 48,000 cells*; the grade's cell
       breakdown beside A0's (``make cell-breakdown``)
   * - SG-7
     - The grade's requirements keep A0 and B0 exactly as released, yet ask for their SPEF views to be written
       again (RV-2).
     - minor
     - A0 and B0 keep their layouts and recorded figures. Only their SPEF views change.
     - sign-off ``record`` of A0 and B0 in the release run with the new SPEF views, run record *Release 1.1*
   * - RV-1
     - The README said that release 1.0 is tagged ``rpq-1.0``, but no such tag reached the repository.
     - minor
     - Each release is named by its commit in the README and in its run record.
     - README, run record *Release 1.0*
   * - RV-2
     - The hand-off SPEF came from the router's extraction, which puts 8.7% more capacitance on the wires than
       sign-off's (run record *Hand-off views*). An integrator times the block with the SPEF handed over, and so
       with other parasitics than those signed off.
     - serious
     - The SPEF views of every level are written at each corner from the extraction that sign-off uses.
     - view read-back (``make views``, ``make views-b0``, ``make GRADE=1ghz views``), which compares the netlist
       timed with the hand-off SPEF with sign-off's setup figure, run records *Hand-off views* and *1.0 GHz grade*

Release 1.2
-----------

The section Spare cells and Metal-only revision of *Replay queue plan* was reviewed before any spare or ECO script,
against the requirements, the whole plan, the grade's locked limits, the grade's figures of release 1.1 and
sign-off's notes on frozen checks and ECOs. Its findings are MO-1 to MO-6. RV-3 to RV-5 come from the review of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MO-1
     - The base closed hold at FF at +4.6 ps and transition at 96.8 ps, and a metal fix can add no hold buffer.
       The router also moves neighbouring wires and clock trunks on a routed database, even when they are marked
       fixed, and a full reroute has moved slack by up to 7 ps. The worst hold endpoint would then read −2.4 ps
       with nothing left to mend it.
     - serious
     - The base keeps a reserve: sign-off hold at FF at least 5 ps over the 10 ps uncertainty and a worst
       transition of at most 95 ps. The revision routes its changed nets while every other net is held as
       special wiring, and their wiring is then spliced in.
     - ``make reserve`` on the base's whole sign-off run, ``make m1-wires`` (every held net against the base), and
       the revision's sign-off, run records *Spare cells* and *Metal-only revision*
   * - MO-2
     - Every spare cell was to be dont_touch from creation. A dont_touch flop on ``clk`` stops the tree builder
       (ODB-0370), so the base would not build.
     - serious
     - Spare gates and tie cells are dont_touch from creation, and spare flops from the end of clock-tree
       synthesis.
     - the base's layout through the clock tree (``spare flops kept from repair: 40``), and its cell breakdown
       with 600 spare cells at the end, run record *Spare cells*
   * - MO-3
     - Spare flops were left outside the scan chains. A later fix that adds a pipeline bit with one of them leaves
       a register unscanned and breaks full scan.
     - serious
     - Spare flops are scan flops with D tied low, stitched into a chain of their own clock, so a fix rewires
       only D.
     - ``make GRADE=1ghz check-scan`` and the revision's ``make m1-checks``, which trace every chain with the spare
       flops and shift it in simulation, run record *Release 1.2*
   * - MO-4
     - The 25 um grid was counted over the whole outline. Four points fall in each register-file row and four in
       the keep-out, which leaves 28 clusters, and a cell between the north row and the keep-out lies 47 um of
       routing from the nearest cluster. The 18 um reach was a half-diagonal, not a routed distance.
     - minor
     - Blocked points move to the nearest free place beside the keep-out and the register-file rows, so 40
       clusters remain. Reach is the Manhattan distance, measured on the placed layout.
     - ``make GRADE=1ghz spare-reach``: 24.92 um on the placed and the routed base, run record *Spare cells*
   * - MO-5
     - A core reset asserts asynchronously, so at the first edge of a reset STATUS bit 0 already reads 1 while the
       outstanding-slot register clears only at that edge. A read accepted there would return stale slot bits
       during a core reset.
     - minor
     - Bits 23:16 are masked by the same core-reset term as bit 0, in the RTL patch and in the ECO.
     - the patched testbench, whose reset run reads STATUS at the first edge of a core reset with slots
       outstanding, run record *Metal-only revision*
   * - MO-6
     - The base-layer comparison sees cells only, so a change on M8, M9 or the vias above M7 would pass although
       the revision claims M1 to M7.
     - minor
     - The revision's [frozen] table lists V7, M8, V8 and M9 under layers.
     - sign-off ``frozen`` of ``rpq_1ghz_m1``, run record *Metal-only revision*
   * - RV-3
     - The Liberty views of every level were timed on the router's extraction, which puts about 9% more wire
       capacitance than sign-off's, so a parent timed with them sees other parasitics than those signed off.
     - serious
     - Each corner's Liberty view is timed on the hand-off SPEF, which is sign-off's extraction.
     - ``make views``, ``make views-b0``, ``make GRADE=1ghz views`` and ``make views-m1``, and ``make
       view-arcs``, which compares every port's slack through each view with the netlist's, run record
       *Release 1.2*
   * - RV-4
     - ``make signoff`` has a path for a level with pending rows, without the release bars and required to end in
       SIGNOFF OPEN, which release 1.1 never ran.
     - minor
     - The path was run once for the revision while its record row was pending, and ended in SIGNOFF OPEN with
       the make target passing.
     - ``make signoff-level LEVEL=rpq_1ghz_m1``, the same rule as ``make signoff``, run record *Metal-only
       revision*, section Stopping rule
   * - RV-5
     - The grade's last layout of release 1.1 needed 7,767 hold buffers where its first needed 6,904 at the same
       margin, and nothing explained it.
     - minor
     - The buffers were traced to the pins they protect on both layouts of release 1.1 and on the 1.2 base.
     - ``scripts/hold_endpoints.tcl``, run record *Spare cells*, section Hold buffers

Review of stepping C0
---------------------

The C0 section of *Replay queue plan* was reviewed before any C0 layout by a reviewer who had the requirements,
the plan with its new section and the built design, and who worked cases through it. No failing case was found in
the gate enable paths, the clock-gating checks or the register files' setup at SS with the fixes below. PC-6 was
found later, on the first routed layout of C0, and its fix is part of the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PC-1
     - A read gate enabled by "a bank with any eligible row in the previous cycle" is not a superset of the
       picker's valid. With one marked row waiting on slot s and nothing else eligible in its bank, the fill is
       registered in C0, the eligible register loads at the end of C1 and the picker reads in C2, but the gate's
       term for that edge was 0 in C1. The register file does not read, the read FIFO loads the bank's previous
       record in C3, and a wrong operation leaves in C5.
     - serious
     - The read gate takes one flop per bank, loaded with the OR of the bank's next eligible rows, which equals
       the OR of the eligible register in the same cycle.
     - the locked testbench on the patched RTL (sign-off ``bench`` of ``rpq_c0``) and ``make c0-twin-bench``,
       which fails every run of the testbench on a copy with the previous cycle's term; run record *C0
       register-file gate duty* names 113 and 109 gate openings of this kind in the workload
   * - PC-2
     - A0's clock hooks take every register-file clock pin off the clock and drive each register file from one
       buffer on a leaf net, with ``rclk`` and ``wclk`` joined. On C0 that would ungate all twelve register files
       and change the netlist at 24 clock pins. Without the hooks each gate is an ordinary sink, and its pins land
       about 80 ps after the registers that feed them.
     - serious
     - C0 has hooks of its own. Every register-file pin stays behind its bank's gate, with ``rclk`` and ``wclk``
       on separate nets, and each gate is fed from the tree net, with delay buffers where needed, that lands its
       pins within A0's 235 to 261 ps at SS. The clock report gives the pins' latency and each gate's enable slack.
     - ``make GRADE=c0 c0-check-floorplan-routed`` and its twin ``c0-check-gates-bad``; the clock report of the
       final stage; sign-off ``rtl`` and ``power`` of ``rpq_c0``; run record *C0 layout*
   * - PC-3
     - The chains were to be ordered again after the tree, but the grade's post-tree hook makes the spare flops
       dont_touch first, and the port buffers on ``scan_out`` are dont_touch from the tree's preparation.
       Reconnecting a spare flop's scan input, or a chain's last flop, is refused and the stage stops.
     - serious
     - The order runs in C0's post-tree hook before the spare flops become dont_touch, and keeps each chain's
       first and last flop.
     - C0's layout through the clock tree; ``make GRADE=c0 check-scan``, the shift simulation through every
       chain with the spare flops counted
   * - PC-4
     - The plan said that four in five hold buffers protect a scan input. In the grade's base it is 6,650 of
       9,640, and the others alone take about 2.3% of the cell area, so 4% needs about 70% of the scan-input hold
       buffers gone. The area bound, A0's cell area, held up to a hold share of about 5.5%.
     - minor
     - The plan states the share, the reduction needed, and that the area bound is separate from the 4% target.
     - ``make hold-endpoints`` on C0 beside the grade's base; ``make GRADE=c0 check-cells`` (4%); sign-off goal
       ``cell_area_um2``
   * - PC-5
     - The power goal of 64 mW needs each gate open at most about 46% of cycles on average, and the plan gave no
       activity figure, nor counted the read gate open while a bank's read FIFO is full.
     - minor
     - Before layout, each gate's duty over the workload is measured from the workload's activity and the
       expected power derived from it.
     - ``make c0-duty`` and its twin ``c0-duty-bad``, run record *C0 register-file gate duty*, beside sign-off's
       ``power_mw``
   * - PC-6
     - One driver for a gate's six register-file pins carries 150 fF of pins and about 15 fF of wire. At SS the
       strongest buffer of the kit (BUFx24) has a transition of 129 ps at 184 fF in its Liberty table, and BUFx16f
       161 ps, against the 100 ps limit. The first routed C0 read 156 ps at the pins with one BUFx16f.
     - serious
     - Each gate drives its pins through two BUFx16f, one for each three register files, and the gate cell is
       sized up to ICGx4 in layout, because ICGx1 took about 140 ps to reach the drivers.
     - sign-off ``electrical`` of ``rpq_c0``; run record *C0 layout*

Review of the marker's gates in C0
----------------------------------

Section Gated marker registers of *Replay queue plan* was added after release 1.3 and reviewed once the
gates' layout and proof stood, by a reviewer who had the requirements, the plan, the patched RTL, the proof and the
run records, and who worked cases through them. The reviewer removed each enable term in turn from a copy of the
marker and ran the proof's assertions as a bounded check (depth 6 or 8), and every such copy failed. No cycle was
found in which a closed gate drops an update, and the duty, power and cell-area figures recomputed as recorded.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MG-1
     - The plan's table said that the age 1 gate opens while "any op in the shadow or in the four left rows is
       marked", and put "the four left rows" behind the left gate, which leaves age 5 (left row 1) out. A marker
       built to those words, without age 5 in the age 1 gate's enable, fails the proof's assertions in step 7: an
       op marked at stage 1 by its requeue bit reaches age 5 with no other mark, history, poison or requeue held,
       the gate is closed, and an op entering with that op as its producer at distance 5 loses its mark, its mask
       and its stage 1 cancel lane. The RTL holds age 5 in the enable.
     - minor
     - The plan names the ages as the marker counts them (age 0 is stage 1, ages 1 to 4 are stages 2 to 5, ages 5
       to 9 are left rows 1 to 5) and gives each gate's registers and enable by age.
     - ``make c0-gate-proof`` on the RTL, and the reviewer's bounded run of the copy described
   * - MG-2
     - The area budget rested on about 9,960 um² of cells outside the hold buffers. The layout with the marker's
       gates holds 10,603.6 um² with 1.83% of hold buffers, so about 10,410 um² outside them, and A0's cell area
       then bounds the hold share at about 2.3%. At the plan's aim of 4% it would be 193 um²
       over. The 198 um² that this layout gained over the previous one, nearly all setup-repair buffers, was not
       traced, and its 46 um² of margin is smaller than the spread between the runs of run record *C0 layout*.
     - minor
     - The plan restates the budget from the measured layout and carries the 198 um² as the measured cost of the
       layout with the marker's gates, with the hold share to stay under about 2.3%. The extra buffers remain
       untraced, as the run record says.
     - ``make GRADE=c0 check-cells`` and sign-off goal ``cell_area_um2`` of ``rpq_c0``; run record *C0 layout*,
       section Marker gates

Review of the repairs of the replay links and the reset crossings
-----------------------------------------------------------------

Two faults of the RTL were repaired in every level after release 1.3: a reader of a replay was held to the oldest
row when the other group of a shared replay cycle was marked again, and each reset reached logic of the other clock
domain without passing a flop. The plan and the interface were changed with them, and a reviewer who had no part in
the change, given the requirements and those two documents alone, worked cases through the changed sections. No
failing case was found in the links by bank row: shared cycles with one or both rows rewritten, readers of one or
both rows, new-issue and replay producers in one window, rows rewritten twice, the queue-space reserve and row reuse
all leave no later than the rules require and cannot deadlock.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The repaired scan netlist holds 8,816 um² of cells and starts at 50.9% in the outline, which was sized for
       50% from the netlist of the RTL freeze. Sizing it again gives 197.64 x 131.76 um, past the specification's
       outline area, and moves the pins, keep-out and bump sites of every level.
     - serious
     - The outline stays, since the block's place in the core and the outline area bind harder. The starting
       utilization of 50.9% stands in signoff/pending as a miss of the specification's 50%, with its cause.
     - ``make check-floorplan``, which reports the utilization; signoff/pending
   * - RR-2
     - The keep-out and band coordinates belonged to an earlier outline: the keep-out of 41.96 x 48.60 um lay
       4.54 um from the east edge and 4.59 um from the north, not 4 um.
     - minor
     - The plan gives the keep-out and band that the floorplan script places in the given outline (42.07 x 48.87
       um, 4.05 um from both edges; band from x 54.81 to 140.97 um).
     - ``make check-floorplan``; the boundary comparison of every level (``make boundary``)
   * - RR-3
     - The plan did not say which levels carry the repairs, while the interface states the new read answers for
       every level. C0 takes the repair's 211 um² on top of a margin of 46 um² under A0's cell area.
     - minor
     - Every level carries the repaired RTL: A0 and the grade are laid out again from it, B0 is the ECO on the new
       A0, C0 patches it, and the revision is the metal-only change on the new grade. C0's area is bounded by
       A0's area of the layout from the repaired RTL, 10,866 um², in sign-off's ``cell_area_um2`` goal.
     - sign-off of every level; run record *Repair of the replay links and the reset crossings*
   * - RR-4
     - The revision's change tapped the core reset's buffer tree for the mask of STATUS bits 23:16. That is the
       synchronizer's output, asynchronous to ``axi_clk``, so a read accepted at the first edge of a core reset
       would read bits 23:16 as 0 while bit 0 reads 0, against the new register table, and the tap is itself a
       crossing that the new rule forbids.
     - minor
     - The revision takes the mask from the ``clk`` flop that the read path now uses (``reset_held``), as its
       patched RTL does, and sign-off proves the revision equal to that RTL.
     - sign-off ``equiv`` of ``rpq_1ghz_m1``; ``make check-resets`` on the revision's netlist
   * - RR-5
     - The scheduler contract forbade a valid slot after any cycle with ``sched_stall`` high, including the last
       cycle of a core reset, after which the interface lets the scheduler present operations.
     - minor
     - The contract and the stall section name the last cycle of a core reset as the one exception.
     - the testbench's core reset case, which presents operations in the cycle after the reset
   * - RR-6
     - With ``rst_n`` falling inside the setup window of the first edge, ``reset_held`` can miss that edge while
       counter bits take the reset, so a read at the next ``axi_clk`` edge can return OKAY with a partly cleared
       count. The plan also said that such a flop has a whole cycle to settle before the other domain reads it.
     - minor
     - The interface states that the response and data of that one read are undefined, and the plan no longer
       claims a settling time.
     - not simulated: the testbench is zero-delay and drives no reset edge inside a setup window
   * - RR-7
     - "The counts since the reset began" was wrong for the first read after a core reset, where ``STALL_COUNT``
       reads 1, for the last cycle of the reset, and ``REPLAY_COUNT`` 0.
     - minor
     - The register table gives those values.
     - the testbench's counter read in the first cycle after a core reset
   * - RR-8
     - The new order rule names the banks, which the interface did not define, and a depth of 97 would put rows 96
       and 0 in one bank.
     - minor
     - Queue space states that row 0 is taken first after a core reset, each new row takes the next, row r lies in
       the even bank when r is even, and ``QUEUE_DEPTH`` is even.
     - the testbench's cases that walk every ring row
   * - RR-9
     - The sharing rule forbade two groups of which one reads the other from sharing a cycle, while the rule for a
       group that leaves marked lets it share with its producer.
     - minor
     - The sharing rule excepts a reader that leaves marked.
     - the testbench's sharing check, which accepts that case
