Slice supply pins and the top's drop
====================================

The top's IR analysis in run r4 gave 2.03% on VSS, but it had no power for
the slices: the slice's run was in another build folder, so each slice
instance drew nothing and only the port block's own cells loaded the grid.
Run again on r4's layout with the slice's run present (22.6 mW a slice, 17.5
of it in the SRAMs), the top dropped 8.7% on VDD and 8.5% on VSS, with the
worst point inside ``u_slice3``.

Cause
-----

The analysis takes a hardened block's current into the grid at the middle of
each of its supply pins. The slice's pins were its 19 M5 straps a rail,
0.12 um wide and the full height of the slice, and the top's M8 straps, 20 um
apart, crossed them about 8 and 12 um from that middle. Each strap's share
of about 1.7 mA then ran along 3.9 ohm/um of M5 to two stacks with one cut
on V5 and one on V6 (about 20 ohm each), so half of the drop lay in the
slice's own strap and most of the rest in the stacks.

Fix
---

The slice's supply pins are now short pieces of its straps, 1.6 um tall, in
rows 9.782 um apart: VDD on the middle row and VSS half a pitch off. The pitch
is a twelfth of the top's row pitch of 117.384 um, and the rows are symmetric
about the middle, so the top's M8 straps at that pitch (VDD over the middle of
each slice row) cross the pins of both rows, and every pin has a stack of its
own. The top's floorplan stops when the slice's pin pitch and its M8 pitch
disagree. The feed points model each bump of the chip's grid as a 16 um pad
on one M9 strap of its rail, with points 4 um apart along the strap under it,
in place of one point a bump.

Trials on r4's routed top, with the grid rebuilt by hand and the IR script
that the sign-off command had written for r4 pointed at each rebuilt database
(all eight slices loaded; the first row is the command's own IR check):

=========================================== ============ ============
Grid and feed                               VDD          VSS
=========================================== ============ ============
r4 grid, pads                               8.71%        8.47%
pins every 19.564 um, M8 at that pitch      1.94%        1.89%
pins every 9.782 um, M8 at that pitch       0.97%        1.16%
as above, one point a bump                  1.47%        3.04%
as above, M8 and M9 2 um wide, M9 12.5 um   0.81%        0.98%
=========================================== ============ ============

With one point a bump the VSS drop is set by the eastern slices, 49 um from
the last column of VSS bumps, and the M9 strap's own resistance under a
single point. The 9.782 um pitch with pads was taken, and the wider straps
were left, since they leave the DRC-clean via arrays of r4 for new ones.

Trial layout
------------

Both levels were laid out again from the files of commit e546118 (the new
pins and grid, and the wake and event budgets moved to 860 ps), synthesis
included, before that commit was made.

=================================== ============ ============
Figure                              r4           this layout
=================================== ============ ============
top drop, VDD                       (no slices)  0.78%
top drop, VSS                       (no slices)  0.82%
slice drop, VDD and VSS             0.14%        0.25%
flat setup, func, SS                +9.6 ps      +28.3 ps
flat hold, func, FF                 +11.1 ps     +10.5 ps
slice setup and hold, routed        +30.4, +12.9 +43.4, +9.6 ps
top setup and hold, routed          +11.3, +11.4 +15.8, +11.1 ps
clock insertion, flat, SS           538.9 ps     537.6 ps
clock skew, flat, SS and FF         21.2, 45.5   46.0, 24.7 ps
detailed route violations           0, 0         0, 0
=================================== ============ ============

The new budgets changed the synthesized slice a little, and its area at 54%
rounded to an outline of 102.816 um by 105.84 um, one step narrower than the
103.248 um of the RTL freeze, so the top was 476.064 um wide in this layout.
The slice's floorplan was then held to the frozen outline for run r6.

The slice's drop rises because its own analysis now feeds it only at the new
pins. Every budget lies inside its window in this layout: the wake link's
outside part is 748 ps and its inside part leaves up to 916 ps, the events'
771 and 931 ps, and the request link's 918 and 977 ps, the narrowest at
12 ps below its 930 ps budget.

Not run: the rest of the sign-off on this layout; the whole runs follow in
run r6 from a clean checkout. The routed figures above are the router's own
reports, and the drops come from the sign-off command's IR check alone.
