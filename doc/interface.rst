Replay queue interface
======================

The replay queue (``rpq``) sits between the scheduler and the six issue ports of one performance core. Every
operation that the scheduler issues passes through it to an issue port two cycles later and is held in a
five-cycle shadow. When a load returns a miss, the unit cancels the load's tag and the tags of every operation
that consumed the missed value, directly or through other operations, and keeps those operations until the fill
for the miss returns. It then sends them to their issue ports again, marked as replays, ahead of new issue and in
the order that section Replay gives. The scheduler forgets an operation once it has issued it, so the unit loses no operation and delays no
new issue.

The construction behind the ports is described in *Replay queue plan*.

Clocks and cycles
-----------------

All core ports are sampled and driven on the rising edge of ``clk`` (933.4 MHz, 1.0713 ns). The AXI4-Lite port
uses ``axi_clk``, which is ``clk`` divided by two outside the unit, with each rising edge aligned to a rising edge
of ``clk``. No port is asynchronous to its clock apart from the two resets.

Cycle N is the ``clk`` period whose closing edge samples the inputs presented in it. An output that is said to be
high in cycle N is driven from the register loaded at the edge that opens cycle N. Every port is registered inside
the unit, so no output depends combinationally on an input.

Ports
-----

The budget is the external delay that the port leaves to the unit's surroundings, counted from the mean clock
arrival at the port registers. An input budget is the latest arrival after the clock edge, and an output budget
is the time that the receiver needs before the next edge. The edge is the side of the block where the pins are
placed.

======  ======================  =====  =====  ========  =======  ===============================================
edge    port                    width  dir    clock     budget   meaning
======  ======================  =====  =====  ========  =======  ===============================================
north   ``clk``                 1      in                        core clock
north   ``rst_n``               1      in                        core reset, active low, asynchronous assertion
west    ``iss_valid``           6      in     ``clk``   430 ps   slot s holds an issued operation
west    ``iss_op``              384    in     ``clk``   430 ps   records of the issued operations, six slots
west    ``sched_stall``         1      out    ``clk``   540 ps   scheduler must present no operation next cycle
west    ``sched_cancel_valid``  33     out    ``clk``   540 ps   lane l carries a cancelled tag
west    ``sched_cancel_tag``    297    out    ``clk``   540 ps   cancelled physical tags, 33 lanes of 9 bits
east    ``exe_valid``           6      out    ``clk``   480 ps   port s carries an operation
east    ``exe_replay``          6      out    ``clk``   480 ps   the operation on port s is a replay
east    ``exe_op``              384    out    ``clk``   480 ps   records on the six issue ports
north   ``ld_valid``            3      in     ``clk``   590 ps   load pipe p returns a result
north   ``ld_miss``             3      in     ``clk``   590 ps   the result of pipe p is a miss
north   ``ld_tag``              27     in     ``clk``   590 ps   destination tag of the load on pipe p
north   ``ld_slot``             9      in     ``clk``   590 ps   miss slot (0 to 7) named by a miss on pipe p
north   ``fill_valid``          1      in     ``clk``   480 ps   a fill returns
north   ``fill_slot``           3      in     ``clk``   480 ps   miss slot that the fill frees
south   ``axi_clk``             1      in                        AXI clock, ``clk`` divided by two
south   ``axi_rst_n``           1      in                        AXI reset, active low, asynchronous assertion
south   ``s_axi_*``             112    both   axi_clk   1070 ps  AXI4-Lite slave, 12-bit address, 32-bit data
south   ``scan_en``             1      in                        scan shift enable, 0 in functional mode
south   ``scan_in``             16     in                        scan chain inputs (shift mode, 100 MHz)
south   ``scan_out``            16     out                       scan chain outputs (shift mode, 100 MHz)
======  ======================  =====  =====  ========  =======  ===============================================

