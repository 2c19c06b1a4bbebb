First sign-off of the routed road engine
========================================

The engine was taken from its netlist at ``ROADS`` 96 through placement, the
clock tree, routing and fill to a GDS, its views for the top were written from
the routed database, and the whole sign-off command was run on it. Everything
below was run with ``make signoff-engine`` and the targets it depends on, on
four threads, from the netlist of ``make synth-engine`` (10,243 cells with the
pattern table, 2,949 registers and 15 clock gates).

Outline
-------

At ``ROADS`` 96 the engine has 210,037 um2 of cells besides the 93,181 um2
pattern table, against 166,293 um2 when the outline was sized at 64. The old
core of 968.16 x 517.86 um would have held it at 60.4% at synthesis, and the
placed cells then filled 67% of the core outside the table and its halo, over
the floorplan check's 65%. At 52% the core must be about 583,100 um2. We kept
its split so that the top stays near 1.3:1. The top's die is two engine widths
and its vertical arm wide, and two engine heights and its horizontal arm
(650.16 um) tall. With 148 rows the engine is 1,051.20 x 567.00 um and the top
2,306.40 x 1,791.72 um (1.29:1 with the vertical arm at 194.40 um, 1.30:1 with
its earlier 211.20 um). The table, the port corner and the grid keep their
places.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Old outline
     - New outline
   * - Core
     - 968.16 x 517.86 um
     - 1,041.60 x 559.44 um
   * - Die
     - 977.76 x 525.42 um
     - 1,051.20 x 567.00 um
   * - Utilization at synthesis
     - 60.4%
     - 52.0%
   * - Placed cells in the free core
     - 67%
     - 55.8%
   * - Routed utilization (cells and table over the core)
     -
     - 62.9%

``make check-floorplan-engine`` passes on the new placement.

Flow
----

The stages after placement are ``7_cts`` (tree and repair), ``8_global_route``
(route, repair on its wires, antenna repair), ``9_detail_route``, ``10_fill``
(the final database), ``11_final_report`` (extracted timing, rules and areas)
and ``12_abstract`` (one corner a session). The GDS is merged with KLayout
from the routed DEF and the kit's cell and SRAM layouts. Wall times of one
build from the netlist:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Time
   * - Floorplan to detailed placement (six stages)
     - 5 s
   * - Clock tree and repair
     - 16 s
   * - Global route and repairs
     - 5 s
   * - Detailed route
     - 4 s
   * - Fill, final report, GDS
     - 7 s
   * - Views, three corners
     - 9 s

The tree has 495 buffers over 2,950 sinks, leaves of at most 8 and a skew
limit of 0.1 ns. Its own skew is 73 ps, and the registers' late arrivals at
the slow corner lie between 1.27 and 1.35 ns. All 15 clock gates drive
buffered branches, so no gated clock was left without a tree. Repair after
the tree ran with the slow and fast corners loaded and a hold margin of
0.1 ns. Hold missed after the tree by up to 0.75 ns at slow (72 endpoints), the worst
on the pattern table's data inputs, which the kit's view asks to hold for
about 1.0 ns at the slow corner. 175 hold buffers after the tree and 26 more on
the global routes mended it, 0.8% of the cell area. Global route ended with no overflow (27% of the derated tracks used)
and no antenna violation, and detailed routing closed with no violation
in its third pass, with 16 metal bridges against antenna violations.

Slack through the flow, in ns, from the router's own extraction (nominal RC)
and with total negative slack 0 in every row:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Step
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Placement, ideal clock
     - +1.22
     -
     -
     -
   * - Tree, before repair
     - +1.19
     - -0.75
     - +3.04
     - -0.31
   * - Tree, after repair
     - +1.18
     - +0.22
     - +2.91
     - +0.10
   * - Global route, after repair
     - +1.21
     - +0.22
     - +3.05
     - +0.11
   * - Routed and filled
     - +1.02
     - +0.30
     - +2.95
     - +0.11

The worst setup path after routing runs from the lookup into the histogram
(``u_lookup`` to ``u_histogram``, +1.02 ns).

Sign-off
--------

``signoff run signoff/road_engine.toml --only slack,electrical --out
build/signoff-slack-engine -j 4`` passed both checks on the first routed
engine (53 s), but the shift mode's hold at the fast corner was only 9 ps:

