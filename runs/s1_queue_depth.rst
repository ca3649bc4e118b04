Queue depth at the first synthesis
==================================

``SLICE_QUEUE_DEPTH`` is the sizing parameter (8 to 32 accepted). The slice
was synthesized from the RTL of commit 6cf3692 at five depths with the
project's synthesis script, at the slow corner and 1.25 ns. Slack is the
synthesis estimate with ideal clocks.

===== ======= ========= ========== =====
Depth Cells   Registers Slack (ps) SLVT
===== ======= ========= ========== =====
8     13,631  2,099     -47        5.4%
16    17,059  2,389     -17        6.9%
20    18,953  2,533     -11        8.3%
24    20,982  2,677     -32        7.9%
32    26,817  2,967     -285       8.5%
===== ======= ========= ========== =====

The specification counts about 174,000 cells as placed, 20,000 a slice and
14,000 in the top. At depth 16 the placed slice holds 18,991 cells and the
placed top 21,759 (run p3, tap cells left out), 173,687 in all, which is the
nearest of the depths to 174,000. Depth 20 would give about 21,100 a slice and
190,000 in all. The depth stays at 16.

The slice's longest paths at every depth run through the queue's oldest-first
selection into its count and into the state SRAM address. At 32 entries that
path misses the clock by far, which is a second reason against deeper queues.
The top holds more cells than planned (21,759 placed against 14,000) because
the links to the eastern slices are repeated across the channels.
