Speed grade of 160 MHz and release 1.5
======================================

Release 1.5 adds a 160 MHz grade. The core clock goes from 7.30 ns to
6.25 ns at the slow corner, with the function of release 1.4, the same
outline, floorplan, memories, partitions, port names, port budgets in ns,
modes and chains. ECO 1's counter is now in ``rtl/``, ``model/`` and ``tb/``,
and release 1.4 is rebuilt from its own commit 21ab5ef. One set of layouts is
built at 6.25 ns and signed off four times: ``road_engine_160`` and
``roif_top_160`` against the 160 MHz limits, ``road_engine`` and ``roif_top``
against the 137 MHz limits (Leafhopper-ROIF specification, Speed grades).

The runs:

* A first run of the merged RTL at 6.25 ns with release 1.4's floorplan and
  flow (commit 0364570 and the first RTL of this release's merge), synthesis
  to the final report of both levels. Its placement reports were overwritten
  by later runs, so the paths below come from its final reports, which time
  the routed layout at slow with scan flops, clock gates, OCV and
  uncertainty in.
* About twenty layout runs of the fixes below, each to the final report, with
  ``--only slack,clocks,electrical`` sign-off runs, flat timing and the clock
  figures on the ones that decided something.
* The release run, ``make release THREADS=8`` on a clean clone of 5010be8
  with an empty build folder (section Release run).

Worst paths at 6.25 ns, by cause
--------------------------------

Setup slack at slow, from the final report of each level. The first run is
release 1.4's design at 6.25 ns; the release run is this release.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Cause
     - Worst path (start -> end)
     - First run (ns)
     - Release run (ns)
   * - Logic depth in the engine's scorer
     - ``score_active`` -> ``read_masks_q``; now ``read_group`` ->
       ``read_select``
     - -0.016
     - +1.267 (``read_select``; the split read +1.370)
   * - Logic depth in the engine's lookup
     - ``table_entry`` -> ``bin_mask``
     - +0.020
     - +0.850 (to ``bin_layers``; ``bin_mask`` +1.642)
   * - Pattern table read into the entry register
     - ``u_table`` -> ``table_entry``
     - +0.161
     - +0.277
   * - Core-clock port, RoI descriptors
     - ``roi_in_valid`` -> the data register's clock gate; now
       ``roi_in_data`` -> ``in_data_q``
     - -0.641
     - +0.078
   * - Logic in the spine
     - ``u_merger`` -> ``u_merger``
     - -0.006
     - +0.290
   * - Engine to spine, spine to engine (flat)
     - through the engines' pins
     - not run
     - +1.158 / +1.166
   * - Ring crossing
     - command FIFO word -> register file
     - +4.997
     - +5.062

Wire length across the spine did not show among the worst paths at either
run: the banks, crossbar and writer kept +0.4 ns or more in the first run.

RTL changes
-----------

Each change was called for by a final report at 6.25 ns, and after each the
locked bench passed unchanged at 6.25 ns (``signoff run
signoff/road_engine_160.toml --only lock,design,bench`` or the top's), with
occupancy at 64 cycles and the RoI interval at 16.21 cycles. No stage went
into the fetch path, and the fetch latency stays at 6 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Change
     - Report that called for it
   * - ``engine_lookup``
     - The window test gates the layer bits and no longer the road mask.
     - ``table_entry`` -> ``bin_mask`` +0.020 ns: 13 gates of window
       comparison, then ``in_window``'s fanout to 96 roads
   * - ``engine_scorer``, ``engine_histogram``
     - The histogram reads and clears through ``read_select``, a registered
       select for each buffer, with an assertion that it equals the decode.
     - ``score_active`` -> ``read_masks_q`` -0.016 ns: 2.5 ns of buffering
       of ``score_active``'s fanout
   * - ``engine_scorer``, ``engine_histogram``
     - ``read_busy`` holds the OR of each buffer's selects for that buffer's
       clock gate.
     - ``read_select`` -> the buffer gate's enable +0.090 ns
   * - ``engine_scorer``, ``engine_histogram``
     - Each buffer's read is registered on its own and the two are ORed
       after the register.
     - ``read_select`` -> ``read_masks_q`` +0.005 ns: a ``nor4_1`` and a
       ``nand2_1`` of the 48-input OR drove 0.05 pF each
   * - ``roi_input``
     - The data register's gate is enabled by ``ready_q`` alone.
     - ``roi_in_valid`` -> the gate's enable -0.641 ns: the gate's clock is
       1.44 ns ahead of the mean arrival the budget counts from
   * - ``roi_input``
     - A copy of ``ready_q`` drives ``roi_in_ready`` alone.
     - ``roi_in_ready`` +0.108 ns behind ``ready_q``'s buffer tree
   * - ``roi_input``
     - The data register took ``roi_in_data`` unmasked for a while, then the
       mask on ``roi_in_valid`` came back.
     - flat -0.009 ns into ``in_valid_q``; unmasked, the top drew 26.467 mW
       at 160 MHz against the 25.4 mW goal, 1.285 mW of it in
       ``u_dispatch.u_input``

Placement, clock and budget changes
-----------------------------------

* The RoI port's registers and the data register's clock gate are placed in
  a 30 um band at the north end of the vertical arm, next to the pins. The
  placer had put ``in_valid_q`` at the crossing. Their input buffers are
  ``buf_4``.
* The hold repair's margin at the top is 0.06 ns (0.08 before). At 0.08 ns
  it padded the RoI inputs by 0.5 ns at slow and left them +0.07 ns.
* The engine's pattern table keeps its own leaf. Its read had +0.116 ns in
  an early run, and two trials clocked it from higher up the tree: from the
  root buffer, 1 ns ahead, the flat skew over registers and SRAM pins came to
  1.395 ns, and from the net 0.14 ns ahead to 0.592 ns, then 0.634 ns once
  the top had changed. With the engine's later repairs its read keeps
  +0.277 ns without the advance.
* The top's SRAMs stay 0.35 ns ahead of the registers, as in 1.4, and the flat
  skew is 0.431 ns against the 160 MHz grade's 0.60 ns. Trials at 0.25 and
  0.15 ns were made while the engine's table was clocked ahead (below 0.60 ns
  of skew only with them). The advance also moves the mean arrival that the
  RoI budget counts from: with the RoI data unmasked, the RoI inputs kept
  +0.04 ns of setup at 0.15 ns and +0.19 ns at 0.35 ns.
* The engine repairs timing on its extracted routes after detailed routing,
  as the top does, and the repair on the routes at both levels keeps a round
  for any gain, since the SRAMs' data pins stay over a load limit that no
  round can mend.
* The engine's port budgets were derived again at 6.25 ns from the farthest
  placement and the tap error, and stay at 3.0 ns in and out
  (Leafhopper-ROIF specification, Road engine budgets). Flat timing of the
  release run keeps +1.158 ns on the worst engine-to-spine path and +1.166 ns
  on the worst spine-to-engine path at slow.
* Two trials were dropped: a later clock for the RoI data register (its
  setup gain went into hold padding), and holding the RoI input nets from
  hold repair until global route or until the routes (the route repair could
  not keep the hold buffers it tried, and hold ended at +0.023 ns).
* The RoI inputs' hold pads are trimmed on the routed top (section The RoI
  port).

