Release 1.1
===========

Release 1.1 is commit 368f08b. It differs from run r12's commit d8aea70 in
the run records, the README, the figures of ``runs/signoff.csv``, which now
hold run r12's, and the names of the ECO's two repair databases, which now
match their make targets so that a second make call reruns nothing (the views
stayed the same byte for byte). Run r13 rebuilt release 1.0's two levels and
the ECO from a clean checkout of it with ``make signoff`` (1 hour 11 minutes of wall
time, with the router at eight threads, beside the release runs). The sign-off
command was run with ``--release`` on all three configurations from a checkout
of the same commit beside the locked limits, on run r12's build folder, whose
routed views are those of run r13 byte for byte. ``make handoff`` built
release 1.1's hand-off folder from run r13's build.

.. code-block:: text

    SIGNOFF PASS plu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS yuma_plu: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, record
    SIGNOFF PASS yuma_plu_pool_short_events: 30 passed; not applicable: lock,
    antenna, rebuilt, record
    every sign-off step passed

    SIGNOFF PASS plu_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults                                  (--release)
    SIGNOFF PASS yuma_plu: 31 passed; not applicable: frozen, antenna,
    rebuilt                                                  (--release)
    SIGNOFF PASS yuma_plu_pool_short_events: 32 passed; not applicable:
    antenna, rebuilt                                         (--release)
    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed

The routed views of runs r12 and r13 are the same byte for byte (DEF,
netlist and SPEF of both tops and of the slice), release 1.0's are those of
run r11, and ``make signoff`` recorded the same figures again, so
``runs/signoff.csv`` did not change. The release runs took about 47 minutes
at each top, most of it in the mutants and the DRC deck, and 25 minutes at the
slice. CI (``.ci/run`` with an empty HOME) passed on commit 368f08b in
4 minutes 48 seconds.

Hand-off
--------

``make handoff`` took 3 minutes 28 seconds on run r13's build. It listed 24
files in ``build/handoff`` under commit 368f08b, with the top's views from the
ECO's database, and every read-back check passed:

.. code-block:: text

    equivalence of plu_slice in the flat netlist: exit 0
    equivalence of yuma_plu in the flat netlist: exit 0
    24 files in the manifest of commit 368f08bcc22a18d3ec5075e34654238416a8c3ab
    handoff folder build/handoff: pass
    func   slow         22.5        0.0       40.6        0.0      0  pass
    func   fast        270.4        0.0       11.7        0.0      0  pass
    shift  slow       1123.6        0.0       40.6        0.0      0  pass
    shift  fast       1186.2        0.0       11.7        0.0      0  pass
    unit LEF: 484 signal pins, 38 M9 supply straps, obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9: pass
    slow setup request   model   +60.5 ps  flat   +60.4 ps  model - flat   +0.1 ps  pass
    slow setup wake      model  +205.7 ps  flat  +223.4 ps  model - flat  -17.7 ps  pass
    fast hold  request   model   +33.9 ps  flat   +34.4 ps  model - flat   -0.5 ps  pass
    fast hold  axi_out   model    +9.9 ps  flat   +54.3 ps  model - flat  -44.4 ps  pass

The top's flat netlist is proved equal to the RTL with the ECO's patches
applied. The flat timing on the folder's own files gives the figures of run
r13, and every bad case of the folder, LEF, model and flat timing checks was
rejected (20 in all). The unit's pins, outline and LEF are those of release
1.0.

``make handoff RELEASE=1.0`` still builds release 1.0's folder from the same
build (3 minutes 25 seconds, 24 files, both equivalence proofs and every
read-back check passing, 20 bad cases rejected). Its files equal those of run
r11's hand-off byte for byte, but for the GDS, which differs only in the
dates that its header and cell records hold (1,632 bytes, same size).

What went unchecked
-------------------

Every item of run r12's record that went unchecked stays so. The ECO's DRC in
``make signoff`` and in the release run used the command's default seed, so
both took the same 221 of the top's 1,104 windows.
