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
corner they lie between 32 and 42 ps for the inputs and between 18 and 26 ps
for the outputs. The top's registers are clocked slightly earlier than the
slices' registers there, with a mean arrival of 520.1 ps against 520.2 to
522.1 ps. The derates delay a launch from the top and advance a capture by
the top by more than that difference, so every offset is positive. The top
path grows with the distance between the top station and the pin, and a line
fitted to it over the eight placements shows how much of it is wire.

All figures come from run r9's final views, the flat timing of the routed
views of both levels with the extracted parasitics of each, at the slow
corner in the functional mode and with the clocks of both built trees. In
these views every top port has its buffer at the pin, and the routed top is
repaired to a setup margin of 15 ps. Hold is repaired to the margins given in
the Yuma-PLU plan, Repair margins, with 50 ps more at the top's outputs. The
SRAMs have a typical view only, derated by 10% each way, so paths through them
remain estimates. Figures are rounded to 1 ps, so a sum can differ from its
parts by 1 ps.


Request
~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice2``
distance from the link register to the pin                278 um
top path at that distance                                 755 ps
link register clock to output                             98 ps
clock offset                                              35 ps
**outside part**                                          **888 ps**
inside part, worst of the eight (``u_slice2``)            234 ps
window for the budget                                     888 to 976 ps
**budget**                                                **930 ps**
budget in the slice's constraints now                     930 ps
margin to the outside part                                42 ps
margin to the inside part                                 46 ps
top path fitted over the eight placements                 238 ps + 1.48 ps/um
worst flat setup slack, slow corner                       +137 ps, ``u_slice2``
worst flat hold slack, fast corner                        +34 ps, ``u_slice0``
========================================================= =====================

The slice input register takes ``req_data`` in every cycle and is qualified
by ``in_valid``, so ``req_valid`` drives no enable across it. Its bits stand
along the west edge, near the northwest corner and along the south edge, up
to 86 um inside the slice.

``u_slice2``, in the third column of the south row, is the worst placement,
22 ps ahead of ``u_slice7`` with 866 ps and 28 ps ahead of ``u_slice1`` with
860 ps. Its top path of 755 ps is the longest of the group, although its pin
is 278 um from the link register. That of ``u_slice7``, 407 um away, takes
730 ps, and that of ``u_slice1``, 149 um away, 732 ps. The inside part of
``u_slice2`` also sets the window's upper end.

Of all groups, the request link has the least margin on both sides, 42 ps to
the outside part and 46 ps to the inside part. The wake credit follows with
48 ps to the outside part of ``u_slice6``, and every other margin is 71 ps or
more.


Wake
~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice6``
distance from the pin to the top wake buffer              262 um
top path at that distance                                 714 ps
wake buffer setup                                         33 ps
clock offset                                              18 ps
**outside part**                                          **765 ps**
inside part, worst of the eight (``u_slice5``)            279 ps
window for the budget                                     765 to 931 ps
**budget**                                                **860 ps**
budget in the slice's constraints now                     860 ps
margin to the outside part                                95 ps
margin to the inside part                                 71 ps
top path fitted over the eight placements                 282 ps + 1.37 ps/um
worst flat setup slack, slow corner                       +189 ps, ``u_slice2``
worst flat hold slack, fast corner                        +73 ps, ``u_slice0``
========================================================= =====================

The top wake buffer writes its free entry in every cycle in which it is not
full, and ``wake_valid`` moves only the write index and the count. The link
therefore drives no enable of the buffer's 104 flops.

The wake budget holds in every placement. It is 95 ps above the outside part
of ``u_slice6``. ``u_slice2`` (764 ps), ``u_slice3`` (761 ps) and
``u_slice7`` (760 ps) follow within 5 ps of it. The budget is 71 ps below the
window's upper end, which the inside part of ``u_slice5`` sets.


Wake credit
~~~~~~~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice6``
distance from the credit register to the pin              249 um
top path at that distance                                 634 ps
credit register clock to output                           96 ps
clock offset                                              41 ps
**outside part**                                          **772 ps**
inside part, worst of the eight (``u_slice3``)            294 ps
window for the budget                                     772 to 916 ps
**budget**                                                **820 ps**
budget in the slice's constraints now                     820 ps
margin to the outside part                                48 ps
margin to the inside part                                 96 ps
top path fitted over the eight placements                 140 ps + 1.42 ps/um
worst flat setup slack, slow corner                       +162 ps, ``u_slice6``
worst flat hold slack, fast corner                        +52 ps, ``u_slice4``
========================================================= =====================


Request credit
~~~~~~~~~~~~~~

