Yuma-PLU design review
======================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Every fault below was shown with a failing
case, and the plan was fixed before the RTL was written. Rows S1 to S3 come
from a second review of the changed plan, and row M1 from the message model. The last column names the bench runs
(``test=NAME``), models or checks that cover each case. The two Murphi models,
the bank pipeline model and the message model, are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A release hands pixel 0 of a quad to its head waiter, whose entry is
       registered only after the state word was due to be written. A
       same-quad acquire that read in the next cycle forwards the unfinished
       word and parks into the spare entry, which the release then frees, so
       that waiter is never woken.
     - serious
     - A release that pops waiters writes its state word once, after its last
       waiter entry is registered. A same-quad follower that has already read
       waits for that word in the in-flight register.
     - bank pipeline model, ``test=same_quad``
   * - R2
     - Four cores working on neighbouring quad rows in lockstep reach only two
       slices, so two ports stall in every cycle. With random addresses only
       41% of cycles reach four different slices.
     - serious
     - A new hash separates aligned 2x2 blocks, aligned runs and adjacent
       tiles across slices. A four-entry link buffer per slice takes one
       request from each port in a cycle.
     - ``test=workload``, ``test=random``, hash property test of the
       reference model
   * - R3
     - A core breaks the 8-acquire rule and fills a bank's pool with acquires
       of one quad. The owner's release waits behind the next acquire, the
       queue and its credits run out, and every port with a request for that
       slice stops.
     - serious
     - While its oldest acquire is short of entries, the bank performs its
       oldest release that overtakes no older request of the same port and
       quad. Acquires leave two credits to releases, and a sticky flag
       records the event. A request takes its credit on entering its
       slice's link buffer (row M1).
     - ``test=errors``, message model with the rule switched off
   * - R4
     - The origin was an AXI-domain register. An AXI reset alone sets it to
       zero while a quad is held, the owner's release then maps to another
       word and counts as a non-owner release, and the parked waiter is never
       woken.
     - serious
     - The origin and the counters are main-domain registers reset by
       ``rst_n`` alone, and an AXI reset leaves locks and mapping intact.
     - ``test=axi_reset``
   * - R5
     - The divider followed ``axi_phase`` in every cycle. A late phase moves
       the AXI edge by half a period, a phase high two cycles running makes
       two AXI edges one ``clk`` period apart, and a phase stuck low stops
       ``axi_clk`` so the AXI flops never reset.
     - serious
     - The divider alternates in every cycle and loads its phase from
       ``axi_phase`` only during the AXI reset. A later mismatch sets a sticky
       flag.
     - ``test=axi_phase``
   * - R6
     - An owner's release with one waiter writes late, and a second release
       of the same quad waiting for that write reads one cycle after it. The
       pair takes 5 cycles where the spacing rule allows 4.
     - serious
     - As R1. The follower takes the final word from the in-flight register,
       so the pair completes within its allowance.
     - bank pipeline model, ``test=same_quad``
   * - m1
     - The first hash sent an unaligned 4x4 block to only 8 banks and ignored
       the top two offset bits, so four cores at one position in four tiles
       met in one bank.
     - minor
     - New hash as R2. The spreading claims are stated for aligned blocks and
       runs.
     - hash property test of the reference model, ``test=workload``
   * - m2
     - Under the 8-acquire rule a port that sends only acquires, each granted
       8 cycles later, reaches at most 8 in 9 cycles (0.89 a cycle), so the
       rate of 4 a cycle cannot hold for that mix.
     - minor
     - The throughput workload is acquire and release pairs and is defined
       with its pattern and mix. No run reports the acquire-only rate, which
       follows from the rule.
     - ``test=workload``
   * - m3
     - ASAP7 has no scan flop with asynchronous clear, so reset synchronizers
       that assert asynchronously cannot be on the chains.
     - minor
     - The synchronizers use ``DFFASRHQNx1``, stay off the chains and pass
       the pin reset through in test mode.
     - the placed-design check, which finds every flop but the
       synchronizers a scan flop, and the scan shift simulation through all
       36 chains of the routed netlists (run r4)
   * - m4
     - Credits came back only when an entry left the queue, so 16 requests
       that bypassed an empty queue used up the counter. No port told the top
       when the SRAM clear had ended.
     - minor
     - Counters reset to zero. A slice returns its full depth when the clear
       ends and one credit for each request that leaves or bypasses its
       queue, and the ports raise ready when every counter is full.
     - ``test=bypass``, ``test=main_reset``, ``test=axi_reset``
   * - m5
     - Every signal pin of ``fakeram_256x128`` is on one edge, with read data
       and write data in separate halves, so the update loop cannot be kept
       short, and the hold buffers for the macro inputs need room on that
       edge.
     - minor
     - Registers stand along the read data pins and the write mux along the
       write data pins, about 80 um of loop wire is budgeted, and a strip is
       kept for hold buffers.
     - routed timing of the slice at the slow corner with extracted wires,
       in the slice's sign-off runs (runs r1 and r4)
   * - S1
     - With the hash taken from the offset to the origin, rewriting the
       origin while locks are held maps the owners' releases and the waiters
       to other words, so held locks are stranded and their waiters never
       woken.
     - serious
     - The hash is taken from ``quad_x[5:0]`` and ``quad_y[5:0]``. The origin
       is used only for the outside-region check.
     - ``test=origin_move``
   * - S2
     - A reset asserted asynchronously reached synchronous-reset flops
       straight from the synchronizer. Arriving at any time in the cycle, it
       could reset some bits of the origin and let others take a write in the
       same cycle, which leaves a mixed origin.
     - serious
     - Two ordinary flops follow each synchronizer, and every synchronous
       reset and the divider's phase load use the second of them.
     - ``test=axi_reset``, ``test=main_reset``, and the sign-off crossings
       check of the routed top, which passed on the six reset crossings
       (run r6)
   * - S3
     - Ports were served in a fixed order at a full link buffer. Three ports
       that keep one slice's link buffer full leave no place for core 3,
       which then waits without bound.
     - serious
     - The places go to the offering ports from a rotating pointer, so a port
       that has the credit it needs is passed over at most three times.
     - ``test=arbitration``
   * - M1
     - With the 8-acquire rule broken, a core's acquire to a slice whose bank
       holds a short acquire waits for credit at the head of the link buffer.
       The owner's release from another port enters the buffer behind it and
       never reaches the bank, so the parked waiters are never woken.
     - serious
     - A request takes its queue credit when it is admitted into the link
       buffer. An acquire without credit waits in its own port's skid buffer
       and holds up no other port.
     - message model with the rule switched off

