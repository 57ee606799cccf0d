Run records
===========

Each row is one run of the flow that decided something. The record named in the last column gives the report
lines, the diagnosis and the change that followed. Slack figures are at the slow corner (SS, 0.63 V, 100 C) in the
functional mode; hold is at the fast corner unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - first synthesis, depth 128
     - 6668712
     - synthesis
     - -322 (ideal, fan-out wires)
     - -37,283
     - not timed
     - not reached
     - not reached
     - 57,971
     - 11,162
     - `First synthesis <first_synthesis.rst>`_
   * - first placement, depth 128
     - 6668712
     - detailed placement
     - +44.7
     - 0
     - not timed
     - 0.099 (placement density)
     - not reached
     - 72,850
     - 10,500 (cells)
     - `First placement <first_placement.rst>`_
   * - first clock tree, register file rows MY and R180
     - 663321e
     - clock tree
     - +38.5 (flow, placement parasitics)
     - 0
     - +15.0 (flow, with its margin)
     - not reached
     - not reached
     - not recorded
     - not recorded
     - `First clock tree <first_clock_tree.rst>`_
   * - first route, rows R180 and MY, M6 and M7 at 10% reserve
     - 90f98da
     - GDS
     - +55.0 (flow's final report)
     - 0
     - +10.9 (flow's final report)
     - 0, and 1 track on one edge after repair
     - 0 (router)
     - 75,659
     - 10,661 (cells)
     - `First route <first_route.rst>`_
   * - first sign-off, port buffers, bumps on a 21.6 um checkerboard
     - 90f98da
     - sign-off
     - +64.1 (sign-off, SS)
     - 0
     - +11.1 (sign-off, FF)
     - 0, and 1 track on one edge after repair
     - 0 (sign-off)
     - 75,659
     - 10,661 (cells)
     - `First sign-off <first_signoff.rst>`_
   * - B0 eco on the first sign-off layout, margin -0.01 ps and 5% slew
     - 2f5e985
     - B0 GDS
     - +64.1 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF, 10 ps uncertainty)
     - not run (incremental)
     - 0 (router)
     - 75,739
     - 0.17% of instances touched
     - `B0 eco <b0_eco.rst>`_
   * - requeue RTL, bump sites of the old outline
     - a3c1b68
     - sign-off
     - +60.0 (sign-off, SS)
     - 0
     - +12.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 76,828
     - 10,649 (cells)
     - `Requeue <requeue.rst>`_
   * - B0 eco on the requeue layout
     - 7eb478d
     - B0 GDS
     - +60.0 (sign-off, SS)
     - 0
     - +2.4 (sign-off, FF, 10 ps uncertainty)
     - not run (incremental)
     - 0 (sign-off)
     - 76,941
     - 0.20% of instances touched
     - `Requeue <requeue.rst>`_
   * - top straps of 1.2 um every 5.4 um, bump sites of the new outline
     - 14f65dd
     - sign-off, SIGNOFF PASS
     - +67.3 (sign-off, SS)
     - 0
     - +11.9 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 77,094
     - 10,669 (cells)
     - `Requeue <requeue.rst>`_
   * - B0 eco with 2.5 ps of hold guard, on the top-straps layout
     - b52152c
     - B0 GDS, SIGNOFF PASS
     - +67.4 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF, 10 ps uncertainty)
     - not run (incremental)
     - 0 (sign-off)
     - 77,223
     - 0.23% of instances touched
     - `Requeue <requeue.rst>`_
   * - top straps of 1.6 um at the same pitch, supply margin
     - 6804237
     - GDS; sign-off ir, slack, electrical, drc, routing, grid
     - +69.4 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 76,807
     - 10,650 (cells)
     - `Supply margin <grid_margin.rst>`_
   * - A0 whole run with --record, fresh checkout
     - 6804237
     - sign-off, SIGNOFF PASS
     - +69.4 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 76,807
     - 10,650 (cells)
     - `Release 1.0 <release.rst>`_
   * - B0 whole run with --record, fresh checkout
     - 6804237
     - sign-off, SIGNOFF PASS
     - +69.4 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF, 10 ps uncertainty)
     - not run (incremental)
     - 0 (sign-off)
     - 76,929
     - 0.21% of instances touched
     - `Release 1.0 <release.rst>`_
   * - release: make signoff from a clean checkout, both revisions
     - f6c4787
     - sign-off --release, SIGNOFF PASS for A0 and B0
     - +69.4 (A0), +69.4 (B0)
     - 0
     - +12.1 (A0), +6.4 (B0)
     - 0
     - 0 (sign-off)
     - 76,807 (A0), 76,929 (B0)
     - 10,650 (A0), 10,658 (B0)
     - `Release 1.0 <release.rst>`_
   * - A0's routed layout timed at 1.0 GHz with the grade's limits
     - 703d953
     - sign-off slack, electrical, clocks
     - −1.9 (sign-off, SS)
     - −1.9
     - +7.1 (sign-off, FF, 10 ps uncertainty)
     - not run
     - not run
     - 76,807
     - 10,650 (cells)
     - `1.0 GHz grade <grade_1ghz.rst>`_
   * - grade, first layout
     - 6885820
     - GDS; sign-off slack, electrical, clocks
     - +49.5 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF, 10 ps uncertainty)
     - 1 track on one edge after repair
     - 0 (router)
     - not recorded
     - 57.8% placed utilization, floorplan check fails
     - `1.0 GHz grade <grade_1ghz.rst>`_
   * - grade, placement keeps no buffers
     - 1c1a5f0
     - GDS; boundary comparison fails on the pins
     - +63.5 (flow's final report)
     - 0
     - +5.3 (flow's final report)
     - not recorded
     - 0 (router)
     - not recorded
     - 54.8% placed utilization
     - `1.0 GHz grade <grade_1ghz.rst>`_
   * - grade, A0's pins, whole run with --record
     - 08bc754
     - sign-off, SIGNOFF PASS
     - +60.4 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF, 10 ps uncertainty)
     - 1 track on 4 edges after repair
     - 0 (sign-off)
     - 80,039
     - 11,128 (cells)
     - `1.0 GHz grade <grade_1ghz.rst>`_
   * - release: make signoff from a clean checkout, all three levels
     - 100b001
     - sign-off --release, SIGNOFF PASS for A0, B0 and the grade
     - +69.4 (A0), +69.4 (B0), +60.4 (grade)
     - 0
     - +12.1 (A0), +6.4 (B0), +4.6 (grade)
     - 0 (A0), 1 track on 4 edges after repair (grade)
     - 0 (sign-off)
     - 76,807 (A0), 76,929 (B0), 80,039 (grade)
     - 10,650 (A0), 10,658 (B0), 11,128 (grade)
     - `Release 1.1 <release_1_1.rst>`_
   * - grade base with spare cells, hold margin 9 ps, no port-buffer step
     - 3c74933 with those two settings
     - GDS; sign-off slack, electrical, equiv
     - +42.4 (sign-off, SS)
     - 0
     - +5.36 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (router)
     - 83,425
     - 11,397 (cells)
     - `Spare cells <spares.rst>`_
   * - grade base with spare cells, whole run with --record
     - 3c74933 (recorded in 46ce7ac)
     - sign-off, SIGNOFF PASS
     - +53.1 (sign-off, SS)
     - 0
     - +7.50 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (sign-off)
     - 83,194
     - 11,355 (cells)
     - `Spare cells <spares.rst>`_
   * - revision, enables in every gate cluster, taps on QN
     - 2d28eab with the three-cluster gates
     - sign-off without the bench checks; electrical fails
     - +53.1 (sign-off, SS)
     - 0
     - not recorded
     - not recorded
     - 0 (router, one call)
     - 83,194, 63 spare cells used
     - 11,355 (cells)
     - `Metal-only revision <m1_eco.rst>`_
   * - revision, one enable, taps on repair buffers
     - 8d0dd2f
     - sign-off, stopped after electrical fails on one pin
     - +53.1 (sign-off, SS)
     - 0
     - not recorded
     - not recorded
     - 0 (router, one call)
     - 83,194, 63 spare cells used
     - 11,355 (cells)
     - `Metal-only revision <m1_eco.rst>`_
   * - revision, core reset through repeaters, whole run with --record
     - 365f3a1 (recorded in 2223bd8)
     - sign-off, every check but the stale pending row
     - +53.1 (sign-off, SS)
     - 0
     - +7.42 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (sign-off)
     - 83,194, 65 spare cells used
     - 11,355 (cells)
     - `Metal-only revision <m1_eco.rst>`_
   * - release: make signoff from a clean checkout, all four levels
     - 2223bd8
     - sign-off --release, SIGNOFF PASS for A0, B0, the grade and the revision; the report part failed on the
       boundary rule, fixed in bdd04d3
     - +69.4 (A0), +69.4 (B0), +53.1 (grade), +53.1 (revision)
     - 0
     - +12.1 (A0), +6.4 (B0), +7.50 (grade), +7.42 (revision)
     - not recorded
     - 0 (sign-off)
     - 76,807 (A0), 76,929 (B0), 83,194 (grade and revision)
     - 10,650 (A0), 10,658 (B0), 11,355 (grade and revision)
     - `Release 1.2 <release_1_2.rst>`_
   * - release: make signoff from a clean checkout, all four levels, boundary rule of bdd04d3
     - 6a9284b
     - sign-off --release, SIGNOFF PASS for A0, B0, the grade and the revision; every part of make signoff passed
     - +69.4 (A0), +69.4 (B0), +53.1 (grade), +53.1 (revision)
     - 0
     - +12.1 (A0), +6.4 (B0), +7.50 (grade), +7.42 (revision)
     - not recorded
     - 0 (sign-off)
     - 76,807 (A0), 76,929 (B0), 83,194 (grade and revision)
     - 10,650 (A0), 10,658 (B0), 11,355 (grade and revision)
     - `Release 1.2 <release_1_2.rst>`_
   * - C0 gate duty over the workload, before layout
     - da2b624
     - RTL simulation of the patched RTL
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - not counted
     - not counted
     - `C0 register-file gate duty <c0_duty.rst>`_
   * - C0 first layout, one BUFx16f for each register-file gate
     - a1ddcef with one driver a gate
     - sign-off slack and electrical; electrical fails on 28 register-file clock pins at 155.8 ps
     - +59.97 (sign-off, SS)
     - 0
     - +8.49 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
     - `C0 layout <c0_layout.rst>`_
   * - C0, two BUFx16f and an ICGx4 for each gate, scan order after the tree
     - a1ddcef
     - GDS
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (router)
     - not recorded
     - 10,862 (cells), 212 over A0's
     - `C0 layout <c0_layout.rst>`_
   * - C0, power recovery before the global route, HB cells in repair
     - 85762c8
     - sign-off slack, electrical, power; worst transition 99.86 ps, over the 95 ps reserve
     - +57.0 (sign-off, SS)
     - 0
     - +5.30 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (router)
     - 73,353 logic cells
     - 10,405.3 (cells)
     - `C0 layout <c0_layout.rst>`_
   * - C0, transition repaired on the routed wires, whole run with --record
     - 4df6daa (recorded in 42952cb)
     - sign-off, SIGNOFF PASS rpq_c0
     - +57.0 (sign-off, SS)
     - 0
     - +5.30 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (sign-off)
     - 52,810 as sign-off counts them
     - 10,405.5 (cells)
     - `C0 layout <c0_layout.rst>`_
   * - release: make signoff from a clean checkout, all five levels
     - 42952cb
     - sign-off --release, SIGNOFF PASS for A0, B0, the grade, the revision and C0; every part of make signoff passed
     - +69.4 (A0), +69.4 (B0), +53.1 (grade), +53.1 (revision), +57.0 (C0)
     - 0
     - +12.1 (A0), +6.4 (B0), +7.50 (grade), +7.42 (revision), +5.30 (C0)
     - not recorded
     - 0 (sign-off)
     - 76,807 (A0), 76,929 (B0), 83,194 (grade and revision), 73,356 (C0)
     - 10,650 (A0), 10,658 (B0), 11,355 (grade and revision), 10,406 (C0)
     - `Release 1.3 <release_1_3.rst>`_
   * - C0 marker gate duty over the workload, before its layout was read
     - 8ed8fcd
     - RTL simulation of the patched RTL
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - not counted
     - not counted
     - `C0 register-file gate duty <c0_duty.rst>`_
   * - C0 with the marker's eight gates, whole run with --record
     - 8ed8fcd
     - sign-off, SIGNOFF FAIL rpq_c0 on mutants control alone (13 of 20, at least 14), pending as a fault of the command
     - +50.0 (sign-off, SS)
     - 0
     - +8.66 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (sign-off)
     - 52,601 as sign-off counts them
     - 10,603.6 (cells)
     - `C0 layout <c0_layout.rst>`_
   * - C0 alone from a fresh checkout: layout, views, whole sign-off by make signoff's rule, own checks
     - 8c39911
     - sign-off, SIGNOFF OPEN rpq_c0 (mutants control pending); DEF identical to the working build's
     - +50.0 (sign-off, SS)
     - 0
     - +8.66 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (sign-off)
     - 52,601 as sign-off counts them
     - 10,603.6 (cells)
     - `C0 layout <c0_layout.rst>`_
   * - sign-off's size check of all five levels against the 48,000-cell limits
     - a388d22
     - synthesis, size check passed at every level (bar 72,000)
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - 52,906 (A0, B0, grade), 52,768 (revision), 52,601 (C0) as sign-off counts them
     - not counted
     - `Size limit at 48,000 cells <size_limit.rst>`_
   * - first layouts of the repaired RTL: A0 sized from its netlist, the grade without a route repair
     - 8a94db4 (working tree)
     - routed; A0's outline 197.64 x 131.76 um, past the outline area, so the outline is given since; the grade
       104.7 ps at SS on one pin, so the route repair runs on it too
     - +82.3 (router, A0)
     - 0
     - +12.1 (router, A0)
     - not recorded
     - 0 (router)
     - 55,457 synthesized (A0)
     - not measured
     - `Repair of the replay links and the reset crossings <repair.rst>`_
   * - C0 from the repaired RTL, and three attempts at its cell area (setup margin -20 and -8 ps, repair of failing
       paths alone)
     - 2e59e4b
     - routed, sign-off's slack, electrical, power and goals; cell area over the goal in each
     - +50.5 (sign-off, SS)
     - 0
     - +8.59 (sign-off, FF, 10 ps uncertainty)
     - not recorded
     - 0 (router)
     - 54,554 synthesized
     - 10,851 (sign-off); 10,914 to 11,157 in the attempts (router's count)
     - `Repair of the replay links and the reset crossings <repair.rst>`_
   * - make signoff of the repaired RTL, all five levels from a clean checkout
     - 294480e
     - sign-off: PASS for A0, B0, the grade and the revision, OPEN for C0 on its cell-area goal; the target failed
       on C0's view read-back (2.35 ps from sign-off)
     - +61.9 (A0), +60.8 (B0), +38.3 (grade), +38.8 (revision), +50.5 (C0)
     - 0
     - +12.0, +6.8, +8.8, +8.6, +8.6 (FF)
     - not recorded
     - 0 (sign-off)
     - 54,899 as sign-off counts A0's
     - 10,866 (A0), 10,851 (C0)
     - `Repair of the replay links and the reset crossings <repair.rst>`_
   * - make signoff with the read-back in openroad and C0's area goal at A0's repaired area, all five levels from a
       clean checkout
     - 2869792
     - sign-off: PASS for all five levels under the release bars; the target failed on the view comparison of A0's
       and B0's ss views (11.85 ps against 10)
     - +61.9 (A0), +60.8 (B0), +38.3 (grade), +38.8 (revision), +50.5 (C0)
     - 0
     - +12.0, +6.8, +8.8, +8.6, +8.6 (FF)
     - not recorded
     - 0 (sign-off)
     - 54,899 as sign-off counts A0's
     - 10,866 (A0), 10,851 (C0)
     - `Repair of the replay links and the reset crossings <repair.rst>`_
   * - make signoff with every part kept going past a failure, all five levels from a clean checkout
     - 525df9d
     - sign-off: PASS for A0, B0, the grade and C0, FAIL for the revision on its RTL comparison beside the grade's
       run; the target failed on that and on the view comparison of A0's and B0's ss views (11.85 ps against 10)
     - +61.9 (A0), +60.8 (B0), +38.3 (grade), +38.8 (revision), +50.5 (C0)
     - 0
     - +12.0, +6.8, +8.8, +8.6, +8.6 (FF)
     - not recorded
     - 0 (sign-off)
     - 54,899 as sign-off counts A0's
     - 10,866 (A0), 10,851 (C0)
     - `Repair of the replay links and the reset crossings <repair.rst>`_
   * - the revision's whole sign-off alone on the build of 525df9d
     - 525df9d
     - sign-off: PASS under the release bars, RTL comparison 6 of 6
     - +38.8
     - 0
     - +8.6 (FF)
     - not recorded
     - 0 (sign-off)
     - 54,717 synthesized
     - 11,684
     - `Repair of the replay links and the reset crossings <repair.rst>`_
