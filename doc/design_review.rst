Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan, by reading alone, added the cases S1 to S5. Each row gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Bench runs are named by their plusargs
(Leafhopper-ROIF testbench).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Events were paired by counting last flags against marker pairs. An
       event with no RoI in this half never released, and a lost flag or a
       core reset shifted every later descriptor onto the previous event.
     - serious
     - Markers and descriptors carry an 8-bit event number. A newer
       descriptor at the head ends the event (a protocol error without a last
       flag). An event with no RoI gets one descriptor with count 0 and the
       last flag, and an empty record.
     - Bench runs ``test=events`` and ``test=core_reset``; Murphi model
   * - R2
     - The event was released once the last fetches returned, while writes
       could still be queued, so old writes landed in the next event. Clipping
       at the seal let an engine read ahead of the writer.
     - serious
     - Sealed only when both markers are in and every committed pointer
       equals its write pointer. Dispatch only from a sealed event (S2), so
       clipping always uses final counts. Release needs the seal, the last
       descriptor dispatched or a newer one at the head, and every dispatched
       hit returned.
     - Bench run ``test=events``; Murphi model
   * - R3
     - A core reset cleared the core side of a ring FIFO at once while the
       ring side learnt of it cycles later, so stale bytes left on the ring and
       stale commands reached the register file.
     - serious
     - Each FIFO side is reset by either domain's reset, released by a
       synchronizer on its own clock, with the acknowledge of S4.
     - Bench runs ``test=core_reset`` and ``test=ring_reset``; the ring node's unit test; crossing check in sign-off
   * - R4
     - A ring write to a pattern table could land mid-RoI (a record from two
       tables) or wait without bound behind busy engines.
     - serious
     - A hold bit per engine. A held engine gets no new RoI, and table access
       is allowed only on a held, drained engine. Any other access is answered
       not ready.
     - Bench run ``test=ring``
   * - R5
     - Histogram buffers were cleared only after scoring, with gates shut in
       reset, so the first RoI after reset or scan was binned over stale bits.
     - serious
     - The core reset clears both buffers, and the engine gives its first RoI
       credit only when they are clear.
     - Bench run ``test=core_reset`` (RoIs right after each reset)
   * - R6
     - An engine that took a new RoI only after closing the last one repeated
       every 92 cycles, one RoI every 23 cycles over four engines.
     - serious
     - The engine takes its next RoI once the last request of the current
       one is issued, with up to three RoIs in flight and each hit tagged with
       its buffer.
     - Bench run ``test=workload`` (``roi_interval_cycles``); engine unit test (occupancy)
   * - R7
     - One 64-hit RoI every 20 cycles reads 3.2 hits per cycle, more than the
       two streams bring, and every event boundary drains the filler.
     - serious
     - The figure is defined for committed hits, no writes and RoIs in flight
       on distinct banks. The specification states the input limit and the
       per-event drain.
     - Bench runs ``test=workload`` and ``test=fresh``
   * - R8
     - A 200 um vertical arm with only the RoI registers was a plain channel
       five times the 40 um limit.
     - serious
     - The vertical arm's width follows the logic it holds (RoI input,
       dispatcher and event control north; ring node, register file, resets
       and test control south).
     - Floorplan check in CI; layout picture
   * - S1
     - Addresses followed the cycle in which hits were accepted. A gap on
       stream A, or a full write queue, swapped the addresses of two hits for
       one bank, and a descriptor computed by the RoI builder, which cannot
       see the west handshakes, read the wrong hit with a good status.
     - serious
     - Hits are numbered by position (A1, B1, A2, B2 and so on). The writer
       holds the stream that is ahead until the other's word or marker
       arrives.
     - Bench run ``test=numbering``; vector case ``numbering_position``
   * - S2
     - Hits carry no event number, so before the markers arrive the
       dispatcher cannot tell which event the banks hold. After a core reset a
       sealed event's descriptor read the next event's hits, or released it
       unread, and later events stayed misaligned.
     - serious
     - Dispatch only from a sealed event whose marker number equals the
       descriptor's. An older descriptor gets a stale record at once, and
       only a newer one ends the event.
     - Bench runs ``test=events`` and ``test=core_reset``; Murphi model
   * - S3
     - After a core reset the two streams could stay one event apart for
       ever, every later event mixing hits of two events, with only a flag
       raised.
     - serious
     - After a core reset, and after unequal markers, the writer stores
       nothing until both streams have passed markers with equal numbers,
       discarding the older stream's words.
     - Bench runs ``test=core_reset`` and ``test=events``; vector case ``marker_mismatch``
   * - S4
     - One domain's reset cleared FIFO flip-flops asynchronously in the
       middle of the other domain's cycle, while that domain's logic sampled
       them.
     - serious
     - The other domain's reset reaches each live side through a
       synchronizer on assertion too and clears it synchronously. The reset
       side stays closed until that clear is acknowledged.
     - Bench runs ``test=core_reset`` and ``test=ring_reset``; directed run ``test=ring_reset_open``; the ring node's unit test with late-capture synchronizers
   * - S5
     - Port budgets named no clock reference. Counted from the clock pin, an
       insertion delay of several nanoseconds leaves no time for
       ``roi_in_ready`` and the records, and inputs need nanoseconds of hold
       padding.
     - serious
     - Budgets count from the mean clock arrival at the level's registers. That
       arrival is the latency that integration must give the neighbouring
       logic, stated per corner in the hand-off constraints.
     - Constraints (``at_mean_arrival``); the sign-off clocks check; hand-off constraints (``make handoff``), which state the arrival per corner (``clk`` 1.919 ns at slow and 0.848 ns at fast on the top)
   * - M1
     - Found by the Murphi model. When unequal markers drop an event while
       writes are still queued, restarting the pointers at once counts a
       late write into the next event, which then seals early and an engine
       reads a dropped hit.
     - serious
     - The writer restarts the pointers only once every accepted hit has been
       written.
     - Murphi model (with the wait removed it fails); hit writer unit test
       (marker mismatches with realignment)
   * - M2
     - Found by the Murphi model. Descriptors queued before a core reset are
       lost, so an event stored after the reset whose descriptors were all
       lost stays sealed, and both streams stay held, until a newer
       descriptor arrives.
     - minor
     - None in the design. The interface states it: the next newer
       descriptor releases the event and counts a protocol error.
     - Murphi model (accepted state)
   * - M3
     - Found by the Murphi model. The same marker lost on both streams
       merges two events under equal numbers, and the RoIs read the earlier
       event's hits with a good status.
     - minor
     - None possible in the filler. The interface states that a source must
       never lose a marker on both streams.
     - Murphi model (restricted to one lost marker)
   * - D1
     - Found while building the dispatcher. A descriptor of the sealed event
       that follows the event's last one was dispatched or answered stale
       depending on how fast the event's hits came back.
     - minor
     - Once the last descriptor is out, the head waits for the release and
       is judged against the next sealed event.
     - Bench run ``test=next_event``; reference model self-test
   * - D2
     - Found at the first placement. The top's core domain held 4,916
       flip-flops, more than its four scan chains of 1,000.
     - serious
     - Two-entry write queues, no record copies in the merger (the engine
       holds its record until its credit returns) and one shared set of
       assignment registers: 3,637 flip-flops.
     - Floorplan check in CI (chain lengths)

