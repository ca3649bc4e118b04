Runs
====

Every run that reached a stage of the flow, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty, and hold at the fast corner (FF). Placement figures use wires
estimated from placement and ideal clocks; routed figures use extracted
wires. Hold, overflow and DRC are not measured before the clock tree and
routing. Figures that involve an SRAM rest on its typical-only model.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - s1
     - 6cf3692, queue depth 8 to 32
     - plu_slice
     - synthesis
     - see record
     -
     - not run
     - not run
     - not run
     - 13,631 to 26,817
     - `Queue depth at the first synthesis <s1_queue_depth.rst>`_
   * - p1
     - 60a2fb5 with the top RTL of 8b9012b
     - yuma_plu
     - placement
     - -248.1
     - -8,018
     - not run
     - not run
     - not run
     - 85% of core
     - `Wake link at the first top placement <p1_top_links.rst>`_
   * - p2
     - as p1, link layers and repair order
     - yuma_plu
     - placement
     - +96.8
     - 0
     - not run
     - not run
     - not run
     - 85% of core
     - `Wake link at the first top placement <p1_top_links.rst>`_
   * - p3
     - 8438a60
     - plu_slice
     - placement
     - +65.4
     - 0
     - not run
     - not run
     - not run
     - 18,991 cells, 6,186 um2 (58%)
     - `Trial placement of both levels <p3_trial_placement.rst>`_
   * - p3
     - 8438a60
     - yuma_plu
     - placement
     - +76.7
     - 0
     - not run
     - not run
     - not run
     - 21,759 cells, 89,313 um2 (85%)
     - `Trial placement of both levels <p3_trial_placement.rst>`_
   * - c1
     - fde1081
     - both
     - CI: bench and mutants
     -
     -
     - not run
     - not run
     - not run
     -
     - `Function checks and CI time <c1_ci_time.rst>`_
   * - p4
     - 34091ff
     - plu_slice
     - placement
     - +61.8
     - 0
     - not run
     - not run
     - not run
     - 19,150 cells, 6,247 um2 (57%)
     - `Placement after the wake buffer change <p4_placement.rst>`_
   * - p4
     - 34091ff
     - yuma_plu
     - placement
     - +74.7
     - 0
     - not run
     - not run
     - not run
     - 21,817 cells, 90,767 um2 (85%)
     - `Placement after the wake buffer change <p4_placement.rst>`_
   * - r1
     - 6bb522d and the routing stages of 7117238
     - plu_slice
     - sign-off run, whole
     - +71.2
     - 0
     - +14.0
     - 0
     - 0
     - 19,507 cells, 57.9%
     - `First routed slice and its whole sign-off run <r1_slice_signoff.rst>`_
   * - r2
     - 7117238, four trunk arrangements
     - yuma_plu
     - clock tree
     - -70.7 to +59.0
     -
     - met
     - not run
     - not run
     - 85% of core
     - `Clock trunk of the top <r2_clock_trunk.rst>`_
   * - r3
     - 7117238 to 923315c
     - yuma_plu
     - detailed route
     - +54.2
     - 0
     - +12.1
     - 1% to 4%, then 0
     - 13, then 0
     - 29,716 cells
     - `Routing the top <r3_top_route.rst>`_
   * - r4
     - 443d920
     - both
     - GDS, flat timing, sign-off runs
     - +9.6 flat
     - 0
     - +11.1 flat
     - 0
     - 0
     - 186,502 cells
     - `First full pass of both levels <r4_first_full_pass.rst>`_
   * - r5
     - e546118
     - both
     - GDS, flat timing, IR check alone
     - +28.3 flat
     - 0
     - +10.5 flat
     - 0
     - 0
     - see r6
     - `Slice supply pins and the top's drop <r5_supply_pins.rst>`_
   * - r6
     - f857909, then bd76f4f
     - both
     - make signoff: GDS, both sign-off runs, flat timing, own checks
     - +7.8 top, +35.1 slice, +11.1 flat
     - 0
     - +11.2 top, +12.4 slice, +11.8 flat
     - 0
     - 136 (f857909), then 0
     - 185,135 cells
     - `Whole sign-off from a clean checkout <r6_whole_signoff.rst>`_
   * - r7
     - 3f0df0d
     - both
     - make signoff: GDS, both sign-off runs, flat timing, own checks
     - +7.8 top, +35.1 slice, +11.1 flat
     - 0
     - +11.2 top, +12.4 slice, +11.8 flat
     - 0
     - 0
     - 185,135 cells
     - `Repeat of the whole sign-off on a later commit <r7_repeat_signoff.rst>`_
   * - h1
     - 219bb58, the layouts of r7
     - yuma_plu
     - unit views: LEF, Liberty at three corners, read-back checks
     - +8.9 model, +11.1 flat (ports)
     - 0
     - +30.3 model, +36.5 flat (ports)
     - not run
     - not run
     - see r7
     - `Unit views for chip integration <h1_unit_views.rst>`_
   * - h2
     - f5682e5 and a merge with h1, the layouts of r7
     - both
     - hand-off folder: manifest, flat netlist proof, flat timing on the folder
     - +11.1 flat
     - 0
     - +11.8 flat
     - not run
     - not run
     - 185,135 cells
     - `Hand-off folder <h2_handoff.rst>`_
   * - t1
     - 5c02664
     - both
     - bench, coverage, mutants
     -
     -
     - not run
     - not run
     - not run
     -
     - `Pool cases that keep their aim in every order <t1_pool_aim.rst>`_
   * - r8
     - 219bb58, outline goals in the limits
     - both
     - make signoff: GDS, both sign-off runs, flat timing, own checks
     - +7.8 top, +35.1 slice, +11.1 flat
     - 0
     - +11.2 top, +12.4 slice, +11.8 flat
     - 0
     - 0
     - 185,135 cells
     - `Closing the thinnest margins <r9_closure.rst>`_
   * - r9
     - 709b2ff
     - both
     - make signoff: GDS, both sign-off runs, flat timing, own checks
     - +66.6 top, +35.1 slice, +31.4 flat
     - 0
     - +11.9 top, +12.4 slice, +11.7 flat
     - 0
     - 0
     - 184,519 cells
     - `Closing the thinnest margins <r9_closure.rst>`_
   * - d1
     - the layouts of r9
     - both
     - five further DRC draws a level
     -
     -
     -
     -
     - 0 beyond stock classes
     -
     - `Further DRC draws on the released layouts <d1_drc_draws.rst>`_
   * - r10
     - d5c8e91
     - both
     - make signoff, release runs, make handoff, top mutants
     - +66.6 top, +35.1 slice, +31.4 flat
     - 0
     - +11.9 top, +12.4 slice, +11.7 flat
     - 0
     - 0
     - 184,519 cells
     - `Whole sign-off of the release candidate <r10_release.rst>`_
   * - r11
     - 3fd74e9, release 1.0
     - both
     - make signoff, release runs at both levels, make handoff, top mutants
     - +66.6 top, +35.1 slice, +31.4 flat
     - 0
     - +11.9 top, +12.4 slice, +11.7 flat
     - 0
     - 0
     - 184,519 cells
     - `Release 1.0 <r11_release.rst>`_
   * - e1
     - 3694191 to 446babc, on run r11's build
     - yuma_plu, ECO
     - three trials of the ECO: cones in, clock, scan, repair, route, views; sign-off of the last
     - +66.3, then +44.3 (ECO top)
     - 0
     - +11.9 (ECO top)
     - 0
     - 0
     - 29,519, then 29,515 top cells
     - `Release 1.1 by functional ECO <r12_release_1_1.rst>`_
   * - r12
     - d8aea70
     - both, ECO
     - make signoff: release 1.0's levels and the ECO, three sign-off runs, own checks on both tops
     - +66.6 top, +44.3 ECO, +35.1 slice, +22.5 flat (ECO)
     - 0
     - +11.9 top and ECO, +12.4 slice, +11.7 flat
     - 0
     - 0
     - 184,923 cells with the ECO's top
     - `Release 1.1 by functional ECO <r12_release_1_1.rst>`_
   * - r13
     - 368f08b, release 1.1
     - both, ECO
     - make signoff, release runs on all three configurations, make handoff
     - +66.6 top, +44.3 ECO, +35.1 slice, +22.5 flat (ECO)
     - 0
     - +11.9 top and ECO, +12.4 slice, +11.7 flat
     - 0
     - 0
     - 184,923 cells with the ECO's top
     - `Release 1.1 <r13_release_1_1.rst>`_
   * - g0
     - grade constraints of ad2b437 on run r13's views
     - both, grade 900
     - flat timing of release 1.1's routed views at 1.111 ns
     - -116.5 flat (counter carry)
     - -342,863
     - +11.7 flat
     - 0
     - 0
     - 184,923 cells (release 1.1)
     - `Grade 900 <g1_grade_900.rst>`_
   * - g1
     - ad2b437 without the pin tables
     - both, grade 900
     - synthesis to GDS of both levels, flat timing, slice sign-off
     - +16.7 flat, +42.4 slice
     - 0
     - +9.2 flat
     - 0
     - 0
     - see record
     - `Grade 900 <g1_grade_900.rst>`_
   * - g2
     - ad2b437
     - both, grade 900
     - synthesis to GDS of both levels, flat timing
     - -36.5 flat (request input step)
     - -1,282
     - -19.3 flat (request link)
     - 0
     - 0
     - see record
     - `Grade 900 <g1_grade_900.rst>`_
   * - g3
     - 5385923 with six delay stages
     - both, grade 900
     - synthesis to GDS of both levels, flat timing
     - -3.0 flat (scan outputs, func)
     - -8.5
     - -3.8 flat (slow corner)
     - 0
     - 0
     - see record
     - `Grade 900 <g1_grade_900.rst>`_
   * - g4
     - 5385923
     - both, grade 900
     - synthesis to GDS of both levels, flat timing, sign-off of both levels, own checks
     - +18.8 flat
     - 0
     - +8.2 flat
     - 0
     - 0
     - see record
     - `Grade 900 <g1_grade_900.rst>`_
   * - r14
     - 91511cd, release 1.2
     - both, ECO, grade 900
     - make signoff: release 1.0's levels, the ECO and both levels of grade 900, five sign-off runs, own checks on three tops; release runs on all five configurations; make handoff for releases 1.2, 1.1 and 1.0
     - +10.1 grade top, +53.2 grade slice, +18.8 flat (grade); releases 1.0 and 1.1 as r12
     - 0
     - +7.9 grade top, +13.6 grade slice, +8.2 flat (grade)
     - 0
     - 0
     - 180,835 cells (grade 900)
     - `Release 1.2 <r14_release_1_2.rst>`_
   * - b0
     - 3af0144 with group counts from the placed cells
     - both, base
     - synthesis to GDS of both levels
     - +53.4 slice, +19.8 top (router)
     - 0
     - +9.5 slice, +11.4 top (router)
     - 0
     - 0
     - 15 and 17 spare groups
     - `The tape-out base <b1_spare_base.rst>`_
   * - b1
     - 3af0144
     - both, base
     - synthesis to GDS of both levels, flat timing, sign-off of both levels, own checks
     - +62.3 flat, +79.4 slice, +99.1 top
     - 0
     - +10.6 flat, +10.6 slice, +11.0 top
     - 0
     - 0
     - 187,041 cells, 16 and 23 spare groups
     - `The tape-out base <b1_spare_base.rst>`_
   * - r17
     - 4dc5049, release 1.3
     - both, ECO, grade 900, base
     - make signoff: release 1.0's levels, the ECO and both levels of grade 900 and of the base, seven sign-off runs, own checks on four tops; release runs on all seven configurations; make handoff for release 1.3
     - +99.1 base top, +79.4 base slice, +62.3 flat (base); releases 1.0 to 1.2 as before
     - 0
     - +11.0 base top, +10.6 base slice, +10.6 flat (base)
     - 0
     - 0
     - 187,041 cells, 1,963 spares (base)
     - `Release 1.3 <r17_release_1_3.rst>`_
   * - d2
     - 4dc5049, run r17's base
     - both, base
     - five further sign-off DRC draws of each level
     -
     -
     -
     -
     - 0 beyond stock classes
     -
     - `Further DRC draws on the base <d2_base_drc_draws.rst>`_
   * - e1
     - 425c461 to a7ec6c9, run r17's base
     - top, release 1.4's ECO
     - metal-only ECO on the base's routed top: mapping, held-net routing, splice; flat timing, paths through the patch, clocks, scan, reset run, spare check, mask comparison, sign-off command without the bench
     - +99.0 ECO top, +62.3 flat, +506.0 through the patch
     - 0
     - +11.2 ECO top, +10.6 flat, +18.1 through the patch
     - 0
     - 0
     - 0 cells added, 15 spares used, 31 nets rerouted
     - `Release 1.4: the metal-only ECO <e1_illegal_op_flag.rst>`_
   * - r18
     - 1b05992, release 1.4
     - both, both ECOs, grade 900, base
     - make signoff: releases 1.0 to 1.3 and release 1.4's ECO, eight sign-off runs, own checks on five tops; release runs on all eight configurations; make handoff for release 1.4
     - +99.0 ECO top, +62.3 flat (ECO); releases 1.0 to 1.3 as before
     - 0
     - +11.2 ECO top, +10.6 flat (ECO)
     - 0
     - 0
     - 187,041 cells, 15 spares used (ECO)
     - `Release 1.4 <r18_release_1_4.rst>`_
   * - r19
     - 8c492d1, ``scan_en`` timed in the shift mode
     - both, both ECOs, grade 900, base
     - make signoff: every release rebuilt, eight sign-off runs, own checks on five tops; release runs on all eight configurations; make handoff for release 1.4
     - as r18; ``scan_en`` flat +2,984.1 (release 1.4)
     - 0
     - as r18; ``scan_en`` flat +35.5 (grade 900, FF)
     - 0
     - 0
     - as r18, views byte for byte as from 2f1010b
     - `Scan enable timed in the shift mode <r19_scan_enable.rst>`_