The AXI4-Lite group holds ``awvalid``, ``awready``, ``awaddr`` (12), ``awprot`` (3), ``wvalid``, ``wready``,
``wdata`` (32), ``wstrb`` (4), ``bvalid``, ``bready``, ``bresp`` (2), ``arvalid``, ``arready``, ``araddr`` (12),
``arprot`` (3), ``rvalid``, ``rready``, ``rdata`` (32) and ``rresp`` (2), each prefixed ``s_axi_``. The protection
inputs are ignored. The scan ports are timed in shift mode only, with both clocks at 10 ns and 5 ns budgets, and
``scan_en`` is held at 0 in functional mode.

The one parameter is ``QUEUE_DEPTH``, the number of queue rows over both banks (even, 96 to 128). It is set to 96, as
*Replay queue plan*, section Memories and sizing, describes, and no port depends on it.

Packed buses and records
------------------------

Slot, pipe or lane n of a packed bus of w bits per element occupies bits n·w+w−1 down to n·w. Slot 2 of
``iss_op`` is bits 191:128, pipe 1 of ``ld_tag`` is bits 17:9, and lane 4 of ``sched_cancel_tag`` is bits 44:36.
Issue slot s and issue port s are the same execution pipe.

An operation record is 64 bits.

=====  ===========  ====================================================================
bits   field        use in the unit
=====  ===========  ====================================================================
63:36  opcode       carried unchanged, never decoded
35:27  source A     physical tag read by the operation
26:18  source B     physical tag read by the operation
17:9   destination  physical tag written by the operation
8:0    reorder      carried unchanged
=====  ===========  ====================================================================

Physical tags are 9 bits. Tag 0 is the constant-zero register, so a source tag of 0 reads nothing that the unit
tracks and a destination of 0 writes nothing. An operation reads tag T when either source field equals T and T is
not 0. The unit finds loads and their consumers by tags alone.

New issue
---------

An operation presented on slot s of ``iss_op`` with ``iss_valid[s]`` in cycle N leaves on port s of ``exe_op`` in
cycle N+2 with ``exe_valid[s]`` high and ``exe_replay[s]`` low. It is not delayed, dropped or moved to another
port, because the scheduler has already timed its consumers. A cycle on the issue ports carries either new issue
only or replays only.

==========  ===========================================================================
cycle       at the ports
==========  ===========================================================================
N           operation on ``iss_op`` slot s, ``iss_valid[s]`` high
N+1         held in the input register, nothing at the ports
N+2         operation on ``exe_op`` port s, ``exe_valid[s]`` high, ``exe_replay[s]`` low
N+2 to N+6  the operation is in the shadow and can be marked by a miss
==========  ===========================================================================

On a port with ``exe_valid`` low, ``exe_replay`` is low and ``exe_op`` has no meaning.

The scheduler stall
-------------------

``sched_stall`` high in cycle N means that the scheduler presents no valid slot in cycle N+1. The stall in cycle
N does not restrict cycle N itself. The unit raises ``sched_stall`` for three reasons, and the scheduler need not
know which.

- A replay cycle is announced. For a replay on the issue ports in cycle M+1, ``sched_stall`` is high in cycle M−2,
  so that the input register is empty when the replay takes the ports.
- The queue has too few free rows for the new-issue rows that can still arrive (see Queue space).
- The core is in reset (see Resets).

Seen from the ports, every cycle X in which any ``exe_replay`` bit is high has ``sched_stall`` high in X−3 and no
``iss_valid`` in X−2. A cycle is announced only while the rows picked, in a read buffer or eligible for the next
cycle outnumber the announced cycles still to come. An announced cycle therefore carries nothing on the issue ports
when such a row is held back, for example by the spacing rule or by a replayed load's miss, or when two rows have
shared an earlier announced cycle.

The last cycle of a core reset is the one exception to the rule that ``sched_stall`` high in cycle N forbids a
valid slot in N+1. ``sched_stall`` is high in it, and operations presented in the next cycle are taken (see
Resets).

Load results and cancel
-----------------------

A load pipe returns one result for every load that was on the issue ports, whether new or replayed. A result is
``ld_valid[p]`` with the load's destination tag on ``ld_tag`` lane p. A hit has ``ld_miss[p]`` low and has no
effect. A miss has ``ld_miss[p]`` high and names on ``ld_slot`` lane p the miss slot (0 to 7) whose fill will bring
the data. A result with tag 0 has no effect.

