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

![Routed top level](doc/images/yuma_plu_small.png)

The design is **not signed off**: the slice passes the whole sign-off run
(SIGNOFF PASS), and the top passes all its checks but two, its VSS drop
(2.03% against its 2% share) and the level check, which did not find the
slice's passing run on the same file; two slice port budgets also miss.
Both levels are routed, filled and merged to GDS, and timed flat across the
hierarchy, which meets setup and hold at both corners in both modes. The RTL
is frozen (see the Yuma-PLU plan, RTL freeze), with the outlines that it gives.

Targets and results
-------------------

All figures come from run r4 (`runs/r4_first_full_pass.rst`): the routed
levels of commit 443d920, their flat timing across both levels from extracted
parasitics, the scan shift of their netlists, and the whole sign-off run of
each level on them, made from a clean working tree of commit 1df35c8, which
differs from 443d920 only in the pending list. The commits after them change
documents and move the router's own steps into `tools/`; both levels' routed
DEFs from the current files are the same as those of 443d920, byte for byte.
CI on the current commit passed in 8.5 minutes. SRAM timing rests on the
macros' typical-only model with 10% derates, so every figure that involves an
SRAM is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | flat: +9.6 ps (func), +1,078.7 ps (shift); slice sign-off +30.4 ps; top sign-off +11.3 ps | run r4 |
| Hold at SS and FF | 8 ps uncertainty | flat: +11.1 ps at FF in both modes; slice sign-off +12.9 ps; top sign-off +11.4 ps at FF | run r4 |
| AXI clock, scan shift | 2.5 ns, 10 ns | both modes timed, flat and in sign-off | run r4 |
| Clock insertion | 595 ps, 715 ps through the AXI divider | 538.9 ps, 634.5 ps (slow corner, flat) | run r4 |
| Clock skew, every slice and top flop | 100 ps | 21.2 ps slow, 45.5 ps fast (flat) | run r4 |
| Acquire to grant | at most 14 cycles | 8 cycles | bench `test=latency`, run r4 |
| Release to waiter's wake | at most 17 cycles | 10 cycles (fourth waiter 13) | bench `test=latency`, run r4 |
| Throughput | 4 operations a cycle | 4.00 (random traffic 3.87) | bench `test=workload`, `test=random`, run r4 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | run r4 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 and 20, top 27 and 18 | run r4 |
| Cells | about 174,000 as placed | 186,502 routed (slice 19,548, top 30,118) | run r4 |
| Slice starting utilization | 54% | 53.9% at the floorplan, 57.9% routed | run r4 |
| Top outline | about 2:1, channels at most 12 um | 477.792 x 228.96 um (2.09:1), channels 11.52 and 11.544 um | run r4 |
| SLVT share | at most 25% | 4.85% in all (slice 3.91%, top 9.76%) | run r4 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.146%; top 1.73% (VDD), **2.03% (VSS)**, over its 2% share; 2.18% in all | run r4 |
| Port budgets for one slice abstract | hold in all eight placements | four of six groups hold; wake 46 ps over, events 1 ps over | `doc/budgets.rst`, run r4 |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top SIGNOFF FAIL on the VSS drop and the level check, with DRC, LVS, timing, mutants and the rest passed | run r4 |

Status
------

Closed: the specification, the reference and Murphi models, the full-size RTL
of both levels (frozen), the testbench with all twelve runs passing on the
RTL, constraints for both modes, synthesis, placement, clock trees, routing,
fill and GDS of both levels, the slice's abstract with one timing view a
corner, flat timing across the hierarchy at both corners in both modes, the
per-slice port budgets, the bus plan, the scan shift simulation through all
36 chains of the routed netlists, the four-state run after reset, and the
project's target checks (utilization, outline, channels, pin sides and core
order, SLVT share, insertion and skew).

Open, each with its figure, and listed in `signoff/pending`:

- The top's VSS drop is 2.03% against its 2% share (VDD 1.73%), at the port
  block's west edge, 26 um from the nearest VSS feed point. The via stacks
  that the M6 width rule keeps at their least width raised the grid's
  resistance. With the slice's 0.15% both rails stay under 3% in all.
- Two slice port budgets miss in the final layout: the wake link's outside
  part reaches 806 ps against 760 ps, and the events' 821 ps against 820 ps.
  Flat timing still meets setup by 9.6 ps. New budgets in their windows need
  the slice closed and the top laid out again.
- The top's level check found no run of the slice on its very GDS file: the
  slice's passing run judged a file of the same content in another build
  folder, because the last runs of the two levels were made in separate clean
  trees. `make signoff` runs both levels in one folder.

Weaknesses known and not yet worked on: three slice and three top mutants
survive (the allocation tree's second choice in rare free-map layouts, and
the pool-short retry in banks that no run drives short); the wake link budget
sits where a top layout change moves it by tens of ps; and the slice and top
route scripts repeat about 30 lines.

The sign-off command is a tool that the project needs (`signoff`, version
1.6d); only SIGNOFF PASS at both levels and a passing `make signoff` count as
signed off.

Documents
---------

| Document | Content |
|---|---|
| doc/interface.rst | ports, encodings, hash, lock semantics, ordering, resets, registers |
| doc/plan.rst | units, floorplan, clocking, power, scan, derived sizes and budgets, RTL freeze |
| doc/budgets.rst | the slice's port budgets and their derivation from the top's flat timing |
| doc/bus_plan.rst | every request and wake bus: stations, layers, repeater sites, flat slack |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | connections, clocks, resets and test for the cluster |
| runs/runs.rst | table of the runs, with a record of each that decided something |
| tools/README.rst | the tools, their versions and which step each runs |

Building and testing
--------------------

The project needs the machine's EDA tools (listed with their versions in
tools/README.rst), GNU make, Python 3, Verilator, KLayout, rumur for the Murphi
models, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, function checks of both levels (lock, design, bench, coverage, and the slice's mutants), the slice through detailed placement, its equivalence with the RTL, early sign-off of both levels, the placed-design check and its bad cases, the scan shift of the placed slice and its bad cases, and the four-state reset run and its bad cases |
| `make` | both levels to routed views and GDS, and the pictures |
| `make final-yuma_plu` | both levels to routed DEF, netlist, SPEF, SDC and GDS, with the slice's abstract |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make flat-timing flat-clocks bus-plan` | flat timing, clock insertion and skew, and the bus plan tables from the routed views |
| `make model` | the two Murphi models, outside CI |
| `make mutants-yuma_plu` | the top's mutants, outside CI |

Build results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes.
