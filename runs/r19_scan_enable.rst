Scan enable timed in the shift mode
===================================

Up to commit 2f1010b the shift constraints of the slice, the top and grade
900's top held ``scan_en`` at 1 by case analysis, and the functional ones
held it at 0. A port under case analysis starts no timed path, so no mode
that the sign-off command or flat timing read timed the scan-enable tree from
the port to the scan flops, neither for setup between the last shift edge
and the capture edge nor for hold. Only the layout timed it, with an input
delay of 0 in the functional cycle.

Commit 59d4092 holds ``test_mode`` alone at 1 in the shift mode and gives
``scan_en`` the tester's budget of every other pin there: an input delay of
5,000 ps at most and 0 at least, from the mean clock arrival, in the 10 ns
cycle. The shift mode now times the shift and the capture edges. Every
configuration reads these files, so all eight were signed off again. Flat
timing writes the worst ``scan_en`` paths of the shift mode at both corners
and fails when none is timed. On release 1.0's routed views, with the shift
constraints of commit 2f1010b, the slow shift session stopped as it should:

.. code-block:: text

    Error: flat_timing.tcl, 225 flat: no timed path for scan_enable slice  port

Run r19
-------

Run r19 ran ``make signoff`` from a clean checkout of commit 8c492d1, beside
the locked limits, with the router at eight threads and an empty build
folder. It rebuilt every level and both ECOs, ran the sign-off command on all
eight configurations and the project's own checks on the five tops, and
passed in 3 hours 23 minutes of wall time, much of it beside the release runs.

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

The layouts did not change. Both ECOs' start checks passed against their
committed digests (release 1.0's top and the base's top). The one layout step
that reads the shift constraints, the shift-mode repair of release 1.1's ECO,
was run again on run r19's database with the constraints of commit 2f1010b,
and it wrote the same database and DEF byte for byte. Every level and both
ECOs were also built from a checkout of commit 2f1010b into a folder of their
own. The DEF, netlist, SPEF and SDC of the three slices, the three tops and
the two ECO tops, and the LEF and three Liberty views of each slice abstract
(44 files) equal run r19's byte for byte, and so do the eight merged GDS files
once the dates of their library and cell records are blanked. Every figure
that ``make signoff`` wrote to ``runs/signoff.csv`` came out as before except
two in each configuration: one exception fewer (the case analysis on ``scan_en`` in
the shift mode) and more timed endpoints, by the scan flops that ``scan_en``
reaches. No slack figure moved, because no ``scan_en`` path is the worst of
its configuration.

Scan enable paths
-----------------

Before commit 59d4092 no ``scan_en`` path was timed in any of these runs.
Worst ``scan_en`` paths in the shift mode, setup at the slow corner and hold
at both, in the sign-off command's timing of each configuration:

============================== ========= ========== ========= =========
Configuration                  Endpoints Setup (ps) Hold SS   Hold FF
============================== ========= ========== ========= =========
plu_slice                      2,554     +4,214.7   +76.4     +30.4
yuma_plu                       3,287     +3,905.9   +48.8     +43.7
yuma_plu_pool_short_events     3,324     +3,905.5   +46.0     +42.7
plu_slice_900                  2,554     +4,172.4   +42.4     +19.8
yuma_plu_900                   3,324     +3,921.9   +55.5     +18.4
plu_slice_spare                2,586     +4,113.6   +70.1     +26.8
yuma_plu_spare                 3,370     +4,063.3   +49.9     +35.2
yuma_plu_illegal_op_flag       3,370     +4,063.4   +50.0     +35.1
============================== ========= ========== ========= =========

A top's sign-off times the slices by their views, whose arcs do not include
``scan_en``, so the whole tree from the top's port to every scan flop is
timed only flat. Flat timing across both levels, from run r19's log:

.. code-block:: text

    release 1.0
    shift  slow   scan_en to 23719 endpoints: setup 3076.6 ps, hold 50.0 ps
    shift  fast   scan_en to 23719 endpoints: setup 3963.1 ps, hold 66.9 ps
    release 1.1
    shift  slow   scan_en to 23756 endpoints: setup 3076.5 ps, hold 46.5 ps
    shift  fast   scan_en to 23756 endpoints: setup 3962.9 ps, hold 65.3 ps
    grade 900
    shift  slow   scan_en to 23756 endpoints: setup 3079.5 ps, hold 43.1 ps
    shift  fast   scan_en to 23756 endpoints: setup 3976.8 ps, hold 35.5 ps
    the base
    shift  slow   scan_en to 24058 endpoints: setup 2984.7 ps, hold 39.7 ps
    shift  fast   scan_en to 24058 endpoints: setup 3908.7 ps, hold 54.4 ps
    release 1.4
    shift  slow   scan_en to 24058 endpoints: setup 2984.1 ps, hold 39.1 ps
    shift  fast   scan_en to 24058 endpoints: setup 3908.4 ps, hold 54.0 ps

The rest of each flat table, func and shift at both corners, equals run
r18's. Each endpoint is a scan flop. The worst path keeps 2,984 ps of the
4,960 ps that the budget leaves the tree, and the layout had already
repaired the tree's hold against the same minimum delay, so neither an ECO
nor a new layout was needed.

Release runs
------------

The sign-off command ran with ``--release`` on all eight configurations on
run r19's build, four cores each, beside ``make signoff``, each from a
checkout of the commit that first held its rows of ``runs/signoff.csv``
(4d2cdb1 for the slice and release 1.0's top, 8891740 for release 1.1's ECO
and grade 900's slice, 1ac5830 for grade 900's top and the base slice,
011f6af for the base's top and 0a91c09 for release 1.4):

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

Hand-off
--------

``make handoff RELEASE=1.4`` at commit 8c492d1, on run r19's build, wrote
the 27 files of release 1.4's folder, now with the shift mode's SDC of each
level timing ``scan_en``. The flat netlist was proved equal to release 1.4's
RTL at both levels (``EQUIVALENT (exit 0)``), flat timing of the folder's
own files repeated the build's figures, the ``scan_en`` lines included, and
every read-back rejected its bad cases. The folders of the other releases
were not built in this run.

What went unchecked
-------------------

The sign-off DRC of each level ran its one draw of windows, as in run r18.
The weaknesses that the README lists stand.
