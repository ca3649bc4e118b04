# names
set cell_prefix eco_
set filler_prefix ECO_FILLER_

# room for the new cells
# Fill goes from the box of the cells that the patch connects to, widened by
# this margin, so that the new cells find sites beside their neighbours.
set fill_margin 2.0
set spread_rounds 20

# clock
# New flops join a leaf of clk within this reach that drives fewer sinks than
# the tree's own cluster size, and the rest share one new leaf buffer.
set leaf_reach 15.0
