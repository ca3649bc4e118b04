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

![Routed top level with the port block's cells in green, request links in yellow, wake links in cyan, link repeaters in magenta and the clock trunk in red](doc/images/yuma_plu_small.png)

The routed top level, with the slices drawn as their abstracts. The port
block's cells are green, the request links yellow, the wake links cyan, the
link repeaters outside the port block magenta and the clock trunk red. The
[full-size picture](doc/images/yuma_plu.png) shows the same, and
[the layer picture](doc/images/yuma_plu_layers.png) shows only the M6 (orange)
and M7 (green) wires of the links and the trunk. In the
[slice picture](doc/images/plu_slice.png) the SRAMs are outlined in yellow, the
nets to their pins are cyan, and a white ruler runs along each SRAM's pin edge.
`make pictures` draws all four from the routed views.

Release 1.0 is commit 3fd74e9, and the design is signed off. In run r11,
`make signoff` rebuilt both levels from a clean checkout of that commit, and
the sign-off command gave SIGNOFF PASS for the slice and for the top in that
one build folder, with the project's own checks passing after them. The
sign-off command's release runs (`--release`) passed at both levels on the
same build, and `make handoff` built every hand-off view from it with its
read-back checks passing. Both levels are routed, filled and merged to GDS,
and timed flat across the hierarchy, which meets setup and hold at both
corners in both modes. The RTL is frozen (see the Yuma-PLU plan, RTL freeze),
with the outlines that it gives, which the locked limits hold as goals.

Targets and results
-------------------

All figures come from run r11 (`runs/r11_release.rst`): the routed levels that
`make signoff` built from commit 3fd74e9, the whole sign-off run of each level
on them, their flat timing across both levels from extracted parasitics, the
scan shift of their netlists and the project's target checks. Run r10
(`runs/r10_release.rst`, commit d5c8e91) gave the same figures. The layouts of
both equal those of run r9 (`runs/r9_closure.rst`), on which the port budgets
were derived again and the further DRC draws of run d1 were run. SRAM
timing rests on the macros' typical-only model with 10% derates, so every
figure that involves an SRAM is an estimate, and so are the SRAMs' power and
the IR drop that follows from it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | flat: +31.4 ps (func), +1,123.6 ps (shift); slice sign-off +35.1 ps; top sign-off +66.6 ps | run r11 |
| Hold at SS and FF | 8 ps uncertainty | flat: +11.7 ps at FF in both modes; slice sign-off +12.4 ps; top sign-off +11.9 ps at FF | run r11 |
| AXI clock, scan shift | 2.5 ns, 10 ns | both modes timed, flat and in sign-off | run r11 |
| Clock insertion | 595 ps, 715 ps through the AXI divider | 534.3 ps, 626.4 ps (slow corner, flat) | run r11 |
| Clock skew, every slice and top flop | 100 ps | 23.8 ps slow, 40.2 ps fast (flat) | run r11 |
| Acquire to grant | at most 14 cycles | 8 cycles | bench `test=latency`, run r11 |
| Release to waiter's wake | at most 17 cycles | 10 cycles (fourth waiter 13) | bench `test=latency`, run r11 |
| Throughput | 4 operations a cycle | 4.00 (random traffic 3.87) | bench `test=workload`, `test=random`, run r11 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | run r11 |
| Mutants | 26 of 30, 14 of 20 in control | slice 30 and 20, top 30 and 20 | run r11 |
| Cells | about 174,000 as placed | 184,519 routed (slice 19,426, top 29,111) | run r11 |
| Slice starting utilization | 54% | 53.8% in the frozen outline, 58.2% routed | run r11 |
| Top outline | about 2:1, channels at most 12 um | 477.792 x 228.96 um (2.09:1), channels 11.52 and 11.544 um; outline goals pass at both levels | run r11 |
| SLVT share | at most 25% | 3.00% in all (slice 1.60%, top 10.49%) | run r11 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.28% (VDD), 0.30% (VSS); top 0.94% (VDD), 1.17% (VSS), with each slice at 22.75 mW; 1.47% in all | run r11 |
| Port budgets for one slice abstract | hold in all eight placements | all six groups hold, the least margin 42 ps | `doc/budgets.rst`, run r9 |
| DRC | no class of marker beyond a stock block's | none, in the sign-off's draw and five further draws at each level | runs r11 and d1 |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (27 checks), top SIGNOFF PASS (28 checks); with `--release` and the lock check, slice 29 and top 30 checks passed | run r11 |

Status
------

Closed: the specification, the reference and Murphi models, the full-size RTL
of both levels (frozen), the testbench with all twelve runs passing on the
RTL, constraints for both modes, synthesis, placement, clock trees, routing,
fill and GDS of both levels, the slice's abstract with one timing view a
corner, flat timing across the hierarchy at both corners in both modes, the
per-slice port budgets, the bus plan, the scan shift simulation through all
36 chains of the routed netlists, the four-state run after reset, the
project's target checks, the whole sign-off of both levels in one
`make signoff` run and with `--release`, release 1.0, the hand-off views of `make handoff`
with their read-back checks, and the integration notes. The pending list
(`signoff/pending`) is empty.

Known weaknesses, none of which fails a check:

- The request link's budget has the least room of the six port groups, 42 ps
  above the worst outside part and 46 ps below the end of its window, because
  the top's repair meets the slice's real input path and not the budget.
- The IR drop of the top rests on a model of the chip's bumps (16 um pads,
  50 um apart for each rail, see the Yuma-PLU plan, Power grid). Fed at one
  point a bump, a trial of the same grid on run r4's top dropped 3.04% on VSS
  (run r5).
