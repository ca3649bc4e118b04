Yuma-PLU bus plan
=================

Every request crosses the top from a core port on the west edge to one of the
eight slices, and every wake crosses it back. There are 32 request buses, one
from each of the four ports to each slice, and 32 wake buses, one from each
slice to each core. A bus is a chain of registers at fixed places, and each
step between two registers takes one cycle. The long steps are the links
between the port block and a slice's west edge, which reach as far as the
fourth slice column in one cycle, with repeaters in the channels between the
columns. No station stands in a channel, and no bus passes through a slice.


Stations
--------

Places are given in um, for the top from the die's southwest corner and for
the slice from the slice's southwest corner in R0. The edge is the clock edge
of the acquire-to-grant count at which the station is written.

==== ==================== =================================== ====== ==================== ==========
Edge Station              Registers                           Level  Place                x, y (um)
==== ==================== =================================== ====== ==================== ==========
1    skid buffer          ``u_portN.head``, ``u_portN.spare`` top    port block           1 to 20,
                                                                                          31 to 190
2    link register        ``u_req_xbar.link_data``,           top    port block           11 to 27,
                          ``u_req_xbar.link_valid``                                       33 to 199
3    slice input register ``in_request``, ``in_valid``        slice  west edge, northwest 1 to 86,
                                                                     corner and south     9 to 92
                                                                     edge
6    slice wake register  ``u_wake.wake_data``,               slice  along the south edge 31 to 60,
                          ``u_wake.wake_valid``                                           6 to 12
7    top wake buffer      ``u_wake_xbar.g_slice[s].entry``    top    port block           1 to 28,
                                                                                          84 to 148
8    wake output register ``u_wake_xbar.wake_data``,          top    port block           1 to 12,
                          ``u_wake_xbar.wake_valid``                                      88 to 180
==== ==================== =================================== ====== ==================== ==========

A request bus runs from port N's skid buffer through the request crossbar to
the link register of its slice, and over the request link to the slice input
register. A wake bus runs from the slice wake register over the wake link to
that slice's wake buffer, and through the wake crossbar to the wake output
register of its core. The credits of each link (``req_credit`` and
``wake_credit``) run beside it in the opposite direction, one register at each
end.


Layers
------

The slice's link pins are on M4 at its west edge. The router's settings hold
the nets at those pins to M6 and M7, so the links leave and reach the slices
there and run over the slices on those layers. Between repeaters the router
is free to use M2 to M7, and it drops to the lower layers where a repeater
stands in a channel or in the port block. Over all link bits, 39% of the wire
lies on M6, 16% on M7, 19% on M4 and the rest on M2, M3 and M5. The share of
each link is given in the tables below. The steps inside the port block and
the slice reset use M2 to M7 as the router chooses, and the slice itself
routes on M2 to M5. M8 and M9 carry the top's supply grid. The via stacks that
join it to M5 keep M6 and M7 at their least width, to meet the design rules of
those layers.


Links and repeater sites
------------------------

The die is 477.792 by 228.96 um and the slice 103.248 by 105.84 um. The port
block fills the west 30 um of the die, and the slices stand in four columns
whose west edges are 30, 144.768, 259.536 and 374.304 um from the die's west
edge. Channel 1 lies between the first and the second column, channel 2
between the second and the third, and channel 3 between the third and the
fourth, each 11.52 um wide. The clock channel, 11.544 um high, lies between
the rows, and a margin 4.056 um high runs along the south edge. Outside the
port block, repeaters can only be placed in these, because the slices are
hard blocks.

The cell at each link pin of a slice is held at the port block's east edge,
level with the pin, through global placement. The links of both rows
therefore leave the port block at the height of their pins instead of
gathering at the west end of the clock channel.

The distance is the largest Manhattan distance, over the bits of the link,
between the slice pin and its top station. Where a gate stands in front of
the top register (the wake link and the request credit), it is measured to
that gate. The cells count the repeaters of all bits at each site.

Request links (37 bits):

