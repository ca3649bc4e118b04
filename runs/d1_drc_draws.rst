Further DRC draws on the released layouts
=========================================

The sign-off command's DRC runs the deck on a sample of each layout's 10 um
windows: 221 of the top's 1,104 and 36 of the slice's 121. Run r6 had shown
that one draw can miss a class of marker that another finds, so five further
draws of each level were run on the routed layouts of run r9 (commit
709b2ff), each with its own seed and its own output folder, three at a time
beside run r9's and run r10's sign-off::

    signoff run signoff/yuma_plu.toml --only drc --seed 101 -j 3 --out ...

The layouts of run r10, the release, are the same files as those of run r9:
the DEF, netlist and SPEF of both levels are equal byte for byte, and the
GDS files hold the same cells, shapes and extent (their time stamps differ).
So the draws count for the release.

The reports do not name the windows that a draw takes, so the share of
windows that the draws covered together is not known. If each draw takes its
windows independently at random, the six draws of the top leave about a
quarter of its windows untaken, and those of the slice about an eighth.

========= ===== ============ =========== ======= ================== =======
Level     Seed  Windows      Verdict     Markers Rules with markers Time
========= ===== ============ =========== ======= ================== =======
plu_slice own   36 of 121    pass, in r9 10,772  8                  in r9
plu_slice 101   36 of 121    pass        10,452  8                  566 s
plu_slice 102   36 of 121    pass        11,197  8                  480 s
plu_slice 103   36 of 121    pass        10,890  8                  493 s
plu_slice 104   36 of 121    pass        11,056  8                  565 s
plu_slice 105   36 of 121    pass        11,277  10                 518 s
yuma_plu  own   221 of 1,104 pass, in r9 78,513  17                 in r9
yuma_plu  101   221 of 1,104 pass        77,888  17                 2,681 s
yuma_plu  102   221 of 1,104 pass        79,977  17                 2,693 s
yuma_plu  103   221 of 1,104 pass        79,768  17                 2,619 s
yuma_plu  104   221 of 1,104 pass        76,275  17                 2,387 s
yuma_plu  105   221 of 1,104 pass        82,421  17                 2,852 s
========= ===== ============ =========== ======= ================== =======

Every marker of every draw lies in a rule that the stock blocks break too,
which the sign-off command lists and does not judge. No marker lies beyond
them, so no drawing script was changed and no draw was run again.

The slice's draws found markers in these rules: GATE.S.1, LIG.S.4-5, M1.S.2,
M4.S.3, M4.S.4, M4.S.5, V2.M3.AUX.2 and V4.M5.AUX.2, and seed 105 also
LIG.LISD.S.7 and V0.S.1, which the top's draws find in the slices' cells
too. The top's draws found the same 17 rules each time: the slice's eight,
LIG.LISD.S.7, LIG.SDT.S.8, M5.S.5, M8.S.6, M8.S.8, V0.S.1, V1.S.4,
V5.M6.AUX.2 and V7.M8.AUX.2. V7.M8.EN.1, which one draw of run r6's first
attempt found at the supply stacks, appears in none of them.

What stays unchecked: the windows that none of the six draws of a level
took. They can't be listed, since the reports do not name windows.