============================================================ =====================
Item                                                         Value
============================================================ =====================
worst placement                                              ``u_slice6``
distance from the pin to the credit register's input gate    235 um
top path at that distance                                    676 ps
credit register setup                                        30 ps
clock offset                                                 19 ps
**outside part**                                             **725 ps**
inside part, worst of the eight (``u_slice7``)               226 ps
window for the budget                                        725 to 984 ps
**budget**                                                   **890 ps**
budget in the slice's constraints now                        890 ps
margin to the outside part                                   165 ps
margin to the inside part                                    94 ps
top path fitted over the eight placements                    217 ps + 1.33 ps/um
worst flat setup slack, slow corner                          +279 ps, ``u_slice6``
worst flat hold slack, fast corner                           +85 ps, ``u_slice0``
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
top path at that distance                                 700 ps
event register setup                                      40 ps
clock offset                                              24 ps
**outside part**                                          **764 ps**
inside part, worst of the eight (``u_slice5``)            279 ps
window for the budget                                     764 to 931 ps
**budget**                                                **860 ps**
budget in the slice's constraints now                     860 ps
margin to the outside part                                96 ps
margin to the inside part                                 71 ps
top path fitted over the eight placements                 235 ps + 1.05 ps/um
worst flat setup slack, slow corner                       +225 ps, ``u_slice3``
worst flat hold slack, fast corner                        +80 ps, ``u_slice4``
========================================================= =====================

The events budget holds in every placement. It is 96 ps above the outside
part of ``u_slice7`` and 71 ps below the window's upper end, which the inside
part of ``u_slice5`` sets.

The top path of this group grows with the distance in all placements but one.
``u_slice5`` is 259 um from its event registers and has a top path of 607 ps,
more than ``u_slice2`` at 288 um with 583 ps and ``u_slice6`` at 369 um with
596 ps.


Reset
~~~~~

========================================================= =====================
Item                                                      Value
========================================================= =====================
worst placement                                           ``u_slice2``
distance from the reset register to the pin               358 um
top path at that distance                                 442 ps
reset register clock to output                            95 ps
clock offset                                              38 ps
**outside part**                                          **575 ps**
inside part, worst of the eight (``u_slice5``)            446 ps
window for the budget                                     575 to 764 ps
**budget**                                                **680 ps**
budget in the slice's constraints now                     680 ps
margin to the outside part                                105 ps
margin to the inside part                                 84 ps
top path fitted over the eight placements                 156 ps + 0.52 ps/um
worst flat setup slack, slow corner                       +194 ps, ``u_slice2``
worst flat hold slack, fast corner                        +106 ps, ``u_slice0``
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
``u_slice0`` 218     238   242         142     232    280
``u_slice1`` 860     722   694         581     528    466
``u_slice2`` 888     764   647         665     647    575
``u_slice3`` 840     761   698         715     707    420
``u_slice4`` 298     244   199         142     439    301
``u_slice5`` 788     688   536         576     672    444
``u_slice6`` 833     765   772         725     669    467
``u_slice7`` 866     760   748         518     764    514
budget       930     860   820         890     860    680
============ ======= ===== =========== ======= ====== =====

Inside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 229     272   275         196     270    442
``u_slice1`` 228     266   292         211     266    439
``u_slice2`` 234     273   288         206     263    441
``u_slice3`` 229     269   294         209     278    438
``u_slice4`` 226     266   286         197     265    445
``u_slice5`` 232     279   293         208     279    446
``u_slice6`` 227     271   277         206     274    441
``u_slice7`` 228     260   292         226     277    437
1,210 less   280     350   390         320     350    530
the budget
============ ======= ===== =========== ======= ====== =====

At the fast corner every outside and inside part is smaller than at the slow
corner. The minimum delays stay at 0. The flat hold slack of every group and
instance is positive at both corners in both modes, and is least for the
request link of ``u_slice0`` at the fast corner (+34 ps).

The figures are refreshed with the flat timing and bus plan commands
(``make flat-timing bus-plan``).


Grade 900
---------

Grade 900 keeps release 1.0's slice outline, pins and placements, and leaves
1,071 ps after the setup uncertainty at its 1.111 ns period. Its budgets give
each slice its worst inside part of release 1.0 with 25 to 37 ps to spare,
and the top the rest. The grade's top layout times the top side of every link
against these figures at the slice pin (Yuma-PLU plan, Grade 900), so the
outside part of each placement is held to the budget itself and not to what
the slice's view leaves.

============== ========= ============= ============= ============== =============
Group          Budget    Worst outside Margin        Worst inside   Margin
============== ========= ============= ============= ============== =============
request        800 ps    726 ps        74 ps         201 ps         70 ps
wake           760 ps    589 ps        171 ps        254 ps         57 ps
wake credit    750 ps    626 ps        124 ps        235 ps         86 ps
request credit 820 ps    373 ps        447 ps        183 ps         68 ps
events         760 ps    582 ps        178 ps        240 ps         71 ps
reset          600 ps    505 ps        95 ps         344 ps         127 ps
============== ========= ============= ============= ============== =============

