# Leafhopper-ROIF

Leafhopper-ROIF is the region-of-interest road filler of the Level-2 trigger
preprocessor, in IHP SG13G2 at 160 MHz and 137 MHz. For every Level-1 region
of interest it reads the RoI's tracker hits out of eight hit banks, bins each hit into a
road histogram, and appends the four best roads, with their layer masks and
scores, to the RoI record. The top level `roif_top` holds the hit writer,
banks, crossbar, dispatcher, record merger and register ring, and four copies
of the hardened partition `road_engine`. There are 14 SRAM macros.

![Routed top level: the four engines at the corners and the cross-shaped spine](doc/images/roif_top_routed.png)

Targets against measured results of release 1.10, commit 1db395a, from its
release run: `make release THREADS=8` on a clean clone with an empty build
folder (section Release 1.10). Release 1.10 mends the engine's pattern table
access so that a write that a busy engine refuses is never carried out when
the core reset falls before the next edge, and lays out both levels again.
One set of layouts, built at 6.25 ns, is signed off at both speed grades.
E160 and E are the release run's sign-off of `road_engine_160` and
`road_engine`, T160 and T those of `roif_top_160` and `roif_top`, all with
the release bars. F is the project's own checks in the same run, at 6.25 ns,
and S its spare report. The figures of release 1.9 (commit 44efa8d, its
release run) stand beside them, except for the two table rows, whose 1.9
figures come from the engine table reset bench and the reset timing check run
by hand on release 1.9's sources and flat views (record: Refused table write
and release 1.10, in `runs/`). The hold rows take the 0.05 ns hold
uncertainty inside the slack; up to release 1.9 this table gave it as a limit
of +0.05 ns on the slack.

| Target | Limit, 160 MHz / 137 MHz | 1.10 at 160 MHz | 1.10 at 137 MHz | 1.9 at 160 MHz | 1.9 at 137 MHz | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict, engine and top, with the release bars | SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | E160, T160, E, T |
| A busy engine's refused table write met by `rst_n` 0 to 2 edges later: read-backs of an entry that took it, engine table reset bench at 6.25 and 7.30 ns | 0 | 0 | 0 | 220 | 220 | F (`make test-table-reset`) |
| Pattern tables through a core reset between clock edges: table inputs that move between edges, table reset bench | 0 | 0 | same RTL | 0 | same RTL | F (`make test-table-reset`) |
| Engine registers' clears into a table input | none | none; the table-side registers have +3.143 ns of setup and +0.144 ns of hold into the tables | | `rst_n` reaches all four tables through the idle registers' clears | | F (`make reset-timing-top`) |
| Integration SDC files with `clk_io` off the grade's core period | 0 | 0 of 12 | | 0 of 12 | | F (`make check-handoff-clocks`) |
| `STATUS`: `REVISION`, bit 6 `RECORD_STALLED` | | 0x02, present | same | 0x02, present | same | T160, T (bench, equivalence) |
| Filler's power on the sustained workload, `power_mw` at typical | 25.4 / 21.7 mW | 24.558 mW | 21.403 mW | 24.621 mW | 21.460 mW | T160, T |
| Engine's power on its own workload run, typical | | 3.728 mW | 3.192 mW | 3.742 mW | 3.204 mW | E160, E |
| Setup at slow, engine / top | +0.15 ns, the top at 160 MHz at least +0.073 ns | +0.255 / +0.187 ns | +1.305 / +1.237 ns | +0.153 / +0.152 ns | +1.203 / +1.202 ns | E160, T160, E, T |
| Hold, worst mode and corner, engine / top | >= 0 with the 0.05 ns hold uncertainty | +0.096 / +0.034 ns | +0.096 / +0.034 ns | +0.099 / +0.068 ns | +0.099 / +0.068 ns | as above |
| Flat setup at slow / fast, both levels at 6.25 ns | >= 0 | +0.153 / +0.830 ns | (built at 6.25 ns) | +0.089 / +0.805 ns | | F |
| Flat hold at slow / fast | >= 0 with the 0.05 ns hold uncertainty | +0.156 / +0.033 ns | | +0.211 / +0.064 ns | | F |
| Failing engine-to-spine and spine-to-engine paths | 0 | 0 | | 0 | | F |
| Engine tap spread at slow | 150 ps | 5 ps | | 21 ps | | F |
| Insertion delay to any flop or SRAM | 5.1 ns | 2.544 ns | | 2.447 ns | | F |
| Clock skew, flat over flops and SRAM pins | 0.60 / 0.7 ns | 0.582 ns | | 0.495 ns | | F |
| Hold-buffer share of cell area | 10% | 1.31% | | 1.16% | | F |
| Engine occupancy for 64-hit RoIs back to back, `bench_occupancy_cycles` | 88 cycles | 64 | 64 | 64 | 64 | E160, E |
| `roi_interval_cycles` (one 64-hit RoI every N cycles) | 20 | 16.21 | 16.21 | 16.21 | 16.21 | T160, T |
| Fetch latency without contention | 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | fetch latency test in CI |
| Synchronizer MTBF, all twelve of the ring crossing | | 2.7e32 years | 1.4e41 years | 2.7e32 years | 1.4e41 years | `make mtbf` at 1.5 (the synchronizers are unchanged) |
| Cells at synthesis, engine / top | about 16,000 / 14,000 | 10,492 / 13,422 | same netlists | 10,470 / 13,404 | same | E160, T160 |
| Placed cells, both levels | about 78,000 | 77,513 | same layouts | 77,082 | same | E160, T160 |
| Outline goal, `die_area_um2`, engine / top | 596,100 / 4,214,200 um2 | 596,030 / 4,214,125 um2 | same | 596,030 / 4,214,125 um2 | same | E160, T160 |
| Top's ports, layers and shapes against release 1.7 | equal | equal (placed from `flow/roif_top/pin_places.tcl`) | same | equal | same | floorplan stage |
| Static IR drop, engine / top | 1.5% / 1.5% | 0.036% / 0.160% | 0.031% / 0.137% | 0.047% / 0.126% | 0.040% / 0.108% | E160, T160, E, T |
| DC electromigration at the fast corner, worst ratio to the LEF limit, engine / top | 1 | 0.218 / 0.380 | | 0.324 / 0.304 | | F |
| DRC, LVS, both levels | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | E160, T160, E, T |
| Antenna markers, kit's deck read strictly on the merged top GDS | 0 | 0 | | 0 | | F |
| Scan chains (21, at most 1,000 flops) shifted at gate level | all pass | all 21 pass | | all 21 pass | | F |
| Four-state simulation, no control output unknown after reset | pass | pass | | pass | | F |
| Coverage, lines / branches, engine / top, each by its own bench | 90%, the new lines covered | 100 / 100%, 99.8 / 98.9% | same | 100 / 100%, 99.8 / 98.9% | same | E160, T160 |
| Mutants caught by the level's own bench, all / control, engine / top | 26 of 30 / 14 of 20 (85% / 70% at sign-off) | 28 of 30 / 16 of 20, 27 of 30 / 19 of 20 (the design's own bench, as the release bars count) | same draw | 28 of 30 / 17 of 20, 27 of 30 / 19 of 20 | same draw | E160, T160 |
| Mutant survivors proved equal at their unit's outputs | all | all that have a proof case (engine 12, 21, 92, 93, 101; top 5, 12); engine survivor 105 and top survivor 2 have none | | all that have a proof case; top survivor 2 has none | | F (`make prove-survivors`) |
| Spare groups and cells, engine / top | about 20 / 45 groups | 23 / 60 groups, 460 / 1,200 cells | same layouts | 23 / 61 groups, 460 / 1,220 cells | same | S |
| Largest distance from a logic cell to a spare of each function, along x plus y (per axis), engine / top | 150 um | 164.6 (90.7) / 243.6 (191.3) um, open | same | 166.9 (102.1) / 248.0 (190.6) um, open | same | S |
| Spare flops over 150 um along x plus y from an ungated leaf of fewer than 8 sinks, engine / top | none | 6 of 23 (farthest 269.0 um), 7 of 60 (244.6 um), open | same | 5 of 23 (234.0 um), 6 of 61 (249.1 um), open | same | S |

