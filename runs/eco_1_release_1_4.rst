ECO 1 and release 1.4
=====================

Release 1.4 adds the counter ``CLIPPED_RECORDS`` at ``0x18`` of the register
ring (Leafhopper-ROIF interface, Registers) as a functional ECO on the routed
top of release 1.3. The counter steps with ``RECORDS`` for each record sent
on ``rec_out`` whose status has the clipped bit, so beside ``DROPPED_HITS`` it
gives the rate at which RoIs lose hits at a bank's end. Release 1.3 stays in
``rtl/``, ``model/``, ``tb/``, ``flow/``, ``constraints/`` and ``designs/``,
and ``make all`` still builds its final DEFs byte for byte. The change is a
set of patches in ``eco/``, applied to a copy under ``build/eco/src`` that
``designs/roif_top_eco.json`` names, and the layout change is three scripted
stages on release 1.3's final top database (eco/README.rst). Only the top
changes: the engine, its layout and its views are release 1.3's.

The runs:

* The wrong-counter runner, ``bash tests/eco/run_wrong_counters.sh``, while
  the bench patch was written, and again in CI.
* Trial layouts of the ECO (``make route-eco``) with the flow's reports and
  ``make clock-sinks-eco``, three of them on the clock.
* The ECO's whole sign-off with ``--record`` on the layout of the stages as
  they stand since the clock fix, committed as 7cbfb88 ("recording run").
* A first release run on a clean clone of 9fc1b0b. It signed off all three
  configurations with the release bars and passed every project check that
  it reached, and was stopped during the survivor proofs, because the proof
  case for the recording run's survivor 110 came after its commit.
* The release run, ``make release THREADS=8`` on a clean clone of 21ab5ef
  with an empty build folder (section Release run).

The patch
---------

The patched RTL went through the top's synthesis unchanged: 13,433 cells
against release 1.3's 13,330, 3,882 registers against 3,863. The two
netlists share register names, but synthesis rebuilt almost every cone, so a
structural comparison of the netlists gave 7,500 new and 7,421 dead gates.
``scripts/eco_patch.py`` compares them by function instead, on 65,536 random
patterns, and only the cones that really changed are left:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Patch list
     - Cells
     - Kinds
   * - New registers and their cones (record output, counter)
     - 57
     - 19 ``dfrbpq_1`` (scan twins in the layout), 1 ``slgcp_1``, 7
       ``xor2``, 4 ``xnor2``, 5 ``a21oi``, 5 ``nor2``, 4 ``and3_2``, 3
       ``nand2``, 3 ``nor2b``, 2 ``inv_1``, and one each of ``a22oi``,
       ``and2``, ``nand2b`` and ``nand3``
   * - Terms on the changed cones (response words 15:0 and ``status[1]``)
     - 40
     - 16 ``or2``, 16 ``and3``, 4 ``inv_1``, 2 ``and4``, 1 ``and2``, 1
       ``nor2b``
   * - Whole patch list
     - 97
     - no old cell dead

Copying the new netlist's cones of the changed registers gave 256 new cells
and 173 dead ones, over the ECO's limit of 100 removed cells, because the
read multiplexer came out in another shape. For a changed pin whose new
function only adds ones to the old net, the script instead builds the
difference as a product of existing nets and the new registers' outputs and
ORs it onto the old net. Each of the 16 response bits took one AND3 of a
common term, its counter bit and one more literal, and one OR2 onto its old
net, and ``status[1]`` took an AND NOT of its old net. Every
product was checked again on patterns of a second seed, and sign-off's
``equiv`` and ``rtl`` checks proved the final netlist equal to the new
synthesized netlist and to the patched RTL.

The layout
----------

``1_patch`` reads release 1.3's ``12_fill.odb``, takes out the fill, locks
every other cell, creates the patch, connects kept signals at their named
nets (or at a buffered branch with room), places each new cell at the mean of
its kept neighbours and legalizes with ``detailed_placement``. Three cells
could only go 100 um or more from their first place, the farthest
``eco1_12990`` by 102 um, since the spine around the register file is full.
The counter and its terms sit in the vertical arm beside the register file
and the response FIFO, and the three record output flops beside the record
output, 1 mm east:

.. image:: ../doc/images/roif_top_eco_register_file.png
   :alt: Placement near the register file after ECO 1, with the patch's cells highlighted

Clock. The new flops of the record output take the ungated leaves of the
nearest kept registers (``clknet_leaf_8`` to ``10`` of the east outer group).
The new counter's gate copies the gated tree of the ``RECORDS`` counter,
buffer for buffer, on the leaf of the nearest kept gate:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Trial (``make clock-sinks-eco``, flat, slow)
     - New counter
     - ``RECORDS`` counter
   * - Gate at its enable's place, on the model gate's leaf
     - 2.490 to 2.497 ns
     - 2.185 to 2.190 ns
   * - Gate among its registers, on the nearest gate's leaf
     - 2.284 to 2.289 ns
     - 2.091 to 2.095 ns
   * - The same without two of the five balance buffers
     - 2.083 to 2.084 ns
     - 2.091 to 2.095 ns

