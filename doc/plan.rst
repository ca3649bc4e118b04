Yuma-PLU plan
=============

Yuma-PLU is built in ASAP7 for a 1.25 ns main clock as two levels. The top
``yuma_plu`` holds the port logic, both crossbars, the AXI4-Lite slave and the
clock and reset logic. It contains eight instances of one hardened partition,
the lock slice ``plu_slice``, and one slice netlist and one abstract serve all
eight placements. What the unit does at its ports and registers is specified in
the Yuma-PLU interface. This document gives the structure that implements it,
with its floorplan, clocking, power and test plan and the derivation of its
main sizes and margins.

Figures marked as estimates are planning values. Measured figures are kept in
the run records and replace these as each stage is run.


Units and levels
----------------

SRAMs, clock gates and synchronizers are used only through the wrappers
``plu_sram_256x128`` (``fakeram_256x128``), ``plu_sram_256x34``
(``fakeram7_256x34``), ``plu_clock_gate`` (``ICGx1_ASAP7_75t_R``) and
``plu_sync`` (two ``DFFASRHQNx1_ASAP7_75t_R``). The project models both SRAMs
itself, because the shipped models OR a write into the old word. Read data is
valid in the cycle after a read and holds its value until the next read.

.. list-table::
   :header-rows: 1
   :widths: 22 8 50 20

   * - Unit
     - Level
     - Function
     - Cells (estimate)
   * - ``plu_port`` (4)
     - top
     - Skid buffer, op check, region check, hash
     -
   * - ``plu_req_xbar``
     - top
     - 4x8 request crossbar, slice link buffers with rotating arbitration,
       credit counters, link registers
     -
   * - ``plu_wake_xbar``
     - top
     - Slice wake buffers, wake credits, 8x4 wake crossbar, wake output
       registers
     -
   * - ``plu_axi``
     - top
     - AXI4-Lite slave, ``ORIGIN``, status flags and counters
     -
   * - ``plu_clock_reset``
     - top
     - AXI clock toggle and gate, reset synchronizers and reset registers
     -
   * - top logic
     - top
     -
     - 14,000
   * - ``plu_slice_queue``
     - slice
     - Input queue of ``SLICE_QUEUE_DEPTH`` entries, oldest-first issue per
       bank, credit return
     -
   * - ``plu_bank`` (2)
     - slice
     - State pipeline with in-flight forwarding, waiter engine, free map,
       SRAM clear
     -
   * - ``plu_slice_wake``
     - slice
     - Merges the two banks' wakes onto the wake link
     -
   * - slice
     - slice
     - Two 256x128 and two 256x34 SRAMs
     - 20,000
   * - ``yuma_plu``
     - both
     - Top logic and eight slices, 32 SRAMs
     - 174,000

A bank alternates reads and writes on its single-ported state SRAM. An
operation reads its word at edge t, registers the read data at t+1 and writes
at t+2, and the next operation reads at t+1. When the next operation has the
same address it takes the word from the in-flight register instead of the
SRAM. A release with k waiters reads the waiter entries back to back from
t+2, sends each wake as its entry is registered, and writes its state word once
at t+3+k. A same-quad follower that has already read holds its update until
that word is in the in-flight register. Waiter entries are written at the
edge at which they are made, and no read of the same entry can come sooner, so
the waiter SRAM needs no forwarding.

Each bank reserves room for the wakes that an operation can make before it
reads the operation: eight places per bank in one 16-entry wake buffer of the
slice. An acquire reserves one place, and a release reserves one for each pixel
of its mask and returns those it did not use when it writes its state word. A
bank reads only while four of its places are free, so an operation can pair
with a four-pixel release read just before it. Two wakes made in the same
cycle leave bank 0's first. An acquire pairs with the operation read just
before it only while at least 8 waiter entries are free, so nothing is read
behind an acquire that could turn out short.


Sizing parameter
----------------

``SLICE_QUEUE_DEPTH`` is set in the package ``plu_pkg``, which the top and the
slice share, and the slice is instantiated with no parameter override. The
queue depth moves the slice's size more than any other choice. The planned
value is 16, and any value from 8 to 32 is accepted. The value is chosen at the
first synthesis as the one that brings the slice nearest 20,000 cells. It
stands at 16, and the synthesis record in the run records confirms it.


Floorplan
---------

Slice size
~~~~~~~~~~

The slice area follows from its cells and macros at a starting utilization of
54%, counted as cells and macros over the core area.

============================= =================== ================
Item                          Size                Area (um2)
============================= =================== ================
2 x ``fakeram_256x128``       16.72 x 84.0 um     2,809
2 x ``fakeram7_256x34``       8.93 x 42.0 um      750
20,000 cells                  0.12 um2 each       2,400
total                                             5,959
core area at 54%                                  11,035
============================= =================== ================

The cell average of 0.12 um2 is the upper end of the range for ASAP7 logic
(0.09 to 0.12 um2) and is taken because the slice is rich in flops. It holds
about 2,400 flops (estimate) in its free maps, queue and word registers, and a
scan flop (``SDFHx1``) is 0.36 um2 against about 0.08 um2 for the average
gate. The slice is therefore a square of 105 x 105 um (estimate). A macro is
84 um tall, which leaves a strip of about 20 um along the south edge.

Slice placement
~~~~~~~~~~~~~~~

The outline is set from the synthesized cell area and the macro area at 54%
utilization and is square. For the first placement (run p3) this gave
103.68 x 103.68 um. Coordinates below are for that outline with the slice in
R0. Every SRAM has all its signal pins on one M4 edge, its west side in R0.

.. list-table::
   :header-rows: 1
   :widths: 26 28 12 34

   * - Macro
     - Position (um)
     - Orientation
     - Placement
   * - bank 0 ``fakeram7_256x34``
     - x 0 to 8.93, y 61.68 to 103.68
     - MY
     - Northwest corner, pins facing east
   * - bank 0 ``fakeram_256x128``
     - x 35.12 to 51.84, y 19.68 to 103.68
     - R0
     - North boundary, middle, pins facing west
   * - bank 1 ``fakeram_256x128``
     - x 51.84 to 68.56, y 19.68 to 103.68
     - MY
     - North boundary, middle, pins facing east
   * - bank 1 ``fakeram7_256x34``
     - x 94.75 to 103.68, y 61.68 to 103.68
     - R0
     - Northeast corner, pins facing west