## Releases

| Release | Commit | Tag | Verdict of its release run | Record in `runs/` |
|---|---|---|---|---|
| 1.0 | 15960e6 | `v1.0` | SIGNOFF PASS at both levels | Closure and release 1.0 |
| 1.1 | 3dbc17c | `v1.1` | SIGNOFF FAIL at both levels: the engine's mutant bar, and the top's levels check | Power reduction for release 1.1 |
| 1.2 | 22aaa71 | `v1.2` | SIGNOFF FAIL at both levels, as in 1.1 | Release 1.2 |
| 1.3 | 2e8a0a0 | `v1.3` | SIGNOFF PASS at both levels | Release 1.3 |
| 1.4 | 21ab5ef | `v1.4` | SIGNOFF PASS at both levels and at the ECO's top | ECO 1 and release 1.4 |
| 1.5 | 5010be8 | `v1.5` | SIGNOFF PASS at both levels and both grades | Speed grade of 160 MHz and release 1.5 |
| 1.6 | bbf4c19 | `v1.6` | SIGNOFF PASS at both levels and both grades | Spare cells and release 1.6 |
| 1.7 | e7618b7 | `v1.7` | SIGNOFF PASS at both levels, both grades and the ECO's top at both grades | Metal-only ECO 2 and release 1.7 |
| 1.8 | b2743c2 | `v1.8` | No release run: its whole runs gave SIGNOFF PASS at both levels at 160 MHz and the engine at 137 MHz, and SIGNOFF FAIL at the top at 137 MHz, on its power goal | Table reset and release 1.8 |
| 1.9 | 44efa8d | `v1.9` | SIGNOFF PASS at both levels and both grades | Top clock balance and release 1.9 |
| 1.10 | 1db395a | `v1.10` | SIGNOFF PASS at both levels and both grades | Refused table write and release 1.10 |

Each release is rebuilt from its own commit with `make all`, and signed off
with `make release`. Release 1.4's top is the ECO on release 1.3's routed
top, built at 21ab5ef; from 1.5 on, the counter is in the sources. Release
1.7's top is ECO 2 on release 1.6's routed top, built at e7618b7 from `eco/`,
`eco/make/` (then in `flow/`) and `flow/roif_top_eco2`, which stay in the tree
outside the build and CI; from 1.8 on, the stall bit is in the sources.
Release 1.9 is release 1.8's sources and engine with the top laid out again
from its clock trees on.
Release 1.10 is a new layout of both levels from its own sources. ECO 2's
files stay outside the build and CI and run at e7618b7 (`eco/README.rst`);
release 1.10 needs no ECO, since its change is in the RTL.

A fresh checkout may come without tags; the commits above are the releases.
The layouts of 1.0, 1.1 and 1.2 build again from their commits and equal
those of their release runs, but only after a second `make all`, since on a
clean checkout those commits synthesize the top before the engine's views
exist (record: Release 1.3, section Earlier releases).

## RTL freeze

The RTL was frozen at commit 29ce329 for release 1.0. The outline is fixed:
the engine at 1051.20 x 567.00 um (core 1041.60 x 559.44 um, 52%
utilization at synthesis) and the die at 2352.00 x 1791.72 um (4.214 mm2).
An RTL change needs a reason from a report, a review or a failing test.
Release 1.1 changed the RTL of both levels for power, on the sign-off power
check's instance table and the workload's pin activity: idle register groups
went behind clock gates, and the RoI and hit data are held at 0 between
transfers. The locked bench passed unchanged, and equivalence of each
netlist with the RTL passed. Release 1.2 left the RTL and the bench as in
1.1, and release 1.3 left the RTL, flow, constraints and the top's bench as
in 1.2. Release 1.4 leaves `rtl/`, `flow/`, `constraints/`, `model/`,
`designs/` and `tb/` as in 1.3 and makes its change as an ECO, from patches in
`eco/`. Release 1.5 merges the ECO into `rtl/`, `model/` and `tb/` and changes
the RTL of both levels for 6.25 ns, each change with the timing report that
called for it (record: Speed grade of 160 MHz and release 1.5); the locked
bench passes unchanged. Release 1.6 adds the `REVISION` field for the plan
review of the spare cells, and clocks the RoI data register on
`roi_in_valid` for the RoI port's setup at 160 MHz (record: Spare cells and
release 1.6); the locked bench passes unchanged. Release 1.7 leaves `rtl/`,
`model/`, `designs/` and `tb/` and the stages of release 1.6 as they are and
makes its change as a metal-only ECO from patches in `eco/`, with the bench's
changes in `eco/tb.patch` (record: Metal-only ECO 2 and release 1.7). Release
1.8 merges ECO 2's change into `rtl/` and `model/`, and keeps the bench's
changes since the lock, ECO 2's and `REVISION` at `0x02`, as
`tests/bench/roif_tb.patch`, since `tb/` is locked. For the table reset
defect it takes the engine's table-side input registers off the asynchronous
reset, with the failing tests that called for it (record: Table reset and
release 1.8); the locked engine bench passes unchanged. Release 1.9 leaves
the RTL and the benches as in 1.8. Release 1.10 decides the engine's table
access on an edge-reset copy of its idle term, with the failing tests that
called for it (record: Refused table write and release 1.10); the locked
benches pass unchanged. Open
items of sign-off would stand in `tb/pending`, the one list that sign-off
takes since the bench was locked again, and it is empty. Sign-off refuses a
`signoff/pending` beside it, and the locked list takes only `tool:` rows, so
the open items of the project's own checks stand in `signoff/project_pending`.