The review also recomputed the plan's budgets and found no fault in the slice
area, the top outline, the pin counts, the link wires, the update loop or the
latencies. The clock insertion and the top's share of the IR drop were found
tight, and both are checked at their first layout stage.


Release 1.1
-----------

The plan for release 1.1, the pool-short event count added by a functional
ECO, was reviewed in the same way against the requirements and the released
design's description, hunting failures in operation, at limits and mode
changes, and against the budgets and the ECO's flow. The plan was fixed
before the patches and the ECO script were written. The runs named below are
those of release 1.1's testbench, which the patch makes from release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO routed and then repaired timing and refilled. A hold buffer
       from the last repair finds no free site and its split net is written
       unrouted, so the SPEF lacks it and LVS sees an open. Diodes added
       after routing are left unrouted in the same way.
     - serious
     - Fixed order: fill out, cells in, place, clock, scan, repair in both
       modes, legalize, incremental route, antennas, refill, and another
       incremental route after any later repair.
     - the ECO's steps (plan, Release 1.1 by functional ECO), and the ECO
       configuration's routing, lvs, parasitics and frozen checks
   * - E2
     - The 37 new flops had no clock step. Tied to the netlist's ``clk`` they
       sit at the tree's root with almost no insertion, far outside the skew
       limit and short of hold on the ``axi_clk`` read path. Hung on a loaded
       leaf, they slow release 1.0's flops outside the repair's reach.
     - serious
     - New flops go on ``clk`` leaves near ``u_axi`` that stay within the
       tree's cluster size, or on one new leaf buffer. Insertion and skew are
       reported for them and for every flop on the leaves they share.
     - the ECO's clock report against 595 ps and 100 ps, and flat timing of
       the ECO's top at both corners
   * - E3
     - The frozen table excepted only the new flops, but fill is removed and
       replaced, dead gates are removed, and rebuilding the changed read
       registers as new instances moves them and cuts a scan chain.
     - serious
     - Existing registers keep their instances and only their input cones
       change. The removed gates and the new leaf buffer are listed as
       exceptions with their reasons, and the fill is put back under its own
       names where no new cell stands.
     - the ECO configuration's frozen check, and the scan shift simulation
       through all 36 chains of the ECO's netlist
   * - E4
     - The RTL change listed only the read decode. A clearing write to 0x01C
       would still get SLVERR and never clear, and a read might return data
       with SLVERR.
     - serious
     - Write decode with the clear, and OKAY on both responses for 0x01C. The
       response registers are among the changed registers.
     - ``test=errors`` (write then read of 0x01C, OKAY, cleared, counting
       again); release 1.0's ``test=errors`` keeps 0x01C as its unmapped
       offset with SLVERR on both
   * - e1
     - The new flops in a top chain near ``axi_clk`` flops make shift hops
       with adverse skew, which only a repair in the shift mode fixes.
     - minor
     - Repair in both modes.
     - the ECO configuration's shift-mode slack, and flat timing of the ECO's
       top in both modes
   * - e2
     - The pulses are registered twice before they count, so a clear drops
       the events of two cycles before it at the bank. The plan did not say
       so.
     - minor
     - The specification states which bank cycles a clear drops.
     - ``test=errors`` (a sweep of clears during pool-short traffic). The
       bench sees the table's shape but not its absolute cycle, since no port
       shows when a bank pulses.
   * - e3
     - A pulse is a refused attempt, not a shortage. One shortage over
       several releases counts several times.
     - minor
     - The count is defined as refused attempts.
     - ``test=errors`` (one shortage refused after three releases and
       performed after the fourth counts 4 + 1), ``test=main_reset``
   * - e4
     - The hand-off's Liberty and flat netlist would stay release 1.0's.
     - minor
     - Release 1.1's hand-off views are written from the ECO's database.
     - ``make handoff`` on release 1.1, with its read-back checks
   * - e5
     - The frozen start is a rebuild of release 1.0, and nothing checked that
       it equals the signed-off database.
     - minor
     - The ECO first checks the start's DEF and netlist against the digests
       of release 1.0's run.
     - the ECO's first step (``make eco-pool_short_events``)
   * - e6
     - Software can't preset a count, since any write clears it, and 2^32
       events take at least 2^28 cycles, so no run reaches saturation. The
       same holds for release 1.0's three counters.
     - minor
     - A bench of its own loads each count register near 0xFFFFFFFF in the
       RTL run and checks that it stops there, for all four counters.
     - ``make bench-saturation`` (release 1.0) and ``make
       eco-bench-saturation`` (release 1.1), each seen to fail on a
       counter that wraps (the sign-off faults check). The gate-level and
       mutants runs don't reach saturation.

