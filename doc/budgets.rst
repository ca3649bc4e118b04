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
those of the wake link and the events, which are open misses (see Wake and
Events). Each table gives the margin on both sides, which is the budget less
the worst outside part and the window's upper end less the budget. A negative
margin means that the budget does not hold in every placement.

The clock offsets lie between 23 and 34 ps, with the 5% derates of the clock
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
worst placement                                           ``u_slice3``
distance from the link register to the pin                395 um
top path at that distance                                 703 ps
link register clock to output                             104 ps
clock offset                                              32 ps
**outside part**                                          **839 ps**
inside part, worst of the eight (``u_slice2``)            242 ps
window for the budget                                     839 to 968 ps
**budget**                                                **930 ps**
budget in the slice's constraints now                     930 ps
margin to the outside part                                91 ps
margin to the inside part                                 38 ps
top path fitted over the eight placements                 226 ps + 1.41 ps/um
worst flat setup slack, slow corner                       +174 ps, ``u_slice7``
worst flat hold slack, fast corner                        +37 ps, ``u_slice0``
========================================================= ====================

The slice input register takes ``req_data`` in every cycle and is qualified
by ``in_valid``, so ``req_valid`` drives no enable across it. Most of its bits
stand along the west edge and the rest along the south edge, up to 83 um
inside the slice.

The western ``u_slice1`` follows the worst placement within 6 ps, with
833 ps, and the eastern ``u_slice7`` has 828 ps.


Wake
~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice7``
distance from the pin to the top wake buffer              380 um
top path at that distance                                 752 ps
wake buffer setup                                         30 ps
clock offset                                              24 ps
**outside part**                                          **806 ps**
inside part, worst of the eight (``u_slice0``)            303 ps
window for the budget                                     806 to 907 ps
**budget**                                                **760 ps**
budget in the slice's constraints now                     760 ps
margin to the outside part                                -46 ps
margin to the inside part                                 147 ps
top path fitted over the eight placements                 364 ps + 1.17 ps/um
worst flat setup slack, slow corner                       +153 ps, ``u_slice7``
worst flat hold slack, fast corner                        +96 ps, ``u_slice4``
========================================================= =====================

The top wake buffer writes its free entry in every cycle in which it is not
full, and ``wake_valid`` moves only the write index and the count. The link
therefore drives no enable of the buffer's 104 flops.

The wake budget does not hold in every placement, and this miss is open. The
outside part of ``u_slice7`` is 46 ps over the budget, and three more
instances are over it, ``u_slice2`` with 780 ps, ``u_slice3`` with 772 ps and
``u_slice1`` with 766 ps, while ``u_slice6`` stays under it with 749 ps. The
flat timing still meets setup on this link, because the slice's inside part
leaves room in the cycle. A budget of 860 ps would sit in the middle of the
window (806 to 907 ps). A new budget means closing the slice again and laying
out the top again with it. That was not done in this run, so the views
described here keep the budget of 760 ps.


Wake credit
~~~~~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice7``
distance from the credit register to the pin              360 um
top path at that distance                                 547 ps
credit register clock to output                           108 ps
clock offset                                              33 ps
**outside part**                                          **688 ps**
inside part, worst of the eight (``u_slice0``)            326 ps
window for the budget                                     688 to 884 ps
**budget**                                                **820 ps**
budget in the slice's constraints now                     820 ps
margin to the outside part                                132 ps
margin to the inside part                                 64 ps
top path fitted over the eight placements                 64 ps + 1.39 ps/um
worst flat setup slack, slow corner                       +206 ps, ``u_slice7``
worst flat hold slack, fast corner                        +65 ps, ``u_slice4``
========================================================= =====================


Request credit
~~~~~~~~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice6``
distance from the pin to the credit register's input gate 235 um
top path at that distance                                 703 ps
credit register setup                                     30 ps
clock offset                                              26 ps
**outside part**                                          **759 ps**
inside part, worst of the eight (``u_slice3``)            247 ps
window for the budget                                     759 to 963 ps
**budget**                                                **890 ps**
budget in the slice's constraints now                     890 ps
margin to the outside part                                131 ps
margin to the inside part                                 73 ps
top path fitted over the eight placements                 58 ps + 1.62 ps/um
worst flat setup slack, slow corner                       +208 ps, ``u_slice6``
worst flat hold slack, fast corner                        +100 ps, ``u_slice0``
========================================================= =====================