============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================
Slice        Row  Distance Repeaters Longest Port  Ch. 1 Ch. 2 Ch. 3 Clock  South Layers (share of wire)
                  (um)     a bit     wire    block                   ch.    edge
                                     (um)
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================
``u_slice0`` MX   39       1 to 2    35      66    0     0     0     0      0     M2 6%, M3 24%, M4 27%, M5 28%, M6 15%
``u_slice1`` MX   149      6 to 16   108     163   52    0     0     69     81    M2 14%, M3 8%, M4 16%, M5 8%, M6 37%, M7 17%
``u_slice2`` MX   278      10 to 18  114     177   36    41    0     137    115   M2 14%, M3 6%, M4 22%, M5 7%, M6 32%, M7 18%
``u_slice3`` MX   393      9 to 19   112     150   47    37    44    129    112   M2 13%, M3 5%, M4 22%, M5 4%, M6 44%, M7 13%
``u_slice4`` R0   70       2 to 4    44      82    0     0     0     0      0     M2 3%, M3 27%, M4 3%, M5 51%, M6 6%, M7 9%
``u_slice5`` R0   158      6 to 10   107     158   61    0     0     62     0     M2 7%, M3 6%, M4 10%, M5 14%, M6 46%, M7 17%
``u_slice6`` R0   256      9 to 19   113     201   113   102   0     53     0     M2 7%, M3 7%, M4 11%, M5 12%, M6 46%, M7 17%
``u_slice7`` R0   407      10 to 21  114     175   94    92    94    71     0     M2 4%, M3 6%, M4 10%, M5 8%, M6 56%, M7 17%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================

Wake links (27 bits):

============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== =============================================
Slice        Row  Distance Repeaters Longest Port  Ch. 1 Ch. 2 Ch. 3 Clock  South Layers (share of wire)
                  (um)     a bit     wire    block                   ch.    edge
                                     (um)
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== =============================================
``u_slice0`` MX   33       0 to 3    33      0     0     0     0     3      0     M4 2%, M6 47%, M7 50%
``u_slice1`` MX   157      6 to 17   121     5     28    0     0     227    40    M2 24%, M3 7%, M4 21%, M5 3%, M6 30%, M7 15%
``u_slice2`` MX   273      8 to 16   120     1     12    15    0     262    6     M2 23%, M3 4%, M4 25%, M5 3%, M6 36%, M7 9%
``u_slice3`` MX   391      6 to 19   133     4     13    12    23    239    42    M2 18%, M3 5%, M4 30%, M5 3%, M6 33%, M7 11%
``u_slice4`` R0   19       0         19      0     0     0     0     0      0     M4 2%, M6 79%, M7 17%
``u_slice5`` R0   153      8 to 14   67      1     35    0     0     281    0     M2 14%, M3 6%, M4 25%, M5 5%, M6 38%, M7 13%
``u_slice6`` R0   262      7 to 15   216     0     37    85    0     197    0     M2 15%, M3 10%, M4 17%, M5 5%, M6 33%, M7 19%
``u_slice7`` R0   379      6 to 21   127     4     22    32    47    250    0     M2 16%, M3 5%, M4 25%, M5 5%, M6 36%, M7 12%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== =============================================

The narrow links go the same way, with these distances and repeaters a bit:

============ ================ ================ ================ ================
Slice        Wake credit      Request credit   Events           Reset
============ ================ ================ ================ ================
``u_slice0`` 42 um, 2         2 um, 0          45 um, 0 to 6    91 um, 4
``u_slice1`` 155 um, 13       119 um, 13       169 um, 4 to 12  206 um, 10
``u_slice2`` 267 um, 15       235 um, 8        288 um, 13 to 14 358 um, 7
``u_slice3`` 381 um, 16       351 um, 9        404 um, 11 to 17 435 um, 12
``u_slice4`` 22 um, 2         2 um, 0          131 um, 0 to 15  91 um, 5
``u_slice5`` 141 um, 9        118 um, 6        259 um, 5 to 13  206 um, 10
``u_slice6`` 249 um, 13       235 um, 14       369 um, 12 to 20 408 um, 8
``u_slice7`` 365 um, 13       352 um, 10       486 um, 10 to 20 439 um, 11
============ ================ ================ ================ ================

Slice feedthroughs: none. No top net runs from one slice's pin to another
slice, and no slice input reaches a slice output through wire and repeaters
alone.


