Yuma-PLU slice port budgets
===========================

The lock slice ``plu_slice`` is hardened once and placed eight times, so each
of its link ports has one budget that must hold in every placement. A budget
is the input or output delay in the slice's functional constraints, counted
from the mean clock arrival at the slice's registers. It is the part of the
cycle that the top takes outside the slice pin, and the slice keeps the rest
of the 1,210 ps that the period leaves after the setup uncertainty.

The top path of a link runs between a register in the port block and the
slice's west edge. Its length grows toward the eastern column and differs
between the rows, because the link registers, the wake buffers and the event
registers stand at different heights in the port block. A budget therefore
comes from the worst of the eight placements, and the slice part from the
worst of the eight instances.


Port groups
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 26 6 28 26

   * - Group
     - Slice ports
     - Dir
     - Top station
     - Slice station
   * - Request
     - ``req_valid``, ``req_data`` (37 bits)
     - in
     - link register (``u_req_xbar.link_data``, ``link_valid``)
     - slice input register (``in_request``, ``in_valid``)
   * - Wake
     - ``wake_valid``, ``wake_data`` (27 bits)
     - out
     - top wake buffer (``u_wake_xbar.g_slice[s]``)
     - slice wake register (``u_wake.wake_data``)
   * - Wake credit
     - ``wake_credit``
     - in
     - ``u_wake_xbar.wake_credit``
     - ``u_wake.credits``
   * - Request credit
     - ``req_credit``
     - out
     - ``u_req_xbar.g_slice[s].credit_returned``
     - ``u_queue.req_credit``
   * - Events
     - ``evt_nonowner``, ``evt_pool_short`` (4 bits)
     - out
     - ``u_axi`` event registers
     - ``u_bank0``, ``u_bank1``
   * - Reset
     - ``rst_n``
     - in
     - ``u_clock_reset.slice_rst_n``
     - every slice flop

The link pins lie on the slice's west edge between 6 and 63 um above its
south edge in R0. The pin ``rst_n`` lies on the south edge 88 um from the
west corner, on the eastern half of that edge with the scan and test pins.
The north row is placed R0 and the south row MX, so the link pins of both
rows face the clock channel and the two rows have different distances to
each station of the port block.


Derivation
----------

The part of a link path outside the slice is the sum of three terms:

* the clock offset, which is the clock arrival at the top's register less the
  mean arrival at the slice's registers, for a launch, and the reverse for a
  capture,
* the top register's clock-to-output for an input, or its setup for an output,
* the top path, which is the repeated wire and the top's logic between that
  register and the slice pin.

The part inside the slice is the rest of the path, counted from the same mean
arrival, with the setup of the slice's register for an input. A budget holds
in all eight placements when it is at least the worst outside part and leaves
at least the worst inside part of the 1,210 ps. The budget is set in the
middle of that window, rounded to 10 ps, so that each side keeps half the
spare time.

The budgets below were set in this way from earlier layouts, and the current
layout was made with them. Its windows contain every budget, so each budget
holds in all eight placements. Each table gives the margin on both sides,
which is the budget less the worst outside part and the window's upper end
less the budget.

The clock offsets include the 5% derates of the clock paths. At the slow
corner they lie between 29 and 35 ps for the inputs and between 23 and 30 ps
for the outputs. The top's registers are clocked slightly earlier than the
slices' registers there, with a mean arrival of 525.4 ps against 529.4 to
531.3 ps. The derates delay a launch from the top and advance a capture by
the top by more than that difference, so every offset is positive. The top
path grows with the distance between the top station and the pin, and a line
fitted to it over the eight placements shows how much of it is wire.

All figures come from run r6's final views, the flat timing of the routed
views of both levels with the extracted parasitics of each, at the slow
corner in the functional mode and with the clocks of both built trees. In
these views every top port has a buffer, and the routed top is repaired to a
setup margin of 15 ps. The SRAMs have a typical view only, derated by 10%
each way, so paths through them remain estimates. Figures are rounded to
1 ps, so a sum can differ from its parts by 1 ps.


