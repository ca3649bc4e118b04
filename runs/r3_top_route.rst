Routing the top
===============

The top was first routed with the port block 25 um wide and channels of
10 um. The global route ended with overflow at the west end of the clock
channel:

::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
      up to 135% near (49.0, 110.6) um.
    [INFO GRT-1286] Routing has little room in the area from (25.1, 108.9) to
      (50.2, 120.3) um: 1712 nets must cross its edge ...
    [ERROR GRT-0116] Global routing finished with congestion.

The cells in that corner of the channel were 962 repair buffers: 396 from
setup repair, 254 for slew and 235 for wire length, nearly all on the links.
The port block's east edge abuts slices along its whole height but for the
channel, so every buffer that did not fit beside its driver went there.

Three tries followed, each from the floorplan:

=== =========================================== =========================== ===========================
Try Change                                      Global route                Result
=== =========================================== =========================== ===========================
1   port block 30 um                            1% over, up to 137% at      stopped at the second
                                                (65.0, 117.4) um            global route
2   as 1, channels 11.5 um, a 30% density limit no overflow                 placed slack -509 ps: the
    over the channel's west end                                             buffers were legalized up to
                                                                            130 um from their nets
3   as 1, channels 11.5 um, no density limit,   1% over; detailed route     13 violations left on M6 at
    the router allowed to start with overflow   from 6,590 down to 13       the slices' scan pins, which
                                                                            stood 0.096 um apart
=== =========================================== =========================== ===========================

Try 3 showed two causes. The slice's scan and test pins were packed at the
west end of its channel edge, one M5 track apart, so the top's M6 landings on
them could not keep their spacing; and all 560 link ends of the port block sat
near the channel, so the links of both rows left the port block through it.
The slice now keeps its channel pins 0.4 um apart on the eastern half of the
edge, and the top places the cell at each slice link pin at the port block's
east edge, level with the pin, through global placement. With that, the
global route had no overflow, and the detailed route of the same netlist
ended with no violation:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0910] Routed: setup slack 54.066, total 0.000, hold slack 11.711, ...

The repair of slew and load limits that followed left the top at +54.2 ps of
setup and +12.1 ps of hold on its own extraction, with no limit broken. Flat
timing of both levels then passed in the functional mode and found 13 hold
misses in the shift mode on the AXI inputs (run r4).