The review recomputed the ECO's budgets and found no fault: 37 flops, two
logic stages of about 0.5 ns against about 1.15 ns, hold of three or more
stages, about 50 um2 of new cells against the room at the port block's south
end, 36 chains, and negligible added power.


Grade 900
---------

The plan for grade 900 was reviewed in the same way against the requirements
and the released project's documents and run records, hunting failures in
operation, at limits and mode changes, and against the budgets at 1.111 ns.
The plan was fixed before the grade's files were written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The period, the slice's link budgets and the reset bound are written
       in release 1.0's constraint files, and the plan's levers live in
       release 1.0's scripts and build folders. A top SDC at 1,111 ps would
       rebuild release 1.0's top differently, and the ECO's start check
       would then stop ``make signoff`` before release 1.1.
     - serious
     - The grade has its own constraints, settings, pin tables, design files,
       configurations and build folder. A shared script reads the grade's
       values from variables that release 1.0 leaves unset.
     - ``make signoff`` from a clean checkout, in which the ECO's start check
       passes and release 1.1's routed views equal run r13's byte for byte
       (run r14)
   * - G2
     - The hand-off as for release 1.1 takes release 1.0's slice views and
       writes every SDC at 1,250 and 2,500 ps. The read-back uses the same
       SDCs and passes, so the grade would ship 0.8 GHz views unflagged.
     - serious
     - ``make handoff RELEASE=1.2`` builds the folder from the grade's own
       slice and top, every SDC at 1.111 and 2.222 ns, and the read-backs
       check each SDC's clock periods against the release's.
     - ``make handoff RELEASE=1.2`` with the bad case
       ``tests/cases/handoff/900/top_period_other_release.case``, a top SDC
       at 1.25 ns that the read-back rejects
   * - G3
     - The top's repair stops once each link meets through the slice's
       abstract. One placement's short inside part then lets its outside
       part grow past the budget that another placement's long inside part
       allows, so no single budget fits all eight.
     - serious
     - The top's layout times the top side of every link against the
       slice's budget at the slice pin (plan, Grade 900, Links).
     - the grade's budget tables from flat timing of the routed views, every
       group holding in all eight placements (Yuma-PLU slice port budgets,
       grade 900)
   * - G4
     - The budget table left out release 1.1's worst path, the counter carry
       (about -95 ps in sign-off and -117 ps flat at 1.111 ns). A pipelining
       patch would change which bank cycles a clear drops, which the bench
       can't see, so passing the bench would accept it.
     - serious
     - The carry path is in the budget table. A patch of the grade's RTL must
       be proved equal to release 1.1's RTL with registers matched, and
       retiming or added stations are not made.
     - flat timing of the grade (+307.7 ps, run g4) and the sign-off of both
       levels; no RTL patch was needed
   * - g1
     - ``axi_phase`` keeps its 750 ps outside, which leaves 321 ps inside,
       about -8 ps on run r7's layout. The resets were bounded to 1,250 ps,
       longer than the grade's period.
     - minor
     - ``axi_phase`` is in the budget table, measured first and kept beside
       its pin. The resets are bounded to 1,111 ps.
     - flat timing of the grade (+18.8 ps, run g4), the grade's constraints
       and the integration notes