The two state SRAMs stand back to back in the middle of the north edge, and
each waiter SRAM stands at its bank's outer corner, so every pin edge faces its
own bank: bank 0 is placed between the west corner SRAM and the middle, bank 1
between the middle and the east corner SRAM. The queue and the wake logic are
placed in the band south of the SRAMs, which also joins the two banks.

The state SRAM has its read data pins over the first 37 um of its pin edge,
its write data pins from 39 to 76 um, and its address and control pins above
them. The read data and in-flight registers are kept in a region 8 um wide
along the read data pins, and the write data mux in a region 10 um wide along
the write data pins. A strip 4 um wide along the pin edge of every SRAM is held
at 40% placement density for the hold buffers on the macro inputs, about 900 a
bank (estimate), because the macro's 50 ps hold time at the fast corner cannot
be met by placement alone.

The link pins (``req_*``, ``wake_*``, ``evt_*``) are on the west edge below
the bank 0 waiter SRAM. The clock pin is in the middle of the south edge,
which faces the clock channel in both rows, and the reset, test and scan pins
are on its eastern half, 0.4 um apart at least, away from the west end of the
channel that every link passes. The slice routes signals on
M2 to M5 and has its supply pins on M5.

Top outline
~~~~~~~~~~~

A port block 30 um wide runs along the west edge. East of it the eight slices
stand in four columns and two rows, separated by plain channels of about
11.5 um. Slice s is placed in column s mod 4, in the south row for s < 4. The
north row is placed R0 and the south row MX, so every slice's south edge in R0
faces the horizontal channel between the rows.

The port block was planned at 25 um. At the first routed top, the repair
buffers of the links had no room left beside their drivers and gathered at
the west end of the clock channel, where the global route overflowed. The
block was widened to 30 um and the channels to 11.5 um, within their limit of
12 um (run r3).

============================================= ========================
Dimension                                     Value (as built)
============================================= ========================
slice outline                                 103.248 x 105.84 um
width, 30 + 3 x 114.768 + 103.248, on sites   477.792 um
height, 4.032 + 117.384 + 105.84, on rows     228.96 um
vertical channels                             11.52 um
horizontal channel                            11.544 um
aspect ratio                                  2.09
area                                          0.109 mm2
============================================= ========================

::

     north edge
     +------+-------+----+-------+----+-------+----+-------+
     | port | s4 R0 |    | s5 R0 |    | s6 R0 |    | s7 R0 |
     | 0..3 +-------+----+-------+----+-------+----+-------+  clock channel
     | xbar | s0 MX |    | s1 MX |    | s2 MX |    | s3 MX |
     | axi  |       |    |       |    |       |    |       |
     +------+-------+----+-------+----+-------+----+-------+
     clk at the southwest corner, AXI and scan on the south edge

The port block holds the top's 14,000 cells (about 1,400 um2 at 0.10 um2 each)
in 5,550 um2, which leaves room for the link registers and the wake buffers
next to the ports. The AXI slave and the clock and reset logic are placed at
its south end.

Pins
~~~~

The core ports are on the west edge in core order with core 0 northmost, each
core's wake pins within its quarter of the edge, next to its request pins. The AXI, clock, reset and test ports
are on the south edge, and ``clk`` is within 20 um of the southwest corner.
The scan pins of slice s are on the south edge below its column, and the top's
own chains below the port block.

========================= ======= ========= ======== ==================
Edge                      Pins    Layer     Length   Tracks
========================= ======= ========= ======== ==================
top west (4 x 75)         300     M6        229 um   3,578 at 0.064 um
top south                 184     M7        476 um   7,438 at 0.064 um
top south, AXI only       106     M7        58 um    906 at 0.064 um
slice west, below SRAM    70      M4        61 um    1,270 at 0.048 um
slice south, east half    11      M5        40 um    833 at 0.048 um
========================= ======= ========= ======== ==================

Each core has 75 pins (48 request data, valid, ready, 24 wake data and wake
valid). The south edge has 4 clock and reset pins, 106 AXI pins, 2 test pins
and 72 scan pins. Every group fits at one pin per two tracks.


Latency budget
--------------

The interface fixes the latencies at 8, 10 and 13 cycles. Every station of the
path is a register at a fixed place, and no station depends on which slice
serves the request.

==== ============================================ =====================
Edge Station                                      Place
==== ============================================ =====================
1    skid buffer                                  port block
2    link register                                port block
3    slice input register                         slice west edge 
4    state SRAM read, queue bypassed              bank
5    read data register                           bank
6    state write and slice wake register          bank
7    slice wake buffer                            port block
8    wake output register, valid at the port      port block
==== ============================================ =====================

A release reads its head waiter at edge 6 and registers it at edge 7, so the
first wake reaches the port at edge 10 and each further waiter one edge later.

Edges 2 to 3 and 6 to 7 cross the top in one cycle. From a link register near
the ports to the input pins of slice 3 or 7 the wire runs about 450 um. At
about 0.73 ps/um for a repeated M6 and M7 wire at the slow corner (estimate),
that is about 330 ps against the 1,210 ps left by the period and the setup
uncertainty. The links run over the slices on M6 and M7 and are repeated in
the vertical channels. The bus plan gives every station, layer, repeater site
and feedthrough with its extracted slack. If a link misses timing at the slow
corner anyway, one station per direction may be added in the channel between
the second and third columns, and the interface's latencies then become 10, 12
and 15 cycles before the RTL changes.

Update loop
-----------

The tightest path of the design is the bank's same-quad update, which must
complete in one cycle. It runs from the read data register or the in-flight
register through the update and the write mux to the SRAM's write data pins.

========================================= ====================
Step                                      Delay (estimate)
========================================= ====================
SRAM clock to read data                   218 ps
wire to the read data register, setup     40 ps
**read path, free of 1,210 ps**           **about 950 ps**
register clock to output                  60 ps
forward select                            30 ps
pixel update and list pointers            250 ps
write data mux                            30 ps
about 80 um of wire to ``wd_in``          60 ps
SRAM write data setup                     50 ps
**update loop, free of 1,210 ps**         **about 730 ps**
========================================= ====================

