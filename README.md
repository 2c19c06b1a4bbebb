# Leafhopper-ROIF

Leafhopper-ROIF is the region-of-interest road filler of the Level-2 trigger
preprocessor, in IHP SG13G2 at 137 MHz. For every Level-1 region of interest
it reads the RoI's tracker hits out of eight hit banks, bins each hit into a
road histogram, and appends the four best roads, with their layer masks and
scores, to the RoI record. The top level `roif_top` holds the hit writer,
banks, crossbar, dispatcher, record merger and register ring, and four copies
of the hardened partition `road_engine`. There are 14 SRAM macros.

![Routed top level: the four engines at the corners and the cross-shaped spine](doc/images/roif_top_routed.png)

Targets against measured results, from the release run of version 1.1:
`make release THREADS=8` on a clean clone of commit 3dbc17c with an empty
build folder. E and T are that run's whole sign-offs of the engine and the
top with the release bars (`--release`), and F the project's own checks in
the same run (records: Power reduction for release 1.1, and Extraction
correlation and the top's repair margins, in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict with the release bars, `road_engine` and `roif_top` | SIGNOFF PASS | FAIL, FAIL: the engine on its mutant bar alone, and the top on the levels check, which reads the engine's verdict; every other check passes at both | E, T |
| Filler's power on the sustained workload, `roif_top` `power_mw` at typical | 36.7 mW | 20.548 mW (40.836 in 1.0); 16.9 mW at slow and 25.4 mW at fast by the project's script | T; F (`make power-top`) |
| Engine's power on the workload, typical | | 3.062 mW (5.814 in 1.0) | E |
| Setup at slow (7.30 ns, 220 ps uncertainty, 5% OCV), engine / top | +0.15 ns | +0.548 / +0.497 ns | E, T |
| Hold, worst mode and corner, engine / top | +0.05 ns | +0.106 / +0.103 ns | E, T |
| Flat setup at slow / fast, both levels | >= 0 | +0.486 / +1.592 ns | F |
| Flat hold at slow / fast, both levels | >= 0 | +0.165 / +0.046 ns | F |
| Failing engine-to-spine and spine-to-engine paths | 0 | 0 | F |
| Engine tap spread at slow | 150 ps | 14 ps | F, and the hand-off tap report `roif_top_slow.taps` |
| Insertion delay to any flop or SRAM | 5.1 ns | 2.465 ns | F |
| Clock skew (flops and SRAM pins) | 0.7 ns | 0.678 ns | F |
| Hold-buffer share of cell area | 10% | 1.28% | F |
| Fetch latency without contention | 7 cycles | 6 cycles | fetch latency test (`make ci-latency`) in CI on a clean clone of 3dbc17c |
| `roi_interval_cycles` (one 64-hit RoI every N cycles) | 20 | 16.21 | E, T |
| Road bins per engine (`ROADS`) | 48 to 96 | 96 | E |
| Cells at synthesis, engine / top | about 16,000 / 14,000 | 10,271 / 13,316 | E, T |
| Placed cells, both levels | about 78,000 | 73,852 | E, T |
| Engine utilization at synthesis / routed | 52% | 52.1% / 62.6% | E and the floorplan stage |
| Die, top | about 1.3:1 | 2352.00 x 1791.72 um, 1.31:1 | T |
| Outline goal, `die_area_um2`, engine / top | 596,100 / 4,214,200 um2 | 596,030 / 4,214,125 um2 | E, T |
| Engine outline | | 1051.20 x 567.00 um | E |
| Widest plain channel | 40 um | 20.16 um | T |
| Static IR drop, engine / top | 1.5% / 1.5% (3% per rail) | 0.020% / 0.114% | E, T |
| DC electromigration at the fast corner, worst ratio to the LEF limit (rated at 105 C), engine / top | 1 | 0.108 / 0.275 | F |
| DRC, LVS, both levels | 0, clean | 0, clean | E, T |
| Antenna markers, kit's deck read strictly on the merged top GDS | 0 | 0 | F (`make antenna-strict-top`) |
| Scan chains (21, at most 1,000 flops) shifted at gate level | all pass | all pass, longest 912 | F |
| Coverage, lines / branches, top | 90% | 99.8% / 98.8% | T |
| Mutants caught by the design's own bench, all / control, engine / top | 85% / 70% | 83.3% / 70.0% (all misses by one mutant), 93.3% / 95.0% | E, T |
| Mutant survivors proved equal at their unit's outputs | all | 9 of 9 cases | F (`make prove-survivors`) |

Both levels pass every sign-off check without the release bars, with the
outline goals. At the release bars the engine misses its mutant bar by one
mutant, which the locked bench cannot catch, and the top's levels check fails
because it reads the engine's verdict, so release 1.1 is not signed off (see
Release 1.1). The cell counts stay below the estimate, with every bin the
requirements allow, and no logic was added to reach it.

