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
stands in a channel or in the port block. Over all link bits, 56% of the wire
lies on M6 and M7 (38% and 18%), 18% on M4 and the rest on M2, M3 and M5. The
share of each link is given in the tables below. The steps inside the port
block and the slice reset use M2 to M7 as the router chooses, and the slice
itself routes on M2 to M5. M8 and M9 carry the top's supply grid.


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
``u_slice0`` MX   34       1 to 3    37      63    0     0     0     1      0     M2 7%, M3 26%, M4 23%, M5 23%, M6 16%, M7 5%
``u_slice1`` MX   151      5 to 16   108     159   38    0     0     123    67    M2 13%, M3 7%, M4 20%, M5 7%, M6 32%, M7 21%
``u_slice2`` MX   272      11 to 16  120     194   12    39    0     121    137   M2 14%, M3 7%, M4 20%, M5 8%, M6 30%, M7 20%
``u_slice3`` MX   395      11 to 17  121     173   42    69    66    97     68    M2 10%, M3 5%, M4 12%, M5 6%, M6 50%, M7 16%
``u_slice4`` R0   58       2 to 3    54      78    0     0     0     0      0     M2 3%, M3 21%, M4 3%, M5 47%, M6 6%, M7 20%
``u_slice5`` R0   153      5 to 11   110     163   83    0     0     40     0     M2 7%, M3 9%, M4 7%, M5 12%, M6 47%, M7 17%
``u_slice6`` R0   260      7 to 19   130     201   96    94    0     50     0     M2 4%, M3 10%, M4 8%, M5 12%, M6 46%, M7 21%
``u_slice7`` R0   403      9 to 21   138     201   70    85    91    114    0     M2 5%, M3 7%, M4 7%, M5 12%, M6 49%, M7 19%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================

Wake links (27 bits):

============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================
Slice        Row  Distance Repeaters Longest Port  Ch. 1 Ch. 2 Ch. 3 Clock  South Layers (share of wire)
                  (um)     a bit     wire    block                   ch.    edge
                                     (um)
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================
``u_slice0`` MX   32       0 to 6    55      0     0     0     0     33     0     M6 52%, M7 46%
``u_slice1`` MX   157      4 to 17   122     2     17    0     0     192    34    M2 20%, M3 5%, M4 24%, M5 4%, M6 29%, M7 17%
``u_slice2`` MX   275      7 to 16   112     1     8     26    0     226    20    M2 23%, M3 4%, M4 31%, M5 3%, M6 27%, M7 12%
``u_slice3`` MX   383      7 to 14   136     0     16    11    40    143    85    M2 19%, M3 2%, M4 31%, M5 3%, M6 28%, M7 17%
``u_slice4`` R0   23       0         23      0     0     0     0     0      0     M4 2%, M6 67%, M7 30%
``u_slice5`` R0   139      4 to 12   66      1     15    0     0     208    0     M2 22%, M3 7%, M4 26%, M5 3%, M6 31%, M7 10%
``u_slice6`` R0   259      10 to 17  116     0     31    73    0     231    0     M2 15%, M3 9%, M4 23%, M5 6%, M6 29%, M7 17%
``u_slice7`` R0   380      9 to 17   117     2     43    43    52    228    0     M2 13%, M3 4%, M4 20%, M5 4%, M6 46%, M7 13%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================

The narrow links go the same way, with these distances and repeaters a bit:

