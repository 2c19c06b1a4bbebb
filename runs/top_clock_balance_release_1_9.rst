Top clock balance and release 1.9
=================================

Release 1.8's top drew 21.720 mW at 137 MHz on the sustained workload in its
whole sign-off run, over the limit of 21.7 mW, so release 1.8 was not signed
off with the release bars (Table reset and release 1.8). Release 1.9 mends the
cause in the top's clock tree stage and lays the top out again from its trees
on. RTL, netlists, the engine's layout and the top's floorplan and placement
up to the trees are release 1.8's.

Cause
-----

The clock tree stage brings every group of registers below a tap or a clock
gate up to the latest group, with chains of ``sg13g2_buf_1``. In release 1.8
its log read::

    [INFO FLW-0088] clock groups arrive at 0.892 to 2.424 ns at slow, the engines' registers at 1.839 ns: all go to 2.424 ns

and ``clock_groups_before.rpt`` showed one group alone at the top of the
list: the RoI skid's entry 0 (48 registers behind one gate) at 2.424 ns, with
the next at 2.110 ns. The balance then took 1,335 chain buffers.

A session of the router on release 1.8's ``8_clock_tree.odb``, with the
stage's views, constraints and fitted wire values, traced that group's tree.
The gate stands at (618, 779) um among its registers (x 272 to 610, y 673 to
782), but the tree builder's root buffer stood at (445, 941), above bank 2,
and its six leaf buffers at x 265 and 627 um, just outside the two side edges
of the skid's placement box (x 271.68 to 626.68, y 655.30 to 805.30). The
builder's own line for that net gave 0.92 ns where entry 1's tree took
0.50 ns::

    [INFO CTS-0901]  Latency 922.1 - 942.5 ps, skew 20.4 ps, largest slew at a register 94.8 ps, wire 2772 um

The box is a placement region made for global placement. Though its type lets
other cells share it, the legalizer kept every cell outside its group out of
it, so the tree buffers of the skid's own gates could not stand among their
registers. The other three entries' groups arrived at 1.87 to 2.06 ns; their
trees were not traced.

Mend
----

``flow/roif_top/8_clock_tree.tcl`` takes the skid's group and region off the
database before it builds the trees, and stops if they are missing. The spare
stage, which kept out of every region, now keeps out of the skid's box by the
settings (``roi_skid_area`` in ``flow/roif_top/settings.tcl``, which global
placement uses too), so the spares stand where they stood. Global placement
and every stage up to the trunk gave the same results as in release 1.8
(``place_slack.rpt`` equal).