The distance is measured to the gate in front of the credit register, which
stands near the port block's east edge level with the pin. The register itself
is 3 um farther from the pin of ``u_slice6``.


Events
~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice6``
distance from the pin to the event register               364 um
top path at that distance                                 748 ps
event register setup                                      43 ps
clock offset                                              30 ps
**outside part**                                          **821 ps**
inside part, worst of the eight (``u_slice0``)            305 ps
window for the budget                                     821 to 905 ps
**budget**                                                **820 ps**
budget in the slice's constraints now                     820 ps
margin to the outside part                                -1 ps
margin to the inside part                                 85 ps
top path fitted over the eight placements                 412 ps + 0.64 ps/um
worst flat setup slack, slow corner                       +180 ps, ``u_slice6``
worst flat hold slack, fast corner                        +87 ps, ``u_slice4``
========================================================= =====================

The events budget does not hold in every placement either, and this miss is
open. The outside part of ``u_slice6`` is 1 ps over the budget. It is the only
instance over it, and the next is ``u_slice2`` with 745 ps. The flat timing
still meets setup on this link, because the slice's inside part leaves room in
the cycle. A budget of 860 ps would sit in the middle of the window (821 to
905 ps). As for the wake link, a new budget means closing the slice and laying
out the top again, which was not done in this run, so the views keep the
budget of 820 ps.

The worst bit is a pool-short bit. The pool-short registers of every slice
stand at the south end of the port block, between 28 and 34 um above the
die's south edge, so the pool-short bits of ``u_slice6`` run from its pins
at 159 and 161 um down to 29 and 31 um. The fitted line therefore says
little about the wire of this group.


Reset
~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice6``
distance from the reset register to the pin               318 um
top path at that distance                                 440 ps
reset register clock to output                            103 ps
clock offset                                              33 ps
**outside part**                                          **576 ps**
inside part, worst of the eight (``u_slice5``)            432 ps
window for the budget                                     576 to 778 ps
**budget**                                                **680 ps**
budget in the slice's constraints now                     680 ps
margin to the outside part                                104 ps
margin to the inside part                                 98 ps
top path fitted over the eight placements                 235 ps + 0.34 ps/um
worst flat setup slack, slow corner                       +203 ps, ``u_slice6``
worst flat hold slack, fast corner                        +96 ps, ``u_slice0``
========================================================= =====================

The inside part of the reset is the buffer tree that takes ``rst_n`` to every
flop of the slice, which is why it is the largest of all groups.


Check by instance
-----------------

The flat run measures, for every slice pin, the outside part of its worst
late path, clock offset included, and the inside part of the same path. The
tables give the worst of each group for each instance, in ps, at the slow
corner. Every inside part is at most the 1,210 ps less the budget, and every
outside part is at most the budget except those of the wake link for
``u_slice1``, ``u_slice2``, ``u_slice3`` and ``u_slice7`` (up to 806 ps
against 760 ps) and that of the events for ``u_slice6`` (821 ps against
820 ps).

Outside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 306     427   203         118     353    317
``u_slice1`` 833     766   447         213     657    564
``u_slice2`` 806     780   558         703     745    367
``u_slice3`` 839     772   688         651     680    449
``u_slice4`` 262     292   186         169     722    354
``u_slice5`` 602     680   396         142     549    498
``u_slice6`` 803     749   557         759     821    576
``u_slice7`` 828     806   688         509     684    544
budget       930     760   820         890     820    680
============ ======= ===== =========== ======= ====== =====

Inside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 232     303   326         235     305    430
``u_slice1`` 237     296   324         237     297    431
``u_slice2`` 242     294   322         245     290    431
``u_slice3`` 238     299   312         247     304    429
``u_slice4`` 237     300   323         236     283    431
``u_slice5`` 238     289   324         240     293    432
``u_slice6`` 239     303   316         243     287    431
``u_slice7`` 240     283   316         239     296    430
1,210 less   280     450   390         320     390    530
the budget
============ ======= ===== =========== ======= ====== =====

At the fast corner every outside and inside part is smaller than at the slow
corner. The minimum delays stay at 0. The flat hold slack of every group and
instance is positive at both corners in both modes, and is least for the
request link of ``u_slice0`` at the fast corner (+37 ps).

The figures are refreshed with the flat timing and bus plan commands
(``make flat-timing bus-plan``).