Request
~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice7``
distance from the link register to the pin                407 um
top path at that distance                                 692 ps
link register clock to output                             96 ps
clock offset                                              34 ps
**outside part**                                          **822 ps**
inside part, worst of the eight (``u_slice5``)            236 ps
window for the budget                                     822 to 974 ps
**budget**                                                **930 ps**
budget in the slice's constraints now                     930 ps
margin to the outside part                                108 ps
margin to the inside part                                 44 ps
top path fitted over the eight placements                 195 ps + 1.45 ps/um
worst flat setup slack, slow corner                       +199 ps, ``u_slice1``
worst flat hold slack, fast corner                        +34 ps, ``u_slice0``
========================================================= =====================

The slice input register takes ``req_data`` in every cycle and is qualified
by ``in_valid``, so ``req_valid`` drives no enable across it. Its bits stand
along the west edge, near the northwest corner and along the south edge, up
to 86 um inside the slice.

``u_slice7``, in the fourth column of the north row, is the worst placement,
5 ps ahead of ``u_slice1`` with 817 ps and 9 ps ahead of ``u_slice2`` with
813 ps. Its top path is the longest of the group, but only 5 ps longer than
that of ``u_slice1``, although its pin is 407 um from the link register and
that of ``u_slice1`` only 149 um. Of all groups, the request link has the
least margin to its inside part.


Wake
~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice7``
distance from the pin to the top wake buffer              379 um
top path at that distance                                 759 ps
wake buffer setup                                         30 ps
clock offset                                              23 ps
**outside part**                                          **811 ps**
inside part, worst of the eight (``u_slice3``)            279 ps
window for the budget                                     811 to 931 ps
**budget**                                                **860 ps**
budget in the slice's constraints now                     860 ps
margin to the outside part                                49 ps
margin to the inside part                                 71 ps
top path fitted over the eight placements                 377 ps + 1.11 ps/um
worst flat setup slack, slow corner                       +157 ps, ``u_slice7``
worst flat hold slack, fast corner                        +77 ps, ``u_slice0``
========================================================= =====================

The top wake buffer writes its free entry in every cycle in which it is not
full, and ``wake_valid`` moves only the write index and the count. The link
therefore drives no enable of the buffer's 104 flops.

The wake budget holds in every placement. It is 49 ps above the outside part
of ``u_slice7``, the least margin to an outside part of all groups.
``u_slice6`` (774 ps) and ``u_slice2`` (773 ps) follow within 38 ps of it. The
budget is 71 ps below the window's upper end, which the inside part of
``u_slice3`` sets.


Wake credit
~~~~~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice1``
distance from the credit register to the pin              155 um
top path at that distance                                 585 ps
credit register clock to output                           85 ps
clock offset                                              33 ps
**outside part**                                          **702 ps**
inside part, worst of the eight (``u_slice3``)            294 ps
window for the budget                                     702 to 916 ps
**budget**                                                **820 ps**
budget in the slice's constraints now                     820 ps
margin to the outside part                                118 ps
margin to the inside part                                 96 ps
top path fitted over the eight placements                 159 ps + 1.23 ps/um
worst flat setup slack, slow corner                       +218 ps, ``u_slice1``
worst flat hold slack, fast corner                        +47 ps, ``u_slice4``
========================================================= =====================


Request credit
~~~~~~~~~~~~~~

============================================================ =====================
Item                                                         Value
============================================================ =====================
worst placement                                              ``u_slice1``
distance from the pin to the credit register's input gate    119 um
top path at that distance                                    648 ps
credit register setup                                        36 ps
clock offset                                                 28 ps
**outside part**                                             **712 ps**
inside part, worst of the eight (``u_slice2``, ``u_slice5``) 215 ps
window for the budget                                        712 to 995 ps
**budget**                                                   **890 ps**
budget in the slice's constraints now                        890 ps
margin to the outside part                                   178 ps
margin to the inside part                                    105 ps
top path fitted over the eight placements                    192 ps + 1.28 ps/um
worst flat setup slack, slow corner                          +292 ps, ``u_slice1``
worst flat hold slack, fast corner                           +83 ps, ``u_slice0``
============================================================ =====================

