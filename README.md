# Leafhopper-ROIF

Leafhopper-ROIF is the region-of-interest road filler of the Level-2 trigger
preprocessor, in IHP SG13G2 at 137 MHz. For every Level-1 region of interest
it reads the RoI's tracker hits out of eight hit banks, bins each hit into a
road histogram, and appends the four best roads, with their layer masks and
scores, to the RoI record. The top level `roif_top` holds the hit writer,
banks, crossbar, dispatcher, record merger and register ring, and four copies
of the hardened partition `road_engine`. There are 14 SRAM macros.

![Routed top level: the four engines at the corners and the cross-shaped spine](doc/images/roif_top_routed.png)

Targets against measured results, from the release run of version 1.4:
`make release THREADS=8` on a clean clone of commit 21ab5ef with an empty
build folder. The top is release 1.4's, the ECO on release 1.3's routed top
that adds `CLIPPED_RECORDS` (eco/README.rst). E, T and X are that run's whole
sign-offs of the engine, of release 1.3's top (the ECO's start) and of the
ECO's top, all with the release bars (`--release`), and F the project's own
checks in the same run, on the ECO's top where the row names the top (record:
ECO 1 and release 1.4, in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict with the release bars, `road_engine`, `roif_top`, `roif_top_eco` | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS / SIGNOFF PASS | E, T, X |
| Filler's power on the sustained workload, `power_mw` at typical | 36.7 mW (21.0 held from 1.1) | 20.671 mW (20.662 in 1.3, 40.836 in 1.0): the top's own cells and four times the engine's power | X |
| Engine's power on its own workload run, typical | | 3.071 mW | E |
| Engine occupancy for 64-hit RoIs back to back, `bench_occupancy_cycles` | 88 cycles | 64.00 | E |
| Setup at slow (7.30 ns, 220 ps uncertainty, 5% OCV), engine / top | +0.15 ns | +0.548 / +0.536 ns | E, X |
| Hold, worst mode and corner, engine / top | +0.05 ns | +0.106 / +0.075 ns | E, X |
| Flat setup at slow / fast, both levels | >= 0 | +0.485 / +1.568 ns | F |
| Flat hold at slow / fast, both levels | +0.05 ns | +0.191 / +0.073 ns | F |
| Failing engine-to-spine and spine-to-engine paths | 0 | 0 | F |
| Engine tap spread at slow | 150 ps | 14 ps | F, and the hand-off tap report `roif_top_slow.taps` |
| Insertion delay to any flop or SRAM | 5.1 ns | 2.305 ns | F |
| Clock skew (flops and SRAM pins) | 0.7 ns (0.60 aimed) | 0.485 ns | F |
| New registers' clock arrival against their unit's kept registers | within 0.05 ns of their range | counter 2.083 to 2.084 ns against 2.091 to 2.095 ns | F (`make clock-sinks-eco`) |
| Hold-buffer share of cell area | 10% | 1.06% | F |
| Hold buffers added by the ECO | 20 | 0 | the ECO's route stage |
| ECO: start cells moved, `cells_moved` | 0 | 0 | X (frozen check and goal) |
| ECO: logic cells added / removed | 300 / 100 | 120 / 0 | F (`make eco-cells`) |
| Fetch latency without contention | 7 cycles | 6 cycles | fetch latency test (`make ci-latency`) in CI; engine RTL unchanged since 1.1 |
| `roi_interval_cycles` (one 64-hit RoI every N cycles) | 20 | 16.21 | X |
| Road bins per engine (`ROADS`) | 48 to 96 | 96 | E |
| Cells at synthesis, engine / top | about 16,000 / 14,000 | 10,271 / 13,419 | E, X |
| Placed cells, both levels | about 78,000 | 72,774 | E, X |
| Engine utilization at synthesis / routed | 52% | 52.1% / 62.6% | E and the floorplan stage |
| Die, top | about 1.3:1 | 2352.00 x 1791.72 um, 1.31:1 | X |
| Outline goal, `die_area_um2`, engine / top | 596,100 / 4,214,200 um2 | 596,030 / 4,214,125 um2 | E, X |
| Engine outline | | 1051.20 x 567.00 um | E |
| Widest plain channel | 40 um | 20.16 um | release 1.3's floorplan, held by the frozen check |
| Static IR drop, engine / top | 1.5% / 1.5% (3% per rail) | 0.020% / 0.115% | E, X |
| DC electromigration at the fast corner, worst ratio to the LEF limit (rated at 105 C), engine / top | 1 | 0.108 / 0.233 | F |
| DRC, LVS, both levels | 0, clean | 0, clean | E, X |
| Antenna markers, kit's deck read strictly on the merged top GDS | 0 | 0 | F (`make antenna-strict-eco`) |
| Scan chains (21, at most 1,000 flops) shifted at gate level | all pass | all 21 pass (17 and 19 now 927 and 915) | F |
| Coverage, lines / branches, engine / top, each by its own bench | 90% | 100 / 100%, 99.8 / 98.8% | E, X |
| Mutants caught by the design's own bench, all / control, engine / top | 85% / 70% | 90.0 / 95.0%, 96.7 / 90.0% | E, X |
| Mutant survivors proved equal at their unit's outputs | all | all but the top's 91, a slower buffer claim that the top's bench cannot see and the engine's bench catches (as in 1.3) | F (`make prove-survivors`, `make prove-survivors-eco`) |

