# Leafhopper-ROIF

Leafhopper-ROIF is the region-of-interest road filler of the Level-2 trigger
preprocessor, in IHP SG13G2 at 137 MHz. For every Level-1 region of interest
it reads the RoI's tracker hits out of eight hit banks, bins each hit into a
road histogram, and appends the four best roads, with their layer masks and
scores, to the RoI record. The top level `roif_top` holds the hit writer,
banks, crossbar, dispatcher, record merger and register ring, and four copies
of the hardened partition `road_engine`. There are 14 SRAM macros.

![Routed top level: the four engines at the corners and the cross-shaped spine](doc/images/roif_top_routed.png)

Targets against measured results, from the release run of version 1.2:
`make release THREADS=8` on a clean clone of commit 22aaa71 with an empty
build folder. E and T are that run's whole sign-offs of the engine and the
top with the release bars (`--release`), and F the project's own checks in
the same run (record: Release 1.2, in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict with the release bars, `road_engine` and `roif_top` | SIGNOFF PASS | FAIL, FAIL: the engine on its mutant bar alone, and the top on the levels check, which reads the engine's verdict; every other check passes at both | E, T |
| Filler's power on the sustained workload, `roif_top` `power_mw` at typical | 36.7 mW (21.0 held from 1.1) | 20.628 mW (20.548 in 1.1, 40.836 in 1.0); 17.0 mW at slow and 25.5 mW at fast by the project's script | T; `make power-top` on the recording run |
| Engine's power on the workload, typical | | 3.062 mW | E |
| Setup at slow (7.30 ns, 220 ps uncertainty, 5% OCV), engine / top | +0.15 ns | +0.548 / +0.536 ns | E, T |
| Hold, worst mode and corner, engine / top | +0.05 ns | +0.106 / +0.075 ns | E, T |
| Flat setup at slow / fast, both levels | >= 0 | +0.486 / +1.568 ns | F |
| Flat hold at slow / fast, both levels | +0.05 ns | +0.191 / +0.073 ns | F |
| Failing engine-to-spine and spine-to-engine paths | 0 | 0 | F |
| Engine tap spread at slow | 150 ps | 13 ps | F, and the hand-off tap report `roif_top_slow.taps` |
| Insertion delay to any flop or SRAM | 5.1 ns | 2.305 ns | F |
| Clock skew (flops and SRAM pins) | 0.7 ns (0.60 aimed) | 0.485 ns (0.678 in 1.1) | F |
| Hold-buffer share of cell area | 10% | 1.06% | F |
| Hold buffers put in on the routes, top | | 6 (812 in 1.1) | the top's route stage in the release run's build |
| Fetch latency without contention | 7 cycles | 6 cycles | fetch latency test (`make ci-latency`) in CI; RTL unchanged since 1.1 |
| `roi_interval_cycles` (one 64-hit RoI every N cycles) | 20 | 16.21 | E, T |
| Road bins per engine (`ROADS`) | 48 to 96 | 96 | E |
| Cells at synthesis, engine / top | about 16,000 / 14,000 | 10,271 / 13,316 | E, T |
| Placed cells, both levels | about 78,000 | 72,654 | E, T |
| Engine utilization at synthesis / routed | 52% | 52.1% / 62.6% | E and the floorplan stage |
| Die, top | about 1.3:1 | 2352.00 x 1791.72 um, 1.31:1 | T |
| Outline goal, `die_area_um2`, engine / top | 596,100 / 4,214,200 um2 | 596,030 / 4,214,125 um2 | E, T |
| Engine outline | | 1051.20 x 567.00 um | E |
| Widest plain channel | 40 um | 20.16 um | T |
| Static IR drop, engine / top | 1.5% / 1.5% (3% per rail) | 0.020% / 0.115% | E, T |
| DC electromigration at the fast corner, worst ratio to the LEF limit (rated at 105 C), engine / top | 1 | 0.108 / 0.233 (0.275 in 1.1) | F |
| DRC, LVS, both levels | 0, clean | 0, clean | E, T |
| Antenna markers, kit's deck read strictly on the merged top GDS | 0 | 0 | F (`make antenna-strict-top`) |
| Scan chains (21, at most 1,000 flops) shifted at gate level | all pass | all pass, longest 912 | F |
| Coverage, lines / branches, top | 90% | 99.8% / 98.8% | T |
| Mutants caught by the design's own bench, all / control, engine / top | 85% / 70% | 83.3% / 70.0% (all misses by one mutant), 93.3% / 95.0% | E, T |
| Mutant survivors proved equal at their unit's outputs | all | 9 of 9 cases (14 proofs) | F (`make prove-survivors`) |

Both levels pass every sign-off check without the release bars, with the
outline goals (recording runs of release 1.2). At the release bars the
engine misses its mutant bar by one mutant, and the top's levels check fails
because it reads the engine's verdict, so release 1.2 is not signed off (see
Release 1.2). The cell counts stay below the estimate, with every bin the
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
netlist with the RTL passed. Release 1.2 left the RTL and the bench as in
1.1. `signoff/pending` is empty.