The distance is measured to the gate in front of the credit register. The
register's own distance from the pin is not part of the bus plan figures.


Events
~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice7``
distance from the pin to the event register               486 um
top path at that distance                                 711 ps
event register setup                                      45 ps
clock offset                                              23 ps
**outside part**                                          **779 ps**
inside part, worst of the eight (``u_slice3``)            283 ps
window for the budget                                     779 to 927 ps
**budget**                                                **860 ps**
budget in the slice's constraints now                     860 ps
margin to the outside part                                81 ps
margin to the inside part                                 67 ps
top path fitted over the eight placements                 360 ps + 0.78 ps/um
worst flat setup slack, slow corner                       +246 ps, ``u_slice4``
worst flat hold slack, fast corner                        +73 ps, ``u_slice0``
========================================================= =====================

The events budget holds in every placement. It is 81 ps above the outside
part of ``u_slice7`` and 67 ps below the window's upper end, which the inside
part of ``u_slice3`` sets.

The top path of this group follows the distance only loosely. ``u_slice4``
is 131 um from its event registers and has a top path of 670 ps, more than
``u_slice5`` at 259 um with 495 ps and ``u_slice3`` at 404 um with 637 ps, so
the fitted line says little about the wire of this group.


Reset
~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice5``
distance from the reset register to the pin               206 um
top path at that distance                                 456 ps
reset register clock to output                            94 ps
clock offset                                              34 ps
**outside part**                                          **584 ps**
inside part, worst of the eight (``u_slice6``)            441 ps
window for the budget                                     584 to 769 ps
**budget**                                                **680 ps**
budget in the slice's constraints now                     680 ps
margin to the outside part                                96 ps
margin to the inside part                                 89 ps
top path fitted over the eight placements                 238 ps + 0.41 ps/um
worst flat setup slack, slow corner                       +187 ps, ``u_slice5``
worst flat hold slack, fast corner                        +115 ps, ``u_slice0``
========================================================= =====================

The inside part of the reset is the buffer tree that takes ``rst_n`` to every
flop of the slice, which is why it is the largest of all groups.


Check by instance
-----------------

The flat run measures, for every slice pin, the outside part of its worst
late path, clock offset included, and the inside part of the same path. The
tables give the worst of each group for each instance, in ps, at the slow
corner. Every inside part is at most the 1,210 ps less the budget, and every
outside part is at most the budget.

Outside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 216     426   207         141     255    321
``u_slice1`` 817     740   702         712     608    575
``u_slice2`` 813     773   657         629     703    438
``u_slice3`` 799     749   683         558     705    571
``u_slice4`` 301     277   194         148     740    346
``u_slice5`` 585     755   543         369     566    584
``u_slice6`` 784     774   659         568     733    518
``u_slice7`` 822     811   625         683     779    500
budget       930     860   820         890     860    680
============ ======= ===== =========== ======= ====== =====

Inside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 229     274   289         197     270    441
``u_slice1`` 229     272   290         206     266    432
``u_slice2`` 234     269   292         215     279    439
``u_slice3`` 233     279   294         214     283    434
``u_slice4`` 226     268   287         197     266    440
``u_slice5`` 236     270   283         215     274    439
``u_slice6`` 236     276   292         208     281    441
``u_slice7`` 233     263   290         208     273    439
1,210 less   280     350   390         320     350    530
the budget
============ ======= ===== =========== ======= ====== =====

At the fast corner every outside and inside part is smaller than at the slow
corner. The minimum delays stay at 0. The flat hold slack of every group and
instance is positive at both corners in both modes, and is least for the
request link of ``u_slice0`` at the fast corner (+34 ps).

The figures are refreshed with the flat timing and bus plan commands
(``make flat-timing bus-plan``).
