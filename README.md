Yuma-PLU
========

Yuma-PLU is the pixel-ownership lock unit of one graphics processing cluster.
Four shader cores send it acquire and release requests for 2x2-pixel quads. For
every pixel of a 128x128-pixel screen region the unit records the owning
fragment and a first-in first-out list of waiting fragments, and it wakes a
waiter when the owner releases. The design is built in ASAP7 at 0.8 GHz as a
top level (`yuma_plu`) with eight instances of one hardened lock slice
(`plu_slice`), each with two banks of a 256x128 state SRAM and a 256x34 waiter
SRAM.

![Placed top level](doc/images/yuma_plu_small.png)

The design is **not signed off**. Both levels are placed at full size; clock
trees, routing, GDS and the whole sign-off run are still to come.

Targets and results
-------------------

Bench figures come from the CI run on a clean checkout of commit 0130f01 (run c1), and layout figures
from placement run p4 (commit 34091ff, with the same RTL; `runs/p4_placement.rst`). Placement
timing uses wires estimated from placement and ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps setup uncertainty | placed worst slack: slice +61.8 ps, top +74.7 ps | run p4 |
| Hold at FF, 8 ps uncertainty | 0 ps slack | not measured (no clock tree yet) | open |
| AXI clock, scan shift | 2.5 ns, 10 ns | constrained in both modes; early sign-off passes | CI |
| Clock insertion and skew | 595 ps (715 ps via the divider), 100 ps | not measured (no clock tree yet) | open |
| Acquire to grant | at most 14 cycles | 8 cycles | bench `test=latency` |
| Release to waiter's wake | at most 17 cycles | 10 cycles (fourth waiter 13) | bench `test=latency` |
| Throughput | 4 operations a cycle | 4.00 (random traffic 3.87) | bench `test=workload`, `test=random` |
| Cells | about 174,000 as placed | 175,017 (slice 19,150, top 21,817) | run p4 |
| Slice starting utilization | 54% | 53.8% | run p4 |
| Top outline | about 2:1, channels at most 12 um | 468.3 x 226.8 um (2.06:1), channels 10.03 um | run p4 |
| SLVT share | at most 25% | slice 5.2%, top 4.4% placed | run p4 |
| Static IR drop | 3% per rail (1% slice, 2% top) | not measured | open |
| Sign-off | SIGNOFF PASS at both levels | not run (no routed layout) | open |

Status
------

Closed: the specification, the reference and Murphi models, the full-size RTL
of both levels, the testbench with all twelve runs passing on the RTL,
constraints for both modes, synthesis, and placement of both levels within
the placement target (worst slack no worse than -62 ps) with scan flops and
the clock gate in.

Open, each with its figure where one exists:

- Mutants: the slice's draw catches 14 of 30 (47%, bar 85%) and the top's
  18 of 30 (60%), control 15 of 20 (75%). The survivors lie mostly in the
  banks' free map and allocation tree, the queue's order logic and the slice
  wake buffer, and need targeted tests. Both are listed in `signoff/pending`.
  The top's run takes about 45 minutes, so CI draws mutants at the slice level
  only and `make mutants-yuma_plu` runs the top's.
- Coverage is not run yet.
- CI on a clean checkout of commit 0130f01 took 9.5 minutes and ended
  SIGNOFF PARTIAL with the slice's mutants open (run c1 in `runs/`).
- Clock trees, routing, GDS, extraction, flat timing, hold, IR drop, DRC, LVS
  and the whole sign-off run have not been run.
- The top's placed slack moves by up to 17 ps between repeated runs with the
  same inputs and thread count.
- Scan chains are stitched by location but not yet simulated; the four-state
  simulation after reset, the bus plan and the per-slice budget derivation
  are still to be written.

Documents
---------

| Document | Content |
|---|---|
| doc/interface.rst | ports, encodings, hash, lock semantics, ordering, resets, registers |
| doc/plan.rst | units, floorplan, clocking, power, scan, derived sizes and budgets |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | connections, clocks, resets and test for the cluster |
| runs/runs.rst | table of layout and synthesis runs, with a record of each that decided something |
| tools/README.rst | the tools, their versions and which step each runs |

Building and testing
--------------------

The project needs the machine's EDA tools (listed with their versions in
tools/README.rst), GNU make, Python 3, Verilator, rumur for the Murphi models,
and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, function checks of both levels (lock, design, bench, and the slice's mutants), the slice through detailed placement, its equivalence with the RTL, early sign-off of both levels, the placed-design check and its bad cases |
| `make` | synthesis, floorplan, placement and pictures of both levels |
| `make model` | the two Murphi models, outside CI |
| `make function-yuma_plu` | lock, design and testbench checks of the top |
| `make mutants-yuma_plu` | the top's mutants, outside CI |

Build results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes.