A miss result at the port in cycle C0 is registered in C1, and in C1 the unit marks every operation in the shadow
that reads the load's tag, or reads the destination of an operation that it marks, at any depth. The load is not
marked for its own miss, since its fill writes its destination. The cancels are registered at the end of C1 and
seen in C2.

The 33 cancel lanes carry one tag each. A lane with ``sched_cancel_valid`` low carries tag 0.

=================  ===========================================================================================
lane               tag carried in cycle X
=================  ===========================================================================================
0 to 2             the load that missed on pipe 0 to 2 in cycle X−2
3+6(k−1)+s         the operation that was on port s in cycle X−k (k = 1 to 5), first marked in X−1, or for
                   k = 1 also one marked as it entered in X−2
=================  ===========================================================================================

Lanes 3 to 8 belong to shadow stage 1, lanes 9 to 14 to stage 2, and so on to lanes 27 to 32 for stage 5. Stage k
in a cycle holds what was on the issue ports k−1 cycles earlier. A marked operation appears on exactly one lane,
once, in the cycle that the lane table gives. A later miss that the same operation also consumed only adds that
miss's slot to those it waits for. A replayed operation is a new instance and is cancelled again if it is marked
again.

Operations keep issuing until the cancels reach the scheduler, and the unit also marks them. An operation is
marked as it enters the shadow, in the cycle before it is on the issue ports, when it reads the tag of a miss
registered in that cycle or the three before, or reads the destination of an operation in the shadow or in the
four rows that left it last whose mark is set by the end of that cycle. Such an operation is on a stage-1 lane in
the cycle after it is on the issue ports. Because of this rule, as many as 36 operations can be marked in one cycle
(30 in the shadow and 6 entering) and none of them waits for a lane.

A marked operation that was on the issue ports in cycle E is cancelled in cycle max(C2, E+1).

Example, with load L on the issue ports in cycle 10 and its miss on pipe 1 in cycle 14 (C0), slot 3:

=====  ======================================================================================================
cycle  at the ports
=====  ======================================================================================================
13     A, which reads L, on port 0
14     ``ld_valid[1]`` and ``ld_miss[1]`` with tag L and slot 3, C (reads A) on port 4, B (reads A) on
       ``iss_op`` slot 1
16     lane 1 carries L, lane 15 carries A (stage 3, slot 0), lane 13 carries C (stage 2, slot 4), B on port 1
17     lane 4 carries B (marked as it entered in cycle 15, stage-1 lane of slot 1)
=====  ======================================================================================================

The scheduler issues no reader of L, A or C from cycle 17 on, and no reader of B from cycle 18 on.

Fills and outstanding slots
---------------------------

There are eight miss slots. A slot is outstanding from the miss that names it until its fill. Several misses, in
one cycle or in different cycles, may name one outstanding slot, and their consumers then wait for that one fill.
``fill_valid`` with ``fill_slot`` in cycle C0 frees the slot in C1. From C1 no operation waits for that slot, and
an operation marked later for a miss on that slot alone is replayed without waiting. A fill that names a slot that
is not outstanding has no effect. At most one fill arrives in a cycle.

Replay
------

An operation is replayed when, and only when, its tag was on one of lanes 3 to 32 since it was last on the issue
ports. A marked operation with destination 0 (a store, say) is on its lane with tag 0. The load whose miss
is on lanes 0 to 2 is not replayed. The unmarked operations that were issued in the
same cycle as a marked one are not sent again.

A replayed operation leaves on the port of its own slot, with ``exe_valid`` and ``exe_replay`` high, and the
record unchanged. It enters the shadow like new issue and can be marked and replayed again.

A queued operation becomes eligible when every slot that it waits for has had its fill and none of its producer
groups (defined below) waits in the queue. A group waits from the sixth cycle after it was on the issue ports with an
operation marked, at first issue or on a replay, until it is picked for replay. An operation can therefore be picked
in the cycle after the last of its producer groups is picked, before that group is on the issue ports, which is three
or more cycles after its pick. The spacing rule below keeps it behind the group on the ports. The rules as seen at
the ports are these.

