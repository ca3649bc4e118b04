Trial placement of both levels
==============================

Both levels were synthesized and placed from commit 8438a60 with ``make
place`` (four threads), the slice first, then its abstract (LEF and one
Liberty view a corner), then the top. Timing is at the slow corner with scan
flops swapped in, the AXI clock gate in place, 5% derates and 40 ps of setup
uncertainty, on wires estimated from placement and with ideal clocks.

========================= ===================== =====================
Figure                    plu_slice             yuma_plu
========================= ===================== =====================
Synthesized cells         17,059                16,119
Placed cells, taps apart  18,991                21,759
Tap cells                 1,696                 6,748
Core                      103.68 x 103.68 um    470.016 x 222.48 um
Utilization               53.9% at floorplan,   85% placed, slices
                          58% placed            included
Worst setup slack         +65.4 ps              +76.7 ps
Total negative slack      0                     0
SLVT share (synthesis)    6.9%                  3.7%
========================= ===================== =====================

The slice's worst paths run from the queue entries through the per-bank
oldest-first selection into ``u_bank0.read_op`` and the state SRAM address
(+65.4 to +69.7 ps), and into the queue count (+65.6 ps). The top's worst path
is a credit counter of the request crossbar (``g_slice[3].credits``, +76.7 ps),
followed by the wake buffer counts (+90.2 ps) and the admission from a port's
skid buffer into a link buffer (+96.3 ps). The update loop of the bank, from
the read data register through the write data to ``wd_in``, keeps about 230 ps.

Both levels meet the placement target (worst slack no worse than -62 ps).
Not run at this stage: clock trees, hold, global and detailed routing,
parasitic extraction, the sign-off command's timing, power and drop checks.