## Release 1.10

Release 1.10 is commit 1db395a, tagged `v1.10`. It mends one case of the
table reset defect that release 1.8 left in the engine, and lays out both
levels again (record: Refused table write and release 1.10):

* A busy engine that had sampled a table write carried it out when `rst_n`
  fell before the next edge, because the table's access was decided on the
  engine's idle term, which the reset raises at once. The access now takes
  `table_idle`, a copy of that term made of registers that take the reset on
  a `clk` edge (Leafhopper-ROIF specification, Pattern tables through a
  reset), so a refused access never reaches the table and the table's inputs
  change only after edges in every case.
* The engine table reset bench drives that sequence at one engine's ports
  (`tests/table_reset/README.rst`). Release 1.9's sources fail it with 220
  read-backs of an entry that took the refused write at each period. The
  reset timing check now judges every engine register's clear and fails on
  release 1.9's flat views.
* The engine's clock tree roots each gated branch on a `buf_16` and stops
  the cells below at `buf_8`, which keeps the ungated tree short: the engine
  draws 3.192 mW at 137 MHz, and the top 21.403 mW against 21.7 mW.

The release run, `make release THREADS=8` on a clean clone of 1db395a with
an empty build folder, 10:35 to 12:12 UTC, exit 0. Its final DEFs of both
levels equal those of the main build on which the `--record` runs were made
(compared without their header lines). Its verdicts and the project's checks
(flat timing at slow, then fast: setup +0.153 / +0.830 ns, hold +0.156 /
+0.033 ns; scan shift of the engine's 4 chains, then the top's 21 with the
engines' inside):

```
SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
12 integration SDC files checked
PASS engine_tap_spread          0.005 ns  (limit 0.150) at slow
PASS insertion_delay            2.544 ns  (limit 5.1) at slow, latest u_banks.g_bank[4].u_arbiter.bank_wdata[30]$_DFF_P_/CLK
PASS skew                       0.582 ns  (limit 0.60) at slow over 15805 registers and 14 SRAM clock pins
PASS hold_buffer_share          1.306 %   (limit 10.0) 2683 cells, 32543 of 2492472 um2
FLAT TIMING PASS
FLAT TIMING PASS
PASS reset into the pattern tables at slow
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
```

CI, `.ci/run` with an empty `HOME` on a clean clone of 1db395a, passed in
18 minutes; the commits after it change documents only.

Closed: a refused table write carried out under a reset, at the engine's
ports, and the reset timing check's exception for the idle term. The
engine's setup at 160 MHz is +0.255 ns, over its +0.15 ns.

Open, and stated where they apply:

* The top's hold is +0.034 ns at fast and flat hold at fast +0.033 ns
  (release 1.9: +0.068 and +0.064 ns), on the RoI data inputs into
  `u_dispatch.u_input.in_data_q`. Both pass with the 0.05 ns hold
  uncertainty inside the slack, but not against the +0.05 ns limit on the
  slack that this table gave up to release 1.9. The flow's final report
  reads no hold under +0.056 ns at fast, and the flow's RoI hold pads were
  trimmed against its own reading; the difference was not traced.
* Flat skew is 0.582 ns against 0.60 ns (release 1.9: 0.495 ns).
* Engine survivor 105 (`issue_last` stuck at 1 in `busy_next`) has no proof
  case and no test catches it. A running fetch always has its buffer claimed,
  so the term that it removes never decides the copy; this rests on that
  reasoning alone. The engine table reset bench passes without the slot or the
  fetch term as well. The top's survivor 2 (a bit of engine 3's histogram
  stuck at 0) is still not equivalent and not caught by the top's bench.
* The top's spare reach is 243.6 um along x plus y and 191.3 um per axis, as
  no group stands in the RoI skid's box. 6 of the engine's and 7 of the top's
  spare flops lie over 150 um from a leaf with room. The engine's reach is
  164.6 um (`signoff/project_pending`).
* The lookup's survivor proof takes the table's copies as equal to the valids
  and the idle term on every edge, which the benches assert; a reset with the
  clock stopped is outside the proofs.
* `REVISION` reads `0x02` in releases 1.8, 1.9 and 1.10, so a die's `STATUS`
  does not tell them apart.
* `make -C tests/engine` fails: its lint stops on `read_group`, unused in
  `road_engine`, and its test fails the first table read-back under Verilator,
  on release 1.9's sources as on these. It is not in CI and was not looked
  into.
* Not run: the table reset benches at gate level or in scan mode, the kit's
  density and extra DRC rules, electromigration at 137 MHz, the synchronizer
  MTBF (unchanged synchronizers).

## Release 1.9

Release 1.9 is commit 44efa8d, tagged `v1.9`. It is release 1.8 with the
top's clock trees built again (record: Top clock balance and release 1.9):

* The top's clock tree stage takes the RoI skid's placement box off before
  it builds the trees, since the legalizer kept every other cell, tree
  buffers too, out of it. The skid's trees then stand among their registers,
  the groups balance to 2.110 ns at slow where release 1.8's balanced to
  2.424 ns, and the balance takes 772 chain buffers where it took 1,335.
* The top at 137 MHz draws 21.460 mW on the sustained workload, under its
  limit of 21.7 mW (release 1.8: 21.720 mW, over it), and 24.621 mW at
  160 MHz.
* The top's setup at 160 MHz is +0.152 ns, over the +0.073 ns that the plan
  keeps and the +0.15 ns that it aims at (release 1.8: +0.061 ns).

RTL, netlists, the benches, the engine's layout and the top's floorplan and
placement up to the trees are release 1.8's, and so are its two mends: the
pattern tables kept through a core reset between clock edges, and `clk_io` at
each grade's period in the integration SDC files.