- Order. Rows are taken in the ring alternately in the even and the odd bank (see Queue space). Within a bank,
  eligible groups leave oldest first, by the cycle in which they were first issued, among those eligible when they
  are picked. Between the banks the older of the two next groups goes first, and the younger may share its cycle
  or pass it while it is held. A group can therefore leave before an older eligible group of the other bank that
  waits behind an older group of its own bank.
- Spacing. An operation leaves no earlier than the replay cycle of each of its producer groups plus the distance
  between their first issue cycles, also where the operation that it read was not itself queued. Where the
  producer, at the operation's first issue, was a replay on the issue ports one to nine cycles before it and an
  operation of the producer's group was marked again after that replay, the operation leaves only when its row is
  the oldest row in the queue (see Queue space) and shares no cycle. Another group that shared that replay cycle
  does not count.
- Sharing. The operations of one issue cycle leave together, in one cycle. Two such groups share a cycle only when
  their slots do not overlap, neither reads a result of the other unless the reader leaves marked (see below), and
  neither is held to the oldest row by the spacing rule.
- Rate. Up to six operations leave per cycle, one group per cycle or two sharing.
- Starvation. ``LIMIT`` (a register, 255 after reset, 0 acting as 1) bounds the consecutive cycles announced for
  replay. After ``LIMIT`` of them, ``sched_stall`` is low for at least one cycle unless the queue space stall holds
  it.

A group, the queued operations of one issue cycle, is picked for replay a few cycles before it leaves. Its producer
groups are the groups of the operations that it read at first issue on the issue ports one to nine cycles before
it, whether or not the operation read was itself queued. Of a replay cycle that two groups shared, only the group of
the operation read counts. A group keeps the producer groups of every
operation that it held at first, also once some of its operations are not marked again. When a producer group is replayed in the
meantime and one of its operations is marked again, the picked group can be marked as it enters the shadow, every
operation of it on its stage-1 lane, and then waits in the queue again. It leaves once more after that producer
group's next replay, under the rules above. While it leaves marked, it is not held for producer groups that have
not yet left and may share a cycle with one of them, but it keeps the spacing behind those that have. Seen at the
ports, a replayed group may be marked as it enters whenever one of its producer groups has had an operation marked
again since the group was last on the issue ports, and its readers of a cancelled result are always marked. Without
this rule such a group could leave more than nine cycles after its producer's cancelled replay, where the entry
compares no longer see the producer, and consume a cancelled value.

Example, continuing the one above with the fill for slot 3 in cycle 40: A leaves on port 0 in cycle 45 at the
latest, C on port 4 no earlier than one cycle after A, and B on port 1 no earlier than three cycles after A. B and C
may share a cycle, since their slots differ and neither reads the other.

Latencies
---------

=====================  ===========  =========================================================================
figure                 bound        measured
=====================  ===========  =========================================================================
cancel latency         3 cycles     from the later of the miss at the port (C0) and the operation's issue cycle
                                    (its ``exe_op`` cycle minus two) to the cancel on a lane, while the load's own
                                    lane takes 2
fill to replay         6 cycles     from ``fill_valid`` at the port to the first released operation on an issue
                                    port, under the conditions below
capture rate           6 per cycle  operations passed on per cycle with six valid slots each cycle
replay rate            6 per cycle  replayed operations per cycle over a drain of full, independent rows
=====================  ===========  =========================================================================

The fill-to-replay bound applies when the released row's operations left the issue ports at least six cycles
before the fill, no other row is eligible, picked or waiting in a read buffer, the row has no producer that waits
or was replayed within the last nine cycles, no producer of the row was marked again, and no starvation cycle is
due. The replay then follows this sequence.

=====  ======================================================================
cycle  fill to replay
=====  ======================================================================
C0     ``fill_valid`` at the port
C1     fill registered, slot freed in every waiting row, replay announced
C2     ``sched_stall`` high, row picked and its SRAM row addressed
C3     no operation presented by the scheduler, records read into the buffer
C4     merge into the output register
C5     replayed operations on the issue ports
=====  ======================================================================

