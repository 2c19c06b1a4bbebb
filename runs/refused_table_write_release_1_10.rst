Refused table write and release 1.10
====================================

Release 1.9's engine carried out a pattern table write that it had refused
when its reset fell in the cycle after the write was sampled. Release 1.10
mends this in the RTL and lays out both levels again.

Cause
-----

The table's ``cfg`` access was ``table_cfg_go = table_cfg_q && engine_idle``.
``table_cfg_q`` takes the reset on a ``clk`` edge only, but ``engine_idle`` is
formed from the slot, fetch, buffer and record registers, which the
asynchronous reset clears at once. A busy engine that sampled a write on edge
k had ``table_cfg_q`` high and ``engine_idle`` low. When ``rst_n`` fell before
edge k + 1, the idle term rose between edges, ``A_MEN``, ``A_WEN`` and the
address select moved inside the macro's setup window, and edge k + 1 wrote
the refused data. The reset timing check left the idle term out, on the rule
that ``table_cfg_q`` is high only on a drained engine. That rule holds for the
register file, but not for the engine's port, where a ``cfg_valid`` may meet a
busy engine. A reset with the clock stopped did the same on the first edge
after it.

Mend
----

``table_cfg_go`` now takes ``table_idle``, the table's copy of the idle term
(2bc0513). It is made of ``table_roi_q``, a copy of ``roi_valid_q``, and
``table_busy_q`` in the fetch unit, which loads on every edge what the slot,
fetch, buffer and open-record registers load. Both take the reset on a
``clk`` edge, like ``table_hit_q`` and ``table_cfg_q``. An assertion in the
fetch unit holds ``table_idle`` equal to ``engine_idle`` on every edge but the
first after a reset. A first version with a copy of each idle register failed
the engine's sign-off bench (``resets``): the copy of ``fetch_active`` sits
behind the fetch unit's clock gate and kept its value through a reset with the
clock stopped, so the engine refused every table access until the next fetch.

The engine table reset bench (8b76521) drives one engine at its ports: a
busy engine samples a write, and ``rst_n`` falls 0 to 2 edges later at several
points of the cycle. On the sources of 29406b0 it failed at 7.30 and 6.25 ns
with 220 read-backs of an entry that took the refused write and 379 table
pin moves between edges. On the mended sources it passes. The reset timing
check (95dded7) now judges every engine register's clear. On release 1.9's
flat views it fails at both corners with ten paths each, for example::

    FAIL rst_n reaches u_engine1/u_lookup.u_table.u_macro/A_WEN through an engine register's clear

Engine clock power
------------------

``make all`` on 95dded7 laid both levels out again. The engine drew 3.300 mW
at 137 MHz in sign-off's power check (release 1.9: 3.204 mW), and the top
counts its four engines at that figure, so the top would have read
21.888 mW against its limit of 21.7 mW. Sign-off's instance table put all of
the difference in the ungated part of the engine's clock tree, which toggles
every cycle and is built out to the latest branch behind a clock gate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Engine layout
     - Ungated tree
     - Gated trees
     - Engine at 137 MHz
   * - Release 1.9
     - 26 cells, 0.372 mW
     - 0.301 mW
     - 3.204 mW
   * - 95dded7, the flow of 1.9
     - 35 cells, 0.481 mW
     - 0.282 mW
     - 3.300 mW
   * - Trial: tree cells up to ``buf_8``
     - 47 cells, 0.484 mW
     - 0.277 mW
     - 3.297 mW
   * - Trial: branch roots on ``buf_16``
     -
     -
     - 3.258 mW
   * - Both, taken (2d62dcb)
     - 23 cells, 0.337 mW
     - 0.311 mW
     - 3.192 mW

With every branch rooted on a ``buf_16`` the gated branches arrive early and
the ungated tree needs fewer levels. The cells below the roots stop at
``buf_8``. The engine's flow report reads +0.256 ns of setup at slow and
+0.105 ns of hold at fast. Each trial was one run of the engine's stages from
synthesis to fill in a folder of its own, and each has the same placement.

The layout of the top changes with the engine's views. Its first layout, on
the flow of 1.9, read +0.086 ns of setup at 160 MHz and +0.051 ns of hold in
sign-off's slack check; the layout of the release reads +0.187 ns and
+0.034 ns.

Whole runs
----------

``make all THREADS=8`` on 2d62dcb built both levels in the main build, and
whole ``--record`` runs signed them off, one at a time:

