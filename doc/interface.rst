Yuma-PLU interface
==================

Yuma-PLU is the pixel-ownership lock unit of one graphics processing cluster.
Four shader cores send it acquire and release requests for 2x2-pixel quads.
For every pixel of a 128x128-pixel screen region the unit records which
fragment owns it and which fragments wait for it, and it sends a wake to a core
when one of its fragments is granted a pixel. The top level ``yuma_plu``
contains the shared port logic and eight instances of the lock slice
``plu_slice`` (``u_slice0`` to ``u_slice7``), each with two banks. A control
slave on AXI4-Lite sets the region origin and reads status.

This document specifies what is seen at the ports and registers of both levels.
It holds for releases 1.0 to 1.4. Releases 1.0 and 1.1 differ only in one
control register (`Release 1.1`_), releases 1.2 and 1.3 are release 1.1's
design, and release 1.4 adds one flag and one field (`Release 1.4`_). Widths, op codes and packed structures are defined in the
shared package ``plu_pkg``, and the bit positions given here are those of that
package.


Top-level ports
---------------

The main clock ``clk`` has a period of 1.25 ns in releases 1.0 and 1.1, and of
1.111 ns in release 1.2, whose ports and behaviour are release 1.1's. The AXI
clock ``axi_clk`` is made inside the unit (see `Clocks`_) and is not a port.
Request and wake ports are numbered by core, and ``N`` stands for 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - High in every ``clk`` cycle whose closing edge is an AXI edge
   * - ``reqN_valid``
     - in
     - 1
     - ``clk``
     - Core N presents a request
   * - ``reqN_ready``
     - out
     - 1
     - ``clk``
     - The unit can take a request from core N
   * - ``reqN_data``
     - in
     - 48
     - ``clk``
     - Request (`Core request`_)
   * - ``wakeN_valid``
     - out
     - 1
     - ``clk``
     - A wake for core N is presented in this cycle
   * - ``wakeN_data``
     - out
     - 24
     - ``clk``
     - Wake (`Wake`_)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes, used by ``ORIGIN`` only
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Read response
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, reset bypass
   * - ``scan_in``
     - in
     - 36
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - ``clk``
     - Scan chain outputs, low in the RTL


Slice ports
-----------

The slice ``plu_slice`` has one request link from the top and one wake link to
the top. Its reset is synchronous and comes from a register in the top. Every
port is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - A request is on ``req_data`` in this cycle
   * - ``req_data``
     - in
     - 36
     - Slice request (`Slice request and slice wake`_)
   * - ``req_credit``
     - out
     - 1
     - One queue credit returned to the top
   * - ``wake_valid``
     - out
     - 1
     - A wake is on ``wake_data`` in this cycle
   * - ``wake_data``
     - out
     - 26
     - Slice wake
   * - ``wake_credit``
     - in
     - 1
     - One wake buffer entry freed in the top
   * - ``evt_nonowner``
     - out
     - 2
     - Bit b pulses once for each release in bank b that counts as a
       non-owner release
   * - ``evt_pool_short``
     - out
     - 2
     - Bit b pulses when bank b finds its oldest acquire short of waiter
       entries
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, low in the RTL

Slice s receives ``scan_in[4s+3:4s]`` and drives ``scan_out[4s+3:4s]`` of the
top. Bits 35 to 32 belong to the top's own chains.


Encodings
---------

Core request
~~~~~~~~~~~~

======= ======== ===================================================
Bits    Field    Meaning
======= ======== ===================================================
47:46   op       Operation code
45:35   quad_y   Quad row on the screen
34:24   quad_x   Quad column on the screen
23:20   mask     Pixel mask, bit i selects pixel i of the quad
19:10   warp     Warp to re-arm when a pixel is granted
9:0     tag      Fragment tag, the core's quad slot for the fragment
======= ======== ===================================================

==== ========= ==========================================================
op   Name      Handling
==== ========= ==========================================================
00   illegal   Accepted, dropped at the port and counted in ``ILLEGAL_OPS``
01   acquire   Takes the selected pixels or waits for them
10   release   Gives up the selected pixels
11   illegal   Accepted, dropped at the port and counted in ``ILLEGAL_OPS``
==== ========= ==========================================================

