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
``rpq_a0_ss.spef`` (tt, ff)       parasitics from the router's extraction          sta, the SS file timed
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

- Hold was not compared. The hand-off SPEF carries more capacitance than sign-off's, so hold read at FF from these
  views may be a few ps better than sign-off's figure. This was not measured.
- Only the SS SPEF was timed. The TT and FF files come from the same extraction and were not read.
- The shift SDC was read over the netlist but not timed.
- The GDS holds the register files as empty cells, and a parent must merge their layout.
- The first read-back above ran with the flow's stages held as built (``make -o`` on the A0 GDS and the B0 stamp).
  The release run rebuilt everything from the sources.