With ``LIMIT`` at 255, a drain of the whole queue (at most 128 rows) meets no starvation cycle.

Queue space
-----------

The marked operations of one issue cycle share a queue row, and only newly issued operations that are marked take
new rows. A replayed row that is marked again is rewritten in place and keeps its age, and one that is not marked
again is freed, so replays never need free rows. Rows are taken in a ring, so every row from the oldest row to the
newest counts as used, including rows already freed between them. Row 0 is taken first after a core reset and each
new row takes the next. Row r lies in the even bank when r is even and in the odd bank otherwise, and
``QUEUE_DEPTH`` is even, so the banks take new rows in turn. A new row counts from the sixth cycle after its
operations were on the issue ports. The oldest row, with any freed rows directly behind it, stops counting seven
cycles after its last replay was on the issue ports. ``STATUS`` reports the free rows.

``sched_stall`` is high for space in the cycle after any cycle S in which 18 or fewer rows are free. Nine new-issue
rows can still need a row after S: those presented in S and S+1, since the stall takes effect in S+2, the one in the
input register, one in each of the five shadow stages and the one leaving the shadow. A further nine rows stay free
between the newest row and the oldest, because a row names the rows of its producers by their offset of one to nine
rows, and such a row must not be reused while it is named. The queue therefore holds at most ``QUEUE_DEPTH`` − 9
rows. The stall falls as replayed rows are freed. The oldest row can always be read, so a full queue drains as fills
arrive.

Scheduler contract
------------------

The unit relies on these rules. An operation presented against them can be lost or replayed wrongly, and the unit
does not detect it.

- With ``sched_stall`` high in cycle N, no ``iss_valid`` bit is high in N+1, unless N is the last cycle of a core
  reset.
- Operations issued in one cycle do not read each other's destination.
- A load on the issue ports in cycle E returns exactly one result, in a cycle R with E+1 ≤ R ≤ E+7, and no
  operation that reads its destination was on the issue ports before R−3.
- After a tag is on a cancel lane in cycle X, no operation that reads it is issued in X+1 or later until the
  operation that writes it has been on the issue ports again as a replay, or, for a load on lanes 0 to 2, until
  its fill has arrived. A reader issued after such a replay is caught by the unit if the replay is cancelled
  again.
- A destination tag is written by one operation at a time. A tag is reused only after its writer has completed
  without a cancel and its last reader has completed, so destinations are unique among the operations in the
  shadow, in the four rows that left it and in the queue.
- A miss names a slot that is free or already outstanding for the same fill. A miss in the cycle of its slot's fill
  is not served by that fill and needs another one. A fill names an outstanding slot and arrives at the earliest in
  the cycle after its first miss.

Registers
---------

The AXI4-Lite slave decodes address bits 11:2, and address bits 1:0 are ignored.

======  ================  ======  ======  ================================================================
offset  name              access  reset   meaning
======  ================  ======  ======  ================================================================
0x000   ``LIMIT``         RW      0xFF    bits 7:0, consecutive replay cycles before one new-issue cycle
0x004   ``REPLAY_COUNT``  RO      0       operations sent with ``exe_replay`` high, wraps at 2\ :sup:`32`
0x008   ``STALL_COUNT``   RO      0       ``clk`` cycles with ``sched_stall`` high, wraps at 2\ :sup:`32`
0x00C   ``STATUS``        RO              bit 0 reads 1 while the core is in reset, bits 15:8 hold the free
                                          queue rows (see Queue space), ``QUEUE_DEPTH`` when empty
======  ================  ======  ======  ================================================================

Bits not listed read 0 and ignore writes. ``LIMIT`` takes byte lane 0 when ``wstrb[0]`` is set, and a write with
``wstrb[0]`` clear changes nothing. The two counters, the free-row count and the core reset state live in the core
domain and are read across directly, since the clocks are synchronous. A read returns their values in the ``clk``
cycle that ends at the edge accepting the read address. A counter then holds the count of the cycles before that
cycle, so the replays and the stall of that cycle count from the next read on. ``REPLAY_COUNT`` adds the number of
``exe_replay`` bits set in each cycle. ``STALL_COUNT`` counts the cycles with ``sched_stall`` high outside a core
reset, and also counts the last cycle of each core reset, in which ``sched_stall`` is still high.

