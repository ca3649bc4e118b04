Unit views for chip integration
===============================

The chip places six Yuma-PLU units and times them through an abstract of the
whole unit. ``make unit-views`` writes that abstract from the routed top: a
LEF and one Liberty view for each of the slow, typical and fast corners, in
``build/yuma_plu/unit``. Each view is written by the router in a session of
its own, from the routed top database with the slice's abstract of the same
corner standing in for each of the eight slices. The views were made from the
routed layouts of the main build of commit 219bb58, whose layout files are
those of run r7, in a build folder copied from it once both levels' final
views existed. The four sessions took 10 s.

Views
-----

========================== ======================================================
File                       Content
========================== ======================================================
``yuma_plu.lef``           outline 477.792 x 228.96 um, 300 core port pins on M6
                           at the west edge, 184 pins on M7 at the south edge,
                           VDD and VSS as 19 M9 straps each, obstructions on M1
                           to M9 and the implant layers over the whole outline
``yuma_plu_slow.lib``      SS, 0.63 V, 100 C
``yuma_plu_typical.lib``   TT, 0.70 V, 25 C
``yuma_plu_fast.lib``      FF, 0.77 V, 0 C
========================== ======================================================

Each Liberty view holds 286 setup and 284 hold checks, two clock-to-output
groups for each of the 179 timed outputs (early and late), and the clock
pin's minimum period, pulse width and clock tree path. ``scan_en`` and
``test_mode``, which the functional mode holds at 0, and the 16 AXI ports that
the register map leaves unread or constant have no arcs.

=========== ================ ==========================================
View        Minimum period   Clock tree path at a sharp clock edge
=========== ================ ==========================================
slow        1,199.3 ps       474.2 to 612.2 ps
typical     851.0 ps         336.2 to 429.7 ps
fast        661.4 ps         256.2 to 327.9 ps
=========== ================ ==========================================

The abstract that the router writes gives each supply the whole of the top's
supply pin: the rail ends on M1 and M2 and the M8 stubs at the die's edge as
well as the M9 straps. The chip feeds the unit from bumps on the M9 straps
only, so the supply pins are written again from the M9 stripes of the
special nets, cut to the die. The straps are 1.6 um wide and 25 um apart for
each rail, VDD centred at x = 7.2 + 25k um and VSS at x = 4.0 + 25k um, over
the whole height.

The slices' own wires are inside their abstract views, so only the top's
SPEF is read for the unit's Liberty views. The SPEF of the slice is read per
instance only where the slice's netlist is linked, as in flat timing and in
the check below.

How the views time the ports
----------------------------

Every arc of the views is related to ``clk``, the only clock at the unit's
pins. The AXI ports, which the unit's constraints time on the generated
``axi_clk``, appear against ``clk`` with the latency through the AXI clock
gate inside their values. For ``s_axi_wdata[3]`` at the slow corner the
setup check is -116.5 ps, which is the 416.4 ps from the pin to its register,
less the register's 552.8 ps of clock latency through the gate, plus its
19.9 ps setup time. Nothing in the views tells which ``clk`` edges are AXI
edges. The parent (or the chip) must therefore time the AXI ports on an AXI
clock of 2.5 ns with a two-cycle setup and a hold on the launching edge:
multicycle paths of 2 for setup and 1 for hold, at the end from the AXI
clock to ``clk`` and at the start from ``clk`` to it. Without them the AXI
inputs are checked against the next ``clk`` edge, 1,250 ps too early.

The views carry their checks with the unit's derates but their delay arcs
without them. At the slow corner the unit's own session gives the late and
early arrivals at ``s_axi_rdata[6]`` as 1,476.9 and 1,289.8 ps after the
``clk`` edge, and the view's two groups give 1,406.7 and 1,356.7 ps at the
same load, which are those figures divided by 1.05 and 0.95. The parent must
apply the unit's 5% cell and net derates, which reach the delay arcs and
leave the checks as they are.

The port budgets count from the clock arrival at a register near the mean of
each clock's registers. The views give only the clock tree's spread, so the
arrivals that the budgets count from are given here, midway between early
and late, for the chip to balance its own registers to:

=========== ============================ ============================
Corner      ``clk`` (slice register)     ``axi_clk`` (AXI register)
=========== ============================ ============================
slow        529.6 ps (491.4 to 567.9)    632.8 ps (584.9 to 680.6)
fast        306.6 ps (285.1 to 328.1)    335.3 ps (311.3 to 359.3)
=========== ============================ ============================

The resets are bounded by a maximum delay that ignores clock latency, and
their setup arcs hold that latency, so the views cannot carry that bound.

LEF check
---------

``make check-unit-lef`` holds the LEF to the top's routed DEF. The outline
must be that of the RTL freeze, in the LEF and in the DEF. Every signal pin
must have the DEF's name, direction, layer, edge and shape. The supply pins
must lie on M9 only and equal the DEF's M9 stripes cut to the die, each over
the whole height, and every bump of the pattern in the integration notes
(VDD at 7.2 + 50i um, VSS at 29.0 + 50i um, rows at 25 + 50j um) must meet a
pin of its rail. Each layer that carries wires in the DEF must be obstructed
over the whole outline, and a LEF line that the check does not read fails it.

.. code-block:: text

    unit LEF: 484 signal pins, 38 M9 supply straps, obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9: pass

Model check
-----------

``make check-unit-model`` compares the port slacks of the views with flat
timing. Two flat sessions load both levels as flat timing does (the final
netlists, the top's SPEF and the slice's SPEF on each instance, propagated
clocks) and give the worst slack of each port group and the reference
arrivals of the table above. Two parent sessions read the unit's LEF and
Liberty view into a parent that holds one instance of the unit, with the
specification's budgets counted from those reference arrivals, the unit's
drivers, loads and derates, and a propagated clock through the port's
driver. Setup is compared at the slow corner and hold at the fast one.

