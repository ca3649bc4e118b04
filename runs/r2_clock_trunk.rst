Clock trunk of the top
======================

The top's clock is a trunk of fixed buffers from the southwest ``clk`` pin to
the slice clock pins, with a tree below it for the port block, built by the
script ``flow/yuma_plu/cts.tcl``. Four arrangements were timed at the clock
tree stage on the placement of the same netlist, at the slow corner with 5%
derates. Latencies below are the late arrivals that the stage's skew report
gives. Slice flops add the slice's own tree to the slice pin arrival: 199 ps
in the slice's sign-off run (run r1), from 175 to 224 ps by flop.

=== ================================================= ============ ============= ===========
Try Trunk                                             Slice pins   Top flops     Worst slack
=== ================================================= ============ ============= ===========
1   seven buffers in line, port block tree on the     about 360 ps 293 ps        not judged
    first split at the corner
2   as 1, port block tree on the western pair buffer  309 to 356   562 ps        +17.1 ps
3   entry, corner, middle, two pair buffers driving   280 to 320   578 ps        -70.7 ps
    the slice pins, port block tree on the western
    pair
4   as 3, port block tree on the corner behind a      280 to 320   563 ps        +59.0 ps
    chain of six small buffers
=== ================================================= ============ ============= ===========

Try 1 left the top flops about 250 ps ahead of the slice flops, which fails
the 100 ps skew limit and costs the slice-to-top links that much. Try 2
balanced them but put the slice flops at about 580 ps against the 595 ps
limit, because every trunk stage cost 65 to 85 ps at the slow corner. Try 3
took out the repeater and the column buffers, which brought the slice pins
40 ps earlier, but loaded the western pair so that the top flops came later
still. Try 4 takes the port block's branch off the corner and delays it with
a chain instead, so the two sides can be set apart from each other. With six
stages the top flops arrive at 563 ps and the slice flops at 480 to 545 ps.

Two other faults were found on the way. A second ``repair_design`` after hold
repair put back 972 short-wire buffers that setup repair had removed and
turned +36.9 ps into -205.7 ps, so it was taken out again. Hold repair also
met 167 ps misses where the scan chains passed from ``clk`` flops to AXI
flops on the gated clock; the AXI flops now close the top's last chain, so
the chains cross between the trees once.

The AXI flops arrive at 692 to 702 ps against 715 ps. Not judged here:
the flat arrival at every slice flop, which the flat clock report gives from
the routed views.
