Grade 900: closing both levels at 1.111 ns
==========================================

Grade 900 is release 1.1's design built again from synthesis for a 1.111 ns
main clock. Runs g0 to g4 took it from a baseline to a layout that meets
flat timing in both modes at both corners. Runs g1 to g4 ran ``make
GRADE=900`` with the layout at eight threads, on the grade's files of commit
ad2b437 (g1 without the pin tables, g2) and of commit 5385923 (g4, and g3
with six delay stages). Each rebuilt both levels from synthesis in about
eight minutes, and flat timing took three more. Figures are flat timing of both routed levels with
the extracted parasitics of each, at the slow corner for setup and at the
fast corner for hold unless a row says otherwise.

Baseline
--------

Run g0 timed release 1.1's routed views (run r13's build) with the grade's
constraints, without any new layout.

============================================== ============ ==================================
Path                                           Slack (ps)   Worst endpoint
============================================== ============ ==================================
counter carry (``POOL_SHORT_EVENTS``)          -116.5       ``u_axi.pool_short_events[12]``
slice input queue                              -107.6       ``u_slice3/u_queue.entry[500]``
update loop, SRAM inputs                       -106.5       ``u_slice2`` state SRAM ``addr_in[5]``
request input step                             -78.6        ``u_port3.spare_slice[2]``
``axi_phase``                                  -16.0        ``u_clock_reset.phase_mismatch``
wake outputs                                   +84.4        ``wake0_data[4]``
AXI inputs (on ``axi_clk``)                    +406.8       ``u_axi.write_data[21]``
whole run, setup / hold (fast)                 -116.5 / +11.7  7,953 failing endpoints
============================================== ============ ==================================

The request link's worst outside part was 888 ps (``u_slice2``) and its
worst inside part 234 ps, 1,122 ps against the 1,071 ps that the cycle leaves
after the setup uncertainty, so no single slice budget fitted all eight
placements. Its top path was a chain of 15 ``BUFx2`` and ``BUFx3`` repeaters
about 18 um apart at about 47 ps a stage, 755 ps over 278 um.

Runs
----

Run g1 synthesized both levels at 1.111 ns and laid them out with release
1.0's scripts and three changes of the grade: the top's layout constraints
time the top side of each link against the slice's budget at the slice pin,
the weak buffers ``BUFx2`` and ``BUFx3`` are barred at the top, and the slice
budgets are those of the grade (Yuma-PLU slice port budgets, grade 900). Flat
timing passed (setup +16.7 ps, hold +9.2 ps) and the slice's sign-off passed.
The placer had put the pins of both levels elsewhere, though, 73 of the
slice's 84 and 425 of the top's 486, which the grade may not do. The layout
was dropped.

Run g2 placed the pins of both levels from tables written from release 1.0's
routed views (``make grade-pins``). The pins then matched release 1.0's at
both levels, but the slice's tree came out with leaves of 8 to 12 sinks and
eight levels (294 buffers), against seven levels and 183 buffers in release
1.0's slice. Its registers were clocked 56 ps after the port block's at the
slow corner (mean 575 to 580 ps against 522 ps), and insertion reached
594.8 ps against the limit of 595 ps.

============================== ========== ========== ========== ==========
Figure (flat)                  g1         g2         g3         g4
============================== ========== ========== ========== ==========
setup, func slow               +16.7      -36.5      -3.0       +18.8
hold, func fast                +12.3      -19.3      +11.7      +8.2
hold, func slow                +9.2       +40.9      -3.8       +10.9
request input step, setup      +47.3      -36.5      +52.8      +27.0
request link, hold             +34.1      -19.3      +52.9      +37.8
insertion, slow (limit 595)    520.5      594.8      528.0      493.8
skew, slow / fast (limit 100)  29.3 / 36.9  81.5 / 72.0  58.0 / 13.3  24.2 / 29.3
slices' mean less the port     -15.6      +55.7      -44.5      -11.5
block's, slow (ps)
============================== ========== ========== ========== ==========

In run g2 the request inputs were timed from the mean arrival of all
registers, which the slices set, and captured by the port block 56 ps
earlier, so the request input step missed setup. The request link lost the
same 56 ps of hold, since the port block launched it early. Run g3 gave the
slice tree a leaf slew aim of 45 ps, under the 60 ps that sign-off allows,
which a trial of the tree step alone had shown to give five levels and
about 100 ps less insertion. The slices then came 44.5 ps before the port
block at the slow corner and 5 ps after it at the fast corner. The scan
outputs in the functional mode missed setup by 3.0 ps and the port block's
request inputs missed hold at the slow corner by 3.8 ps, both from the early
slices. Run g4 took one of the six buffers out of the port block's delay
chain (about 31 ps slow and 16 ps fast), and the port block's registers came
11.5 ps after the slices' at the slow corner and 20.2 ps before them at the
fast corner.

Result
------

Run g4's flat timing passes in both modes at both corners.

============================================== ============ ==================================
Path                                           Slack (ps)   Worst endpoint
============================================== ============ ==================================
``axi_phase``                                  +18.8        ``u_clock_reset.phase_mismatch``
request input step                             +27.0        ``u_port2.head_slice[2]``
slice, every path inside                       +43.7        ``u_slice6/u_queue.entry[536]``
update loop                                    +52.6        ``u_slice3/u_bank1.wake_room[3]``
wake outputs                                   +100.3       ``wake0_valid``
request link                                   +186.6       ``u_slice3/in_request[21]``
counter carry                                  +297.5       ``u_axi.pool_short_seen[13]``
``POOL_SHORT_EVENTS``                          +307.7       ``u_axi.pool_short_events[23]``
AXI inputs                                     +380.2       ``u_axi.write_data[17]``
resets to their synchronizers (bound 1,111)    +981.6       ``u_clock_reset.axi_reset_next``
whole run, setup slow / hold fast / hold slow  +18.8 / +8.2 / +10.9  0 failing endpoints
shift mode, setup / hold                       +981.9 / +8.2
============================================== ============ ==================================

The counter carry path and the queue needed no RTL change: synthesis at
1.111 ns mapped the 32-bit increments and the issue select with faster cells,
so no patch of the grade's RTL was made. Every link group holds its budget in
all eight placements (Yuma-PLU slice port budgets, grade 900).

Not done here: the sign-off command's runs, the scan shift simulation and
the four-state run of the grade's layout belong to the whole sign-off run
(run r14). Run g1's layout was never run through the top's
sign-off, and runs g2 and g3 were not signed off.