An illegal request never reaches a slice and is not checked against the
region. The owner of a pixel is the pair (core, tag), where the core is the
number of the port that accepted the acquire.

Wake
~~~~

======= ======= ================================================
Bits    Field   Meaning
======= ======= ================================================
23:14   warp    Warp of the granted acquire
13:4    tag     Tag of the granted acquire
3:0     mask    Pixels granted by this wake
======= ======= ================================================

Slice request and slice wake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice request is 36 bits and the slice wake 26 bits.

======= =========== ==========================================
Bits    Field       Meaning
======= =========== ==========================================
35      acquire     1 for an acquire, 0 for a release
34      bank        Bank within the slice
33:26   address     State word address within the bank
25:22   mask        Pixel mask
21:20   core        Port that accepted the request
19:10   warp        Warp
9:0     tag         Tag
======= =========== ==========================================

======= =========== ==========================================
Bits    Field       Meaning
======= =========== ==========================================
25:24   core        Core that receives the wake
23:0    wake        Wake as sent to the core
======= =========== ==========================================


Address mapping
---------------

A quad maps to a slice, a bank within the slice and a word within the bank
from the low six bits of its coordinates, ``ox = quad_x[5:0]`` and
``oy = quad_y[5:0]``. The region origin takes no part in the mapping.

============== =========================================
Output         Equation
============== =========================================
``slice[0]``   ``ox[0] ^ oy[1] ^ oy[4]``
``slice[1]``   ``ox[1] ^ oy[0] ^ ox[4]``
``slice[2]``   ``oy[1] ^ ox[2] ^ oy[2] ^ ox[5] ^ oy[5]``
``bank``       ``oy[0] ^ ox[3] ^ oy[3]``
``address``    ``{oy[5:2], ox[5:2]}``
============== =========================================

The bank number is ``2*slice + bank`` (0 to 15), and slice s is ``u_slice<s>``.
The map from (ox, oy) to (bank number, address) is a bijection between the
4,096 quads of a 64x64-quad block and the 16 banks of 256 words. Any 64x64-quad
window, aligned or not, therefore gives every quad its own word. Quads whose
coordinates agree in the low six bits share a word and are the same quad to the
lock.

The map spreads neighbouring quads as follows. A block or run is aligned when
its first coordinate is a multiple of its size.

======================================================== ======================
Set of quads                                             Reaches
======================================================== ======================
aligned 2x2 block                                        4 slices
aligned run of 8 along a row or a column                 8 slices
aligned 4x4 block                                        16 banks
aligned run of 16 along a row or a column                16 banks
one position in 4 adjacent 16x16 tiles along x or y      4 slices
======================================================== ======================

Unaligned sets can share a slice or a bank. An unaligned 2x2 block can reach
only 2 slices, and an unaligned 4x4 block only 8 banks.

Region check
~~~~~~~~~~~~

A request is outside the region when ``(quad_x - origin_x) mod 2048 >= 64`` or
``(quad_y - origin_y) mod 2048 >= 64``, with the origin taken from
``ORIGIN``. An outside request is processed like any other at its
``(ox, oy)`` and increments ``REGION_MISSES``. Rewriting ``ORIGIN`` while
locks are held or waiters are parked changes the counting only.


Lock semantics
--------------

Each bank performs its operations one at a time, and the rules below apply per
pixel in the order in which the operations reach the bank.

An acquire by core c with tag t, warp w and mask m treats each pixel i of m as
follows:

* A free pixel is taken and its owner becomes (c, t).
* A pixel already held by (c, t) counts as taken and is left unchanged, so a
  fragment never waits on itself.
* A pixel held by another owner is parked at the tail of the pixel's waiter
  list.

When at least one pixel is taken, exactly one wake {w, t, taken} goes to core c,
where taken holds the pixels taken by this acquire. When no pixel is taken, no
wake is sent. Every parked pixel is granted later by a wake of its own.

