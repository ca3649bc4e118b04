Release 1.4
===========

Release 1.4 is the first metal revision of the tape-out base (Yuma-PLU plan,
Release 1.4: a metal-only ECO on the base). Run r18 ran ``make signoff``
from a clean checkout of commit 1b05992, beside the locked limits, with the
router at eight threads and an empty build folder. It rebuilt release 1.0's
two levels, release 1.1's ECO, both levels of grade 900 and of the base, and
release 1.4's ECO on the base's routed top, ran the sign-off command on all
eight configurations and the project's own checks on the five tops, and
passed in 3 hours 13 minutes of wall time, most of it beside the release
runs. The commits after 1b05992 add the ECO's mutants to CI, the picture of
the patch, the hand-off's read-back of the ``use`` column and the mask list,
release 1.4's rows in ``runs/signoff.csv`` (commit 451324c) and the records;
none of them is read by a step of ``make signoff``.

.. code-block:: text

    SIGNOFF PASS plu_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS yuma_plu: 30 passed; not applicable: frozen, antenna,
    rebuilt, record
    SIGNOFF PASS yuma_plu_pool_short_events: 31 passed; not applicable:
    antenna, rebuilt, record
    SIGNOFF PASS plu_slice_900: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS yuma_plu_900: 31 passed; not applicable: antenna, rebuilt,
    record
    SIGNOFF PASS plu_slice_spare: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS yuma_plu_spare: 31 passed; not applicable: antenna, rebuilt,
    record
    SIGNOFF PASS yuma_plu_illegal_op_flag: 31 passed; not applicable:
    antenna, rebuilt, record
    every sign-off step passed

``make signoff`` wrote every configuration's figures to
``runs/signoff.csv``. The rows of the seven earlier configurations did not
change, and release 1.4's eighteen rows were added under its own name.

Releases 1.0 to 1.3
-------------------

Both ECOs' start checks passed: release 1.0's routed top has run r11's DEF
and netlist, and the base's routed top has the DEF and netlist of run r17,
whose views release 1.3 signed off. Every routed view of releases 1.0 to 1.3
in run r18 was compared with run r17's: the DEF, netlist, SPEF and SDC of
each slice and top and of release 1.1's ECO, and the LEF and three Liberty
views of each slice abstract (40 files) were equal byte for byte, and the
seven merged GDS files were equal byte for byte once the dates of their
library and cell records were blanked.

Release 1.4
-----------

The ECO's views in run r18 are run e1's (``runs/e1_illegal_op_flag.rst``)
byte for byte: DEF, netlist, SPEF, SDC and inventory, and the merged GDS
with its dates blanked. The sign-off command gave SIGNOFF PASS on the ECO's
configuration, with its bench (15 runs), coverage (lines 100%, branches
99.7%), mutants (30 of 30 and 20 of 20), gate simulation, equivalence with
the reference netlist and with release 1.4's RTL, the frozen check of a
metal-only change (18 items) and its goals, the levels check on the base
slice's own run, slack (setup +99.0 ps, hold +11.2 ps), power (190.2 mW) and
IR drop, DRC and LVS:

.. code-block:: text

    PASS  frozen       18 of 18 items passed, 172 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1514 s
    PASS  drc          3 of 3 items passed, 1568 s
            note: the deck ran on 221 of the die's 1104 windows; --seed draws others

The project's checks passed on the ECO's views, each rejecting its bad cases:

.. code-block:: text

    mode   corner setup (ps)   TNS (ps)  hold (ps)   hold TNS   ends  result
    func   slow         62.3        0.0       27.3        0.0      0  pass
    func   fast        278.7        0.0       10.6        0.0      0  pass
    shift  slow       1121.8        0.0       27.8        0.0      0  pass
    shift  fast       1185.6        0.0       10.6        0.0      0  pass
    slow  insertion 529.5 ps (limit 595), through the AXI gate 667.6 ps
          (limit 715), skew 22.8 ps and 1.7 ps (limit 100): pass
    slow  clk  19 registers on the leaves of the new flops: insertion 519.5
          to 519.9 ps (limit 595), skew 13.2 ps (limit 100): pass
    yuma_plu: 36 chains, 24058 scan flops, 1003 shift cycles
    PASS no control output unknown after reset
    IR drop VDD: plu_slice 0.280% + yuma_plu 0.941% = 1.221% (8.55 mV), at most 3%: pass
    IR drop VSS: plu_slice 0.303% + yuma_plu 1.164% = 1.467% (10.27 mV), at most 3%: pass
    PASS yuma_plu: 299 spare cells in 23 groups, every register within 30 um of a group
    PASS yuma_plu: 8 layers differ (M2 (20/0), M3 (30/0), M4 (40/0), M5 (50/0),
    V1 (21/0), V2 (25/0), V3 (35/0), V4 (45/0)), all of them among M1, M2, M3,
    M4, M5, V1, V2, V3, V4

The paths through the patch and the cost against the base are run e1's.
Power and IR drop are the base's: 190.2 mW in the workload and 1.221% and
1.467% of VDD and VSS.

Hand-off
--------

``make handoff RELEASE=1.4`` at commit f316185, on run r18's build, wrote
27 files into ``build/spare/handoff-1.4``: the top's merged GDS, LEF and
Liberty at three corners, the flat netlist, both SPEF files, the SDC of each
level by mode and corner, the slice's abstract, budgets and bus plan, both
spare inventories and the mask list. The flat netlist was proved equal to
release 1.4's RTL at both levels (``EQUIVALENT (exit 0)``), flat timing of
the folder's files repeated the build's figures, and every read-back
rejected its bad cases (12 of the folder, 9 of the unit LEF and 5 of the
unit model). The folders of releases 1.0 to 1.3 are built by the same rules,
whose release 1.0 to 1.3 branches did not change.

Release runs
------------

The sign-off command ran with ``--release`` on all eight configurations on
run r18's build, four cores each beside ``make signoff``: the seven earlier
ones from a checkout of commit 1b05992, and release 1.4's, at eight cores,
from a checkout of commit 451324c, which holds its rows of
``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS plu_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS yuma_plu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS yuma_plu_pool_short_events: 32 passed; not applicable:
    antenna, rebuilt
    SIGNOFF PASS plu_slice_900: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS yuma_plu_900: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS plu_slice_spare: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS yuma_plu_spare: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS yuma_plu_illegal_op_flag: 32 passed; not applicable: antenna,
    rebuilt

What went unchecked
-------------------

The sign-off DRC of the ECO's top ran one draw of 221 of its 1,104 windows.
The ECO's flag set at a saturated ``ILLEGAL_OPS`` is reached only by the
saturation bench, which CI runs (``make metal-eco-bench-saturation``).
