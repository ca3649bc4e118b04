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

The link pins lie on the slice's west edge between 5.5 and 62.5 um above its
south edge in R0. The pin ``rst_n`` lies on the south edge 85.4 um from the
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

The budgets below were set in this way from the preceding layout, and the
current layout was made with them. Its windows contain every budget except
that of the wake link, which is an open miss (see Wake). Each table gives the
margin on both sides, which is the budget less the worst outside part and the
window's upper end less the budget. A negative margin means that the budget
does not hold in every placement.

The clock offsets lie between 23 and 36 ps, with the 5% derates of the clock
paths included, under the 50 ps that half the 100 ps skew limit allows
around the tree's mean. The top path grows with the distance between the top
station and the pin, and a line fitted to it over the eight placements shows
how much of it is wire.

All figures come from run r4's final views, the flat timing of the routed
views of both levels with the extracted parasitics of each, at the slow
corner in the functional mode and with the clocks of both built trees. In
these views every top port has a buffer, and the routed top is repaired to a
setup margin of 15 ps. The SRAMs have a typical view only, derated by 10%
each way, so paths through them remain estimates. Figures are rounded to
1 ps, so a sum can differ from its parts by 1 ps.


Request
~~~~~~~

========================================================= ====================
Item                                                      Value
========================================================= ====================
worst placement                                           ``u_slice6``
distance from the link register to the pin                260 um
top path at that distance                                 712 ps
link register clock to output                             96 ps
clock offset                                              31 ps
**outside part**                                          **838 ps**
inside part, worst of the eight (``u_slice7``)            243 ps
window for the budget                                     838 to 967 ps
**budget**                                                **930 ps**
budget in the slice's constraints now                     930 ps
margin to the outside part                                92 ps
margin to the inside part                                 37 ps
top path fitted over the eight placements                 221 ps + 1.41 ps/um
worst flat setup slack, slow corner                       +148 ps, ``u_slice7``
worst flat hold slack, fast corner                        +38 ps, ``u_slice0``
========================================================= ====================

The slice input register takes ``req_data`` in every cycle and is qualified
by ``in_valid``, so ``req_valid`` drives no enable across it. Most of its bits
stand along the west edge and the rest along the south edge, up to 83 um
inside the slice.

The eastern ``u_slice7`` follows the worst placement within 6 ps, with
832 ps.


Wake
~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice7``
distance from the pin to the top wake buffer              380 um
top path at that distance                                 717 ps
wake buffer setup                                         31 ps
clock offset                                              25 ps
**outside part**                                          **773 ps**
inside part, worst of the eight (``u_slice6``)            306 ps
window for the budget                                     773 to 904 ps
**budget**                                                **760 ps**
budget in the slice's constraints now                     760 ps
margin to the outside part                                -13 ps
margin to the inside part                                 144 ps
top path fitted over the eight placements                 356 ps + 1.10 ps/um
worst flat setup slack, slow corner                       +161 ps, ``u_slice7``
worst flat hold slack, fast corner                        +91 ps, ``u_slice0``
========================================================= =====================

The top wake buffer writes its free entry in every cycle in which it is not
full, and ``wake_valid`` moves only the write index and the count. The link
therefore drives no enable of the buffer's 104 flops.

The wake budget does not hold in every placement, and this miss is open. The
outside part of ``u_slice7`` is 13 ps over the budget. It is the only
instance over it, and ``u_slice6`` comes within 1 ps at 759 ps. The flat
timing still meets setup on this link, because the slice's inside part
leaves room in the cycle. A budget of 840 ps would sit in the middle of the
window. A new budget means closing the slice again and laying out the top
again with it. That rerun was started but is not finished, because the
top's detailed route did not clear its last few violations in the time
available, so the views described here keep the budget of 760 ps.


Wake credit
~~~~~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice3``
distance from the credit register to the pin              376 um
top path at that distance                                 563 ps
credit register clock to output                           95 ps
clock offset                                              36 ps
**outside part**                                          **694 ps**
inside part, worst of the eight (``u_slice7``)            327 ps
window for the budget                                     694 to 883 ps
**budget**                                                **820 ps**
budget in the slice's constraints now                     820 ps
margin to the outside part                                126 ps
margin to the inside part                                 63 ps
top path fitted over the eight placements                 100 ps + 1.16 ps/um
worst flat setup slack, slow corner                       +205 ps, ``u_slice3``
worst flat hold slack, fast corner                        +71 ps, ``u_slice4``
========================================================= =====================


