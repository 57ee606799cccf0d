Size limit at 48,000 cells
==========================

The locked limits of A0, B0, the 1.0 GHz grade, the revision ``rpq_1ghz_m1`` and C0 now plan 48,000 cells, which
sets sign-off's size bar at 72,000 synthesized cells, buffers and ties aside. The earlier limits planned 96,000
cells and a bar of 144,000.

Sign-off's size check was run alone on each level, on netlists synthesized from a checkout of commit a388d22 with
the new limits copied in (``signoff run signoff/NAME.toml --only size``, each with its own output folder). B0 and
the grade judge A0's netlist.

=============  =================  ========================================  =======
level          synthesized cells  sign-off's count, buffers and ties aside  verdict
=============  =================  ========================================  =======
A0             53,449             52,906                                    pass
B0             53,449             52,906                                    pass
rpq_1ghz       53,449             52,906                                    pass
rpq_1ghz_m1    53,351             52,768                                    pass
C0             53,096             52,601                                    pass
=============  =================  ========================================  =======

Report line of A0::

    PASS  size         2 of 2 items passed, 20 s
    52906 cells (at most 72000), buffers and ties aside; 48000 planned

Every level passes with about 19,000 cells to spare, so nothing is pending. The synthesis report of the same
netlists counts 53,461 cells for A0 and 53,108 for C0, because it also counts the twelve register files.
