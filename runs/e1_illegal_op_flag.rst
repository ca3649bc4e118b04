Release 1.4: the metal-only ECO on the base
===========================================

The ECO adds ``STATUS.ILLEGAL_OP`` and ``PARAMS.METAL_REV`` to the base's
routed top on 15 of its spare cells, in M1 to M5 and V1 to V4 alone (Yuma-PLU
plan, Release 1.4: a metal-only ECO on the base). Run e1 ran ``make
VARIANT=spare eco-illegal_op_flag`` on the routed views of the base as run
r17 built them, whose DEF and netlist match the digests in
``eco/illegal_op_flag/release_1.3.sha256``, and then the sign-off command and
the project's checks on the ECO's views. The stage takes about four minutes,
most of it the merged GDS. The routing session holds 31,147 nets as special
nets and routes the 31 changed ones in about two seconds with no violation.

Patch and spares
----------------

The first mapping anchored each gate at the centre of all of its taps' pins,
and the reset tap, whose candidates are every leaf of ``main_reset``'s tree,
pulled the set gate to group 08 at y = 81 um and two others to groups 03 and
04. A tap with several candidate nets now counts at its pin nearest the flop,
and the patch stands in groups 00 and 01 alone.

The flop came from group 01, nearest the centre of the AXI slave's registers.
The router's own timing of the first layout showed one miss, hold at the fast
corner on the flag's read path into ``s_axi_rdata[2]``:

======================================== ============ =============
Path (router's timing, fast corner)      No buffer    Spare BUFx4
======================================== ============ =============
flag to ``s_axi_rdata[2]``, hold          -2.3 ps      +14.0 ps
``read_word`` to ``s_axi_rdata[8]``, hold +46.1 ps     +46.1 ps
======================================== ============ =============

The path ends on ``axi_clk``, whose tree runs about 140 ps longer than
``clk``'s, so a flop and two gates are too fast. The patch took a spare
``BUFx4`` of group 01 into the flag's read branch. No other repair was
needed, and none added a cell.

=============================== =================================================
Cost against release 1.3 (b1)   Release 1.4
=============================== =================================================
spares used                     15: group 00 six (two NAND2, a NOR2, two
                                INV, the OAI22), group 01 nine (the flop, two
                                NAND2, two NOR2, an INV, the AOI22, the OAI22
                                and the BUF)
spares left                     261 of the top's 276 gates and flops; group 00
                                six, group 01 three, the other 21 groups all
nets changed                    31: 14 new, 2 rewired, 13 tapped, 2 tie nets
wire added                      M2 +10.5 um, M3 +25.5 um, M4 +24.4 um,
                                M5 +46.7 um, 107.1 um in all
masks that changed              M2 to M5 and V1 to V4 (M1 unchanged)
cells added, removed, resized,  0, 0, 0, 0
moved
=============================== =================================================

Timing
------

Flat timing of both levels with the extracted parasitics of each, the base's
slice and the ECO's top:

====== ======= ============ ============ ============
Mode   Corner  Setup        Hold         Base (b1)
====== ======= ============ ============ ============
func   slow    +62.3 ps     +27.3 ps     +62.3, +27.6
func   fast    +278.7 ps    +10.6 ps     +10.6 hold
shift  slow    +1,121.8 ps  +27.8 ps     +1,121.8
shift  fast    +1,185.6 ps  +10.6 ps     +10.6 hold
====== ======= ============ ============ ============

Every one of the 124 paths of the flat table (by class, port group and
placement) ends at the same register as in the base, within 0.3 ps of its
slack, so every class and every port budget in all eight placements stands
as run b1 gives them. The worst path is still the slice input queue's issue
select (+62.3 ps). The paths through the patch, worst setup and hold through
each used spare's output (``make VARIANT=spare patch-paths``):

================================= =========== =========== ===========
Path                              Setup, slow Hold, slow  Hold, fast
================================= =========== =========== ===========
ports' ``illegal_event`` to flag  +954.6 ps   +118.4 ps   +49.7 ps
STATUS write to flag              +506.0 ps   +300.4 ps   +139.3 ps
flag to ``s_axi_rdata[2]``        +979.5 ps   +62.3 ps    +18.1 ps
read value to ``s_axi_rdata[2]``  +760.3 ps   +180.7 ps   +70.4 ps
PARAMS select to ``s_axi_rdata[8]`` +848.3 ps +131.5 ps   +48.2 ps
================================= =========== =========== ===========

In the shift mode the same paths hold by the same figures, and setup has
more than 8.9 ns. The flop's D arcs apply only with SE low, so the shift
paths through it are the chain's.

Clock and scan
--------------

The used flop keeps its leaf, ``clknet_leaf_71_clock_port_block``, with 18
other registers. The flat clock report is the base's: insertion 529.5 ps
(limit 595) and 667.6 ps through the AXI gate (limit 715), skew 22.8 ps slow
and 34.4 ps fast (limit 100). On the flop's leaf, insertion 519.5 to 519.9 ps
slow and 277.2 to 277.6 ps fast, skew against the other registers 13.2 ps and
33.3 ps. The scan shift passes through all 36 chains (chain lengths as the
base's), the four-state reset run passes, and both reject their bad cases.

Sign-off
--------

The sign-off command ran on the ECO's configuration without the bench's
function group, since release 1.1's bench reads ``PARAMS`` as 0x10: size,
equivalence with the reference netlist and with the patched RTL, structure,
crossings, the frozen check (18 items: base layers, placement, clock tree,
ports, pins, pin order and outline, and V0, V5 to V9, M6 to M9 and Pad
unchanged), placement, grid, routing, parasitics, electrical, slack (setup
+99.0 ps, hold +11.2 ps), clocks, SDC, constrained, exceptions, DRC and LVS
passed. Power and IR failed because their workload is the bench's, and the
levels check failed because the base slice's GDS had been merged again after
its own run (the same layout with new dates). Both are left to the whole run
r18. The goals on the frozen figures passed: 0 cells added, removed, resized
and moved, and 31 nets rerouted against 31.

The mask comparison of release 1.3's and the ECO's merged top GDS passed with
M2 to M5 and V1 to V4 differing, and rejected its bad cases (an M6 shape,
a spare cell moved by one site). The spare check passed on the ECO's DEF and
inventory, with the 15 used spares held to their cell and place and the flop
on ``scan_en``, the tree and its chain, and rejected its four cases (a used
gate moved, the flop off its chain or with SE tied, an unused gate with a
loaded output).

Specification and bench
-----------------------

The first text of the set rule named op code 11 alone, while the core
request table makes both 00 and 11 illegal and both count in
``ILLEGAL_OPS``. The bench written from that text failed on the RTL in its
op code 00 test (5 misses, ``STATUS`` read 4 where 0 was expected). The rule
was corrected to name both codes, as the table and the sentence that every
illegal request sets the flag require, and the test now checks that op 00 on
each port sets the flag and counts. On a copy of the RTL whose flag only op
11 sets, the corrected test failed with 6 misses. The bench's other flag
tests were seen to fail on deliberate faults of a copy of the RTL: clear over
set, no set at an ``ILLEGAL_OPS`` clear, one port left out, a flag that is
not sticky, bit 2 cleared by data bit 0, ``METAL_REV`` at 0, read data that
follow the register under a high ``s_axi_rvalid``, the flag kept through
``rst_n`` or cleared by ``axi_rst_n``, and no set while the count is
saturated (the saturation bench only). No committed run holds these faults.
