Release 1.2
===========

Release 1.2 is commit 2299203, which differs from run r14's commit 91511cd in
the documents, the run records, the grade's picture, the recorded figures and
one bad case of the unit's LEF check. It is grade 900, release 1.1's design
built again at both levels for a 1.111 ns main clock (Yuma-PLU plan, Grade
900). Run r14 ran ``make signoff`` from a clean checkout of commit 91511cd,
beside the locked limits, with the router at eight threads. It rebuilt release
1.0's two levels, release 1.1's ECO and both levels of the grade, ran the
sign-off command on all five configurations and the project's own checks on
the three tops, and passed in 1 hour 57 minutes of wall time, part of it
beside the release runs of release 1.0 and 1.1.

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
    every sign-off step passed

Releases 1.0 and 1.1
--------------------

The ECO's start check passed, so release 1.0's routed top has run r11's DEF
and netlist. Release 1.0's slice DEF and release 1.1's DEF, netlist and SPEF
are those of run r13 byte for byte. The ECO's merged GDS differs from run
r13's only in the dates of its header and cell records (2,184 bytes, same
size), as every merged GDS does from one build to the next. The three
configurations recorded the same figures as run r12, so their rows of
``runs/signoff.csv`` did not change, and their release runs (``--release``)
passed against those rows on run r14's build.

Grade 900
---------

The grade's routed views are those of run g4 byte for byte (DEF, netlist and
SPEF of both levels), so run g4's flat figures stand for run r14, and run
r14 repeated them.

============================================ ==================== ===================
Figure                                       Slice                Top
============================================ ==================== ===================
sign-off setup, slowest mode and corner      +53.2 ps             +10.1 ps (``axi_phase``)
sign-off hold                                +13.6 ps             +7.9 ps (a scan hop)
flat setup, func slow / shift slow                                +18.8 ps / +981.9 ps
flat hold, func fast / func slow                                  +8.2 ps / +10.9 ps
flat insertion, slow (limit 595 ps)                               493.8 ps
flat insertion through the AXI gate                               592.4 ps
(limit 715 ps)
flat skew, slow / fast (limit 100 ps)                             24.2 ps / 29.3 ps
cells                                        19,170 a slice       27,475, 180,835 in all
SLVT share (limit 25%)                       14.20%               5.33%, 12.86% in all
power in the workload                        25.4 mW a slice      212.6 mW in all
IR drop, VDD / VSS (1% slice, 2% top)        0.314% / 0.339%      1.077% / 1.302%
IR drop of both levels (limit 3%)                                 1.390% / 1.641%
============================================ ==================== ===================

The frozen check of both grade configurations compared the grade's ports,
pins, pin order and outline with release 1.0's routed views of the same build
and passed. The levels check of the top found the grade slice's own run. The
scan shift went through all 36 chains of the routed netlists (slice chains
639, 639, 639 and 637 flops, top chains 810, 810, 810 and 894), the
four-state run of the routed top passed from cycle 6, and the floorplan and
target checks passed, each with its bad cases rejected.

Release runs
------------

The sign-off command ran with ``--release`` from checkouts beside the locked
limits, on run r14's build: release 1.0's and 1.1's three configurations at
commit 56ed602, and the grade's two at commit 14aff77, which records run
r14's grade figures. Both commits hold the same flow, constraints and
configurations as 91511cd.

.. code-block:: text

    SIGNOFF PASS plu_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS yuma_plu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS yuma_plu_pool_short_events: 32 passed; not applicable:
    antenna, rebuilt
    SIGNOFF PASS plu_slice_900: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS yuma_plu_900: 32 passed; not applicable: antenna, rebuilt

Hand-off
--------

``make handoff RELEASE=1.2`` built release 1.2's folder from run r14's build
at commit 14aff77 in 3 minutes 26 seconds. It holds 24 files, among them the
flat netlist, which the checker proved equal to release 1.1's RTL on the
slice's module and on the top's, and SDC files with ``clk`` at 1,111 ps in
the functional mode, 10,000 ps in shift and ``axi_clk`` at 2,222 ps. The
folder's flat timing repeated the build's figures, the unit's LEF and Liberty
views passed their checks against the grade's routed top, and 22 bad cases
were rejected, among them a top SDC at 1.25 ns. ``make handoff`` and ``make
handoff RELEASE=1.0`` still built the folders of releases 1.1 and 1.0 from
the same build, with every check passing.

What went unchecked
-------------------

Every item of run r12's record that went unchecked stays so. The sign-off
DRC of each grade configuration drew one set of windows (221 of the top's
1,104, 36 of the slice's 121); no further draws were made on the grade's
layouts. Only the placement R0 of the grade was signed off. The grade's link
budgets are measured by flat timing, which the sign-off command does not
run.