The SRAM figures come from the macro's typical-only model, so the whole table
is an estimate until the placed and routed slice is timed at the slow corner.


Clock plan
----------

``clk`` enters on the south edge 5 um from the southwest corner. A trunk of
fixed buffers (``BUFx16f``) carries it on M6 and M7 with a double-width,
double-spacing rule: an entry buffer next to the pin, a climb of 115 um on M7
to a corner buffer at the height of the clock channel, a run of 240 um on M6
along the channel to a buffer in the middle of the slice columns, and from
there two pair buffers, each halfway between two columns, that drive the four
slice clock pins of their columns directly. Every slice pin is the same wire
length from the middle buffer, and the two rows share each column's x, so the
eight slices see nearly the same arrival.

The port block's tree hangs on the corner buffer behind a chain of six small
buffers, which holds the top's flops back by the rest of the trunk and the
slices' own trees, so that top and slice flops are balanced against one mean
arrival. Below the chain the tree builder makes the port block's tree and the
``axi_clk`` gate's own tree, since nets behind a gate are otherwise left as
they are. The trunk's buffers and nets are fixed and kept from repair. The
slice builds its own tree from its clock pin, with 30 ps of skew allowed.

========================================= ========= =================
Segment                                   Wire      Delay (slow, late)
========================================= ========= =================
pin, entry buffer and climb               115 um    130 ps
run along the channel                     240 um    110 ps
split to the pair buffers and slice pins  170 um    80 ps
**slice clock pin**                                 **about 320 ps**
inside a slice                                      about 200 ps
delay chain and port block tree                     about 430 ps
========================================= ========= =================

The limits are 595 ps to every flop and 715 ps through the gate, with 100 ps
of skew over all slice and top flops. The flat clock report gives the
arrival at every flop across both levels, as the midpoint of the early and
late arrivals; its figures are in the run records and in the table of results.
The reset synchronizers and the toggle flop are placed in the port block beside
the clock entry.


Power grid
----------

The top's grid runs on M8 and M9, which carry no signals, and reaches each
slice's M5 supply pins and the top's own rows. Each slice has M1 and M2 rails
and M5 straps 5.4 um apart that cross its macros' M4 supply pins.

The slice's supply pins are short pieces of its M5 straps (1.6 um, the width
of a top M8 strap), in rows 9.782 um apart: VDD on the slice's middle row and
VSS half a pitch from it. The pitch is a twelfth of the top's row pitch
(117.384 um, a slice and a channel), and the rows lie symmetric about the
middle, so the mirrored south row and the north row meet the same M8 straps.
The top's M8 straps run at that pitch, VDD over the middle of each slice row,
and every pin gets a via stack of its own from M8. The stacks keep M6 and M7
at their least width, so the links over the slices lose only one M6 track at
each strap. Long pins would be fed by the sign-off's IR analysis at their
middle only, and the current would then run along a 0.12 um strap to the
nearest stack, so the pin rows also set where the slice's current enters the
top's grid. The M9 straps are 25 um apart for each rail.

The chip's upper grid feeds the top through bumps 50 um apart in both
directions for each rail. Each bump is modelled as a 16 um pad on one M9 strap
of its rail, which it feeds along the strap under the pad (points 4 um apart
in the sign-off configuration).

The static IR drop limit of 3% a rail is shared out, because the drops of the
two levels add:

=============== ========== ===================================
Level           Share      Load
=============== ========== ===================================
slice           1%         2 x 3.0 mW + 2 x 1.2 mW of SRAM
top             2%         its own cells and eight slices
=============== ========== ===================================