.. code-block:: text

    SIGNOFF PASS road_engine_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS road_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roif_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS roif_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Their rows in ``runs/signoff.csv`` were committed at 1db395a.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.10
     - 1.9
   * - Top's power at typical, 160 / 137 MHz
     - 24.558 / 21.403 mW (limits 25.4 / 21.7)
     - 24.621 / 21.460 mW
   * - Engine's power, 160 / 137 MHz
     - 3.728 / 3.192 mW
     - 3.742 / 3.204 mW
   * - Setup at slow at 160 MHz, engine / top
     - +0.255 / +0.187 ns
     - +0.153 / +0.152 ns
   * - Hold, worst mode and corner, engine / top
     - +0.096 / +0.034 ns
     - +0.099 / +0.068 ns
   * - Flat setup / hold, slow and fast
     - +0.153 / +0.156, +0.830 / +0.033 ns
     - +0.089 / +0.211, +0.805 / +0.064 ns
   * - Flat skew, insertion delay, engine tap spread
     - 0.582 / 2.544 ns, 5 ps
     - 0.495 / 2.447 ns, 21 ps
   * - Placed cells, engine / top
     - 13,468 / 23,641
     - 13,510 / 23,042
   * - Mutants caught, engine all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20

The top's hold sits on the RoI data inputs into
``u_dispatch.u_input.in_data_q``, whose hold pads the flow trimmed against its
own reading (+0.056 ns at worst at fast in its final report). Sign-off's
fast session takes ``u_dispatch.u_input.g_entry[0].entry_q[23]`` as the port
budgets' reference register, 0.06 ns ahead of the capture register::

    hold/func/fast_1p32V_m40C 0.034031 ns (at least 0), roi_in_data[27] to u_dispatch.u_input.in_data_q[27]$_DFF_P_/D

The engine draw changed: survivor 105 (``issue_last`` stuck at 1 in the new
``busy_next``) is new and has no proof case. A running fetch always has its
buffer claimed, so the fetch term never decides the copy, and no bench can
catch the mutant. The engine table reset bench also passes with the slot or
the fetch term taken out (``tests/table_reset/README.rst``). The other
survivors, 12, 21, 92, 93 and 101, are the cases that ``make prove-survivors``
proves, which passed on 2bc0513 (293 s).

Release run
-----------

``make release THREADS=8`` on a clean clone of 1db395a, with an empty build
folder, ran from 10:35 to 12:12 UTC and exited 0. Its final DEFs of both
levels equal those of the main build (compared without their header lines),
and every sign-off passed with the release bars, the record check among them:

.. code-block:: text

    SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the engine's mutants count 28 of 30 and 16 of 20 by its
own bench, the top's 27 of 30 and 19 of 20. The project's checks in the same
run:

.. code-block:: text

    PASS engine_tap_spread          0.005 ns  (limit 0.150) at slow
    PASS insertion_delay            2.544 ns  (limit 5.1) at slow, latest u_banks.g_bank[4].u_arbiter.bank_wdata[30]$_DFF_P_/CLK
    PASS skew                       0.582 ns  (limit 0.60) at slow over 15805 registers and 14 SRAM clock pins
    PASS hold_buffer_share          1.306 %   (limit 10.0) 2683 cells, 32543 of 2492472 um2
    slow   setup       0.153        0.000        0
    slow   hold        0.156        0.000        0
    fast   setup       0.830        0.000        0
    fast   hold        0.033        0.000        0
      table-side registers into the tables: setup 3.143 ns, u_engine3/u_fetch.table_busy_q$_SDFF_PP0_/Q -> u_engine3/u_lookup.u_table.u_macro/A_ADDR[7]
    PASS reset into the pattern tables at slow
      table-side registers into the tables: hold 0.144 ns, u_engine2/cfg_wdata_q[48]$_DFF_P_/Q -> u_engine2/u_lookup.u_table.u_macro/A_DIN[48]
    PASS reset into the pattern tables at fast
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    FOUR STATE PASS
    ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.218, margin 78.2% of the limit
    ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.380, margin 62.0% of the limit
    ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
    SURVIVOR PROOFS PASS
    spare_report road_engine: OPEN (16 faults held open under spare_report:road_engine:leaf, spare_report:road_engine:reach, 7 s)
    spare_report roif_top: OPEN (18 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 18 s)
    wrong_table_idle_async at 7.30 ns: caught, 221 lines with 'took the refused write'
    wrong_table_idle_async at 6.25 ns: caught, 221 lines with 'took the refused write'
    test-table-reset: the sources pass, every wrong source fails for its reason

Not run: the table reset benches at gate level or in scan mode, the kit's
density and extra DRC rules, electromigration at 137 MHz and the synchronizer
MTBF (the synchronizers are unchanged).