The record output's flops arrive at 2.065 to 2.071 ns, within the 2.066 to
2.215 ns of the 138 kept registers of their unit. Skew, insertion delay and
tap spread stay as in release 1.3 (table below).

Scan. The 16 counter flops went into chain 17 before
``u_ring.u_response_fifo.g_cell[1].u_cell.word[5]``, 5.2 um away, and the
three record output flops into chain 19 before
``u_merger.u_output.record_done_q``, 9.5 um away. Chains 17 and 19 now hold
927 and 915 flops. Chain 20 is untouched.

``2_route`` reroutes every net that a new cell touches, with its old wires
taken off, by incremental global and detailed routing, then extracts and
repairs on the extracted routes with every start cell untouched. The
estimates of a placed design read the routed start wrongly (130 buffers and
140 hold buffers in a first trial), so the repair waits for the routes. It
added 15 buffers for slew and load on the new nets and no hold buffer.
``3_fill`` places fill again.

The frozen check
----------------

``signoff/roif_top_eco.toml`` includes the top's locked limits, names the
patched design file and the new synthesized netlist, and holds ports, pins,
pin order, outline and placement against release 1.3's final DEF, with
TopMetal2 and TopVia2 held as wires. The router's database schema is newer
than sign-off's reader, so the start is the DEF that the fill stage wrote
with the database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - ``cells_added``
     - 120
     - frozen check
   * - ``cells_removed``
     - 0
     - frozen check
   * - ``cells_resized``
     - 0
     - frozen check
   * - ``cells_moved``
     - 0 (goal at most 0)
     - frozen check
   * - ``nets_rerouted``
     - 258
     - frozen check
   * - Logic cells added / removed
     - 120 / 0 (limits 300 / 100)
     - ``make eco-cells``
   * - Of the added: patch, clock tree copy, repair
     - 97, 8, 15
     - patch stage report, route log
   * - Fill removed / added / changed
     - 308 / 149 / 32
     - ``make eco-cells``

This version of sign-off's frozen check left fill out of its cell figures, so
``cells_added`` equals the logic count, and no fill needed an exception
(finding E1 expected otherwise). ``except`` is empty: the new clock sinks
show no change under the kept views, and no logic cell was removed.