The release run, `make release THREADS=8` on a clean clone of 44efa8d with
an empty build folder, 04:53 to 06:27 UTC, exit 0. Its final DEFs of both
levels equal those of the main build on which the `--record` runs were made.
Its verdicts and the project's checks (flat timing at slow, then fast: setup
+0.089 / +0.805 ns, hold +0.211 / +0.064 ns; scan shift of the engine's 4
chains, then the top's 21 with the engines' inside):

```
SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
12 integration SDC files checked
PASS engine_tap_spread          0.021 ns  (limit 0.150) at slow
PASS insertion_delay            2.447 ns  (limit 5.1) at slow, latest u_banks.g_bank[4].u_arbiter.turn[2]$_DFFE_PP0P_/CLK
PASS skew                       0.495 ns  (limit 0.60) at slow over 15797 registers and 14 SRAM clock pins
PASS hold_buffer_share          1.162 %   (limit 10.0) 2302 cells, 28911 of 2487453 um2
FLAT TIMING PASS
FLAT TIMING PASS
PASS reset into the pattern tables at slow
PASS reset into the pattern tables at fast
SCAN SHIFT PASS
SCAN SHIFT PASS
FOUR STATE PASS
ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.324, margin 67.6% of the limit
ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.304, margin 69.6% of the limit
ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
SURVIVOR PROOFS PASS
spare_report road_engine: OPEN (15 faults held open under spare_report:road_engine:leaf, spare_report:road_engine:reach, 4 s)
spare_report roif_top: OPEN (17 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 13 s)
test-table-reset: the sources pass, every wrong source fails for its reason
```

CI, `.ci/run` with an empty `HOME` on a clean clone of 44efa8d, passed in
20 minutes; the commits after it change documents only.

Closed: the top's power at 137 MHz, which release 1.8 missed, and the top's
RoI port setup at 160 MHz under the plan's +0.073 ns. With release 1.8's
mends, release 1.9 closes the pattern tables through a core reset between
clock edges and every integration SDC with `clk_io` at its grade's period.

Open, and stated where they apply:

* The top's spare reach is 248.0 um along x plus y and 190.6 um per axis, as
  no group stands in the RoI skid's box; a trial with groups in the box
  still reached 179.2 um. 5 of the engine's and 6 of the top's spare flops lie
  over 150 um from a leaf with room. The engine's reach is 166.9 um
  (`signoff/project_pending`).
* The engine's setup at 160 MHz is +0.153 ns, 3 ps over its +0.15 ns.
* The top's hold is +0.068 ns (release 1.8: +0.080 ns), on a hit input port
  whose reference and capture registers hang on different leaves of one
  gated tree.
* The reset timing check leaves out the engine's idle-term registers on a rule
  that a bench assertion holds, and the survivor proof of the lookup takes the
  table's copies as equal to the valids on every edge; a reset with the clock
  stopped is covered by neither.
* The top's survivor 2 (a bit of engine 3's histogram stuck at 0) is still
  not equivalent and not caught by the top's bench.
* `REVISION` reads `0x02` in releases 1.8 and 1.9, which have one RTL, so a
  die's `STATUS` does not tell them apart.
* Not run: the table reset bench at gate level or in scan mode, the kit's
  density and extra DRC rules, electromigration at 137 MHz, the synchronizer
  MTBF (unchanged synchronizers).

## Release 1.8

Release 1.8 is commit b2743c2, tagged `v1.8`. It is a new layout of both levels
with release 1.7's function, the top's ports in release 1.7's places, and two
mends (record: Table reset and release 1.8):

* The pattern tables keep their contents through a core reset that falls at
  any point of the cycle. In each engine the table takes its enable, write and
  address select from copies of `hit_valid_q` and `cfg_valid_q` that take the
  reset on a `clk` edge, and its address and data from payload registers with
  no reset (Leafhopper-ROIF specification, Pattern tables through a reset). In
  release 1.7 those inputs could move inside the macro's setup and hold
  windows when `rst_n` fell between edges.
* Every integration SDC gives `clk_io` the core period of its grade. The
  `137mhz` files of release 1.7 held it at 6.25 ns.
* `RECORD_STALLED` is in the RTL, and `REVISION` reads `0x02`.