The RoI port
------------

The RoI port leaves 1.50 ns inside the block at 160 MHz, 1.28 ns after the
setup uncertainty. The port registers are scan flops with 0.34 ns of setup
at slow, and OCV on the clock paths that they do not share with the
reference register takes about 0.2 ns at slow. At the fast corner the same
registers must meet hold against a minimum input delay of 0, and the hold
repairs ahead of routing, which see estimated wires, padded them for far more
than the routes need: in_data_q[25] kept +0.197 ns of hold at fast behind a
``dlygate4sd2_1`` of 0.35 ns at slow, with +0.060 ns of setup.

Four fixes were made in turn: the RTL changes of ``roi_input`` above, the
band beside the pins, larger input buffers with a hold margin of 0.06 ns and
the SRAM advance that moves the reference, and last a stage on the routed
top that steps each RoI pad down to a smaller cell, or takes it out, while
hold at fast keeps 0.05 ns above the margin (``flow/roif_top/roi_hold_pads.tcl``).
With a reserve of 0.02 ns the routes of the trimmed nets took hold down to
+0.052 ns at fast, so the reserve is 0.05 ns. The trimmed pads also made room
for the mask on ``roi_in_valid``, which the power goal asks for: with it the
valid's fanout and the remaining pads decide the port. In the release run's
layout 32 pads step down and 47 go.