- Each draw of the sign-off DRC runs the deck on 221 of the top's 1,104
  windows and 36 of the slice's 121. The windows that none of the six draws
  of each level took are unchecked (run d1).
- The bench's random pool churn keeps each bank's waiters under a bound that
  holds in every order the interface allows, but how close the real pools come
  to full is not seen at the ports. The directed pool cases wait until the
  parks they aim with have been performed, and check the entries they reach
  (run t1).
- The unit's Liberty views do not mark which `clk` edges are AXI edges, and
  their delay arcs carry no derates, so a parent must add the AXI multicycle
  and the unit's derates itself (see the integration notes, Hand-off views,
  and run h1).
- The top's equivalence check proves all but 3 of its 10,386 compare points;
  those three (`u_axi.nonowner_increment[1]` to `[3]`) rest on 20,000 random
  cycles, which the check accepts.
- Only the placement R0 of the unit was signed off; MX, MY and R180 rest on
  the argument in the integration notes.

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
| doc/integration.rst | for the chip: outline and pins, orientations, routing over the unit and its halo, supply and bumps, clock entry, port budgets, resets, `axi_phase`, scan, hand-off views, known weaknesses |
| runs/runs.rst | table of the runs, with a record of each that decided something |
| tools/README.rst | the tools, their versions and which step each runs |

Building and testing
--------------------

The project needs the machine's EDA tools (listed with their versions in
tools/README.rst), GNU make, Python 3, Verilator, KLayout, rumur for the Murphi
models, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, function checks of both levels (lock, design, bench, coverage, and the slice's mutants), the slice through detailed placement, its equivalence with the RTL, early sign-off of both levels, the placed-design check and its bad cases, the scan shift of the placed slice and its bad cases, the four-state reset run and its bad cases, and the pool case sent in another allowed order, which must fail on its aim |
| `make` | both levels to routed views and GDS, and the pictures |
| `make final-yuma_plu` | both levels to routed DEF, netlist, SPEF, SDC and GDS, with the slice's abstract |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make flat-timing flat-clocks bus-plan` | flat timing, clock insertion and skew, and the bus plan tables from the routed views |
| `make handoff` | the hand-off folder `build/handoff` and its manifest: the unit's GDS, LEF and Liberty, the flat netlist proved equal to the RTL, SPEF, SDC by mode and corner, the slice's abstract, budgets and bus plan, with the flat timing rerun on the folder and the bad cases of its checks |
| `make model` | the two Murphi models, outside CI |
| `make mutants-yuma_plu` | the top's mutants, outside CI |

Build results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes.
