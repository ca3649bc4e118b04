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
1    skid buffer          ``u_portN.head``, ``u_portN.spare`` top    port block           1 to 19,
                                                                                          30 to 191
2    link register        ``u_req_xbar.link_data``,           top    port block           9 to 28,
                          ``u_req_xbar.link_valid``                                       34 to 202
3    slice input register ``in_request``, ``in_valid``        slice  west and south edges 1 to 83,
                                                                                          11 to 78
6    slice wake register  ``u_wake.wake_data``,               slice  along the south edge 38 to 57,
                          ``u_wake.wake_valid``                                           7 to 12
7    top wake buffer      ``u_wake_xbar.g_slice[s].entry``    top    port block           1 to 28,
                                                                                          85 to 148
8    wake output register ``u_wake_xbar.wake_data``,          top    port block           1 to 11,
                          ``u_wake_xbar.wake_valid``                                      97 to 181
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
stands in a channel or in the port block. Over all link bits, 57% of the wire
lies on M6 and M7 (39% and 18%), 16% on M4 and the rest on M2, M3 and M5. The
share of each link is given in the tables below. The steps inside the port
block and the slice reset use M2 to M7 as the router chooses, and the slice
itself routes on M2 to M5. M8 and M9 carry the top's supply grid. The via
stacks that join it to M5 keep M6 and M7 at their least width, to meet the
design rules of those layers.


Links and repeater sites
------------------------

The die is 477.792 by 228.96 um and the slice 103.248 by 105.84 um. The port
block fills the west 30 um of the die, and the slices stand in four columns
whose west edges are 30, 144.768, 259.536 and 374.304 um from the die's west
edge. Channel 1 lies between the first and the second column, channel 2
between the second and the third, and channel 3 between the third and the
fourth, each 11.52 um wide. The clock channel,
11.544 um high, lies between the rows, and a margin 4.056 um high runs along
the south edge. Outside the port block, repeaters can only be placed in these,
because the slices are hard blocks.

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
``u_slice0`` MX   34       1 to 4    32      65    0     0     0     1      0     M2 8%, M3 23%, M4 23%, M5 26%, M6 15%, M7 5%
``u_slice1`` MX   151      5 to 16   107     159   41    0     0     114    71    M2 16%, M3 7%, M4 18%, M5 6%, M6 32%, M7 21%
``u_slice2`` MX   272      10 to 17  113     197   14    36    0     119    136   M2 17%, M3 7%, M4 19%, M5 8%, M6 29%, M7 20%
``u_slice3`` MX   395      10 to 17  122     171   55    72    63    93     76    M2 9%, M3 5%, M4 10%, M5 7%, M6 52%, M7 17%
``u_slice4`` R0   57       2 to 3    54      75    0     0     0     0      0     M2 3%, M3 21%, M4 3%, M5 48%, M6 7%, M7 18%
``u_slice5`` R0   153      6 to 10   112     171   80    0     0     45     0     M2 7%, M3 8%, M4 7%, M5 13%, M6 47%, M7 17%
``u_slice6`` R0   260      6 to 17   142     214   91    92    0     58     0     M2 6%, M3 12%, M4 7%, M5 14%, M6 41%, M7 20%
``u_slice7`` R0   403      7 to 24   125     203   65    77    83    110    0     M2 4%, M3 7%, M4 6%, M5 9%, M6 52%, M7 21%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================

Wake links (27 bits):

============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================
Slice        Row  Distance Repeaters Longest Port  Ch. 1 Ch. 2 Ch. 3 Clock  South Layers (share of wire)
                  (um)     a bit     wire    block                   ch.    edge
                                     (um)
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================
``u_slice0`` MX   32       0 to 6    55      0     0     0     0     33     0     M6 53%, M7 45%
``u_slice1`` MX   157      5 to 14   121     4     20    0     0     200    28    M2 20%, M3 5%, M4 21%, M5 4%, M6 33%, M7 16%
``u_slice2`` MX   275      8 to 16   113     3     5     23    0     231    19    M2 19%, M3 4%, M4 30%, M5 3%, M6 32%, M7 13%
``u_slice3`` MX   383      9 to 16   133     2     3     12    42    173    83    M2 18%, M3 2%, M4 29%, M5 3%, M6 30%, M7 17%
``u_slice4`` R0   23       0         23      0     0     0     0     0      0     M4 2%, M6 68%, M7 29%
``u_slice5`` R0   139      6 to 11   62      0     13    0     0     215    0     M2 21%, M3 7%, M4 26%, M5 4%, M6 32%, M7 10%
``u_slice6`` R0   259      9 to 16   113     0     22    64    0     220    0     M2 15%, M3 9%, M4 24%, M5 7%, M6 29%, M7 16%
``u_slice7`` R0   380      10 to 20  115     0     30    40    56    244    0     M2 15%, M3 5%, M4 20%, M5 4%, M6 44%, M7 12%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================