::

   hold/shift/fast_1p32V_m40C  0.008831 ns (at least 0), roi_seq[3] to roi_seq_q[3]$_DFF_PN0_/D

The flow repairs hold in the functional mode with the test ports left free,
where the functional inputs have a least delay of 0.2 ns. The shift mode gives
every input a least delay of 0, so its input paths had 0.2 ns less. The tree
and global-route stages now also time the shift mode at the fast corner, as
sign-off reads it, and repair hold there too. The same run then gave
+0.100 ns.

The first whole run (``make signoff-engine``, 885 s) failed:

::

   ERROR bench        0 of 1 items passed, 2 s
           error run: the bench does not build: %Error-MODMISSING: rtl/common/sram_64x64.sv:12:3:
           Cannot find file containing module: 'RM_IHPSG13_1P_64x64_c2_bm_bist'
   FAIL  structure    5 of 6 items passed, 12 s
           fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input":
           hit_data[0], hit_data[1], hit_data[28], hit_data[29], hit_data[2] and 7 more
   SIGNOFF FAIL road_engine (not signed off): 21 passed; failed: bench, coverage, mutants,
   gatesim, structure, power, ir, record

The engine is tested by the top-level testbench, which also instantiates the
top's two other SRAM masters, so the configuration now names them as macros.
The twelve unread inputs are the hit word's fine coordinate (7:0), bank
(30:28) and end-of-event bit, which road finding never reads. They are listed
under ``[[allow]]`` with that reason. The second run (1,680 s) left two
checks:

::

   FAIL  mutants      1 of 2 items passed, 1541 s
           fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for road_engine: run once with --record, and commit it
   figures: ... setup_slack_ns=0.87658 hold_slack_ns=0.099893 ...
   SIGNOFF FAIL road_engine (not signed off): 27 passed; failed: mutants, record

The surviving control mutants are missing resets (``res_credit_q``,
``cfg_valid_q``, ``u_packer.finished_full``, ``u_scorer.read_first``), the
enables of the lookup's entry and mask clock gates and a changed condition of
the fetch unit's near-end flag, none of which the testbench sees. No figure of
the engine is recorded yet. Both misses were put on the pending list, and the
third whole run (1,437 s, on the same DEF and netlist by their checksums, with
the GDS now written without time stamps) gave:

::

   FAIL  mutants      2 of 3 items passed, 1430 s
           fail pending/control: nothing fails under the pending row road_engine:mutants:control: remove the row
           note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's
           idle pins, unused reads or order of words, or scan mode
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL road_engine (not signed off): 27 passed; failed: mutants; open: record

In that run the mask-gate mutant (92) was set aside and a caught one drawn in
its place, so the control mutants reached exactly 70% (14 of 20). A run of
``--only mutants,record`` right after, on unchanged sources, counted mutant 92
as a survivor again and gave 65%. The control row therefore stays on the
pending list, and the next whole run gives OPEN or, if it sets the mutant
aside once more, fails on the stale row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - First whole run
     - Second and third runs
   * - Checks failed
     - 8
     - 2, then 1 with record open
   * - Setup slack, slow
     - +0.877 ns
     - +0.877 ns
   * - Hold slack, worst (shift, fast)
     - +0.100 ns
     - +0.100 ns
   * - Port skew, slow
     - 81 ps (at most 500)
     - 81 ps
   * - Clock slew, typical
     - 64 ps (at most 150)
     - 64 ps
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Static drop, VDD
     - not run
     - 0.054% (at most 1.5)
   * - Power, typical workload
     - not run
     - 5.81 mW
   * - Bench, roi_interval_cycles
     - not run
     - 16.21 (at most 20)

Not met or not checked
----------------------

* Mutants: 65% of the control mutants are caught, against 70%, and the count
  moves between runs on the same sources.
* Record: runs/signoff.csv has no row for the engine.
* DRC ran without the density rules, and the pattern table is a black box to
  DRC and LVS.
* The static drop was computed with ideal supplies on the engine's TopMetal1
  pins, so the top's grid is not in it.
* No antenna diodes stand at the engine's inputs for the top's wires. The
  views carry antenna figures for every pin, but the top's check of them has
  not been run.
* Flat timing of the top with the four engines was not run.
