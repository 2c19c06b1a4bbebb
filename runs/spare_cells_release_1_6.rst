Spare cells and release 1.6
===========================

Release 1.6 readies the design for metal-only changes. Spare cells go into
the base layers of both levels, and ``STATUS`` bits 31:24 give ``REVISION``,
the metal revision, ``0x00`` in these layers (Leafhopper-ROIF specification,
Spare cells and the metal revision). Function, clocks, grades, outline,
floorplan, memories, partitions, port names, modes and chains are those of
release 1.5. One set of layouts is built at 6.25 ns and signed off four
times, as in release 1.5: ``road_engine_160`` and ``roif_top_160`` against
the 160 MHz limits, ``road_engine`` and ``roif_top`` against the 137 MHz
limits. The bench is release 1.4's locked bench, unchanged.

The runs:

* Layout runs of both levels to the final report after each change below,
  with sign-off runs of the checks that the change could move (``--only``
  slack, clocks, electrical, antenna, power) and the clock figures, flat
  timing and spare report on the deciding ones.
* Four sets of whole ``--record`` runs of the four configurations. The first
  was stopped once the cost of the clock leaves to the engine's table read
  showed, the second failed ``roif_top_160`` on sign-off's antenna check, and
  the third failed ``roif_top`` on the 21.7 mW power goal (21.815 mW). Each
  miss was mended at its cause (section What moved and why). The fourth, on
  the layouts of commit 8721d7a, recorded the figures of commit bbf4c19.
* The release run, ``make release THREADS=8`` on a clean clone of bbf4c19
  with an empty build folder (section Release run).

The RTL changes
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Unit
     - Change
     - Reason and result
   * - ``register_file``, ``revision_bit``
     - ``STATUS`` bits 31:24 read eight ``revision_bit`` wrappers through the
       read mux. Each wrapper holds a tie-high and a tie-low side by side,
       with the bit on the tie-low.
     - The plan review of this release (design review, Spare-cell and metal
       ECO plan review), so that ECO 2 can set ``REVISION`` in metal. Both
       cells are kept through synthesis, and held from repair from the
       floorplan on, since repair merged seven of the eight tie-lows.
   * - ``roi_input``
     - ``roi_in_valid`` enables the data register's clock gate, and the
       register takes ``roi_in_data`` straight, without the AND with
       ``roi_in_valid``. The clock tree stage puts this gate's balance chain
       ahead of its clock pin.
     - The first layout with spares read +0.067 ns of setup at 160 MHz,
       against release 1.5's +0.073 ns and the +0.15 ns aimed at, on the
       valid's fanout to 48 AND gates (0.33 ns of buffers and 0.22 ns of AND
       at slow). The next layout read +0.191 ns.

The locked bench passed unchanged after each change (sign-off's bench check of
``roif_top_160``, 16 of 16 runs), and so did the fetch latency test (6
cycles), the model's tests (15) and the ring node's unit bench (10 runs). That
unit bench had failed since release 1.5 on its own map, which still took
``0x18`` for an unknown address; it now reads ``0x18`` as
``CLIPPED_RECORDS`` and ``0x19`` as unknown.

The spare cells
---------------

A stage at each level (``7_spares`` in the engine, ``9_spares`` at the top)
runs after the clock trees and their repair and before global routing. It
finds the rows, blockages and placed cells, takes the tiles of about 150 um
that hold logic from the fullest down, puts a group of 20 cells into the free
sites nearest each tile's logic cell nearest its middle where a logic cell lies
more than 110 um from the groups taken, ties every input, fixes and holds the
cells, and names them ``spare_gNN_CELL_K``. At the top it keeps the RoI port
band and the trunk's cells clear and places the eight revision bits' pairs
next to the register file's middle. Sign-off's structure check reported
nothing of the spares, the clock leaves or the revision ties (finding B6), so
nothing was listed.

The spare report (``make spare-report``, ``scripts/spare_report.py``) of the
release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``road_engine``
     - ``roif_top``
   * - Groups, cells
     - 23, 460
     - 62, 1,240
   * - Tie nets, most pins on one
     - 115, 8
     - 310, 8
   * - Spares fixed
     - 460 of 460
     - 1,240 of 1,240
   * - Reach, largest over the functions (limit 150 um)
     - 97.0 um (``sdfrbpq``)
     - 105.8 um (``mux2``, ``sdfrbpq``)
   * - Clock leaves: all, ungated, ungated with fewer than 8 sinks
     - 417, 21, 17
     - 612, 68, 48
   * - Leaves built for spare flops
     - 5
     - 1
   * - Spare flop farthest from a leaf with room
     - 147.1 um (g17, on a built leaf)
     - 131.5 um (g24)
   * - Verdict
     - PASS
     - PASS

Every function reaches every logic cell within the limit, so the group's
cells by function are not listed again here; the report gives each function's
figure and the cell that sets it. The pictures of the release run's placements mark the spares in red, the
built clock leaves in orange and the revision bits in green:

