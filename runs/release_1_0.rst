Closure and release 1.0
=======================

After both levels had passed their whole sign-off, a reading of what had
landed found gaps in the tests and runs behind them (Design review, Later
findings L1 to L7). This record gives the runs that closed them and the
release run of version 1.0. No RTL changed: the RTL is still that of commit
29ce329.

Outline goals
-------------

The limits now hold each level's frozen outline as a goal on
``die_area_um2`` (596,100 um2 for the engine, 4,214,200 um2 for the top).
Both levels were signed off whole with ``--record`` on the layouts of
commit f9091df. The engine's run started at that commit while the bench was
being extended in the working tree, so which bench text its bench check read
is not certain; the top's run had the bench of commit 274332b, with two new
runs. The release run below repeats both on one commit.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS road_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS roif_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every recorded figure came out as already held in ``runs/signoff.csv`` (setup
+0.877 and +0.713 ns, hold +0.100 and +0.114 ns, die 596,030 and
4,214,125 um2).

Bench runs for the release bars
-------------------------------

The top's run showed that a release would fail on mutants, since a release
counts the design's own bench alone:

.. code-block:: text

   note: all: 80.0% by the design's own bench alone, which is what binds at a release
   note: control: 65.0% by the design's own bench alone, which is what binds at a release   (engine)

Five top mutants and one engine control mutant were caught only by the
directed or the engine bench. The directed scenarios moved into files that
both top benches include, and the main bench's ``events``, ``ring_reset`` and
``numbering`` runs now carry them. Each of the six mutants, put by hand into
a scratch copy of the RTL, then failed exactly one main-bench run (tests
notes, Mutant survivors and open weaknesses). The three lost resets of engine
port registers (``res_credit_q``, ``finished_full``, ``cfg_valid_q``) stay
caught by the engine bench alone, since their inputs are 0 on every edge
before an engine leaves reset at the top.

The new runs ``next_event`` (finding L1) and ``same_bank`` (L2) pass. With
the D1 fix taken out of a scratch copy of the RTL, only ``next_event``
failed (``record 8 differs``). The main bench's twelve runs took 24 to 31 s
together on the loaded machine, against the sign-off's 40 s.

Survivor proofs
---------------

``make prove-survivors THREADS=4`` (commit 3d866ba):

.. code-block:: text

   PROVED    best_four_sorted_valid ROADS=96          279.0 s  2167 latches, 18617 ands
   PROVED    scorer_candidate_valid ROADS=96          270.7 s  2167 latches, 18617 ands
   PROVED    scorer_read_first ROADS=96                77.7 s  1097 latches, 12763 ands
   PROVED    lookup_read_issued ROADS=96               26.7 s  929 latches, 6360 ands
   PROVED    lookup_mask_gates_open ROADS=96           37.5 s  7091 latches, 36807 ands
   PROVED    arbiter_wrap_index                         3.5 s  174 latches, 971 ands
   SURVIVOR PROOFS PASS

The same cases passed at 48 roads. The arbiter's proof assumes that a read
and a write never meet on one bank (interface, Bank access), which nothing
proves for the design. ``make test-prove-survivors`` fails as it must:

.. code-block:: text

   DIFFERS   lookup_read_issued_low ROADS=96            6.2 s  outputs differ in step 4 (930 latches, 6364 ands)
   SURVIVOR PROOFS FAIL

Electromigration at the fast corner
-----------------------------------

The check now takes its currents from the sign-off's power and drop checks
alone at the corner of highest power, with the engines at their own power
there. The kit's process specification (Maximum Current Densities) rates the
technology LEF's limits at 105 C for 11 years and gives no derating, so the
margin above 105 C is not known.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Corner
     - Engine power
     - Engine ratio
     - Top power
     - Top ratio
   * - slow, 1.08 V, 125 C
     - 4.722 mW
     - 0.121
     - 33.493 mW
     - 0.245
   * - typical, 1.20 V, 25 C
     - 5.814 mW
     - 0.136
     - 40.836 mW
     - 0.274
   * - fast, 1.32 V, -40 C
     - 7.175 mW
     - 0.150
     - 50.339 mW
     - 0.310

.. code-block:: text

   ELECTROMIGRATION PASS road_engine at fast_1p32V_m40C, limits at 105 C: worst ratio 0.150, margin 85.0% of the limit
   ELECTROMIGRATION PASS roif_top at fast_1p32V_m40C, limits at 105 C: worst ratio 0.310, margin 69.0% of the limit

