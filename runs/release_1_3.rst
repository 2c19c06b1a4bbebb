Release 1.3
===========

Release 1.3 is the layout of release 1.2, rebuilt from the same RTL, flow and
constraints, with the engine signed off on its own bench. The engine is a
hardened partition with its own port specification (Leafhopper-ROIF
interface, Road engine ports), and sign-off lets such a block have a bench of
its own instead of being tested where it stands. Until 1.2 the engine's
sign-off ran the top's bench with ``u_engine0`` as the instance, and at a
release it missed its mutant bar by one, because none of its survivors can
reach a port of the top. ``road_engine_tb`` (``tb/engine_tb.sv``) checks
every engine output in every cycle and is now the engine's main bench, and
the engine's power comes from a workload run of its own. The top's bench,
``designs/roif_top.json``, ``rtl/``, ``flow/`` and ``constraints/`` are as at
22aaa71.

The runs:

* Partial sign-offs of the engine while the bench changed, each into a
  folder of its own (``signoff run signoff/road_engine.toml --only ...``),
  named below where they decided something.
* The layouts rebuilt from commit b68fdb7 by ``make signoff-engine`` and
  ``make signoff-top`` with ``SIGNOFF_FLAGS=--record THREADS=8``, signed
  off whole and committed as 2e8a0a0 ("recording runs").
* The release run, ``make release THREADS=8`` on a clean clone of 2e8a0a0
  with an empty build folder (section Release run).

The engine's main bench
-----------------------

``designs/roif_top.json`` is unchanged. ``designs/road_engine.json`` now
names ``road_engine_tb`` with the file ``tb/engine_tb.sv`` and eight runs:
``workload`` (new), ``table``, ``latency``, ``back_to_back``, ``random``
with seeds 1 and 2, ``windows`` and ``resets``. Every scenario, run and
check of the bench stays. The bench gained the workload run, the occupancy
figure, a switch that holds data inputs while their valid is low (on in the
workload run only) and the other engines' descriptors on the RoI bus in that
run. The top's two SRAM macros left the engine's configuration, which
listed them only because the top's bench instantiated them.

One existing check could not stay as it was in every build. The first
partial run of the full set of checks (``so-eng-2``) failed ``gatesim`` on
the final netlist in every run, from every start, and the power check's
activity run with it:

.. code-block:: text

   FAIL  gatesim      9 of 16 items passed, 101 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: scan_out 0001 in functional mode, after: [108614000] edge 14876
           fail final/test=table: fails from seed1, seed2, seed3, ones: BENCH FAIL: scan_out 0100 in functional mode, after: [15123000] edge 2069