New checks: `make test-table-reset` (the table reset bench on the sources and
on two wrong sources, in CI), `make reset-timing-top` (the reset's way into
the tables through the registers' clear arcs), and `make check-handoff-clocks`
with `make test-check-handoff-clocks`. Each was seen failing on release 1.7.
ECO 2's files stay in the tree, outside the build and CI, and run at
e7618b7 (`eco/README.rst`).

No release run was made: the whole run of `roif_top` at 137 MHz fails its
power goal, so the release bars can't pass. The whole runs and the project's
checks on the same layout (record: Table reset and release 1.8):

```
SIGNOFF PASS road_engine_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS road_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS roif_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF FAIL roif_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record
        fail power_mw: 21.72 (at most 21.7)
PASS skew                       0.583 ns  (limit 0.60) at slow over 15797 registers and 14 SRAM clock pins
FLAT TIMING PASS (slow and fast, 6.25 ns)
PASS reset into the pattern tables at slow
PASS reset into the pattern tables at fast
test-table-reset: the sources pass, every wrong source fails for its reason
SCAN SHIFT PASS (engine and top, all 21 chains)
FOUR STATE PASS
ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.324, margin 67.6% of the limit
ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.301, margin 69.9% of the limit
SURVIVOR PROOFS PASS
ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
spare_report road_engine: OPEN (15 faults held open under spare_report:road_engine:leaf, spare_report:road_engine:reach, 4 s)
spare_report roif_top: OPEN (17 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 14 s)
```

CI, `.ci/run` with an empty `HOME` on a clean clone of b2743c2, passed in 17
minutes.

Closed: the pattern tables through a core reset between clock edges (the
table reset bench, 0 moves where release 1.7 has 100), the reset's way into
the tables (no engine register's clear reaches them outside the idle term),
and every integration SDC with `clk_io` at its grade's period.

Open, and stated where they apply:

* The top at 137 MHz draws 21.720 mW on the sustained workload, 0.020 mW over
  the limit of 21.7 mW, so its sign-off fails on that goal (release 1.7:
  21.352 mW). At 160 MHz it draws 24.921 mW against 25.4 mW. The new top's
  clock tree is balanced to 2.42 ns where release 1.6's was balanced to
  2.11 ns, and its clock draws 3.623 mW at 137 MHz. The late groups that set
  that balance (the RoI skid and the queue's gates) were not mended in this
  release; release 1.9 mends it.
* The top's RoI port has +0.061 ns of setup at 160 MHz, under the +0.073 ns
  that the plan keeps from release 1.5 (release 1.7: +0.161 ns). Sign-off
  passes. Release 1.9 reads +0.152 ns.
* The top's spare reach is 254.6 um along x plus y and 205.2 um per axis, as
  no group stands in the RoI skid's box, and 5 of the engine's and 6 of the
  top's spare flops lie over 150 um from a leaf with room
  (`signoff/project_pending`).
* The reset timing check leaves out the engine's idle-term registers on a rule
  that a bench assertion holds, and the survivor proof of the lookup takes the
  table's copies as equal to the valids on every edge; a reset with the clock
  stopped is covered by neither.
* The top's survivor 2 (a bit of engine 3's histogram stuck at 0) is still
  not equivalent and not caught by the top's bench.
* Not run: the table reset bench at gate level or in scan mode, the kit's
  density and extra DRC rules, electromigration at 137 MHz, the synchronizer
  MTBF (unchanged synchronizers).

## Release 1.7

Release 1.7 is commit e7618b7, tagged `v1.7`. It is release 1.6 with a
metal-only change on the top, ECO 2: `STATUS` bit 6, `RECORD_STALLED`, reads
1 when `rec_out_valid` was high and `rec_out_ready` low on the `clk` edge just
before the core takes the read's value, and `REVISION` reads `0x01`
(Leafhopper-ROIF interface, Registers; `eco/README.rst`). No
cell is added, removed, moved or resized, and only 34 of the top's nets have
new wires. The files and targets named below are at that commit; from 1.8 on
they stand outside the build and CI, and the stall bit is in the sources.

* `eco/` holds the RTL, model and bench changes as patches, which make applies
  to a copy in `build/eco2/src`. The patched RTL goes through the top's
  synthesis unchanged, and `scripts/eco_connections.py` derives the
  connections from it and release 1.6's netlist: one revision tie to move and
  one term to OR into bit 6 of the response word.
* `flow/roif_top_eco2` makes them with 15 spares (a mux beside the record
  output, ten `buf_4` across 1.6 mm, a NAND, an `a21oi` and two inverters at
  the register file) and the revision tie, routes the changed nets alone with
  every other wire held, and splices their wiring into release 1.6's DEF.
  The bit needs no new flop, clock leaf, reset, chain or diode.
* `roif_top_160_eco2` and `roif_top_eco2` sign the ECO off at both grades,
  with the frozen check against release 1.6's final DEF (ports, base layers,
  pins, pin order, outline, TopMetal2 and TopVia2, nothing excepted) and goals
  of 0 cells added, removed, moved and resized.
* The patched bench checks the new bit wherever `rec_out_ready` is held over a
  read, and `REVISION` in every `STATUS` read, in the existing runs; four
  wrong patches each fail their run in CI (`tests/eco2/README.rst`).
* `make gds-compare` lists the mask layers that changed, and
  `make spare-report-eco` names the used spares and the revision field on the
  ECO's database. The hand-off writes the ECO's views in
  `build/handoff/roif_top_eco2/` beside release 1.6's.

The release run, `make release THREADS=8` on a clean clone of it with an
empty build folder, ended with exit 0 after 63 minutes (08:27 to 09:30). Its
release 1.6 databases equal those of 1.6's release run to the byte, and the
ECO's final DEF equals that of the recording runs. The verdict lines of its
checks, with repeats merged:

```
SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS roif_top_160_eco2: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS roif_top_eco2: 32 passed; not applicable: rebuilt, faults
PASS skew                       0.489 ns  (limit 0.60) at slow over 15789 registers and 14 SRAM clock pins (ECO's top)
FLAT TIMING PASS (1.6's top and the ECO's, slow and fast, 6.25 ns)
SCAN SHIFT PASS (engine, 1.6's top and the ECO's, all 21 chains)
FOUR STATE PASS (1.6's and the patched sources)
ELECTROMIGRATION PASS roif_top_160_eco2 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.453, margin 54.7% of the limit
ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read (1.6's top and the ECO's)
SURVIVOR PROOFS PASS (1.6's draws and the ECO's)
spare_report road_engine: OPEN (17 faults held open under spare_report:road_engine:leaf, spare_report:road_engine:reach, 2 s)
spare_report roif_top: OPEN (14 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 7 s)
spare_report roif_top: OPEN (14 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 13 s) (the ECO's)
gds_compare roif_top: PASS (0 faults, 11 layers changed, 5.2 s)
run_wrong_patches: correct copy passes, every wrong patch fails its run
test_eco_scripts: 6 caught, 0 missed
```

CI, `.ci/run` with an empty `HOME` on a clean clone of e7618b7, passed in
9 minutes (08:27 to 08:36).

Closed: ECO 2 as a metal-only change, signed off at both grades with the
release bars beside release 1.6's four configurations, every figure of
release 1.6 held on the ECO's top (setup at 160 MHz +0.161 ns against
+0.162 ns, power 24.498 and 21.352 mW against 24.494 and 21.349 mW), the
frozen check and GDS comparison clean, and the review's C1 to C7 in the
design review's table.

Open, and stated where they apply:

* Release 1.6's base layers miss the spare reach of 150 um counted along x
  plus y, the wire that a metal change lays: 164.6 um in the engine and
  183.4 um at the top at worst (97.0 and 105.8 um per axis, which 1.6
  counted), and 7 of the engine's 23 spare flops and 3 of the top's 62 lie
  over 150 um from a leaf with room (213.1 and 180.5 um at worst). The spare
  stage took a group wherever a logic cell lay over 110 um per axis from the
  groups already taken, which covers a square, not the diamond of 150 um
  along x plus y. A metal-only change can't move a cell, so these stand open
  in `signoff/project_pending`, which the spare report reads, and the next
  change of base layers must place by x plus y. After the ECO the unused
  `buf_4` reach 325.9 um along x plus y at worst.
* The bench's wrong patch that takes the bit from `rec_out_valid` alone is
  caught in one of four reads while records flow, since valid is high on fewer
  than half of the edges there, so another timing could let it pass; no bench
  check pins the sampled edge, which the equivalence checks settle.