A release by core c with tag t and mask m treats each pixel i of m as follows:

* A pixel owned by (c, t) with no waiter becomes free.
* A pixel owned by (c, t) with waiters passes to the head waiter (c2, t2, w2),
  which leaves the list and becomes the owner. Core c2 receives the wake
  {w2, t2, 1 << i}.
* A pixel not owned by (c, t) is left unchanged.

A release with at least one pixel of m not owned by (c, t) increments
``NONOWNER_RELEASES`` once. Under the core rules a release never sends a wake
to the releasing fragment. A fragment that breaks them by acquiring a pixel it
already waits for parks twice, and its own release of that pixel then wakes it.

Wakes are never merged. Each woken waiter receives its own wake with a one-hot
mask, even when one release hands several pixels to one fragment, and the
wakes of one release leave the bank in pixel order 0 to 3.

An operation with mask 0 occupies its bank for two cycles, changes no state and
sends no wake. A release with mask 0 is not a non-owner release.

Waiter lists
~~~~~~~~~~~~

Each bank holds its lock state in a 256x128 SRAM, one word a quad, and its
waiter entries in a 256x34 SRAM. Pixel i occupies bits 32i+31 to 32i of the
state word. The SRAM contents are not visible at any port, but the reference
model keeps the same fields.

======= ============ ===============================================
Bits    Field        Meaning
======= ============ ===============================================
0       held         The pixel has an owner
2:1     owner_core   Owner's core
12:3    owner_tag    Owner's tag
20:13   head         Entry of the first waiter
28:21   tail         Spare entry at the end of the list
29      list_valid   The list has at least one waiter
31:30   reserved     Written as zero
======= ============ ===============================================

======= ============ ===============================================
Bits    Field        Meaning
======= ============ ===============================================
9:0     tag          Waiter's tag
19:10   warp         Waiter's warp
21:20   core         Waiter's core
29:22   next         Next entry in the list
33:30   reserved     Written as zero
======= ============ ===============================================

A list that holds waiters always ends in an allocated spare entry, and ``tail``
points at it. The first park on an empty list allocates two entries, the
waiter and the spare, and points ``head`` at the waiter. A later park writes
the waiter into the spare at ``tail`` with ``next`` set to a newly allocated
spare and moves ``tail`` there. Popping the head frees its entry. When the
popped entry's ``next`` equals ``tail``, the spare is freed as well and
``list_valid`` clears. Releases never allocate.

Each bank has a free map of 256 flops, 1 for a free entry, and every entry is
free after reset. An allocation takes the lowest free entry, and two
allocations in one operation take the two lowest.

A bank's pool of 256 entries holds at least 128 parked pixels, when every list
has one waiter, and up to 255 when all wait on one pixel. Under the 8-acquire
rule (`Core rules`_) four cores park at most 4 x 8 x 4 = 128 pixels in one
bank, which need at most 256 entries, so a bank never runs short.

Waiters of one pixel are granted in the order in which they parked.


Request and wake protocol
-------------------------

A request is transferred at a ``clk`` edge at which ``reqN_valid`` and
``reqN_ready`` are both high. This cycle is the accepting cycle. The wake port
has no ready. A wake is delivered in every cycle in which ``wakeN_valid`` is
high, and each port delivers at most one wake a cycle.

Core rules
~~~~~~~~~~

A core connected to a request port must keep these rules:

* Once ``reqN_valid`` is high, the core keeps it high and ``reqN_data``
  unchanged until the request is accepted.
* A core keeps at most 8 acquires outstanding whose pixels are not all
  granted. An acquire is outstanding from its accepting cycle until wakes for
  every pixel of its mask have been delivered. An acquire with mask 0 is never
  outstanding.
* A core does not reuse a tag for a new fragment while the old fragment owns or
  waits for any pixel.
* A fragment does not acquire a pixel that it already waits for.
* A core takes every wake in the cycle it is presented.

A core that breaks the 8-acquire rule can exhaust a bank's pool
(`Waiter pool short`_). The unit stays live as long as the owners keep
releasing, provided no release is sent behind an acquire of its own port that
waits for the short bank.

