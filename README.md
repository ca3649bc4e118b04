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
`make pictures` draws all four from the routed views of release 1.0.

Release 1.4 is commit 5035a0c, and it is signed off. It is the first
metal revision of the tape-out base: `STATUS.ILLEGAL_OP`, a sticky flag that
any illegal request sets, and `PARAMS.METAL_REV`, which reads 1 (see the
Yuma-PLU interface, Release 1.4), added to release 1.3's routed top on 15 of
its spare cells by a metal-only ECO. Every cell, filler and tap of release 1.3
is where it was, and only M1 to M5 and V1 to V4 of the top changed, so a
revision needs new masks for those nine layers alone. The slices are release
1.3's. The RTL, bench and model changes are patches in `eco/illegal_op_flag/`
after release 1.1's, and the gate patch is a short netlist there in the spare
cells' kinds (`eco/illegal_op_flag/patch.v`). `make VARIANT=spare
eco-illegal_op_flag` checks the base's routed views against their digests,
maps the patch onto unused spares found by query from the inventory
(`scripts/metal_eco_map.py`), routes the changed nets on M2 to M5 with every
other net held (`flow/spare/eco/route.tcl`), splices them into the base's DEF
(`scripts/metal_eco_splice.py`) and writes the views and release 1.4's spare
inventory (see the Yuma-PLU plan, Release 1.4: a metal-only ECO on the base).
Its configuration, `signoff/yuma_plu_illegal_op_flag.toml`, holds it to
release 1.3's routed top in a frozen check of base layers, placement, clock
tree, ports, pins, pin order and outline, with V0, V5 to V9, M6 to M9 and Pad
unchanged, and goals of no cell added, removed, resized or moved and at most
31 nets rerouted. Run e1 (`runs/e1_illegal_op_flag.rst`) built and closed
it. In run r18 (`runs/r18_release_1_4.rst`) `make signoff` rebuilt releases
1.0 to 1.3 and release 1.4 from a clean checkout and gave SIGNOFF PASS on all
eight configurations, with every project check passing, the spare check and
the mask comparison among them. The sign-off command's release runs passed on all eight configurations, and `make handoff RELEASE=1.4` built release 1.4's hand-off folder, with the flat netlist proved equal to release 1.4's RTL and the list of changed masks.

![Release 1.4's patch: the used spares in green, their nets in cyan, unused spare gates in yellow and spare flops in red](doc/images/yuma_plu_illegal_op_flag.png)

Release 1.4's patch in the port block, with groups 01 (north) and 00
(south): the 15 spares that it uses are green, the nets on their pins cyan,
and the unused spare gates and flops yellow and red. `make VARIANT=spare
doc/images/yuma_plu_illegal_op_flag.png` draws it from the ECO's routed DEF
and inventory.

The shift mode times `scan_en` at both levels and flat since commit
59d4092: `test_mode` is held at 1 and `scan_en` has the tester's budget of
every other pin, 5,000 ps of the 10 ns cycle (see the Yuma-PLU plan, Modes
and constraints). Before it, both modes held `scan_en` by case analysis, so
no sign-off or flat timing timed the scan-enable tree. In run r19
(`runs/r19_scan_enable.rst`) `make signoff` from a clean checkout of commit
8c492d1 rebuilt every release, with views byte for byte as those built from
commit 2f1010b, and gave SIGNOFF PASS on all eight configurations with the
new constraints and every project check passing. The worst `scan_en` path
flat across both levels meets setup with +2,984.1 ps (release 1.4) and hold
with +35.5 ps (grade 900 at FF), so no layout changed. The release commits
named here keep their own constraints; the hand-off folders built from this
one write the shift mode's SDC with `scan_en` timed.

Release 1.3 is commit a57aa88, and it is signed off. It is the tape-out base, release 1.1's design at 0.8 GHz laid out again from
synthesis at both levels with 151 groups of spare cells (16 in
each slice, 23 in the top's port block, 1,963 cells), so that a later fix can
be made in the metal layers alone (see the Yuma-PLU plan, Release 1.3: the
tape-out base). It keeps release 1.0's outline, pins, pin order, slice
placements, power grid and scan chains, and every target of the
specification at 1.25 ns. It builds with `make VARIANT=spare` in
`build/spare`, from its own top constraints (`constraints/spare/`), layout
settings and spare step (`flow/spare/`), design files and configurations
(`signoff/plu_slice_spare.toml`, `signoff/yuma_plu_spare.toml`). Each
level's spare inventory stands beside its routed views, and the spare check
(`scripts/check_spares.py`) holds a layout to it, with the spares that a
metal-only change uses named in the inventory's `use` column. The mask
comparison (`scripts/compare_masks.py`) holds such a change's merged GDS to
the base's, so that only M1 to M5 and V1 to V4 differ. The base was closed in run
b1 (`runs/b1_spare_base.rst`). In run r17 (`runs/r17_release_1_3.rst`)
`make signoff` rebuilt releases 1.0 and 1.1, grade 900 and the base from a
clean checkout and gave SIGNOFF PASS on all seven configurations, with every
project check passing on the four tops: for the base, flat timing, the clock
report, the scan shift through all 36 chains, the four-state run and the
floorplan, target and spare checks, and the port budgets in all eight
placements. The base's figures came out as run b1's, and the routed views of
releases 1.0, 1.1 and 1.2 came out byte for byte as those built from release
1.2's commit, but for the dates that a merged GDS holds. The sign-off
command's release runs passed on all seven configurations, and `make handoff
RELEASE=1.3` built release 1.3's hand-off folder.

![Spare groups of the base's slice, gates in yellow and flops in red](doc/images/plu_slice_spares.png)

The base's routed slice with its spare gates in yellow and spare flops in
red, among the placed cells and the four SRAMs. The
[port block picture](doc/images/yuma_plu_spares.png) shows the top's 23
groups in the same colours among the port block's cells in green, and
[the base's top](doc/images/yuma_plu_spare.png) is drawn as the picture
above. `make VARIANT=spare doc/images/plu_slice_spares.png
doc/images/yuma_plu_spares.png doc/images/yuma_plu_spare.png` draws them.

Release 1.2 is commit 2299203, and it is signed off. It is grade 900, a second
speed grade of release 1.1 for clusters that run the graphics clock at 900
MHz: release 1.1's RTL, cycle for cycle, built again at both levels from
synthesis with a 1.111 ns main clock, in release 1.0's outline, pins, pin
order, slice placements, power grid and scan chains (see the Yuma-PLU plan,
Grade 900). It builds with `make GRADE=900` in `build/900`, from its own
constraints (`constraints/900/`), layout settings and pin tables
(`flow/900/`), design files and configurations (`signoff/plu_slice_900.toml`,
`signoff/yuma_plu_900.toml`). The top's layout times the top side of each
slice link against the slice's budget, so every budget holds in all eight
placements. In run r14 (`runs/r14_release_1_2.rst`) `make signoff` rebuilt
releases 1.0 and 1.1 and the grade from a clean checkout and gave SIGNOFF PASS
on all five configurations, with every project check passing on the three
tops. The routed views of releases 1.0 and 1.1 came out byte for byte as
before, but for the dates that a merged GDS holds. The sign-off command's
release runs passed on all five configurations, and `make handoff RELEASE=1.2`
built release 1.2's hand-off folder. The closure of the grade is recorded in
`runs/g1_grade_900.rst`.

![Routed top of grade 900, drawn as the picture above](doc/images/yuma_plu_900.png)

The routed top of grade 900, in the colours of the picture above. Its links
have fewer and stronger repeaters than release 1.0's. `make GRADE=900
doc/images/yuma_plu_900.png` draws it.

Release 1.1 is commit 368f08b, and it is signed off. It adds one control
register, `POOL_SHORT_EVENTS` at 0x01C, which counts the refused acquire
attempts of all 16 banks (see the Yuma-PLU interface, Release 1.1). The
register reached the design as a functional ECO on release 1.0's routed top:
the RTL, testbench and model changes are patches in `eco/pool_short_events/`,
which make applies to a copy, and a scripted sequence of router sessions
(`make eco-pool_short_events`, described in the Yuma-PLU plan, Release 1.1 by
functional ECO) edits release 1.0's routed database. The slices keep release
1.0's netlist, abstract and GDS. In run r12, `make signoff` rebuilt release
1.0's two levels and the ECO from a clean checkout, and the sign-off command
gave SIGNOFF PASS for the slice, release 1.0's top and the ECO's top, whose
configuration (`signoff/yuma_plu_pool_short_events.toml`) compares it with
release 1.0's routed top in its frozen check. The project's own checks passed
on both tops. Run r13 (`runs/r13_release_1_1.rst`) repeated `make signoff`
from a clean checkout of commit 368f08b with the same routed views and
figures, the sign-off command's release runs (`--release`) passed on all
three configurations, and `make handoff` built release 1.1's hand-off folder
with every read-back check passing.

Release 1.0 is commit 3fd74e9 (run r11, `runs/r11_release.rst`), and it stays
buildable and signed off: its RTL, testbench and layout scripts are as they
were, and `make handoff RELEASE=1.0` still builds its hand-off folder.

The [ECO picture](doc/images/yuma_plu_eco.png) shows the south end of the
port block beside the AXI slave: the gates copied from the patched netlist and
the ECO's repair buffers in green, the 37 new flops in yellow, and the new
clock leaf buffer with its net in red. `make pictures` draws it from the
ECO's routed DEF against release 1.0's.

Targets and results
-------------------

Release 1.4's figures come from run e1 (`runs/e1_illegal_op_flag.rst`), the
ECO on the base's routed top with its flat timing, paths through the patch,
clock report and cost, and from run r18 (`runs/r18_release_1_4.rst`), whose
clean-checkout `make signoff` of commit 1b05992 rebuilt the ECO's views byte
for byte and ran its whole sign-off. Release 1.3's figures come from run b1 (`runs/b1_spare_base.rst`): both
levels of the base laid out from commit 3af0144's files, flat timing of the
routed views, the sign-off command on both configurations and the project's
checks. Run r17 (`runs/r17_release_1_3.rst`), the clean-checkout `make
signoff` of commit 4dc5049, repeated them figure for figure.
Release 1.2's figures come from run g4 (`runs/g1_grade_900.rst`), whose
routed views run r14 rebuilt byte for byte, and from run r14's sign-off of
both grade configurations. Release 1.1's figures come from run r12 (`runs/r12_release_1_1.rst`):
`make signoff` from a clean checkout of commit d8aea70, which rebuilt release
1.0's levels and the ECO, the whole sign-off run of each configuration, flat
timing across both levels from extracted parasitics, the scan shift of the
netlists and the project's target checks. Release 1.0's figures come from run
r11 (`runs/r11_release.rst`), and run r12 rebuilt its routed views byte for
byte. SRAM timing rests on the macros' typical-only model with 10% derates, so
every figure that involves an SRAM is an estimate, and so are the SRAMs' power
and the IR drop that follows from it.

| Target | Limit | Release 1.0 (run r11) | Release 1.1 (run r12) | Release 1.2, grade 900 (runs g4, r14) | Release 1.3, the base (runs b1, r17) |Release 1.4, metal ECO (runs e1, r18) |
|---|---|---|---|---|---|---|
| Setup, main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | flat +31.4 ps (func), +1,123.6 ps (shift); top sign-off +66.6 ps; slice sign-off +35.1 ps | flat +22.5 ps (func, the new counter's carry path), +1,123.6 ps (shift); ECO top sign-off +44.3 ps; slice as release 1.0 |at 1.111 ns: flat +18.8 ps (func, `axi_phase`), +981.9 ps (shift); top sign-off +10.1 ps; slice sign-off +53.2 ps | flat +62.3 ps (func, the slice input queue), +1,121.8 ps (shift); top sign-off +99.1 ps; slice sign-off +79.4 ps |flat +62.3 ps (func, as the base), +1,121.8 ps (shift); through the patch +506.0 ps; top sign-off +99.0 ps; slice as the base |
| Hold at SS and FF | 8 ps uncertainty | flat +11.7 ps at FF in both modes; top +11.9 ps; slice +12.4 ps | flat +11.7 ps; ECO top +11.9 ps |flat +8.2 ps at FF, +10.9 ps at SS; top +7.9 ps; slice +13.6 ps | flat +10.6 ps at FF in both modes, +27.6 ps at SS; top +11.0 ps; slice +10.6 ps |flat +10.6 ps at FF in both modes, +27.3 ps at SS; through the patch +18.1 ps at FF; top +11.2 ps |
| AXI clock, scan shift | 2.5 ns, 10 ns | both modes timed, flat and in sign-off; `scan_en` in the shift mode (run r19) flat +3,076.6 ps setup, +50.0 ps hold | the same; `scan_en` flat +3,076.5 ps, +46.5 ps |2.222 ns and 10 ns, both modes timed, flat and in sign-off; `scan_en` flat +3,079.5 ps, +35.5 ps | 2.5 ns and 10 ns, both modes timed, flat and in sign-off; `scan_en` flat +2,984.7 ps, +39.7 ps |the same; `scan_en` flat +2,984.1 ps, +39.1 ps |
| Clock insertion | 595 ps, 715 ps through the AXI divider | 534.3 ps, 626.4 ps (slow, flat) | 534.3 ps, 629.7 ps; the new flops and the 143 others on their leaves 519.2 to 522.1 ps |493.8 ps, 592.4 ps | 529.5 ps, 667.5 ps, with the 302 spare flops among the sinks |529.5 ps, 667.6 ps; the used spare flop and the 18 others on its leaf 519.5 to 519.9 ps |
| Clock skew, every slice and top flop | 100 ps | 23.8 ps slow, 40.2 ps fast (flat) | 23.8 ps, 40.2 ps; on the new flops' leaves 15.0 ps, 38.3 ps |24.2 ps slow, 29.3 ps fast | 22.8 ps slow, 34.4 ps fast |22.8 ps, 34.4 ps; on the flop's leaf 13.2 ps, 33.3 ps |
| Acquire to grant | at most 14 cycles | 8 cycles | 8 cycles |8 cycles | 8 cycles |8 cycles |
| Release to waiter's wake | at most 17 cycles | 10 cycles (fourth waiter 13) | the same |the same | the same |the same |
| Throughput | 4 operations a cycle | 4.00 (random traffic 3.87) | 4.00 (3.87) |4.00 (3.87) | 4.00 (3.87) |4.00 (3.87) |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | ECO top 100% and 99.7% |slice 100% and 100%, top 100% and 99.7% | slice 100% and 100%, top 100% and 99.7% |ECO top 100% and 99.7% |
| Mutants | 26 of 30, 14 of 20 in control | slice 30 and 20, top 30 and 20 | ECO top 30 and 20 |slice 30 and 20, top 30 and 20 | slice 30 and 20, top 30 and 20 |ECO top 30 and 20 |
| Cells | about 174,000 as placed | 184,519 routed (slice 19,426, top 29,111) | 184,923 (top 29,515) |180,835 (slice 19,170, top 27,475) | 187,041 (slice 19,549, top 30,649), 1,963 of them spares |the base's 187,041, 15 spares used and 261 left at the top |
| Slice starting utilization | 54% | 53.8% in the frozen outline, 58.2% routed | slice unchanged |53.9% in the same outline, 57.6% routed | 53.8% in the same outline, 58.2% routed |slice unchanged |
| Top outline | about 2:1, channels at most 12 um | 477.792 x 228.96 um (2.09:1), channels 11.52 and 11.544 um | unchanged, pins and pin order unchanged (frozen check) |unchanged, ports, pins, pin order and outline of release 1.0 (frozen check) | unchanged, ports, pins, pin order and outline of release 1.0 (frozen check) |unchanged, with base layers, placement and clock tree (frozen check) |
| SLVT share | at most 25% | 3.00% (slice 1.60%, top 10.49%) | 3.00% (top 10.38%) |12.86% (slice 14.20%, top 5.33%) | 3.78% (slice 1.95%, top 13.10%) |as the base |
| Static IR drop | 3% per rail (1% slice, 2% top) | VDD 1.224%, VSS 1.470% in all | the same | VDD 1.390%, VSS 1.641% in all (slice 0.314% and 0.339%) | VDD 1.221%, VSS 1.467% in all (slice 0.280% and 0.303%) |VDD 1.221%, VSS 1.467% in all, as the base |
| Power in the workload | estimate, SRAMs at the specification's figure | 190.7 mW (all levels, top sign-off) | 190.7 mW | 212.6 mW at 900 MHz (slice 25.4 mW each) | 190.2 mW (slice 22.7 mW each) |190.2 mW, as the base |
| Port budgets for one slice abstract | hold in all eight placements | all six groups hold, least margin 42 ps (run r9) | slices and links unchanged |all six hold, least margin 57 ps (run g4) | release 1.0's budgets hold in all eight placements, least margin 62 ps |as the base, every path within 0.3 ps |
| DRC | no class beyond a stock block's | none, in the sign-off's draw and five further draws a level | none, in the sign-off's draw |none, in the sign-off's draw | none, in the sign-off's draw and five further draws a level (run d2) |none, in the sign-off's draw |
| ECO goals (frozen figures) | added 870, removed 278, resized 0, moved 0, rerouted 1,740 | | 627, 223, 0, 0, 1,218 | | |added 0, removed 0, resized 0, moved 0, rerouted 31: 0, 0, 0, 0, 31 |
| Sign-off | SIGNOFF PASS | slice (27 checks) and top (29 checks) | ECO top SIGNOFF PASS (30 checks, frozen check applied) |slice (29 checks) and top (31 checks), frozen and levels checks applied | slice (29 checks) and top (31 checks), frozen and levels checks applied; release runs 30 and 32 |ECO top SIGNOFF PASS (31 checks, frozen check of a metal-only change applied); release run 32 |

Status
------

Closed: the specification, the reference and Murphi models, the full-size RTL
of both levels (frozen), the testbench with all twelve runs passing on the
RTL, constraints for both modes with `scan_en` timed in the shift mode, synthesis, placement, clock trees, routing,
fill and GDS of both levels, the slice's abstract with one timing view a
corner, flat timing across the hierarchy at both corners in both modes, the
per-slice port budgets, the bus plan, the scan shift simulation through all
36 chains of the routed netlists, the four-state run after reset, the
project's target checks, release 1.0 and its hand-off views, and the
integration notes. For release 1.1: the register in the specification, the
RTL, testbench and model patches, the saturation bench of all four counters,
the ECO on release 1.0's routed top with its own sign-off configuration and
goals, the whole sign-off of the slice, release 1.0's top and the ECO's top
in one `make signoff` run and with `--release`, the project's own checks on
the ECO's top, and release 1.1's hand-off folder. For release 1.2 (grade 900): its
constraints, settings, pin tables, design files and configurations, the
baseline of release 1.1's layout at 1.111 ns, the link plan with the top's
budget constraints, the closure of both levels (runs g0 to g4), the whole
sign-off of both of its configurations in the same `make signoff` run as
releases 1.0 and 1.1, flat timing, the clock report, the scan shift and the
four-state run on its routed views, its port budgets in all eight
placements, and its hand-off folder. For release 1.3 (the base): its
constraints, settings, spare step, design files and configurations, the spare
check with its bad cases, the layout of both levels with their spare groups
(runs b0 and b1), SIGNOFF PASS of both configurations, flat timing, the
clock report, the scan shift, the four-state run, the floorplan, target and
spare checks and the port budgets, the clean-checkout `make signoff` of all
seven configurations with the release runs (run r17), and release 1.3's
hand-off folder. For release 1.4 (the metal-only ECO): the two fields in the
specification, the RTL, bench and model patches, the gate patch, the ECO
stage with its start check, mapping, held-net routing and splice, SIGNOFF
PASS of its configuration with the frozen check of a metal-only change and
its goals, flat timing with the paths through the patch, the clock report
with the used flop among the sinks, the scan shift, the four-state run, the
floorplan, target and spare checks, the port budgets, the mask comparison,
the cost against the base, the clean-checkout `make signoff` of all eight
configurations with the release runs (run r18), and release 1.4's hand-off
folder.

Nothing is open. The pending list (`signoff/pending`) is empty. No locked
limit misstates the requirements.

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
  of each level took are unchecked (run d1 for release 1.0, run d2 for the
  base).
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
  cycles, which the check accepts. On the ECO's top 6 of 10,497 do, the same
  three and `u_axi.pool_short_increment[1]` to `[3]`.
- The release 1.1 testbench checks which pool-short pulses a clear drops by
  the shape of the table in the specification, not by the bank cycle, which no
  port shows. A design with one register fewer on the way to the count passes
  it (run r12).
- Saturation of the four counters is reached only by the saturation bench on
  the RTL (`make bench-saturation`, `make eco-bench-saturation`), not by the
  sign-off command's gate-level or mutants runs.
- The ECO's new counter carry path is the top's worst setup path in release
  1.1 (+22.5 ps flat, +44.3 ps in the sign-off), below release 1.0's +31.4 ps
  and +66.6 ps. It meets, and was left as it is (run r12).
- The ECO's sign-off DRC ran one draw of 221 of the top's 1,104 windows; no
  further draws were made on the ECO's layout.
- Only the placement R0 of the unit was signed off; MX, MY and R180 rest on
  the argument in the integration notes.
- Grade 900's worst setup path is `axi_phase` into its compare register,
  +18.8 ps flat and +10.1 ps in the top's sign-off, and its least hold is
  +8.2 ps flat and +7.9 ps in the sign-off (a scan hop in the AXI slave). The
  request input step has +27.0 ps of setup and +10.9 ps of hold at the slow
  corner (run g4).
- Grade 900's link budgets are held by the top's layout constraints and
  measured by flat timing. The sign-off command times the links through the
  slice's views, so it does not see a budget by itself.
- Grade 900's pin tables (`flow/900/*/pins.tcl`) are written from release
  1.0's routed views and committed. The frozen check of both grade
  configurations compares the grade's pins with release 1.0's routed views in
  the same build.
- Grade 900's chains have other lengths at the top than release 1.1's (810,
  810, 810 and 894 flops), since the top was laid out again.
- Grade 900's GDS, like every merged GDS of the project, differs from one
  build to the next in the dates that its header and cell records hold.
- The base's insertion through the AXI divider is 667.5 ps, 37.8 ps more
  than release 1.1's and 47.5 ps below the limit, because the tree builder
  put two more buffer levels, each of fanout one, under the AXI clock gate
  (run r17). It was left as it is.
- The base's channels hold no spare cells, so a metal-only change to a link
  repeater would use a group in the port block or in a slice. The routing
  room round each group is a count of the global route's guides against the
  tracks, not a trial of a change; the busiest layer is M3, at up to 77% round
  a top group (run b1).
- The base's link budgets are held by the top's layout constraints and
  measured by flat timing, as grade 900's are.
- The spare check accepts a spare flop whose scan enable passes through an
  even number of inverters, since the repair inserts inverter pairs on
  `scan_en`.
- Some code stands twice: the loops over the bad cases of the scan and unit
  LEF checks in `tools/` repeat the Makefile's `reject_cases`, which the
  floorplan, target, spare and mask checks share, and
  `flow/spare/common/open.tcl` holds its search for the register furthest
  from a group twice. The duplicates tool also lists the view-writing lines
  of the ECO stage's `flow/spare/eco/final.tcl`, which repeat those of the
  other final stages, and the small error and file-reading helpers that
  release 1.4's scripts share in shape with the spare check. They were left
  as they ran in run r18.
- The mask comparison compares geometry and texts alone. The GDS properties
  that carry net and instance names, cell names and the header's dates are
  not compared, and a cell whose definition changed is reported with its
  layers but not shape by shape at each placement. A change in a cell's own
  definition is reported even where other shapes cover it on the mask.
- Release 1.4's flag set while `ILLEGAL_OPS` is saturated is reached only
  by the saturation bench on the RTL (`make metal-eco-bench-saturation`), and
  none of the sign-off command's drawn mutants fell in the flag's logic. The
  bench's flag tests were seen to fail on deliberate faults of the RTL while
  they were written (run e1), not in a committed run.
- Release 1.4's decode taps (the STATUS write strobe, the STATUS read select
  and two terms of the PARAMS read select) are named by their nets in the
  base's netlist, not found by function. A wrong tap would be caught by the
  sign-off command's equivalence checks, not by the ECO stage.
- Release 1.4's least hold on a path through the patch is +18.1 ps at the
  fast corner (the flag into `s_axi_rdata[2]`, with one spare buffer), within
  the 8 ps aim (run e1).
- The spare check can't tell from the DEF that a used flop makes the register
  its inventory names, and the mask comparison does not tie the differing
  metal to the rewired nets. The equivalence checks and the frozen check's
  rerouted-net count stand for both.
- Release 1.4's sign-off DRC ran one draw of 221 of the top's 1,104 windows;
  no further draws were made on its layout.
- The top's bad cases of the spare check in `tests/cases/spares/` make the
  `use` column from the base's inventory as they run, so they apply to the
  base's DEF and inventory. Release 1.4's own cases, on its DEF and
  inventory, are in `tests/cases/spares/illegal_op_flag/`.
- A top's sign-off times the slices by their views, which have no `scan_en`
  arcs, so the scan-enable tree from the top's port into the slices is timed
  only by flat timing. The sign-off command times each level's own part, and
  flat timing runs in `make signoff` for every release.

The sign-off command is a tool that the project needs (`signoff`, version
1.6d); only SIGNOFF PASS on every configuration and a passing `make signoff`
count as signed off.

Documents
---------

| Document | Content |
|---|---|---|
| doc/interface.rst | ports, encodings, hash, lock semantics, ordering, resets, registers, and release 1.1's register |
| doc/plan.rst | units, floorplan, clocking, power, scan, derived sizes and budgets, RTL freeze, the ECO of release 1.1, grade 900, the tape-out base with its spare groups |
| doc/budgets.rst | the slice's port budgets and their derivation from the top's flat timing, for release 1.0, grade 900 and the base |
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
|---|---|---|
| `make ci` | the test command: lock, model tests of both releases, function checks of both levels, of release 1.1 and of the two configurations of grade 900 and of the base (lock, design, bench, coverage, and the slices' mutants), the saturation benches of both releases, the slice through detailed placement, its equivalence with the RTL, early sign-off of both levels, the placed-design check and its bad cases, the scan shift of the placed slice and its bad cases, the four-state reset run and its bad cases, the pool case sent in another allowed order, which must fail on its aim, and for grade 900 and the base their function checks and each slice through detailed placement with its equivalence check and the early sign-off of both levels, the base's placed slice also through the spare check and its bad cases |
| `make` | both levels to routed views and GDS, and the pictures |
| `make final-yuma_plu` | both levels of release 1.0 to routed DEF, netlist, SPEF, SDC and GDS, with the slice's abstract |
| `make eco-pool_short_events` | release 1.1's ECO on release 1.0's routed top, step by step, to DEF, netlist, SPEF, SDC and the merged GDS |
| `make signoff` | every level from a clean checkout to GDS, release 1.0's top, the ECO's, both levels of grade 900 and of the base and release 1.4's ECO on the base, the sign-off command on all eight configurations, and the project's own checks on the five tops, the spare check and the mask comparison among them |
| `make flat-timing flat-clocks bus-plan` | flat timing, clock insertion and skew, and the bus plan tables from release 1.0's routed views (`FLAT_VIEWS=eco` for the ECO's, with `make eco-clocks`) |
| `make handoff` | release 1.1's hand-off folder `build/handoff` and its manifest: the unit's GDS, LEF and Liberty, the flat netlist proved equal to the patched RTL, SPEF, SDC by mode and corner, the slice's abstract, budgets and bus plan, with the flat timing rerun on the folder and the bad cases of its checks; `RELEASE=1.0` builds release 1.0's into `build/handoff-1.0` |
| `make GRADE=900 goal` | a goal for grade 900 in `build/900`, such as `final-yuma_plu`, `flat-timing flat-clocks bus-plan` or `signoff-yuma_plu` |
| `make VARIANT=spare goal` | a goal for the base in `build/spare`, such as `final-yuma_plu`, `check-spares check-spares-bad`, `spare-routing` or `signoff-yuma_plu` |
| `make check-masks MASK_ECO_GDS=file` | the mask comparison of a metal-only change's merged top (by default release 1.4's in `build/spare/eco/illegal_op_flag/final`) with the base's (`MASK_BASE_GDS`, by default `build/spare/yuma_plu/final/yuma_plu.gds`); `make check-masks-bad` runs its passing and bad cases on the base |
| `make VARIANT=spare eco-illegal_op_flag` | release 1.4's metal-only ECO on the base's routed top, in `build/spare/eco/illegal_op_flag`: start check, mapping onto spares, routing with every other net held, splice, views and inventory; `make VARIANT=spare signoff-yuma_plu_illegal_op_flag patch-paths metal-eco-cost` signs it off, times the paths through the patch and reports its cost |
| `make handoff RELEASE=1.4` | release 1.4's hand-off folder `build/spare/handoff-1.4`, from the base's slice and the ECO's top, with both spare inventories and the list of changed masks |
| `make handoff RELEASE=1.3` | release 1.3's hand-off folder `build/spare/handoff-1.3`, from the base's own slice and top, with both spare inventories |
| `make handoff RELEASE=1.2` | release 1.2's hand-off folder `build/900/handoff-1.2`, from the grade's own slice and top, with every SDC at 1.111 and 2.222 ns |
| `make bench-saturation eco-bench-saturation metal-eco-bench-saturation` | the saturation bench of each release |
| `make model` | the two Murphi models, outside CI |
| `make mutants-yuma_plu` | the top's mutants, outside CI |

Build results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes.