* The top's survivor 2 (a bit of engine 3's histogram stuck at 0) is still
  not equivalent and not caught by the top's bench, as in releases 1.5 and
  1.6. One control mutant of the ECO's draw is caught only by the directed
  bench, so the ECO's top counts 18 of 20 control mutants by its own bench.
* `flow/spares.mk` and `flow/views.mk` of release 1.6 changed for the spare
  report's arguments only; the release run's 1.6 databases equal those of
  1.6's own release run.
* The ECO's LEF holds the same pins and shapes as release 1.6's with the
  supply pins written first, and its clock arrival at slow is 1 ps later.
* Not run: the kit's density and extra DRC rules, electromigration at
  137 MHz, the synchronizer MTBF (the synchronizers are release 1.5's).

## Release 1.6

Release 1.6 is commit bbf4c19, tagged `v1.6`. It readies both levels for
metal-only changes: spare cells in the base layers and a metal-programmable
`REVISION` field in `STATUS` bits 31:24, `0x00` in these layers
(Leafhopper-ROIF specification, Spare cells and the metal revision). Release
1.7 is planned as a metal-only change on this base, so this is the last
release in which cells can change or move.

* A stage after the clock trees (`7_spares`, `9_spares`) puts groups of 20
  spare cells on a grid of about 150 um: 23 in each engine, 62 at the top. It
  builds a clock leaf with room near every spare flop that has no ungated leaf
  of fewer than 8 sinks within 150 um (5 in each engine, 1 at the top).
* `make spare-report` checks groups, ties, reach and clock leaves on the
  routed levels and fails on a miss; `make signoff` and `make release` run it,
  and `make handoff` writes each level's spare inventory beside its views.
* The RoI data register is clocked while `roi_in_valid` is high and takes the
  data straight, its gate's balance chain ahead of its clock pin: the top's
  setup at 160 MHz is +0.162 ns, against 1.5's +0.073 ns.
* The top's clock tree takes the engine's slew aim, the clock trunk's chain
  buffers get antenna diodes, and the RoI hold pads keep 0.08 ns above the
  margin.

The release run, `make release THREADS=8` on a clean clone of it with an
empty build folder, ended with exit 0 after 43 minutes (05:37 to 06:20). The verdict lines of its checks, with
repeats merged:

```
SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
PASS engine_tap_spread          0.004 ns  (limit 0.150) at slow
PASS insertion_delay            2.427 ns  (limit 5.1) at slow
PASS skew                       0.489 ns  (limit 0.60) at slow over 15789 registers and 14 SRAM clock pins
PASS hold_buffer_share          1.258 %   (limit 10.0)
FLAT TIMING PASS (slow and fast, 6.25 ns)
SCAN SHIFT PASS (engine and top, all 21 chains)
FOUR STATE PASS
ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.160
ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.452
ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
SURVIVOR PROOFS PASS
ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
spare_report road_engine: PASS (0 faults, 1 s)
spare_report roif_top: PASS (0 faults, 4 s)
```

Closed: spare cells and the revision field in the base layers of both levels,
the spare report with its wrong inputs, both grades signed off with the release
bars, the top's setup at 160 MHz at +0.162 ns (the +0.15 ns that 1.5 missed),
power at 24.494 mW (160 MHz) and 21.349 mW (137 MHz) against 25.4 and 21.7 mW,
and every other figure of release 1.5 held.

Open, and stated where they apply:

* The CI floorplan check does not hold the spares' counts, reach and keep-outs,
  which the plan gives to it: CI stays as in release 1.5 and reaches only
  detailed placement. The spare report holds them on every `make signoff`.
* Each engine's clock power is 0.020 mW above 1.5's, for the clock leaves built
  for its spare flops, which toggle in every cycle.
* Flat skew is 0.489 ns against the 0.60 ns limit (0.431 ns in 1.5); the top's
  trees vary by about 0.1 ns of skew and 0.1 mW of clock power from layout to
  layout.
* The top's survivor 2 (a bit of engine 3's histogram stuck at 0) is still not
  equivalent and still not caught by the top's bench (Release 1.5). The top's
  control survivor 91 (`!score_near_end` stuck at 1 in engine 2's fetch) is
  caught by the top's directed bench, which a release does not count, and has
  no proof case.
* The wrong-counter case `wrong_counter_ring_reset` no longer applied to the
  release commit's register file; it is made again in commit 013c292, after
  the release commit, and CI passes there.
* Release 1.5's other open items stand as it lists them.

## Release 1.5

Release 1.5 is commit 5010be8, tagged `v1.5`. It adds the 160 MHz speed
grade. ECO 1's counter of clipped records is merged into `rtl/`, `model/` and
`tb/`, and one set of layouts is built with `clk` at 6.25 ns and signed off at
both grades: `road_engine_160` and `roif_top_160` against the 160 MHz limits,
`road_engine` and `roif_top` against the 137 MHz limits (Leafhopper-ROIF
specification, Speed grades). The hand-off writes an integration SDC for each
grade beside one set of views.

To reach 6.25 ns (record: Speed grade of 160 MHz and release 1.5):

* The engine's lookup gates the layer bits, not the road mask, with its window
  test. The scorer steers the histogram's read with a registered select for
  each buffer, registers a busy bit for each buffer's clock gate, and
  registers each buffer's read on its own. The engine repairs on its
  extracted routes. Occupancy stays at 64 cycles and the fetch latency at 6.
* The RoI port leaves 1.50 ns inside the block. Its registers sit in a band
  beside the pins, the data register's gate is enabled by ready alone, a copy
  of ready drives `roi_in_ready`, and the hold pads that the repairs before
  routing put on the RoI inputs are trimmed on the routes.
* The engine's port budgets, derived again at 6.25 ns, stay at 3.0 ns in and
  out. The locked bench passed unchanged after every RTL change.

The release run, `make release THREADS=8` on a clean clone of it with an
empty build folder, ended with exit 0 after 40 minutes. The verdict
lines of its checks, with repeats merged:

```
SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
PASS engine_tap_spread          0.010 ns  (limit 0.150) at slow
PASS insertion_delay            2.391 ns  (limit 5.1) at slow
PASS skew                       0.431 ns  (limit 0.60) at slow over 15789 registers and 14 SRAM clock pins
PASS hold_buffer_share          1.243 %   (limit 10.0)
FLAT TIMING PASS (slow and fast, 6.25 ns)
SCAN SHIFT PASS (engine and top, all 21 chains)
FOUR STATE PASS
ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.158
ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.379
ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
SURVIVOR PROOFS PASS
```

Closed: both grades signed off on one layout with the release bars, power at
24.826 mW (160 MHz) and 21.630 mW (137 MHz) against 25.4 and 21.7 mW, flat
timing, skew, taps, insertion delay and hold-buffer share at 6.25 ns, and every
figure of release 1.4 held at 137 MHz.

Open, and stated where they apply:

* Setup of the top at 160 MHz is +0.073 ns at sign-off, against the +0.15 ns
  that the grade's plan asks for. Sign-off's slack check passes, so the item
  is not in `tb/pending`, where a row under which nothing fails must go. The
  limiting paths are the RoI inputs `roi_in_data` and `roi_in_valid` into
  `u_dispatch.u_input.in_data_q`: 1.28 ns inside the block after the
  uncertainty, less 0.32 ns of the scan flop's setup, about 0.2 ns of OCV on
  clock paths not shared with the reference register, and the hold at fast
  against a minimum input delay of 0. Two trial layouts kept +0.156 ns (with
  the engine's table clocked ahead, flat skew 0.634 ns) and +0.167 ns (with
  the RoI data unmasked, 26.467 mW); the released layout meets both of those
  limits. The engine keeps +0.272 ns.
* Survivor 2 of the top's draw (a bit of engine 3's histogram stuck at 0)
  is not equivalent. The engine's own bench catches it in `random +seed=2`
  (three record errors, in a probe build), the top's does not. Release 1.4's
  survivor 91 is no longer drawn.