Flow control
~~~~~~~~~~~~

Each request port has a two-entry skid buffer, and ``reqN_ready`` is a
register that shows whether the buffer can take a request. From the skid
buffer a request moves into the link buffer of its slice. Every slice has a
link buffer of 4 entries (``LINK_BUFFER_DEPTH``) in the top, which admits up
to one request from each port in a cycle and sends one request a cycle over the
link whenever it holds one, in first-in first-out order. An empty link buffer passes a request
straight to the link.

In every cycle the link buffer takes the offering ports in port order, starting
at a rotating pointer. A port is admitted when a place is free and the credit
that its request needs remains after the ports admitted ahead of it. A port
that is refused is passed over, and the ports after it can still be admitted.
The pointer then moves to the port after the last one admitted. While it has
the credit it needs, a waiting port is passed over at most three times. An
acquire has no such bound while releases of other ports keep 2 or fewer credits
free, and waits as long as they do.

The top holds a credit counter for every slice queue, from 0 to
``SLICE_QUEUE_DEPTH``. A request takes its credit when it is admitted into the
link buffer, so every entry of the link buffer already holds a place in the
queue. An acquire is admitted only while more than 2 credits
(``ACQUIRE_CREDIT_RESERVE``) remain after the requests admitted ahead of it in
the same cycle, and a release only while at least one remains, which keeps
room in the queue for releases. A request that is not admitted waits in its
port's skid buffer, so an acquire that waits for credit never holds up a
request of another port.

After its reset ends, each bank of a slice writes zero to its 256 state words.
When both banks are done, the slice pulses ``req_credit`` in
``SLICE_QUEUE_DEPTH`` consecutive cycles. After that it pulses ``req_credit``
once for every request that leaves its queue or bypasses it.

The request ports hold ``reqN_ready`` low while the main domain is in reset and
until every credit counter is full after it. From then on ``reqN_ready``
follows the skid buffer's room alone. The wait is about 280 cycles
(``SLICE_QUEUE_DEPTH`` = 16), and the testbench must wait for ready rather than
count cycles.

A slice sends at most one wake a cycle and only while it holds a wake credit.
Its wake credit counter resets to 4 (``WAKE_BUFFER_DEPTH``), and the top pulses
``wake_credit`` each time an entry leaves that slice's wake buffer. Each bank
has 8 entries of its slice's wake buffer, which holds 16. A bank reads an
operation only while at least 4 of its entries are free. It reserves 1 entry
for an acquire and 1 for each pixel in the mask of a release, and a release
frees the entries it did not use when it writes its state word. An entry in use
is freed when its wake leaves the slice. No wake is ever dropped, and an
operation read in the cycle after another one is never held back for wake room
unless wakes made earlier by the bank are still waiting in the buffer. In the top, every core port chooses in
round-robin order among the slice wake buffers whose oldest entry is for that
core.


Ordering
--------

Requests from one port to one quad are performed in the order in which the port
accepted them. Operations from different ports meet at the bank in an order
that the unit does not fix, and the state and wakes are those of the serial
order in which the bank performed them. An operation whose wake has been
delivered was performed before every request accepted after that wake.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - One port, one quad, any spacing
     - Performed in accepting order.
   * - One port, different quads
     - Free. Quads in different banks can be performed out of order.
   * - Different ports, one quad, same accepting cycle
     - Free. Requests that reach the link buffer in the same cycle are
       written in rotating order from the pointer.
   * - Different ports, one quad, different accepting cycles
     - Free. The later request can reach the bank first.
   * - Waiters of one pixel
     - Granted in parking order.
   * - Wakes of one release
     - One wake per woken waiter, never merged, produced in pixel order.
   * - Wakes from one slice to one core
     - Delivered in the order the slice produced them.
   * - Wakes from different slices to one core
     - Interleaved by round-robin among the slice wake buffers. The order is
       free.
   * - Several ports offering to one full link buffer
     - Served in rotating order. While it has the credit it needs, no port is
       passed over more than three times.
   * - Acquire short of waiter entries
     - See `Waiter pool short`_.
   * - ``ORIGIN`` write and requests in flight
     - ``ORIGIN`` takes its new value no later than the write response. A
       request accepted before the response may be checked against either
       value if it is still in its port's skid buffer when ``ORIGIN``
       changes.
   * - A read and a write of one register whose responses are raised at the
       same edge
     - The read returns the value before the write.
   * - Counter clear and increment in the same cycle
     - The clear wins, and the increments of that cycle are lost.
   * - Sticky flag set and clear in the same cycle
     - The set wins.
   * - Illegal request and ``ILLEGAL_OPS`` clear in the same cycle
     - The clear wins in ``ILLEGAL_OPS``, and the request is not counted. In
       release 1.4 the request still sets ``STATUS.ILLEGAL_OP`` at that edge
       (`Release 1.4`_).


