The tape-out base: spare groups at both levels at 1.25 ns
=========================================================

The base is release 1.1's design laid out again from synthesis at both levels
with groups of spare cells (Yuma-PLU plan, Release 1.3: the tape-out base).
Runs b0 and b1 ran ``make VARIANT=spare`` with the layout at eight threads;
b1 is on the base's layout files of commit 3af0144. Run b1 rebuilt both
levels from the floorplan and timed them flat in about 15 minutes. The sign-off
command then ran on both configurations of b1's views, with the project's
checks. Figures are flat timing of both routed levels with the extracted
parasitics of each, at the slow corner for setup and at the fast corner for
hold, unless a row says otherwise.

Runs
----

Run b0 counted the groups of each level from its own cells at global
placement, 1% of 18,882 in the slice and of 21,034 at the top, which gave 15
and 17 groups. Every register was within 30 um of a group (28.6 um and
19.3 um), and both levels routed clean (router's setup +53.4 ps and +19.8 ps,
hold +9.5 ps and +11.4 ps). The counts fell short of the plan, though: a
level at global placement has not yet its repair, tree and hold buffers, and
the top gains nearly half again as many cells by routing, so 17 groups were
0.7% of the top's routed cells. The layout was dropped before flat timing, and a sign-off run
on its slice was stopped unfinished when run b1 rebuilt the slice under it.

Run b1 took the count from release 1.1's routed cells of each level (19,426
and 29,515), 16 and 23 groups, as settings of the level (``spare_groups``).
The rest of the step was unchanged. A group is 3.67 um wide in two rows.

================================ ============ ============
Spares (spare check, run b1)     Slice        Top
================================ ============ ============
groups                           16           23
spare cells                      208          299
spare area                       28.93 um2    41.58 um2
registers                        2,554        3,328
furthest register from a group   24.1 um      15.1 um
share of the level's cells       1.06%        0.98%
================================ ============ ============

The unit has 8 x 208 + 299 = 1,963 spare cells. In the slice the groups
stand in the band south of the SRAMs, between each bank's corner SRAM and
the middle pair, and on the east and west edges, and none in a hold strip. At
the top all 23 stand in the port block, 1 to 28 um from the west edge, so no
spare flop is on a branch into a channel. The chains gained the spare flops:
647, 647, 647 and 645 flops in the slice (release 1.1: 639, 639, 639, 637) and
821, 821, 821 and 907 at the top (801, 801, 838, 884).

Routing room, from the global route's guides within 5 um of each group
against the tracks of the layer's own direction (``make VARIANT=spare
spare-routing``):

========== ======== ======== ======== ========
Level      M2       M3       M4       M5
========== ======== ======== ======== ========
slice mean 37.2%    48.1%    38.5%    23.2%
slice most 58.9%    70.0%    68.5%    45.1%
top mean   36.0%    56.0%    31.9%    34.3%
top most   45.7%    76.8%    52.4%    53.6%
========== ======== ======== ======== ========

The busiest places are M3 round top group 13 (x 20.6, y 134.5 um) and M3 and
M4 round slice groups 4 and 12, beside the loop registers and the south
band.

Results
-------

Flat timing passed in both modes at both corners: functional setup +62.3 ps
(``u_slice0/u_queue.entry[392]`` to ``entry[474]``, the input queue's issue
select), hold +10.6 ps fast (``u_req_xbar.g_slice[7].credit_returned`` to
``u_req_xbar.link_data[265]``) and +27.6 ps slow, shift setup +1,121.8 ps and
hold +10.6 ps. Every link group held its budget in all eight placements with
at least 62 ps on each side (Yuma-PLU slice port budgets, Release 1.3).

