Runs
====

One row for each run that decided something. Slacks are at the slow corner
in functional mode unless the row says otherwise, and hold is the worst over
every mode and corner that the run timed. Each run's record gives the
commands, the report lines and what was not run.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 9 9 9 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - First synthesis, engine at ``ROADS`` 64 (First synthesis of both
       levels)
     - before the first RTL commit
     - synthesis
     - +0.23 (estimate)
     - 0
     -
     -
     -
     - 7,811 cells
   * - First synthesis, top (First synthesis of both levels)
     - before the first RTL commit
     - synthesis
     - +0.007 (estimate)
     - 0
     -
     -
     -
     - 15,483 cells
   * - Engine at ``ROADS`` 96, first whole sign-off (First sign-off of the
       routed road engine)
     - a751e2c RTL, d12de71 flow
     - routed, GDS, whole sign-off
     - +0.877
     - 0
     - +0.100 (shift, fast)
     - 0
     - 0
     - 10,242 cells at synthesis, 12,639 placed; die 1,051.20 x 567.00 um
       at 62.9%
   * - Top first pass (Top first pass, placement to GDS)
     - 067ccf4
     - routed, GDS, flow reports
     - +1.036 (flow's extraction)
     - 0
     - +0.124 (fast)
     - 700 tracks over the router's reserve, none short
     - 0
     - 22,657 placed cells; die 2,352.00 x 1,791.72 um
   * - Engine, whole sign-off at full size (Sign-off of both levels at full
       size)
     - 09ff80c
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +0.877
     - 0
     - +0.100 (shift, fast)
     - 0
     - 0
     - 10,242 cells at synthesis, 12,639 placed; 62.9%
   * - Top, whole sign-off at full size, density 0.65 (Sign-off of both
       levels at full size)
     - 882e3c2
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +0.823
     - 0
     - +0.109 (fast)
     - 700 tracks over the router's reserve, none short
     - 0
     - 12,869 cells at synthesis, 22,657 placed; 4.214 mm2
   * - Top, whole sign-off at full size, density 0.55 (Sign-off of both
       levels at full size)
     - bb59eca
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +0.713
     - 0
     - +0.114 (fast)
     - 464 tracks over the router's reserve, none short
     - 0
     - 12,869 cells at synthesis, 25,935 placed; 4.214 mm2
   * - Assembled design, project checks (Sign-off of both levels at full
       size)
     - bb59eca
     - flat timing, clock figures, scan shift, four-state, electromigration
     - +0.777 flat
     - 0
     - +0.099 flat (fast)
     -
     -
     - 76,491 placed cells over both levels
   * - Clean checkout, ``make signoff`` (Sign-off of both levels at full
       size)
     - ff8d7c3
     - both levels to GDS, both whole sign-offs (SIGNOFF PASS, record
       matched), project checks
     - +0.877, +0.713
     - 0
     - +0.100, +0.114
     - 464 tracks over the router's reserve (top)
     - 0
     - same as the two rows above
   * - Engine, whole sign-off with the outline goal (Closure and release
       1.0)
     - f9091df
     - whole sign-off, SIGNOFF PASS, goals pass, recorded
     - +0.877
     - 0
     - +0.100 (shift, fast)
     - 0
     - 0
     - die 596,030 um2 against the goal of 596,100
   * - Top, whole sign-off with the outline goal and two new bench runs
       (Closure and release 1.0)
     - 274332b
     - whole sign-off, SIGNOFF PASS, goals pass, recorded
     - +0.713
     - 0
     - +0.114 (fast)
     - 464 tracks over the router's reserve, none short
     - 0
     - die 4,214,125 um2 against the goal of 4,214,200
   * - Release 1.0, ``make release`` on a clean clone (Closure and release
       1.0)
     - 15960e6
     - both levels to GDS, both whole sign-offs with the release bars
       (SIGNOFF PASS, record matched), project checks
     - +0.877, +0.713
     - 0
     - +0.100, +0.114
     - 464 tracks over the router's reserve (top)
     - 0
     - 10,242 and 12,869 cells at synthesis; 76,491 placed over both levels
   * - Top with the corrected extraction reading, rebuilt placement buffers
       and new repair margins (Extraction correlation and the top's repair
       margins)
     - 41e0556
     - both levels to GDS; top sign-off slack, electrical, clocks and power
       only
     - +0.576
     - 0
     - +0.107 (fast)
     - 439 tracks over the router's reserve, none short
     - 0
     - 20,852 placed cells at the top, against 25,935
   * - Engine with the clock gates of release 1.1, partial sign-off
       (Power reduction for release 1.1)
     - 3187431
     - engine to GDS; power, slack, electrical, clocks, equivalence and
       mutants without the release bars
     - +0.799
     - 0
     - +0.095
     - 0
     -
     - 3.307 mW on the workload, against 5.814
   * - Top with the clock gates of release 1.1, partial sign-off (Power
       reduction for release 1.1)
     - 56a2af0 to 0b4d6ad
     - both levels to GDS; power, slack, electrical, clocks, equivalence,
       crossings and mutants without the release bars
     - +0.329
     - 0
     - +0.125 (fast)
     -
     -
     - top's own cells 10.77 mW, against 17.58; electrical failed on 8
       slew pins of the merger, before the repair margins changed
   * - Top placement density 0.62, trial (Power reduction for release 1.1)
     - 0fb095a with the density changed
     - top routed, flow reports, floorplan check
     - +0.492 (flow)
     - 0
     - +0.130 (fast, flow)
     - 230 over the reserve after rerouting
     - 0
     - 22,499 placed at the top, north arm 27% filled; density kept at
       0.55
   * - Release 1.1 layouts, whole sign-off of both levels, recorded (Power
       reduction for release 1.1)
     - 0fb095a layouts, recorded at 919b949
     - both levels to GDS, whole sign-offs SIGNOFF PASS, figures written to
       the record, project checks
     - +0.548, +0.497
     - 0
     - +0.106, +0.103
     - 340 tracks over the adjusted capacity on 332 edges, none short (top)
     - 0
     - 10,271 and 13,316 cells at synthesis; 73,852 placed over both
       levels; 20.548 mW
   * - Release 1.1, ``make release`` on a clean clone (Power reduction for
       release 1.1)
     - 3dbc17c
     - both levels to GDS, both whole sign-offs with the release bars
       (record matched; SIGNOFF FAIL on the engine's mutant bar, 83.3%
       against 85%, and on the top's levels check), project checks
     - +0.548, +0.497
     - 0
     - +0.106, +0.103
     - as the row above
     - 0
     - as the row above
   * - Top clock on fitted wire values, trial (Release 1.2)
     - 93c3537 with the clock estimates and the route hook changed
     - top routed, flow reports, clock figures, flat timing
     - +0.429 (flow)
     - 0
     - +0.118 (fast, flow)
     -
     - 0
     - skew 0.530 ns, against 0.678; route-stage hold buffers 3, against
       812
   * - Late clock gates taken from their feed, two trials (Release 1.2)
     - 0868981's balance with the gates moved
     - clock tree, stopped there
     -
     -
     -
     -
     -
     - groups up to 2.028 ns and 1.984 ns, against 1.979: not kept
   * - Pending row for the engine's mutant bar, probe (Release 1.2)
     - scratch clone of 93c3537 with a row in ``signoff/pending``
     - engine mutants without the release bars
     -
     -
     -
     -
     -
     - FAIL: ``nothing fails under the pending row road_engine:mutants:
       remove the row``
   * - Release 1.2 layouts, whole sign-off of both levels, recorded
       (Release 1.2)
     - c3ae0d2 layouts, recorded at 22aaa71
     - both levels to GDS, whole sign-offs SIGNOFF PASS, figures written to
       the record, project checks
     - +0.548, +0.536
     - 0
     - +0.106, +0.075
     - 255 tracks over the adjusted capacity on 249 edges, none short (top)
     - 0
     - 10,271 and 13,316 cells at synthesis; 72,654 placed over both
       levels; 20.628 mW; skew 0.485 ns
   * - Release 1.2, ``make release`` on a clean clone (Release 1.2)
     - 22aaa71
     - both levels to GDS, both whole sign-offs with the release bars
       (record matched; SIGNOFF FAIL on the engine's mutant bar, 83.3%
       against 85%, and on the top's levels check), project checks
     - +0.548, +0.536
     - 0
     - +0.106, +0.075
     - as the row above
     - 0
     - as the row above; the top's final DEF equal to it
   * - Engine on its own bench, first full set of function checks
       (Release 1.3)
     - b68fdb7 before commit, working copy
     - design, bench, gatesim, coverage, mutants, power of the engine
     -
     -
     -
     -
     -
     - FAIL: every run on the final netlist, ``scan_out`` carries chain
       data; the check moved behind ``SCAN_OUT_FREE``
   * - Engine workload, power against the top's traffic, four partial runs
       (Release 1.3)
     - b68fdb7 before commit, working copy
     - engine power check
     -
     -
     -
     -
     -
     - 3.920, 3.013, 3.119 and 3.071 mW as the traffic was matched, against
       3.062 mW in 1.2
   * - Release 1.3 layouts, whole sign-off of both levels, recorded
       (Release 1.3)
     - b68fdb7 layouts, recorded at 2e8a0a0
     - both levels to GDS, whole sign-offs SIGNOFF PASS, figures written to
       the record
     - +0.548, +0.536
     - 0
     - +0.106, +0.075
     - as release 1.2
     - 0
     - final DEFs of both levels equal to 1.2's; 20.662 mW; engine
       3.071 mW, occupancy 64.00 cycles
   * - Release 1.3, ``make release`` on a clean clone (Release 1.3)
     - 2e8a0a0
     - both levels to GDS, whole sign-offs with the release bars: SIGNOFF
       PASS at both levels; every project check passed; 26 minutes
     - +0.548, +0.536
     - 0
     - +0.106, +0.075
     - as the row above
     - 0
     - final DEFs of both levels equal to 1.2's; engine mutants 27 of 30
       and 19 of 20 on its own bench; 20.662 mW
   * - ECO 1 trial layouts on release 1.3's top, three clock trials (ECO 1
       and release 1.4)
     - 12e3557 to 5a5c27b, working copies
     - patch, route, fill and final report of the ECO; flat clock arrival
       of the new registers
     - +0.429 (flow's extraction)
     - 0
     - +0.081 (fast)
     - incremental routing of 156 nets, none left
     - 0
     - counter 0.30, 0.19 and -0.01 ns from the ``RECORDS`` counter's
       arrival; 120 logic cells added, 0 removed, 0 moved
   * - ECO 1, whole sign-off, recorded (ECO 1 and release 1.4)
     - 9fc1b0b layout, recorded at 7cbfb88
     - ECO to GDS, whole sign-off SIGNOFF PASS, figures written to the
       record
     - +0.536
     - 0
     - +0.075
     - as the row above
     - 0
     - mutants 29 of 30 and 19 of 20; 20.671 mW; frozen: 120 added,
       0 removed, 0 moved
   * - Release 1.4, ``make release`` on a clean clone (ECO 1 and release
       1.4)
     - 21ab5ef
     - engine, release 1.3's top and the ECO to GDS, three whole sign-offs
       with the release bars: SIGNOFF PASS at all three; every project check
       passed; 46 minutes
     - +0.548, +0.536, +0.536
     - 0
     - +0.106, +0.075, +0.075
     - as the rows above
     - 0
     - 1.3's final DEFs equal to 1.3's; ECO mutants 29 of 30 and 18 of 20;
       20.671 mW; 120 logic cells added, 0 removed, 0 moved
   * - First run at 6.25 ns: release 1.4's design merged, release 1.4's
       floorplan and flow (Speed grade of 160 MHz and release 1.5)
     - 0364570
     - both levels to the final report
     - -0.016 (engine), -0.641 (top)
     - -0.016, -5.091
     - +0.120, +0.075 (fast)
     - 0
     - 0
     - 12,702 and 22,143 placed cells
   * - Layout runs of the fixes at 6.25 ns, about twenty (Speed grade of
       160 MHz and release 1.5)
     - ea86e4c to b238772, working copies
     - both levels to the final report, with sign-off's slack, power and
       clock checks, flat timing and the clock figures on the deciding ones
     - engine -0.016 to +0.344; top -0.641 to +0.216
     - 0 at the last
     - +0.052 to +0.075 (fast)
     - 0
     - 0
     - top power at 160 MHz 26.467 mW with the RoI data unmasked, 24.83 mW
       with the mask; flat skew 1.395, 0.634, 0.592, 0.442 and 0.431 ns
   * - Sign-off record of both grades, four whole runs with ``--record``
       (Speed grade of 160 MHz and release 1.5)
     - b238772 layouts, recorded at 5010be8
     - both levels to GDS at 6.25 ns; SIGNOFF PASS for ``road_engine_160``,
       ``road_engine``, ``roif_top_160`` and ``roif_top``
     - +0.272, +1.322, +0.073, +1.123
     - 0
     - +0.113, +0.066
     - 0
     - 0
     - 10,505 and 13,450 cells at synthesis, 73,909 placed; 24.826 mW at
       160 MHz, 21.630 mW at 137 MHz
   * - Release 1.5, ``make release`` on a clean clone (Speed grade of
       160 MHz and release 1.5)
     - 5010be8
     - both levels to GDS, four whole sign-offs with the release bars:
       SIGNOFF PASS at all four; every project check passed; 40 minutes
     - +0.272, +1.322, +0.073, +1.123
     - 0
     - +0.113, +0.066
     - 0
     - 0
     - figures equal to the record's; mutants 27 of 30 and 19 of 20
       (engine), 28 of 30 and 20 of 20 (top); 24.826 and 21.630 mW

   * - Layout runs of the spare cells, the revision bits and their fixes,
       about twenty (Spare cells and release 1.6)
     - 8d3db06 to 8721d7a, working copies
     - both levels to the final report, with sign-off's slack, clock,
       electrical, antenna and power checks, flat timing, the clock figures
       and the spare report on the deciding ones
     - engine +0.058 to +0.276 (final report); top +0.067 to +0.196
       (sign-off)
     - 0
     - +0.054 to +0.076 (top, fast)
     - 0
     - 0
     - top power at 137 MHz 21.67 to 21.82 mW before the top's slew aim,
       21.31 mW after it; flat skew 0.494 to 0.583 ns
   * - Sign-off record of both grades, four whole runs with ``--record``
       (Spare cells and release 1.6)
     - 8721d7a layouts, recorded at bbf4c19
     - both levels to GDS at 6.25 ns; SIGNOFF PASS for ``road_engine_160``,
       ``road_engine``, ``roif_top_160`` and ``roif_top``
     - +0.267, +1.317, +0.162, +1.212
     - 0
     - +0.096, +0.070
     - 0
     - 0
     - 10,505 and 13,391 cells at synthesis, 76,812 placed; 24.494 mW at
       160 MHz, 21.349 mW at 137 MHz
   * - Release 1.6, ``make release`` on a clean clone (Spare cells and
       release 1.6)
     - bbf4c19
     - both levels to GDS, four whole sign-offs with the release bars:
       SIGNOFF PASS at all four; every project check and the spare report
       passed; 43 minutes
     - +0.267, +1.317, +0.162, +1.212
     - 0
     - +0.096, +0.070
     - 0
     - 0
     - figures equal to the record's; mutants 27 of 30 and 19 of 20 at
       both levels; 24.494 and 21.349 mW; 23 and 62 spare groups

   * - ECO 2 on release 1.6's top, the stages and a sign-off of the checks
       that it could move (Metal-only ECO 2 and release 1.7)
     - 52d8a57 to a8d74bc, working copies
     - connections, changed nets routed alone, final report, GDS; frozen,
       slack, electrical, structure, routing, antenna and equiv checks of
       ``roif_top_160_eco2``
     - +0.161 (top at 160 MHz)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 0 cells added, removed, moved or resized; 34 nets routed again; stall
       path +2.579 ns
   * - Sign-off record of ECO 2, whole runs with ``--record`` (Metal-only ECO 2
       and release 1.7)
     - recorded at e7618b7
     - SIGNOFF PASS for ``roif_top_160_eco2`` and ``roif_top_eco2``
     - +0.161, +1.211
     - 0
     - +0.070
     - 0
     - 0
     - 13,426 cells at synthesis, 76,812 placed; 24.498 mW at 160 MHz,
       21.352 mW at 137 MHz
   * - Release 1.7, ``make release`` on a clean clone (Metal-only ECO 2 and
       release 1.7)
     - e7618b7
     - release 1.6's levels and the ECO to GDS, six whole sign-offs with the
       release bars: SIGNOFF PASS at all six; every project check passed, the
       spare report open on release 1.6's base layers; 63 minutes
     - +0.267, +1.317, +0.161, +1.211 (engine, ECO's top)
     - 0
     - +0.096, +0.070
     - 0
     - 0
     - figures equal to the record's; ECO's top mutants 28 of 30 and 18 of 20
       by its own bench; 11 mask layers changed, Metal1 to TopMetal1

   * - Metal-only ECO 3 trial: the engines' reset copy taken on a clk edge
       (Table reset and release 1.8)
     - 14fb477
     - the ECO's top; whole run of ``roif_top_160_eco3``
     - +0.161
     - 0
     - +0.070
     - 0
     - 0
     - SIGNOFF FAIL on gatesim: the engines' assertions fire on the first edge
       from random and all-ones starts; withdrawn
   * - New layout of both levels, trials (Table reset and release 1.8)
     - 31adeee to d8f6383
     - both levels to GDS, sign-off ``--only slack,electrical,clocks`` at
       160 MHz and the clock figures on each
     - +0.114 to +0.061 (top)
     - 0
     - +0.060 to +0.084
     - 0
     - 0
     - ports kept from 1.7, ring clock split, engine gate buffers, RoI skid
       box; flat skew 0.922 to 0.548 ns (table in the record)
   * - Sign-off record of release 1.8, whole runs with ``--record`` (Table
       reset and release 1.8)
     - recorded at b2743c2
     - SIGNOFF PASS for ``road_engine_160``, ``road_engine`` and
       ``roif_top_160``; SIGNOFF FAIL for ``roif_top`` on its power goal
     - +0.153, +1.203, +0.061, +1.111
     - 0
     - +0.099, +0.080
     - 0
     - 0
     - 10,470 / 13,404 cells at synthesis, 78,360 placed; 24.921 mW at
       160 MHz, 21.720 mW at 137 MHz (limit 21.7)
   * - Top's clock tree stage with the RoI skid's box taken off (Top clock
       balance and release 1.9)
     - e03c582
     - top to GDS, flow reports and the project's clock figures
     - +0.127 (flow's final report)
     - 0
     - +0.062 (fast, flow)
     - 338 entries in the global route's overflow report (1.8: 443)
     - 0 (flow)
     - balance aim 2.110 ns (1.8: 2.424), 772 chain buffers (1.8: 1,335);
       flat skew 0.495 ns
   * - Spares let into the skid's box, trial (Top clock balance and release
       1.9)
     - e03c582, spare stage without the box's keep-out
     - top to GDS in a folder of its own, flow reports, spare report
     - +0.130 (flow's final report)
     - 0
     - +0.062 (fast, flow)
     -
     - not run
     - reach 179.2 um along x plus y, 7 spare flops over 150 um from a
       leaf; not taken
   * - Sign-off record of release 1.9's top, whole runs with ``--record``
       (Top clock balance and release 1.9)
     - recorded at 44efa8d, layout of e03c582
     - SIGNOFF PASS for ``roif_top_160`` and ``roif_top``
     - +0.152, +1.202
     - 0
     - +0.068
     - 0
     - 0
     - 23,042 placed cells at the top, 77,082 in all; 24.621 mW at 160 MHz,
       21.460 mW at 137 MHz (limit 21.7)
   * - Release run of release 1.9 (Top clock balance and release 1.9)
     - 44efa8d, clean clone
     - both levels to GDS, four whole sign-offs with the release bars, the
       project's checks
     - +0.153, +1.203, +0.152, +1.202
     - 0
     - +0.099, +0.068
     - 0
     - 0
     - SIGNOFF PASS at both levels and both grades; 77,082 placed cells;
       24.621 mW at 160 MHz, 21.460 mW at 137 MHz
   * - Both levels on the mended engine RTL, the flow of 1.9 (Refused table
       write and release 1.10)
     - 95dded7, main build
     - both levels to GDS, flow reports, sign-off's slack and power checks
       alone
     - +0.260 engine, +0.086 top (160 MHz, sign-off's slack check)
     - 0
     - +0.051 (top, fast)
     - 0 (flow)
     - 0 (flow)
     - engine 3.300 mW at 137 MHz, top 21.888 mW counted with its own
       8.688 mW, over 21.7: not kept
   * - Engine clock tree trials (Refused table write and release 1.10)
     - 95dded7 with the tree cells up to ``buf_8``, with the roots on
       ``buf_16``, and with both, each in a folder of its own
     - engine to GDS (both levels for the last two), sign-off's power check
     - +0.264 (engine, flow's final report, the first); +0.187 top at
       160 MHz (sign-off's slack check, the third)
     - 0
     - +0.034 (top, fast, the third)
     - 0 (flow)
     - 0 (flow)
     - engine 3.297, 3.258 and 3.192 mW at 137 MHz; the third taken as
       2d62dcb
   * - Sign-off record of release 1.10, whole runs with ``--record``
       (Refused table write and release 1.10)
     - recorded at 1db395a, layouts of 2d62dcb
     - SIGNOFF PASS for ``road_engine_160``, ``road_engine``,
       ``roif_top_160`` and ``roif_top``
     - +0.255, +1.306, +0.187, +1.237
     - 0
     - +0.096, +0.034
     - 0
     - 0
     - 77,513 placed cells; 24.558 mW at 160 MHz, 21.403 mW at 137 MHz
       (limit 21.7)
   * - Release run of release 1.10 (Refused table write and release 1.10)
     - 1db395a, clean clone
     - both levels to GDS, four whole sign-offs with the release bars, the
       project's checks
     - +0.255, +1.305, +0.187, +1.237
     - 0
     - +0.096, +0.034
     - 0
     - 0
     - SIGNOFF PASS at both levels and both grades; 77,513 placed cells;
       24.558 mW at 160 MHz, 21.403 mW at 137 MHz