## RTL freeze

The RTL was frozen at commit 29ce329 for release 1.0. The outline is fixed:
the engine at 1051.20 x 567.00 um (core 1041.60 x 559.44 um, 52%
utilization at synthesis) and the die at 2352.00 x 1791.72 um (4.214 mm2).
An RTL change needs a reason from a report, a review or a failing test.
Release 1.1 changed the RTL of both levels for power, on the sign-off power
check's instance table and the workload's pin activity: idle register groups
went behind clock gates, and the RoI and hit data are held at 0 between
transfers. The locked bench passed unchanged, and equivalence of each
netlist with the RTL passed. `signoff/pending` is empty.

## Release 1.1

Release 1.1 is commit 3dbc17c, tagged `v1.1`. It halves the filler's power
on the sustained workload, from 40.84 to 20.55 mW at typical, against a
target of 36.7 mW. Most of it came from clock gating. An ungated flip-flop
draws about 6 uW from its clock pin alone, and on the workload most
registers of both levels load in a few percent of cycles, so 1,305 of them
went behind 55 new clock gates. The top's balance chains are now small
buffers after the clock gates rather than large ones ahead of them, and the
engine's clock tree aims at a larger slew. The flow's timing now follows
sign-off's extraction at each corner, which let the route repair's setup
margin come down from 0.7 to 0.45 ns and took 5,300 buffers out of the top.
`make release THREADS=8` on a clean clone of it, with an empty build folder,
gave:

```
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
```

Closed: the power target, the power breakdown by group, unit and corner
(`make power-engine power-top`), the correlation of the flow's slack with
sign-off's on the worst 100 paths of each level, the repair margins set from
it, and every held figure measured again on the final layouts (records:
Power reduction for release 1.1, Extraction correlation and the top's repair
margins).

Open, and stated where they apply:

* At a release the engine's main bench catches 25 of its 30 drawn mutants
  (83.3%, against 85%), so the engine's release run fails on that bar alone.
  The clock gate of the RoI port payload made a new survivor, `roi_seq_q`
  without its reset, which is equal in function and proved so by
  `make prove-survivors` with `test_mode` low. The other four misses are
  those of release 1.0: two scoring-path survivors, also proved, and two in
  the result packer that only the engine bench catches, while a release
  counts the main bench alone. The bench is locked, so no better test could
  be added, and the design was not changed to remove a survivor (tests
  notes, Mutant survivors and open weaknesses).
* Electromigration limits are rated at 105 C and the kit gives no derating
  to the slow corner's 125 C.
* The skew over flops and SRAM clock pins is 0.678 ns against 0.7. The
  SRAMs are clocked 0.35 ns ahead by design, and the registers alone spread
  over 0.545 ns.
* The placement density stays at 0.55. A trial at 0.62 gave 6.5% less
  global-route wire and 152 fewer placed cells at the top, with the north
  half of the vertical arm at 27% filled, two points above the floorplan
  check's limit, which a clean checkout once crossed at a density of 0.65.
* The kit's density rules and its extra rules were not run, and the GDS
  holds no metal fill.
* The arbiter survivor's proof assumes that a read and a write never meet on
  one bank, which the interface states and no proof covers.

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
| `make ci` | The test command: model self-test, fetch latency, bench, coverage and mutants on both levels, the engine's flow through global placement with its stops, equivalence of that netlist, early sign-off of both levels, and the floorplan check |
| `make` | Both levels to GDS with their hand-off views and the layout pictures |
| `make synth` | Synthesis of both levels |
| `make place-engine`, `make place-top` | Floorplan, power grid, scan and placement |
| `make handoff` | Hand-off views in `build/handoff/LEVEL/`: GDS, LEF, netlist, and Liberty, SPEF and integration SDC for slow, typical and fast, with the top's clock taps at each corner |
| `make signoff` | Both levels from a clean checkout to GDS, then the sign-off command and the project's own scripts |
| `make release` | `make signoff` with the sign-off's release bars |
| `make antenna-strict-top` | The kit's antenna deck, read strictly, on the merged top GDS (about 20 minutes) |
| `make prove-survivors` | Proofs behind the mutant survivors (about 6 minutes on four threads, outside CI) |
| `make power-engine`, `make power-top` | Power of a level at slow, typical and fast on the sign-off workload, broken down by group and unit, in `build/power/` |
| `make model` | The Murphi model of the event rules (outside CI, needs `rumur`) |
