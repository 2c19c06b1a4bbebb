Extraction correlation and the top's repair margins
===================================================

The top's repair on the routes aimed at 0.7 ns of setup slack and kept 15%
of the slew and load limits in hand, because sign-off had once read the
merger's output paths 0.65 ns later than the flow. We traced that gap to
two causes, corrected the flow so that its figures follow sign-off's, set
the repair margins from what remained, and took out the placement buffers
that the settled placement no longer needs.

Cause
-----

Both sides extract with the same rules file, and the two extractions of the
release 1.0 top agree on each net to a few per cent (sign-off's OpenRCX
reads 2 to 3% less capacitance than the router's own extractor). Sign-off
then times the slow corner with the capacitance scaled to 1.12 times nominal
and the fast corner with 0.88 (the ``*C_UNIT`` of its SPEF files), one corner
a session. The flow read its nominal SPEF once, for both corners. Read with
sign-off's slow SPEF in the flow's own session, the worst 1,000 sign-off
endpoints came within 0.03 ns (two scan outputs read 0.2 ns late), so the
corner scaling is the whole of the final gap.

Before routing the gap was far larger. ``flow/common/rc.tcl`` took wire
values from the technology LEF, which gives the metals an edge capacitance
and nothing else. On the release 1.0 routed top, the placement estimate put
each net at a median 0.50 of its extracted capacitance and the global-route
estimate at 0.56, and read the worst 100 sign-off endpoints 0.64 and 0.53 ns
early on average (1.3 ns at most). The repairs behind the tree therefore saw
slack that the routes took away, and the route stage found its merger paths
0.3 to 0.4 ns short of the old margin.

What is left shows on paths where a gate of 1x drives a long wire. On the
first build of this work the worst sign-off endpoint,
``u_merger.port_data_q[22]``, passed through an ``sg13g2_a22oi_1`` loaded
with 154 fF (edge 1.98 ns, 1.59 ns of delay) and a ``sg13g2_nand4_1`` with
72 fF. The router's extraction gives that net 5% less capacitance than
sign-off's, which made the flow 0.12 ns optimistic there.

Correction
----------

* The final reports of both levels and the top's route stage read the nominal
  SPEF through copies whose capacitance unit is 1.12 pF at slow and 0.88 pF
  at fast, for every scene of the corner. A scene of the shift mode gets no
  parasitics from its corner's file, so each scene reads its copy.
* The top's repairs behind the tree (stages 9 to 11) estimate wires with the
  platform's fitted capacitance per layer, scaled per corner in the same way,
  and with the LEF's resistance, whose via values sign-off uses too.
  Placement and the clock trees of both levels keep the LEF's values. With
  fitted values in every stage, the engine's tree grew by 47 buffers and
  0.06 ns, and the top then needed 170 more balance buffers, so that was
  taken back.
* The final reports list every endpoint's setup slack at slow
  (``reports/final_endpoints_slow.rpt``), and ``scripts/slack_correlation.py``
  sets it against sign-off's ``sta.tsv``.

Correlation
-----------

The flow's and sign-off's setup slack at slow on sign-off's worst 100
endpoints, in ns. A positive difference means the flow was optimistic.
Release 1.0 is timed from its final databases with the reading of its own
final report (its report held no endpoint list), against the release 1.0
sign-off runs. The engine after the correction is the same layout, which
this work's build reproduced bit for bit (the same DEF), read the new way.
The top after the correction is this work's build against its sign-off
slack run (``build/so-check``). Each table was made by
``scripts/slack_correlation.py``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Level and reading
     - Worst, flow
     - Worst, sign-off
     - Mean
     - Median
     - Least
     - Most
   * - Top, release 1.0
     - +0.777
     - +0.713
     - +0.084
     - +0.064
     - +0.004
     - +0.204
   * - Top, this work
     - +0.541
     - +0.576
     - -0.022
     - -0.013
     - -0.112
     - +0.010
   * - Engine, release 1.0
     - +1.018
     - +0.877
     - +0.063
     - +0.009
     - +0.007
     - +0.282
   * - Engine, corrected reading
     - +0.791
     - +0.877
     - -0.020
     - +0.002
     - -0.088
     - +0.004

The worst ten rows of the top, release 1.0 and this work::

   rank   flow ns  sign-off ns  flow - sign-off  endpoint
      1     0.802        0.713           +0.089  u_dispatch.u_input.in_data_q[39]$_DFF_P_/D
      2     0.777        0.713           +0.064  u_banks.g_engine[3].u_queue.count[3]$_DFF_PP0_/D
      3     0.808        0.714           +0.094  u_dispatch.u_input.in_data_q[41]$_DFF_P_/D
      4     0.805        0.718           +0.087  u_dispatch.u_input.in_data_q[40]$_DFF_P_/D
      5     0.807        0.732           +0.075  u_banks.g_engine[2].u_queue.count[3]$_DFF_PP0_/D
      6     0.829        0.744           +0.085  u_dispatch.u_input.in_data_q[33]$_DFF_P_/D
      7     0.837        0.753           +0.084  u_dispatch.u_input.in_data_q[47]$_DFF_P_/D
      8     0.836        0.775           +0.061  u_dispatch.u_input.in_data_q[24]$_DFF_P_/D
      9     0.994        0.810           +0.184  u_banks.g_bank[5].u_arbiter.bank_addr[3]$_DFF_P_/D
     10     0.874        0.810           +0.063  u_dispatch.u_input.in_data_q[34]$_DFF_P_/D

   rank   flow ns  sign-off ns  flow - sign-off  endpoint
      1     0.541        0.576           -0.034  u_dispatch.u_input.in_data_q[37]$_DFF_P_/D
      2     0.595        0.592           +0.002  u_merger.capture_q[11]$_DFF_P_/D
      3     0.585        0.598           -0.013  u_dispatch.u_input.in_data_q[40]$_DFF_P_/D
      4     0.658        0.648           +0.010  u_merger.capture_q[13]$_DFF_P_/D
      5     0.638        0.649           -0.011  u_dispatch.u_input.in_data_q[28]$_DFF_P_/D
      6     0.631        0.649           -0.018  u_dispatch.u_input.in_data_q[34]$_DFF_P_/D
      7     0.641        0.661           -0.020  u_dispatch.u_input.in_data_q[47]$_DFF_P_/D
      8     0.659        0.663           -0.004  u_banks.g_bank[2].u_bank.return_data[23]$_DFF_P_/D
      9     0.633        0.665           -0.032  u_dispatch.u_input.in_data_q[39]$_DFF_P_/D
     10     0.663        0.675           -0.012  u_dispatch.u_input.in_data_q[44]$_DFF_P_/D

Hold at fast follows as closely: the final report reads +0.103 ns where
sign-off reads +0.107 ns.

Margins
-------

The repair on the routes extracts for itself at nominal capacitance, which
the scaling above does not reach. On the worst 1,000 endpoints of release
1.0, sign-off read up to 0.30 ns later than that nominal figure, so
``route_setup_margin`` is the 0.15 ns held at sign-off plus 0.30 ns, 0.45 ns.
``route_limit_margin`` is 12%, for loads that sign-off reads 12% higher at
slow. ``hold_margin`` is 0.08 ns, the 0.05 ns held at sign-off and 0.03 ns
for the routes' changes after the last hold repair. ``setup_margin`` stays at
0.05 ns, since the estimates behind the tree now read the worst endpoints a
little late rather than early.

In this build the route stage read +0.644 ns on its own extraction and made
no setup repair. Its hold repair still added 800 buffers at 25 endpoints
below 0.08 ns and ended at +0.112 ns, so it pads beyond its target.

Placed cells
------------

Stage 9 now takes out the ``rebuffer`` cells that timing-driven placement
added on a spread-out placement (7,682 of them), keeps the 50 on ports' nets,
and lets ``repair_design`` and ``repair_timing`` put back what is needed.
Placed cells of the top by group, from ``scripts/cell_groups.py`` on
``12_fill.def``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Release 1.0
     - This work
   * - Flops
     - 3,855
     - 3,855
   * - Logic
     - 8,238
     - 8,481
   * - Repair buffers (``rebuffer*``)
     - 8,791
     - 1,790
   * - Slew, length and port buffers (``load_slew*``, ``max_length*``, ports, SRAM inputs)
     - 268
     - 2,007
   * - Hold buffers
     - 1,904
     - 1,597
   * - Clock tree
     - 903
     - 903
   * - Balance chains (``clock_delay*``)
     - 354
     - 354
   * - Antenna diodes
     - 1,622
     - 1,865
   * - Placed, without fill
     - 25,935
     - 20,852
   * - Fill
     - 56,622
     - 55,997

Results
-------

``signoff run signoff/roif_top.toml --only slack,electrical,clocks,power
--out build/so-check -j 4`` passed all four groups::

   PASS  power        4 of 4 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        48 of 48 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 204 s
   figures: power_mw=17.425 period_ns=7.3 setup_slack_ns=0.57593 hold_slack_ns=0.10667

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - This work
     - Held
   * - Sign-off setup at slow, top
     - +0.713 ns
     - +0.576 ns
     - +0.15 ns
   * - Sign-off hold, top
     - +0.114 ns
     - +0.107 ns
     - +0.05 ns
   * - Sign-off power of the top's own cells, typical
     - 17.58 mW
     - 17.43 mW
     -
   * - Flat setup at slow, hold at fast
     - +0.777, +0.099 ns
     - +0.662, +0.064 ns
     - 0, 0
   * - Failing engine-to-spine and spine-to-engine paths
     - 0
     - 0
     - 0
   * - Engine tap spread, insertion, skew
     - 6 ps, 2.142 ns, 0.544 ns
     - 12 ps, 2.156 ns, 0.530 ns
     - 150 ps, 5.1 ns, 0.7 ns
   * - Hold-buffer share
     - 1.43%
     - 1.34%
     - 10%

The engine's layout is release 1.0's, and its own slack and power run
(``--only slack,power``) gave 5.814 mW, setup +0.877 ns and hold +0.100 ns.
The top's power check counts an engine at its own run's figure only after a
whole engine run that passed, so this partial run gave 17.425 mW for the top
without its engines. With four engines at 5.814 mW the filler comes to
40.68 mW against 40.84 mW, a sum made here and not a sign-off figure.
``make check-floorplan-top check-floorplan-engine`` passed. The placement is
unchanged, so ``place_density`` stays at 0.55 and the north half of the
vertical arm has cells on 31% of its area.

Not run or not met
------------------

* No whole sign-off of either level was run, so DRC, LVS, antennas, IR drop,
  the levels check and the filler's ``power_mw`` with its engines are not
  judged for this layout. Electromigration (``make verify``) was not run.
* The repair on the routes still works on its own nominal extraction. Its
  margin covers the gap measured on release 1.0, not a gap measured on each
  layout.
* The hold repair on the routes pads beyond its margin (800 buffers for 25
  endpoints). Asking it for missed ends only needs an option of the router,
  which was not tried.
* ``place_density`` was not revisited: the buffers it cost at placement are
  now taken out behind the tree, and a new density would need a new
  placement and floorplan check.
* The flat timing, clock figures and the engine's hand-off views still read
  nominal capacitance. Flat hold at fast fell from +0.099 to +0.064 ns.
* The detailed route step runs on eight threads (``route_threads``), as in
  release 1.0.
* The release 1.0 endpoint lists were made outside the flow, by timing the
  release 1.0 final databases as their final report did.