The bench checks in every cycle that ``scan_out`` is 0 in functional mode.
The interface gives that value for the RTL only (Leafhopper-ROIF interface,
Scan): the layout stitches the chains, and in the final netlist each
``scan_out`` is the last flop of its chain, which carries functional data.
The top's bench does not judge ``scan_out`` for the same reason. The check
now stands inside ```ifndef SCAN_OUT_FREE``. The main bench is built with
that define, so it runs on the netlists, and the same bench is listed again
under ``[[extra_bench]]`` without it, so that every run still makes the check
on the RTL in every sign-off run outside a release and in CI. Built in a
scratch copy whose RTL ties ``scan_out`` to ``0100``, the bench without the
define failed ``scan_out 0100 in functional mode`` on the first edge, and
with it failed only the reset check (``outputs must be 0``), which still
reads ``scan_out``. At a release only the main bench counts, so there the
functional-mode check of ``scan_out`` is not counted. No drawn mutant
touches ``scan_out``.

The partial run after this change (``so-eng-3``) passed ``bench`` (11 of
11), ``gatesim`` (16 of 16: synthesis and final netlists, three random starts
and all ones), ``coverage`` (100% of lines and branches by the engine's own
bench alone), ``mutants`` and ``power``.

.. list-table:: Bench run times, RTL, from the sign-off's bench check of the recording run
   :header-rows: 1
   :widths: 34 22 22

   * - Run
     - Edges
     - Seconds
   * - ``workload`` (new)
     - 17,350
     - 0.173
   * - ``table``
     - 6,176
     - 0.090
   * - ``latency``
     - 2,101
     - 0.031
   * - ``back_to_back``
     - 7,880
     - 0.194
   * - ``random +seed=1``
     - 48,283
     - 1.218
   * - ``random +seed=2``
     - 47,415
     - 0.993
   * - ``windows``
     - 5,613
     - 0.147
   * - ``resets``
     - 9,577
     - 0.191

The times are the simulator's wall time in each run's log, 3.0 s together,
taken while three other builds ran on the machine (the sign-off's
``rtl_simulation_s`` reads 1.78 s), against the limit of 40 s. The top's twelve runs took
20.1 s in the 1.2 release run. The bench applies the 7.30 ns period, and
every run starts with the reset low at time 0 and a power-on reset with the
clock stopped. A watchdog ends a run after 400,000 edges.

Mutants
-------

At a release only the main bench counts. The table gives each engine
mutant of the draw with its verdict under the top's bench in the release run
of 1.2 and under the engine's own bench in the release run of 1.3, with the
run that caught it:

.. list-table:: Engine mutants, top's bench at the 1.2 release against the engine's bench at the 1.3 release
   :header-rows: 1
   :widths: 8 8 48 18 18

   * - Mutant
     - Draw
     - Change
     - 1.2, top's bench
     - 1.3, engine's bench
   * - 0
     - all
     - engine_histogram.sv: ``u_histogram.g_buffer[1].stored[695]
       stuck at 1``
     - caught, ``events``
     - caught, ``latency``
   * - 1
     - all
     - engine_best_four.sv: ``u_best_four.result_score[14]
       inverted``
     - caught, ``events``
     - caught, ``latency``
   * - 2
     - all
     - engine_lookup.sv: ``bit 1 of a constant inverted in
       'window_layer == l[2:0]'``
     - caught, ``events``
     - caught, ``latency``
   * - 3
     - all
     - engine_fetch.sv: ``bit 4 of the value after 'end else if
       (issue) begin' stuck at 0 in 'end else if (fetch_start)
       begin'``
     - caught, ``events``
     - caught, ``latency``
   * - 4
     - all
     - engine_packer.sv: ``u_packer.res_record[94] stuck at 1``
     - caught, ``events``
     - caught, ``latency``
   * - 5
     - all
     - engine_scorer.sv: ``u_scorer.read_valid inverted``
     - hung, ``events``
     - caught, ``latency``
   * - 6
     - all
     - clock_gate.sv:
       ``u_fetch.g_context[0].u_context_gate.test_enable inverted
       at pin SCE of u_scorer.u_pass_gate.u_cell``
     - equivalent
     - equivalent
   * - 7
     - all
     - road_engine.sv: ``roi_seq_q is never reset``
     - survived
     - survived
   * - 8
     - all
     - engine_table_access.sv: ``cfg_valid_q stuck at 0 in
       'cfg_valid_q && engine_idle'``
     - caught, ``events``
     - caught, ``latency``
   * - 9
     - all
     - engine_unpacker.sv: ``hit_valid_q inverted in 'hit_valid_q
       && hit_last'``
     - hung, ``events``
     - caught, ``latency``
   * - 10
     - all
     - sram_256x64.sv: ``u_lookup.u_table.write inverted in
       '!write'``
     - caught, ``events``
     - caught, ``latency``
   * - 11
     - all
     - engine_best_four.sv: ``u_best_four.sorted_valid stuck at 1``
     - survived
     - survived
   * - 12
     - all
     - engine_histogram.sv: ``bit 1 of 'stored[r] & {8{!select[b][r
       / 4]}}' inverted``
     - caught, ``events``
     - caught, ``latency``
   * - 13
     - all
     - engine_best_four.sv: ``bit 6 of the value after 'if
       (listed_place[j] == 3'(k)) begin' stuck at 1``
     - caught, ``events``
     - caught, ``latency``
   * - 14
     - all
     - engine_packer.sv: ``u_packer.finished_full stuck at 0``
     - hung, ``events``
     - caught, ``latency``
   * - 15
     - all
     - engine_best_four.sv: ``u_best_four.beats[4] stuck at 1 in
       'listed_place[j] + {2'd0, beats[i][j]}'``
     - caught, ``events``
     - caught, ``latency``
   * - 16
     - all
     - engine_packer.sv: ``u_packer.res_seq is never reset``
     - survived
     - caught, ``latency``
   * - 17
     - all
     - engine_fetch.sv: ``u_fetch.slot_count[7] inverted``
     - caught, ``events``
     - caught, ``latency``
   * - 18
     - all
     - engine_scorer.sv: ``u_scorer.candidate_valid stuck at 1``
     - survived
     - survived
   * - 19
     - all
     - engine_best_four.sv: ``u_best_four.beats[10] inverted in
       '!beats[i][j]'``
     - caught, ``events``
     - caught, ``latency``
   * - 20
     - all
     - engine_packer.sv: ``bit 1 of 'open_records + {1'b0,
       |score_start} - {1'b0, res_credit_q}' inverted``
     - caught, ``events``
     - caught, ``latency``
   * - 21
     - all
     - engine_fetch.sv: ``hit_valid_q stuck at 0 in 'hit_valid_q &&
       hit_last'``
     - hung, ``events``
     - caught, ``latency``
   * - 22
     - all
     - engine_histogram.sv: ``u_histogram.g_buffer[1].stored[759]
       stuck at 1``
     - caught, ``events``
     - caught, ``latency``
   * - 23
     - all
     - engine_best_four.sv: ``u_best_four.beats[3] stuck at 1``
     - caught, ``events``
     - caught, ``latency``
   * - 24
     - all
     - engine_scorer.sv: ``bit 13 of the value after 'end else if
       (pass_go) begin' stuck at 1``
     - caught, ``numbering``
     - caught, ``latency``
   * - 25
     - all
     - engine_best_four.sv: ``'listed_place[j] == 3'(k)' stuck at 1
       as the condition of 'if (listed_place[j] == 3'(k)) begin'``
     - caught, ``events``
     - caught, ``latency``
   * - 26
     - all
     - engine_best_four.sv: ``u_best_four.result_score[14] stuck at
       1 in 'sorted_first ? 4'd0 : result_score[j]'``
     - caught, ``events``
     - caught, ``latency``
   * - 27
     - all
     - engine_packer.sv: ``'finished_full && !port_load' stuck at
       0``
     - survived
     - caught, ``resets``
   * - 28
     - all
     - engine_packer.sv: ``u_packer.g_pass[0].seq[2] stuck at 1``
     - caught, ``events``
     - caught, ``latency``
   * - 29
     - all
     - engine_best_four.sv: ``u_best_four.candidate_road[20] stuck
       at 1 in 'ranked_road[k] | candidate_road[i]'``
     - caught, ``events``
     - caught, ``latency``
   * - 30
     - all
     - engine_histogram.sv: ``bit 6 of 'read_masks[i] |
       ({8{select[0][g]}} & bits[0][4 * g + i]) |
       ({8{select[1][g]}} & bits[1][4 * g + i])' inverted in
       'read_masks[i] | ({8{select[0][g]}} & bits[0][4 * g + i])'``
     - caught, ``events``
     - caught, ``latency``
   * - 90
     - control
     - engine_lookup.sv: ``u_lookup.read_issued stuck at 1 in
       'read_issued || gates_open'``
     - survived
     - equivalent
   * - 91
     - control
     - engine_lookup.sv: ``gates_open inverted in 'window_valid ||
       gates_open'``
     - survived
     - equivalent
   * - 92
     - control
     - engine_fetch.sv: ``'slot_full && fetch_free' stuck at 0``
     - hung, ``events``
     - caught, ``latency``
   * - 93
     - control
     - engine_fetch.sv: ``'slot_full && fetch_free' stuck at 0 in
       'slot_full && fetch_free && buffer_ready[fetch_target]'``
     - hung, ``events``
     - caught, ``latency``
   * - 94
     - control
     - engine_scorer.sv: ``'!next_buffer' stuck at 0``
     - hung, ``events``
     - caught, ``latency``
   * - 95
     - control
     - road_engine.sv: ``res_credit_q is never reset``
     - survived
     - caught, ``latency``
   * - 96
     - control
     - engine_scorer.sv: ``u_scorer.pass_go stuck at 0 as the
       condition of 'end else if (pass_go) begin'``
     - caught, ``events``
     - caught, ``latency``
   * - 97
     - control
     - engine_lookup.sv: ``u_lookup.window_valid stuck at 0``
     - hung, ``events``
     - caught, ``latency``
   * - 98
     - control
     - engine_fetch.sv: ``u_fetch.issue stuck at 1 as the condition
       of 'end else if (issue) begin'``
     - survived
     - survived
   * - 99
     - control
     - engine_table_access.sv: ``u_table_access.entry_refused is
       never reset``
     - equivalent
     - equivalent
   * - 100
     - control
     - engine_fetch.sv: ``u_fetch.req_valid inverted``
     - caught, ``events``
     - caught, ``latency``
   * - 101
     - control
     - engine_scorer.sv: ``bit 3 of the value after 'end else if
       (score_active) begin' stuck at 0``
     - caught, ``events``
     - caught, ``latency``
   * - 102
     - control
     - engine_fetch.sv: ``hit_valid_q inverted in 'hit_valid_q &&
       hit_last'``
     - hung, ``events``
     - caught, ``latency``
   * - 103
     - control
     - engine_best_four.sv: ``u_best_four.sorted_last is never
       reset``
     - equivalent
     - equivalent
   * - 104
     - control
     - engine_scorer.sv: ``'|read_group[GROUPS - 1:GROUPS -
       EARLY_READS]' inverted in 'score_active &&
       (|read_group[GROUPS - 1:GROUPS - EARLY_READS])'``
     - caught, ``numbering``
     - caught, ``windows``
   * - 105
     - control
     - engine_packer.sv: ``u_packer.send stuck at 0``
     - hung, ``events``
     - caught, ``latency``
   * - 106
     - control
     - road_engine.sv: ``hit_valid stuck at 0 in 'hit_valid ||
       gates_open'``
     - caught, ``events``
     - caught, ``latency``
   * - 107
     - control
     - engine_fetch.sv: ``u_fetch.pending[9] stuck at 0 in
       'pending[b] - 9'd1'``
     - caught, ``events``
     - caught, ``latency``
   * - 108
     - control
     - engine_fetch.sv: ``u_fetch.fetch_addr[7] inverted``
     - caught, ``events``
     - caught, ``latency``
   * - 109
     - control
     - engine_fetch.sv: ``u_fetch.fetch_free stuck at 0``
     - hung, ``events``
     - caught, ``latency``
   * - 110
     - control
     - engine_packer.sv: ``u_packer.finished_full is never reset``
     - survived
     - caught, ``latency``
   * - 111
     - control
     - engine_scorer.sv: ``u_scorer.read_first is never reset``
     - equivalent
     - equivalent
   * - 112
     - control
     - road_engine.sv: ``cfg_valid_q is never reset``
     - survived
     - caught, ``latency``
   * - 113
     - control
     - engine_best_four.sv: ``u_best_four.sorted_valid stuck at 0 in
       'sorted_valid || gates_open'``
     - not drawn
     - caught, ``latency``
   * - 114
     - control
     - engine_packer.sv: ``u_fetch.results_pending stuck at 1``
     - not drawn
     - caught, ``latency``

At the 1.3 release the engine's bench caught 27 of 30 (90.0%, bar 85%) and
19 of 20 control mutants (95.0%, bar 70%), with sign-off's proofs setting
aside one mutant of the first draw (6) and five of the control draw (90, 91,
99, 103, 111), so that the control draw reached 114. It catches every mutant
that the top's bench caught in the 1.2 release run, and five more that the
top's bench missed: ``res_seq`` without reset (16), the packer's stuck term
(27), and three lost resets of the control draw (95, 110, 112). The lost
resets fail at the power-on reset, which every run applies with the clock
stopped, so the registers keep their start values. The stuck term fails
with ``record differs`` once a record credit is held back long enough, in
``random`` and in ``resets``. The four survivors (7, 11, 18, 98) are among
those that ``make prove-survivors`` proves equal at their units' outputs,
and that run proved every one of its cases (section Release run).

Mutants 90, 91 and 111 survived or were set aside differently between runs:
90 and 91 survived in the 1.2 release run and sign-off proved them
equivalent in this one; 111 was proved equivalent in 8 s in the 1.2 release
run, and in an earlier 1.3 release run on the previous machine its proof
log stayed empty and it counted as a survivor (27 of 30 and 16 of 20 then,
also over the bars). That run shared the machine with a clean-clone build;
this one ran alone. Sign-off's proofs of these mutants are bounded in time,
so their verdict can follow the machine's load; ``make prove-survivors``
proves all three in every run. No check was added to the bench for the
mutants: none that the bars or the old bench asked for was missed.

Occupancy
---------

The lock's new goal for the engine is ``bench_occupancy_cycles`` at most 88
(64 + 96/4, the specification's limit for a 64-hit RoI at 96 roads). The
``back_to_back`` run prints ``FIGURE occupancy_cycles`` for its batch of 20
RoIs of 64 hits, with prompt credits and no contention, and the design file
names it as the goal:

.. code-block:: text

   RoIs of 64 hits: 64.00 cycles each (steady state 64.0, limit 88), spacings 64 64 64 ...
   FIGURE occupancy_cycles 64.00

Traffic and power
-----------------

The engine's power now comes from ``+test=workload``, named under
``[power]`` in ``signoff/road_engine.toml``. ``make traffic``
(``tests/traffic/run.sh``) binds a monitor into every ``road_engine``, runs
the top's workload and the engine's, and prints one engine's port traffic
side by side. With a run that does not exist in place of the engine's
workload, it stopped with ``traffic: the engine run did not pass``.

.. list-table:: Port traffic over the whole run, ``u_engine0`` in the top's workload run against the engine's workload run
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Top, ``u_engine0``
     - Engine run
   * - Clock edges, of them in reset
     - 17,350, 83
     - 17,350, 83
   * - Edges with ``roi_idle`` low
     - 12.2%
     - 12.1%
   * - RoIs per 1,000 edges
     - 1.84 (32 RoIs)
     - 1.84 (32 RoIs)
   * - Hits per RoI, banks read, status
     - 64, banks 0 and 4, all 0
     - 64, banks 0 and 4, all 0
   * - Hits returned per 1,000 edges
     - 118.0
     - 118.0
   * - Request to ``hit_valid``
     - 5 edges
     - 5 edges
   * - ``res_valid`` to ``res_credit``, mean and longest
     - 4, 4 edges
     - 4, 4 edges
   * - Table: writes, valid entries, mean road span, contents hash
     - 12, 11, 6.09, ``d5a2fe44``
     - 12, 11, 6.09, ``d5a2fe44``
   * - Set bits in the read hit fields (27:8)
     - 8.29 per hit
     - 8.55 per hit
   * - Score of a record (sum of the four)
     - 11.56
     - 11.12
   * - Bit changes per 1,000 edges on the RoI, hit and cfg inputs
     - 85.2, 1,399.7, 17.6
     - 95.3, 1,415.3, 27.3

The power moved twice on the way, and each time the cause was the traffic:

.. list-table:: Engine ``power_mw`` at typical under the engine's workload run
   :header-rows: 1
   :widths: 40 16 44

   * - Workload
     - Power
     - Cause of the difference to 3.062 mW
   * - Inputs take noise while their valid is low (``so-eng-3``)
     - 3.920 mW
     - The bench's stand-ins drive random data on every idle input: 33,969
       bit changes per 1,000 edges on the RoI inputs and 36,468 on cfg,
       against 85 and 18 at the top
   * - Inputs held, no reset with the clock running (``so-eng-5``)
     - 3.013 mW
     - The top holds its engines in reset for 83 edges, with every clock
       gate open
   * - 83 edges in reset, run of 16,997 edges (``so-eng-6``)
     - 3.119 mW
     - The same energy (387.1 nJ against 387.8) over a run 2% shorter
   * - The top's 17,350 edges (``so-eng-7``, and the recording runs)
     - 3.071 mW
     - 0.28% over; the hit words differ in their draw

Under 1.2 the engine's power was that of ``u_engine0`` in the top's workload,
3.062 mW. The top's sign-off counts each engine copy at the power of the
engine's own whole run (its levels check reads that run), so the top's
``power_mw`` is its own cells' power plus four times the engine's:
8.380 mW + 4 x 3.0707 mW = 20.662 mW in the recording run (20.628 mW in 1.2), against the 21.0 mW held since 1.1.

Held figures
------------

Every figure below comes from the release run of 1.3 (section Release run)
and equals that of the 1.2 release run, except the two power figures, which
now count the engine at its own workload run:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or target
     - 1.2 (release run)
     - 1.3 (release run)
   * - Power at typical, ``roif_top``
     - 21.0 mW (36.7)
     - 20.628 mW
     - 20.662 mW
   * - Power at typical, ``road_engine``
     -
     - 3.062 mW (``u_engine0``)
     - 3.071 mW (own workload)
   * - Setup at slow, engine / top
     - +0.15 ns
     - +0.548 / +0.536
     - +0.548 / +0.536
   * - Hold, worst mode and corner, engine / top
     - +0.05 ns
     - +0.106 / +0.075
     - +0.106 / +0.075
   * - Flat setup at slow / fast
     - >= 0
     - +0.486 / +1.568
     - +0.486 / +1.568
   * - Flat hold at slow / fast
     - +0.05 ns
     - +0.191 / +0.073
     - +0.191 / +0.073
   * - Failing engine-to-spine and spine-to-engine paths
     - 0
     - 0
     - 0
   * - Skew, flops and SRAM pins
     - 0.60 ns (0.7)
     - 0.485 ns
     - 0.485 ns
   * - Insertion delay
     - 5.1 ns
     - 2.305 ns
     - 2.305 ns
   * - Engine tap spread at slow
     - 150 ps
     - 13 ps
     - 13 ps
   * - Hold-buffer share
     - 10%
     - 1.062%
     - 1.062%
   * - ``roi_interval_cycles``, the top's goal
     - 20
     - 16.21
     - 16.21
   * - Fetch latency
     - 7 cycles
     - 6
     - 6 (RTL and test unchanged)
   * - Outline goals, engine / top
     - 596,100 / 4,214,200 um2
     - 596,030 / 4,214,125
     - 596,030 / 4,214,125
   * - Static IR drop at typical, engine / top ``VDD``, ``VSS``
     - 1.5%
     - 0.020% / 0.115%, 0.070%
     - 0.020% / 0.115%, 0.070%
   * - Electromigration at fast, worst ratio, engine / top
     - 1
     - 0.108 / 0.233
     - 0.108 / 0.233
   * - Strict antenna reading, markers over the limits
     - 0
     - 0
     - 0
   * - Scan shift (21 chains) and four-state reset
     - pass
     - pass
     - pass
   * - Survivor proofs (14 proofs of 9 cases)
     - all
     - all proved
     - all proved
   * - Top's mutants, all / control, main bench alone
     - 85% / 70%
     - 93.3% / 95.0%
     - 93.3% / 95.0%
   * - Top's coverage, lines / branches
     - 90%
     - 99.8% / 98.8%
     - 99.8% / 98.8%

The final DEFs of this run equal those of the 1.2 release run to the byte:
``10_fill.def`` of the engine (MD5 ``2faa0a85462b96bfef014e9a646d87e1``) and
``12_fill.def`` of the top (MD5 ``50de4d33b56a19f1cca87430a25f0c4a``). The
electromigration run at fast takes the power of each level's workload, 3.835
and 25.759 mW here against 3.824 and 25.718 mW in 1.2, since the engine's
activity now comes from its own run; the worst ratios did not change in
their third figure.

Release run
-----------

``make release THREADS=8`` on a clean clone of commit 2e8a0a0, with an empty
build folder, on a machine with nothing else running, rebuilt both levels and
ran both whole sign-offs with the release bars and every project check, in
26 minutes (11:21 to 11:46), and ended with exit 0:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 152 s
           all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (5 others proved equivalent)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 200 s
           note: each road_engine counts with the 3.071 mW of its own run
   PASS  mutants      2 of 2 items passed, 486 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults

Every recorded figure equalled the recording runs' (record 15 of 15 and 17
of 17). The engine's ``gatesim`` passed 16 of 16 (eight runs on the
synthesis and final netlists, from three random starts and from all ones),
its coverage was 100% of 442 lines and 119 branches, and its bench's eight
runs took 0.48 s of simulation (``rtl_simulation_s``). The top's coverage was
99.84% of lines and 98.83% of branches, its mutants 28 of 30 and 19 of 20.

The project's checks in the same run:

* Flat timing: setup +0.486 / +1.568 ns and hold +0.191 / +0.073 ns at slow
  / fast, no failing path between an engine and the spine, ``FLAT TIMING
  PASS`` at each corner.
* Clock figures: tap spread 13 ps, insertion delay 2.305 ns, skew 0.485 ns,
  hold-buffer share 1.062%, all PASS.
* Scan shift of all 21 chains (longest 912) and the four-state reset run:
  PASS.
* Electromigration at fast: worst ratio 0.108 in the engine and 0.233 in the
  top.
* Static IR drop at typical: 0.020% in the engine, 0.115% on ``VDD`` and
  0.070% on ``VSS`` at the top.
* Strict antenna reading of the merged top GDS: ``ANTENNA PASS: 0 markers
  over the limits, 0 between the kit's ratio and 220``.
* Survivor proofs: 14 proofs of the 9 cases, ``SURVIVOR PROOFS PASS``.

An earlier release run of the same commit, on the previous machine while a
clean-clone build shared it, also ended in ``SIGNOFF PASS`` at both levels,
with the engine's mutants at 27 of 30 and 16 of 20 (section Mutants). Its
build folder did not survive the change of machine, so the figures above are
from the run of this section alone.

The engines' timing views are written one corner a session (``make
abstract-engine`` runs the view stage once for slow, typical and fast), and
from constraints without input drivers, so the fast view holds the fast
corner's clock-to-output. Flat timing, which reads both netlists with each
corner's parasitics, agrees with the top's sign-off on hold at fast
(+0.073 against +0.075 ns).

Earlier releases
----------------

Each earlier release was built again from its tag on a clean clone with an
empty build folder (``make all THREADS=8``), and every build ended with exit
0, in 5 to 8 minutes. Every engine DEF equalled that of its release run
at once. Every top DEF differed from it, since on a clean checkout those
commits synthesize the top before the engine's timing views exist. A second
``make all`` in the same folder synthesized the top again against the views,
and the final top DEFs of ``v1.0``, ``v1.1`` and ``v1.2`` then equalled
those of their release runs to the byte. The ``v1.0`` builds that release 1.2
compared with were of the first kind, which is why they did not equal its
release run. Commit bb7b08b makes ``make all`` build the engine's views
first, so that one run gives the release layout (section Release run).

Not run or not checked
----------------------

* At a release the functional-mode check of ``scan_out`` is not counted,
  since only the main bench counts there (section The engine's main bench).
* The workload run's hits are drawn from the top's distribution with the
  engine bench's own random source, so they are not the top's hits. The
  records score 11.12 on average against 11.56.
* The kit's density and extra rules, and metal fill, as in the earlier
  releases.