Waiter pool short
-----------------

A bank whose oldest acquire needs more waiter entries than are free does not
perform it. The need is the sum, over the pixels of the mask that are held by
another owner, of 1 when the pixel's list holds waiters and 2 when it does not.
The bank then:

* pulses its bit of ``evt_pool_short``, which sets that bank's bit of
  ``POOL_SHORT_BANKS`` and ``STATUS.POOL_SHORT`` and, in release 1.1, counts in
  ``POOL_SHORT_EVENTS``,
* keeps the acquire as its oldest entry and performs no other acquire,
* performs its oldest release that no older queued request of the same port to
  the same quad precedes, so the per-port, per-quad order holds,
* tries the acquire again, before any other request, after each release it
  completes (a release of pixels that the releasing fragment does not own
  included), and a release that it has already read by then shares that
  attempt, so releases that arrive back to back make one attempt for every two.

The held acquire waits in a register of the bank, out of the queue, and its
credit returned when it left the queue.

Because an acquire that lacks credit waits in its port's skid buffer, the
acquire credit reserve keeps releases of other ports flowing into the queue,
unless releases queued behind acquires of their own port for the short bank
take the last credits. The slice, both banks, then stops until a main reset. A
core that breaks the rule can stall its own later requests: its release of the
held quad waits behind the held acquire, and every request of its port waits
behind an acquire that lacks credit. The other bank keeps performing what it
has queued, but its new acquires also wait while 2 or fewer of the slice's
credits remain.


Latency and throughput
----------------------

Latency is counted with no other traffic. The accepting cycle is cycle 0, and
the latency is the number of the cycle in which the wake is valid at the core's
port. The figures hold for every bank, the farthest included.

======================================================== ======= =======
Path                                                     Cycles  Limit
======================================================== ======= =======
acquire to grant                                         8       14
release to the first waiter's wake                       10      17
release to the fourth waiter's wake, four-pixel release  13      17
======================================================== ======= =======

A bank completes one read-modify-write every two cycles, the same quad
included, on a stream of operations that arrive back to back. An operation
that parks k pixels, or a release that wakes k waiters, occupies its bank for
at most 2 + 2k cycles in such a stream. When operation A is read at edge t and
a same-quad operation B at t+1, B's state word is written no later than
t + 3 + 2kA + 2kB. An operation that arrives on its own two cycles after an
operation with k = 0 is read one cycle later than in a stream.

The unit sustains 4 requests a cycle, one on every port, on this workload. Core
c streams over its own aligned 16x16-quad tile, whose corner is at quad
(16c, 0) with ``ORIGIN`` at 0. It visits the 256 quads in raster order with x
fastest, and for each quad it sends an acquire with mask 1111 and then a
release with the same tag. Tag and warp are the quad's index in the tile. The
four cores start in the same cycle, and each presents its next request in the
cycle after its last one was accepted. The rate is the number of requests
accepted on the four ports divided by the cycles from the first accepting cycle
to the last, both included. Under the 8-acquire rule a port sending only
acquires reaches at most 8 in 9 cycles (0.89 a cycle), so that mix is not the
throughput workload.


Clocks
------