The worst segment at each level is a Metal1 cell link estimated at the
minimum width. ``make test-electromigration`` (a current raised a
hundredfold) failed with a ratio of 8.468, as it must.

Antennas across the engine's edge
---------------------------------

``make antenna-strict-top THREADS=4`` ran the kit's antenna deck on the
merged top GDS, rewritten so that a diode protects only the part of a net that
reaches it on the layer being judged. It read 34,398,515 polygons in 19
minutes:

.. code-block:: text

   ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read

No net needed repair. On the small cases of ``make test-antenna-strict`` a
wire of ratio 308 whose diffusion joins only through Metal2 fails (the kit's
deck passes it), and the same wire joined on Metal1 passes.

Hand-off tap report
-------------------

``make handoff`` now writes the top's clock taps at each corner beside its
views (``build/handoff/roif_top/roif_top_CORNER.taps``), timed in the
hand-off's own sessions. At slow:

.. code-block:: text

   clk mean arrival at the top's registers: 1.919 ns (clk_io source latency of roif_top_slow.sdc)
   engine clock pins, late: u_engine0 0.704, u_engine1 0.698, u_engine2 0.702, u_engine3 0.698 ns
   engine tap spread, late: 0.006 ns

   tap                    kind       x_um     y_um tap_late tap_early  sinks regs_late regs_early bal_late bal_early
   clock_tap_crossing     spine    1162.3    905.3    0.678    0.613    601    1.997    1.807    0.151    0.143
   clock_tap_engine0      engine   1071.6   1203.9    0.694    0.628      1    1.850    1.667    0.004    0.003
   clock_tap_sram8        sram      658.1    671.0    1.597    1.445      1    1.597    1.445   -0.248   -0.218
   clock_tap_west_inner   spine     755.3    943.1    0.920    0.833    997    2.026    1.833    0.180    0.170

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Top registers
     - Engine registers, late
     - Engine tap spread
     - SRAM taps against the engines
   * - slow
     - 1.919 ns
     - 1.846 ns
     - 0.006 ns
     - -0.248 to -0.207 ns
   * - typical
     - 1.236 ns
     - 1.190 ns
     - 0.004 ns
     - -0.169 to -0.136 ns
   * - fast
     - 0.848 ns
     - 0.811 ns
     - 0.003 ns
     - -0.111 to -0.083 ns

Release run
-----------

Commit 15960e6 is release 1.0. It was cloned into an empty folder, with an
empty build folder, and built and signed off with one command:

.. code-block:: sh

   make release THREADS=8

which is ``make signoff`` with the sign-off's release bars. It rebuilt both
levels to GDS (byte for byte the GDS of the whole runs above), signed off the
engine and then the top with ``--release``, and ran every project check. The
run took 62 minutes, of which the strict antenna reading took 19. Sign-off's verdict lines:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the design's own bench caught 86.7% of the engine's
mutants and 70.0% of its control mutants, exactly the bars of 26 of 30 and
14 of 20, and 96.7% and 95.0% of the top's. The engine's survivors there are
the four proved ones, the mask gate enable (proved too), and five that only
the engine bench catches: three lost resets of port registers, whose inputs
are 0 through every reset at the top, the record sequence's lost reset and
the packer's finish flag. The top's are the arbiter's proved survivor and
``!score_near_end`` stuck at 1, which the directed bench catches. The run
noted that the kit's extra rules are not run in a release of over 10,000
cells, and that density was not checked.

The project's checks in the same run:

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

   SCAN SHIFT PASS (engine), SCAN SHIFT PASS (top, 21 chains)
   FOUR STATE PASS (0 of 400 core samples and 0 of 73 ring samples unknown)
   ELECTROMIGRATION PASS road_engine at fast_1p32V_m40C, limits at 105 C: worst ratio 0.150, margin 85.0% of the limit
   ELECTROMIGRATION PASS roif_top at fast_1p32V_m40C, limits at 105 C: worst ratio 0.310, margin 69.0% of the limit
   ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
   PROVED    best_four_sorted_valid ROADS=96          271.8 s  2167 latches, 18617 ands
   PROVED    scorer_candidate_valid ROADS=96          235.7 s  2167 latches, 18617 ands
   SURVIVOR PROOFS PASS (11 of 11 cases at 96 and 48 roads)

Against the README's table before this release, only electromigration
moved (0.136 and 0.274 at typical to 0.150 and 0.310 at fast), because the
check changed corner. Every other figure came out equal. CI (``.ci/run``) on
a clean clone of the same commit passed in 14 minutes.

Not run: the kit's density rules and extra rules, metal fill, and any timing
run of the die's neighbours against the hand-off views.