The narrow links go the same way, with these distances and repeaters a bit:

============ ================ ================ ================ ================
Slice        Wake credit      Request credit   Events           Reset
============ ================ ================ ================ ================
``u_slice0`` 31 um, 2         2 um, 0          54 um, 0 to 5    88 um, 4
``u_slice1`` 145 um, 7        119 um, 1        172 um, 8 to 11  202 um, 9
``u_slice2`` 258 um, 10       235 um, 13       285 um, 13 to 14 326 um, 6
``u_slice3`` 377 um, 14       351 um, 11       401 um, 13 to 18 432 um, 8
``u_slice4`` 11 um, 2         3 um, 0          133 um, 0 to 15  89 um, 5
``u_slice5`` 131 um, 6        119 um, 1        251 um, 6 to 13  203 um, 8
``u_slice6`` 244 um, 9        235 um, 14       364 um, 10 to 17 318 um, 9
``u_slice7`` 360 um, 13       351 um, 10       480 um, 11 to 17 520 um, 9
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
req0 to u_slice0   10 / 54         212 / 146         723 / 37         10 / 37
req0 to u_slice1   10 / 54         181 / 139         197 / 111        10 / 54
req0 to u_slice2   10 / 54         228 / 136         184 / 209        10 / 54
req0 to u_slice3   10 / 54         219 / 124         189 / 208        10 / 54
req0 to u_slice4   10 / 54         266 / 66          724 / 38         10 / 38
req0 to u_slice5   10 / 54         291 / 71          388 / 120        10 / 54
req0 to u_slice6   10 / 54         256 / 85          189 / 161        10 / 54
req0 to u_slice7   10 / 54         235 / 67          174 / 191        10 / 54
req1 to u_slice0   22 / 44         193 / 107         723 / 37         22 / 37
req1 to u_slice1   22 / 44         186 / 122         197 / 111        22 / 44
req1 to u_slice2   22 / 44         237 / 113         184 / 209        22 / 44
req1 to u_slice3   22 / 44         228 / 89          189 / 208        22 / 44
req1 to u_slice4   22 / 44         243 / 76          724 / 38         22 / 38
req1 to u_slice5   22 / 44         317 / 74          388 / 120        22 / 44
req1 to u_slice6   22 / 44         254 / 66          189 / 161        22 / 44
req1 to u_slice7   22 / 44         212 / 81          174 / 191        22 / 44
req2 to u_slice0   11 / 54         202 / 55          723 / 37         11 / 37
req2 to u_slice1   11 / 54         230 / 68          197 / 111        11 / 54
req2 to u_slice2   11 / 54         251 / 69          184 / 209        11 / 54
req2 to u_slice3   11 / 54         248 / 64          189 / 208        11 / 54
req2 to u_slice4   11 / 54         221 / 156         724 / 38         11 / 38
req2 to u_slice5   11 / 54         261 / 151         388 / 120        11 / 54
req2 to u_slice6   11 / 54         230 / 127         189 / 161        11 / 54
req2 to u_slice7   11 / 54         197 / 160         174 / 191        11 / 54
req3 to u_slice0   30 / 54         231 / 83          723 / 37         30 / 37
req3 to u_slice1   30 / 54         231 / 71          197 / 111        30 / 54
req3 to u_slice2   30 / 54         246 / 75          184 / 209        30 / 54
req3 to u_slice3   30 / 54         268 / 82          189 / 208        30 / 54
req3 to u_slice4   30 / 54         237 / 169         724 / 38         30 / 38
req3 to u_slice5   30 / 54         262 / 162         388 / 120        30 / 54
req3 to u_slice6   30 / 54         216 / 112         189 / 161        30 / 54
req3 to u_slice7   30 / 54         193 / 164         174 / 191        30 / 54
================== =============== ================= ================ =========

Wake buses (setup / hold, ps):

================== =============== ================= ================ =========
Bus                Wake link and   Wake buffer to    Output register  Bus
                   credit          output register   to port
