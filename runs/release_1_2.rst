Release 1.2
===========

Release 1.2 is the design of release 1.1 (RTL unchanged since ``v1.1``) with
the margins that 1.1 spent taken back: the top's clock skew, the route
stage's hold repair, flat hold at fast, and the check of the top's route
repair margin against sign-off. It was also to bring the engine's main bench
to the release bars. That part is not met: none of the engine's release
survivors can be seen at the ports of the top, and no check was added to
``tb/``. This record gives the failing cases, the causes and fixes of the
clock and hold work, the correlation tables, the held figures of 1.1 against
1.2, and the release run.

The runs:

* Trials on the 1.1 netlist, each a copy of the build with the flow
  changes it names, top from the clock tree on (``make route-top clock-metrics-top
  flat-timing-top THREADS=4``): "clock on fitted wire values", "nearest
  count" (the first plus the new balance; this is the layout that was kept)
  and two "late gate" trials.
* The layouts of commit c3ae0d2, built with ``make all clock-metrics-top
  flat-timing-top THREADS=8`` (3.3 minutes), signed off whole with
  ``--record`` and committed as 22aaa71 ("recording runs"): road_engine
  SIGNOFF PASS in 15 minutes, roif_top SIGNOFF PASS in 28.
* The release run, ``make release THREADS=8`` on a clean clone of 22aaa71
  with an empty build folder (section Release run).

The engine's mutants at the release bars
----------------------------------------

At a release only the main bench counts. In the 1.1 release run it caught
25 of the engine's 30 drawn mutants, one under the bar of 26, and 14 of its
20 control mutants, exactly at the bar. The misses:

.. list-table:: Engine survivors of the 1.1 release run
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - At the top's ports
   * - 7
     - ``roi_seq_q`` never reset
     - Equal with ``test_mode`` low (``make prove-survivors``, case
       ``engine_roi_seq``)
   * - 11, 18
     - ``sorted_valid`` and ``candidate_valid`` stuck at 1
     - Equal at the scoring units' outputs (proved). Sign-off's own proof,
       which cuts instances such as the table SRAM out, finds them
       different in the first frame, so more time for it would not change
       them
   * - 16
     - ``res_seq`` never reset (packer)
     - Not visible: the merger reads ``res_seq`` only after ``res_valid``,
       and the port register loads before every ``res_valid`` and, with its
       gate held open, on every edge of the reset
   * - 27
     - ``'finished_full && !port_load'`` stuck at 0 (packer)
     - Not reachable: see below
   * - 90, 91, 98 (control)
     - the lookup's two clock-gate enables, and the ``req_bank`` load on
       ``issue``
     - Equal at their units' outputs (proved)
   * - 95, 110, 112 (control)
     - ``res_credit_q``, ``finished_full`` and ``cfg_valid_q`` never reset
     - Not visible: an engine leaves reset one edge after the core, so it
       sees at least three edges in reset, and on each of them these
       registers load 0 from inputs that are 0 then

The stuck term of mutant 27 drops a finished record only when that record
meets an earlier one that still waits for its credit. A record reaches the
merger three edges after it is finished, and at 96 roads the next one is
finished no sooner than G = 24 edges later, so the engine would have to
sample ``res_credit`` 22 or more edges after the merger sampled
``res_valid``. The merger gives its write port round robin to five sources,
three cycles a record, and the merge buffer's place is reserved at
dispatch, so a stall of ``rec_out`` does not hold writes back. A credit
therefore comes back within 16 edges. A probe in a scratch copy of the
bench sent 60 rounds in which the four engines and the direct path finished
records together (RoIs of 1 to 21 hits with empty ones between, 1,069
records). The longest answer was 15 edges and no finished record ever
waited. The probe passed with mutant 27 on in sign-off's mutated netlist and
failed with mutant 1 (``record 1 differs``), so the mutant switch worked.
At 48 roads (G = 12) the bound would be 10 edges, which the merger can
exceed, but the design is specified and built at 96.

What was tried for the bar, each on the bench of release 1.1:

1. The credit wait above: the bound from the interface and the merger's
   specification, and the probe scenario, which catches nothing and was not
   kept.
2. Mutants 16, 27, 95, 110 and 112 on all twelve main-bench runs of a bench
   rebuilt on sign-off's mutated netlist: every run passed.
3. A pending row ``road_engine:mutants`` in a scratch clone, to keep the
   miss open at a release: sign-off's mutants check outside a release
   (``--only design,mutants``, 11 minutes) failed with ``nothing fails under
   the pending row road_engine:mutants: remove the row``, since there the
   engine bench counts and the draw passes. A row that holds the miss at a
   release fails every other run, CI's too, so ``signoff/pending`` stays
   empty.