* The synchronizer MTBF comes from a SPICE fit of the flop at the slow corner
  alone, without extracted wiring (scripts/mtbf/README.rst).
* Release 1.4's other open items were not looked at again and stand as it
  lists them: `SCAN_OUT_FREE` on the engine's bench, electromigration limits
  rated at 105 C, the kit's density and extra rules not run, and the bench's
  checks of `CLIPPED_RECORDS` to within a ring read (tests notes,
  `tests/eco/README.rst`).

## Release 1.4

Release 1.4 is commit 21ab5ef, tagged `v1.4`. The ECO's files named below
(`eco/`, `flow/roif_top_eco`, `scripts/eco_patch.py`, the ECO's configuration)
are at that commit; main has merged the counter into its sources since 1.5. It adds the read-only register
`CLIPPED_RECORDS` at `0x18` of the register ring, which counts the records
sent on `rec_out` with the clipped status bit, at the same point as `RECORDS`
(Leafhopper-ROIF interface, Registers). Release 1.3 answers a read of `0x18`
with bad command. The change was made as ECO 1 on release 1.3's routed top,
and only the top changes (record: ECO 1 and release 1.4):

* The patched RTL went through the top's synthesis unchanged.
  `scripts/eco_patch.py` compared the new netlist with 1.3's by function and
  gave a patch of 97 cells with no old cell dead: the 19 new flops with their
  cones, and a term ORed onto each changed response bit.
* Scripted stages on 1.3's final database (`flow/roif_top_eco`) put the
  patch into free sites of the spine with every start cell locked, copied the
  `RECORDS` counter's gated clock tree for the new counter, stitched the new
  flops into chains 17 and 19, and routed the touched nets incrementally. No
  start cell moved; 120 logic cells were added and none removed.
* The ECO's own configuration, `signoff/roif_top_eco.toml`, includes the
  top's locked limits, holds ports, pins, pin order, outline, placement and
  the TopMetal2 grid against 1.3, and signs the ECO off with the release
  bars. Equivalence with the new synthesized netlist and with the patched RTL
  passed.
* The patched bench adds reads of the counter to the `stall`, core reset and
  ring reset runs. Each new check was seen to fail on a wrong counter
  (tests/eco/README.rst).
* `make handoff` writes the ECO's top views in place of 1.3's.

`make release THREADS=8` on a clean clone of it, with an empty build folder,
ended with exit 0 after 46 minutes. The verdict lines of its checks, with
repeats merged:

```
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
```

Closed: the counter, its ECO with no start cell moved, 120 logic cells added
against 300, none removed, no hold buffer added, and every figure of release
1.3 held at the ECO's top.

Open, and stated where they apply:

* The bench checks the counter to within a ring read, so a counter that
  steps a few edges late would pass; the wrap at 65,535, a write to `0x18`
  and a clipped record in the `ring` run are not checked (tests notes,
  `tests/eco/README.rst`).
* The patch's terms were found on random patterns. Sign-off's equivalence
  checks prove the final netlist; nothing else does.
* Mutant 91 of the top's draw (`!score_near_end` stuck at 1 in the fetch
  unit's `buffer_ready`) survives at the ECO's top as at release 1.3's: it
  only delays records, which the top's bench does not time. The engine's own
  bench catches it in `back_to_back` (a probe build, in the record).
* Release 1.3's open items stand: `SCAN_OUT_FREE` on the engine's bench, the
  bank 0 gate tree that sets the balance aim, the top's registers 0.18 ns
  after the engines', electromigration limits rated at 105 C, and the kit's
  density and extra rules not run.

## Release 1.3

Release 1.3 is commit 2e8a0a0, tagged `v1.3`. Its layouts are those of
release 1.2, rebuilt from the same sources, and both final DEFs equal 1.2's
to the byte. The engine is now signed off on its own bench, `road_engine_tb`
(`tb/engine_tb.sv`), since it is a hardened partition with its own port
specification (record: Release 1.3):

* At a release the engine's bench catches 27 of its 30 drawn mutants
  and 19 of 20 control mutants, every mutant that the top's bench
  caught in 1.2, and five that the top's bench missed. Its four
  survivors are proved equal at their units (`make prove-survivors`).
* Its netlist simulations pass on the synthesis and final netlists, from
  random starts and from all ones, and it covers 100% of the engine's lines
  and branches. Its eight runs took 0.5 s of simulation in the release run.
* The engine's power comes from a workload run of its own, with the port
  traffic of `u_engine0` in the top's workload run (`make traffic` prints
  both): 3.071 mW against 3.062 mW in 1.2. The top counts its four engines
  at that figure, 20.662 mW in all.
* The occupancy of 64-hit RoIs back to back is the engine's goal: 64.00
  cycles against the specification's 88.

`make release THREADS=8` on a clean clone of it, with an empty build folder,
ended with exit 0 after 26 minutes. The verdict lines of its checks, with
repeats merged:

