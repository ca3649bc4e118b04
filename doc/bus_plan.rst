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
                                                                                          85 to 148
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
stands in a channel or in the port block. Over all link bits, 35% of the wire
lies on M6, 20% on M7, 18% on M4 and the rest on M2, M3 and M5. The share of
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
``u_slice0`` MX   39       1 to 2    35      63    0     0     0     0      0     M2 5%, M3 19%, M4 29%, M5 31%, M6 14%, M7 2%
``u_slice1`` MX   149      5 to 17   107     161   59    0     0     60     79    M2 14%, M3 8%, M4 15%, M5 10%, M6 33%, M7 20%
``u_slice2`` MX   278      9 to 18   121     194   27    43    0     114    110   M2 15%, M3 8%, M4 23%, M5 10%, M6 25%, M7 19%
``u_slice3`` MX   393      11 to 18  119     150   39    51    51    104    133   M2 17%, M3 5%, M4 23%, M5 4%, M6 35%, M7 15%
``u_slice4`` R0   69       2 to 4    43      82    0     0     0     0      0     M2 3%, M3 30%, M4 4%, M5 48%, M6 6%, M7 10%
``u_slice5`` R0   158      7 to 13   107     162   116   0     0     110    0     M2 13%, M3 15%, M4 9%, M5 16%, M6 21%, M7 26%
``u_slice6`` R0   256      10 to 16  115     180   110   70    0     118    0     M2 8%, M3 10%, M4 11%, M5 14%, M6 32%, M7 26%
``u_slice7`` R0   407      11 to 19  120     185   70    83    79    152    0     M2 7%, M3 7%, M4 8%, M5 10%, M6 42%, M7 25%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== ============================================

Wake links (27 bits):

============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== =============================================
Slice        Row  Distance Repeaters Longest Port  Ch. 1 Ch. 2 Ch. 3 Clock  South Layers (share of wire)
                  (um)     a bit     wire    block                   ch.    edge
                                     (um)
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== =============================================
``u_slice0`` MX   33       0         33      0     0     0     0     0      0     M4 2%, M6 45%, M7 52%
``u_slice1`` MX   157      6 to 14   114     3     27    0     0     169    54    M2 16%, M3 4%, M4 25%, M5 4%, M6 32%, M7 19%
``u_slice2`` MX   273      8 to 17   114     4     15    25    0     261    11    M2 14%, M3 4%, M4 24%, M5 3%, M6 43%, M7 11%
``u_slice3`` MX   391      8 to 16   128     9     16    17    42    154    83    M2 7%, M3 4%, M4 28%, M5 3%, M6 42%, M7 17%
``u_slice4`` R0   19       0         19      0     0     0     0     0      0     M4 2%, M6 79%, M7 17%
``u_slice5`` R0   153      5 to 12   81      0     64    0     0     160    0     M2 18%, M3 11%, M4 21%, M5 9%, M6 21%, M7 20%
``u_slice6`` R0   262      6 to 14   117     2     38    63    0     167    0     M2 15%, M3 8%, M4 21%, M5 6%, M6 33%, M7 17%
``u_slice7`` R0   379      7 to 16   121     1     24    23    39    271    0     M2 7%, M3 4%, M4 21%, M5 3%, M6 50%, M7 15%
============ ==== ======== ========= ======= ===== ===== ===== ===== ====== ===== =============================================

The narrow links go the same way, with these distances and repeaters a bit:

============ ================ ================ ================ ================
Slice        Wake credit      Request credit   Events           Reset
============ ================ ================ ================ ================
``u_slice0`` 42 um, 2         2 um, 0          45 um, 0 to 6    91 um, 3
``u_slice1`` 155 um, 13       119 um, 9        169 um, 4 to 11  206 um, 6
``u_slice2`` 267 um, 13       235 um, 13       288 um, 9 to 12  358 um, 10
``u_slice3`` 381 um, 16       351 um, 16       404 um, 11 to 16 435 um, 7
``u_slice4`` 22 um, 2         2 um, 0          131 um, 0 to 10  91 um, 4
``u_slice5`` 141 um, 9        119 um, 11       259 um, 6 to 13  206 um, 6
``u_slice6`` 249 um, 14       235 um, 14       369 um, 12 to 15 408 um, 7
``u_slice7`` 365 um, 19       351 um, 9        486 um, 11 to 17 439 um, 10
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
req0 to u_slice0   80 / 35         239 / 140         791 / 34         80 / 34
req0 to u_slice1   80 / 35         161 / 154         149 / 109        80 / 35
req0 to u_slice2   80 / 35         220 / 134         137 / 209        80 / 35
req0 to u_slice3   80 / 35         261 / 128         195 / 226        80 / 35
req0 to u_slice4   80 / 35         368 / 64          723 / 51         80 / 35
req0 to u_slice5   80 / 35         300 / 77          225 / 148        80 / 35
req0 to u_slice6   80 / 35         265 / 82          195 / 224        80 / 35
req0 to u_slice7   80 / 35         251 / 63          161 / 279        80 / 35
req1 to u_slice0   69 / 25         227 / 95          791 / 34         69 / 25
req1 to u_slice1   69 / 25         165 / 101         149 / 109        69 / 25
req1 to u_slice2   69 / 25         240 / 93          137 / 209        69 / 25
req1 to u_slice3   69 / 25         290 / 82          195 / 226        69 / 25
req1 to u_slice4   69 / 25         357 / 77          723 / 51         69 / 25
req1 to u_slice5   69 / 25         342 / 76          225 / 148        69 / 25
req1 to u_slice6   69 / 25         275 / 18          195 / 224        69 / 18
req1 to u_slice7   69 / 25         240 / 79          161 / 279        69 / 25
req2 to u_slice0   66 / 43         281 / 52          791 / 34         66 / 34
req2 to u_slice1   66 / 43         222 / 79          149 / 109        66 / 43
req2 to u_slice2   66 / 43         249 / 78          137 / 209        66 / 43
req2 to u_slice3   66 / 43         307 / 56          195 / 226        66 / 43
req2 to u_slice4   66 / 43         311 / 156         723 / 51         66 / 43
req2 to u_slice5   66 / 43         293 / 129         225 / 148        66 / 43
req2 to u_slice6   66 / 43         244 / 117         195 / 224        66 / 43
req2 to u_slice7   66 / 43         223 / 156         161 / 279        66 / 43
req3 to u_slice0   60 / 42         305 / 53          791 / 34         60 / 34
req3 to u_slice1   60 / 42         241 / 58          149 / 109        60 / 42
req3 to u_slice2   60 / 42         259 / 54          137 / 209        60 / 42
req3 to u_slice3   60 / 42         317 / 53          195 / 226        60 / 42
req3 to u_slice4   60 / 42         319 / 162         723 / 51         60 / 42
req3 to u_slice5   60 / 42         299 / 139         225 / 148        60 / 42
req3 to u_slice6   60 / 42         222 / 115         195 / 224        60 / 42
req3 to u_slice7   60 / 42         211 / 160         161 / 279        60 / 42
================== =============== ================= ================ =========

Wake buses (setup / hold, ps):

================== =============== ================= ================ =========
Bus                Wake link and   Wake buffer to    Output register  Bus
                   credit          output register   to port
