Table reset and release 1.8
===========================

Release 1.8 mends two defects of release 1.7. A core reset that fell between
``clk`` edges while an engine read its pattern table, or wrote an entry,
moved the table macro's inputs inside its setup and hold windows, so an entry
could be lost, against the interface's rule that the tables are kept through
both resets. And the 137 MHz integration constraints of both levels held the
virtual clock ``clk_io`` at the build's 6.25 ns while ``clk`` was at 7.30 ns.
The first mend needs the engine to change, so release 1.8 is a new layout of
both levels, with release 1.7's function and the top's ports in their places.

Defect and tests
----------------

The table reset bench (``tests/table_reset``) was written first and run on
release 1.7's sources (``build/eco2/src`` at e7618b7, the bench patched for
``REVISION`` ``0x01``). It watches ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``
and ``A_DIN`` of all four tables and failed with 100 moves between edges: 12 in
each of the six read resets and 14 in each of the two write resets, none at
the ring reset::

    ERROR: tests/table_reset/table_reset_tb.sv:73: engine 0 A_MEN moved to 0 at 2708406.150 ns, between clk edges (last rising edge 2708405.850 ns, 0.300 ns before)
    table_reset: FAIL (exit 1) on build/eco2/src in 16 s

``scripts/reset_timing.tcl`` times the flat design with the clear arcs, which
OpenSTA leaves out by default. On release 1.7's flat views it found ``rst_n``
reaching the tables through the engines' registers at both corners::

    FAIL rst_n reaches u_engine1/u_lookup.u_table.u_macro/A_ADDR[4] through an engine register's clear

The functional constraints time ``rst_n`` as an input on ``clk``, so no check
had seen these paths.