The top's drop is set by the slices. Each slice takes about 23 mW in the
workload (run r4's slice sign-off), so the eight slices and the top's own
cells draw about 190 mW, 1.7 W/mm2 over the die. The slice's own drop from
its pins is measured in its own sign-off run and comes on top.


Scan plan
---------

Every flop except the reset synchronizers is a scan flop, and no chain starts
or ends on a synchronizer. There are 4 chains in each slice and 4 in the top.
With about 2,400 flops a slice, a slice chain is about 600 flops long
(estimate). The chains are stitched in the layout in placement order, so the
RTL ties the scan outputs low. Every clock gate, the ``axi_clk`` gate included,
takes ``scan_en`` or ``test_mode`` at its test enable. SLVT cells stay under
25% of the cells.


Modes and constraints
---------------------

=========== ========================================== =============================
Mode        Clocks                                     Case analysis
=========== ========================================== =============================
``func``    ``clk`` 1.25 ns, ``axi_clk`` 2.5 ns        ``scan_en`` 0, ``test_mode`` 0
``shift``   ``clk`` 10 ns, every gate open             ``test_mode`` 1
=========== ========================================== =============================

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and at FF, with 5% OCV
derates early and late. The uncertainty is 40 ps for setup and 8 ps for hold.
Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``req*_valid``, ``req*_data``
     - ``clk``
     - 680 ps
     - 530 ps to the first register
   * - ``axi_phase``
     - ``clk``
     - 750 ps
     - 460 ps to the toggle flop
   * - ``wake*``, ``req*_ready``
     - ``clk``
     - 625 ps
     - 585 ps from the last register
   * - ``s_axi_*`` inputs and outputs
     - ``axi_clk``
     - 1,125 ps
     - 1,335 ps
   * - slice link ports
     - ``clk``
     - 680 to 930 ps
     - 280 to 530 ps

The inside figures are the period less the outside delay and the setup
uncertainty. ``axi_phase`` comes from the cluster's divider register near the
clock entry, so it is given 750 ps outside, which still leaves the toggle
flop's load and compare 460 ps. Each slice port group has one budget for all
eight placements, so one abstract serves them all. The budgets and their
derivation from the top's flat timing are given in the Yuma-PLU slice port
budgets, where every group holds in all eight placements.

The reset pins are asynchronous. Each is bounded by a maximum delay of one
``clk`` period to its synchronizer's clear, with no hold check, because the
assertion is meant to reach the synchronizer at any time. ``test_mode`` is
static and set by case analysis. In the shift mode ``scan_en`` is timed like
every other pin, with 5,000 ps outside the 10 ns cycle, so its tree has to
settle between the last shift edge and the capture edge and hold at both.


Repair margins
~~~~~~~~~~~~~~

Each level is repaired to a margin above its sign-off limits, because the
router times with its own extraction and the top sees the slices only through
their abstract.

======== ========================= ========================= ====================
Level    Before routing            On extracted wires        Outputs, extra hold
======== ========================= ========================= ====================
slice    setup 10 ps, hold 10 ps   setup 5 ps, hold 8 ps
top      setup 10 ps, hold 10 ps   setup 15 ps, hold 8 ps    50 ps
======== ========================= ========================= ====================

The slice needs little setup margin after routing. Its worst paths, in the
input queue, are judged by its own sign-off, which reads them 4 ps better
than the router does (run r9: +31.4 ps in the router, +35.1 ps in sign-off).
The top keeps 15 ps, because its sign-off read it 8 ps worse than the router
did in run r8 (+15.7 ps against +7.8 ps), and because the request ports are
timed flat against the mean arrival of all registers, which at the slow
corner lies up to 5 ps after the port block's. Both levels keep 8 ps of hold
on extracted wires, which their sign-off runs read as 11.9 ps and more
(run r9).

The top's outputs are repaired for hold against a reference 50 ps later than
the port block's mean arrival. Flat timing counts the output budgets from the
mean arrival of all registers, which at the fast corner lies in a slice 27 ps
after the port block's mean, and that register shares less of the clock tree
with the launching registers, so 16 ps less pessimism is removed. Without the
extra hold, the wake outputs missed hold by 2.5 ps in flat timing once their
buffers stood at the pins. The outputs have over 200 ps of setup to spare.

RTL freeze
----------

The RTL is frozen at the commit that introduced this section. The last
changes before it came from the first flat timing of the routed levels: the
slice input register and the top's wake buffers no longer take the link's
valid bit as an enable. A later change to the RTL needs a reason from a
sign-off report, a review finding or a failing test, and is made as an ECO
patch with its own configuration.

The outlines that the frozen RTL gives, for the limits:

=============== ========================= ============================== ==================
Level           Die and core              Basis                          Check
=============== ========================= ============================== ==================
``plu_slice``   103.248 x 105.84 um       2,328 um2 of cells and         53.9% utilization
                                          3,559 um2 of SRAMs at 54%,     at the floorplan
                                          on rows and sites
``yuma_plu``    477.792 x 228.96 um       port block 30 um, slices in    2.09 to 1
                                          four columns and two rows,
                                          channels 11.52 and 11.544 um
=============== ========================= ============================== ==================

The die and the core are the same at both levels; the slice has no ring, and
the top's grid sits on its rows.


Release 1.1 by functional ECO
-----------------------------

Release 1.1 adds ``POOL_SHORT_EVENTS`` to ``plu_axi`` (Yuma-PLU interface,
section Release 1.1). Release 1.0 stays frozen, so its RTL, testbench and
layout scripts are kept and ``make`` still rebuilds its databases. The change
reaches the layout as a functional ECO on release 1.0's routed top. The RTL,
testbench and model changes are patches in ``eco/pool_short_events/``, which
make applies to a copy under ``build/``. The slices keep release 1.0's
netlist, abstract and GDS.

Size of the patch
~~~~~~~~~~~~~~~~~

The patched top is synthesized with release 1.0's synthesis settings. The
mapper builds much of the unchanged logic anew, so the patch is found by
function, not by structure. A register is new when release 1.0's netlist
lacks it, and changed when its data input computes another function of the
same register outputs, block pins and ports over 16,384 random patterns.
Registers keep their names in both netlists, so the leaves pair by name.

======================================== ============
Item                                     Count
======================================== ============
new flops (5-bit sum, 32-bit count)      37
changed registers (read data, read and   34
write response)
gates copied from the patched netlist    398
gates of the old cones, synthesized      139
======================================== ============

The patch (435 cells) is copied into the database, and every existing
register keeps its instance, so the chains and the clock tree keep their
sinks. A change that the random patterns missed would show in the
equivalence check against the patched netlist.

Order of the steps
~~~~~~~~~~~~~~~~~~

Each step is a session of its own and saves its database, so a rerun starts
from the step whose script or input changed.

==== ======================== ===================================================
Step Database                 Work
==== ======================== ===================================================
0                             start checked against run r11's DEF and netlist
1    ``eco_1_cells``          fill out of the box, new flops and cones in,
                              changed registers rewired, dead gates out, first
                              places
2    ``eco_2_place``          new cells legalized, every old cell locked
3    ``eco_3_clock``          new flops on ``clk`` leaves, one new leaf buffer
4    ``eco_4_scan``           new flops stitched into the nearest top chain,
                              with a scan enable buffer of their own
5    ``eco_5_repair_func``    repair in ``func``, legalized
6    ``eco_6_repair_shift``   repair in ``shift``, legalized
7    ``eco_7_route``          changed nets routed, antennas, refill, checks
8    final                    DEF, netlist, SPEF, SDC, merged GDS
==== ======================== ===================================================

Repair runs before routing, so every cell it adds is placed and routed with
the rest, and nothing is added after the last route. Antenna repair, if the
router leaves any violation, is followed by another route before the fill.

Placement
~~~~~~~~~

The new cells stand beside the cells they connect to. The box that holds every
old cell that the patch reads or rewires, widened by 2 um, is x 3.40 to
28.89 um and y 0 to 35.75 um, the south end of the port block beside the AXI
slave. Its fill (623 um2) is taken out, and the 435 new cells (49 um2) start
at the mean place of their neighbours and are legalized into it, with every
old cell locked. A cell that repair adds outside the box is drawn to the box
first, since the rest of the die is full. After routing, each fill cell of the
box that is not under a new cell is put back under its own name and place,
and new fill closes the remaining gaps.

Clock and scan
~~~~~~~~~~~~~~

The new flops run on ``clk``. A flop joins a leaf buffer of ``clk`` within
15 um that drives fewer than 20 sinks, the cluster size of the top's tree, so
no old leaf grows past the size that the tree was balanced for. A leaf that
also feeds a clock gate is left out, because a load added there moves every
flop behind the gate. The leaf that feeds the AXI divider's gate had room for
7 flops, and taking them delayed the whole ``axi_clk`` tree by 7.5 ps at the
slow corner in a first trial. Seventeen flops find room on eight leaves of
the port block's tree. The other 20 share one new leaf buffer, a copy of the
nearest leaf buffer (``BUFx8``) fed from that buffer's input net, so it sits
at the same depth of the tree. The insertion
and skew of the new flops and of every flop on the leaves that they share are
reported against 595 ps and 100 ps.

The new flops go into the top chain after the old ``clk`` flop nearest to
them, in nearest-neighbour order, and hand on to the flop that followed it.
Their scan enable comes from a new buffer beside them, fed from the input of
the buffer that drives that flop's scan enable, so no old net gains 37 loads.

Repair
~~~~~~

Timing is repaired in the functional mode, with the scan paths timed as in
the top's own flow, and then in the shift mode, with the margins of the top's
placement (setup 10 ps, hold 10 ps). Every old cell, and every net that the
edits did not touch, is marked don't-touch during repair, so only the new
cells and the changed nets are sized or buffered. The step fails if any old
cell changed its master.

What the frozen check may see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration compares the final top with release 1.0's
routed top and keeps its ports, pins, pin order, outline, clock tree and
placement. Its exceptions are the new flops, which join the clock tree as
sinks, the new leaf buffer, and the 223 cells of the old cones (139
synthesized gates and the buffers that layout had added on them), which the
dead-gate sweep removes. The fill under the new cells is replaced.

The ECO's own targets are bounds on the frozen check's figures, derived from
the patch. Release 1.0's top has 1.81 cells in the layout for each cell of
its synthesized netlist (29,111 against 16,041), so twice the synthesized
count leaves room for the repair.

================= ================================= ===========
Figure            Basis                             Bound
================= ================================= ===========
cells added       2 x 435 copied cells              870
cells removed     2 x 139 gates of the old cones    278
cells resized     old cells are not repaired        0
cells moved       old cells are locked              0
nets rerouted     2 x the cells added               1,740
================= ================================= ===========

Grade 900
---------

Grade 900 is a second speed grade of release 1.1 for clusters that run the
graphics clock at 900 MHz. It is release 1.1's RTL, cycle for cycle, built
again at both levels from synthesis with a 1.111 ns ``clk`` and a 2.222 ns
``axi_clk``, and it is released as release 1.2. Every other target keeps its
absolute value: the uncertainties, the derates, the port delays of the cores
and of the AXI slave, the clock insertion and skew limits, the SLVT share,
the IR drop, the latencies and the outline. The SRAMs' power is scaled with
the clock.

What is kept
~~~~~~~~~~~~

The grade drops into the cluster floorplan in place of release 1.0 or 1.1,
so the chip sees the same block.

============================== ============================================
Item                           How it is kept
============================== ============================================
top outline, pins, pin order,  pins placed from a table of release 1.0's
pin layers                     routed top (``make grade-pins``); the frozen
                               check of the grade's top configuration
slice outline and pins         the same, from release 1.0's routed slice
slice placements, channels,    release 1.0's top floorplan script
power grid, bumps
36 scan chains, their pins     release 1.0's scan scripts
clock entry, trunk             release 1.0's scripts, one delay stage fewer
latencies, register map        release 1.1's RTL, unchanged
============================== ============================================

The grade's own files are the constraints in ``constraints/900/``, the layout
settings in ``flow/900/``, the design files ``designs/plu_slice_900.json`` and
``designs/yuma_plu_900.json`` and the configurations
``signoff/plu_slice_900.toml`` and ``signoff/yuma_plu_900.toml``. It builds
under ``build/900/`` with ``make GRADE=900``. A script that the grade shares
with release 1.0 reads the grade's value from a variable that release 1.0
leaves unset, so that release 1.0's layouts and release 1.1's ECO rebuild byte
for byte.

Budget at 1.111 ns
~~~~~~~~~~~~~~~~~~

The cycle left after the setup uncertainty falls from 1,210 to 1,071 ps. The
table gives the flat slack of each class of path on release 1.1's routed
views timed at the grade's period (run g0), and on the grade's own layout
(run g4).

======================================= ========== ========== ==================================
Path                                    Run g0     Run g4     Lever
======================================= ========== ========== ==================================
slice input queue, issue select         -107.6 ps  +43.7 ps   synthesis at 1.111 ns
update loop, SRAM inputs                -106.5 ps  +52.6 ps   synthesis at 1.111 ns
request input step, pin to skid buffer  -78.6 ps   +27.0 ps   synthesis, clocks balanced
request link window                     -51 ps     +144 ps    strong repeaters, link budgets
wake credit link window                 +5 ps      +210 ps    as the request link
wake outputs                            +84.4 ps   +100.3 ps
counter carry (``POOL_SHORT_EVENTS``)   -116.5 ps  +307.7 ps  synthesis at 1.111 ns
``axi_phase`` to its compare            -16.0 ps   +18.8 ps   synthesis, register beside the pin
AXI inputs on ``axi_clk``               +406.8 ps  +380.2 ps
resets, bounded to 1,111 ps             +984.3 ps  +981.6 ps
======================================= ========== ========== ==================================

A link window is the cycle less the worst outside part and the worst inside
part over the eight placements (Yuma-PLU slice port budgets). No class needed
an RTL change, so the grade has no RTL patch. Release 1.1's counter carry
path, a 32-bit saturating increment in one cycle, became an adder of faster
cells in the grade's synthesis. A pipelined count would change which bank
cycles a clear drops, which the bench can't see, so it was ruled out.

Links
~~~~~

In release 1.0 the top's repair built each link from ``BUFx2`` and ``BUFx3``
repeaters about 18 um apart, at about 47 ps a stage, and the request link's
top path grew by 1.48 ps a micron (run r9). The grade bars those two cells at
the top. The repair then picks ``BUFx4`` and stronger cells, set further
apart in the channels, and the request link's top path grows by 1.22 ps a
micron, from 147 ps at the port block's edge (run g4). The links keep release
1.0's layers (M6 and M7 over the slices) and routing rules. The link
registers stand in the port block and the slice input registers within 2 um
of the slice pins, as in release 1.0 (Yuma-PLU bus plan, Grade 900).

The top's layout reads its functional constraints with
``link_budgets_timed`` set. Each link pin of each slice is then timed against
the slice's budget in place of the slice's view, by an output delay (a slice
input) or an input delay (a slice output) at the pin, counted from the mean
arrival of the top's registers. The repair therefore holds the outside part
of every placement within the one budget that the slice was built to.
Sign-off and flat timing time the whole link through the slice.

====================== ================= ========= ================
Group                  Budget (outside)  Inside    Top's constraint
====================== ================= ========= ================
request                800 ps            271 ps    output delay 271 ps
wake                   760 ps            311 ps    input delay 311 ps
wake credit            750 ps            321 ps    output delay 321 ps
request credit         820 ps            251 ps    input delay 251 ps
events                 760 ps            311 ps    input delay 311 ps
reset                  600 ps            471 ps    output delay 471 ps
====================== ================= ========= ================

The budgets leave each slice its worst inside part of release 1.0 with 25 to
37 ps to spare, and give the top the rest. Run g4's margins are in the
Yuma-PLU slice port budgets, grade 900.

Clock
~~~~~

With release 1.0's pins, the grade's slice tree grew to eight levels and
put the slices 56 ps behind the port block (run g2). The grade's slice aims
its clock leaves at a slew of 45 ps, under the 60 ps that sign-off allows, so
that each leaf takes its 20 sinks and the tree has five levels. The slices'
registers then come 45 ps earlier at the slow corner, and the port block's
delay chain has five stages in place of six.

Vt
~~

Synthesis picks SLVT cells on its own where a path needs them, and the
layout's repair may size into SLVT. Flops and clock buffers stay RVT. The
synthesized slice has 10.2% SLVT cells and the top 6.1%. After repair the
routed slice has 14.20% and the routed top 5.33%, 12.86% of the unit's
180,835 cells against the limit of 25% (run g4).

Hold at the request inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The request inputs reach the hash through the port buffer, and the spare
entry's register through one AO32 after it. Hold at the fast corner is
mended by buffers on the spare entry's own input after the AO32, not on the
stem that it shares with the hash, so the hash keeps its setup. In run g4
the request input step has +27.0 ps of setup at the slow corner and
+29.2 ps of hold at the fast corner.

``axi_phase``
~~~~~~~~~~~~~

``axi_phase`` keeps its 750 ps outside, which leaves 321 ps inside at
1.111 ns. Its three registers (``phase_last``, ``toggle``, ``phase_mismatch``) stand
within 6 um of the pin, and no
register is added on the way, since that would move the AXI edges. It is the
grade's worst functional path in flat timing, +18.8 ps at the slow corner.

Release 1.3: the tape-out base
------------------------------

Releases 1.0 to 1.2 hold no spare cells, so a change after tape-out would
need new base masks. Release 1.3 is release 1.1's design at 0.8 GHz, laid out
again from synthesis at both levels with groups of spare cells, so that a
later fix can be made in the metal layers alone. For the cluster it is
release 1.1: the same RTL, register map, latencies, throughput and bench, in
release 1.0's outline, pins, pin order and pin layers. Every target is the
specification's at 1.25 ns. The variant is called the base (``spare``), it
builds with ``make VARIANT=spare`` under ``build/spare/``, and its
configurations are ``signoff/plu_slice_spare.toml`` and
``signoff/yuma_plu_spare.toml``, which include release 1.0's limits.

What is kept
~~~~~~~~~~~~

============================== ============================================
Item                           How it is kept
============================== ============================================
RTL, register map, latencies   release 1.1's sources (make's patched copy),
                               proved equal to the netlists by the
                               sign-off's equivalence checks