Release 1.4 signs off the engine, release 1.3's top and the ECO's top with
the release bars, and holds every figure of release 1.3 at the ECO's top.

## Releases

| Release | Commit | Tag | Verdict of its release run | Record in `runs/` |
|---|---|---|---|---|
| 1.0 | 15960e6 | `v1.0` | SIGNOFF PASS at both levels | Closure and release 1.0 |
| 1.1 | 3dbc17c | `v1.1` | SIGNOFF FAIL at both levels: the engine's mutant bar, and the top's levels check | Power reduction for release 1.1 |
| 1.2 | 22aaa71 | `v1.2` | SIGNOFF FAIL at both levels, as in 1.1 | Release 1.2 |
| 1.3 | 2e8a0a0 | `v1.3` | SIGNOFF PASS at both levels | Release 1.3 |
| 1.4 | 21ab5ef | `v1.4` | SIGNOFF PASS at both levels and at the ECO's top | ECO 1 and release 1.4 |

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
`eco/`. Open items would stand in `tb/pending`, the one list that sign-off
takes since the bench was locked again, and it is empty.

## Release 1.4

Release 1.4 is commit 21ab5ef, tagged `v1.4`. It adds the read-only register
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
| Tools | `tools/README.rst` | The team tools, their versions, and which one runs each step |

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, the team's synthesis, layout, simulation and equivalence tools
(`tools/`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, fetch latency, bench, coverage and mutants on both levels, the engine's flow through global placement with its stops, equivalence of that netlist, early sign-off of both levels, the floorplan check, and for the ECO its lock, design and bench checks, the wrong-counter runner and its early sign-off on the patched synthesized netlist |
| `make` | Both levels to GDS, the ECO of release 1.4 on the top, the hand-off views (the top's from the ECO) and the layout pictures |
| `make eco` | ECO 1 on release 1.3's routed top: patched sources, synthesis, patch list, patch, route and fill stages, GDS, cell count and the picture near the register file (eco/README.rst) |
| `make signoff-eco`, `make eco-checks` | The ECO's sign-off (`signoff/roif_top_eco.toml`) and the project's own checks on it |
| `make synth` | Synthesis of both levels |
| `make place-engine`, `make place-top` | Floorplan, power grid, scan and placement |
| `make handoff` | Hand-off views in `build/handoff/LEVEL/`: GDS, LEF, netlist, and Liberty, SPEF and integration SDC for slow, typical and fast, with the top's clock taps at each corner. The top's come from the ECO; `HANDOFF_RELEASE=1.3 HANDOFF=build/handoff-1.3` writes release 1.3's |
| `make signoff` | Both levels and the ECO from a clean checkout to GDS, then the sign-off command on all three and the project's own scripts |
| `make release` | `make signoff` with the sign-off's release bars |
| `make antenna-strict-top` | The kit's antenna deck, read strictly, on the merged top GDS (about 20 minutes) |
| `make prove-survivors` | Proofs behind the mutant survivors (about 6 minutes on four threads, outside CI) |
| `make traffic` | One engine's port traffic in the top's workload run beside the engine's own workload run |
| `make power-engine`, `make power-top` | Power of a level at slow, typical and fast on the sign-off workload, broken down by group and unit, in `build/power/` |
| `make model` | The Murphi model of the event rules (outside CI, needs `rumur`) |