Later findings
--------------

A reading of the signed-off design found gaps in what its tests and runs
showed. None of them called for an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The race of D1 was forced only in the reference model's self-test.
       With the D1 fix removed from the RTL, every bench run still passed.
     - minor
     - A bench run that sends the next event's first descriptor 0 to 8
       cycles after an event's last one. With the fix removed it fails.
     - Bench run ``test=next_event``
   * - L2
     - No run forced two engines onto one address of one bank in one cycle,
       or an engine read up against a stream write to that bank, so the
       grant order and the return order there were untested.
     - minor
     - A bench run that spaces RoIs so that two to four engines read one
       address in one cycle, and brings an event's reads up to the next
       event's writes on one bank. A read and a write of one bank never
       meet in one cycle, since reads come only from a sealed event, whose
       streams are held.
     - Bench run ``test=same_bank``
   * - L3
     - Four mutants of the engine survived, said to be equivalent by proofs
       that were not kept, so no run supported the claim.
     - minor
     - None of them shows at the ports. Each is now proved equal to the
       RTL at the outputs of its unit, at 96 and 48 roads, by a kept script
       that fails on a mutant which does change an output. So is a fifth,
       the mask gate's enable, which the sign-off's own proof left open in
       one run.
     - ``make prove-survivors`` (its failing case in
       ``make test-prove-survivors``)
   * - L4
     - Electromigration was judged with the typical corner's currents at
       25 C, while the specification's corners reach 1.32 V and 125 C.
     - minor
     - Currents of the fast corner, the highest, 23% above typical. The kit
       gives no derating of its limits beyond 105 C, which is stated as a
       caveat. Worst ratio 0.150 in the engine and 0.310 in the top.
     - ``make electromigration-engine`` and ``make electromigration-top``
   * - L5
     - The top puts diodes at the engines' pins because the engine's
       abstract carries no antenna figures, and sign-off reads the top
       against that abstract, so a net across the engine's edge could break
       the rule in the GDS unseen. The kit's deck also counts a diode that
       only a higher metal joins.
     - minor
     - The kit's deck, read so that a diode protects only what reaches it on
       the layer being judged, on the merged top GDS: no marker.
     - ``make antenna-strict-top`` (its failing case in
       ``make test-antenna-strict``)
   * - L6
     - The release bars of the sign-off command had not been applied to
       either level, and at a release the main bench alone caught 80% of the
       top's mutants and 65% of the engine's control mutants, under the bars.
     - minor
     - The main bench now carries the directed scenarios that caught the
       missing mutants. Release run of both levels from a clean clone:
       SIGNOFF PASS at both, the engine's mutants at the bars (86.7% and
       70.0%) and the top's above them (96.7% and 95.0%).
     - ``make release`` (Runs, Closure and release 1.0)
   * - L7
     - The documents said that port budgets count from the mean clock
       arrival at the port registers, while the constraints take the mean
       over every register of the clock.
     - minor
     - The documents now say the level's registers, as computed.
     - Leafhopper-ROIF interface, Port timing; hand-off constraints

