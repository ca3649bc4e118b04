Yuma-PLU integration notes
==========================

Yuma-PLU is delivered as one hard block, ``yuma_plu``, for each graphics
processing cluster. It contains eight copies of the lock slice ``plu_slice``,
which is hardened once and placed eight times. The behaviour at the ports is
specified in the Yuma-PLU interface, and the floorplan and budgets in the
Yuma-PLU plan.

Connections
-----------

The four core ports enter on the west edge in core order, core 0 northmost,
each wake port beside its core's request pins. The AXI4-Lite slave, the scan
ports, ``test_mode``, both resets, ``axi_phase`` and ``clk`` are on the south
edge, with ``clk`` within 20 um of the southwest corner, where the cluster
spine delivers the main clock.

A core must keep the core rules of the interface, the 8-acquire rule among
them, and must take a wake in every cycle in which its ``wakeN_valid`` is high,
because the wake port has no ready.

Clocks and resets
-----------------

``clk`` is the only clock input. The AXI clock is made inside the block from
``clk`` and is aligned with the cluster's own AXI clock by ``axi_phase``, which
the cluster drives high in each ``clk`` cycle that ends on one of its AXI
edges. The cluster must give at least one rising edge of ``axi_phase`` while
``axi_rst_n`` is asserted at power-up, because the divider has no reset of its
own. The AXI master drives the ``s_axi_*`` inputs from its AXI clock and
samples the outputs on it.

``rst_n`` and ``axi_rst_n`` may be asserted at any time and are released
through synchronizers inside. An AXI reset alone leaves the locks, the origin
and the counters unchanged. A main reset clears the locks, and the request
ports stay not ready for about 280 cycles after it while the slices clear
their state.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are held high and ``clk`` runs at
up to 100 MHz. There are 36 scan chains, ``scan_in[4s+3:4s]`` to
``scan_out[4s+3:4s]`` through slice s and bits 32 to 35 through the top's own
flops. The reset synchronizers are not on the chains, and in test mode the
reset pins act directly.

Power
-----

The block has one supply, VDD and VSS, whose pins are the top's M9 straps:
1.6 um wide and 25 um apart for each rail, VDD at x = 7.2 + 25k um and VSS
at x = 4.0 + 25k um from the die's southwest corner, over the whole height.
The chip's upper grid must feed them from bumps 50 um apart in both
directions for each rail. The drop figures of the documents assume a bump as
a 16 um pad on one strap of its rail, VDD bumps at (7.2 + 50i, 25 + 50j) um
and VSS bumps at (29.0 + 50i, 25 + 50j) um. A sparser feed, or bumps fed at a
single point, raises the top's drop above its 2% share (see the Yuma-PLU
plan, Power grid).

Hand-off views
--------------

``make final-yuma_plu`` builds the hand-off views from the committed files:
for the top, the routed DEF, the netlist, the SPEF, the SDC and the merged GDS
in ``build/yuma_plu/final``, and for the slice the same in
``build/plu_slice/final`` with its abstract in ``build/plu_slice/abstract``
(LEF and one Liberty view for each corner). The flat netlist is the top's
netlist together with the slice's. The constraints by mode are in
``constraints/``.