Every budget holds in all eight placements with at least 57 ps on each side.
The figures come from run g4, flat timing of the grade's routed views of both
levels with their extracted parasitics at the slow corner in the functional
mode, with the clocks of both built trees. The request link's top path grows
by 1.22 ps a micron from 147 ps at the port block's edge, against 1.48 ps a
micron from 238 ps in release 1.0, because the grade's top repeats its links
with ``BUFx4`` and stronger cells only. The tables below give the worst of
each group for each instance, in ps, in the same run.

Outside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 234     305   225         248     249    339
``u_slice1`` 588     394   519         298     323    505
``u_slice2`` 726     556   626         314     508    370
``u_slice3`` 694     566   589         362     518    420
``u_slice4`` 283     323   220         197     284    326
``u_slice5`` 600     470   478         361     360    466
``u_slice6`` 658     559   580         310     582    430
``u_slice7`` 704     589   607         373     542    452
budget       800     760   750         820     760    600
============ ======= ===== =========== ======= ====== =====

Inside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 192     227   230         166     213    340
``u_slice1`` 190     236   228         183     226    342
``u_slice2`` 198     254   233         168     210    342
``u_slice3`` 197     254   232         183     226    342
``u_slice4`` 192     229   230         171     240    344
``u_slice5`` 193     224   228         168     224    341
``u_slice6`` 191     251   229         168     209    341
``u_slice7`` 201     254   235         183     224    341
1,071 less   271     311   321         251     311    471
============ ======= ===== =========== ======= ====== =====

At the fast corner the least hold slack of a link is +37.8 ps, on the request
link of ``u_slice3``. The grade's figures are refreshed with ``make GRADE=900
flat-timing bus-plan``.

Release 1.3
-----------

The base keeps release 1.0's slice outline, pins, placements and budgets, at
1.25 ns. Its top layout times the top side of every link against these
budgets at the slice pin, as grade 900's does (Yuma-PLU plan, Release 1.3:
the tape-out base), so the outside part of each placement is held to the
budget itself.

============== ========= ============= ============= ============== =============
Group          Budget    Worst outside Margin        Worst inside   Margin
============== ========= ============= ============= ============== =============
request        930 ps    801 ps        129 ps        196 ps         84 ps
wake           860 ps    788 ps        72 ps         288 ps         62 ps
wake credit    820 ps    669 ps        151 ps        294 ps         96 ps
request credit 890 ps    637 ps        253 ps        216 ps         104 ps
events         860 ps    607 ps        253 ps        282 ps         68 ps
reset          680 ps    536 ps        144 ps        397 ps         133 ps
============== ========= ============= ============= ============== =============

Every budget holds in all eight placements with at least 62 ps on each side.
The figures come from run b1, flat timing of the base's routed views of both
levels with their extracted parasitics at the slow corner in the functional
mode, with the clocks of both built trees. The request link's worst outside
part is 801 ps, 129 ps below its budget of 930 ps, where release 1.0's top,
whose repair met the slice's real input path and not the budget, left 888 ps
and 42 ps. The tables below give the worst of each group for each instance,
in ps, in the same run.

Outside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 223     428   259         214     243    338
``u_slice1`` 690     463   531         286     418    536
``u_slice2`` 784     626   571         565     496    491
``u_slice3`` 780     629   549         637     607    461
``u_slice4`` 276     319   210         218     415    336
``u_slice5`` 776     598   553         386     555    500
``u_slice6`` 801     788   669         627     532    400
``u_slice7`` 792     628   661         559     598    447
budget       930     860   820         890     860    680
============ ======= ===== =========== ======= ====== =====

Inside parts:

============ ======= ===== =========== ======= ====== =====
Instance     Request Wake  Wake credit Request Events Reset
                                       credit
============ ======= ===== =========== ======= ====== =====
``u_slice0`` 186     269   287         183     264    392
``u_slice1`` 195     273   292         211     262    390
``u_slice2`` 192     271   293         216     279    391
``u_slice3`` 191     277   287         185     282    391
``u_slice4`` 187     262   287         180     266    394
``u_slice5`` 196     283   293         199     273    391
``u_slice6`` 196     288   287         216     282    390
``u_slice7`` 192     279   294         214     280    397
1,210 less   280     350   390         320     350    530
============ ======= ===== =========== ======= ====== =====

At the fast corner the least hold slack of a link is +23.9 ps, on the
request link of ``u_slice0``. The base's figures are refreshed with ``make
VARIANT=spare flat-timing bus-plan``.