ECO 1 plan review
-----------------

The plan of ECO 1 (release 1.4, the ``CLIPPED_RECORDS`` counter on the routed
top) was read against the requirements, the interface document, the register
file and record output RTL, and the top's flow and sign-off configuration
before the work started. Each fault was corrected in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every free site of the final top holds fill, so each new cell removes
       fill and a new round of fill makes it again. Sign-off's frozen check
       counts fill in its cell figures, and goals of 300 added and 100
       removed cells would fail for any patch.
     - serious
     - Only ``cells_moved`` at most 0 is a sign-off goal. Logic cells added
       and removed are counted apart from fill by the project's own script,
       against 300 and 100.
     - At release 1.4's commit 21ab5ef: frozen check and goals of
       ``signoff/roif_top_eco.toml``, and ``make eco-cells`` (its failing
       cases in ``make test-eco-cells``)
   * - E2
     - TopMetal1 carries the top's signals and the H-tree's upper trunk in
       the vertical arm beside the register file. The count pulse runs about
       1 mm from the record output to the register file, and the router also
       moves neighbours and trunks, so a held TopMetal1 fails.
     - serious
     - Only TopMetal2, the power grid, and its via are held. The trunk is
       judged by the held tap spread, insertion delay and skew.
     - At release 1.4's commit 21ab5ef: frozen check (layers),
       ``make clock-metrics-eco`` and ``make clock-sinks-eco``
   * - E3
     - Chain 20 is the ring clock's. A core flop stitched into it makes a
       shift hop from ``ring_clk`` to ``clk`` that misses hold by about
       0.4 ns at fast, hidden by the shift constraints' false path between
       the clocks and by a zero-delay shift simulation.
     - serious
     - New flops go only into the core clock's chains 16 to 19.
     - At release 1.4's commit 21ab5ef: ``eco_scan_chains`` in the ECO's
       settings, the patch stage's chain report, and ``make scan-shift-eco``
       on the ECO's final netlist
   * - E4
     - With only beat 0 stalled, a count at beat 0 and one at beat 1 differ
       by one or two core cycles, while a ring read takes about 175, so the
       wrong counter survives. A count at beat 0 would also run ahead of
       ``RECORDS``.
     - serious
     - The record counts at the same point as ``RECORDS``. The ``stall`` run
       holds ``rec_out_ready`` low after beat 0 of a clipped record for
       longer than a whole ring read and reads the counter during and after
       the hold.
     - The wrong-counter runner in CI (``make ci-wrong-counters``): the
       counter at beat 0 must fail ``stall``. At release 1.4's commit 21ab5ef
       its form with the ECO's patches ran as ``make test-eco-bench``
   * - E5
     - The top's bench has twelve runs, sign-off's limit, so a new run for
       the counter makes thirteen and the design check fails in CI.
     - serious
     - The new reads go into the ``stall``, core reset and ring reset runs.
     - At release 1.4's commit 21ab5ef: design and bench checks of
       ``signoff/roif_top_eco.toml`` in ``make ci-eco``. The top's design
       file still lists twelve runs
   * - E6
     - An unknown address is answered with bad command, not with data 0, so
       a text saying that release 1.3 reads 0 at ``0x18`` is wrong.
     - minor
     - The interface document says that release 1.3 answers bad command
       there.
     - Leafhopper-ROIF interface, Registers