.. image:: ../doc/images/road_engine_spares.png

.. image:: ../doc/images/roif_top_spares.png

``scripts/test_spare_report.sh`` made seven wrong inputs from the routed
DEFs, among them the engine and the top each without their most isolated
group, and each failed as intended (7 passed, 0 failed).

What moved and why
------------------

* The spares go in after the trees (findings B1 and B3), so the scan chains,
  the trees and the placement that sets the RoI port's margin are those of a
  layout without them. The port's margin then came from the RTL change above.
* The clock tree stage kept each balance group's net from the start, and
  taking a chain buffer out after a gate destroyed it once the engine's views
  changed. The net is now found again from the group's root on every round.
* A spare flop needs an ungated leaf of ``clk`` with fewer than 8 sinks within
  150 um (finding B2). Most of the engine's registers sit behind gates, so 15
  of its 23 flops had none. A leaf is now a net at the end of the tree whose
  loads are the clock pins of registers or of gates, and the stage builds a
  leaf where none is within reach. Leaves fed from the nearest branches took
  the engine's table read from +0.272 to +0.191 ns at the final report (and
  to +0.062 ns from the table's own branch), leaves from a spare root on the
  port's net cost each engine 0.037 mW of clock power, and put
  ``roif_top`` at 21.815 mW against the 21.7 mW goal in the third record run.
  A built leaf now stands on the line from the flop to the nearest net with
  room, 10 um inside reach, with a branch above a macro's clock counted
  200 um longer: each engine builds 5 leaves for 0.020 mW, the top 1.
* The first record run of ``roif_top_160`` failed sign-off's antenna check on
  the trunk's ``clock_branch_east_net``, whose Metal5 leg into a balance
  chain's first buffer stood at a ratio of 760. Antenna repair leaves the
  trunk's held nets alone, so the global-route stage puts a diode beside each
  chain buffer on the trunk (14). A diode at every cell input of the trunk
  (27) moved the taps apart, to a flat skew of 0.572 ns.
* The top's trees vary by about 0.1 mW of clock power from layout to layout,
  which left the top at 21.67 to 21.72 mW at 137 MHz. The top's tree builder
  now aims at 0.15 ns of clock slew at the registers, as the engine's has since
  release 1.1, and the top's own power fell from 9.03 to 8.63 mW.
* With the RoI data straight from the pins, hold on ``in_data_q`` at fast read
  +0.054 ns at sign-off once the pads were trimmed to 0.05 ns above the hold
  margin. The trim now keeps 0.08 ns (+0.070 ns at sign-off).

The RoI port at 160 MHz
-----------------------

The release holds the top's setup at 160 MHz to release 1.5's +0.073 ns at least,
and aims at +0.15 ns (finding B5). The
first attempt, the RTL change above, met both: sign-off read +0.191 ns on the
layout after it, and +0.162 ns on the released layout after the later clock
and hold changes. The limiting path is now ``roi_in_valid`` into the enable of
the data register's gate (the gate's clock comes 0.88 ns ahead of the mean
arrival that the budget counts from, one gate and a small tree ahead of the
registers). The data bits keep +0.34 ns.

1.5 against 1.6
---------------