Flat slack by bus
-----------------

Each bus is timed as the chain of its steps, and the bus figure is the worst
step. Setup and hold are the worst of both modes at both corners. The request
link and the wake link include their credit return, and a port's own step is
shared by its eight buses.

Request buses (setup / hold, ps):

================== =============== ================= ================ =========
Bus                Port to skid    Skid buffer to    Request link     Bus
                   buffer          link register     and credit
================== =============== ================= ================ =========
req0 to u_slice0   12 / 37         263 / 135         790 / 34         12 / 34
req0 to u_slice1   12 / 37         230 / 122         198 / 107        12 / 37
req0 to u_slice2   12 / 37         250 / 126         206 / 245        12 / 37
req0 to u_slice3   12 / 37         284 / 127         209 / 211        12 / 37
req0 to u_slice4   12 / 37         327 / 65          731 / 48         12 / 37
req0 to u_slice5   12 / 37         341 / 76          431 / 123        12 / 37
req0 to u_slice6   12 / 37         299 / 85          228 / 190        12 / 37
req0 to u_slice7   12 / 37         269 / 65          202 / 202        12 / 37
req1 to u_slice0   13 / 36         252 / 102         790 / 34         13 / 34
req1 to u_slice1   13 / 36         263 / 97          198 / 107        13 / 36
req1 to u_slice2   13 / 36         279 / 90          206 / 245        13 / 36
req1 to u_slice3   13 / 36         301 / 83          209 / 211        13 / 36
req1 to u_slice4   13 / 36         300 / 77          731 / 48         13 / 36
req1 to u_slice5   13 / 36         360 / 75          431 / 123        13 / 36
req1 to u_slice6   13 / 36         276 / 17          228 / 190        13 / 17
req1 to u_slice7   13 / 36         255 / 75          202 / 202        13 / 36
req2 to u_slice0   11 / 42         284 / 59          790 / 34         11 / 34
req2 to u_slice1   11 / 42         273 / 76          198 / 107        11 / 42
req2 to u_slice2   11 / 42         277 / 75          206 / 245        11 / 42
req2 to u_slice3   11 / 42         324 / 80          209 / 211        11 / 42
req2 to u_slice4   11 / 42         231 / 157         731 / 48         11 / 42
req2 to u_slice5   11 / 42         304 / 152         431 / 123        11 / 42
req2 to u_slice6   11 / 42         213 / 114         228 / 190        11 / 42
req2 to u_slice7   11 / 42         226 / 160         202 / 202        11 / 42
req3 to u_slice0   12 / 43         316 / 74          790 / 34         12 / 34
req3 to u_slice1   12 / 43         290 / 71          198 / 107        12 / 43
req3 to u_slice2   12 / 43         293 / 73          206 / 245        12 / 43
req3 to u_slice3   12 / 43         316 / 90          209 / 211        12 / 43
req3 to u_slice4   12 / 43         271 / 160         731 / 48         12 / 43
req3 to u_slice5   12 / 43         299 / 157         431 / 123        12 / 43
req3 to u_slice6   12 / 43         245 / 114         228 / 190        12 / 43
req3 to u_slice7   12 / 43         212 / 160         202 / 202        12 / 43
================== =============== ================= ================ =========

Wake buses (setup / hold, ps):

================== =============== ================= ================ =========
Bus                Wake link and   Wake buffer to    Output register  Bus
                   credit          output register   to port
