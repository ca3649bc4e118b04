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


Grade 900
---------

Grade 900 keeps release 1.0's floorplan, pins, stations and layers, so its
buses run as described above. Its top repeats the links with ``BUFx4`` and
stronger cells (Yuma-PLU plan, Grade 900), so the links have fewer repeaters
than release 1.0's. The tables in this section are written by
``scripts/bus_plan.py`` (``make GRADE=900 bus-plan``) from run g4's routed
views and flat timing of both levels at 1.111 ns, and are copied here as
written.

Stations:

====================  =========  ========  ==========  =====
station               registers  x (um)    y (um)      level
====================  =========  ========  ==========  =====
skid buffer           424        1 to 17   34 to 199   top
link register         296        13 to 28  34 to 191   top
top wake buffer       832        2 to 28   84 to 156   top
wake output register  100        1 to 12   111 to 179  top
slice input register  37         1 to 2    4 to 62     slice
slice wake register   27         75 to 86  7 to 20     slice
====================  =========  ========  ==========  =====

Link geometry, with the repeaters a bit, the longest wire between two cells,
where the repeaters stand (cells by site) and each layer's share of the
wire:

========  ===========  ======  ====  =============  ===============  =================  =====================================================================================================  =============================================
slice     group        orient  bits  distance (um)  repeaters a bit  longest wire (um)  repeater sites (cells)                                                                                 layers
========  ===========  ======  ====  =============  ===============  =================  =====================================================================================================  =============================================
u_slice0  evt          FS      4     47             5                46                 port block (20)                                                                                        M2 1%, M4 3%, M5 1%, M6 19%, M7 76%
u_slice0  req          FS      37    40             1-2              37                 port block (66)                                                                                        M2 6%, M3 20%, M4 28%, M5 30%, M6 15%
u_slice0  req_credit   FS      1     2              0                2                  none                                                                                                   M4 8%, M6 91%
u_slice0  rst_n        FS      1     93             4                33                 clock channel (2), port block (2)                                                                      M2 3%, M3 5%, M4 47%, M5 2%, M6 41%, M7 2%
u_slice0  wake         FS      27    30             0-8              29                 port block (132)                                                                                       M2 1%, M4 3%, M5 1%, M6 60%, M7 33%
u_slice0  wake_credit  FS      1     39             2                36                 port block (2)                                                                                         M3 26%, M4 17%, M5 50%, M6 6%
u_slice1  evt          FS      4     129            3-5              63                 channel 1 (3), clock channel (12)                                                                      M6 62%, M7 37%
u_slice1  req          FS      37    157            4-9              112                channel 1 (48), clock channel (31), port block (159), south edge (2)                                   M2 5%, M3 8%, M4 7%, M5 12%, M6 60%, M7 8%
u_slice1  req_credit   FS      1     119            3                58                 channel 1 (1), clock channel (2)                                                                       M6 59%, M7 41%
u_slice1  rst_n        FS      1     208            6                51                 clock channel (5), port block (1)                                                                      M2 29%, M3 3%, M4 61%, M6 7%
u_slice1  wake         FS      27    156            2-6              77                 channel 1 (24), clock channel (85), port block (2)                                                     M2 12%, M3 8%, M4 25%, M5 11%, M6 34%, M7 10%
u_slice1  wake_credit  FS      1     132            8                52                 channel 1 (1), clock channel (3), port block (4)                                                       M2 13%, M3 5%, M4 28%, M5 17%, M6 24%, M7 13%
u_slice2  evt          FS      4     268            7-8              115                channel 1 (8), channel 2 (9), clock channel (11), south edge (2)                                       M2 5%, M3 4%, M4 18%, M5 5%, M6 50%, M7 18%
u_slice2  req          FS      37    278            7-14             122                channel 1 (74), channel 2 (42), clock channel (77), port block (183), south edge (2)                   M2 8%, M3 5%, M4 8%, M5 6%, M6 59%, M7 14%
u_slice2  req_credit   FS      1     235            5                110                channel 1 (3), channel 2 (2)                                                                           M6 98%
u_slice2  rst_n        FS      1     323            5                75                 clock channel (4), port block (1)                                                                      M2 11%, M3 2%, M4 10%, M6 74%, M7 2%
u_slice2  wake         FS      27    278            4-8              106                channel 1 (10), clock channel (151), port block (1)                                                    M2 13%, M3 4%, M4 33%, M5 3%, M6 38%, M7 9%
u_slice2  wake_credit  FS      1     267            8                63                 clock channel (4), port block (4)                                                                      M2 22%, M3 4%, M4 9%, M5 9%, M6 47%, M7 9%
u_slice3  evt          FS      4     401            5-9              139                channel 1 (6), channel 2 (9), channel 3 (1), clock channel (9), south edge (6)                         M2 3%, M3 1%, M4 5%, M5 3%, M6 67%, M7 21%
u_slice3  req          FS      37    388            8-12             114                channel 1 (10), channel 2 (13), channel 3 (3), clock channel (174), port block (121), south edge (42)  M2 12%, M3 3%, M4 27%, M5 2%, M6 43%, M7 13%
u_slice3  req_credit   FS      1     352            6                116                channel 1 (3), channel 2 (3)                                                                           M6 99%
u_slice3  rst_n        FS      1     445            7                111                clock channel (4), port block (3)                                                                      M2 6%, M4 54%, M5 3%, M6 35%
u_slice3  wake         FS      27    385            5-10             134                channel 1 (13), channel 2 (23), channel 3 (2), clock channel (137)                                     M2 12%, M3 3%, M4 14%, M5 3%, M6 61%, M7 8%
u_slice3  wake_credit  FS      1     379            11               67                 clock channel (8), port block (3)                                                                      M2 9%, M3 4%, M4 40%, M5 4%, M6 34%, M7 9%
u_slice4  evt          N       4     136            4-5              98                 clock channel (6), port block (11)                                                                     M2 1%, M3 2%, M4 2%, M5 15%, M6 18%, M7 62%
u_slice4  req          N       37    64             1-3              61                 port block (69)                                                                                        M2 3%, M3 20%, M4 3%, M5 50%, M6 7%, M7 18%
u_slice4  req_credit   N       1     3              0                3                  none                                                                                                   M4 19%, M6 73%, M7 7%
u_slice4  rst_n        N       1     91             3                53                 clock channel (2), port block (1)                                                                      M2 4%, M3 6%, M4 35%, M5 2%, M6 51%, M7 2%
u_slice4  wake         N       27    17             4-8              17                 port block (112)                                                                                       M2 1%, M4 3%, M5 1%, M6 49%, M7 44%
u_slice4  wake_credit  N       1     24             2                17                 port block (2)                                                                                         M2 3%, M3 13%, M4 30%, M5 40%, M6 14%
u_slice5  evt          N       4     242            4-6              84                 clock channel (17), port block (2)                                                                     M2 3%, M3 2%, M4 2%, M5 1%, M6 54%, M7 37%
u_slice5  req          N       37    148            4-8              114                channel 1 (35), clock channel (64), port block (140)                                                   M2 9%, M3 7%, M4 12%, M5 8%, M6 49%, M7 14%
u_slice5  req_credit   N       1     119            5                60                 channel 1 (1), clock channel (4)                                                                       M6 57%, M7 42%
u_slice5  rst_n        N       1     205            6                61                 clock channel (4), port block (2)                                                                      M2 45%, M3 4%, M4 36%, M6 15%
u_slice5  wake         N       27    140            2-6              76                 channel 1 (29), clock channel (95)                                                                     M2 11%, M3 7%, M4 36%, M5 11%, M6 24%, M7 12%
u_slice5  wake_credit  N       1     140            7                71                 channel 1 (1), clock channel (2), port block (4)                                                       M2 5%, M3 7%, M4 7%, M5 12%, M6 55%, M7 14%
u_slice6  evt          N       4     358            5-9              108                channel 1 (3), channel 2 (4), clock channel (24)                                                       M2 15%, M3 5%, M4 17%, M5 6%, M6 38%, M7 20%
u_slice6  req          N       37    297            7-13             121                channel 1 (92), channel 2 (47), clock channel (27), port block (176)                                   M2 5%, M3 4%, M4 6%, M5 8%, M6 71%, M7 7%
u_slice6  req_credit   N       1     235            5                110                channel 1 (3), channel 2 (2)                                                                           M6 99%
u_slice6  rst_n        N       1     321            7                62                 clock channel (5), port block (2)                                                                      M2 13%, M3 2%, M4 45%, M6 37%, M7 1%
u_slice6  wake         N       27    265            3-8              104                channel 1 (10), clock channel (151), port block (1)                                                    M2 11%, M3 4%, M4 32%, M5 4%, M6 39%, M7 10%
u_slice6  wake_credit  N       1     252            11               107                channel 1 (4), channel 2 (2), port block (5)                                                           M2 6%, M3 6%, M4 6%, M6 78%, M7 3%
u_slice7  evt          N       4     470            7-10             116                channel 1 (5), channel 2 (7), channel 3 (2), clock channel (20)                                        M2 7%, M3 3%, M4 15%, M5 2%, M6 49%, M7 24%
u_slice7  req          N       37    389            9-13             117                channel 1 (19), channel 2 (17), channel 3 (6), clock channel (212), port block (135)                   M2 13%, M3 3%, M4 24%, M5 5%, M6 43%, M7 12%
u_slice7  req_credit   N       1     351            6                116                channel 1 (3), channel 2 (3)                                                                           M6 99%
u_slice7  rst_n        N       1     463            8                67                 channel 1 (1), clock channel (5), port block (2)                                                       M2 9%, M3 2%, M4 22%, M5 2%, M6 60%, M7 5%
u_slice7  wake         N       27    372            4-11             133                channel 1 (15), channel 2 (21), clock channel (137), port block (1)                                    M2 7%, M3 2%, M4 16%, M5 3%, M6 63%, M7 9%
u_slice7  wake_credit  N       1     367            9                85                 clock channel (6), port block (3)                                                                      M2 19%, M3 2%, M4 25%, M5 4%, M6 43%, M7 8%
========  ===========  ======  ====  =============  ===============  =================  =====================================================================================================  =============================================

