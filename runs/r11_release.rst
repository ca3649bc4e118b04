Release 1.0
===========

Release 1.0 is commit 3fd74e9. It differs from run r10's commit d5c8e91 only
in run records, the README and the figures of ``runs/signoff.csv``, which now
hold run r10's. Run r11 rebuilt both levels from a clean checkout of it with
``make signoff`` (37 minutes 38 seconds of wall time, with the router at
eight threads), and the sign-off command was then run with ``--release`` at both levels on that build folder, from a checkout of the
same commit beside the locked limits. ``make handoff`` built the hand-off
folder from the same build, and ``make mutants-yuma_plu`` ran on the same
commit.

.. code-block:: text

    SIGNOFF PASS plu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS yuma_plu: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    every sign-off step passed

    SIGNOFF PASS plu_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults                                  (--release, 792 s of DRC)
    SIGNOFF PASS yuma_plu: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults                                          (--release, 29 min 31 s)
    PASS  record       20 of 20 items passed

The routed views of run r11 equal those of runs r9 and r10 byte for byte
(DEF, netlist, SPEF and the slice's abstract of both levels), so every figure
of run r10 stands for this release, and the further DRC draws of run d1 were
made on these layouts. ``make signoff`` recorded the same figures again, so
``runs/signoff.csv`` did not change.

Hand-off
--------

``make handoff`` took 4 minutes 20 seconds on run r11's build. It listed 24 files in ``build/handoff`` under
commit 3fd74e9 with no change in the working tree, and its read-back checks
passed:

.. code-block:: text

    equivalence of plu_slice in the flat netlist: exit 0
    equivalence of yuma_plu in the flat netlist: exit 0
    24 files in the manifest of commit 3fd74e982694b9e44d128f7224d79b972b228a5a
    handoff folder build/handoff: pass
    func   slow         31.4        0.0       40.6        0.0      0  pass
    func   fast        269.1        0.0       11.7        0.0      0  pass
    shift  slow       1123.6        0.0       40.6        0.0      0  pass
    shift  fast       1186.2        0.0       11.7        0.0      0  pass
    unit LEF: 484 signal pins, 38 M9 supply straps, obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9: pass
    slow setup request   model   +60.6 ps  flat   +60.5 ps  model - flat   +0.1 ps  pass
    slow setup wake      model  +205.7 ps  flat  +223.4 ps  model - flat  -17.7 ps  pass
    fast hold  request   model   +33.6 ps  flat   +34.1 ps  model - flat   -0.5 ps  pass
    fast hold  axi_out   model   +10.9 ps  flat   +55.1 ps  model - flat  -44.2 ps  pass

The flat timing on the folder's own netlist, SPEF and SDC files gives the
figures of the release run. The model check's outputs are pessimistic by the
common clock path that flat timing credits (flat CRPR 9.4 to 88.1 ps). Every
bad case of the folder, LEF, model and flat timing checks was rejected (20 in
all).

Mutants of the top
------------------

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 492 s
    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

What stays open
---------------

The pending list is empty, and nothing was open in the release runs. The
weaknesses that the README lists stand: the request link's budget room of
42 ps, the IR drop's rest on a bump model, the DRC windows that no draw took,
what the random pool churn can't show at the ports, the AXI multicycle and
derates that a parent of the unit's model must add, the three compare points
of the top's equivalence that rest on random simulation, and the orientations
other than R0, which were not signed off. Every figure through an SRAM rests
on its typical-only model and is an estimate.