``axi_clk`` is ``clk`` passed through a clock gate whose enable is a toggle
flop on ``clk``, so it has half the frequency of ``clk`` and rises with it. The
toggle's value in cycle n says whether the ``clk`` edge that closes cycle n is
an AXI edge. The AXI ports are timed on ``axi_clk``.

The cluster drives ``axi_phase`` high in each ``clk`` cycle whose closing edge
is one of its AXI edges and low in the others. While the AXI domain is in
reset, a rise of ``axi_phase`` (low in cycle n-1, high in cycle n) loads the
toggle so that the edge closing cycle n+2 is an AXI edge and the edge closing
cycle n+1 is not. In every other cycle the toggle alternates. A stuck
``axi_phase``, high or low, leaves the toggle alternating, and ``axi_clk`` never
stops.

After the AXI reset ends the toggle only alternates. Every cycle in which the
AXI domain is out of reset and ``axi_phase`` differs from the toggle sets
``STATUS.PHASE_MISMATCH`` at the edge that closes the next cycle, and the
period of ``axi_clk`` does not change. Because the AXI reset takes effect 2 to
3 cycles after ``axi_rst_n`` falls (`Resets`_), a mismatch in those cycles
also sets the flag.

The toggle has no reset, because clearing it would stop ``axi_clk``. Its phase
is unknown at power-up until the first rise of ``axi_phase`` while
``axi_rst_n`` is asserted, so the cluster must give one such rise during its
power-up AXI reset. The edges still alternate without it.


Resets
------

Both resets are asserted asynchronously at the pin and act synchronously
inside. Each pin passes through a synchronizer of two flops with asynchronous
clear and then through two ordinary flops on ``clk``, whose output drives every
synchronous reset and the toggle's phase load. A reset takes effect in the top
2 to 3 ``clk`` cycles after its pin falls, and its release takes effect 4 to 5
cycles after the pin rises. The range covers the position of the pin's edge
within the cycle. The slices see the main reset one register stage, one cycle,
later than the top.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Left running
   * - ``rst_n``
     - Skid buffers, link buffers, credit counters (to 0), wake buffers,
       ``ORIGIN``, ``STATUS``, ``POOL_SHORT_BANKS`` and the counters. One
       cycle later every slice, with its queue, banks and free maps, followed
       by the SRAM clear. All locks and waiters are lost.
     - The AXI clock and the AXI slave's handshake state.
   * - ``axi_rst_n``
     - The AXI slave's handshake state. An accepted transaction that has not
       responded is dropped with no response.
     - Locks, waiters, ``ORIGIN``, ``STATUS``, ``POOL_SHORT_BANKS``, the
       counters, and the request and wake ports.

Ready signals are registers, so a transfer completed at the very edge at which
a reset takes effect is lost with the rest of the state behind that port, like
every other request in flight. No port accepts a transfer while the logic
behind it is in reset:

