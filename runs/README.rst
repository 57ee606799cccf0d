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
     - 663321e
     - GDS
     - +55.0 (flow's final report)
     - 0
     - +10.9 (flow's final report)
     - 0, and 1 track on one edge after repair
     - 0 (router)
     - 75,659
     - 10,661 (cells)
     - `First route <first_route.rst>`_
