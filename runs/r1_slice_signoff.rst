First routed slice and its whole sign-off run
=============================================

The slice was taken from placement through its clock tree, routing, fill and
the merged GDS with ``make final-plu_slice abstract-plu_slice`` (eight
threads) and then checked whole with ``signoff run signoff/plu_slice.toml``.
The stages after placement hold the slow and the fast corner, so hold is
repaired at the fast corner. The layout leaves ``scan_en`` and ``test_mode``
free, so the chains' shift paths get hold repair as well.

The first sign-off run failed two layout items:

::

    FAIL  structure  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  lvs        fail wells: 154 n-wells reach no tap (fill every row): 81.351,96.93 um, ...

The wells were those of the four hold-buffer strips beside the SRAM pins.
Their partial placement blockages kept the filler cells out, so the rows
there had gaps and the n-well between the row end caps was cut off from both
taps. The route stage now removes the blockages before fill. ``test_mode`` is
declared in the slice so that every level has the same test pins, but the
slice has no clock gate or synchronizer for it to switch; it is listed under
``[[allow]]`` with that reason.

The second run, on the same RTL, passed every layout, timing, power and drop
item:

======================== =================== ===========================
Figure                   Limit               Measured
======================== =================== ===========================
setup slack, func, SS    0                   +71.2 ps
hold slack, func, FF     0                   +14.0 ps
hold slack, shift, FF    0                   +14.0 ps
clock latency            (top budget 595 ps) 198.7 ps
clock skew               100 ps              13.3 ps
IR drop                  1% (slice share)    0.144%
power, workload          none                21.76 mW (17.53 mW SRAMs)
utilization              54% at floorplan    57.9% routed
placed cells             40,000 ceiling      19,507
router violations        0                   0
DRC outside stock rules  0                   0
======================== =================== ===========================

It still ends SIGNOFF FAIL for three reasons. The gate-level runs fail from
random starts, because the testbench judges ``wake*_valid`` from the third
cycle of the main reset, before the reset has reached the wake registers;
this is a fault of the testbench, not of the netlist. The mutants check is
open at 14 of 30 caught. The record item wants the figures committed with
``--record``, which the whole run now does.

Not run: flat timing across the hierarchy, which needs the routed top.
