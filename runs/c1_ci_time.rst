Function checks and CI time
===========================

The first CI run on a clean checkout of commit fde1081 ran the lock, design,
bench and mutants checks of both levels side by side with the slice's layout.
It passed the bench at both levels and took 46 minutes in all, against the
20 minutes aimed at.

=============================== ============ ==================================
Step                            Time         Result
=============================== ============ ==================================
bench, plu_slice                807 s        15 of 15 items passed
bench, yuma_plu                 404 s        15 of 15 items passed
mutants, plu_slice              1,228 s      14 of 30 caught (bar 85%)
mutants, yuma_plu               2,753 s      18 of 30 caught, control 15 of 20
slice to placement, equivalence about 7 min  passed, EQUIVALENT
and early sign-off
=============================== ============ ==================================

Two causes were found. The simulator inlines the bench's waits at every call
and unrolled the loops around them, so the bench's initial process became
100 MB of generated code, and each build of the bench (once for the bench
check, once for the mutants) took about seven minutes on four cores. With the
loops kept rolled the generated code is 10 MB, a build takes under three
minutes, and all twelve runs give the same results and figures. The top's
mutants check spends most of its time proving survivors over the whole unit,
so it now runs outside CI (``make mutants-yuma_plu``), and CI draws mutants at
the slice level, where the same slice modules are mutated.

The mutants' misses stay pending. The survivors lie mostly in the banks' free
map and allocation tree, the queue's order and hold matching and the slice
wake buffer, which no run yet drives into entry reuse or a full wake buffer.

After both changes, CI on a clean checkout of commit 0130f01 with an empty
HOME took 9.5 minutes: the bench check took 69 s and 75 s at the two levels,
the slice's mutants check ended open on its pending row (14 of 30 caught), and
every other step passed.
