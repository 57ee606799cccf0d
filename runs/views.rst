Hand-off views
==============

The hand-off views of both revisions were written from the routed databases of commit a5f0ddc, A0 by ``make
views`` into ``build/rpq/views`` and B0 by ``make views-b0`` into ``build/rpq_b0/views``, and each view was read
back by the tool that a parent uses it with. Every corner is written in a router session of its own, and the
Liberty views are timed from the functional SDC without its ``set_driving_cell`` lines.

Views
-----

File names carry the revision (``a0`` or ``b0``) and the corner. ASAP7 has one set of extraction rules, so the
three SPEF files of a revision come from the same extraction.

================================  ===============================================  ====================================
file                              contents                                         read back by
================================  ===============================================  ====================================
``rpq_a0.gds``                    routed layout, register files as empty cells     KLayout, top cell ``rpq`` alone
``rpq_a0.lef``                    abstract, keep-out open on M1 to M4              openroad, over the technology LEF
``rpq_a0_ss_0p63v_100c.lib``      timing model at SS, 0.63 V, 100 C                openroad, one session per file
``rpq_a0_tt_0p70v_25c.lib``       timing model at TT, 0.70 V, 25 C                 openroad, one session per file
``rpq_a0_ff_0p77v_0c.lib``        timing model at FF, 0.77 V, 0 C                  openroad, one session per file
``rpq_a0.v``                      routed netlist without physical-only cells       sta, timed at SS
``rpq_a0_ss.spef`` (tt, ff)       parasitics, sign-off's extraction in openroad    sta, the SS file timed
``rpq_a0_func.sdc``               functional constraints                           sta, timed at SS
``rpq_a0_shift.sdc``              shift constraints                                openroad, over the netlist
================================  ===============================================  ====================================

The abstract obstructs every layer over the whole outline, except the keep-out on M1 to M4 and on the threshold
implants, which ``flow/views.tcl`` cuts out of the obstructions so that a parent can place the core's sensor there.
The script fails when the abstract has no whole-outline obstruction to cut on one of those layers.

The B0 files are named alike. The B0 constraints source the A0 files, so the views hold them with the sourced lines
written out. Every view names the same 1,312 signal ports.

Liberty views without wires
---------------------------

The views script used to extract the wires and write the timing model straight away. The router's timer sees an
extraction only once the SPEF is read back, which its log states after every extraction, so the Liberty views were
timed without any wire. The script now reads the SPEF before the SDC, so that the port budgets follow the wired
tree, and once more after it, so that the output loads reach the nets. The worst arc of the A0 view at SS, at the
smallest slew and load of each table, changed as follows.

==============================  ============================  ============================
arc, A0 at SS                   without wires                 with wires
==============================  ============================  ============================
clock to output                 338.1 ps (``exe_op[257]``)    528.7 ps (``sched_stall``)
setup at an input               167.4 ps (``scan_en``)        175.4 ps (``scan_en``)
hold at an input                129.2 ps (``iss_op[249]``)    176.2 ps (``iss_op[123]``)
==============================  ============================  ============================

Pin by pin, every clock to output was 86 to 275 ps short without wires, so a parent would have found setup slack at
the block's outputs that does not exist. The setup and hold of the inputs moved both ways, by up to 101 ps and
112 ps. The fast corner's view keeps its own clock to output (299.7 ps against 528.7 ps at SS), so the one-corner
sessions hold. The B0 views are within 0.1 ps of the A0 ones on the three arcs of the table.

Read-back
---------

``make views-check`` and ``make views-check-b0`` read each view once. A view that does not read, an error in the
tool's log, a count of ports that differs between views, or a loaded net that has no wire in the SPEF fails the
target. The netlist is then timed in sta at SS with the SS SPEF and the functional SDC of its revision, with
propagated clocks and the port budgets of the built tree, and its setup WNS is compared with the sign-off figure.
That figure is ``setup_slack_ns`` of sign-off's slack check on the same layout (``signoff run signoff/rpq.toml
--only slack -j 4 --out build/views-slack-a0``, and ``rpq_b0.toml`` into ``build/views-slack-b0``), which the
target writes to ``views_work/signoff_setup_ps.txt`` of the revision's build folder::

    read back rpq_a0.gds: top cell rpq, 195.86 x 130.68 um, 209 cells
    cells without shapes: fakeregfile_64x64
    read back rpq_a0.lef: macro rpq 195.86 x 130.68 um, 1312 ports
    read back rpq_a0_ss_0p63v_100c.lib: library rpq_a0_ss_0p63v_100c, cell rpq, 1312 ports
    read back rpq_a0_shift.sdc: clocks clk, axi_clk on rpq_a0.v
    PASS: setup WNS at SS +58.97 ps from rpq_a0_ss.spef, sign-off +67.34 ps, 8.37 ps apart (at most 10)
    PASS: setup WNS at SS +58.98 ps from rpq_b0_ss.spef, sign-off +67.35 ps, 8.37 ps apart (at most 10)

