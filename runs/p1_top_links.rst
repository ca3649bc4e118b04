Wake link at the first top placement
====================================

The first placement of the top, on the slice abstract of the first placed
slice, ended with a worst slack of -248.1 ps and a TNS of -8,018 ps at the
slow corner. The failing paths ran from ``u_slice7`` ``wake_data`` to
``u_wake_xbar.g_slice[7].entry[*]``, the longest wake link, from the
north-east slice to the port block. The repeaters on that link were weak and
placed where the placer left room, not along the wire, and the estimate routed
the link on the low layers.

Three changes followed in the next runs: a hook that keeps the request and
wake links of every slice on M6 and M7, a maximum wire length of 110 um
(about the distance between channels) for repair, and a second repair pass
after legalization. The order of that second pass mattered: with repair before
the legalizer's final pass the slack was -74.5 ps, with it after, +96.8 ps.

==== ================================== ========== =========
Run  Change                             WNS (ps)   TNS (ps)
==== ================================== ========== =========
1    none                               -248.1     -8,018
2    links on M6 and M7                 -39.5      -158
3    wire length limit                  -71.4      -93
4    second repair after legalization   +93.1      0
5    second repair before legalization  -74.5      -94
6    as 4, final scripts                +96.8      0
==== ================================== ========== =========

The top's slack moved by up to 17 ps between repeated runs with the same
inputs and thread count, so the placement is not exactly repeatable yet. This
is open.