New checks and the runs in which they failed
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Seen to fail
   * - Bench: ``CLIPPED_RECORDS`` in ``stall`` during and after the hold
     - The counter at beat 0 and the counter of stalled cycles, in the
       runner's runs at 16:31 and 17:09 (tests/eco/README.rst)
   * - Bench: reads with the other counters in ``core_reset`` and
       ``ring_reset``
     - The counter of stalled cycles (both runs) and the counter cleared by
       the ring reset (``ring_reset``), same runs
   * - Bench: after the third core reset
     - The counter that a core reset alone leaves, same runs
   * - ``make eco-cells``
     - ``make test-eco-cells``: 18 wrong DEFs, each with its expected exit
       code, and the script with its count check removed
   * - ``make clock-sinks-eco``
     - The first two clock trials above, and ``make test-clock-sinks-eco``
       (new registers held to the merger's own, no margin)
   * - Survivor proof ``lookup_bin_gates_open``
     - Not seen to fail; the proof script's own failing case is
       ``make test-prove-survivors``

Held figures
------------

Release 1.3 from its release run (Release 1.3), release 1.4 from the release
run below. E, T and X are the engine's, the top's and the ECO's whole
sign-offs, F the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - 1.3
     - 1.4 (ECO)
   * - Sign-off verdict with the release bars
     - SIGNOFF PASS
     - PASS (E, T)
     - PASS (E, T, X)
   * - Setup at slow / hold, worst (X)
     - +0.15 / +0.05 ns
     - +0.536 / +0.075 ns
     - +0.536 / +0.075 ns
   * - Flat setup slow / fast, flat hold slow / fast (F)
     - 0 / +0.05 ns
     - +0.486 / +1.568, +0.191 / +0.073 ns
     - +0.485 / +1.568, +0.191 / +0.073 ns
   * - Failing engine-to-spine and spine-to-engine paths (F)
     - 0
     - 0
     - 0
   * - Skew, insertion delay, tap spread (F)
     - 0.60 ns, 5.1 ns, 150 ps
     - 0.485, 2.305 ns, 13 ps
     - 0.485, 2.305 ns, 14 ps
   * - Hold buffers added by the ECO
     - 20
     -
     - 0
   * - Hold-buffer share (F)
     - 10%
     - 1.06%
     - 1.06%
   * - ``bench_roi_interval_cycles`` (X)
     - 20
     - 16.21
     - 16.21
   * - ``die_area_um2`` (X)
     - 4,214,200
     - 4,214,125
     - 4,214,125
   * - Power at typical (X)
     - 21.0 mW
     - 20.662 mW
     - 20.671 mW
   * - Static IR drop (X)
     - 1.5%
     - 0.115%
     - 0.115%
   * - Electromigration, worst ratio (F)
     - 1
     - 0.233
     - 0.233
   * - Strict antenna markers on the merged GDS (F)
     - 0
     - 0
     - 0
   * - DRC, LVS (X)
     - clean
     - clean
     - clean
   * - Scan shift, all 21 chains (F)
     - pass
     - pass
     - pass
   * - Four-state reset (F)
     - pass
     - pass
     - pass
   * - Mutants, all / control, at ``--release`` (X)
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20 (19 of 20 in the recording run)
   * - Coverage, lines / branches (X)
     - 90%
     - 99.8 / 98.8%
     - 99.8 / 98.8%

Mutant survivors
----------------

The patched RTL changes the draw's file list but not its numbering, and the
ECO's draw is that of release 1.3's top. In the release run its survivors
were 5, 91 and 110; release 1.3's top in the same run kept 5, 12 and 91 and
proved 110 equivalent. Sign-off's own proofs are bounded in time, so 12, 91
and 110 moved between "survived" and "equivalent" from run to run (the
recording run kept 5 and 110 alone).

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Mutant
     - Change
     - Standing
   * - 5
     - ``bank_arbiter.sv``: bit 2 of the grant index stuck at 0
     - Proved equal at the arbiter (``arbiter_wrap_index``), as in 1.3
   * - 110
     - ``engine_lookup.sv``: ``gates_open`` stuck at 0 in the bin gate's
       enable
     - Proved equal at the binning unit (``lookup_bin_gates_open``, new)
   * - 91
     - ``engine_fetch.sv``: ``!score_near_end`` stuck at 1 in
       ``buffer_ready``
     - Not equal: a buffer in scoring is claimed later, so RoIs wait longer
       and records come out later with the same contents. The top's bench
       leaves output timing free, as in 1.3. The engine's own bench catches
       it: built with the change, ``+test=back_to_back`` failed with
       ``RoIs of 16 hits held the engine for 25.89 cycles each, steady
       state 24.0`` and its seven other runs passed (a probe build of
       ``road_engine_tb``, not part of the flow)

The bars hold with 91 counted as a survivor. The top's bench is locked, and
the ECO's bench gains only the counter's checks, so no test was added for it.

Release run
-----------

``make release THREADS=8`` on a clean clone of 21ab5ef with an empty build
folder, this machine alone, 17:46 to 18:33, exit 0. It built the engine,
release 1.3's top (final DEFs equal to 1.3's: 2faa0a85... and 50de4d33...)
and the ECO (final DEF d3fe3188..., equal to the recording run's), signed all
three off with the release bars, and ran the project's checks on both tops.
The verdict lines, with repeats merged:

.. code-block:: text

   SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS roif_top_eco: 32 passed; not applicable: rebuilt, faults
   FLAT TIMING PASS (slow and fast, release 1.3's top and the ECO's)
   SCAN SHIFT PASS (engine and top, and the ECO's final netlist)
   FOUR STATE PASS (release 1.3's RTL and the patched RTL)
   ELECTROMIGRATION PASS (engine, top and ECO)
   ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read (top and ECO)
   SURVIVOR PROOFS PASS (make prove-survivors and make prove-survivors-eco)
   logic added: 120, logic removed: 0, verdict: pass (make eco-cells)
   run_wrong_counters: correct copy passes, every wrong counter fails

The ECO's clock figures in the same run: tap spread 0.014 ns, insertion
delay 2.305 ns, skew 0.485 ns over 15,460 registers and 14 SRAM clock pins,
hold-buffer share 1.061%; the new counter at 2.083 ns against the
``RECORDS`` counter's 2.091 to 2.095 ns. ``make test-clock-sinks-eco``
failed as it must. Flat timing of the ECO: setup +0.485 / +1.568 ns and
hold +0.191 / +0.073 ns at slow / fast, no failing path between an engine and
the spine. Chains 17 and 19 shifted with 927 and 915 flops.

CI (``.ci/run`` on a clean clone with an empty HOME) failed once on 6c9b8f9:
the ECO's early run came after the floorplan check, which builds the
engine's LEF and slow view alone, and found the typical view missing. With
the ECO's checks moved beside the top's early run (052672d) it passed,
18:57 to 19:03, exit 0.

Not run, or left open
---------------------

* The bench checks the count to within a ring read, so a counter that steps
  a few edges late would pass, and no read shows ``RECORDS`` and
  ``CLIPPED_RECORDS`` stepping on the same edge. The wrap at 65,535 is not
  reached, a write to ``0x18`` is not checked for its bad command status, and
  the ``ring`` run sends no clipped record (tests/eco/README.rst).
* The patch's products were found on random patterns. Sign-off's ``equiv``
  and ``rtl`` checks prove the final netlist, and nothing else does.
* The kit's density and extra rules were not run, as in release 1.3.