Both timings find the same worst path as sign-off, ``u_queue.eligible[65]`` to ``u_arbiter.flight_requeue[1]``.

================================================  ===========  ===========
setup WNS at SS, functional mode                  A0           B0
================================================  ===========  ===========
sign-off's slack check                            +67.34 ps    +67.35 ps
read-back with the hand-off SS SPEF               +58.97 ps    +58.98 ps
read-back with sign-off's own SPEF                +67.34 ps    +67.35 ps
wire capacitance, hand-off SPEF                   139.85 pF    139.88 pF
wire capacitance, sign-off's SPEF                 128.61 pF    128.63 pF
================================================  ===========  ===========

The read-back with sign-off's SPEF (``parasitics/SS.spef`` of its output folder) was run by hand with the same
script. It shows that the netlist, the SDC and the
timing agree exactly, and that the gap comes from the extraction alone. The router puts 8.7% more capacitance on
the wires than sign-off's extraction does. The tolerance is therefore 10 ps, about 1% of the period. A read-back
that lands more than 10 ps from sign-off fails. The hand-off views are about 8 ps pessimistic for setup at SS.

``make views-check-bad`` times the A0 netlist with the SS SPEF whose capacitances are all doubled, and must fail::

    caught as expected: setup WNS at SS -117.15 ps from doubled_cap.spef, sign-off +67.34 ps, 184.49 ps apart
    (at most 10): the read-back differs from sign-off

On the 1.6 um top straps
------------------------

The release run, one ``make signoff`` in a fresh checkout of commit f6c4787 (run record *Release 1.0*), rebuilt both
view sets from the sources on the layout with 1.6 um top straps and read them back. Every view read back, and the
comparison gave::

    PASS: setup WNS at SS +62.53 ps from rpq_a0_ss.spef, sign-off +69.40 ps, 6.87 ps apart (at most 10)
    PASS: setup WNS at SS +62.53 ps from rpq_b0_ss.spef, sign-off +69.39 ps, 6.86 ps apart (at most 10)

Both timings again find sign-off's worst path, now ``u_arbiter.exe_replay[0]`` to ``u_arbiter.replay_count[31]``.
The abstract of that run leaves the keep-out open on M1 to M4 and the threshold implants.

SPEF from sign-off's extraction
-------------------------------

The read-back above left a gap of about 7 ps, which came from the extraction alone. The router's own
``extract_parasitics``, with the same rules on the same routed layout, puts about 9% more capacitance on the nets
than the extraction that sign-off times with. The SPEF views are now written by ``flow/spef.tcl`` in openroad, the
way sign-off extracts. It reads the technology LEF, the L and SL cell LEFs and the register-file LEF, and the routed
DEF. It sets the cut layers to the platform's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8 and V9), defines one process corner and extracts with ``rcx_patterns.rules``. ASAP7 has one set
of extraction rules, so ``make views`` writes this SPEF as the SS view and copies it to the TT and FF names. The
Liberty views and the abstract are still written by ``flow/views.tcl`` in the router. That script keeps its own
extraction for the Liberty timing, in ``views_work/liberty_<corner>.spef``.

Sign-off also reads the R and SRAM cell LEFs of the platform. The layouts use neither, and leaving them out changes
nothing. Each of the six SPEF views, A0 and B0 at SS, TT and FF, is identical to the SPEF of sign-off's slack
check on the same layout and corner (``parasitics/SS.spef`` and so on in ``build/views-slack-a0`` and
``build/views-slack-b0``), apart from the date line. The six Liberty views, both abstracts, both netlists and the
SDC views are identical byte for byte to those written before the change.

Both revisions were rebuilt with ``make THREADS=4 views`` and ``make THREADS=4 views-b0`` on the routed databases
in ``build/``, whose sign-off slack check gives +69.40 ps (A0) and +69.39 ps (B0) as in the release run. The
read-back with the router's SPEF was timed with the same script from the work files of the same runs.

================================================  ===========  ===========
setup WNS at SS, functional mode                  A0           B0
================================================  ===========  ===========
sign-off's slack check                            +69.40 ps    +69.39 ps
read-back, router's SPEF (before)                 +62.53 ps    +62.53 ps
read-back, hand-off SPEF (now)                    +69.40 ps    +69.39 ps
gap before                                        6.87 ps      6.86 ps
gap now                                           0.00 ps      0.00 ps
total net capacitance, router's SPEF              139.47 pF    139.49 pF
total net capacitance, hand-off SPEF              128.11 pF    128.13 pF
================================================  ===========  ===========

