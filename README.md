# rpq: replay queue of a performance core

`rpq` is the load-speculation recovery unit of one performance core. It captures the six operations that the
scheduler issues each cycle, holds them for the five-cycle load shadow, marks every operation that consumed a missed
load directly or through another, cancels their tags at the scheduler and keeps their records in twelve 64 x 64
two-port SRAMs until the fill returns. It then reinserts them into their own issue ports, oldest first and ahead of
new issue. An AXI4-Lite port at half the core clock sets the starvation limit and reads the replay and stall
counters. The block is built in ASAP7 for 933 MHz, flat, at a queue depth of 96 rows.

![Routed A0 layout with its clock nets: register-file rows north and south of the centre band, keep-out in the north-east](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, timing, the scheduler contract) and
[doc/plan.rst](doc/plan.rst) (units, pipeline, floorplan, clocking, power, sign-off plan and the B0 ECO). The review
findings and what covers each are in [doc/design_review.rst](doc/design_review.rst), and the runs that decided
something in [runs/](runs/README.rst).

## Status

**Not signed off.** Neither revision has a SIGNOFF PASS. A0 and B0 both reach a routed database and GDS from the
committed files. The whole A0 run and the whole B0 run each pass every check but mutants and record;
the open items are listed below and in [signoff/pending](signoff/pending). The RTL is not frozen,
because of the open fault R3-1.

A0 figures come from the whole sign-off run of *First sign-off* on the layout of commit 90f98da, B0 figures from the whole B0 sign-off run of *B0 eco* (commit 2f5e985), and the rates from the testbench's workload run, unless a row names another run record (runs/).

| target | specification | A0 measured | B0 measured |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0713 ns, setup slack >= 0 | +64.1 ps | +64.1 ps |
| hold at SS and FF | >= 0 with 5 ps (A0), 10 ps (B0) uncertainty | +11.1 ps (FF) | +5.8 ps |
| maximum transition | 150 ps (A0), 100 ps (B0) | pass at 150 ps | pass at 100 ps |
| hold-buffer area | under 8% of cell area | 6.41% | 6.41% (no hold buffer added) |
| SLVT cells | at most 35% | 1.78% | 1.84% |
| starting utilization | 50%, 3:2 outline | 50% of 195.4 x 130.1 um | frozen |
| keep-out | about 8% of the outline, placement and M1-M4 | 8.02%, 42.0 x 48.6 um | frozen |
| signal layers | M1-M7, supply M8/M9 | routed M2-M7 | rerouted M2-M7 |
| static IR drop per rail | at most 2% | VDD 1.42%, VSS 1.48% | VDD 1.42%, VSS 1.48% |
| cells | about 48,000 | 53,146 synthesized at depth 96 (*First synthesis*) | same netlist, 127 cells resized or added |
| ECO disturbance | at most 4% of instances, no cell moved over 2 um | - | 0.17% (68 added, 59 resized), 0.27 um; sign-off's frozen check passes |
| capture rate | 6 operations per cycle | 6.00 | same RTL |
| replay rate during a drain | 6 operations per cycle | 6.00 | same RTL |
| miss to cancel | at most 3 cycles | 3 | same RTL |
| fill to first replay | at most 6 cycles | 5 | same RTL |

## Open items

- R3-1, an RTL fault found by a probe beyond the sign-off runs: random seed 100 (`make probe-seeds`) shows a replayed
  reader leaving ahead of its producer's second replay and reading a cancelled value. It is not fixed; the plan's
  Verification section describes it and a fix.
- Mutants: the testbench catches 24 of 30 (bar 26) and 13 of 20 control mutants (bar 14).
- Record: runs/signoff.csv is not written yet for either revision; it needs a whole run with `--record` (about 50
  minutes each).
- The bump sites of the IR-drop analysis sit on a 21.6 um checkerboard, finer than the plan assumed; the package
  must confirm that pitch.
- Sign-off counts each register file at 6.4 mW (its Liberty clock power plus the specification's 1.2 mW), so the
  drop is judged at a higher power than the specification states.
- The size limit in the sign-off limits is 96,000 cells, twice the specification's 48,000; the design's 53,146
  cells are checked against it as locked.
- The Murphi models of the replay rules (`make model`, outside CI) pass at their stated sizes (doc/models.rst), and all 81
  message programs pass in 689 s. One of their rules is not yet in the RTL (R3-1), and two more findings (a row picked
  in the cycle of a replayed load's second miss, and a fill registered in the cycle a row is written) may also apply
  to the RTL; neither has been checked against it yet.

## Building

Required tools: the four design tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator, rumur (for `make model`) and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a revision off.

| command | what it does |
|---|---|
| `make ci` | the test command (about 18 minutes in a fresh checkout): sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its stage checks, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, and the floorplan check with its failing twins (`.ci/run` calls it) |
| `make final` | A0 from the RTL to the routed database, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/rpq/views |
| `make b0` | the B0 hold and transition ECO on the routed A0 database, with its DEF and GDS |
| `make signoff` | both revisions from the sources, the sign-off command on each, and the project's own checks |
| `make checks` | scan shift through every chain, four-state reset, SLVT and hold-buffer share, clock skew and slew, each with a failing twin |
| `make model` | the Murphi models of the replay rules |

build/ is a link to a folder outside the checkout, so that a clean run starts empty. Each stage is redone when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the units, one module per file, with SRAM, clock-gate and reset-synchronizer wrappers |
| macros/ | the project's simulation model of the register-file macro |
| tb/ | the self-checking testbench, its reference model, the scan-shift and four-state benches |
| constraints/ | SDC for the functional and shift modes, A0 and B0 |
| flow/ | flow settings and Tcl hooks: outline, macros, pins, grid, scan, clock tree, repair, views |
| eco/ | the B0 ECO script and its make include |
| scripts/ | own checks, bump sites, layout picture |
| signoff/ | sign-off configurations for A0 and B0, the locked limits and the pending list |
| model/ | Murphi models of the replay rules |
| tools/ | everything that names the design tools |
| runs/ | the run table and a record of each run that decided something |
| doc/ | specification, plan, review and models |
| tests/ | inputs that the project's checks use to show they fail |