* While the main domain is in reset, every ``reqN_ready`` and ``wakeN_valid``
  is low, and the AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` low.
* While the AXI domain is in reset, the AXI slave holds every ready and every
  valid low.

An AXI transaction accepted before the main reset completes normally. A read
returns the register's value in the cycle it is sampled, which is the reset
value while the main domain is in reset. A write performed while the main
domain is in reset has no effect and is answered with OKAY.

The figures above are in ``clk`` cycles. The AXI slave acts on its reset at the
first AXI edge after it takes effect. It accepts its first transfer at the
first AXI edge after the ``clk`` edge at which the release takes effect, never
at that edge, and its readies can be high from the AXI edge before.


Control registers
-----------------

The AXI4-Lite slave decodes a 12-bit byte address with 32-bit data. The low
two address bits are ignored. It takes one write and one read at a time, and
the write address and write data can arrive in either order. Every response is
OKAY (00), except SLVERR (10) for an address outside the map, where a write is
ignored and a read returns 0. The responses have no fixed latency. A write
takes effect at the ``clk`` edge at which the slave raises ``s_axi_bvalid`` for
it, and a write that an AXI reset drops before that edge has no effect. A read
returns the value that the register holds in the ``clk`` cycle closed by the
edge at which the slave raises ``s_axi_rvalid``.

All registers are in the main domain and are reset by ``rst_n`` alone. Only
``ORIGIN`` uses the byte strobes. Writes to read-only registers are ignored and
answered with OKAY. Unlisted bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 9 22 12 45 12

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ORIGIN``
     - RW
     - [10:0] origin_x, [26:16] origin_y, in quads
     - 0
   * - 0x004
     - ``STATUS``
     - RW1C
     - [0] POOL_SHORT, [1] PHASE_MISMATCH, both sticky
     - 0
   * - 0x008
     - ``POOL_SHORT_BANKS``
     - RO
     - [15:0] sticky bit per bank number, cleared with ``STATUS.POOL_SHORT``
     - 0
   * - 0x00C
     - ``ILLEGAL_OPS``
     - RW, any write clears
     - [31:0] illegal requests accepted
     - 0
   * - 0x010
     - ``NONOWNER_RELEASES``
     - RW, any write clears
     - [31:0] releases with a pixel not owned by the releaser
     - 0
   * - 0x014
     - ``REGION_MISSES``
     - RW, any write clears
     - [31:0] requests outside the region
     - 0
   * - 0x018
     - ``PARAMS``
     - RO
     - [7:0] ``SLICE_QUEUE_DEPTH``
     - constant

The three counters saturate at 0xFFFFFFFF and count every event, several in
one cycle included. Release 1.1 adds a fourth counter at 0x01C
(`Release 1.1`_).


Scan and test
-------------

Every flop except the four reset synchronizer flops is on a scan chain. There
are 36 chains, 4 in each slice and 4 in the top. The RTL ties ``scan_out`` low,
and the chains are stitched in the layout.

======== ========= ============= =====================================
Mode     scan_en   test_mode     Behaviour
======== ========= ============= =====================================
func     0         0             Normal operation
shift    1         1             Chains shift on ``clk`` at 100 MHz
======== ========= ============= =====================================

With ``test_mode`` high, each synchronizer passes its reset pin straight to the
two ordinary flops behind it, so a reset takes effect 2 cycles after its pin
falls and ends 2 cycles after it rises. With ``scan_en`` or ``test_mode`` high, every
clock gate passes every ``clk`` edge, the ``axi_clk`` gate included.


Release 1.1
-----------

Release 1.1 adds the counter ``POOL_SHORT_EVENTS`` to the control registers.
``STATUS.POOL_SHORT`` and ``POOL_SHORT_BANKS`` show that a bank ran short of
waiter entries, and the new register shows how often. Nothing else in the
register map, the ports or the protocols changes, and the rest of this
document holds for both releases.

.. list-table::
   :header-rows: 1
   :widths: 9 22 12 45 12

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x01C
     - ``POOL_SHORT_EVENTS``
     - RW, any write clears
     - [31:0] refused acquire attempts of all 16 banks
     - 0

One event is one pulse of a bank's ``evt_pool_short``. A bank pulses for one
cycle when it starts its oldest acquire and finds fewer free waiter entries
than the acquire needs (`Waiter pool short`_). Because the bank tries the held
acquire again after the releases that it completes (`Waiter pool short`_), a
shortage that lasts over several releases is counted once for every refused
attempt. The register counts every event, several in one cycle included, and
saturates at 0xFFFFFFFF.

A read returns the count. Any write clears it, whatever its data and strobes.
Clearing ``STATUS.POOL_SHORT`` leaves the count unchanged, and clearing the
count leaves ``STATUS`` and ``POOL_SHORT_BANKS`` unchanged. The register is
reset by ``rst_n`` alone, and ``axi_rst_n`` alone leaves it unchanged.

The top registers the pulses at the end of the slice wires and then registers
their sum, so the pulses that the slices drive in the cycle closed by ``clk``
edge e are added to the count at edge e+2. A clearing write takes effect at the
``clk`` edge t at which the slave raises ``s_axi_bvalid`` for it. As for the
other three counters, the clear wins over the increment that reaches the count
at the same edge, and that increment is lost. A clear at edge t therefore
treats the pulses of the cycle closed by edge e as follows:

================== ==========================================
Cycle closed by    Pulses
================== ==========================================
e <= t-3           Counted before the clear, then cleared
e = t-2            Lost
e >= t-1           Counted after the clear
================== ==========================================

In release 1.0 the offset 0x01C is outside the map. In release 1.1 the map
ends at 0x01C, and every offset from 0x020 up is outside it.

========= ============================ =================================
Access    Release 1.0                  Release 1.1
========= ============================ =================================
Read      SLVERR, data 0               OKAY, the count
Write     SLVERR, ignored              OKAY, clears the count
========= ============================ =================================


Release 1.4
-----------

Release 1.4 adds a sticky flag for illegal requests to ``STATUS`` and the
layout's metal revision to ``PARAMS``. ``STATUS.POOL_SHORT`` and
``STATUS.PHASE_MISMATCH`` let software poll one register for trouble, but
before release 1.4 an illegal request showed only in ``ILLEGAL_OPS``, a count
that software must compare with the value it last read. Nothing else in the
register map, the ports, the protocols or the latencies changes, and the rest
of this document holds for release 1.4 as for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 9 14 22 35 20

   * - Offset
     - Name
     - Field
     - Access
     - Reset
   * - 0x004
     - ``STATUS``
     - [2] ``ILLEGAL_OP``, sticky
     - RW1C, as bits 0 and 1
     - 0, by ``rst_n`` alone
   * - 0x018
     - ``PARAMS``
     - [15:8] ``METAL_REV``
     - RO
     - 1 in release 1.4

Set rule. ``ILLEGAL_OP`` is set at the ``clk`` edge at which an illegal
request of any port (op code 00 or 11, `Core request`_) reaches
``ILLEGAL_OPS``: the edge at which the count takes it, and equally the edge at which the count
would take it but is saturated, or at which a clear of ``ILLEGAL_OPS`` wins
over it and the count loses it. Every illegal request therefore sets the
flag, whatever happens to it in the count.

Clear rule. A write to ``STATUS`` with bit 2 set clears the flag at the
``clk`` edge t at which the slave raises ``s_axi_bvalid`` for it, as for bits
0 and 1. If an illegal request reaches ``ILLEGAL_OPS`` at the same edge t, the
set wins and the flag stays 1.

What each write leaves:

================================ ==========================================
Write                            Effect on the flags and counts
================================ ==========================================
``STATUS`` with bit 2 alone      Clears ``ILLEGAL_OP``; bits 0 and 1,
                                 ``POOL_SHORT_BANKS`` and ``ILLEGAL_OPS``
                                 unchanged
``STATUS`` with bits 0 and 1     Clears those flags (and
                                 ``POOL_SHORT_BANKS`` with bit 0);
                                 ``ILLEGAL_OP`` unchanged
``ILLEGAL_OPS``, any data        Clears the count; ``ILLEGAL_OP`` unchanged
================================ ==========================================

Resets. The flag is reset to 0 by ``rst_n`` alone. ``axi_rst_n`` alone leaves
it unchanged, as it leaves the other registers (`Resets`_).

Reads. A read of ``STATUS`` returns the flag in bit 2 as sampled in the cycle
in which the slave samples the register (`Resets`_), and the read data then
stay unchanged while ``s_axi_rvalid`` is high, also when the flag sets while
the master holds ``s_axi_rready`` low. ``PARAMS`` reads ``0x00000110`` in
release 1.4: ``METAL_REV`` 1 in bits 15:8 and ``SLICE_QUEUE_DEPTH`` 16 in bits
7:0.

========================== ======================== ==================
Field                      Releases 1.0 to 1.3      Release 1.4
========================== ======================== ==================
``STATUS[2]``              Reads 0, write ignored   ``ILLEGAL_OP``
``PARAMS[15:8]``           Reads 0                  1
========================== ======================== ==================

``METAL_REV`` counts the revisions of the metal layers made on one set of base
layers: release 1.4 is the first metal revision of release 1.3's base, whose
``PARAMS[15:8]`` reads 0.
