Further DRC draws on the base
=============================

The sign-off command's DRC runs the deck on a sample of each layout's 10 um
windows: 221 of the top's 1,104 and 36 of the slice's 121. As for release
1.0 (``runs/d1_drc_draws.rst``), five further draws of each level of the base
were run on run r17's routed views of the base (commit 4dc5049), each with
its own seed and output folder, three at a time beside run r17's release
runs::

    signoff run signoff/yuma_plu_spare.toml --only drc --seed 101 -j 3 --out ...

The reports do not name the windows that a draw takes, so the share of
windows that the draws covered together is not known.

=============== ===== ============ ============= ======= ================== =======
Level           Seed  Windows      Verdict       Markers Rules with markers Time
=============== ===== ============ ============= ======= ================== =======
plu_slice_spare own   36 of 121    pass, in r17  10,927  10                 in r17
plu_slice_spare 101   36 of 121    pass          10,670  8                  333 s
plu_slice_spare 102   36 of 121    pass          11,397  10                 353 s
plu_slice_spare 103   36 of 121    pass          11,080  10                 360 s
plu_slice_spare 104   36 of 121    pass          11,192  10                 429 s
plu_slice_spare 105   36 of 121    pass          11,429  10                 393 s
yuma_plu_spare  own   221 of 1,104 pass, in r17  80,358  17                 in r17
yuma_plu_spare  101   221 of 1,104 pass          80,150  17                 1,817 s
yuma_plu_spare  102   221 of 1,104 pass          82,332  17                 1,836 s
yuma_plu_spare  103   221 of 1,104 pass          81,881  17                 1,855 s
yuma_plu_spare  104   221 of 1,104 pass          78,903  17                 1,837 s
yuma_plu_spare  105   221 of 1,104 pass          84,814  17                 2,017 s
=============== ===== ============ ============= ======= ================== =======

Every marker of every draw lies in a rule that the stock blocks break too,
which the sign-off command lists and does not judge. The slice's draws found
markers in GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4,
M4.S.5, V0.S.1, V2.M3.AUX.2 and V4.M5.AUX.2 (seed 101 none in GATE.S.1 and
M4.S.4). The top's draws found the same 17 rules each time, the same 17 as
release 1.0's top in run d1: the slice's ten, LIG.SDT.S.8, M5.S.5, M8.S.6,
M8.S.8, V1.S.4, V5.M6.AUX.2 and V7.M8.AUX.2. The rule counts were read from
each draw's marker list.

What stays unchecked: the windows that none of the six draws of a level
took. They can't be listed, since the reports do not name windows.