A read answers as in a core reset when the core's registers hold their reset values in that ``clk`` cycle, which
they do from the cycle after the first edge of the reset up to the cycle that ends at the edge leaving it. Where
``rst_n`` falls within the setup window of the first edge, the response and data of a read accepted at the next
``axi_clk`` edge are undefined.

=========================================  ===============================  =====  ===============  ================
read accepted at                           counters                         bit 0  bits 15:8        bits 23:16 in
                                                                                                    ``rpq_1ghz_m1``
=========================================  ===============================  =====  ===============  ================
the first edge of a core reset, where it   OKAY, the counts of the cycles   0      the free rows    the slots
is an ``axi_clk`` edge                     before the one that it ends             of the cycle     outstanding in
                                                                                   that it ends     that cycle
every later edge of the reset, up to and   SLVERR, read data 0              1      ``QUEUE_DEPTH``  0
including the one that leaves it
the first edge after the one that leaves   OKAY, the counts from the last   0      the free rows    the slots
the reset                                  cycle of the reset on, in which         of that cycle    outstanding in
                                           ``STALL_COUNT`` counts one                               that cycle
=========================================  ===============================  =====  ===============  ================

Where the first edge of a core reset is not an ``axi_clk`` edge, a read accepted at the first ``axi_clk`` edge of
the reset is therefore answered as in reset.

==========================================  ========  ===================================
access                                      response  effect
==========================================  ========  ===================================
read or write of a mapped register          OKAY      as the map gives
write to ``REPLAY_COUNT``, ``STALL_COUNT``  SLVERR    none
or ``STATUS``
read of a counter during a core reset       SLVERR    read data 0
write to a counter during a core reset      SLVERR    none
read of ``STATUS`` during a core reset      OKAY      bit 0 is 1
``LIMIT`` during a core reset               OKAY      as the map gives
any address from 0x010 to 0xFFF             DECERR    none, read data 0
==========================================  ========  ===================================

The metal-only revision ``rpq_1ghz_m1`` of the 1.0 GHz grade adds the outstanding miss slots to ``STATUS``.
Its map is the same in every other register and bit.

======  ================  ======  ======  ================================================================
offset  name              access  reset   meaning in ``rpq_1ghz_m1``
======  ================  ======  ======  ================================================================
0x000   ``LIMIT``         RW      0xFF    as above
0x004   ``REPLAY_COUNT``  RO      0       as above
0x008   ``STALL_COUNT``   RO      0       as above
0x00C   ``STATUS``        RO              bit 0 and bits 15:8 as above; bit 16+s reads 1 while miss slot s
                                          is outstanding, 0 whenever bit 0 reads 1
======  ================  ======  ======  ================================================================

A miss on ``ld_*`` in cycle N makes its slot outstanding from cycle N+2, and a fill on ``fill_*`` in cycle N ends it
from cycle N+2. Where a fill and a new miss name one slot in the same cycle, the slot stays outstanding. Bits 23:16
follow the same rule as the other core values and give the slots outstanding in the ``clk`` cycle that ends at the
edge accepting the read address. A core reset ends every outstanding slot. The bits read 0 whenever bit 0 reads 1,
and ``ld_*`` and ``fill_*`` are ignored until the reset is left, so a read in the first cycle after a core reset
returns 0 in bits 23:16. An AXI reset does not change the slots.

One read and one write can be outstanding. The address and data of a write may arrive in either order or
together. The write takes effect at the edge that accepts the later of the two, and ``bvalid`` rises in the cycle
after that edge, as ``rvalid`` rises in the cycle after the edge that accepts the read address. ``awready`` and
``wready`` stay low from the acceptance of their half of a write until its response is taken, and ``arready`` stays
low from the acceptance of a read address until its data is taken. The core uses a new ``LIMIT`` within two ``clk``
edges of the write taking effect.

Resets
------