```
SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
FLAT TIMING PASS (slow and fast)
SCAN SHIFT PASS (engine and top)
FOUR STATE PASS
ELECTROMIGRATION PASS (engine and top)
ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
SURVIVOR PROOFS PASS
```

Closed: the engine's release bars, the occupancy goal and the engine's own
power run, with every figure of release 1.2 held.

Open, and stated where they apply:

* The engine's bench checks that `scan_out` is 0 in functional mode, which
  the interface states for the RTL only. The netlists carry chain data
  there, so the main bench is built without that check (`SCAN_OUT_FREE`)
  and the same bench runs again with it as an extra bench, which a release
  does not count (tests notes, Directed and engine benches).
* The bank 0 data gate, whose 32 registers lie along 1.3 mm of the bank
  row, sets the balance aim for every group, 0.058 ns after the next one.
  Taking its clock from higher up its feeding tree loaded that tree's feed
  and made other groups later, in two trials, so its tree stays as built.
* The top's registers still come 0.18 ns after the engines' on average,
  since the trunk and the trees read slower extracted than estimated.
* Electromigration limits are rated at 105 C and the kit gives no derating
  to the slow corner's 125 C.
* The placement density stays at 0.55 (release 1.1's trial at 0.62).
* The kit's density rules and its extra rules were not run, and the GDS
  holds no metal fill.
* The arbiter survivor's proof assumes that a read and a write never meet on
  one bank, which the interface states and no proof covers.

## Release 1.2

Release 1.2 is commit 22aaa71, tagged `v1.2`, with the RTL and bench of
release 1.1. It took back the margins that 1.1 spent (record: Release 1.2):
clock skew from 0.678 to 0.485 ns, with the top's trees built and balanced on
the platform's fitted wire values; hold buffers on the routes from 812 to 6;
and flat hold at fast from +0.046 to +0.073 ns. Its release run failed on the
engine's mutant bar (25 of 30, one under the bar), since the engine was then
tested with the top's bench, which cannot see the engine's five misses, and
on the top's levels check, which reads the engine's verdict. Every other
check passed.

## Release 1.1

Release 1.1 is commit 3dbc17c, tagged `v1.1`. It halved the filler's power
on the sustained workload, from 40.84 to 20.55 mW at typical, against a
target of 36.7 mW, mostly by clock gating (record: Power reduction for
release 1.1). Its release run failed on the same mutant bar as release 1.2,
and on the top's levels check, with every other check passing.

## Release 1.0

Release 1.0 is commit 15960e6, tagged `v1.0`. Its release run signed off
both levels with the release bars (record: Closure and release 1.0, in
`runs/`), at 40.84 mW on the workload. For placing the filler on the die,
see [Leafhopper-ROIF integration](doc/integration.rst).

## Documents

| Document | File | Contents |
|---|---|---|
| Leafhopper-ROIF specification | `doc/specification.rst` | Structure, clocking, floorplan, budgets |
| Leafhopper-ROIF interface | `doc/interface.rst` | Ports, formats, event and ordering rules, registers, engine ports |
| Leafhopper-ROIF integration | `doc/integration.rst` | Views, pins, supply grid, orientations, clock arrivals and test ports, for placing the filler on the die |
| Road engine | `doc/engine.rst` | The road engine and its cycle table |
| Hit writer and bank fabric, Dispatcher and record merger, Ring node | `doc/spine_banks.rst`, `doc/spine_dispatch.rst`, `doc/ring.rst` | The top's units |
| Design review | `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| Runs | `runs/` | The table of runs and a record of each run that decided something |
| ECO 2 | `eco/README.rst`, `tests/eco2/README.rst` | Release 1.7's patches and stages, and its bench's checks of the new bit and field, at commit e7618b7 |
| Table reset bench | `tests/table_reset/README.rst` | The pattern tables through resets between clock edges |
| Tools | `tools/README.rst` | The team tools, their versions, and which one runs each step |

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, the team's synthesis, layout, simulation and equivalence tools
(`tools/`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, fetch latency, lock, design and bench checks of all four configurations with coverage and mutants at 160 MHz, the top's bench on its eight wrong sources, the table reset bench on the sources and its two wrong sources, the engine's flow through global placement with its stops, equivalence of that netlist, early sign-off of all four configurations, and the floorplan check |
| `make` | Both levels to GDS at 6.25 ns, the hand-off views and the layout pictures, with the spare cells marked in `doc/images/LEVEL_spares.png` |
| `make bench-src` | The top's bench, `tb/` with `tests/bench/roif_tb.patch`, in `build/bench/tb` |
| `make test-table-reset` | The table reset bench on the sources, where it must pass, and on `tests/cases/table_reset`'s two wrong sources, where it must fail (about a minute) |
| `make reset-timing-top` | The core reset's way into the pattern tables through the registers' clear arcs, on the flat routed design at slow and fast |
| `make check-handoff-clocks`, `make test-check-handoff-clocks` | Every integration SDC of the hand-off loaded on its level's netlist, failing where `clk_io` and `clk` differ in period or `clk` misses the grade, and five wrong copies |
| `make synth` | Synthesis of both levels |
| `make place-engine`, `make place-top` | Floorplan, power grid, scan and placement |
| `make handoff` | Hand-off views in `build/handoff/LEVEL/`: GDS, LEF, netlist, and Liberty and SPEF for slow, typical and fast, an integration SDC for each grade and corner, the top's clock taps at each corner, and the spare-cell inventory `LEVEL_spares.csv` |
| `make spare-report`, `make test-spare-report` | The spare-cell report of both routed levels (groups, ties, reach along x plus y, clock leaves for the spare flops; fails on a miss that `signoff/project_pending` does not hold open), and its fourteen wrong inputs |
| `make signoff` | Both levels from a clean checkout to GDS, then the sign-off command on all four configurations and the project's own scripts |
| `make release` | `make signoff` with the sign-off's release bars |
| `make antenna-strict-top` | The kit's antenna deck, read strictly, on the merged top GDS (about 20 minutes) |
| `make mtbf` | The synchronizers' MTBF at both grades from a SPICE characterization of their flop (about five minutes, outside CI) |
| `make prove-survivors` | Proofs behind the mutant survivors (about 6 minutes on four threads, outside CI) |
| `make traffic` | One engine's port traffic in the top's workload run beside the engine's own workload run |
| `make power-engine`, `make power-top` | Power of a level at slow, typical and fast on the sign-off workload, broken down by group and unit, in `build/power/` |
| `make model` | The Murphi model of the event rules (outside CI, needs `rumur`) |