The review recomputed the grade's budgets and found no fault: the 1,071 ps
cycle, the link windows of release 1.0's layout at 1.111 ns (-51, 5, 27, 28,
50 and 120 ps), the request port steps, the wake outputs, 1,097 ps for the
AXI ports and the scaled SRAM power.

Release 1.3
-----------

The plan for release 1.3, the tape-out base with spare cells, was reviewed in
the same way against the requirements, the released project's documents, run
records and flow scripts, and the sign-off command's notes, hunting failures
in operation and sign-off, at limits and mode changes (scan shift, ties, the
frozen check, the later metal-only change) and against the budgets. The plan
was fixed before the base's files were written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Part of the top's groups stood at link stations in the channels, but
       every top register stands in the port block and no station in a
       channel. A spare flop in channel 3 is at least 212 um further from
       the port block's clock root than any sink, about 97 ps: insertion
       would reach about 631 ps (595 ps limit) and 727 ps through the AXI
       gate (715 ps), or the skew about 121 ps (100 ps).
     - serious
     - Every top group stands in the port block, and no spare flop in a
       channel.
     - the flat clock report of the base with the spare flops among the
       sinks (529.5 ps, 667.5 ps, skew 22.8 and 34.4 ps, run b1); the spare
       check's reach (15.1 um at the top)
   * - S2
     - The tie cell held every input low and the flops were stitched like
       every other flop. The scan swap connects SE only on the flops that it
       swaps, and the stitcher joins only SI and QN, so a spare flop made
       later kept SE low and would load 0 in every shift cycle, breaking
       every chain that it joins. The planned check would also have failed
       good flops (QN loads the next SI).
     - serious
     - The step that makes a spare flop connects D to the tie net, SE to
       the scan enable and CLK to the clock, and the stitcher joins SI and
       QN. The check's tie and open-output rules apply to gates and to the
       flops' D only.
     - the scan shift simulation through all 36 chains of the base's routed
       netlists (run b1); the spare check's bad case
       ``tests/cases/spares/slice_flop_enable_tied.case``
   * - S3
     - Release 1.0's settings leave the pin placer to place the pins of a
       newly synthesized netlist, which moved 425 of the top's 486 pins and
       73 of the slice's 84 in run g1, so the frozen check on pins and pin
       order would fail.
     - serious
     - Both levels place their pins from the tables of release 1.0's routed
       views, as grade 900 does.
     - the frozen check of both base configurations against release 1.0's
       routed views
   * - s1
     - The link budgets were listed without their groups. Read in grade
       900's order they would give the wake 890 ps and the wake credit
       860 ps, which with the slice's inside parts exceed the 1,210 ps cycle.
     - minor
     - A table names each group with its budget.
     - the base's port budgets in all eight placements from flat timing
       (Yuma-PLU slice port budgets, Release 1.3)
   * - s2
     - A group is 1.81 um2 by the Liberty areas, not 3.6 um2, and 16 top
       groups are 0.70% of the top's 29,515 cells, not 1%.
     - minor
     - The area is corrected, and the top has 23 groups.
     - run b1's record (spare cells and area by level)