Feedthroughs: none.

Flat slack by bus, the worst of both modes at both corners (setup / hold,
ps):

================  ===================  ============================  =======================  =======
bus               port to skid buffer  skid buffer to link register  request link and credit  bus
================  ===================  ============================  =======================  =======
req0 to u_slice0  29 / 34              165 / 139                     656 / 38                 29 / 34
req0 to u_slice1  29 / 34              185 / 102                     315 / 106                29 / 34
req0 to u_slice2  29 / 34              166 / 142                     187 / 165                29 / 34
req0 to u_slice3  29 / 34              136 / 143                     187 / 185                29 / 34
req0 to u_slice4  29 / 34              213 / 70                      619 / 39                 29 / 34
req0 to u_slice5  29 / 34              177 / 85                      282 / 100                29 / 34
req0 to u_slice6  29 / 34              168 / 70                      234 / 162                29 / 34
req0 to u_slice7  29 / 34              199 / 80                      200 / 203                29 / 34
req1 to u_slice0  31 / 32              155 / 100                     656 / 38                 31 / 32
req1 to u_slice1  31 / 32              180 / 109                     315 / 106                31 / 32
req1 to u_slice2  31 / 32              164 / 113                     187 / 165                31 / 32
req1 to u_slice3  31 / 32              146 / 92                      187 / 185                31 / 32
req1 to u_slice4  31 / 32              222 / 86                      619 / 39                 31 / 32
req1 to u_slice5  31 / 32              207 / 80                      282 / 100                31 / 32
req1 to u_slice6  31 / 32              181 / 82                      234 / 162                31 / 32
req1 to u_slice7  31 / 32              226 / 82                      200 / 203                31 / 32
req2 to u_slice0  27 / 34              164 / 64                      656 / 38                 27 / 34
req2 to u_slice1  27 / 34              177 / 65                      315 / 106                27 / 34
req2 to u_slice2  27 / 34              192 / 61                      187 / 165                27 / 34
req2 to u_slice3  27 / 34              164 / 79                      187 / 185                27 / 34
req2 to u_slice4  27 / 34              206 / 164                     619 / 39                 27 / 34
req2 to u_slice5  27 / 34              184 / 134                     282 / 100                27 / 34
req2 to u_slice6  27 / 34              165 / 156                     234 / 162                27 / 34
req2 to u_slice7  27 / 34              189 / 153                     200 / 203                27 / 34
req3 to u_slice0  27 / 11              183 / 65                      656 / 38                 27 / 11
req3 to u_slice1  27 / 11              198 / 74                      315 / 106                27 / 11
req3 to u_slice2  27 / 11              204 / 69                      187 / 165                27 / 11
req3 to u_slice3  27 / 11              150 / 73                      187 / 185                27 / 11
req3 to u_slice4  27 / 11              183 / 153                     619 / 39                 27 / 11
req3 to u_slice5  27 / 11              184 / 105                     282 / 100                27 / 11
req3 to u_slice6  27 / 11              154 / 144                     234 / 162                27 / 11
req3 to u_slice7  27 / 11              200 / 121                     200 / 203                27 / 11
================  ===================  ============================  =======================  =======