A group fails when the model's slack is more than 5 ps above the flat one.
A view that counted the clock port's driver into its arcs would read
optimistic by the clock's arrival at the unit's pin, which is what timing the
parent with an ideal clock would leave out: 21.9 ps at the slow corner and
8.2 ps at the fast. Right views read within 2.2 ps of the flat run on the
inputs, from the port drivers, which see the pin's capacitance lumped in the
parent and the routed net in the flat run, and from the steps of the views'
tables. The tolerance lies between the two at both corners.

============ ======= ========= ========= ============= ===========
Group        Check   Model     Flat      Model - flat  Flat CRPR
============ ======= ========= ========= ============= ===========
request      setup   +8.9      +11.1     -2.2          0.0
axi_phase    setup   +130.8    +130.6    +0.2          0.0
scan_in      setup   +116.4    +116.2    +0.2          0.0
axi_in       setup   +576.8    +577.4    -0.6          0.0
ready        setup   +115.0    +132.9    -17.8         17.2
wake         setup   +32.7     +50.7     -18.0         17.2
scan_out     setup   +99.1     +129.8    -30.7         29.1
axi_out      setup   +403.9    +493.5    -89.6         89.0
request      hold    +36.1     +36.5     -0.4          0.0
axi_phase    hold    +46.0     +46.6     -0.5          0.0
scan_in      hold    +42.0     +42.0     0.0           0.0
axi_in       hold    +116.4    +116.9    -0.5          0.0
ready        hold    +82.0     +91.2     -9.2          9.4
wake         hold    +30.3     +39.5     -9.2          9.4
scan_out     hold    +58.0     +67.1     -9.1          9.4
axi_out      hold    +88.2     +132.5    -44.3         44.6
============ ======= ========= ========= ============= ===========

Slacks are in ps, setup at the slow corner and hold at the fast. No group
reads optimistic. The inputs agree within 2.2 ps. The outputs read
pessimistic by the flat run's reconvergence credit, to within 1.6 ps. In the
flat run the launching register and the reference register share the clock
trunk, and the credit for the trunk's early and late spread cannot pass
through the views, whose reference lies outside the unit. The AXI outputs
lose the most, because their launching and reference registers also share
the clock path through the AXI gate.

Derates, before and after
-------------------------

The first parent left the derates out, on the view that the views carried the
unit's own early and late delays. The outputs then read optimistic:

============ ======= =================== ===================
Group        Check   Without derates     With the unit's
============ ======= =================== ===================
ready        setup   +27.9               -17.8
wake         setup   +31.7               -18.0
scan_out     setup   +15.9               -30.7
axi_out      setup   -17.5               -89.6
ready        hold    +12.8               -9.2
wake         hold    +10.1               -9.2
scan_out     hold    +11.7               -9.1
axi_out      hold    -20.3               -44.3
============ ======= =================== ===================

Figures are model less flat, in ps. The inputs moved by 3 ps at most. The
parent's constraints now source the unit's environment constraints.

Bad cases
---------

``make check-unit-lef-bad`` and ``make check-unit-model-bad`` pass only if
every case under ``tests/cases/unit_views`` is rejected with a FAIL line of
the check. A parent session that stops without a result does not count as a
rejection.

=============================== ==========================================================
Case                            First FAIL line
=============================== ==========================================================
lef_obs_m9                      M9 carries wires in the DEF but is not obstructed over the
                                outline
lef_outline                     LEF outline (477.792 229.23), RTL freeze (477.792 228.96)
lef_pin_edge                    pin clk is at the west edge in the LEF, south in the DEF
lef_pin_layer                   pin wake3_valid is on M5 in the LEF, M6 in the DEF
lef_pin_missing                 pin req2_valid is in the DEF, not in the LEF
lef_pin_moved                   pin req1_data[5] at (0 132.48 0.069 132.512) in the LEF,
                                (0 132.608 0.069 132.64) in the DEF
lef_supply_rails                supply pin VDD has shapes on M1, only M9 expected
lef_supply_strap_missing        supply pin VDD lacks the M9 strap at (156.4 0 158 228.96)
lef_unparsed                    line 16 not understood: ANTENNAGATEAREA 0.06 LAYER M7 ;
model_axi_next_edge             slow setup axi_in, model - flat +1,249.4 ps
model_clock_driver              slow setup request, model - flat +18.8 ps
model_fast_from_slow            fast hold ready, model - flat +358.4 ps
model_port_missing              fast pin wake2_valid is in the LEF, not in the Liberty view
model_request_hold              fast hold request, model - flat +14.6 ps
=============================== ==========================================================

The model cases edit a copy of one view: the slow corner's view in place of
the fast one, 21 ps of clock driver in every arc of the slow view, the AXI
setup checks counted from the next ``clk`` edge, request hold checks 15 ps
short, and one pin dropped.

Not checked
-----------

The typical view is not compared with timing at its corner. It has the same
pins and arcs as the other two and its own corner's values. The views cover
the functional mode only, so scan shift at the chip is not timed by them.
A clock driver in the fast view alone would pass the check, because it would
move the output holds by 8.2 ps, within their reconvergence credit of
9.4 ps, and make the input holds pessimistic. The views
were not read by a chip-level placement or router, and the LEF was not
compared with the top's GDS. The LEF carries no antenna figures. The
obstructions reach 23 nm beyond the north and south edges, as the rails and
straps under them do, so the chip's halo around the unit must cover them.
The slice stands in the views as its abstract, and the check's flat side
uses the slice's netlist, so a fault of the slice's abstract shows in the
``scan_in`` and ``scan_out`` groups only.