The review found no fault in the rest: the sign-off command needs no entry
for dont_touch spare gates or free spare flops, the equivalence runs leave
extra registers free, 16 slice groups reach every register within 30 um, and
the synthesized cells (17,409 in the slice and 16,631 at the top) stay far
below the ceilings of 40,000 and 28,000.

Release 1.4
-----------

The plan for release 1.4, the metal-only change on the base, was reviewed in
the same way against the requirements, the released RTL, documents, run
records, flow scripts and configurations, and the sign-off command's notes
and frozen check, hunting failures in operation, at limits and mode changes
(resets, scan shift with a used spare flop, set and clear at one edge, the
frozen items and layers, repair without new cells) and against the budgets.
The plan was fixed before the change's files were written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The top routes signal nets on M2 to M7 and breaks wires at 110 um, so
       a register output tapped by name at its far end is a net that may hold
       a V5 via or an M6 wire. Rerouted with M5 as its top layer, it would
       lose them, the frozen check would fail on V5 and M6, and the revision
       would need masks that the plan keeps.
     - serious
     - Each tap is taken where the signal already reaches the AXI slave, by
       query from its loads, and ``main_reset`` at a leaf beside the flop. A
       tapped net keeps every base shape and only its new branch is routed. A
       net whose wiring must go is read first, and the step stops on any
       shape at V5 or above.
     - the frozen check of ``signoff/yuma_plu_illegal_op_flag.toml``
       (``layers`` V0, V5 to V9, M6 to M9 and Pad), the routing step's check
       of the tapped nets' base shapes, and the mask comparison with its bad
       case ``tests/cases/masks/top_m6_added.case``
   * - E2
     - The flag was to be set at the edge at which ``ILLEGAL_OPS`` counts an
       illegal request. A clear of ``ILLEGAL_OPS`` at that edge wins, so the
       count takes nothing and the sentence left the flag at 0, while an OR
       of the ports' ``illegal_event`` sets it. A bench from the sentence
       would fail on such RTL, or RTL from the sentence would leave the
       request with no trace.
     - serious
     - The flag is set when an illegal request reaches ``ILLEGAL_OPS``,
       whether the count takes it, is saturated or loses it to a clear at
       that edge.
     - ``test=illegal_op_count_clear``, the saturation bench's flag case,
       and the ordering table (Yuma-PLU interface, Ordering)
   * - e1
     - ``s_axi_rdata`` loads only while a read is pending, and the hold is
       folded into each flop's D. An OR term added at the D of
       ``s_axi_rdata[2]`` changes the data under a high ``s_axi_rvalid``
       when the flag sets while the master holds ``s_axi_rready`` low.
     - minor
     - Both read terms enter the read value at the hold mux's input, ahead
       of the hold.
     - the sign-off command's equivalence checks, and
       ``test=status_held_read``
   * - e2
     - The nearest spare NOR2 to the first port's ``illegal_event`` would
       drive about 150 um to the flop, and at the slow corner its rise
       transition reaches the 320 ps limit at about 120 um of M4 or M5.
     - minor
     - The gates that combine the taps stand at the AXI slave's end, and a
       new wire longer than 110 um gets a spare ``BUFx4``.
     - the mapping's wire report (longest new wire about 22 um), the
       sign-off command's electrical and slack checks, and flat timing
   * - e3
     - A neighbour that a run shows must move cannot move in a session that
       holds every other net, and freeing one with wiring above M5 would hit
       E1.
     - minor
     - A neighbour is freed only where a run shows it must be and all its
       shapes lie within M1 to M5, and the run record names it. The goal on
       rerouted nets counts only the patch's, tapped and tie nets and those
       named.
     - the frozen check's ``nets_rerouted`` goal (31, no neighbour freed)
       and run record e1

The review found no fault in the rest: 151 groups (16 a slice, 23 at the
top), the nine masks that may change and the frozen layers exist in the kit's
LEF, the spare flops are on ``clk`` so the flag sees every one-cycle pulse,
set over clear and reset over set as for the map's other flags, the clear
carries the AXI reset so ``axi_rst_n`` alone leaves the flag, ``PARAMS``
holds only bits 7:0 before release 1.4, the AXI-to-``clk`` clear path has
about 1 ns of room at the slow corner, the ``clk``-to-``axi_clk`` read path
needs at most one spare buffer for hold, the flop's D arcs apply only with SE
low, and the frozen items hold while the spares keep their names.
