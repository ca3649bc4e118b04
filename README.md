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

FIGURES

Documents
---------

| Document | Content |
|---|---|
| doc/interface.rst | ports, encodings, hash, lock semantics, ordering, resets, registers |
| doc/plan.rst | units, floorplan, clocking, power, scan, derived sizes and budgets |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/runs.rst | table of layout and synthesis runs, with a record of each that decided something |
| tools/README.rst | the tools, their versions and which step each runs |

Building and testing
--------------------

The project needs the machine's EDA tools (listed with their versions in
tools/README.rst), GNU make, Python 3, Verilator, rumur for the Murphi models,
and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, function checks of both levels (lock, design, bench, mutants), the slice through global placement, its equivalence with the RTL, early sign-off of both levels, the placed-design check and its bad cases |
| `make` | synthesis, floorplan, placement and pictures of both levels |
| `make model` | the two Murphi models, outside CI |
| `make function-yuma_plu` | the testbench and mutants of the top |

Build results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes.
