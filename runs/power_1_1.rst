Power reduction for release 1.1
===============================

Release 1.1 is to bring the filler's power on its sustained workload
(sign-off's ``power_mw`` for ``roif_top`` at typical) from 40.84 mW to at most
36.7 mW, and to take out cells that the top's repairs added without need,
with every other figure still met. This record starts with where the power
of version 1.0 goes.

Release 1.0 baseline
--------------------

The run is the v1.0 design as built at commit 88bfc0d, with both levels'
whole sign-off runs. The typical figures are sign-off's own power check,
broken down by ``scripts/power_breakdown.py``. Slow and fast come from
``scripts/power_corner.tcl`` on the same final DEFs, with sign-off's
parasitics of each corner and its workload activity. The scripts are those of
commit 2a64c2a, save that the tables were made before one comment in
``power_corner.tcl`` moved. The engine's typical table, made again after it,
came out the same to the byte. The build was only read, and the results went
to ``build/power/v1_0``::

    make power-engine power-top POWER_BUILD=/var/cache/roif-build POWER_DIR=build/power/v1_0 THREADS=2

Both levels took 3.5 minutes together on a loaded machine.

By group
~~~~~~~~

At the top, each engine counts at the 5.814 mW of its own run, as sign-off
counts it. The top's own cells come to 17.582 mW.

.. list-table:: Power at typical by group, sign-off's power check
   :header-rows: 1
   :widths: 24 12 12 10 12 12 10

   * - Group
     - Engine cells
     - Engine mW
     - Share
     - Top cells
     - Top mW
     - Share
   * - flip-flops
     - 2,949
     - 3.422
     - 58.9%
     - 3,855
     - 7.227
     - 17.7%
   * - clock tree
     - 495
     - 1.426
     - 24.5%
     - 903
     - 4.273
     - 10.5%
   * - clock balance chains
     - 0
     - 0
     -
     - 354
     - 2.111
     - 5.2%
   * - SRAMs
     - 1
     - 0.846
     - 14.6%
     - 10
     - 2.480
     - 6.1%
   * - hardened blocks
     - 0
     - 0
     -
     - 4
     - 23.254
     - 56.9%
   * - repair buffers
     - 2,359
     - 0.043
     - 0.7%
     - 8,880
     - 0.932
     - 2.3%
   * - port buffers
     - 392
     - 0.004
     - 0.1%
     - 198
     - 0.150
     - 0.4%
   * - hold buffers
     - 201
     - 0.001
     - 0.0%
     - 1,904
     - 0.077
     - 0.2%
   * - clock gates
     - 15
     - 0.033
     - 0.6%
     - 112
     - 0.248
     - 0.6%
   * - fill and antenna
     - 21,147
     - 0
     -
     - 58,244
     - 0
     -
   * - other logic
     - 6,228
     - 0.038
     - 0.6%
     - 8,107
     - 0.083
     - 0.2%
   * - total
     - 33,787
     - 5.814
     -
     - 82,571
     - 40.836
     -

Clocked cells carry nearly all of it. Over the whole filler, the flops take
20.92 mW (51%), the two levels' clock trees 9.98 mW (24%), the top's balance
chains 2.11 mW (5%) and the SRAMs 5.86 mW (14%). The 8,880 repair buffers of
the top, 8,791 of them ``rebuffer`` cells, draw 0.93 mW, and its 1,904 hold
buffers 0.08 mW. Logic that synthesis made, outside flops and gates, is
0.04 mW in an engine and 0.08 mW at the top, so the workload's data toggles
little beside the clock.

By unit
~~~~~~~

Repeated units are added up in one row (``[*]``). Most of the synthesized
logic and some flops kept no hierarchy in their names, so they stand in the
level rows, with the cells that the layout added.

.. list-table:: Engine at typical by unit
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Unit
     - Cells
     - Flops
     - Flop mW
     - mW
     - Share
   * - level, cells the layout added
     - 24,594
     - 0
     - 0
     - 1.475
     - 25.4%
   * - level, synthesized cells
     - 6,395
     - 167
     - 0.904
     - 0.942
     - 16.2%
   * - ``u_lookup.u_table`` (SRAM)
     - 1
     - 0
     - 0
     - 0.846
     - 14.6%
   * - ``u_histogram.g_buffer[*]`` (2)
     - 1,538
     - 1,536
     - 0.778
     - 0.784
     - 13.5%
   * - ``u_table_access``
     - 72
     - 72
     - 0.423
     - 0.423
     - 7.3%
   * - ``u_lookup``
     - 200
     - 200
     - 0.389
     - 0.389
     - 6.7%
   * - ``u_fetch``
     - 132
     - 132
     - 0.374
     - 0.374
     - 6.4%
   * - ``u_scorer``
     - 153
     - 153
     - 0.301
     - 0.301
     - 5.2%
   * - ``u_unpacker``
     - 19
     - 19
     - 0.112
     - 0.112
     - 1.9%
   * - ``u_best_four``
     - 158
     - 158
     - 0.085
     - 0.085
     - 1.5%
   * - ``u_packer``
     - 276
     - 276
     - 0.047
     - 0.047
     - 0.8%
   * - 13 smaller units (contexts, passes, gates)
     - 249
     - 236
     - 0.008
     - 0.037
     - 0.6%

.. list-table:: Top at typical by unit
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Unit
     - Cells
     - Flops
     - Flop mW
     - mW
     - Share
   * - ``u_engine*`` (4 engines)
     - 4
     - 11,796
     - 13.688
     - 23.254
     - 56.9%
   * - level, cells the layout added
     - 70,483
     - 0
     - 0
     - 7.544
     - 18.5%
   * - ``u_banks.g_bank[*]`` (8, with their SRAMs)
     - 712
     - 680
     - 0.805
     - 2.971
     - 7.3%
   * - ``u_dispatch.u_input``
     - 263
     - 258
     - 1.043
     - 1.057
     - 2.6%
   * - ``u_merger``
     - 303
     - 303
     - 0.966
     - 0.966
     - 2.4%
   * - ``u_dispatch.u_judge``
     - 138
     - 138
     - 0.799
     - 0.799
     - 2.0%
   * - ``u_writer.g_queue[*]`` (8)
     - 568
     - 552
     - 0.635
     - 0.669
     - 1.6%
   * - ``u_writer.u_sort``
     - 145
     - 144
     - 0.486
     - 0.488
     - 1.2%
   * - ``u_merger.u_output``
     - 140
     - 138
     - 0.425
     - 0.432
     - 1.1%
   * - ``u_dispatch.u_control``
     - 202
     - 200
     - 0.417
     - 0.421
     - 1.0%
   * - ``u_banks.g_engine[*]`` (4)
     - 424
     - 392
     - 0.319
     - 0.392
     - 1.0%
   * - ``u_dispatch.u_queue`` (with its SRAM)
     - 180
     - 176
     - 0.183
     - 0.305
     - 0.7%
   * - ``u_merger.u_merge_sram`` (SRAM)
     - 1
     - 0
     - 0
     - 0.253
     - 0.6%
   * - ``u_writer.u_buffer_a``, ``u_writer.u_buffer_b``
     - 144
     - 140
     - 0.429
     - 0.437
     - 1.1%
   * - ``u_banks.u_crossbar``
     - 136
     - 132
     - 0.180
     - 0.191
     - 0.5%
   * - ``u_ring.*`` (6 units)
     - 588
     - 571
     - 0.379
     - 0.409
     - 1.0%
   * - ``u_writer.u_event``
     - 20
     - 20
     - 0.113
     - 0.113
     - 0.3%
   * - level, synthesized cells
     - 8,107
     - 0
     - 0
     - 0.083
     - 0.2%
   * - ``u_reset*``, ``u_banks`` and two gates of ``u_merger``
     - 13
     - 11
     - 0.049
     - 0.053
     - 0.1%

The top's layout cells (7.544 mW) are its clock tree, balance chains,
repair, port and hold buffers of the group table, and fill.

Corners
~~~~~~~

The workload and the clock period are the same at every corner, so the
figures differ by supply and temperature alone (1.08 V and 125 C, 1.20 V and
25 C, 1.32 V and -40 C).

.. list-table:: Power by corner, mW
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure
     - Slow
     - Typical
     - Fast
     - Sign-off at typical
   * - ``road_engine``
     - 4.707
     - 5.799
     - 7.157
     - 5.814
   * - ``roif_top``, own cells
     - 14.498
     - 17.466
     - 21.502
     - 17.582
   * - ``roif_top`` with four engines
     - 33.328
     - 40.660
     - 50.130
     - 40.836
   * - leakage, engine and top's cells
     - 0.015, 0.033
     - 0.003, 0.007
     - 0.008, 0.015
     - 0.003, 0.007

At typical the script reads 0.015 mW (0.26%) under sign-off for the engine
and 0.176 mW (0.43%) for the top, of which 0.060 mW are the engines'. All of
it comes from the macros' views. Sign-off's power run reads its own copies of
the SRAM views and of the engine's timing view, in which the clock-to-output
arcs are combinational where the views say rising edge, and so it sees other
slews on the macros' outputs, which move the power of the cells they drive
(the flops behind the engine's table most). With those copies in place of
the views, the same script gave 5.814 and 40.836 mW, sign-off's figures.
The slow and fast figures are therefore likely low by a similar share.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's activity comes from a run without cell delays, so glitch power
  is left out at every corner, as sign-off notes.
* The engine's fast corner uses the SRAM's fast view at -55 C, the only fast
  view the kit has, with cells at -40 C.
* Fast and slow are not sign-off's own figures: no sign-off check runs power
  at those corners, and the script was compared with sign-off at typical
  only.
* The per-unit rows cannot place the 6,395 engine cells and 8,107 top cells
  whose names kept no hierarchy.

Release 1.1
-----------

Release 1.1 took the filler from 40.836 mW to 20.548 mW on the workload
(sign-off's power check at typical), half of release 1.0 and 16 mW under the
36.7 mW target. The first attempt met it, so no second was needed. The
figures below come from the release run of commit 3dbc17c (``make release
THREADS=8`` on a clean clone with an empty build folder), whose whole
sign-off runs repeated those of the recording runs on the same layouts
(``--record``, commit 919b949), and from ``make power-engine power-top`` on
that build.

Causes and fixes
~~~~~~~~~~~~~~~~

Flip-flops clocked on every edge were most of it. An ungated scan flop draws
about 6 uW at typical from its clock pin, whether its value moves or not, and
on the workload most registers of both levels load in 1 to 12% of cycles.
Each register group that loads rarely now sits behind a ``clock_gate`` whose
enable is the group's own load condition, ORed with the reset hold
``gates_open``. The commits that add them name the report that chose them,
the sign-off power check's instance table and the workload's pin activity.

* Engine: 368 flops behind 13 new gates (the RoI, hit and register port
  payloads, the table read data, the unpacker, lookup window and bin fields,
  the scorer's pass control and the fetch unit), from 2.087 to 0.182 mW.
* Top: 937 flops behind 42 new gates (merger lap bits and output, bank sort
  pointers, write and request queue pointers, marker registers, descriptor
  queue addresses, dispatch counters, the judge's event copy and both of its
  stages, arbiter turn, bank tags and register file control), from 5.389 to
  0.175 mW.
* The RoI data register at the top loaded on every ready cycle, and the idle
  port data kept the skid entries and stream slots toggling behind their
  closed gates (2.6 to 2.8 uW a flop). The register now loads on a transfer
  only, and the port data into it and into the stream slots is held at 0
  between transfers, which is exact because they are read only after a
  transfer.

Clock distribution came next. The balance chains at the top were
``sg13g2_buf_4`` cells ahead of each group's root, so a chain ahead of a
clock gate switched on every edge. The chains are now ``sg13g2_buf_1``,
which gives 0.09 ns at slow for a third of the energy of a buf_4's 0.13 ns,
and a gated group gets its chain after the gate, where it switches only while
the gate is open. The engine's tree builder aimed at 84 ps of clock slew at
the registers, which took buf_4 and buf_8 leaves. At an aim of 0.15 ns, which
is inside sign-off's slew limit, most leaves are smaller and the tree's power
fell by a quarter. The trial trees are in the table below (ungated part of
one engine's tree, at the clock-tree stage).

.. list-table:: Engine tree trials
   :header-rows: 1
   :widths: 50 25 25

   * - Builder setting
     - Tree, ungated part
     - Latency at slow
   * - Builder's own slew aim
     - 1.018 mW
     - 1.06 to 1.13 ns
   * - Slew aim 0.15 ns (chosen)
     - 0.723 mW
     - 0.93 to 1.03 ns
   * - Slew aim 0.18 ns
     - 0.720 mW
     - skew 118 ps
   * - Slew aim 0.12 ns
     - 0.864 mW
     -
   * - Load ratio 1.0
     - 0.800 mW
     -
   * - buf_2 as clustering buffer
     - 0.873 mW
     -

The top's tree kept the builder's choices: a slew aim of 0.15 ns or buf_2
leaves saved about 0.1 mW in the tree but raised the balance target by up to
0.3 ns, which the chains would have paid for. The cluster size stays 8, the
most that the fanout limit allows.

The repair margins and the placement buffers are the subject of the record
"Extraction correlation and the top's repair margins". Taking out the
placement buffers that no longer paid (7,682 cells) saved little power,
since they sat on quiet nets, but it cut the top's placed cells by a fifth.

By group
~~~~~~~~

.. list-table:: Power at typical by group, sign-off's power check, mW
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - Group
     - Engine 1.0
     - Engine 1.1
     - Top 1.0
     - Top 1.1
   * - flip-flops
     - 3.422
     - 1.473
     - 7.227
     - 2.094
   * - clock tree
     - 1.426
     - 0.594
     - 4.273
     - 2.594
   * - clock balance chains
     - 0
     - 0
     - 2.111 (354 cells)
     - 0.387 (828 cells)
   * - SRAMs
     - 0.846
     - 0.846
     - 2.480
     - 2.478
   * - clock gates
     - 0.033 (15)
     - 0.064 (28)
     - 0.248 (112)
     - 0.329 (154)
   * - repair, port and hold buffers
     - 0.048
     - 0.046
     - 1.159
     - 0.324
   * - other logic
     - 0.038
     - 0.039
     - 0.083
     - 0.093
   * - level's own cells
     - 5.814
     - 3.062
     - 17.582
     - 8.300
   * - with four engines
     -
     -
     - 40.836
     - 20.548

Of the 20.3 mW saved, 11.0 mW are the four engines and 9.3 mW the top's own
cells. Flip-flops gave 12.9 mW, the clock trees 5.0 mW and the balance chains
1.7 mW.

By unit, top
~~~~~~~~~~~~

.. list-table:: Top's units at typical, mW
   :header-rows: 1
   :widths: 40 15 15

   * - Unit
     - 1.0
     - 1.1
   * - ``u_banks.g_bank[*]`` (8, with their SRAMs)
     - 2.971
     - 2.631
   * - ``u_dispatch.u_input``
     - 1.057
     - 0.122
   * - ``u_merger``
     - 0.966
     - 0.250
   * - ``u_dispatch.u_judge``
     - 0.799
     - 0.054
   * - ``u_writer.g_queue[*]`` (8)
     - 0.669
     - 0.084
   * - ``u_writer.u_sort``
     - 0.488
     - 0.036
   * - ``u_merger.u_output``
     - 0.432
     - 0.078
   * - ``u_dispatch.u_control``
     - 0.421
     - 0.239
   * - ``u_writer.u_buffer_a``, ``u_writer.u_buffer_b``
     - 0.437
     - 0.090
   * - ``u_banks.g_engine[*]`` (4)
     - 0.392
     - 0.205
   * - level, cells the layout added
     - 7.544
     - 3.305

The engine's units are in ``build/power/road_engine/signoff/breakdown.txt``
of the run. Its largest are now the SRAM (0.846 mW) and the two histogram
buffers (0.388 mW each), whose 1,536 flops were gated already.

Corners
~~~~~~~

.. list-table:: Power by corner, mW (``make power-engine power-top``; typical also sign-off's)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - Slow 1.0
     - Slow 1.1
     - Typical 1.1
     - Sign-off 1.1
     - Fast 1.0
     - Fast 1.1
   * - ``road_engine``
     - 4.707
     - 2.518
     - 3.047
     - 3.062
     - 7.157
     - 3.806
   * - ``roif_top`` with four engines
     - 33.328
     - 16.925
     - 20.362
     - 20.548
     - 50.130
     - 25.405

Held figures
~~~~~~~~~~~~

.. list-table:: Held figures, release 1.0 and 1.1
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - 1.0
     - 1.1
   * - Setup at sign-off, engine / top
     - +0.15 ns
     - +0.877 / +0.713
     - +0.548 / +0.497
   * - Hold at sign-off, engine / top
     - +0.05 ns
     - +0.100 / +0.114
     - +0.106 / +0.103
   * - Flat setup at slow / fast
     - 0
     - +0.777 / +1.772
     - +0.486 / +1.592
   * - Flat hold at slow / fast
     - 0
     - +0.295 / +0.099
     - +0.165 / +0.046
   * - Failing engine-to-spine or spine-to-engine paths
     - 0
     - 0
     - 0
   * - Engine tap spread at slow
     - 150 ps
     - 6 ps
     - 14 ps
   * - Insertion delay
     - 5.1 ns
     - 2.142 ns
     - 2.465 ns
   * - Skew, flops and SRAM pins
     - 0.7 ns
     - 0.544 ns
     - 0.678 ns
   * - Hold-buffer share
     - 10%
     - 1.43%
     - 1.28%
   * - ``roi_interval_cycles``
     - 20
     - 16.21
     - 16.21
   * - Static IR drop, engine / top
     - 1.5%
     - 0.054% / 0.14%
     - 0.020% / 0.114%
   * - Electromigration at fast, worst ratio, engine / top
     - 1
     - 0.150 / 0.310
     - 0.108 / 0.275

Flat timing, the clock figures and the engine's views now read each corner's
capacitance as sign-off does (12% over nominal at slow, 12% under at fast),
where release 1.0 read nominal values at both. Part of the change in the
flat figures and in insertion delay is that reading, not the layout. The
skew now stands 22 ps under its limit. Its ends are an engine register on a
short branch and a write queue register behind a gate whose chain overshoots
the balance target by about half a buffer, with the SRAMs 0.35 ns ahead by
design. The registers alone spread over 0.545 ns.

Release run
~~~~~~~~~~~

``make release THREADS=8`` on a clean clone of commit 3dbc17c, with an empty
build folder, rebuilt both levels and ran both whole sign-offs with the
release bars and every project check. Each recorded figure came out equal to
the recording runs (record 16 of 16 and 17 of 17):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 794 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL road_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail road_engine: .../signoff/road_engine/report.json says FAIL
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL roif_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

At a release only the main bench counts, and it caught 25 of the engine's
30 drawn mutants, one under the bar. Release 1.0 stood at 26. The new miss
is ``roi_seq_q`` without its reset, which the RoI payload's clock gate made
possible. It differs only when ``test_mode`` rises, and ``make
prove-survivors`` proves it equal at the fetch unit's outputs with
``test_mode`` low (``engine_roi_seq``). The other four misses are those of
release 1.0: the two scoring-path survivors, also proved, and ``res_seq``
without reset and ``'finished_full && !port_load'`` stuck at 0, which the
engine bench catches and the main bench cannot, since the top holds the
engines' inputs at 0 until they leave reset. Eight more runs of the main
bench's own scenarios with other seeds (``fresh`` 3 to 5, ``core_reset`` 2
and 3, ``stall``, ``events`` and ``workload`` with seed 2), run by hand on
the sign-off's mutated bench, caught neither of the last two. The bench is
locked, and the design and the draw are not changed to remove a survivor,
so the bar stays missed. The top's own checks all passed, its mutants at
93.3% and 95.0%, and it fails only on the levels check, which reads the
engine's verdict.

The project's checks in the same run: flat timing, clock figures, scan shift
of all 21 chains, the four-state reset run and electromigration at fast all
passed, with the figures of the held-figures table above. The strict
antenna reading gave ``ANTENNA PASS: 0 markers over the limits, 0 between
the kit's ratio and 220``, and the survivor proofs proved all nine cases
(14 proofs, the engine's scoring and binning cases at 96 and 48 roads),
``SURVIVOR PROOFS PASS``. The run took 72 minutes and ended with exit 2,
from the two sign-off verdicts alone.

Not run or not checked in this work:

* The kit's density and extra rules, and metal fill, as in release 1.0.
* Power at slow and fast is the project's script, not sign-off's, and was
  compared with sign-off at typical only (0.5% and 0.9% under it).
* The top's route repair still works on its own nominal extraction. Its
  0.45 ns margin covers the gap measured on release 1.0 and is not measured
  again on each layout.
* No gate-level check compares the two releases' port behaviour cycle by
  cycle. That the clock gates and the held port data change nothing at the
  ports rests on the locked bench, which passed unchanged, and on the
  equivalence of each netlist with its own RTL.