Release 1.1's record adds eight further seeds of the main bench's own
scenarios, which caught neither packer survivor. So nothing was added to
``tb/``: the main bench is that of release 1.1, and the engine's release
stays at 25 of 30 and 14 of 20. The top's draws, with the main bench alone,
stay at 28 of 30 (93.3%) and 19 of 20 (95.0%).

The twelve main-bench runs took 19.3 s one after another on a lightly
loaded machine (workload 1.37, ``fresh`` 1 1.05, ``events`` 1.10,
``numbering`` 2.23, ``stall`` 1.02, ``ring`` 2.30, ``core_reset`` 0.76,
``ring_reset`` 1.78, ``vectors`` 3.78, ``fresh`` 2 1.26, ``next_event``
1.39, ``same_bank`` 1.21 s), and 26 to 29 s under load.

The probe also corrected a sentence of the documents: they said that at 96
roads the merger never slows an engine. The round robin bounds its answer at
16 edges, one more than a scoring pass can wait, so when all five sources
finish on one edge a pass can start one cycle late (Road engine, section
Throughput; Dispatcher and record merger, section Sources and writes).

Clock skew
----------

Release 1.1 ended at 0.678 ns of skew over flops and SRAM clock pins, 22 ps
under the limit. Its record named two causes: balance chains that overshoot
their aim by up to half an ``sg13g2_buf_1``, and a late tree behind one gate
that sets the aim for all groups. Reading the arrivals of every clock pin of
the 1.1 layout at slow (flat design, sign-off's capacitance) found a larger
one first:

.. list-table:: Clock arrivals at slow, release 1.1 layout, ns
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Pins
     - Count
     - Least
     - Mean
     - 99%
     - Most
     - Aim at placement
   * - Top registers
     - 3,645
     - 2.049
     - 2.272
     - 2.400
     - 2.465
     - 1.863
   * - Engine registers
     - 11,796
     - 1.921
     - 1.987
     - 2.053
     - 2.091
     - 1.863
   * - SRAM clock pins (10 top, 4 engine)
     - 14
     - 1.788
     -
     -
     - 1.947
     - 1.513 (top)

The balance brings every group of the top to the engines' register arrival
at placement, but once extracted the top's registers came 0.285 ns later on
average. The tree and the balance ran on the technology LEF's wire values,
which give the metals only an edge capacitance. The engines' part of that
arrival is their extracted timing view, so only the top's own wires were
underestimated, and the error grew with the length of each tree.

Fixes, in ``flow/roif_top/8_clock_tree.tcl`` and ``flow/common/rc.tcl``:

* The top's trees are built and balanced on the platform's fitted
  capacitance, scaled per corner as sign-off does, which the repairs behind
  the tree already used. The engine's own tree is unchanged, and its layout
  came out the same to the byte.
* The balance sets each group's chain to the count nearest its aim, taking
  buffers out as well as adding them, from a first step of 0.09 ns and then
  each group's measured step. Before, a first round took 0.2 ns for a
  buffer, which left groups short by less than 0.1 ns with none, and later
  rounds only added. At placement the groups now end between -0.047 and
  +0.048 ns of the aim, against -0.071 and +0.053.

The late tree: after the first fix the aim is set by the data gate of bank
0, whose 32 registers lie along 1,316 um of the bank row, 0.54 ns of tree
below the gate at placement, 0.058 ns after the next group. Two trials took
such gates' clock from higher up their feeding tree, the net of the spine
tap's feed buffer, which has room under the fanout limit:

* All twelve gates whose groups came later than the engines' registers: the
  feed nets took the long wires to the gates, and the groups then arrived at
  up to 2.028 ns, against 1.979 before.
* The latest gate alone: the west feed slowed by 0.06 ns, and the write
  queues' pointer gates under it became the latest, at 1.984 ns.

Both were stopped at the clock tree stage and not kept. The tree below the
late gate stays as the builder made it; the skew target is met without it.

.. list-table:: Clock figures at slow (``make clock-metrics-top``)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.1
     - Fitted wire values
     - Nearest count (kept)
     - Limit or target
   * - Skew, flops and SRAM pins
     - 0.678 ns
     - 0.530 ns
     - 0.485 ns
     - 0.60 ns (0.7 limit)
   * - Registers alone
     - 0.545 ns
     - 0.392 ns
     - 0.398 ns
     -
   * - Insertion delay
     - 2.465 ns
     - 2.309 ns
     - 2.305 ns
     - 5.1 ns
   * - Engine tap spread
     - 14 ps
     - 9 ps
     - 13 ps
     - 150 ps
   * - Hold-buffer share
     - 1.28%
     - 1.08%
     - 1.06%
     - 10%
   * - Balance chain cells
     - 828
     - 741
     - 742
     -

On the kept layout the top's registers still come 0.18 ns after the
engines' on average (2.155 against 1.973 ns). The trunk and the trees still
read slower extracted than estimated: at the bank 0 data gate the clock
arrives at 1.421 ns against 1.264 at placement, and its registers at 2.309
against 1.979 ("clock on fitted wire values" layout). The skew is set by the
bank 0 data registers (2.304 ns) against the descriptor queue's SRAM
(1.820 ns).

Hold repair on the routes
-------------------------

The 1.1 route stage's log: the repair on extracted routes found 9 ends
under the hold margin of 0.08 ns (worst +0.067 ns, at a scan data input),
and put in 812 buffers and resized 61 cells, ending at +0.121 ns. The router's hold repair pads ends that meet the margin
narrowly as well as those that miss it. The hook that calls it
(``tools/hooks/route.tcl``) now passes its option that leaves ends meeting
the margin alone.

.. list-table:: Hold repair by stage, top (ends under the margin, buffers)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - 1.1
     - 1.2
   * - After the clock tree
     - 592, 640
     - 566, 763
   * - Global route
     - 110, 230
     - 98, 205
   * - Detailed route, on extracted wires
     - 9, 812 (61 resized)
     - 6, 6
   * - Hold buffers and delay cells in the final layout (clock figures)
     - 2,753 cells, 1.28%
     - 2,040 cells, 1.06%

Hold at fast in the top's final report is +0.081 ns, and sign-off reads
+0.075 ns (recording run), above the +0.05 ns held at sign-off. The repair
after the tree put in more buffers than in 1.1 (763 against 640), on the
new clock estimate.

Flat hold
---------

Flat timing read +0.046 ns of hold at fast in 1.1, on the hit stream inputs
into the writer's stream slots, where the top's sign-off reads +0.130 ns on
the same paths. The port budgets count from the mean clock arrival at the
level's own registers. Flat timing counted the engines' 11,600 registers
into that mean as well, and with both corners in one session it chose one
reference register for both. At fast the reference then came 0.17 ns early.
``scripts/flat_design.tcl`` now times one corner a session and takes the
reference from the top's registers alone, and ``make flat-timing-top`` runs
each corner in turn. The two bad-input cases were changed to loop over the
loaded corner and still fail; an unset corner stops the script with
``CANNOT RUN``.

.. list-table:: Flat timing, ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reading
     - 1.1 layout, 1.1 reading
     - 1.1 layout, new reading
     - 1.2 layout
   * - Setup at slow / fast
     - +0.486 / +1.592
     - +0.432 / +1.554
     - +0.486 / +1.568
   * - Hold at slow / fast
     - +0.165 / +0.046
     - +0.321 / +0.114
     - +0.191 / +0.073
   * - Hold, engine to spine / spine to engine, fast
     - +0.192 / +0.313
     - +0.192 / +0.313
     - +0.176 / +0.323
   * - Failing paths between an engine and the spine
     - 0
     - 0
     - 0

Correlation of the route repair margin
---------------------------------------

``scripts/slack_correlation.py`` on the recording runs: the flow's final
report against sign-off's setup slack at slow, on sign-off's worst 100
endpoints of each level. A positive difference means the flow was
optimistic.

.. list-table:: Flow minus sign-off, ns
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Worst, flow
     - Worst, sign-off
     - Mean
     - Median
     - Least
     - Most
   * - Top, 1.2
     - +0.429
     - +0.536
     - -0.054
     - -0.028
     - -0.119
     - -0.008
   * - Engine, 1.2
     - +0.486
     - +0.548
     - -0.035
     - -0.054
     - -0.106
     - +0.002

At the top the flow is pessimistic on all 100 endpoints, by 8 to 119 ps,
and the engine's flow is optimistic by 2 ps at most. The top's route repair
margin of 0.45 ns was set on release 1.0's largest gap; on these layouts no
endpoint needs any of it for correlation. The margin was left as it is, and
no repair run at a smaller margin was made.

Power
-----

Sign-off's power at typical, 20.628 mW (20.548 in 1.1), by
``scripts/power_breakdown.py`` (``make power-top``):

.. list-table:: Top's own cells at typical, mW
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - 1.1
     - 1.2
   * - flip-flops
     - 2.094
     - 2.098
   * - clock tree
     - 2.594
     - 2.715 (1,074 cells)
   * - clock balance chains
     - 0.387 (828 cells)
     - 0.376 (742 cells)
   * - SRAMs
     - 2.478
     - 2.478
   * - clock gates
     - 0.329
     - 0.330
   * - repair, port and hold buffers
     - 0.324
     - 0.292
   * - other logic
     - 0.093
     - 0.092
   * - level's own cells
     - 8.300
     - 8.380

The clock tree built on the fitted wire values draws 0.12 mW more, and the
chains and the buffers behind the tree 0.04 mW less. The script reads 16.995 mW at slow and 25.505 mW at fast.

Held figures
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or target
     - 1.1 (release run)
     - 1.2 (recording runs)
   * - Power at typical, ``roif_top``
     - 21.0 mW (36.7)
     - 20.548 mW
     - 20.628 mW
   * - Setup at slow, engine / top
     - +0.15 ns
     - +0.548 / +0.497
     - +0.548 / +0.536
   * - Hold, worst mode and corner, engine / top
     - +0.05 ns
     - +0.106 / +0.103
     - +0.106 / +0.075
   * - Flat setup at slow / fast
     - >= 0
     - +0.486 / +1.592
     - +0.486 / +1.568
   * - Flat hold at slow / fast
     - +0.05 ns
     - +0.165 / +0.046 (old reading)
     - +0.191 / +0.073
   * - Skew, flops and SRAM pins
     - 0.60 ns (0.7)
     - 0.678 ns
     - 0.485 ns
   * - Insertion delay
     - 5.1 ns
     - 2.465 ns
     - 2.305 ns
   * - Engine tap spread at slow
     - 150 ps
     - 14 ps
     - 13 ps
   * - Hold-buffer share
     - 10%
     - 1.28%
     - 1.06%
   * - ``roi_interval_cycles``
     - 20
     - 16.21
     - 16.21
   * - Fetch latency
     - 7 cycles
     - 6
     - 6 (fetch latency test, CI on a clean clone of 04d4167)
   * - Outline goals, engine / top
     - 596,100 / 4,214,200 um2
     - 596,030 / 4,214,125
     - 596,030 / 4,214,125
   * - Placed cells, top
     -
     - 22,852
     - 21,654
   * - Top cell area
     -
     - 419,845 um2
     - 412,569 um2

IR drop, electromigration, the strict antenna reading, scan shift and the
four-state run are in the release run below.

Release run
-----------

``make release THREADS=8`` on a clean clone of commit 22aaa71, with an empty
build folder, rebuilt both levels and ran both whole sign-offs with the
release bars and every project check, in 57 minutes. The top's final DEF
came out the same to the byte as that of the recording runs, and every
recorded figure equal (record 16 of 16 and 17 of 17):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 713 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL road_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail road_engine: .../signoff/road_engine/report.json says FAIL
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL roif_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The engine fails on its mutant bar alone (section The engine's mutants at
the release bars), and the top on its levels check, which reads the engine's
verdict. The top's own mutants stood at 93.3% and 95.0% with the main bench
alone, its coverage at 99.8% of lines and 98.8% of branches. The run ended
with exit 2, from the two sign-off verdicts alone.

The project's checks in the same run:

* Flat timing: setup +0.486 / +1.568 ns and hold +0.191 / +0.073 ns at slow
  / fast, no failing path between an engine and the spine, ``FLAT TIMING
  PASS`` at each corner.
* Clock figures: tap spread 13 ps, insertion delay 2.305 ns, skew 0.485 ns,
  hold-buffer share 1.062%, all PASS.
* Scan shift of all 21 chains (longest 912) and the four-state reset run:
  PASS.
* Electromigration at fast: worst ratio 0.108 in the engine and 0.233 in the
  top (0.275 in 1.1), at 3.824 and 25.718 mW.
* Static IR drop at typical: 0.020% in the engine, 0.115% on ``VDD`` and
  0.070% on ``VSS`` at the top.
* Strict antenna reading of the merged top GDS: ``ANTENNA PASS: 0 markers
  over the limits, 0 between the kit's ratio and 220``.
* Survivor proofs: 14 proofs of the 9 cases, ``SURVIVOR PROOFS PASS``.
* The top's route stage in this build put in 6 hold buffers for 6 ends.

Releases 1.0 and 1.1 were built again from their tags (``make all
THREADS=8`` on clean clones): the final DEFs of both levels of ``v1.1``
equal those of its release run, and those of ``v1.0`` equal an earlier
build of that tag made before this work.

Not run or not checked
----------------------

* The kit's density and extra rules, and metal fill, as in the earlier
  releases.
* No repair run was made at a smaller route repair margin.
* Power at slow and fast is the project's script, compared with sign-off at
  typical only (0.87% under it).
