Hand-off folder
===============

``make handoff`` gathers every view that chip integration takes into one
folder, ``build/handoff``, writes its manifest, proves the flat netlist equal
to the RTL and times the folder's own files flat. The run recorded here was
made at commit f5682e5 in a build folder copied from the main build of
commit 219bb58, whose layout files are those of run r7, after both levels'
final views and GDS existed. The layout stages were therefore not rerun. A
second run was made on a merge of this branch with the unit's views of run
h1, because ``make handoff`` requires them, and that merge was not kept.

Folder
------

The manifest lists each file with its level, the make target that built it,
its size and its SHA-1, under the commit of the build, which is marked
``dirty`` when tracked files differ from it. Excerpt from the second run,
with the SHA-1 column left out:

.. code-block:: text

    # commit ac0654610c7b651d6b3eb04cf91c8377ffe65367
    file                    level               stage               bytes
    yuma_plu.gds            yuma_plu            final-yuma_plu      119517650
    yuma_plu.lef            yuma_plu            unit-views          76301
    yuma_plu_slow.lib       yuma_plu            unit-views          1241778
    yuma_plu.v              yuma_plu+plu_slice  handoff             31967119
    yuma_plu.spef           yuma_plu            final-yuma_plu      50369880
    plu_slice.spef          plu_slice           final-plu_slice     31033600
    plu_slice_func_slow.sdc plu_slice           handoff             35157
    yuma_plu_func_slow.sdc  yuma_plu            handoff             212186
    plu_slice_fast.lib      plu_slice           abstract-plu_slice  205651
    bus_plan.txt            yuma_plu            bus-plan            36627

The folder holds 24 files: the merged GDS, the unit's LEF and three Liberty
views, the flat netlist, one SPEF a level, eight SDC files, the slice's LEF
and three Liberty views, the budgets, the bus plan with its generated tables,
and a README that gives the reading order, ``read_spef yuma_plu.spef`` and
then ``read_spef -path u_sliceN plu_slice.spef`` for N = 0 to 7. The router
and the sign-off run extract with one set of RC rules, so one SPEF a level
serves both corners.

The check of the folder (``handoff-check``) found every file equal to its
manifest entry, each level defined once in ``yuma_plu.v`` with eight
instances of ``plu_slice``, and the slice cell in the GDS placed eight times
with 246,983 shapes and 430,843 cell instances of its own.

Constraints by mode and corner
------------------------------

The first SDC files were written from each level's routed database with
both corners loaded. Read back on the folder, they did not repeat the build's
figures:

================================= ============ ============ ============
Top SDC                           func slow    func fast    shift slow
                                  setup (ps)   hold (ps)    setup (ps)
================================= ============ ============ ============
top database, both corners        +16.7        did not run  +1,048.2
linked levels, one corner a file  +11.1        +11.8        +1,048.2
build's views                     +11.1        +11.8        +1,048.2
================================= ============ ============ ============

The port delays of the constraints hang on the register nearest the mean
clock arrival, and that register depends on the design in which the file is
read. In the top's database the slices are abstracts, so the mean covered
the top's registers only. At the slow corner the top's pick was
``u_req_xbar.g_slice[3].entry[124]`` at 562.3 ps, while the flat run picks
``u_slice0/u_wake.entry[8][0]`` at 567.9 ps. The input delay of
``req2_data[28]`` moved by the 5.6 ps between them. The fast sessions
stopped at once, because the file named the slow library in every driving
cell and those sessions load the fast library alone.

Each SDC is now written in a session of one corner. The slice's files come
from its routed database and the top's from both levels linked with their
parasitics, as the flat timing links them. The top's files thus name
registers inside the slices, and they carry the 10% derates of the slices'
SRAMs, which the flat timing adds after reading the constraints. The
register that the port delays hang on differs between corners, for example
``u_slice0/u_wake.entry[8][0]`` at the slow corner and
``u_slice7/u_bank1.hold_op[21]`` at the fast one in the functional mode.

Equivalence
-----------

The flat netlist was proved a level at a time. The slice's module was taken
from ``yuma_plu.v`` and proved against the slice's RTL once, and the top's
module against the top's RTL with ``plu_slice`` as a box compared at its
pins. Scan was held off (``scan_en`` and ``test_mode`` at 0) and
``scan_out`` was taken off both sides, as in the slice's own check. The
checker's verdict lines are in ``tools/logs/h2_equivalence.txt``.