================== =============== ================= ================ =========
u_slice0 to wake0  693 / 66        210 / 84          223 / 42         210 / 42
u_slice1 to wake0  224 / 168       190 / 82          223 / 42         190 / 42
u_slice2 to wake0  189 / 219       203 / 66          223 / 42         189 / 42
u_slice3 to wake0  210 / 243       212 / 71          223 / 42         210 / 42
u_slice4 to wake0  725 / 52        232 / 43          223 / 42         223 / 42
u_slice5 to wake0  251 / 177       228 / 21          223 / 42         223 / 21
u_slice6 to wake0  162 / 195       247 / 61          223 / 42         162 / 42
u_slice7 to wake0  170 / 217       222 / 38          223 / 42         170 / 38
u_slice0 to wake1  693 / 66        199 / 85          254 / 34         199 / 34
u_slice1 to wake1  224 / 168       178 / 90          254 / 34         178 / 34
u_slice2 to wake1  189 / 219       199 / 70          254 / 34         189 / 34
u_slice3 to wake1  210 / 243       191 / 79          254 / 34         191 / 34
u_slice4 to wake1  725 / 52        191 / 63          254 / 34         191 / 34
u_slice5 to wake1  251 / 177       181 / 38          254 / 34         181 / 34
u_slice6 to wake1  162 / 195       210 / 77          254 / 34         162 / 34
u_slice7 to wake1  170 / 217       195 / 68          254 / 34         170 / 34
u_slice0 to wake2  693 / 66        176 / 76          253 / 33         176 / 33
u_slice1 to wake2  224 / 168       164 / 88          253 / 33         164 / 33
u_slice2 to wake2  189 / 219       169 / 65          253 / 33         169 / 33
u_slice3 to wake2  210 / 243       173 / 26          253 / 33         173 / 26
u_slice4 to wake2  725 / 52        166 / 67          253 / 33         166 / 33
u_slice5 to wake2  251 / 177       168 / 65          253 / 33         168 / 33
u_slice6 to wake2  162 / 195       181 / 63          253 / 33         162 / 33
u_slice7 to wake2  170 / 217       164 / 57          253 / 33         164 / 33
u_slice0 to wake3  693 / 66        190 / 63          235 / 42         190 / 42
u_slice1 to wake3  224 / 168       164 / 82          235 / 42         164 / 42
u_slice2 to wake3  189 / 219       183 / 53          235 / 42         183 / 42
u_slice3 to wake3  210 / 243       160 / 22          235 / 42         160 / 22
u_slice4 to wake3  725 / 52        174 / 62          235 / 42         174 / 42
u_slice5 to wake3  251 / 177       165 / 69          235 / 42         165 / 42
u_slice6 to wake3  162 / 195       202 / 66          235 / 42         162 / 42
u_slice7 to wake3  170 / 217       180 / 56          235 / 42         170 / 42
================== =============== ================= ================ =========

Setup and hold are met on every bus. The least setup slack is 60 ps, at
request port 3's step into its skid buffer, and the least hold slack is 18 ps,
at request port 1's step from its skid buffer to the link register of
``u_slice6``. The request port steps, with 60 to 80 ps, have the least setup
slack of all steps. The request links meet setup with at least 137 ps, to
``u_slice2``, and the wake links with at least 162 ps, to ``u_slice6``, both
with their credits.

The flat run as a whole meets setup and hold at both corners in both modes:

===== ====== ========== ========= ==================
Mode  Corner Setup (ps) Hold (ps) Failing endpoints
===== ====== ========== ========= ==================
func  slow   +31        +41       0
func  fast   +269       +12       0
shift slow   +1,124     +41       0
shift fast   +1,186     +12       0
===== ====== ========== ========= ==================

The worst setup path of the functional mode lies in the input queue of every
slice, from ``u_queue.entry[128]`` to ``u_queue.entry[500]``. The least hold
slack of both modes lies on scan paths. Neither is a step of a bus. At the
slow corner the least hold slack is 41 ps, inside every slice, from
``u_queue.entry[129]`` to the scan input of ``u_queue.entry[92]``. At the
fast corner it is 12 ps, in the top, from ``u_port0.head[32]`` to the scan
input of ``u_port0.spare_slice[0]``. The clock tree's insertion delay is
534 ps at the slow corner (626 ps through the AXI gate), and its skew is 24 ps
at the slow corner and 40 ps at the fast corner.


Status of the figures
---------------------

The figures come from run r9's final views, the flat timing of the routed
views of both levels with the extracted parasitics of each, and with the
clocks of both built trees. In these views every top port has its buffer at
the pin, and the routed top is repaired to a setup margin of 15 ps. Hold is
repaired to the margins given in the Yuma-PLU plan, Repair margins, with
50 ps more at the top's outputs. Repeater places and layer shares are those of
the top's detailed routes. The SRAMs have a typical view only, derated by 10%
each way, so paths through them remain estimates.
The figures are refreshed with the flat timing and bus plan commands
(``make flat-timing bus-plan``).