The capacitance is the sum of the ``*D_NET`` totals. Sign-off's figures to the femtosecond are +69.402 ps and +69.388
ps, and the read-backs give +69.4019 ps and +69.3877 ps. Both timings still find sign-off's worst path,
``u_arbiter.exe_replay[0]`` to ``u_arbiter.replay_count[31]``. The check printed::

    unannotated drivers: 98, with a load: 0
    PASS: setup WNS at SS +69.40 ps from rpq_a0_ss.spef, sign-off +69.40 ps, 0.00 ps apart (at most 0.5)
    PASS: setup WNS at SS +69.39 ps from rpq_b0_ss.spef, sign-off +69.39 ps, 0.00 ps apart (at most 0.5)

The tolerance is now 0.5 ps. It covers the rounding of both figures. The router's 8.9% more capacitance cost
6.9 ps, so a SPEF with about 0.7% more or less capacitance than sign-off's would fail. ``make THREADS=4
views-check-bad`` still fails on the SS SPEF with every capacitance doubled::

    caught as expected: setup WNS at SS -102.79 ps from doubled_cap.spef, sign-off +69.40 ps, 172.19 ps apart
    (at most 0.5): the read-back differs from sign-off

The extraction takes about 1 minute for each revision and holds 0.43 GB. ``make views`` of A0 took 4.5 minutes
and ``make views-b0`` 5 minutes, each with its read-back and without sign-off. The B0 view stamp now lists
``flow/spef.tcl`` in ``eco/eco.mk``, which is also an input of the B0 ECO. The ECO therefore ran again. Its DEF
came out identical byte for byte, and its GDS has the same size and carries the new date; the rest of the GDS was
not compared.

The clock insertion delays and the offsets allowed between the clock pins (*Replay queue integration*, section Clocks)
are timed with the SPEF views, so they move with the extraction. The A0 and B0 sessions of ``make THREADS=4
clock-insertion`` ran on the new views; the target itself then failed on the 1.0 GHz level, whose FF SPEF did not exist.
The router's figures were timed by hand with ``scripts/clock_insertion.tcl`` on the work files of the same runs, and
they repeat the manual's table exactly.

======  =======================  =======================  =======================  =======================
corner  A0 lag / lead, router    A0 lag / lead, now       B0 lag / lead, router    B0 lag / lead, now
======  =======================  =======================  =======================  =======================
ss      30.2 / 140.9 ps          30.9 / 135.8 ps          25.2 / 135.9 ps          25.9 / 130.8 ps
tt      20.9 / 97.9 ps           21.8 / 94.2 ps           15.9 / 92.9 ps           16.8 / 89.2 ps
ff      13.9 / 69.7 ps           14.7 / 66.7 ps           8.9 / 64.7 ps            9.7 / 61.7 ps
======  =======================  =======================  =======================  =======================

The lead that ``axi_clk`` may have shrinks by 3.0 to 5.1 ps, and the lag grows by 0.7 to 0.9 ps. The bounding paths are
the same. The mean insertion delay grows by 0.2 to 0.5 ps at the ``clk`` registers and falls by 0.6 to 1.2 ps at the
``axi_clk`` registers, and the largest change of any insertion figure is 2.5 ps (the latest register-file pin at ss).
The manual's tables still hold the router's figures.

Run times
---------

On this machine with ``THREADS=4``, beside other runs:

=========================================  ============
target                                     time
=========================================  ============
views of A0, three corners                 38 s
views of B0, three corners                 56 s
sign-off's slack check, A0                 9 min
sign-off's slack check, B0                 8.5 min
``views-check`` (A0), without sign-off     2 min
``views-check-b0``, without sign-off       2 min
``views-check-bad``                        1.5 min
=========================================  ============

Not run
-------

- Hold was not compared. With the router's SPEF, hold read at FF from the views may have been a few ps better than
  sign-off's figure. The SPEF is now sign-off's extraction, so only the timer could differ. This was not measured.
- Only the SS SPEF was timed. The TT and FF files are copies of it, each identical to sign-off's SPEF of its corner
  apart from the date line.
- The Liberty views are still timed with the router's extraction, with about 9% more capacitance on the wires than
  the SPEF views. Their arcs were not compared with a timing on the SPEF views.
- The stamps sum the scripts and not the Makefile, so a new tolerance does not redo the read-back by itself. The A0
  read-back above was run again for the 0.5 ps tolerance after removing its ``views_work/checked``.
- The shift SDC was read over the netlist but not timed.
- The GDS holds the register files as empty cells, and a parent must merge their layout.
- The first read-back above ran with the flow's stages held as built (``make -o`` on the A0 GDS and the B0 stamp).
  The release run rebuilt everything from the sources.
