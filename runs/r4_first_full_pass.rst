First full pass of both levels
==============================

Both levels were taken to routed DEF, netlist, SPEF and merged GDS, timed
flat across the hierarchy, simulated through their scan chains, and checked
with the sign-off command. The figures below come from the final views of
this run, made from the files of commit 443d920 with the router at eight
threads. SRAM timing rests on the macros' typical-only model.

Iterations
----------

Five layouts of the whole design were made in this run, each for a cause
that the one before had shown:

==== ============================================== ==============================================
Step Change                                         Reason
==== ============================================== ==============================================
1    link ends held level with their pins, channel  top's global route overflowed at the channel's
     pins on the slice edge's eastern half          west end (run r3)
2    link data taken without its valid as enable    flat timing: no request or wake budget held in
     in the slice input and the top wake buffers    all eight placements (58 and 17 ps short)
3    slice budgets set from step 2's windows, AXI   flat timing: 13 hold misses of up to 47 ps on
     inputs padded for the shift mode's hold        the AXI inputs in the shift mode
4    a buffer on every top port after repair, top   sign-off: 87 ports met logic directly, then one
     repaired to 15 ps of setup when routed         setup miss of 3.7 ps on ``req0_data``
5    the top's grid stacks from M5 to M8 keep M6    sign-off DRC: 519 markers of M6.W.2, M6 pads
     and M7 at their least width                    1.6 um tall under the M8 straps
==== ============================================== ==============================================

A layout between steps 4 and 5, with the wake budget moved from 760 to
840 ps, was stopped:
the top's detailed route had not closed its last seven violations, on M2 and
M6 near the AXI pins at the south edge, after 25 minutes.

Results
-------

=============================== ======================= ===========================
Figure                          Limit                   Final views
=============================== ======================= ===========================
flat setup, func, SS            0                       +9.6 ps
flat hold, func, FF             0                       +11.1 ps
flat setup and hold, shift      0                       +1,078.7 ps, +11.1 ps
clock insertion, flat           595 ps                  538.9 ps
through the AXI divider         715 ps                  634.5 ps
clock skew, flat                100 ps                  21.2 ps slow, 45.5 ps fast
scan chains shifted             36                      36 (slice 639 to 637 flops,
                                                        top 801 to 884)
cells                           about 174,000           186,502 (slice 19,548,
                                                        top 30,118)
SLVT share                      25%                     4.85%
slice budgets held              six groups              four; wake 46 ps and
                                                        events 1 ps over
=============================== ======================= ===========================

The whole sign-off runs on the final views gave SIGNOFF PASS for the slice
(26 items) and SIGNOFF FAIL for the top, with 25 items passed and three
failed: the VSS drop (2.03% against 2%), the level check, which found the
slice's run on a file of the same content in another folder, and the DRC
item, only because the pending list still named the M6 markers that the grid
change had removed. The deck ran on 221 of the top's 1,104 windows and found
nothing beyond the stock blocks' rules. Mutants caught 27 of 30 at both
levels; coverage reached 100% of lines at both levels and 100% and 99.7% of
branches.

Not run: new budgets for the wake link and the events, which need the slice
closed and the top laid out again. The whole sign-off runs read the final
views from a clean working tree of the same commit outside the project's
folder, where the locked limits are not beside it, so their lock item was not
applicable; the lock was compared in separate runs on the same views.
