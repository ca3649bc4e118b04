Placement after the wake buffer change
======================================

Both levels were placed again from commit 34091ff with ``make place pictures``
(four threads), after the R3 credit change in the top and the larger wake
buffer in the slice. Conditions are those of run p3: slow corner, scan flops
and the AXI clock gate in, 5% derates, 40 ps setup uncertainty, wires
estimated from placement, ideal clocks.

========================= ===================== =====================
Figure                    p3 (8438a60)          p4 (34091ff)
========================= ===================== =====================
Slice synthesized cells   17,059                17,616
Slice placed cells        18,991                19,150
Slice outline             103.68 x 103.68 um    103.248 x 105.84 um
Slice utilization         53.9% / 58%           53.8% / 57%
Slice worst slack         +65.4 ps              +61.8 ps
Top synthesized cells     16,119                16,119
Top placed cells          21,759                21,817
Top outline               470.016 x 222.48 um   468.288 x 226.8 um
Top worst slack           +76.7 ps              +74.7 ps
Cells as placed, in all   173,687               175,017
SLVT share, placed        6.3% / 4.8%           5.2% / 4.4%
========================= ===================== =====================

Utilization is given at the floorplan and after placement; cell counts leave
out tap cells. The slice's worst path now runs from ``u_bank0.wait_valid``
into the free entry count (+61.8 ps), ahead of the queue's oldest-first
selection into ``u_bank0.read_op`` (+66.4 ps). The top's worst paths end at
the link buffers' credit counters (+74.7 to +77.2 ps). Both channels are
10.03 um wide, and the placed-design check passes at both levels.

Not run: clock trees, hold, routing, extraction and the sign-off command's
timing, power and drop checks.