Request credit
~~~~~~~~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice7``
distance from the pin to the credit register's input gate 352 um
top path at that distance                                 719 ps
credit register setup                                     35 ps
clock offset                                              25 ps
**outside part**                                          **779 ps**
inside part, worst of the eight (``u_slice2``)            245 ps
window for the budget                                     779 to 965 ps
**budget**                                                **890 ps**
budget in the slice's constraints now                     890 ps
margin to the outside part                                111 ps
margin to the inside part                                 75 ps
top path fitted over the eight placements                 79 ps + 1.91 ps/um
worst flat setup slack, slow corner                       +193 ps, ``u_slice7``
worst flat hold slack, fast corner                        +100 ps, ``u_slice0``
========================================================= =====================

The distance is measured to the gate in front of the credit register, which
stands near the port block's east edge level with the pin. The register itself
is 29 um farther from the pin of ``u_slice7``.


Events
~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice2``
distance from the pin to the event register               284 um
top path at that distance                                 706 ps
event register setup                                      43 ps
clock offset                                              29 ps
**outside part**                                          **778 ps**
inside part, worst of the eight (``u_slice0``)            307 ps
window for the budget                                     778 to 903 ps
**budget**                                                **820 ps**
budget in the slice's constraints now                     820 ps
margin to the outside part                                42 ps
margin to the inside part                                 83 ps
top path fitted over the eight placements                 403 ps + 0.62 ps/um
worst flat setup slack, slow corner                       +209 ps, ``u_slice7``
worst flat hold slack, fast corner                        +63 ps, ``u_slice4``
========================================================= =====================

A near placement comes within 6 ps of the worst, with 772 ps for
``u_slice4``. The pool-short registers of every slice stand at the south end
of the port block, between 28 and 34 um above the die's south edge, so the
pool-short bits of ``u_slice4`` run from its pins at 159 and 161 um down to
33 um, and their repeaters stand as far east as channel 1. The fitted line
therefore says little about the wire of this group.


Reset
~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice6``
distance from the reset register to the pin               318 um
top path at that distance                                 437 ps
reset register clock to output                            98 ps
clock offset                                              35 ps
**outside part**                                          **571 ps**
inside part, worst of the eight (``u_slice0``)            432 ps
window for the budget                                     571 to 778 ps
**budget**                                                **680 ps**
budget in the slice's constraints now                     680 ps
margin to the outside part                                109 ps
margin to the inside part                                 98 ps
top path fitted over the eight placements                 237 ps + 0.29 ps/um
worst flat setup slack, slow corner                       +210 ps, ``u_slice6``
worst flat hold slack, fast corner                        +102 ps, ``u_slice4``
========================================================= =====================

The inside part of the reset is the buffer tree that takes ``rst_n`` to every
flop of the slice, which is why it is the largest of all groups.


Check by instance
-----------------

The flat run measures, for every slice pin, the outside part of its worst
late path, clock offset included, and the inside part of the same path. The
tables give the worst of each group for each instance, in ps, at the slow
corner. Every inside part is at most the 1,210 ps less the budget, and every
outside part is at most the budget except the wake link's of ``u_slice7``
(773 ps against 760 ps).

Outside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 316     416   219         120     331    332
``u_slice1`` 803     737   449         203     555    492
``u_slice2`` 788     753   616         636     778    450
``u_slice3`` 812     737   694         751     727    490
``u_slice4`` 262     276   196         119     772    316
``u_slice5`` 564     664   445         573     582    500
``u_slice6`` 838     759   529         669     656    571
``u_slice7`` 832     773   525         779     713    425
budget       930     760   820         890     820    680
============ ======= ===== =========== ======= ====== =====

Inside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 232     303   327         236     307    432
``u_slice1`` 238     297   323         237     296    431
``u_slice2`` 241     295   323         245     290    431
``u_slice3`` 234     297   310         245     296    430
``u_slice4`` 235     300   324         236     284    432
``u_slice5`` 241     289   313         240     296    430
``u_slice6`` 239     306   316         243     287    429
``u_slice7`` 243     293   327         238     288    430
1,210 less   280     450   390         320     390    530
the budget
============ ======= ===== =========== ======= ====== =====

At the fast corner every outside and inside part is smaller than at the slow
corner. The minimum delays stay at 0. The flat hold slack of every group and
instance is positive at both corners in both modes, and is least for the
request link of ``u_slice0`` at the fast corner (+38 ps).

The figures are refreshed with the flat timing and bus plan commands
(``make flat-timing bus-plan``).