============ ================ ================ ================ ================
Slice        Wake credit      Request credit   Events           Reset
============ ================ ================ ================ ================
``u_slice0`` 30 um, 2         2 um, 0          54 um, 0 to 5    88 um, 4
``u_slice1`` 145 um, 7        119 um, 2        172 um, 8 to 10  202 um, 8
``u_slice2`` 258 um, 11       235 um, 12       284 um, 12 to 14 326 um, 5
``u_slice3`` 376 um, 15       351 um, 14       401 um, 12 to 14 432 um, 7
``u_slice4`` 12 um, 2         3 um, 0          133 um, 0 to 16  90 um, 4
``u_slice5`` 130 um, 7        119 um, 11       251 um, 5 to 12  203 um, 8
``u_slice6`` 244 um, 8        235 um, 11       362 um, 8 to 15  318 um, 9
``u_slice7`` 360 um, 9        352 um, 17       480 um, 12 to 15 520 um, 8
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
req0 to u_slice0   8 / 46          256 / 144         706 / 38         8 / 38
req0 to u_slice1   8 / 46          214 / 141         189 / 116        8 / 46
req0 to u_slice2   8 / 46          252 / 144         209 / 224        8 / 46
req0 to u_slice3   8 / 46          234 / 118         193 / 235        8 / 46
req0 to u_slice4   8 / 46          270 / 69          733 / 41         8 / 41
req0 to u_slice5   8 / 46          319 / 74          397 / 114        8 / 46
req0 to u_slice6   8 / 46          297 / 87          192 / 176        8 / 46
req0 to u_slice7   8 / 46          263 / 70          148 / 198        8 / 46
req1 to u_slice0   24 / 39         237 / 109         706 / 38         24 / 38
req1 to u_slice1   24 / 39         226 / 119         189 / 116        24 / 39
req1 to u_slice2   24 / 39         221 / 109         209 / 224        24 / 39
req1 to u_slice3   24 / 39         265 / 93          193 / 235        24 / 39
req1 to u_slice4   24 / 39         251 / 78          733 / 41         24 / 39
req1 to u_slice5   24 / 39         350 / 80          397 / 114        24 / 39
req1 to u_slice6   24 / 39         300 / 71          192 / 176        24 / 39
req1 to u_slice7   24 / 39         247 / 86          148 / 198        24 / 39
req2 to u_slice0   8 / 40          248 / 65          706 / 38         8 / 38
req2 to u_slice1   8 / 40          254 / 83          189 / 116        8 / 40
req2 to u_slice2   8 / 40          252 / 82          209 / 224        8 / 40
req2 to u_slice3   8 / 40          268 / 71          193 / 235        8 / 40
req2 to u_slice4   8 / 40          215 / 165         733 / 41         8 / 40
req2 to u_slice5   8 / 40          273 / 138         397 / 114        8 / 40
req2 to u_slice6   8 / 40          269 / 122         192 / 176        8 / 40
req2 to u_slice7   8 / 40          251 / 155         148 / 198        8 / 40
req3 to u_slice0   7 / 40          269 / 85          706 / 38         7 / 38
req3 to u_slice1   7 / 40          247 / 77          189 / 116        7 / 40
req3 to u_slice2   7 / 40          234 / 76          209 / 224        7 / 40
req3 to u_slice3   7 / 40          270 / 93          193 / 235        7 / 40
req3 to u_slice4   7 / 40          214 / 165         733 / 41         7 / 40
req3 to u_slice5   7 / 40          288 / 157         397 / 114        7 / 40
req3 to u_slice6   7 / 40          252 / 109         192 / 176        7 / 40
req3 to u_slice7   7 / 40          229 / 154         148 / 198        7 / 40
================== =============== ================= ================ =========

Wake buses (setup / hold, ps):

================== =============== ================= ================ =========
Bus                Wake link and   Wake buffer to    Output register  Bus
                   credit          output register   to port
