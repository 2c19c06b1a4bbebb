Sign-off of both levels at full size
====================================

Both levels were rebuilt from the committed files on an empty build folder and
signed off whole, the engine first and then the top, since the top's levels
check reads the engine's run. Both runs ended in SIGNOFF PASS. The RTL is that
of commit 29ce329, unchanged since, and is frozen from this run on.

Commands
--------

All layout runs used eight threads; the sign-off runs used six (engine) and
eight (top).

.. code-block:: sh

   make route-engine gds-engine THREADS=8
   make route-top gds-top handoff check-floorplan-top THREADS=8
   signoff run signoff/road_engine.toml --out build/signoff/road_engine -j 6 --record
   signoff run signoff/roif_top.toml --out build/signoff/roif_top -j 8 --record
   make clock-metrics-top flat-timing-top scan-shift-engine scan-shift-top \
        four-state electromigration-engine electromigration-top THREADS=2

The engine's run started at commit 09ff80c. Between it and the top's runs
only the top's flow changed. The H-tree's nets were renamed apart from their
buffers, since a netlist cannot hold a cell and a net of one name and
sign-off's structure and crossings checks could not read the top before. The
top's configuration gained its crossing and scan entries.

The top was signed off twice. The first whole run, at 882e3c2 with a
placement density of 0.65, passed (setup +0.823 ns, hold +0.109 ns, 22,657
placed cells). A clean checkout's CI then failed the floorplan check: the
north half of the vertical arm held cells on 24.9% of its area, just under
the 25% that makes it a logic channel rather than a plain one over 40 um. Our
own build had 25.1%. Placement at 0.55 and 0.60 was tried on copies of the
flow through global routing:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Density
     - North half filled
     - Setup at global route
     - Over the router's reserve
   * - 0.65
     - 25%
     - +0.74 ns placed
     - 700 tracks
   * - 0.60
     - 27%
     - +0.640 ns
     - 476 tracks
   * - 0.55
     - 30%
     - +0.975 ns
     - 212 tracks

At 0.55 the top was rebuilt (commit bb59eca) and signed off again. The
figures below are that run's, and the project's own checks ran on the same
layout. Spreading the cells cost 3,278 more repair buffers (25,935 placed
cells against 22,657) and 0.11 ns of setup at sign-off.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``road_engine``
     - ``roif_top``
     - Limit or target
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - PASS
   * - Setup slack, slow, functional
     - +0.877 ns
     - +0.713 ns
     - 0
   * - Hold slack, worst mode and corner
     - +0.100 ns (shift, fast)
     - +0.114 ns (fast)
     - 0
   * - Cells at synthesis
     - 10,242
     - 12,869
     - 16,000 and 14,000 (estimate)
   * - Placed cells
     - 12,639
     - 25,935
     -
   * - Die
     - 1051.20 x 567.00 um
     - 2352.00 x 1791.72 um
     - about 1.3:1
   * - Utilization (routed)
     - 62.9%
     - 80.6% with macros
     -
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Static IR drop
     - 0.054%
     - 0.14%
     - 1.5% each level
   * - Power (workload)
     - 5.81 mW
     - 40.8 mW, each engine at 5.81 mW
     -
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.8%, 98.7%
     - 90%
   * - Mutants killed, all and control
     - 93.3%, 90.0%
     - 96.7%, 100%
     - sign-off's bars
   * - ``roi_interval_cycles``
     - 16.21
     - 16.21
     - 20 at most

Sign-off's verdict lines:

.. code-block:: text

   SIGNOFF PASS road_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS roif_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on the assembled design, with the flow's extracted
parasitics and 5% OCV:

.. code-block:: text

   PASS engine_tap_spread          0.006 ns  (limit 0.150) at slow
   PASS insertion_delay            2.142 ns  (limit 5.1) at slow
   PASS skew                       0.544 ns  (limit 0.7) at slow over 15433 registers and 14 SRAM clock pins
   PASS hold_buffer_share          1.426 %   (limit 10.0) 3130 cells, 34983 of 2453529 um2

   corner check      WNS ns       TNS ns  failing
   slow   setup       0.777        0.000        0
   slow   hold        0.295        0.000        0
   fast   setup       1.772        0.000        0
   fast   hold        0.099        0.000        0
   failing paths between an engine and the spine: 0

   SCAN SHIFT PASS (chains 0 to 15: 737 or 738 flops; 16 to 19: 909 or 910; 20: 218)
   FOUR STATE PASS (0 of 400 core samples and 0 of 73 ring samples unknown)
   ELECTROMIGRATION PASS: worst ratio 0.136 (engine), 0.274 (top)

The hand-off views give the mean clock arrival at the level's registers, which
the integration SDC states as the source latency of the ``*_io`` clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``roif_top``, ``clk``
     - 1.919 ns
     - 1.236 ns
     - 0.848 ns
   * - ``roif_top``, ``ring_clk``
     - 0.663 ns
     - 0.432 ns
     - 0.300 ns
   * - ``road_engine``, ``clk``
     - 1.175 ns
     - 0.758 ns
     - 0.510 ns

Sign-off's own figure for the top's ``clk`` at slow is 1.866 ns, and 1.215 ns
for the engine. The difference of 2 to 3% comes from the two extractions.

Clean checkout
--------------

``make signoff THREADS=8`` then ran on a clean clone of commit ff8d7c3 with an
empty build folder. It built both levels to GDS, ran both whole sign-offs and
every project check, and exited 0. Both runs compared their figures with
``runs/signoff.csv`` and matched:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS road_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults

The flat timing, clock, scan, four-state and electromigration figures came
out the same as above.

Left open and not run
---------------------

* Surviving mutants. The engine's run left 11 (``sorted_valid`` stuck at 1)
  and 18 (``candidate_valid`` stuck at 1) among all mutants, and 90 and 109
  among the control mutants. The top's first run left 5 and 12, its second only 5. Mutant 5 (bit 2 of the
  wrap-around grant index of a bank arbiter stuck at 0) cannot change
  anything: the turn is at most 4, so requester 4 is always taken in the
  first pass and the wrap-around pass never grants it. Mutant 12 (the ring
  side of the crossing reset settling on the first edge) is now killed by
  ``+test=ring_reset_open``, added between the two top runs. The engine's survivors
  are listed in the testbench notes.
* The flat timing and clock figures use the flow's extraction, not
  sign-off's, which reads the engine's mean arrival 0.04 ns later.
* The cell counts stay below the estimate of 16,000 an engine and 14,000 for
  the top. No logic was added to reach them.
* No release run (``signoff run --release``) was made.