Speed grade plan review
-----------------------

The plan of release 1.5, which adds the 160 MHz speed grade on the layout of
the 137 MHz part (Leafhopper-ROIF specification, Speed grades), was reviewed
and each fault was corrected in the plan. The review names its findings S1 to
S4. Here they are G1 to G4 in the same order, because S1 to S5 are taken by the
second review of the first plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Power limits left no room for the closure. Release 1.4 reads
       20.671 mW at 137 MHz, which is 24.14 mW scaled to 160 MHz. Limits of
       21.0 and 24.5 mW would leave about 0.33 mW, which one 50-bit pipeline
       stage per engine, or a doubling of the 0.37 mW of repair buffers,
       uses up.
     - serious
     - Limits 5% over release 1.4's figure, 21.7 mW at 137 MHz and 25.4 mW
       at 160 MHz, given as power goals in both top configurations.
     - Power checks of ``roif_top`` and ``roif_top_160`` in the release run;
       the power table of the run record
   * - G2
     - Port budgets scaled with the period. The RoI builder across the die
       needs its 4.75 ns whatever our clock. A budget of 4.07 ns outside
       would let the block use 1.96 ns inside, which makes the path 6.93 ns
       against 6.25 ns.
     - serious
     - The 160 MHz limits keep the budgets in ns. The RoI port leaves
       1.50 ns inside, which is met with a register beside each pin.
     - Port budget checks of ``roif_top_160`` in the release run
   * - G3
     - ECO scripts kept with nothing to run them on. Once ECO 1 is merged
       into the sources, make builds no release 1.3 database, so the ECO's
       patch builder, cell count and stage scripts have no input, and the
       wrong-counter runner, which applied the ECO's patches, would lose the
       check of E4.
     - serious
     - ECO 1's scripts, patches and configuration are removed and stay at
       release 1.4's commit 21ab5ef. The four wrong counters are patches on
       the merged RTL among the test cases, and their runner stays in CI.
     - The wrong-counter runner in CI (``make ci-wrong-counters``)
   * - G4
     - The 160 MHz benches at 7.30 ns. Bench runs take ``+period_ns`` from
       the design file's first clock, so a 160 MHz power taken with a 7.3 ns
       design file would come from activity at 137 MHz.
     - minor
     - Each grade has its own design file. Those named by the 160 MHz
       configurations give both clock figures as 6.25 ns.
     - Bench and power checks of ``road_engine_160`` and ``roif_top_160``

