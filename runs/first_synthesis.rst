First synthesis of both levels
==============================

This is the first synthesis of the complete RTL, run with ``make synth-engine``
and ``make synth-top`` at the slow corner (1.08 V, 125 C) against the
functional constraints. Each level took under ten seconds on four threads.
The engine was synthesized with its default ``ROADS`` of 64, and the top with
the engine as a black box that it instantiates four times. All 14 SRAMs are in
the netlists: the top holds the eight hit banks, the descriptor queue and the
merge buffer, and each engine holds its pattern table.

Cell counts
-----------

Logic cells leave out buffers, ties and macros, as the sign-off size check
counts them (its ``--only size`` run on the engine gave ``logic_cells`` 7,063
and ``synth_cells`` 7,810).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Level
     - All cells
     - Macros
     - Buffers
     - Logic cells
     - Registers
     - Clock gates
   * - ``road_engine``
     - 7,811
     - 1
     - 745
     - 7,063
     - 2,397
     - 15
   * - ``roif_top``
     - 15,483
     - 14
     - 1,040
     - 14,427
     - 5,125
     - 136

The whole design comes to about 46,700 cells (the top and four engines),
against the 78,000 of the plan. The top is near its planned 14,000, but the
engine has less than half of its planned 16,000.

Engine size against ``ROADS``
-----------------------------

For this count only, ``ROADS`` was set from the command line
(``make synth-engine ENGINE_PARAMETERS=ROADS=N ENGINE_SYNTH_DIR=build/synth/roadsN``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``ROADS``
     - All cells
     - Logic cells
     - Registers
     - Estimated slack
   * - 48
     - 6,629
     - 6,035
     - 2,121
     - +0.69 ns
   * - 64
     - 7,811
     - 7,063
     - 2,397
     - +0.23 ns
   * - 96
     - 10,251
     - 9,290
     - 2,949
     - +0.05 ns

Even the largest accepted value leaves the engine about 5,700 cells short of
16,000, so ``ROADS`` alone can't bring it there. At 96 the estimate still
meets the clock, with 0.05 ns to spare.

Timing
------

Synthesis gives two figures. Its own estimate of the layout counts wires, the clock tree and the buffers that placement adds. The
timing report takes ideal clocks and wires by fan-out alone, before any
repair. Both include the 220 ps setup uncertainty and the 5% late derate, and
neither has scan flops yet, which cost about 0.18 ns a path on IHP.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Estimate of the layout
     - Timing report
   * - ``road_engine``
     - +0.23 ns
     - +0.42 ns
   * - ``roif_top``, engine without a view
     - +0.007 ns
     - -0.77 ns
   * - ``roif_top``, with the engine's first views
     - +0.08 ns
     - -1.32 ns

The last row is a later run of ``make -B synth-top``, once the layout had
written the engine's LEF and slow Liberty. Synthesis then reads them, so the
engine's pins have real times and the die its real area, and the timing
report's wires get longer.

Worst paths by unit
-------------------

These are from ``units.txt`` and ``paths.txt`` of the last top run and of the
engine run. Each is a long path in the RTL that placement can't be expected to
mend.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Start to end unit
     - Worst
     - Failing
     - Levels
     - Path
   * - ``u_writer`` to ``u_writer``
     - -1.32 ns
     - 244
     - 22
     - ``u_sort.pair_a_data[28]`` (bank field) to the write queue slots
       ``g_queue[3].u_queue.g_slot[2].value``
   * - ``u_banks`` to ``u_banks``
     - -1.28 ns
     - 28
     - 28
     - ``g_engine[0].u_queue.read_pointer`` to the count of another engine's
       request queue (``g_engine[3].u_queue.count``), through arbitration
   * - ``u_writer`` to ``u_ring``
     - -1.19 ns
     - 9
     - 28
     - ``u_sort.pair_a_data[28]`` through the bank-full decision into the
       16-bit ``u_register_file.u_dropped_hits.count``
   * - ``u_banks`` to ``u_writer``
     - -1.05 ns
     - 27
     - 24
     - Request queue read pointers to the write queues' ``committed``
       pointers
   * - ``u_merger`` to ``u_merger``
     - -0.89 ns
     - 115
     - 25
     - ``out_seq_q`` (the next sequence number out) through the slot lookup
       into the merge buffer's ``present_q`` flags
   * - ``u_best_four`` to ``u_best_four`` (engine)
     - +0.42 ns
     - 0
     - 19
     - ``sorted_first`` to ``result_mask``, the engine's worst path

Registering the drop event before the counter, and the bank decode before the
write queue slot select, would take the writer's paths out. The request
queues' count and the committed pointers both wait for the arbiters' grant in
the same cycle.

Clock gates
-----------

Only the clock gates that the RTL instantiates are used. Inferring more, with
the same cell, gave 14 gates over 73 register bits in the engine for 94 fewer
cells (1.2%), and none at the top. Their test enable would be tied off, so we
left them out rather than rewire them for scan.

Checks
------

Every flop in both netlists is ``sg13g2_dfrbpq_1`` or ``sg13g2_dfrbpq_2``,
both with scan twins (``flops.txt``). ``make equiv-engine`` proved the
engine's netlist equal to its RTL in 4 s (exit 0), and the same job with
``scan_en`` held and ``scan_out`` taken off both sides passed too. The early
sign-off run (``signoff run ... --early``) passed on both netlists, with draft
design files under ``build/synth/designs``: the engine's sdc, constrained and
exceptions checks, and the top's, first with the engine still without a view
(so paths through it were not judged) and later with the engine's views from
its layout (below).

Early sign-off at the top with the engine's views
-------------------------------------------------

Once the layout had written the engine's LEF and its slow and fast Liberty,
the top's early run stopped at once, because there was no typical view yet
(``road_engine_typ.lib``). To judge the constraints with the engine's arcs we
ran it once more with a stand-in typical view, a copy of the fast view with
the typical corner's voltage and temperature, kept under ``build/synth``.
Sign-off then took the engine's instances for cells with a typical view only,
whichever way the three views were given (by role or by corner name, with or
without operating conditions), and asked for 10% of derate on them:

::

   FAIL  sdc          19 of 21 items passed
         fail derate/func: u_engine0, u_engine1, u_engine2 and 1 more: derated 5%,
         with a typical view only (at least 10% each way)

A 10% derate on the engine's cells made that item pass. When the layout then
wrote its own typical view, in a session of that corner alone, the run passed
with the plain 5% on every cell, so the constraints keep no derate of their
own for the engine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Engine views at the top
     - sdc
     - constrained
     - exceptions
   * - Slow and fast from the layout, stand-in typical
     - 19 of 21
     - 19 of 19
     - 3 of 3
   * - The same, with 10% on the engine's cells
     - 21 of 21
     - 19 of 19
     - 3 of 3
   * - Slow, typical and fast from the layout
     - 21 of 21
     - 19 of 19
     - 3 of 3

Not run or not met
------------------

* Why sign-off took the stand-in views for a typical view only is not known.
* No timing of the shift mode, and no hold, was looked at in synthesis.
* The engine size is short of the plan. ``ROADS`` was then set to 96, the
  value nearest 16,000 cells (Engine size against ``ROADS``).
* The RTL kept changing during these runs, and the figures above are those of
  the first complete sources, before the RTL was first committed. The
  engine's netlist was proved again after each change.