## Release 1.2

Release 1.2 is commit 22aaa71, tagged `v1.2`, with the RTL and bench of
release 1.1. It takes back the margins that 1.1 spent (record: Release 1.2,
in `runs/`):

* Clock skew over flops and SRAM pins from 0.678 to 0.485 ns. The top's
  clock trees were balanced on the technology LEF's wire values, which give
  the metals only an edge capacitance, so once extracted the top's registers
  came 0.285 ns after the engines'. The trees are now built and balanced on
  the platform's fitted capacitance, and each balance chain takes the count
  nearest its aim, adding or taking out buffers, so no group ends more than
  half a buffer from it.
* The route stage's hold repair put in 812 buffers for 9 ends under the
  margin, because the router also pads ends that meet it narrowly. It now
  leaves those alone, and put in 6.
* Flat hold at fast from +0.046 to +0.073 ns: flat timing counted the
  engines' registers into the mean clock arrival that the top's port budgets
  count from, with both corners in one session. It now times one corner a
  session, with the reference from the top's own registers, as at the top's
  sign-off.
* The flow's setup slack against sign-off's on the worst 100 endpoints of
  each level: the top's flow is pessimistic by 8 to 119 ps, against its
  route repair margin of 0.45 ns, and the engine's is within +2 ps.

`make release THREADS=8` on a clean clone of it, with an empty build folder,
gave:

```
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
```

Closed: the clock skew, the hold repair on the routes and flat hold, each at
its cause; the correlation table; every held figure of release 1.1 (power
20.628 mW against 21.0, setup and hold at both levels, `roi_interval_cycles`,
fetch latency, outline goals, IR drop, electromigration and the strict
antenna reading).

Open, and stated where they apply:

* At a release the engine's main bench catches 25 of its 30 drawn mutants
  (83.3%, against 85%) and 14 of 20 control mutants, so the engine's release
  run fails on that bar alone, and the top's on its levels check. None of
  the eleven survivors changes a port of the top in functional mode. Six are
  proved equal at their units (`make prove-survivors`). In the result
  packer, `res_seq` without reset is read only after a new result, and a
  stuck term drops a record only when it waits for its credit, which the
  top cannot bring about: the merger answers within 16 edges, and a
  finished record would wait only past 22. Three more lost resets load 0 on
  every edge that an engine sees in reset. The engine bench catches those
  five, but a release counts the main bench alone. No
  test was added to `tb/`, since none could fail, and the design and the
  draw are not changed to remove a survivor (tests notes, Mutant survivors
  and open weaknesses). The miss is not in `signoff/pending`: outside a
  release the engine bench counts and the draw passes, and sign-off then
  fails the row with "nothing fails under the pending row
  road_engine:mutants: remove the row" (a scratch clone's run of the
  mutants check), which would fail CI.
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