=================  ====================  ==============================  =======================  ========
bus                wake link and credit  wake buffer to output register  output register to port  bus
=================  ====================  ==============================  =======================  ========
u_slice0 to wake0  549 / 66              88 / 84                         100 / 35                 88 / 35
u_slice1 to wake0  324 / 138             94 / 79                         100 / 35                 94 / 35
u_slice2 to wake0  212 / 207             86 / 67                         100 / 35                 86 / 35
u_slice3 to wake0  250 / 204             105 / 76                        100 / 35                 100 / 35
u_slice4 to wake0  538 / 63              86 / 69                         100 / 35                 86 / 35
u_slice5 to wake0  365 / 144             92 / 65                         100 / 35                 92 / 35
u_slice6 to wake0  262 / 207             93 / 22                         100 / 35                 93 / 22
u_slice7 to wake0  229 / 202             104 / 66                        100 / 35                 100 / 35
u_slice0 to wake1  549 / 66              62 / 84                         104 / 41                 62 / 41
u_slice1 to wake1  324 / 138             83 / 90                         104 / 41                 83 / 41
u_slice2 to wake1  212 / 207             80 / 70                         104 / 41                 80 / 41
u_slice3 to wake1  250 / 204             97 / 72                         104 / 41                 97 / 41
u_slice4 to wake1  538 / 63              72 / 73                         104 / 41                 72 / 41
u_slice5 to wake1  365 / 144             76 / 69                         104 / 41                 76 / 41
u_slice6 to wake1  262 / 207             70 / 63                         104 / 41                 70 / 41
u_slice7 to wake1  229 / 202             92 / 70                         104 / 41                 92 / 41
u_slice0 to wake2  549 / 66              84 / 87                         102 / 41                 84 / 41
u_slice1 to wake2  324 / 138             90 / 86                         102 / 41                 90 / 41
u_slice2 to wake2  212 / 207             77 / 74                         102 / 41                 77 / 41
u_slice3 to wake2  250 / 204             101 / 75                        102 / 41                 101 / 41
u_slice4 to wake2  538 / 63              80 / 77                         102 / 41                 80 / 41
u_slice5 to wake2  365 / 144             73 / 69                         102 / 41                 73 / 41
u_slice6 to wake2  262 / 207             96 / 66                         102 / 41                 96 / 41
u_slice7 to wake2  229 / 202             83 / 64                         102 / 41                 83 / 41
u_slice0 to wake3  549 / 66              128 / 88                        107 / 39                 107 / 39
u_slice1 to wake3  324 / 138             121 / 85                        107 / 39                 107 / 39
u_slice2 to wake3  212 / 207             122 / 20                        107 / 39                 107 / 20
u_slice3 to wake3  250 / 204             114 / 76                        107 / 39                 107 / 39
u_slice4 to wake3  538 / 63              97 / 71                         107 / 39                 97 / 39
u_slice5 to wake3  365 / 144             106 / 67                        107 / 39                 106 / 39
u_slice6 to wake3  262 / 207             119 / 74                        107 / 39                 107 / 39
u_slice7 to wake3  229 / 202             145 / 69                        107 / 39                 107 / 39
=================  ====================  ==============================  =======================  ========