The margin moves by about 0.1 ns from layout to layout of the same scripts,
with the clock tree's shape: the RoI registers' clock is ahead of the
reference register at slow and behind it at fast, since their trunk and leaf
buffers scale less with the corner than the reference's balance chain. The
release layout is the one that met every other figure (flat skew, flat setup,
power), and its +0.073 ns is below the +0.15 ns of the grade's plan, so setup
at 160 MHz stays open in the README. Sign-off's slack check passes, so there
is no row in the pending list, where a row under which nothing fails must go.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Top at 6.25 ns
     - RoI setup, final report
     - Hold at fast, final report
     - Sign-off at 160 MHz: setup / hold / power
   * - Data unmasked; band, buffers, margin 0.06, SRAM advance 0.25
     - +0.060
     - +0.067
     - +0.082 / +0.068 / not run
   * - and the pads trimmed, reserve 0.02
     - +0.255 (worst path +0.216 in ``u_dispatch``)
     - +0.052
     - not run
   * - and the pads trimmed, reserve 0.05
     - +0.146
     - +0.067
     - +0.167 / +0.068 / 26.467 mW
   * - and the mask on ``roi_in_valid`` back, with the engine's table
       clocked 0.14 ns ahead and the SRAMs 0.25 ns ahead
     - +0.100
     - +0.064
     - +0.156 / +0.064 / 24.83 mW, flat skew 0.634 ns
   * - the table on its own leaf, SRAMs 0.35 ns ahead (release)
     - +0.078
     - +0.066
     - +0.073 / +0.066 / 24.826 mW, flat skew 0.431 ns

Slack histogram at slow
-----------------------