================== =============== ================= ================ =========
u_slice0 to wake0  503 / 81        176 / 81          66 / 106         66 / 81
u_slice1 to wake0  188 / 181       165 / 88          66 / 106         66 / 88
u_slice2 to wake0  185 / 245       162 / 73          66 / 106         66 / 73
u_slice3 to wake0  205 / 263       164 / 74          66 / 106         66 / 74
u_slice4 to wake0  660 / 71        139 / 44          66 / 106         66 / 44
u_slice5 to wake0  271 / 176       158 / 56          66 / 106         66 / 56
u_slice6 to wake0  190 / 217       160 / 55          66 / 106         66 / 55
u_slice7 to wake0  161 / 242       156 / 28          66 / 106         66 / 28
u_slice0 to wake1  503 / 81        153 / 84          77 / 52          77 / 52
u_slice1 to wake1  188 / 181       144 / 85          77 / 52          77 / 52
u_slice2 to wake1  185 / 245       156 / 77          77 / 52          77 / 52
u_slice3 to wake1  205 / 263       148 / 73          77 / 52          77 / 52
u_slice4 to wake1  660 / 71        138 / 67          77 / 52          77 / 52
u_slice5 to wake1  271 / 176       138 / 58          77 / 52          77 / 52
u_slice6 to wake1  190 / 217       127 / 28          77 / 52          77 / 28
u_slice7 to wake1  161 / 242       141 / 59          77 / 52          77 / 52
u_slice0 to wake2  503 / 81        186 / 72          76 / 48          76 / 48
u_slice1 to wake2  188 / 181       194 / 84          76 / 48          76 / 48
u_slice2 to wake2  185 / 245       212 / 24          76 / 48          76 / 24
u_slice3 to wake2  205 / 263       178 / 74          76 / 48          76 / 48
u_slice4 to wake2  660 / 71        156 / 67          76 / 48          76 / 48
u_slice5 to wake2  271 / 176       186 / 66          76 / 48          76 / 48
u_slice6 to wake2  190 / 217       161 / 61          76 / 48          76 / 48
u_slice7 to wake2  161 / 242       181 / 72          76 / 48          76 / 48
u_slice0 to wake3  503 / 81        167 / 64          60 / 88          60 / 64
u_slice1 to wake3  188 / 181       164 / 77          60 / 88          60 / 77
u_slice2 to wake3  185 / 245       189 / 21          60 / 88          60 / 21
u_slice3 to wake3  205 / 263       162 / 17          60 / 88          60 / 17
u_slice4 to wake3  660 / 71        146 / 67          60 / 88          60 / 67
u_slice5 to wake3  271 / 176       148 / 70          60 / 88          60 / 70
u_slice6 to wake3  190 / 217       138 / 63          60 / 88          60 / 63
u_slice7 to wake3  161 / 242       164 / 70          60 / 88          60 / 70
================== =============== ================= ================ =========

Setup and hold are met on every bus. The least setup slack is 7 ps, at
request port 3's step into its skid buffer, and the least hold slack is 17
ps, from the wake buffer of ``u_slice3`` to the output register of core 3.
The port steps have the least setup slack of all steps, and their paths pass
through the buffer that every top port has. The request links meet setup
with at least 148 ps and the wake links with at least 161 ps, both to
``u_slice7``.

The flat run as a whole meets setup and hold at both corners in both modes:

===== ====== ========== ========= ==================
Mode  Corner Setup (ps) Hold (ps) Failing endpoints
===== ====== ========== ========= ==================
func  slow   +7.4       +41.6     0
func  fast   +225.2     +11.8     0
shift slow   +1,079.1   +41.6     0
shift fast   +1,165.0   +11.8     0
===== ====== ========== ========= ==================

The worst setup path of the functional mode is the one above, from
``req3_data[36]`` into port 3's skid buffer (``u_port3.head_slice[0]``). The least hold slack of both
modes lies on a scan path between two link registers, from
``u_req_xbar.link_data[88]`` to the scan input of ``link_data[52]``, which is
not a step of any bus. The clock tree's insertion delay is 540.8 ps at the
slow corner (641.4 ps through the AXI gate), and its skew is 19.2 ps at the
slow corner and 44.0 ps at the fast corner.


Status of the figures
---------------------

The figures come from run r4's final views, the flat timing of the routed
views of both levels with the extracted parasitics of each, and with the
clocks of both built trees. In these views every top port has a buffer, and
the routed top is repaired to a setup margin of 15 ps. Repeater places and layer shares are those of the top's
detailed routes. The SRAMs have a typical view only, derated by 10% each way,
so paths through them remain estimates. The figures are refreshed with the
flat timing and bus plan commands (``make flat-timing bus-plan``).
