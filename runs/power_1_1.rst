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
commit 4dbf637, save that the tables were made before one comment in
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
