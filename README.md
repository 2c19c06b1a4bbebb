# Leafhopper-ROIF

Leafhopper-ROIF is the region-of-interest road filler of the Level-2 trigger
preprocessor, in IHP SG13G2 at 137 MHz. For every Level-1 region of interest
it reads the RoI's tracker hits out of eight hit banks, bins each hit into a
road histogram, and appends the four best roads, with their layer masks and
scores, to the RoI record. The top level `roif_top` holds the hit writer,
banks, crossbar, dispatcher, record merger and register ring, and four copies
of the hardened partition `road_engine`. There are 14 SRAM macros.

![Routed top level: the four engines at the corners and the cross-shaped spine](doc/images/roif_top_routed.png)

Targets against measured results, from the release run of version 1.0:
`make release THREADS=8` on a clean clone of commit 15960e6 with an empty
build folder. E and T are that run's whole sign-offs of the engine and the
top with the release bars (`--release`), both SIGNOFF PASS, and F the
project's own checks in the same run (record: Closure and release 1.0, in
`runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, `road_engine` and `roif_top` | SIGNOFF PASS | PASS, PASS | E, T |
| Setup at slow (7.30 ns, 220 ps uncertainty, 5% OCV), engine / top | >= 0 | +0.877 / +0.713 ns | E, T |
| Hold, worst mode and corner, engine / top | >= 0 | +0.100 / +0.114 ns | E, T |
| Flat setup at slow / fast, both levels | >= 0 | +0.777 / +1.772 ns | F |
| Flat hold at slow / fast, both levels | >= 0 | +0.295 / +0.099 ns | F |
| Failing engine-to-spine and spine-to-engine paths | 0 | 0 | F |
| Engine tap spread at slow | 150 ps | 6 ps | F, and the hand-off tap report `roif_top_slow.taps` (Closure and release 1.0, Hand-off tap report) |
| Insertion delay to any flop or SRAM | 5.1 ns | 2.142 ns | F |
| Clock skew (flops and SRAM pins) | 0.7 ns | 0.544 ns | F |
| Hold-buffer share of cell area | 10% | 1.43% | F |
| Fetch latency without contention | 7 cycles | 6 cycles | fetch latency test (`make ci-latency`) in CI on a clean clone of 15960e6 |
| `roi_interval_cycles` (one 64-hit RoI every N cycles) | 20 | 16.21 | E, T |
| Road bins per engine (`ROADS`) | 48 to 96 | 96 | E |
| Cells at synthesis, engine / top | about 16,000 / 14,000 | 10,242 / 12,869 | E, T |
| Placed cells, both levels | about 78,000 | 76,491 | E, T |
| Engine utilization at synthesis / routed | 52% | 52.0% / 62.9% | E |
| Die, top | about 1.3:1 | 2352.00 x 1791.72 um, 1.31:1 | T |
| Outline goal, `die_area_um2`, engine / top | 596,100 / 4,214,200 um2 | 596,030 / 4,214,125 um2 | E, T |
| Engine outline | | 1051.20 x 567.00 um | E |
| Widest plain channel | 40 um | 20.16 um | T |
| Static IR drop, engine / top | 1.5% / 1.5% (3% per rail) | 0.054% / 0.14% | E, T |
| DC electromigration at the fast corner, worst ratio to the LEF limit (rated at 105 C), engine / top | 1 | 0.150 / 0.310 | F |
| DRC, LVS, both levels | 0, clean | 0, clean | E, T |
| Antenna markers, kit's deck read strictly on the merged top GDS | 0 | 0 | F (`make antenna-strict-top`) |
| Scan chains (21, at most 1,000 flops) shifted at gate level | all pass | all pass, longest 910 | F |
| Coverage, lines / branches, top | 90% | 99.8% / 98.7% | T |
| Mutants caught by the design's own bench, all / control, engine / top | 85% / 70% | 86.7% / 70.0%, 96.7% / 95.0% | E, T |
| Mutant survivors proved equal at their unit's outputs | all | 6 of 6 cases at 96 and 48 roads | F (`make prove-survivors`) |

Both levels are signed off and the RTL is frozen (see below). The cell
counts stay below the estimate, with every bin the requirements allow, and no
logic was added to reach it.

## RTL freeze

The RTL is frozen at commit 29ce329, which both whole sign-off runs used.
From now on an RTL change needs a reason from a report, a review or a failing
test. The outline is fixed: the engine at 1051.20 x 567.00 um (core
1041.60 x 559.44 um, 52.0% utilization at synthesis) and the die at
2352.00 x 1791.72 um (4.214 mm2). `signoff/pending` is empty.

The RTL is unchanged since the freeze. Later work added tests, proofs and
checks only.

## Release 1.0

Release 1.0 is commit 15960e6, tagged `v1.0`. `make release THREADS=8` on a
clean clone of it, with an empty build folder, rebuilt both levels to GDS
with their hand-off views, signed both off with the release bars and ran
every project check:

```
PASS  record       16 of 16 items passed, 0 s
SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
```

Every figure in the table above comes from that run, and none moved from
the earlier sign-off of both levels at full size except electromigration,
which is now judged at the fast corner. For placing the filler on the die,
see [Leafhopper-ROIF integration](doc/integration.rst).

Closed: both levels signed off with the outline goals and the release bars,
the review's later findings L1 to L7 (design review), and the hand-off views
with the clock tap report.

Open, and stated where they apply:

* Electromigration limits are rated at 105 C and the kit gives no derating
  to the slow corner's 125 C.
* At a release the engine's mutants stand exactly at the bars (26 of 30 and
  14 of 20). The survivors are equivalent, proved by `make prove-survivors`,
  or lost resets of engine port registers that the engine bench catches and
  the top cannot show (tests notes, Mutant survivors and open weaknesses).
* The kit's density rules and its extra rules were not run, and the GDS
  holds no metal fill.
* The arbiter survivor's proof assumes that a read and a write never meet on
  one bank, which the interface states and no proof covers.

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
| `make prove-survivors` | Proofs behind the mutant survivors (about 5 minutes on four threads, outside CI) |
| `make model` | The Murphi model of the event rules (outside CI, needs `rumur`) |