Each domain has its own reset and can be reset alone. A reset is asserted asynchronously, takes effect at the
first rising edge of its clock, and is released through a two-flop synchronizer. It must stay low for at least four
rising edges of its own clock (``clk`` for ``rst_n``, ``axi_clk`` for ``axi_rst_n``). The reset state is left at
the third rising edge of the clock after the reset input rises, or the fourth where the release falls within the
synchronizer's setup window. No port accepts a transfer while the logic behind it is in reset.

A core reset (``rst_n``) empties the shadow, the queue, the read buffers and the outstanding slots, and clears both
counters. Every captured or queued operation is lost, so the scheduler and the memory system are reset with the
core. From the first edge of the reset until it is left, ``sched_stall`` is high, every ``exe_valid``,
``exe_replay`` and ``sched_cancel_valid`` bit is low, and ``iss_*``, ``ld_*`` and ``fill_*`` are ignored.
``sched_stall`` falls at the edge that leaves the reset, and the scheduler may present operations from the
following cycle. The AXI slave keeps running, answers as the register table gives, and keeps ``LIMIT``.

An AXI reset (``axi_rst_n``) holds ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low and returns
``LIMIT`` to 0xFF at the first ``axi_clk`` edge of the reset. The core reads ``LIMIT`` from the register alone, so it
uses the old value until that edge and 0xFF from the ``clk`` cycle that the edge opens. Where ``axi_rst_n`` falls
within the setup window of that edge, ``LIMIT`` can hold any value for one ``axi_clk`` cycle, each a valid limit,
and is 0xFF from the next ``axi_clk`` edge. A transfer in progress is dropped without a response. The ready outputs may rise at the edge that leaves the reset, and a transfer can be accepted in the
following cycle. The core keeps running.

Requests that meet
------------------

==================================================  ===========================================================
case                                                outcome
==================================================  ===========================================================
fill and miss on one slot in one cycle              The fill is applied first. It releases what waited for the
                                                    slot, and the slot stays outstanding for the new miss,
                                                    whose consumers wait for the next fill.
two misses on one slot                              Both sets of consumers wait for the slot. One fill releases
                                                    them all, in one cycle or in different cycles.
fill in the cycle of a consumer's marking           The fill is applied first. The consumer is cancelled and
                                                    replayed without waiting.
SRAM read and write of one row                      Does not occur. A row is written in the cycle after it
                                                    leaves the shadow and is read two cycles later at the
                                                    earliest. The SRAM model returns the old word if it did.
AXI read and write of one register in one cycle     The read returns the value before the write.
AXI write address and data in one cycle             Accepted together, one response.
core register access during a core reset            SLVERR, read data 0, no effect. ``STATUS`` and ``LIMIT``
                                                    answer OKAY.
access in the first cycle after a reset             Accepted and answered as in normal operation.
replayed load misses again                          Every queued operation still waiting also waits for the new
                                                    slot. This includes an operation that was on the issue
                                                    ports four cycles before the miss reached the port, whose
                                                    row is written or rewritten in the cycle in which the miss
                                                    is registered. Operations already picked for replay (in
                                                    the SRAM read or a read buffer) still leave, are marked as
                                                    they enter the shadow and are cancelled in the cycle after
                                                    they are on the ports, then wait for the new slot.
fill of that slot while picked rows are poisoned    A row that reaches the merge after the fill's C1 loses that
                                                    slot from its poison. Where the fill's C1 and the merge
                                                    fall in one cycle the order is free, and either outcome is
                                                    correct.
more operations newly marked than lanes             Entering operations use the stage-1 lanes in the next
                                                    cycle (cancel at C3), so every tag has a lane.
new issue and replay needing queue space            Replays need no new rows. The space stall counts new issue
                                                    only, and the oldest row can always be read.
two eligible rows in one cycle, one per bank        The older goes first, or both go in one cycle under the
                                                    sharing rule. While the older is held, the younger may go
                                                    ahead of it.
eligible row and new issue in one cycle             The replay announced three cycles earlier holds the ports,
                                                    and the scheduler presented nothing for that cycle.
==================================================  ===========================================================
