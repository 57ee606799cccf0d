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

**Both revisions have a SIGNOFF PASS.** The whole A0 run `signoff run signoff/rpq.toml --record` on the layout of
commit 14f65dd gave SIGNOFF PASS, and so did the whole B0 run `signoff run signoff/rpq_b0.toml --record` on its ECO
of that layout (commit b52152c). The project's own checks pass on the same layouts. These came from separate
commands on one build; a single `make signoff` from a clean checkout was not run. [signoff/pending](signoff/pending)
is empty. The RTL is frozen at commit 34e6480 (below).

A0 figures come from that whole A0 run, B0 figures from the whole run of `signoff/rpq_b0.toml` on its ECO of the
same layout, and the rates from the testbench's workload run in those runs. Run record *Requeue* (runs/) has the
report lines. The own checks were run on the same layout.

| target | specification | A0 measured | B0 measured |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0713 ns, setup slack >= 0 | +67.3 ps | +67.4 ps |
| hold at SS and FF | >= 0 with 5 ps (A0), 10 ps (B0) uncertainty | +11.9 ps (FF) | +5.4 ps (FF) |
| maximum transition | 150 ps (A0), 100 ps (B0) | 125.0 ps | 98.7 ps |
| hold-buffer area | under 8% of cell area | 6.41% (`make checks`) | 6.41%, 7 hold buffers added (flow report) |
| SLVT cells | at most 35% | 1.68% (`make checks`) | 1.7% (flow report) |
| outline (die area) | at most 25,850 um2: 3:2 at 50% starting utilization, with 1% for rounding | 25,595 um2, 195.86 x 130.68 um, aspect 1.499 (`make check-floorplan-routed`) | frozen |
| starting utilization | 50%, 3:2 outline | 50% of 195.86 x 130.68 um | frozen |
| keep-out | about 8% of the outline, placement and M1-M4 | 8.03% | frozen |
| signal layers | M1-M7, supply M8/M9 | routed M2-M7 | rerouted M2-M7 |
| static IR drop per rail | at most 2% | VDD 1.20%, VSS 1.85% | VDD 1.21%, VSS 1.85% |
| cells | about 48,000 | 53,449 synthesized at depth 96 | same netlist, 179 cells resized or added |
| ECO disturbance | at most 4% of instances, no cell moved over 2 um | - | 0.23% (129 added, 50 resized), 1.51 um; sign-off's frozen check passes |
| capture rate | 6 operations per cycle | 6 | same RTL |
| replay rate during a drain | 6 operations per cycle | 6 | same RTL |
| miss to cancel | at most 3 cycles | 3 | same RTL |
| fill to first replay | at most 6 cycles | 5 | same RTL |

The project's own checks (`make checks`, `check-floorplan-routed`, `check-bumps`, `b0-disturbance`,
`probe-seeds`) pass on that layout, and each failing twin fails. Coverage is 726 of 726 lines and 191 of 191
branches, and the mutant check catches 26 of 30 and 16 of 20 control mutants. `make model` passes its eight runs.

RTL freeze: the RTL is frozen at commit 34e6480, the requeue fix of review finding R3-1. From then on an RTL change
needs a reason from a report, a review or a failing test.

## Open items

- The VSS drop of 1.85% keeps 0.15 points of margin. Its worst point is a register file of the south row between
  two VSS bumps about 20 um away.
- The bump sites sit on a 21.6 um checkerboard, finer than the plan assumed; the package must confirm that pitch.
- Sign-off counts each register file at 6.4 mW (its Liberty clock power plus the specification's 1.2 mW), so the
  drop is judged at a higher power than the specification states.
- The size limit in the sign-off limits is 96,000 cells, twice the specification's 48,000; the design's cells are
  checked against it as locked.
- Mutant survivors 17, 18, 23, 25 (all) and 102, 103, 104, 108 (control) have no catching test; reasons in
  runs/mutants.rst, none proved.
- Hold buffers are LVT, not the RVT that the plan names; their area share is within its limit.
- The pipeline model does not reach deliberate fault 10 (a requeued head that waits for its producer) at its scale,
  and still announces replays by its own rule (doc/models.rst).
- The interface's eligibility rule says a producer "has been sent first" without saying whether that means picked or
  on the issue ports; the testbench follows the plan's rule (no link names a row that still waits).

## Building

Required tools: the four design tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator, rumur (for `make model`) and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a revision off.

| command | what it does |
|---|---|
| `make ci` | the test command (13 minutes in a fresh checkout on this machine): sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its stage checks, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, and the floorplan check with its failing twins (`.ci/run` calls it) |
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