Setup at slow in sign-off's functional mode at 6.25 ns, each endpoint at its
worst setup check, from the whole runs of ``road_engine_160`` and
``roif_top_160`` (section Release run; counted from their ``sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup slack (ns)
     - ``road_engine_160``
     - ``roif_top_160``
   * - under 0
     - 0
     - 0
   * - 0 to 0.15
     - 0
     - 7
   * - 0.15 to 0.30
     - 64
     - 90
   * - 0.30 to 0.50
     - 0
     - 261
   * - 0.50 to 1.0
     - 35
     - 221
   * - 1.0 to 2.0
     - 294
     - 1,240
   * - 2.0 to 4.0
     - 1,906
     - 1,780
   * - 4.0 and over
     - 3,857
     - 5,441
   * - Endpoints, worst
     - 6,156, +0.272
     - 9,040, +0.073

The seven top endpoints under +0.15 ns are all RoI data registers
(``in_data_q``). At 137 MHz the same layouts keep +1.322 ns (engine) and
+1.123 ns (top).

Flow against sign-off at 6.25 ns
--------------------------------

``scripts/slack_correlation.py`` on sign-off's 100 worst endpoints of each
level against the final report of the flow, both at 6.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Worst, flow
     - Worst, sign-off
     - Flow less sign-off over 100 endpoints
   * - ``road_engine``
     - +0.277
     - +0.272
     - mean +0.005, median +0.006, from -0.084 to +0.017
   * - ``roif_top``
     - +0.078
     - +0.073
     - mean -0.003, median -0.012, from -0.037 to +0.011

The flow's final report reads within 0.02 ns of sign-off on the worst paths of
both levels. Its own repair on the routes reads optimistically, so its
margins allow for it (engine 0.60 ns, top 0.45 ns).

Power
-----

Sign-off's power check at typical on the sustained workload, by group
(``scripts/power_breakdown.py`` on the runs' instance tables). Release 1.4 is
its ECO's top at 137 MHz; its figures scaled to 160 MHz are the clock ratio
times them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group (mW)
     - 1.4, 137 MHz
     - 1.4 scaled to 160 MHz
     - 1.5, 160 MHz
     - 1.5, 137 MHz
   * - Four engines
     - 12.283
     - 14.346
     - 14.726
     - 12.610
   * - Flip-flops of the top
     - 2.111
     - 2.466
     - 2.695
     - 2.393
   * - Clock tree
     - 2.720
     - 3.177
     - 3.363
     - 2.910
   * - Balance chains
     - 0.376
     - 0.439
     - 0.515
     - 0.446
   * - SRAMs
     - 2.468
     - 2.883
     - 2.620
     - 2.466
   * - Repair buffers
     - 0.167
     - 0.195
     - 0.157
     - 0.151
   * - Port buffers
     - 0.099
     - 0.116
     - 0.164
     - 0.140
   * - Hold buffers
     - 0.025
     - 0.029
     - 0.105
     - 0.091
   * - Clock gates and other logic
     - 0.423
     - 0.494
     - 0.481
     - 0.423
   * - Total
     - 20.671
     - 24.144
     - 24.826
     - 21.630
   * - Limit
     - 21.0 (held)
     -
     - 25.4
     - 21.7

What grew against 1.4 scaled: the engines by 0.38 mW (82 new registers each
for the read select, the busy bits and the split read, and a clock tree of
525 cells against 501), the top's flip-flops by 0.23 mW (the RoI data
register, clocked while ready is high: ``u_dispatch.u_input`` 0.462 mW
against 0.143), the top's clock tree and balance chains by 0.26 mW (874 chain
cells against 742), the hold buffers by 0.08 mW (1,265 against 974), and the
port buffers by 0.05 mW (the RoI inputs' ``buf_4``). The SRAMs drew 0.26 mW
less. No pipeline register was added, and the repair buffers are as many as
in 1.4 (2,174 at the top against 2,109, 2,324 in the engine against 2,268).
With the RoI data unmasked the top drew 26.467 mW at 160 MHz (section RTL
changes).

Figures of 1.4 and 1.5
----------------------

Release 1.4's figures are from its release run (21ab5ef, the engine and the
ECO's top at 7.30 ns); release 1.5's from this release run, the sign-offs of
each grade and the project's checks at 6.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - 1.4, 137 MHz
     - 1.5, 137 MHz
     - 1.5, 160 MHz
     - Target, 160 / 137 MHz
   * - Verdict, engine and top, release bars
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - SIGNOFF PASS
   * - Setup at slow, engine / top (ns)
     - +0.548 / +0.536
     - +1.322 / +1.123
     - +0.272 / +0.073
     - +0.15
   * - Hold, worst mode and corner, engine / top (ns)
     - +0.106 / +0.075
     - +0.113 / +0.066
     - +0.113 / +0.066
     - +0.05
   * - Power at typical (mW), top / one engine
     - 20.671 / 3.071
     - 21.630 / 3.152
     - 24.826 / 3.681
     - 25.4 / 21.7
   * - Occupancy, RoI interval (cycles)
     - 64.00, 16.21
     - 64, 16.21
     - 64, 16.21
     - 88, 20
   * - Flat setup at slow / fast, flat hold at slow / fast (ns)
     - +0.485 / +1.568, +0.191 / +0.073
     - built at 6.25 ns
     - +0.031 / +0.770, +0.210 / +0.066
     - >= 0, +0.05
   * - Skew, insertion delay, tap spread, hold-buffer share
     - 0.485 ns, 2.305 ns, 14 ps, 1.06%
     - built at 6.25 ns
     - 0.431 ns, 2.391 ns, 10 ps, 1.24%
     - 0.60 / 0.7 ns, 5.1 ns, 150 ps, 10%
   * - IR drop, engine / top
     - 0.020% / 0.115%
     - 0.032% / 0.164%
     - 0.038% / 0.193%
     - 1.5% / 1.5%
   * - Electromigration at fast, engine / top
     - 0.108 / 0.233
     - not run
     - 0.158 / 0.379
     - 1
   * - Cells at synthesis, engine / top; placed, both levels
     - 10,271 / 13,419; 72,774
     - 10,505 / 13,450; 73,909
     - same layouts
     - about 16,000 / 14,000; 78,000
   * - Coverage, lines / branches, engine / top
     - 100 / 100, 99.8 / 98.8
     - 100 / 100, 99.8 / 98.9
     - 100 / 100, 99.8 / 98.9
     - 90%
   * - Mutants, all / control, engine / top
     - 27/30, 19/20; 29/30, 18/20
     - 27/30, 19/20; 28/30, 20/20
     - 27/30, 19/20; 28/30, 20/20
     - 26/30, 14/20
   * - Strict antenna markers, scan chains, four-state
     - 0, 21 pass, pass
     - built at 6.25 ns
     - 0, 21 pass, pass
     - 0, all, pass

Release run
-----------

``make release THREADS=8`` on a clean clone of 5010be8 with an empty build
folder (and the lock beside it), 00:04 to 00:45, exit 0. ``.ci/run`` on another
clean clone of 5010be8 with an empty ``HOME`` passed beside it in 8.5 minutes.
The verdict lines, with repeats merged::

    SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS engine_tap_spread          0.010 ns  (limit 0.150) at slow
    PASS insertion_delay            2.391 ns  (limit 5.1) at slow
    PASS skew                       0.431 ns  (limit 0.60) at slow over 15789 registers and 14 SRAM clock pins
    PASS hold_buffer_share          1.243 %   (limit 10.0)
    FLAT TIMING PASS (slow and fast, 6.25 ns)
    SCAN SHIFT PASS (engine and top, all 21 chains)
    FOUR STATE PASS
    ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.158
    ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.379
    ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
    SURVIVOR PROOFS PASS

Each sign-off's figures equal those of the recording runs. The survivors of
the draws were 7, 12, 21 and 98 at the engine and 2 and 5 at the top. All
but the top's 2 have a proof case that passed. Survivor 2 (bit 553 of engine
3's histogram buffer 0 stuck at 0) is not equivalent: a probe build of the
engine's own bench with the bit stuck fails ``random +seed=2`` with three
record errors, while the top's bench passes. The bench is locked, so it stays
listed in the README. Release 1.4's survivor 91 is not in this draw.

Not run: the kit's density and extra DRC rules, the fast corner of the
synchronizer characterization, and electromigration at 137 MHz (its currents
are lower than at 160 MHz).
