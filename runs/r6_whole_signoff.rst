Whole sign-off from a clean checkout
====================================

``make signoff`` rebuilt both levels from an empty build folder, ran the
sign-off command on the slice and then on the top in that folder, and then
ran the project's own checks. It was run twice, in a clean working tree of
the commit named, with the router at eight threads.

First run, commit f857909
-------------------------

The slice gave SIGNOFF PASS (27 checks). The top passed every check but DRC,
which found 136 markers of one rule in the windows that it ran:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 2490 s
            fail rule/V7.M7.EN.1: 136 of 'Min. enclosure of V7 by M7 on at least
            two opposite sides : 11nm' at (17.20, 189.77) in yuma_plu, (11.80,
            189.77) in yuma_plu, (17.20, 188.29) in yuma_plu and 133 more; stock
            blocks have none
    PASS  levels       1 of 1 items passed, 0 s

Every marker is an end cut of the V7 array in an M5 to M8 supply stack. The
stacks keep M6 and M7 at their least width, and the router's stack then has
an M7 pad that ends flush with both end cuts, so the cut has M7 beyond it on
no pair of opposite sides. The rule, run alone on the merged GDS, marks the
same kind of end cut in run r4's top, whose sign-off DRC had passed on the
221 windows that it ran. Why those windows showed none was not found. The fix lengthens every M7 pad of a V7 array by
22 nm at both ends after the grid is built (4,260 pads), which clears the
rule on the marked geometry. The run was stopped during the flat timing that
follows the sign-off runs.

Figures of the first run that the second one replaces: top setup +12.6 ps,
hold +9.9 ps at FF; top IR drop 0.94% (VDD) and 1.17% (VSS) with each slice
at the 22.75 mW of its own run, 190.7 mW in all; slice IR drop 0.30%.

Second run, commit bd76f4f
--------------------------

The slice's views were the same as in the first run, byte for byte, and its
run again gave SIGNOFF PASS. The top gave SIGNOFF PASS with 29 checks; its
DRC ran on the same 221 of 1,104 windows as in the first run and found no
marker beyond the stock blocks' rules. The level check found the slice's
passing run on the same GDS file.

.. code-block:: text

    SIGNOFF PASS plu_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS yuma_plu: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

=================================== ================ ===========================
Figure                              Limit            Run r6
=================================== ================ ===========================
slice setup, hold (sign-off)        0                +35.1 ps, +12.4 ps at FF
top setup, hold (sign-off)          0                +7.8 ps, +11.2 ps at FF
flat setup, func, SS                0                +11.1 ps
flat hold, func and shift, FF       0                +11.8 ps
flat setup, shift, SS               0                +1,048.2 ps
clock insertion, flat, SS           595 ps           543.4 ps
through the AXI divider             715 ps           633.4 ps
clock skew, flat                    100 ps           23.7 ps slow, 45.3 ps fast
slice IR drop, VDD and VSS          1%               0.28%, 0.30%
top IR drop, VDD and VSS            2%               1.07%, 1.17%
both levels added                   3%               1.47% (VSS)
power in the workload               none             22.75 mW a slice,
                                                     190.6 mW in all
mutants, slice and top              26 of 30,        30 and 20, 30 and 20
                                    14 of 20
coverage, lines and branches        90%              slice 100%, 100%;
                                                     top 100%, 99.7%
cells                               about 174,000    185,135 (slice 19,426,
                                                     top 29,727)
SLVT share                          25%              2.69%
slice budgets held                  six groups       six, least margin 44 ps
=================================== ================ ===========================

The worst setup path of the top's sign-off runs from ``req0_data[37]`` into
port 0's skid buffer. The top's drop is highest at ``u_slice3`` for VSS, where each slice's
current enters at its supply pins, and in the port block's clock tree for
VDD.

The DRC of the sign-off command runs on 221 of the top's 1,104 windows. A
further run of the DRC alone on the same top with another draw of windows
(``--seed 2``) also passed, with every marker in the rules that stock blocks
break too. The windows that neither draw took were not checked.