============================ ============ =========== ============ ======== ==========
Job                          Cells        Boxes       Fill and tap Time     Result
============================ ============ =========== ============ ======== ==========
``plu_slice`` module         19,426       4 SRAMs     150,378      8 s      equivalent
``yuma_plu`` module          29,727       8 slices    506,953      5 s      equivalent
whole unit, by hand          185,135      32 SRAMs    1,709,977    5 min 44 equivalent
============================ ============ =========== ============ ======== ==========

The proof of the whole unit in one job was run twice outside make at 8
threads. It took 4 min 43 s and 5 min 44 s, in 1.7 GB at most. The synthesis
stages of the two levels could not guide it, as they describe one level each.
The two jobs of ``make handoff`` cover the same claim, because each slice pin
is compared in the top's job and the slice behind it in the slice's.

Flat timing on the folder
-------------------------

``handoff-timing`` runs the flat timing on the folder's netlist, SPEF and
SDC files and compares its table with that of the build's own views, which
``make handoff`` runs first:

.. code-block:: text

    mode   corner setup (ps)   TNS (ps)  hold (ps)   hold TNS   ends  result
    func   slow         11.1        0.0       40.6        0.0      0  pass
    func   fast        235.6        0.0       11.8        0.0      0  pass
    shift  slow       1048.2        0.0       40.6        0.0      0  pass
    shift  fast       1147.3        0.0       11.8        0.0      0  pass
    flat timing of the hand-off folder repeats the build's figures

The summaries are the same byte for byte, and so are the path reports and
the link path tables of the four sessions.

Bad cases
---------

Each case in ``tests/cases/handoff`` edits a copy of the folder and rewrites
its manifest to match, so that only the checks on content can reject it.
``make handoff-bad`` gave, on this branch:

.. code-block:: text

    check rejected tests/cases/handoff/netlist_slice_twice.case: FAIL yuma_plu.v: module plu_slice is defined 2 times, not once
    check rejected tests/cases/handoff/slice_sdc_install_path.case: FAIL plu_slice_shift_fast.sdc:268: names a path outside the folder: source /opt/signoff/sdc.tcl
    check rejected tests/cases/handoff/slice_spef_missing.case: FAIL plu_slice.spef is not in the manifest
    timing rejected tests/cases/handoff/slice_spef_missing.case: make[1]: *** No rule to make target 'build/handoff_work/bad/slice_spef_missing/plu_slice.spef', needed by 'flat-timing'.  Stop.
    timing rejected tests/cases/handoff/top_period_short.case: func   slow        -88.9  -109265.8       40.6        0.0   4371  FAIL
    check rejected tests/cases/handoff/top_sdc_sources.case: FAIL yuma_plu_func_slow.sdc: reads another file: source constraints/environment.sdc

Time
----

On this branch alone (``HANDOFF_UNIT_VIEWS=no``) the whole target took 2 min
31 s with the hand-off folders emptied first. On the merge it took 4 min 28 s,
which includes the unit's views, their four checks and both GDS merges.

Not checked
-----------

* The layouts were not rebuilt from an empty folder for this run. The GDS
  merges were redone, because ``scripts/def2gds.py`` is a plain prerequisite
  and the checkout made it newer than the copied GDS. Both GDS files came
  out equal to the main build's once the time stamps of their records were
  blanked.
* On this branch alone the default ``make handoff`` stops at ``unit-views``,
  which comes with the unit's views work. The unit's checks ran only on the
  merge.
* Equivalence holds with scan off, and says nothing of ``scan_out`` or of
  the shift mode. Registers were free rather than paired, and the checker
  gives no sign-off of clock crossings.
* The slice's SDC files are checked only by the folder's rules. No timing
  run reads them.
* The top's SDC files name registers inside the slices, so they serve the
  flat netlist. A parent that times the unit through its LEF and Liberty
  needs the constraints of the unit's views instead.
* A missing view stops the flat timing in make before a session starts, so
  the case does not reach the timing script's own file check.
* The slice's abstract is copied as the sign-off run of the top used it, and
  is not checked again here.
