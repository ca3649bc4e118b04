Release 1.1 by functional ECO
=============================

Release 1.1 adds ``POOL_SHORT_EVENTS`` to the AXI slave as a functional ECO
on release 1.0's routed top. The ECO was first run on a copy of run r11's
build folder (run e1, two trials), and run r12 then rebuilt release 1.0's two
levels and the ECO from a clean checkout of commit d8aea70 with ``make
signoff`` (1 hour 7 minutes of wall time, with the router at eight threads). The
sign-off command gave SIGNOFF PASS on all three configurations, and every
project check passed on both tops.

.. code-block:: text

    SIGNOFF PASS plu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS yuma_plu: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, record
    SIGNOFF PASS yuma_plu_pool_short_events: 30 passed; not applicable: lock,
    antenna, rebuilt, record
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 38 changes
            note: placement: frozen.except allows 223 changes
    figures: cells_added=627 cells_removed=223 cells_resized=0 cells_moved=0 nets_rerouted=1218
    PASS  mutants      30 of 30 caught, 20 of 20 in control logic
    every sign-off step passed

The lock check is not applicable in a clone outside the project's folder, and
the record check had no figures yet for the ECO, which this run recorded
(``runs/signoff.csv``). Release 1.0's top now also runs the faults check,
whose saturation case it passes. Release 1.0's routed views are those of run
r11 byte for byte, and the ECO's are those of the last trial of run e1.

Start and patch
---------------

The ECO's first step checked the start against run r11's digests
(``eco/pool_short_events/release_1.0.sha256``): the DEF and netlist that
``make`` rebuilt from release 1.0's committed scripts are those of run r11
byte for byte. The patched top synthesized to 16,631 cells against release
1.0's 16,041. The mapper built much of the unchanged logic anew, so a
structural comparison of the two netlists named 3,093 of the 3,328 registers
as changed. Compared by function over 16,384 random patterns, exactly the 34
registers that the RTL change reaches differ (``s_axi_rdata``,
``read_error``, ``write_error``), and the 37 new flops are new. A first count
also named 104 skid-buffer registers of ports 0 and 1, because release 1.0's
netlist uses the output port ``req0_ready`` as the name of an internal net and
the comparison took it for a leaf. Output ports are followed to their
drivers since.

.. code-block:: text

    new registers 37, changed registers 34, gates 398
    fill: 21649 cells, 622.7 um2 out of the box 3.40 0.00 28.89 35.75
    cells: 37 flops and 398 gates added, 34 registers rewired
    dead gates: 223 removed
    scan: 37 flops after u_axi.pool_short_banks\[14\]$_DFF_P_, before u_axi.pool_short_banks\[15\]$_DFF_P_
    route: 981 nets to route, 277 of them with old wires
    fill: 19663 cells put back, 1986 under new cells

Trials
------

The first trial's repair step added load buffers to the scan enable net of
the nearest old flop, which the new flops had joined, and the legalizer found
no site for them outside the cleared box. The new flops now get a scan enable
buffer of their own beside them, and a new cell that repair places outside
the box is drawn to it before legalizing.

The first complete trial passed every check that was run on it, but the
leaf buffer that feeds the AXI divider's clock gate had taken 7 of the new
flops within its 20-sink cluster. Its extra load moved the whole ``axi_clk``
tree 7.5 ps later at the slow corner (635.0 to 642.6 ps). Leaves that feed a
clock gate are now left out. Seventeen flops then go on eight leaves and 20
on the new leaf, and ``axi_clk`` arrives 2.6 ps later than in release 1.0,
from the new leaf's load on its parent net.

With that change the new counter's own carry path became the top's worst
setup path (``u_axi.pool_short_events[0]`` to ``[12]``), +44.3 ps in the
sign-off and +22.5 ps in flat timing at the slow corner, against +66.6 ps and
+31.4 ps for release 1.0's worst paths, which are unchanged. The ECO's repair
aimed at 10 ps with wires from the global route, and the path meets, so it was
left as it is. In the first trial, with other flops on the same leaves, the
same path had more than 66 ps.

Before and after
----------------

Release 1.0 is run r11 and release 1.1 run r12. Sign-off figures are those of
the top's configuration and of the ECO's; flat figures come from both levels
linked as one design.

=================================== ========================= =========================
Figure                              Release 1.0               Release 1.1
=================================== ========================= =========================
setup, func, SS (sign-off)          +66.6 ps                  +44.3 ps
setup, func, FF (sign-off)          +297.3 ps                 +297.9 ps
hold, func, FF (sign-off)           +11.9 ps                  +11.9 ps
setup, shift, SS (sign-off)         +1,129.2 ps               +1,129.3 ps
hold, shift, FF (sign-off)          +11.9 ps                  +11.9 ps
flat setup, func, slow              +31.4 ps                  +22.5 ps
flat hold, func, fast               +11.7 ps                  +11.7 ps
flat setup, shift, slow             +1,123.6 ps               +1,123.6 ps
flat hold, shift, fast              +11.7 ps                  +11.7 ps
insertion, slow (flat)              534.3 ps, 626.4 ps        534.3 ps, 629.7 ps
                                    through the AXI gate      through the AXI gate
skew, slow and fast (flat)          23.8 ps, 40.2 ps          23.8 ps, 40.2 ps
new flops and their leaves          none                      180 registers, 519.2 to
                                                              522.1 ps slow, skew 15.0 ps
                                                              slow and 38.3 ps fast
top cells (routed)                  29,111                    29,515
all cells, top and eight slices     184,519                   184,923
top chains 32 to 35                 801, 801, 801, 884        801, 801, 838, 884
power (workload)                    190.68 mW                 190.75 mW
IR drop, VDD and VSS                1.224%, 1.470%            1.224%, 1.470%
SLVT share, top                     10.49%                    10.38%
wire length, top                    367,989 um                370,984 um
frozen: added, removed              none                      627, 223
frozen: resized, moved, rerouted    none                      0, 0, 1,218
DRC                                 stock classes only        stock classes only
=================================== ========================= =========================

The new flops on the ECO's leaf arrive within 2 ps of those on the old leaves
beside it, so the new leaf sits at the depth of its neighbours. The scan shift
simulation passed through all 36 chains of the ECO's netlist, the four-state
run passed on its routed netlist, and the floorplan and target checks passed
on its DEF and report, each with its bad cases rejected.

What failed or went unchecked
-----------------------------

- The sign-off DRC ran on 221 of the ECO top's 1,104 windows, as for release
  1.0. No further draws were made on the ECO's layout.
- The rtl check proves all but 6 of the ECO top's 10,497 compare points; the
  nonowner and pool-short increments (``[1]`` to ``[3]`` of each) rest on
  20,000 random cycles, which the check accepts.
- The patched testbench checks which pulses a clear drops by the shape of the
  table and by one distance that loses them. No port shows when a bank
  pulses, so a design with one register fewer on the way to the count passes
  the testbench (tried by hand on a patched copy).
- Saturation is reached only in the saturation bench on the RTL. The sign-off
  command's gate-level runs and its mutants runs don't reach it.
- The four-state run of a routed netlist judges the outputs from cycle 6, one
  cycle later than the RTL run. The AXI clock gate's toggle has no reset and
  is unknown until ``axi_phase`` loads it, so the AXI readies and valids are
  unknown in cycle 5 of a netlist run.
- The changed registers were found over 16,384 random patterns; the
  equivalence check against the patched netlist then proved every register
  and output.