Spare-cell and metal ECO plan review
------------------------------------

The plan of release 1.6, which adds spare cells to the base layers of both
levels and the metal revision field (Leafhopper-ROIF specification, Spare
cells and the metal revision), and of the metal-only ECO 2 that follows it,
was reviewed before either was started, and each fault was corrected in the
plan. B7 and B9 bear on ECO 2 and are covered by its runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Spare flops stop the scan-stitch stage. Placed before global
       placement, a spare flop with its clock tied low is "clocked by {},
       not by exactly one clock", and skipping it trips the count of scan
       flops without a clock and the constraint check's unclocked registers.
     - serious
     - The spares go in after the clock trees and their repair, before
       global routing, so stitching and the tree builder never see them.
     - Layout runs of both levels through GDS, and the scan shift of all 21
       chains in the release run
   * - B2
     - A ninth sink on a leaf breaks the fanout limit of 8, and a leaf behind
       a clock gate stops while its registers are idle, so a stall flop on
       it would keep 0 through a stall.
     - serious
     - The spare report gives each spare flop's nearest ungated leaf with
       fewer than 8 sinks, and where none lies within 150 um the spare stage
       builds one on a short stub from the nearest ungated net with room.
     - The spare report of both levels (clock section) in the release run;
       ECO 2's bench with ``rec_out_ready`` held low
   * - B3
     - A grid symmetric about the die's middle puts a group where the clock
       trunk's centre buffer goes (1176.00, 895.86 um), and the trunk stage,
       which checks overlap only against clock cells, fails its placement
       check.
     - serious
     - As for B1: the spares go into free sites after the trunk and trees,
       5 um clear of the trunk's cells.
     - The placement check of the spare stage and of every later stage in
       each layout run
   * - B4
     - A group has 27 tied-low inputs, so two tie cells would drive 14 pins
       or more against the fanout limit of 8, which sign-off applies to tied
       nets too.
     - serious
     - Four tie-lows and one tie-high a group, no tie over 8 pins.
     - Electrical checks of the four sign-offs; the spare report's ties
       section
   * - B5
     - The RoI port's setup at 160 MHz moves by about 0.1 ns between
       layouts, so new base layers could take +0.073 ns below 0, and ECO 2
       may neither move nor resize a cell.
     - serious
     - The spares go in after the trees, and release 1.6 holds the RoI
       port's setup at 160 MHz to at least +0.073 ns, aiming at +0.15 ns.
     - Slack check of ``roif_top_160`` in the release run
   * - B6
     - The plan listed the spares' constant outputs and unread inputs ahead
       of time, while sign-off may report none of them, or the revision ties
       too.
     - minor
     - The structure check is run on the new netlists first, and only what
       it reports is listed. It reported nothing of the spares, the clock
       leaves built for them or the revision ties, so nothing was added.
     - Structure checks of the four sign-offs
   * - B7
     - A stall flop with its reset tied inactive fails the equivalence
       check's resets item against a patched RTL with a reset.
     - minor
     - ECO 2 takes the flop's reset from a core reset net with room, or
       writes it without a reset, with the reason. In the event ECO 2 needed
       no flop (C1), so no reset was joined.
     - Equivalence checks of ``roif_top_160_eco2`` and ``roif_top_eco2`` in
       the release run of release 1.7
   * - B8
     - A 150 um grid leaves up to 106 um in a straight line but 150 um along
       x and y.
     - minor
     - Reach is counted along x plus y (``|dx| + |dy|``), the wire that a
       metal change lays, limit 150 um. Release 1.6's stage and report
       counted the larger of the two, which C7 found, and the report now
       gives that figure beside it.
     - The spare report's reach section at both levels and on ECO 2's
       database
   * - B9
     - A metal-only change cannot add a diode, so a long ECO net can break
       the strict antenna deck.
     - minor
     - Each group holds two unconnected antenna diodes. ECO 2's nets
       needed none of them.
     - The spare report's group section; the router's antenna check in
       ECO 2's final stage and the strict antenna run on its merged GDS in
       the release run of release 1.7