================== =============== ================= ================ =========
u_slice0 to wake0  545 / 55        138 / 85          67 / 107         67 / 55
u_slice1 to wake0  206 / 201       154 / 89          67 / 107         67 / 89
u_slice2 to wake0  185 / 274       129 / 72          67 / 107         67 / 72
u_slice3 to wake0  222 / 232       136 / 73          67 / 107         67 / 73
u_slice4 to wake0  699 / 47        182 / 55          67 / 107         67 / 47
u_slice5 to wake0  212 / 200       173 / 21          67 / 107         67 / 21
u_slice6 to wake0  188 / 256       164 / 68          67 / 107         67 / 68
u_slice7 to wake0  156 / 236       158 / 52          67 / 107         67 / 52
u_slice0 to wake1  545 / 55        144 / 85          51 / 39          51 / 39
u_slice1 to wake1  206 / 201       159 / 88          51 / 39          51 / 39
u_slice2 to wake1  185 / 274       146 / 75          51 / 39          51 / 39
u_slice3 to wake1  222 / 232       153 / 79          51 / 39          51 / 39
u_slice4 to wake1  699 / 47        164 / 62          51 / 39          51 / 39
u_slice5 to wake1  212 / 200       150 / 38          51 / 39          51 / 38
u_slice6 to wake1  188 / 256       169 / 71          51 / 39          51 / 39
u_slice7 to wake1  156 / 236       144 / 65          51 / 39          51 / 39
u_slice0 to wake2  545 / 55        123 / 72          62 / 46          62 / 46
u_slice1 to wake2  206 / 201       155 / 77          62 / 46          62 / 46
u_slice2 to wake2  185 / 274       135 / 70          62 / 46          62 / 46
u_slice3 to wake2  222 / 232       152 / 24          62 / 46          62 / 24
u_slice4 to wake2  699 / 47        162 / 65          62 / 46          62 / 46
u_slice5 to wake2  212 / 200       151 / 63          62 / 46          62 / 46
u_slice6 to wake2  188 / 256       128 / 62          62 / 46          62 / 46
u_slice7 to wake2  156 / 236       138 / 57          62 / 46          62 / 46
u_slice0 to wake3  545 / 55        151 / 70          58 / 100         58 / 55
u_slice1 to wake3  206 / 201       154 / 71          58 / 100         58 / 71
u_slice2 to wake3  185 / 274       160 / 53          58 / 100         58 / 53
u_slice3 to wake3  222 / 232       168 / 22          58 / 100         58 / 22
u_slice4 to wake3  699 / 47        165 / 70          58 / 100         58 / 47
u_slice5 to wake3  212 / 200       160 / 71          58 / 100         58 / 71
u_slice6 to wake3  188 / 256       172 / 70          58 / 100         58 / 70
u_slice7 to wake3  156 / 236       155 / 57          58 / 100         58 / 57
================== =============== ================= ================ =========

Setup and hold are met on every bus. The least setup slack is 11 ps, at
request port 2's step into its skid buffer, and the least hold slack is 17 ps,
at request port 1's step from its skid buffer to the link register of
``u_slice6``. The port steps have the least setup slack of all steps, and
their paths pass through the buffer that every top port has. The request links
meet setup with at least 198 ps, to ``u_slice1``, and the wake links with at
least 156 ps, to ``u_slice7``, both with their credits.

The flat run as a whole meets setup and hold at both corners in both modes:

===== ====== ========== ========= ==================
Mode  Corner Setup (ps) Hold (ps) Failing endpoints
===== ====== ========== ========= ==================
func  slow   +11        +41       0
func  fast   +236       +12       0
shift slow   +1,048     +41       0
shift fast   +1,147     +12       0
===== ====== ========== ========= ==================

The worst setup path of the functional mode is the one above, from the port
``req2_data[28]`` to ``u_port2.head_slice[1]``. The least hold slack of both
modes lies on scan paths, which are steps of no bus. At the slow corner it is
41 ps, inside every slice, from ``u_queue.entry[129]`` to the scan input of
``u_queue.entry[92]``. At the fast corner it is 12 ps, in the top, from
``u_req_xbar.link_data[188]`` to the scan input of
``u_req_xbar.link_data[191]``. The clock tree's insertion delay is 543 ps at
the slow corner (633 ps through the AXI gate), and its skew is 24 ps at the
slow corner and 45 ps at the fast corner.


Status of the figures
---------------------

The figures come from run r6's final views, the flat timing of the routed
views of both levels with the extracted parasitics of each, and with the
clocks of both built trees. In these views every top port has a buffer, and
the routed top is repaired to a setup margin of 15 ps. Repeater places and
layer shares are those of the top's detailed routes. The SRAMs have a typical
view only, derated by 10% each way, so paths through them remain estimates.
The figures are refreshed with the flat timing and bus plan commands
(``make flat-timing bus-plan``).
