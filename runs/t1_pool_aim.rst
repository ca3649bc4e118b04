Pool cases that keep their aim in every order
=============================================

The bench's pool cases drive a bank's waiter pool into chosen states: a hole
at a chosen entry just below live waiters, a full pool whose last spare is
entry 255, a full pool walked step by step, and a pool too short for one
chosen acquire. They reached those states only because the RTL performs a
bank's requests in the order in which they reach it. The interface
(Yuma-PLU interface, Ordering) leaves free the order of requests from
different ports, and of one port's requests to different quads, so a design
that reordered the spaced requests of these cases would have passed them
without reaching the states they aim at.

Each case now waits, before it sends the requests that build on a park,
until the bank has performed that park. Behind the parks it relies on, the
case sends a marker from the same port to the same quad, a release of tag
1000, which owns nothing. Requests of one port to one quad are performed in
accepting order, and every marker counts in ``NONOWNER_RELEASES``, so once
the counter read over AXI holds every marker, the parks ahead of the markers
have been performed. Grants are still waited for by their wakes. A model of
the waiter pool in the bench package applies the interface's allocation
rule (the lowest free entry, two for a new list) to the parks and pops in
the order so proven, and each case checks its aim against it.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - Free order it relied on
     - Order it now waits for, and its aim check
   * - ``pool_walk``
     - core 0 owning every pixel before cores 1 to 3 park, the cores in
       turn, and every park of a step before the last pixel's
     - core 0's grants, each core's parks, each step's parks and then the
       last pixel's park; no free entry after the setup and exactly one
       before each last park, in all eight banks
   * - ``pool_hole``
     - the fill ahead of quad z's waiters, the waiters in sending order, the
       new list ahead of the hand-over
     - the fill, each waiter and both waiters of the new list; the entries
       that the new list takes (224 and 229, 244 and 249, 244 and 246,
       12 and 14)
   * - ``pool_full``
     - every list parked before the hand-over, quad 31's last
     - the first 31 lists, then the last one; no free entry and the last
       spare at entry 255, in each of the three rounds
   * - ``pool_short_many``
     - core 3's parks and core 1's first park ahead of the other acquires
     - those parks; the short itself is read from ``POOL_SHORT_BANKS``
   * - ``pool_short_hold``
     - core 0's park and core 2's 31 parks ahead of the held acquire
     - those parks; 4 free entries against the held acquire's need of 6
   * - ``pool_short_twice``
     - the 32 fills ahead of the held acquires, the first one's retry ahead
       of the second
     - the fills and each retry; no free entry against each need of 8, in
       banks 5, 7 and 9

The random churn (``pool_churn``) relies on no order. Its bound counts every
accepted acquire's pixels as parked until their wakes, which holds the real
waiters in every order, so no bank can run short. It now checks that the
bound of every bank reached at least 248 entries (254 to 256 in this run).
The markers add requests to the hot-bank and error runs, and the waits
replace fixed delays, so these runs take 39,427 and 7,307 cycles, against
34,253 and 7,931 before.

A case that loses its aim is shown by ``make bench-aim-bad``, which runs the
hot-bank run with ``+aim_fault=pool_hole``. The last fill of each hole case
then parks after quad z's first waiter, an order that the bank may choose.
Every other check still passes, and the run fails on the aim alone:

.. code-block:: text

    rejected +aim_fault=pool_hole: MISS cycle 35229 (70458): pool hole lost its
    aim: quad z's oldest waiter freed entry 216 of bank 8, and the new list
    took 216 and 229, aimed at 224 and 229

The bench run in Verilator gives the same four misses and BENCH FAIL, and
the same run without the option passes in both simulators.

================================== ================ ================
Result                             Before (219bb58) After (5c02664)
================================== ================ ================
Bench runs passed, top             12 of 12         12 of 12
``ops_per_cycle``                  4.00             4.00
``acquire_grant_cycles``           8                8
``release_wake_cycles``            10               10
``random_ops_per_cycle``           3.87             3.87
``hot_bank_stall_pct``             86.28            86.28
Simulation time, all twelve runs   4.32 s           4.32 s
Top coverage, lines                100% (664)       100% (664)
Top coverage, branches             99.7% (296/297)  99.7% (296/297)
Slice bench and coverage           pass             pass
Slice mutants                      30 and 20        30 and 20
Top mutants                        30 and 20        30 and 20
================================== ================ ================

The figures come from the sign-off command's lock, design, bench and
coverage checks of the top, its bench and coverage checks of the slice (100%
of 375 lines and 174 branches), and its mutants checks of both levels. Each
level caught 30 of 30 mutants, and 20 of 20 in control logic (the top's
check took 9 minutes). The figures of the slice and of the mutants before the change
are those of run r6, whose bench is the one at 219bb58. The uncovered
branch of the top is the saturation arm of the counters' adder, as before.

A run outside the bench, with a probe of every bank's free map that the
bench itself may not read, found the pool model's count of free entries
equal to the RTL's at all 342 checks of the hot-bank and error runs, and the
set of entries in use equal wherever a case judges entries rather than
counts.

How close the churn's real pools come to full stays unchecked, since the
ports do not show it (the probe above saw 0 to 8 free entries at the
fullest, on this RTL only). Which of core 1's acquires is held in
``pool_short_many`` is still the bank's choice, as the case needs only some
held acquire. The markers rely on ``NONOWNER_RELEASES`` counting a release
only once its bank has performed it, which follows from the counter's
meaning but is not one of the interface's ordering rules. CI does not run
``make bench-aim-bad``.