================== =============== ================= ================ =========
u_slice0 to wake0  504 / 72        147 / 81          76 / 99          76 / 72
u_slice1 to wake0  180 / 181       142 / 86          76 / 99          76 / 86
u_slice2 to wake0  164 / 231       138 / 72          76 / 99          76 / 72
u_slice3 to wake0  172 / 294       142 / 79          76 / 99          76 / 79
u_slice4 to wake0  643 / 65        146 / 47          76 / 99          76 / 47
u_slice5 to wake0  254 / 160       161 / 57          76 / 99          76 / 57
u_slice6 to wake0  200 / 228       159 / 56          76 / 99          76 / 56
u_slice7 to wake0  153 / 274       158 / 41          76 / 99          76 / 41
u_slice0 to wake1  504 / 72        130 / 88          110 / 44         110 / 44
u_slice1 to wake1  180 / 181       128 / 94          110 / 44         110 / 44
u_slice2 to wake1  164 / 231       115 / 74          110 / 44         110 / 44
u_slice3 to wake1  172 / 294       117 / 80          110 / 44         110 / 44
u_slice4 to wake1  643 / 65        124 / 72          110 / 44         110 / 44
u_slice5 to wake1  254 / 160       116 / 56          110 / 44         110 / 44
u_slice6 to wake1  200 / 228       126 / 28          110 / 44         110 / 28
u_slice7 to wake1  153 / 274       142 / 71          110 / 44         110 / 44
u_slice0 to wake2  504 / 72        113 / 76          52 / 46          52 / 46
u_slice1 to wake2  180 / 181       126 / 85          52 / 46          52 / 46
u_slice2 to wake2  164 / 231       122 / 22          52 / 46          52 / 22
u_slice3 to wake2  172 / 294       128 / 75          52 / 46          52 / 46
u_slice4 to wake2  643 / 65        113 / 70          52 / 46          52 / 46
u_slice5 to wake2  254 / 160       136 / 66          52 / 46          52 / 46
u_slice6 to wake2  200 / 228       121 / 66          52 / 46          52 / 46
u_slice7 to wake2  153 / 274       128 / 72          52 / 46          52 / 46
u_slice0 to wake3  504 / 72        154 / 75          100 / 81         100 / 72
u_slice1 to wake3  180 / 181       147 / 70          100 / 81         100 / 70
u_slice2 to wake3  164 / 231       154 / 27          100 / 81         100 / 27
u_slice3 to wake3  172 / 294       154 / 25          100 / 81         100 / 25
u_slice4 to wake3  643 / 65        156 / 71          100 / 81         100 / 65
u_slice5 to wake3  254 / 160       146 / 69          100 / 81         100 / 69
u_slice6 to wake3  200 / 228       152 / 66          100 / 81         100 / 66
u_slice7 to wake3  153 / 274       161 / 69          100 / 81         100 / 69
================== =============== ================= ================ =========

Setup and hold are met on every bus. The least setup slack is 10 ps, at
request port 0's step into its skid buffer, and the least hold slack is 22
ps, from the wake buffer of ``u_slice2`` to the output register of core 2.
The port steps have the least setup slack of all steps, and their paths pass
through the buffer that every top port has. The request links meet setup
with at least 174 ps and the wake links with at least 153 ps, both to
``u_slice7``.

The flat run as a whole meets setup and hold at both corners in both modes:

===== ====== ========== ========= ==================
Mode  Corner Setup (ps) Hold (ps) Failing endpoints
===== ====== ========== ========= ==================
func  slow   +9.6       +38.1     0
func  fast   +217.0     +11.1     0
shift slow   +1,078.7   +38.1     0
shift fast   +1,165.2   +11.1     0
===== ====== ========== ========= ==================

The worst setup path of the functional mode is the one above, from
``req0_data[35]`` into port 0's skid buffer (``u_port0.head_slice[1]``). The
least hold slack of both modes lies on a scan path from the request
crossbar's pointer for ``u_slice6`` (``u_req_xbar.g_slice[6].pointer[0]``) to
the scan input of ``u_port1.head[9]``, which is not a step of any bus. The
clock tree's insertion delay is 538.9 ps at the slow corner (634.5 ps
through the AXI gate), and its skew is 21.2 ps at the slow corner and
45.5 ps at the fast corner.


Status of the figures
---------------------

The figures come from run r4's final views, the flat timing of the routed
views of both levels with the extracted parasitics of each, and with the
clocks of both built trees. In these views every top port has a buffer, and
the routed top is repaired to a setup margin of 15 ps. Repeater places and layer shares are those of the top's
detailed routes. The SRAMs have a typical view only, derated by 10% each way,
so paths through them remain estimates. The figures are refreshed with the
flat timing and bus plan commands (``make flat-timing bus-plan``).
