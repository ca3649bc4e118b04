Closing the thinnest margins
============================

Run r9 rebuilt both levels from a clean checkout of commit 709b2ff with
``make signoff`` and gave SIGNOFF PASS at both levels, with every project
check passing. It took 45 minutes 31 seconds, beside five DRC draws. The
figures before come from run r8, the same command on commit 219bb58, whose
layouts and figures equal run r6's (top setup +7.8 ps, hold +11.2 ps). The
outline goals of the RTL freeze, now in the locked limits, pass at both
levels in both runs.

Request port step
-----------------

The path reports of the worst path of each request port at the slow corner
come from ``make port-paths``, flat timing of both routed levels, and are
kept beside this record (``r9_port_paths/r8_slow.rpt`` before and
``r9_port_paths/r9_slow.rpt`` after). Their data paths split as follows.

======== ========== ============== ============ ============== ========== =========
Port     Run        Pin and buffer Hold buffers Other buffers  Logic      Slack
======== ========== ============== ============ ============== ========== =========
0        r8         151.7 ps       17.9 ps      27.9 ps        223.3 ps   +12.1 ps
1        r8         82.2 ps        149.1 ps     39.8 ps        140.2 ps   +13.2 ps
2        r8         98.0 ps        106.6 ps     46.5 ps        157.9 ps   +11.1 ps
3        r8         139.1 ps       35.6 ps      27.6 ps        221.2 ps   +11.6 ps
0        r9         23.5 ps        29.3 ps      40.2 ps        263.2 ps   +79.5 ps
1        r9         20.6 ps        143.0 ps     52.4 ps        139.9 ps   +69.2 ps
2        r9         24.5 ps        179.5 ps     26.3 ps        123.9 ps   +65.7 ps
3        r9         26.2 ps        98.9 ps      73.1 ps        174.5 ps   +60.5 ps
======== ========== ============== ============ ============== ========== =========

In run r9 the port buffers are the ones that placement made (``input*``).
The capture
registers are clocked within 5 ps of the mean arrival of all registers in
both runs (``-4.8`` to ``-0.9`` ps in r8, ``-2.7`` to ``+0.8`` ps in r9), so
an early capture clock was not the cause.

The cause was the port buffer's place. Every request pin had a buffer in
the port block's column, but the buffers that the route stage inserted, and
the ones that the placement stage's ``buffer_ports`` made, belonged to no
region. The legalizer keeps such cells out of the port block's region, so
they stood beyond its east edge, up to 93 um from their pins (median 86 um
for port 0), and each request bit crossed 30 um of the die and came back.
``req0_data[36]`` spent 47 ps on its pin's wire and 104 ps in its buffer
there. Hold padding added to it: the hold repair after the clock tree ran
before the route stage had put the port buffers back, saw a path of one
AO32 from the pin to the skid buffer's spare register, and placed up to
three buffers on the stem that the spare entry shares with the hash and the
mux ahead of ``head_slice``.

The fix is in the layout scripts. Port buffers join the port block's region
and stand at their pins from placement on, kept by every later repair (the
procedure ``keep_port_buffers``), and both hold repairs keep the setup margin
of their stage. The hold buffers that remain on the stem in ports 1 to 3 are
what holds the spare entry's input path at the fast corner (+34.1 ps at
least, run r9). The request ports now have 60.5 ps and more in flat timing
and 66.6 ps and more in the top's sign-off.

A first trial of the fix left the wake outputs 2.5 ps short of hold in flat
timing at the fast corner, because their buffers no longer had 90 um of wire
behind them. Flat timing counts output budgets from the mean arrival of all
registers, which lies in a slice 27 ps after the port block's mean at that
corner, and credits 16 ps less common clock path than the top's own view.
The route stage now repairs output hold against a reference 50 ps later
(``output_hold_offset``), which costs nothing at the slow corner, where the
outputs have over 200 ps to spare. The Yuma-PLU plan, Repair margins, gives
the margin that each level keeps after repair, and why.

Other thin margins
------------------

Hold. The least hold of the top's sign-off is an input path into a skid
buffer's spare register (``req1_data[3]`` to ``u_port1.spare[3]``, +11.2 ps
in r8, ``req1_data[14]`` to ``u_port1.spare[14]``, +11.9 ps in r9), and the
scan step ``u_req_xbar.link_data[188]`` to ``link_data[191]`` (+11.4 ps in
r8). Flat timing's least hold is a scan step inside the port block
(``u_port0.spare_slice[0]``, +11.7 ps in r9). Each is the route stage's hold
target of 8 ps read by an extraction that sees 3 to 4 ps more. The target
stays, because it covers that difference and raising it would pad thousands
of scan steps without a check that asks for it.

Budgets. The request link keeps the least room of the six groups. In run r6
its budget of 930 ps stood 108 ps above the outside part and 44 ps below the
window's upper end. In run r9 the window is 888 to 976 ps, and the budget
stands 42 ps above the outside part of ``u_slice2`` and 46 ps below the end
set by the inside part of ``u_slice2``. The window is narrow because the link
from the link register to the slice input register uses 1,122 of the 1,210
ps, and the top's repair sees the slice through its abstract, so it stops
once the link meets the slice's real input path and not the budget. The
budget sits in the middle of the window, so moving it gains nothing, and
timing the top's links against the budgets in the layout is not done. The
other groups keep 48 ps (wake credit, outside) and more.

========================= ============== ==============
Figure                    r8             r9
========================= ============== ==============
top sign-off setup        +7.8 ps        +66.6 ps
top sign-off hold (FF)    +11.2 ps       +11.9 ps
slice sign-off setup      +35.1 ps       +35.1 ps
slice sign-off hold       +12.4 ps       +12.4 ps
flat setup, func slow     +11.1 ps       +31.4 ps
flat hold, func fast      +11.8 ps       +11.7 ps
flat setup, shift slow    +1,048.2 ps    +1,123.6 ps
least request port step   +11.1 ps       +60.5 ps
least budget margin       44 ps          42 ps
clock insertion, slow     543.4 ps       534.3 ps
skew, slow and fast       23.7, 45.3 ps  23.8, 40.2 ps
routed cells              185,135        184,519
SLVT share                2.69%          3.00%
IR drop VDD, VSS          1.35%, 1.47%   1.22%, 1.47%
========================= ============== ==============

The flat setup of +31.4 ps now lies inside the slices' input queues
(``u_queue.entry[500]``), not at the ports. The top's placed cells fell from
29,727 to 29,111.

.. code-block:: text

    SIGNOFF PASS plu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS yuma_plu: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    every sign-off step passed

The lock check is not applicable in a clone outside the working copy, where
the locked limits' master copy is not at hand, and it passes in the working
copy. What this run left unchecked: its DRC ran on
the default draw of 221 of the top's 1,104 windows. The further draws on the
same layouts are recorded in run d1.