top outline, pins, pin order,  pins placed from the tables of release 1.0's
pin layers                     routed views (``flow/900/*/pins.tcl``); the
                               frozen check of both configurations
slice outline, placements,     release 1.0's floorplan scripts
channels, grid, bumps
clock entry, trunk, trees      release 1.0's scripts and settings
36 scan chains                 release 1.0's scan scripts, with the spare
                               flops among the stitched flops
============================== ============================================

Without the tables, the pin placer puts the pins of a new netlist elsewhere
(run g1 moved 425 of the top's 486 pins and 73 of the slice's 84), so both
levels read the same tables as grade 900. The base's own files are the top's
functional constraints (``constraints/spare/``), the layout settings and
spare scripts (``flow/spare/``), the design files ``designs/*_spare.json``,
which name release 1.1's bench files and all its runs at 1.25 ns, and the two
configurations. The slice keeps release 1.0's constraints.

Spare group
~~~~~~~~~~~

A group is 13 RVT cells in two adjacent rows, 3.67 um wide, with its own tie
cell. Its cells are named ``spare_g<group>_<kind><n>``, for example
``spare_g07_nand0``, so that a later change and its frozen check find them by
name.

============= ====== ============ ==========================================
Cell          Number Area (um2)   Use in a metal-only change
============= ====== ============ ==========================================
``SDFHx1``    2      0.729        a new register, already on the tree and
                                  on a chain
``NAND2x1``   2      0.175        glue logic
``NOR2x1``    2      0.175        glue logic
``AOI22x1``   1      0.146        a two-way select or a gated term
``OAI22x1``   1      0.146        a two-way select or a gated term
``XOR2x1``    1      0.175        a compare or a count bit
``INVx2``     2      0.117        a polarity, or a constant 1
``BUFx4``     1      0.102        a repeater or a stronger driver
``TIELOx1``   1      0.044        holds the gates' inputs and the flops' D
                                  low
total         13     1.81
============= ====== ============ ==========================================

The gates are dont_touch, with every input on the group's tie net
(``spare_g<group>_tie``, itself dont_touch) and their outputs open, so no
repair sizes, moves or removes them. The flops are left free, because the
tree builder does not take a dont_touch sink. Each spare flop has D on the
tie net, SE on the level's ``scan_en`` and CLK on ``clk`` when it is made, so
the tree takes it as a sink, and the scan stitching joins its SI and QN like
every other flop's. In the functional mode it holds 0, and in shift it passes
its chain's bits. The scan swap runs before global placement and connects SE
only on the flops that it swaps, so the step that makes the spare flops
connects their SE itself. A flop that a later change takes over keeps its
clock and scan path, and only its D and QN are rewired, with a spare inverter
where the change needs Q.

Count and spread
~~~~~~~~~~~~~~~~

The groups of a level are made after global placement, before legalizing,
the tree and the scan stitching (``place_spare_groups`` in
``flow/spare/common/open.tcl``). Their number is about 1% of release 1.1's
routed cells of the level, 16 groups (208 cells) against the slice's 19,426
and 23 groups (299 cells) against the top's 29,515. The sites come from the
placed registers: k-medians in Manhattan distance over the register centres,
started from the register nearest the median and then from each register
furthest from the centres so far, and each centre goes to the nearest place
where both rows are free of macros with their halo, of blockages (the hold
strips along the SRAM pin edges among them) and of fixed cells. A group is
added at the furthest register while any register is more than 30 um from a
group. The groups are fixed at their legal sites, so the legalizer places the
other cells round them.

In the slice the 16 groups stand between each bank's corner SRAM and the
middle pair, in the band south of the SRAMs and along the east and west
edges, and none stands in a hold strip. Every one of the slice's 2,554
registers lies within 24.1 um of a group on the routed slice (run b1). Every register of the top
stands in the port block (x from 1 to 28 um), so all 23 of the top's groups
stand there too, beside the four ports, the crossbars and the AXI slave, and
no spare flop hangs on a branch into a channel. Such a branch would be at
least 212 um longer than any other from the port block's clock root, about
97 ps of insertion or of skew. The top's 3,328 registers lie within 15.1 um
of a group. The channels hold no spares in this release. The unit then has
16 x 8 + 23 = 151 groups, 1,963 spare cells.

Inventory and check
~~~~~~~~~~~~~~~~~~~

The step writes each level's spare inventory (instance, cell, group,
placement origin, orientation and tie net) as it makes the groups, and the
routed views take a copy (``plu_slice.spares.csv``, ``yuma_plu.spares.csv``),
which the hand-off carries. The spare check (``scripts/check_spares.py``,
``make VARIANT=spare check-spares check-spares-bad``) reads a DEF with its
inventory and fails when a spare is missing, moved or listed nowhere, when a
gate has a loaded output or an input off its tie net, when a flop's D is off
the tie net, its SE off the scan enable, its CLK off the tree or its SI and
QN off a chain, or when a register lies beyond 30 um of every group. It runs
in CI on the placed slice and in ``make signoff`` on both routed levels, with
its bad cases in ``tests/cases/spares/``.

A metal-only change hands in the inventory with one more column, ``use``,
which names what each spare became:

========================= ================================================
``use``                   Spare
========================= ================================================
empty                     unused, held to every rule above
``register NAME``         a flop that now makes register NAME
``net NAME``              a gate whose output now drives net NAME
========================= ================================================

A used spare keeps its cell, origin and orientation. A used flop keeps SE on
the scan enable, CLK on the tree and SI and QN on its chain, while its D may
leave the tie net and its QN may drive loads besides the next SI. A used
gate's inputs may leave the tie net, and its output must be the one driver of
the named net, which must have a load. Tie cells cannot be used, since their
groups keep them. Without the column the check is the base's.

A metal-only change may alter only M1 to M5 and V1 to V4 of the top. The mask
comparison (``scripts/compare_masks.py``, ``make check-masks``) reads the base's
and the change's merged GDS and compares every layer that either holds, named
or not. The layer numbers are read from the kit's KLayout layer properties and
layer map, and only the drawing layers of M1 to M5 and V1 to V4 may differ.
The comparison works by hierarchy, so it runs in about half a minute on the
base's top (898,028 instances):

#. Each cell held by both files is compared on its own shapes and texts, layer
   by layer, as an exact XOR.
#. Each cell's instances are compared by cell name, placement and array. An
   instance that only one file holds is flattened into its parent's shapes,
   so a moved or swapped cell shows as the shapes it moves.
#. A cell under instances common to both is judged once, and a difference in
   it counts on its layers wherever it is placed.
#. The differences in the top are compared again flat, within their own
   area, so a change that another shape covers on the mask is dropped.

It lists the differing shapes of the top by layer as boxes in um (removed and
added), the cells whose definitions differ, and a table of the counts by
layer, and it fails on any difference outside the nine layers. Its bad cases
(``tests/cases/masks/``, ``make check-masks-bad``) edit a GDS as it is
read: an M6 shape added to the top and a spare cell moved by one site,
each applied to the change's GDS. The cases in ``tests/cases/masks/pass/``
(an M3 wire with a V2 via on it) and the base against itself must pass.

A metal-only change needs routing room above its group. The global route's
guides on M2 to M5 within 5 um of each group are reported against the tracks
of each layer (``make VARIANT=spare spare-routing``). In run b1 the busiest
layer round a slice group is M3, at 70% at most and 48% on average, and
round a top group M3 at 77% at most and 56% on average.

Links
~~~~~

The constraints are release 1.1's, with grade 900's top-side link timing at
release 1.0's slice budgets, so that the outside part of every placement is
held to the one budget that the slice was built to. In release 1.0 the top's
repair met the slice's real input path instead, and the request link kept
only 42 ps above its worst outside part.

====================== ================= ========= ====================
Group                  Budget (outside)  Inside    Top's constraint
====================== ================= ========= ====================
request                930 ps in         280 ps    output delay 280 ps
request credit         890 ps out        320 ps    input delay 320 ps
wake                   860 ps out        350 ps    input delay 350 ps
wake credit            820 ps in         390 ps    output delay 390 ps
events                 860 ps out        350 ps    input delay 350 ps
reset                  680 ps in         530 ps    output delay 530 ps
====================== ================= ========= ====================

In run b1 every group holds in all eight placements, with at least 72 ps
between the budget and the worst outside part (wake) and 62 ps between the
worst inside part and the rest of the cycle (wake), as the Yuma-PLU slice
port budgets, Release 1.3, list. Settings are release 1.0's otherwise: no
report of the base showed a cause for another.


Release 1.4: a metal-only ECO on the base
-----------------------------------------

Release 1.4 adds ``STATUS.ILLEGAL_OP`` and ``PARAMS.METAL_REV`` (Yuma-PLU
interface, Release 1.4) to the base's routed top the way a change reaches a
block after tape-out: on spare cells, in wires and vias alone. Every cell,
filler and tap of release 1.3 stays where it is, so the base layers of a
first lot serve release 1.4 and only the masks of M1 to M5 and V1 to V4 are
made again. The slice is release 1.3's, views and GDS alike. The ECO is
called ``illegal_op_flag``, builds with ``make VARIANT=spare
eco-illegal_op_flag`` under ``build/spare/eco/illegal_op_flag/``, and its
configuration ``signoff/yuma_plu_illegal_op_flag.toml`` includes release
1.0's limits.

What is frozen
~~~~~~~~~~~~~~

======================================== =====================================
Item                                     Why
======================================== =====================================
every cell, filler and tap, in place     base layers of the first lot
V0, V5 to V9, M6 to M9, Pad              the links, the clock trunk, the grid
                                         and the bumps; no new mask
clock tree, its cells and sinks          insertion and skew stay the base's
chains, their order and lengths          the used spare flop keeps SI and QN
ports, pins, pin order, outline          the cluster's floorplan
======================================== =====================================

The ECO may change M1 to M5 and V1 to V4 of the top. The base routes signal
nets on M2 to M7, so a net that the patch touches can already hold wire above
M5. Such a net is therefore tapped and not rerouted: it keeps every shape of
the base and gains a branch.

Gate patch
~~~~~~~~~~

No tool computes a functional patch, so the patch is a short gate netlist in
``eco/illegal_op_flag/patch.v``, written in the spare group's cell kinds. The
flag is held true in the spare flop, whose QN gives its complement to the
hold term and the read term.

============== ================================================== ===============
Patch cell     Function                                           Cell
============== ================================================== ===============
set01, set23   any illegal request of ports 0 and 1, 2 and 3      NAND2x1
set_any        no illegal request                                  NOR2x1
status_write   STATUS write strobe, inverted                      NAND2x1
clear          strobe and ``write_data[2]``                       NOR2x1
hold, hold_n   flag and not clear                                 NOR2x1, INVx2
next           reset over set over clear                          AOI22x1
flag           the flag                                           SDFHx1
read2_late     hold delay on the flag's read path                 BUFx4
read2_n, read2 read value bit 2 or (STATUS select and flag)       INVx2, OAI22x1
params         PARAMS select, two of its three terms              NAND2x1
read8_n, read8 read value bit 8 or PARAMS select                  INVx2, OAI22x1
============== ================================================== ===============

Taps. Each input is taken where the signal already reaches the AXI slave, by
query from the base's netlist. A register tap (``illegal_event`` of each
port, ``write_data[2]``, ``read_word[1]``) is the register's output net or a
buffered copy of it, whichever has loads nearest the patch cell. The reset
tap is the leaf of ``main_reset``'s tree, in the register's polarity, nearest
the flop. Where the base already holds a decode, its net is tapped: the
STATUS write strobe of bits 0 and 1 (``_04781_`` and ``_04707_``, whose AND
clears ``POOL_SHORT`` with ``write_data[0]``), the STATUS read select
(``_03948_``, read_word not 1) and two of the three terms of the PARAMS read
select (``_04513_`` and ``_04509_``, with ``read_word[1]`` as the third).

Read terms. ``s_axi_rdata`` is loaded through an AO32 mux that holds the data
while ``s_axi_rvalid`` is high. Both read terms enter the read value at the
mux's B2 input, ahead of the hold, so the data never change under a valid.
The nets that fed those two pins lose them and are rewired.

Spares taken. The flop is taken from the group nearest the centre of the AXI
slave's registers (group 01), and each gate from the unused spare of its kind
nearest what it connects to. The patch takes 15 of the 299 top spares, in
groups 00 and 01. Its longest new wire spans about 22 um, far below the
110 um at which a spare ``BUFx4`` would be due. The flop keeps its CLK leaf,
its SE on ``scan_en`` and its SI and QN on its chain, so the tree and the
chains stay the base's.

Hold. The read path from the flag (``clk``) to ``s_axi_rdata[2]``
(``axi_clk``) ends on the longer tree. Without a buffer it missed hold by
2.3 ps at the fast corner, and the spare ``BUFx4`` in the patch gives it
about 14 ps. No other repair is needed, and none may add a cell.

Routing
~~~~~~~

The stage (``flow/spare/eco/route.tcl``) reads the base's routed DEF in a
session of its own and makes the edits. A net whose wiring must go (the two
cut read-value nets and the tie nets of groups 00 and 01) is read first, and
the step stops if any of its shapes lies on V5 or above. Every other net of
the base, the tapped ones aside, is then held as a special net with its own
shapes, because the router otherwise moves neighbouring wires and the clock
trunk. The new and rewired nets and the tapped nets are routed on M2 to M5,
with antennas cured by metal bridges only, so no cell is added. The tapped
nets keep their base wiring, and the step checks that each base shape is
still covered and that no new shape lies above M5 or V4. The routed nets are
then spliced into the base's DEF by ``scripts/metal_eco_splice.py``, and the
views (netlist, SPEF, SDC and merged GDS with release 1.3's slice GDS) are
written from it. Release 1.4's spare inventory marks each used spare with the
register or net it now makes.

Checks
~~~~~~

Every check of the base applies to the ECO's views: flat timing across both
levels at both corners in both modes, the clock report with the used flop
among the sinks, the scan shift through all 36 chains, the four-state reset
run, the floorplan and target checks and the port budgets. Three checks are
the ECO's own:

* the frozen check of the configuration, whose start is release 1.3's routed
  top, keeping ``base_layers``, ``placement``, ``clock_tree``, ``ports``,
  ``pins``, ``pin_order`` and ``outline``, with V0, V5 to V9, M6 to M9 and Pad
  in ``layers``, and goals of no cell added, removed, resized or moved and at
  most 31 nets rerouted (14 new, 2 rewired, 13 tapped and 2 tie nets),
* the spare check on release 1.4's inventory, which holds the unused spares
  to the base's rules and the used ones to their cell and place, the flop
  still on ``scan_en``, the tree and its chain,
* the mask comparison of release 1.3's and release 1.4's merged top GDS, an
  XOR by layer that fails when a layer outside M1 to M5 and V1 to V4 differs.

The start of the stage is checked against the digests of the base's
signed-off DEF and netlist (``eco/illegal_op_flag/release_1.3.sha256``).