The hand-off check (``scripts/check_handoff_clocks.sh``) loads each
integration SDC on its level's netlist in ``sta``. On release 1.7's hand-off it
failed all nine ``137mhz`` files (engine, top and the ECO's top)::

    FAIL road_engine_137mhz_slow.sdc: clk 7.300 ns, clk_io 6.250 ns

The cause was ``flow/common/handoff.tcl``, which wrote each ``*_io`` clock with
the session's period. It now takes the period as the constraints write it
(``$core_period``), so that it follows the grade in each file.

Three mends of the tables
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mend
     - Where
     - Result
   * - The engines' reset copy in ``reset_control`` takes ``core_rst_n`` on
       its D pin with no clear, as a metal-only ECO 3 on release 1.7's top
       (the copy's D and ``RESET_B`` trade nets, five nets routed again)
     - Top, metal only
     - Table reset bench and reset timing passed, and every sign-off check of
       ``roif_top_160_eco3`` but gatesim (0 of 24). From random and all-ones
       starts the engines' reset waits for a ``clk`` edge, and their
       assertions fire on the first one. Also a one-flop synchronizer, with a
       reset disturbing a table about once in 5e6 at 160 MHz.
   * - ``hit_valid_q`` and ``cfg_valid_q`` take the reset on an edge, the
       payload registers none
     - Engine
     - The locked engine bench's power-on reset with the clock stopped
       leaves ``cfg_valid_q`` as it started, and gatesim failed
       (``cfg_done 1, wanted 0`` at edge 3).
   * - The table takes its enable, write and address select from copies of
       the two valids that take the reset on an edge, and its address and
       data from payload registers with no reset. The engine's logic keeps the
       cleared valids.
     - Engine
     - Released. The bench and the reset timing pass, and so does the
       engine's stopped-clock reset.

The reset timing check leaves out the registers behind the engine's idle
term, which reach the table only through the AND with ``table_cfg_q``; the
table reset bench asserts that ``table_cfg_q`` is high only on an idle engine,
and seen failing on a register file that sends a table command to a busy
engine. The table-side registers have +3.113 ns of setup into the tables
at slow, so a register that a falling reset makes metastable has that long to
resolve (specification, Pattern tables through a reset).

The new layout
--------------

Synthesis and layout ran from the new sources with the flow of release 1.7.
Four things of that first layout were mended in the flow, each from a report:

* The pin placer moved 208 of the top's 250 signal ports for the new netlist.
  The die's integration routes to them, so the floorplan places each port
  from ``flow/roif_top/pin_places.tcl``, written by ``scripts/pin_places.py``
  from release 1.7's final DEF. The ports, their layers and shapes then equal
  release 1.7's.
* The ring clock's port net drove 9 leaf buffers (sign-off's fanout limit is
  8). The top's split of clock nets over 8 loads now takes that net too.
* The spare stage stopped with ``ODB-0360`` where a clock leaf's first aim
  left it too far and the second aim moved the fixed cell. The cell is now
  set movable before it is placed again.
* Flat skew read 0.841 ns. The RoI skid's entries had spread up the vertical
  arm (one entry's registers over 900 x 740 um, against 390 x 90 um in
  release 1.6), and their gated trees set the top's balance at 2.433 ns. The
  skid is now held beside the descriptor queue's SRAM. With that, skew read
  0.922 ns, from the engine: the tree builder had put a ``buf_1`` ahead of the
  bin gate, whose registers then came 0.56 ns after the mean, which also
  failed the engine's port skew check (0.565 ns against 0.5 ns). Tree buffers
  ahead of the engine's clock gates now take at least a ``buf_4``, and flat
  skew read 0.548 ns.
* The skid's box then left the channel between the queue's SRAM and the bank
  above it with cells on 19% of it, and the floorplan check in CI failed (25%
  at least). The box now spans that channel and takes the read mux that the
  skid drives, two cells deep: 26%, with flat skew 0.583 ns and the RoI
  port's setup at 160 MHz at +0.061 ns.
* The spare stage keeps out of every placement region, so no group stands in
  the skid's box, and the top's spare reach grew to 254.6 um along x plus y
  and 205.2 um per axis. A run that let spares into the box took sites from
  the descriptor queue's read path (setup -0.055 ns at 160 MHz) and put three
  bank SRAM test pins over the slew limit, so it was dropped and the reach
  stands open.

Each trial was judged by sign-off's slack, electrical and clock checks
(``--only``) at 160 MHz and the project's clock figures before the whole runs:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Top setup (ns)
     - Top hold (ns)
     - Flat skew (ns)
     - Fails
   * - Release 1.7
     - +0.161
     - +0.070
     - 0.489
     -
   * - New sources, ports by the pin placer
     - +0.114
     - +0.072
     -
     - ring clock fanout 9, 208 ports moved
   * - Ports kept, first engine mend
     - +0.088
     - +0.072
     - 0.510
     - engine gatesim
   * - Ports kept, copies in the engine
     - +0.095
     - +0.084
     - 0.841
     - skew
   * - With the skid's first box
     - +0.100
     - +0.081
     - 0.922
     - skew, SRAM pin slew
   * - With the gate buffers
     - +0.107
     - +0.060
     - 0.548
     - channel fill 19%
   * - Released: the box over the channel
     - +0.061
     - +0.080
     - 0.583
     -
   * - Spares in the box
     - -0.055
     - +0.079
     - 0.552
     - setup, SRAM pin slew

Figures
-------

Whole ``--record`` runs on b2743c2's layout, against release 1.7's release
run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.8
     - 1.7
   * - Verdicts: road_engine_160, road_engine, roif_top_160, roif_top
     - PASS, PASS, PASS, FAIL (power goal)
     - PASS, PASS, PASS, PASS (the ECO's top)
   * - Top's power at typical, 160 / 137 MHz
     - 24.921 / 21.720 mW (limits 25.4 / 21.7)
     - 24.498 / 21.352 mW
   * - Top's clock power at 160 / 137 MHz
     - 4.184 / 3.623 mW
     -
   * - Engine's power, 160 / 137 MHz
     - 3.742 / 3.204 mW
     - 3.705 / 3.172 mW
   * - Setup at slow at 160 MHz, engine / top
     - +0.153 / +0.061 ns
     - +0.267 / +0.161 ns
   * - Hold, engine / top
     - +0.099 / +0.080 ns
     - +0.096 / +0.070 ns
   * - Flat skew, insertion delay
     - 0.583 / 2.861 ns
     - 0.489 / 2.427 ns
   * - Mutants, engine / top, all and control
     - 28/30, 17/20; 27/30, 20/20
     - 27/30, 19/20; 28/30, 18/20
   * - Placed cells, both levels
     - 78,360
     - 76,812

The top at 137 MHz misses its power goal by 0.020 mW. The balance delay that
the tree adds follows the latest group of the top, 2.42 ns against release
1.6's 2.11 ns, and its chains of ``buf_1`` switch in every cycle. That was not
mended in this release, for lack of time for another layout and its whole
runs.

Runs
----

``make all THREADS=8`` built both levels from b2743c2's sources in the main
build, and whole ``--record`` runs signed them off one at a time:

.. code-block:: text

    SIGNOFF PASS road_engine_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS road_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roif_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL roif_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record
            fail power_mw: 21.72 (at most 21.7)

A release run (``make release THREADS=8`` on a clean clone of b2743c2) was
started and stopped during the top's layout, since its 137 MHz sign-off
cannot pass the release bars with the power goal missed, and it would not have
ended before this record was due. The project's checks ran on the main
build's layout instead, all of which passed but the spare report, which
holds its misses open:

.. code-block:: text

    SCAN SHIFT PASS (engine and top, all 21 chains)
    FOUR STATE PASS
    FLAT TIMING PASS (slow: setup +0.017, hold +0.233 ns; fast: setup +0.775, hold +0.078 ns)
    PASS skew                       0.583 ns  (limit 0.60) at slow over 15797 registers and 14 SRAM clock pins
    PASS reset into the pattern tables at slow
    PASS reset into the pattern tables at fast
    test-table-reset: the sources pass, every wrong source fails for its reason
    ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.324, margin 67.6% of the limit
    ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.301, margin 69.9% of the limit
    SURVIVOR PROOFS PASS
    spare_report road_engine: OPEN (15 faults held open under spare_report:road_engine:leaf, spare_report:road_engine:reach, 4 s)
    spare_report roif_top: OPEN (17 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 14 s)

The hand-off clock check passed on all 12 integration SDC files of
``road_engine`` and ``roif_top``, and its five wrong copies failed as they
must. The kit's antenna deck, read strictly on the merged top GDS, gave::

    ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read

CI, ``.ci/run`` with an empty ``HOME`` on a clean clone of b2743c2, passed in
17 minutes, beside the release run, with the table reset bench and its two
wrong sources, the top's bench on its eight wrong sources and the floorplan
check in it.

Not run, and open
-----------------

* The top's RoI port has +0.061 ns of setup at 160 MHz at sign-off, against
  release 1.7's +0.161 ns and the +0.073 ns that the plan keeps from release
  1.5. Sign-off passes. The path is ``roi_in_data`` into ``in_data_q``, whose
  clock comes 0.36 ns before the reference register's, and the RoI band's
  balance chain was not tuned for this layout.
* The engine's setup at 160 MHz is +0.153 ns, 3 ps over its +0.15 ns.
* The top's spare reach is 254.6 um along x plus y and 205.2 um per axis,
  worse than release 1.7's 183.4 and 105.8 um, because no group stands in the
  RoI skid's box; 5 of the engine's and 6 of the top's spare flops lie over
  150 um from a leaf with room. These stand in ``signoff/project_pending``.
* The reset timing check leaves out the registers behind the engine's idle
  term, on the rule that ``table_cfg_q`` is high only on an idle engine, which
  the table reset bench asserts and no proof covers.
* After a reset with the clock stopped, the table's copies hold what they
  held, so the first edge may repeat an access in flight, or at power-on make
  one from the start values. No bench or proof covers that case; the survivor
  proof of the lookup takes the copies as equal to the valids on every edge.
* A falling reset can make ``table_hit_q``, ``table_cfg_q`` or a payload
  register metastable, with 3.113 ns to resolve at slow at 160 MHz: about
  2e-15 of a disturbed access for each reset at 160 MHz. The figure comes from
  release 1.5's fit of the flop, not from a run on these paths.
* The top's survivor 2 (a bit of engine 3's histogram stuck at 0) is still
  not equivalent and not caught by the top's bench.
* Not run: the table reset bench at gate level or in scan mode, the kit's
  density and extra DRC rules, electromigration at 137 MHz, and the
  synchronizer MTBF (the ring crossing's synchronizers are unchanged).