Every bus meets setup and hold. The least setup slack is 27 ps, on the
request input step of port 2 and 3 (port to skid buffer), and the least hold
slack 11 ps, on the same step of port 3.

Release 1.3
-----------

The base keeps release 1.0's floorplan, pins, stations, layers and repeater
cells, so its buses run as described for release 1.0. Its top times the top
side of each link against the slice budget (Yuma-PLU slice port budgets,
Release 1.3), and its spare groups stand in the port block beside the
stations, none in a channel. The figures below are written by
``scripts/bus_plan.py`` (``make VARIANT=spare bus-plan``) from run b1's
routed views and flat timing of both levels, and release 1.3's hand-off
folder carries the full tables (``bus_plan.txt``), with the geometry and the
repeater sites of every link.

Stations:

====================  =========  ========  ==========  =====
station               registers  x (um)    y (um)      level
====================  =========  ========  ==========  =====
skid buffer           424        1 to 13   33 to 189   top
link register         296        10 to 28  34 to 200   top
top wake buffer       832        1 to 28   85 to 153   top
wake output register  100        1 to 11   115 to 178  top
slice input register  37         1 to 85   9 to 92     slice
slice wake register   27         32 to 60  6 to 13     slice
====================  =========  ========  ==========  =====

Feedthroughs: none.

Least flat slack of each step over the 32 request and 32 wake buses, the
worst of both modes at both corners:

================================= ============= ============
Step                              Setup (ps)    Hold (ps)
================================= ============= ============
port to skid buffer               98            28
skid buffer to link register      159           38
request link and credit           237           24
wake link and credit              153           48
wake buffer to output register    119           21
output register to port           218           42
================================= ============= ============

Every bus meets setup and hold. The least setup slack is 98 ps, on the
request input step of port 0, and the least hold slack 21 ps, from the wake
buffer of ``u_slice7``'s wake to the output register of port 0.
