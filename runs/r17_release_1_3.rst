Release 1.3
===========

Release 1.3 is the tape-out base (Yuma-PLU plan, Release 1.3: the tape-out
base). It is commit a57aa88, which differs from run r17's commit 4dc5049
only in the run records and the README; the sections on the hand-off and on
what went unchecked were added after it. Run r17 ran
``make signoff`` from a clean checkout of commit 4dc5049, beside the locked
limits, with the router at eight threads and an empty build folder. It
rebuilt release 1.0's two levels, release 1.1's ECO, both levels of grade 900
and both levels of the base, ran the sign-off command on all seven
configurations and the project's own checks on the four tops, and passed in
2 hours 18 minutes of wall time, part of it beside the release runs.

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
    every sign-off step passed

``make signoff`` wrote every configuration's figures to
``runs/signoff.csv``, and the file did not change: each of the seven
configurations recorded the figures of its earlier run (runs r12 and r14 for
releases 1.0, 1.1 and 1.2, run b1 for the base).

Releases 1.0, 1.1 and 1.2
-------------------------

The ECO's start check passed, so release 1.0's routed top has run r11's DEF
and netlist. To see that the base's files changed nothing that the earlier
releases read, release 1.0's two levels, the ECO and both levels of grade 900
were also built from a checkout of release 1.2's commit 2299203 into a
folder of their own, and compared with run r17's views. The DEF, netlist,
SPEF and SDC of release 1.0's slice and top, of the ECO's top and of both
grade levels, and the LEF and the three Liberty views of both slice
abstracts, were equal byte for byte. The five GDS files had the same size
and differed in 1,266 to 1,638 bytes each; with the dates of their library
and cell records blanked, they were equal byte for byte too.

The base
--------

Run r17's base is run b1's (``runs/b1_spare_base.rst``) figure for figure:
the record check of the base's release runs compares them with the rows that
run b1 wrote. Flat timing, from run r17's log:

.. code-block:: text

    mode   corner setup (ps)   TNS (ps)  hold (ps)   hold TNS   ends  result
    func   slow         62.3        0.0       27.6        0.0      0  pass
    func   fast        278.7        0.0       10.6        0.0      0  pass
    shift  slow       1121.8        0.0       28.4        0.0      0  pass
    shift  fast       1185.6        0.0       10.6        0.0      0  pass
    slow  insertion 529.5 ps (limit 595), through the AXI gate 667.5 ps
          (limit 715), skew 22.8 ps and 1.7 ps (limit 100): pass
    fast  insertion 310.5 ps (limit 595), through the AXI gate 354.6 ps
          (limit 715), skew 34.4 ps and 1.3 ps (limit 100): pass

The scan shift passed through all 36 chains of the routed netlists (slice
chains 647, 647, 647 and 645 flops, top chains 821, 821, 821 and 907), the
four-state run of the routed top passed from cycle 6, the floorplan and
target checks passed (SLVT 1.95% slice, 13.10% top, 3.78% unit; IR drop VDD
1.221%, VSS 1.467%), and each check's bad cases were rejected. The spare
check passed on both routed levels and rejected its eleven bad cases:

.. code-block:: text

    PASS plu_slice: 208 spare cells in 16 groups, every register within 30 um of a group
    PASS yuma_plu: 299 spare cells in 23 groups, every register within 30 um of a group

Insertion through the AXI divider
---------------------------------

Run b1 left open why the base's insertion through the AXI clock gate is
37.8 ps above release 1.1's. The capture clock paths of the AXI slave's
worst setup path, in flat timing at the slow corner on run r17's views of
the base and of the ECO's top, show it. Both reach the gate's output at the
time: on the early (capture) path, 511.4 ps after the clock edge in the
base and 514.0 ps in release 1.1. Below the gate, release 1.1's tree has two
levels, one root buffer driving six leaves (67.2 ps from the gate to the
register), while the base's has four: two buffers of fanout one, then a
buffer driving seven leaves (104.8 ps). The tree builder built the gated
branch of the base's 86 AXI sinks one level deeper than release 1.1's, and
the two single-fanout buffers cost the difference. The branch is 47.5 ps
below its limit, its skew is 1.7 ps, and the AXI paths keep 642.7 ps of
setup, so the base is left as it is; a later top layout can bound the gated
branch's depth.

Release runs
------------

The sign-off command ran with ``--release`` on all seven configurations,
from a checkout of commit 4dc5049 beside the locked limits, on run r17's
build, four cores each and two at a time beside ``make signoff``:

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

Each release run's lock check and record check passed (19 or 20 figures
against ``runs/signoff.csv``), and the base's frozen checks (4 of 4 items at
each level), the top's levels check and its faults check passed. The release
runs took 16 to 18 minutes at a slice and 35 to 40 minutes at a top, most of
it in the mutants and the DRC deck.

Hand-off
--------

``make handoff RELEASE=1.3`` built release 1.3's folder
``build/spare/handoff-1.3`` from run r17's build, from a checkout of release
1.3's commit a57aa88, in 3 minutes 44 seconds. Its manifest lists 26 files,
among them both spare inventories, and every read-back check passed: the
checker proved the flat netlist equal to release 1.1's RTL on the slice's
module and on the top's (exit 0 for both), the folder's flat timing repeated
the build's figures, the unit's LEF and Liberty views passed their checks
against the base's routed top, and 24 bad cases were rejected, among them a
missing slice inventory and an unparsed row of the top's.

.. code-block:: text

    equivalence of plu_slice in the flat netlist: exit 0
    equivalence of yuma_plu in the flat netlist: exit 0
    func   slow         62.3        0.0       27.6        0.0      0  pass
    func   fast        278.7        0.0       10.6        0.0      0  pass
    shift  slow       1121.8        0.0       28.4        0.0      0  pass
    shift  fast       1185.6        0.0       10.6        0.0      0  pass
    26 files in the manifest of commit a57aa88ae5eb5e9d143a0293d3c0df77e53d71ca
    handoff folder build/spare/handoff-1.3: pass
    every hand-off step passed

From the same checkout and build, ``make handoff RELEASE=1.2``, ``make
handoff`` (release 1.1) and ``make handoff RELEASE=1.0`` still built the
folders of releases 1.2, 1.1 and 1.0, each ending with "every hand-off step
passed" (3 to 5 minutes each). CI (``.ci/run`` with an empty HOME) passed on
commit a57aa88 in 9 minutes 41 seconds, beside the DRC draws of run d2.

What went unchecked
-------------------

Every item of run r12's and run r14's records that went unchecked stays so.
The base's sign-off DRC drew one set of windows at each level in run r17;
run d2 (``runs/d2_base_drc_draws.rst``) drew five more a level, and the
windows that none of the six draws took are unchecked. Only the placement R0
of the base was signed off. The base's link budgets are measured by flat
timing, which the sign-off command does not run. SRAM timing, power and IR
drop rest on the macros' typical-only model and are estimates.