ECO 2 plan review
-----------------

The plan of ECO 2 (release 1.7, ``RECORD_STALLED`` and ``REVISION`` ``0x01``
on release 1.6's routed top, ``eco/README.rst`` at commit e7618b7)
was read against the requirements, release 1.6 as it landed and the record
output's RTL, and cases were worked through at both grades. C7 comes from the
reading of release 1.6 itself. Each fault was corrected in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The record output's port registers sit behind clock gates whose
       balance chains follow them, and a net into gate clock pins counts as
       a leaf. A stall flop sampling ``rec_out_ready`` on such a leaf
       arrives 0.8 to 1.4 ns early, fails the clock check's port registers
       and takes the flat skew over 0.8 ns.
     - serious
     - The term comes from the record output's own free-clock registers,
       ``valid_seen_q & !ready_q``, through one spare mux. The bit is
       sampled one edge before the value is taken, so no flop was added.
     - Clocks checks of ``roif_top_160_eco2`` and ``roif_top_eco2``, and
       ``make clock-metrics-eco2`` (skew), in the release run
   * - C2
     - A ring read takes many core cycles, the locked ``read_status`` fails
       any read with bits 7:6 set, and the random-ready runs hold beats back
       in many cycles, so a bench that predicts bit 6 edge by edge fails at
       random.
     - minor
     - The bench judges bit 6 only when ``rec_out_ready`` was held constant
       from the command's first byte to the response's last, and accepts
       either value otherwise. The new checks are in the ``stall`` and reset
       runs. The edge is settled by the equivalence checks.
     - Bench checks of both ECO configurations; ``make test-eco2-bench``
       (the wrong patches, in CI)
   * - C3
     - The group's ``a21oi`` inverts, so alone it inverts bit 6 of every
       read (``ID`` reads ``0x524F4906``), and joined after the done gating
       a write to ``STATUS`` during a stall answers data ``0x40``.
     - minor
     - An ``a21oi`` and an inverter, with the term qualified by a ``STATUS``
       read whose status is done.
     - ``make test-eco2-bench``: the wrong patch with bit 6 inverted into
       every read fails; the write to ``STATUS`` during a stall in the
       ``stall`` run; equivalence checks of both ECO configurations
   * - C4
     - The report faults every used spare on its ties, and a line of groups
       that gives up its ``buf_4`` leaves parts of the queue channel over
       150 um from the next one.
     - minor
     - The report names the used spares, holds the 150 um limit on the base
       layers only and gives the reach of the rest as a figure.
     - ``make spare-report-eco`` in the release run
   * - C5
     - The top's one built clock leaf stands about 140 um from its spare
       flop, and a diagonal stub of up to 280 um gives about 0.2 ns of slew.
     - minor
     - The ECO uses no flop, so no leaf was joined.
     - Electrical checks of both ECO configurations
   * - C6
     - A stall flop kept out of the chains breaks full scan.
     - minor
     - No flop was added, so the chains are release 1.6's.
     - ``make scan-shift-eco2``: all 21 chains shifted on the ECO's netlist
   * - C7
     - The spare stage and report counted reach per axis, the larger of
       ``|dx|`` and ``|dy|``, so release 1.6's 97.0 um (engine) and
       105.8 um (top) could mean up to about 210 um of wire.
     - serious
     - The report counts reach along x plus y on both databases, with the
       per-axis figure beside it. A miss on release 1.6's base layers is
       listed with its figure and cause, since ECO 2 can't move a cell.
     - The spare report of the release run (``make spare-report`` and
       ``make spare-report-eco``); README, Release 1.7
