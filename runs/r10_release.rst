Whole sign-off of the release candidate
=======================================

Run r10 rebuilt both levels from a clean checkout of commit d5c8e91 with
``make signoff``, which gave SIGNOFF PASS at both levels with every project
check passing, in 47 minutes of wall time with the router at eight threads,
beside other runs. The sign-off command was then run with ``--release`` on
the same build folder at both levels, from a checkout of the same commit
beside the locked limits. The slice passed. The top failed one check,
``record``, because the figures that ``make signoff`` records in
``runs/signoff.csv`` were still those of run r8 in that commit:

.. code-block:: text

    FAIL  record       18 of 20 items passed, 0 s
            fail setup_slack_ns: 0.066633, recorded as 0.007809 (within 0.025)
            fail wire_length_um: 3.6799e+05, recorded as 4.0408e+05 (within 8.08e+03)
    SIGNOFF FAIL yuma_plu (not signed off): 29 passed; failed: record; not
    applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plu_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The figures that run r10 recorded were committed, and the release was run
again on that commit (run r11). ``make handoff`` passed on run r10's build
(3 minutes 38 seconds), and the top's mutants passed on commit d5c8e91.

The routed views of run r10 are the files of run r9 (commit 709b2ff): the DEF,
netlist and SPEF of both levels and the slice's abstract are equal byte for
byte, and the GDS files hold the same cells, shapes and extent. The commits
between them change documents, run records, the pictures, the CI list and the
make rule of the GDS merge, whose output did not change. So the further DRC
draws of run d1, made on run r9's layouts, count for these layouts.

.. code-block:: text

    SIGNOFF PASS plu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS yuma_plu: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    every sign-off step passed

Figures
-------

The figures equal those of run r9 (see run r9's record for the figures of
run r8 before the closure work).

============================== ====================================
Figure                         Run r10
============================== ====================================
top sign-off setup, hold       +66.6 ps at SS, +11.9 ps at FF
slice sign-off setup, hold     +35.1 ps, +12.4 ps
flat func, slow and fast       setup +31.4 ps, hold +11.7 ps
flat shift, slow and fast      setup +1,123.6 ps, hold +11.7 ps
clock insertion, slow          534.3 ps, 626.4 ps through the gate
skew, slow and fast            23.8 ps, 40.2 ps
routed cells                   184,519 (slice 19,426, top 29,111)
SLVT share                     3.00%
IR drop, VDD and VSS           1.224%, 1.470% (both levels added)
coverage, slice                100% of lines, 100% of branches
coverage, top                  100% of lines, 99.66% of branches
outline goals                  slice 10,928 um2, top 109,395 um2
scan shift                     36 chains of the routed netlists
four-state run after reset     no control output unknown
============================== ====================================

Mutants of the top
------------------

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 649 s
    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

What stayed open or unchecked
-----------------------------

The pending list is empty. The top's release run failed only on the stale
record, and the top's equivalence in it notes that 3 of its 10,386 compare
points (``u_axi.nonowner_increment[1]`` to ``[3]``) rest on 20,000 random
cycles rather than a proof, which the check accepts. The weaknesses that the README lists stand: the request link's budget room of
42 ps, the IR drop's rest on a bump model, the DRC windows that no draw took,
what the random pool churn can't show at the ports, the AXI multicycle and
derates that a parent of the unit's model must add, and the orientations
other than R0, which were not signed off. Every figure through an SRAM rests
on its typical-only model and is an estimate.