Release 1.5's figures are from its release run (5010be8), release 1.6's from
this release run, the sign-offs of each grade and the project's checks at
6.25 ns. Mutants are counted by each level's own bench, as a release counts
them (the top's directed bench also catches its control survivor, so the
record runs read 20 of 20 there, as release 1.5's README gave).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - 1.5, 160 / 137 MHz
     - 1.6, 160 MHz
     - 1.6, 137 MHz
     - Target, 160 / 137 MHz
   * - Verdict, engine and top, release bars
     - PASS at all four
     - PASS, PASS
     - PASS, PASS
     - SIGNOFF PASS
   * - Setup at slow, engine / top (ns)
     - +0.272 / +0.073, +1.322 / +1.123
     - +0.267 / +0.162
     - +1.317 / +1.212
     - +0.15 (engine) and +0.073 (top) at 160 MHz
   * - Hold, worst mode and corner, engine / top (ns)
     - +0.113 / +0.066
     - +0.096 / +0.070
     - +0.096 / +0.070
     - +0.05
   * - Power at typical (mW), top / one engine
     - 24.826 / 3.681, 21.630 / 3.152
     - 24.494 / 3.705
     - 21.349 / 3.172
     - 25.4 / 21.7
   * - Occupancy, RoI interval (cycles)
     - 64, 16.21
     - 64, 16.21
     - 64, 16.21
     - 88, 20
   * - Flat setup at slow / fast, flat hold at slow / fast (ns)
     - +0.031 / +0.770, +0.210 / +0.066
     - +0.123 / +0.804, +0.206 / +0.068
     - built at 6.25 ns
     - >= 0, +0.05
   * - Skew, insertion delay, tap spread, hold-buffer share
     - 0.431 ns, 2.391 ns, 10 ps, 1.24%
     - 0.489 ns, 2.427 ns, 4 ps, 1.26%
     - built at 6.25 ns
     - 0.60 ns, 5.1 ns, 150 ps, 10%
   * - IR drop, engine / top
     - 0.038% / 0.193%, 0.032% / 0.164%
     - 0.038% / 0.154%
     - 0.033% / 0.132%
     - 1.5% / 1.5%
   * - Electromigration at fast, engine / top
     - 0.158 / 0.379
     - 0.160 / 0.452
     - not run (lower currents)
     - 1
   * - Cells at synthesis, engine / top; placed, both levels
     - 10,505 / 13,450; 73,909
     - 10,505 / 13,391; 76,812
     - same layouts
     - about 16,000 / 14,000; 78,000
   * - Coverage, lines / branches, engine / top
     - 100 / 100, 99.8 / 98.9
     - 100 / 100, 99.8 / 98.9
     - same
     - 90%
   * - Mutants by the level's own bench, all / control, engine / top
     - 27/30, 19/20; 28/30, 19/20
     - 27/30, 19/20; 27/30, 19/20
     - same draw
     - 26/30, 14/20
   * - Strict antenna markers, scan chains, four-state, survivor proofs
     - 0, 21 pass, pass, pass
     - 0, 21 pass, pass, pass
     - built at 6.25 ns
     - 0, all, pass, pass

Placed cells: 4 x 13,406 in the engines and 23,188 at the top. Against 1.5
that is 447 more in each engine (460 spares and 5 leaves, less repair) and
1,115 more at the top (1,240 spares and 1 leaf, less repair). The survivors
are listed with the release run.

Slack histogram at slow
-----------------------

Setup at slow in sign-off's functional mode at 6.25 ns, each endpoint at its
worst setup check, counted from the ``sta.tsv`` of the whole runs of
``road_engine_160`` and ``roif_top_160`` (release 1.5's from its release
run's folder, counted the same way).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Setup slack (ns)
     - engine, 1.5
     - engine, 1.6
     - top, 1.5
     - top, 1.6
   * - under 0
     - 0
     - 0
     - 0
     - 0
   * - 0 to 0.15
     - 0
     - 0
     - 7
     - 0
   * - 0.15 to 0.30
     - 64
     - 64
     - 90
     - 32
   * - 0.30 to 0.50
     - 0
     - 0
     - 261
     - 289
   * - 0.50 to 1.0
     - 35
     - 39
     - 221
     - 423
   * - 1.0 to 2.0
     - 294
     - 236
     - 1,240
     - 1,141
   * - 2.0 to 4.0
     - 1,906
     - 1,989
     - 1,780
     - 1,569
   * - 4.0 and over
     - 3,857
     - 3,828
     - 5,516
     - 5,661
   * - Endpoints, worst
     - 6,156, +0.272
     - 6,156, +0.267
     - 9,115, +0.073
     - 9,115, +0.162

Release run
-----------

``make release THREADS=8`` on a clean clone of bbf4c19 with an empty build
folder (and the lock beside it), 05:37 to 06:20, exit 0. ``.ci/run`` with an
empty ``HOME`` failed beside it on a clean clone of bbf4c19, in the
wrong-counter runner, whose ``ring_reset`` case no longer applied to the
register file with the revision bits. The case was made again (013c292), and
``.ci/run`` passed on a clean clone of 013c292 in 8 minutes. The verdict
lines, with repeats merged::

    SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS engine_tap_spread          0.004 ns  (limit 0.150) at slow
    PASS insertion_delay            2.427 ns  (limit 5.1) at slow
    PASS skew                       0.489 ns  (limit 0.60) at slow over 15789 registers and 14 SRAM clock pins
    PASS hold_buffer_share          1.258 %   (limit 10.0) 2435 cells, 31206 of 2481555 um2
    FLAT TIMING PASS
    SCAN SHIFT PASS
    FOUR STATE PASS
    ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.160, margin 84.0% of the limit
    ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.452, margin 54.8% of the limit
    ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
    SURVIVOR PROOFS PASS
    spare_report road_engine: PASS (0 faults, 1 s)
    spare_report roif_top: PASS (0 faults, 4 s)

Each sign-off's figures equal those of the recording runs. The survivors of
the release's draw: engine 7, 12, 21 and control 98, top 2, 5, 12 and
control 91. Top survivor 2 is not equivalent (as in release 1.5) and top
control 91 is caught by the directed bench, which a release does not count;
neither has a proof case. The others are proved by ``make prove-survivors``.

Not run: the kit's density and extra DRC rules, electromigration at 137 MHz
(lower currents than at 160 MHz), the synchronizer MTBF (the synchronizers
are those of release 1.5), and the CI floorplan check on the spares, which
the plan gives to CI and CI does not reach: the spare report holds the
counts, the reach and the keep-outs of the clock leaves and groups on every
``make signoff``, and the keep-outs of the RoI band and the trunk are kept by
the stage itself and not checked apart.