With the box gone the skid's trees took 1.95 to 1.99 ns before balance, the
latest group became a queue pointer gate of the writer at 2.110 ns, and::

    [INFO FLW-0088] clock groups arrive at 0.892 to 2.110 ns at slow, the engines' registers at 1.839 ns: all go to 2.110 ns
    [INFO FLW-0087] engine tap spread at slow 0.017 ns, 772 buffers of delay

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (``make all`` and the project's checks in the main build)
     - 1.9 (e03c582)
     - 1.8 (b2743c2)
   * - Balance aim at slow
     - 2.110 ns
     - 2.424 ns
   * - Chain buffers
     - 772
     - 1,335
   * - Flow's setup / hold at global route, slow / fast
     - +0.103 / +0.063 ns
     - -0.001 / +0.087 ns
   * - Flow's setup / hold after routing, slow / fast
     - +0.127 / +0.062 ns
     - +0.048 / +0.078 ns
   * - Flat skew, insertion delay, engine tap spread
     - 0.495 / 2.447 ns, 21 ps
     - 0.583 / 2.861 ns, 17 ps
   * - Flat setup / hold, slow and fast
     - +0.089 / +0.211, +0.805 / +0.064 ns
     - +0.017 / +0.233, +0.775 / +0.078 ns
   * - Hold-buffer share
     - 1.16%
     - 1.35%
   * - Global route overflow report, entries
     - 338
     - 443

Spares in the skid's box, a trial
---------------------------------

With the box gone, the spare reach could be mended by letting groups into it.
A trial ran the spare stage without the box as a keep-out on e03c582's
``9_clock_repair.odb``, then routing and the final report, in a folder of its
own. Groups g11, g12 and g19 then stood in the box. The flow's final timing
read +0.130 ns of setup at slow and +0.062 ns of hold at fast, but the spare
report still read 179.2 um along x plus y (``sdfrbpq``), over 150 um, and 7
spare flops over 150 um from a leaf with room, one more than without. Sign-off
was not run on it. It was not taken: the reach stays open either way, and
release 1.8's trial with spares in the box had failed the queue's read path
and the SRAM pin slew at sign-off.

Whole runs
----------

``make all THREADS=8`` built the top of e03c582 in the main build (the
engine's stages were up to date from b2743c2 and did not run), and whole
``--record`` runs signed off the top, one at a time:

.. code-block:: text

    SIGNOFF PASS roif_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS roif_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Their rows in ``runs/signoff.csv`` were committed at 44efa8d. The engine's
rows stand from b2743c2, whose engine layout release 1.9 keeps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.9
     - 1.8
   * - Top's power at typical, 160 / 137 MHz
     - 24.621 / 21.460 mW (limits 25.4 / 21.7)
     - 24.921 / 21.720 mW
   * - Top's clock power, 160 / 137 MHz
     - 3.947 / 3.417 mW
     - 4.184 / 3.623 mW
   * - Top's setup at slow, 160 / 137 MHz
     - +0.152 / +1.202 ns
     - +0.061 / +1.111 ns
   * - Top's hold, worst mode and corner
     - +0.068 ns
     - +0.080 ns
   * - Top's placed cells, cell area
     - 23,042, 433,261 um2
     - 24,320, 443,017 um2
   * - Top's static IR drop, 160 MHz
     - 0.126%
     - 0.131%
   * - Mutants, top, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The top's setup at 160 MHz is now over the +0.073 ns that the plan keeps and
over the +0.15 ns that it aims at. Hold fell by 12 ps, on an input port into
the hit writer whose reference register and capture register hang on
different leaves of one gated tree.

Release run
-----------

``make release THREADS=8`` on a clean clone of 44efa8d, with an empty build
folder, ran from 04:53 to 06:27 UTC and exited 0. Its final DEFs of both
levels equal those of the main build (compared without their header lines),
and every sign-off passed with the release bars, the record check among them:

.. code-block:: text

    SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the top's mutants count by its own bench alone: 27 of 30
and 19 of 20 (95%, at least 70%); the engine's 28 of 30 and 17 of 20. The
project's checks in the same run:

.. code-block:: text

    12 integration SDC files checked
    PASS engine_tap_spread          0.021 ns  (limit 0.150) at slow
    PASS insertion_delay            2.447 ns  (limit 5.1) at slow, latest u_banks.g_bank[4].u_arbiter.turn[2]$_DFFE_PP0P_/CLK
    PASS skew                       0.495 ns  (limit 0.60) at slow over 15797 registers and 14 SRAM clock pins
    PASS hold_buffer_share          1.162 %   (limit 10.0) 2302 cells, 28911 of 2487453 um2
    slow   setup       0.089        0.000        0
    slow   hold        0.211        0.000        0
    FLAT TIMING PASS
    fast   setup       0.805        0.000        0
    fast   hold        0.064        0.000        0
    FLAT TIMING PASS
      table-side registers into the tables: setup 3.113 ns, u_engine0/table_cfg_q$_SDFF_PP0_/Q -> u_engine0/u_lookup.u_table.u_macro/A_ADDR[1]
    PASS reset into the pattern tables at slow
      table-side registers into the tables: hold 0.146 ns, u_engine1/cfg_wdata_q[30]$_DFF_P_/Q -> u_engine1/u_lookup.u_table.u_macro/A_DIN[30]
    PASS reset into the pattern tables at fast
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    FOUR STATE PASS
    ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.324, margin 67.6% of the limit
    ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.304, margin 69.6% of the limit
    ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
    SURVIVOR PROOFS PASS
    spare_report road_engine: OPEN (15 faults held open under spare_report:road_engine:leaf, spare_report:road_engine:reach, 4 s)
    spare_report roif_top: OPEN (17 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 13 s)
    test-table-reset: the sources pass, every wrong source fails for its reason

The hand-off clock check's five wrong copies failed as they must. CI,
``.ci/run`` with an empty ``HOME`` on a clean clone of 44efa8d, passed in
1,167 s, beside the release run.

Not run, and open
-----------------

* The top's spare reach (248.0 um along x plus y, 190.6 um per axis) and the
  spare flops over 150 um from a leaf with room (5 in the engine, 6 at the
  top) stand open in ``signoff/project_pending``, as does the engine's reach
  of 166.9 um.
* The engine's setup at 160 MHz is +0.153 ns, 3 ps over its +0.15 ns; its
  layout is release 1.8's.
* The top's hold is +0.068 ns at fast, 12 ps less than release 1.8's, on
  ``hit_a_data[18]`` into the hit writer.
* The trees of the skid's entries 1 to 3 in release 1.8 were not traced;
  nor was sign-off run on the trial with spares in the box.
* ``REVISION`` reads ``0x02`` in releases 1.8 and 1.9.
* As in release 1.8: the reset timing check's idle-term rule rests on a bench
  assertion, the lookup's survivor proof assumes the copies equal the valids,
  a reset with the clock stopped is covered by neither, and the top's
  survivor 2 has no proof. Not run: the table reset bench at gate level or in
  scan mode, the kit's density and extra DRC rules, electromigration at
  137 MHz, and the synchronizer MTBF.