By class, in the functional mode (setup at the slow corner, hold at the fast
and the slow corner; a class's worst path and its end):

==================================== ======== ========= ========= ==============================================
Class                                Setup    Hold fast Hold slow Worst setup end
==================================== ======== ========= ========= ==============================================
slice input queue, issue select      +62.3                        ``u_slice0/u_queue.entry[474]``
update loop, state SRAM inputs       +71.8    +17.0     +98.9     ``u_slice1/u_bank0.u_state.u_macro/addr_in[6]``
waiter SRAM inputs                   +114.4   +21.2     +102.1    ``u_slice0/u_bank0.u_waiter.u_macro/wd_in[24]``
request input step                   +97.9    +32.5     +27.6     ``u_port0.head_slice[0]``
request crossbar, link registers              +10.6               (hold: ``u_req_xbar.link_data[265]``)
wake outputs                         +218.4   +41.7     +161.2    ``wake1_data[0]``
ready outputs                        +233.3   +41.4     +155.2    ``req2_ready``
counters in ``u_axi``                +225.8   +47.0     +112.1    ``u_axi.pool_short_events[5]``
``axi_phase``                        +147.2   +43.1     +58.2     ``u_clock_reset.phase_mismatch``
AXI inputs, on ``axi_clk``           +642.7   +102.9    +207.9    ``u_axi.write_strobe[0]``
resets, bounded to 1,250 ps          +1,246.1                     ``u_clock_reset.u_main_sync.u_stage1``
==================================== ======== ========= ========= ==============================================

Release 1.1's worst path, the new counter's carry (+22.5 ps flat), is
+225.8 ps in the base, since the top was synthesized afresh and the adder
came out of faster cells, as in grade 900. The least hold of the whole run,
+10.6 ps, runs from the request crossbar's credit register of ``u_slice7``
to one of its link registers, within the top's hold aim of 8 ps and its
margin.

::

    func   slow         62.3        0.0       27.6        0.0      0  pass
    func   fast        278.7        0.0       10.6        0.0      0  pass
    shift  slow       1121.8        0.0       28.4        0.0      0  pass
    shift  fast       1185.6        0.0       10.6        0.0      0  pass

The sign-off command gave::

    SIGNOFF PASS plu_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS yuma_plu_spare: 31 passed; not applicable: antenna, rebuilt, record

with the frozen check of both levels against release 1.0's routed views and
the top's levels check on the base slice's own run. The slice's sign-off
timing was +79.4 ps setup and +10.6 ps hold, the top's +99.1 ps and +11.0 ps.
The scan shift simulation passed through all 36 chains of the routed
netlists with the spare flops on them, the four-state reset run passed, and
the floorplan, target and spare checks passed with all their bad cases
rejected.

Cost of the spares
------------------

Against release 1.1 (run r12, release 1.0's slices under the ECO's top):

======================================= ====================== ======================
Figure                                  Release 1.1 (run r12)  Base (run b1)
======================================= ====================== ======================
cells, slice                            19,426                 19,549
cells, top                              29,515                 30,649
cells, unit                             184,923                187,041
cell area, slice / top                  2,751.2 / 3,781.9 um2  2,749.4 / 3,822.1 um2
routed utilization, slice / top         58.2% / 83.6%          58.2% / 83.6%
setup, flat (func)                      +22.5 ps               +62.3 ps
setup, slice / top sign-off             +35.1 / +44.3 ps       +79.4 / +99.1 ps
hold, flat (fast)                       +11.7 ps               +10.6 ps
hold, slice / top sign-off              +12.4 / +11.9 ps       +10.6 / +11.0 ps
insertion, ``clk`` / AXI divider        534.3 / 629.7 ps       529.5 / 667.5 ps
skew, slow / fast                       23.8 / 40.2 ps         22.8 / 34.4 ps
sinks on ``clk``: unit, top, a slice    23,706, 3,242, 2,558   24,008, 3,288, 2,590
SLVT share of the unit                  3.00%                  3.78%
power in the workload                   190.7 mW               190.2 mW
static IR drop, VDD / VSS               1.224% / 1.470%        1.221% / 1.467%
======================================= ====================== ======================

The spares cost 1,963 cells and 505 um2 of the unit's area. Both levels were
synthesized and laid out again, so most of the other differences come from
the new layouts and not from the spares: the slice's cell area fell by 2 um2
with 29 um2 of spares in it, and setup rose at both levels. The spare flops
add 32 sinks to each slice and 46 to the top. The insertion through the AXI
divider rose by 37.8 ps, to 47.5 ps below its limit. Its cause was not traced
in this run, since the AXI registers' paths meet with room in flat timing and
in the sign-off; run r17 traced it to two more buffer levels under the AXI
clock gate (``runs/r17_release_1_3.rst``).

What was not checked
--------------------

The sign-off DRC ran its one draw of windows at each level. Only the
placement R0 was signed off. SRAM timing, power and IR drop rest on the
macros' typical-only model and are estimates. The routing-room figures are
guide counts against tracks, not a trial of a metal-only change.
