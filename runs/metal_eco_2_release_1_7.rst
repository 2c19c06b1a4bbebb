Metal-only ECO 2 and release 1.7
================================

Release 1.7 is release 1.6 with a change of metal alone on its routed top:
``STATUS`` bit 6, ``RECORD_STALLED``, and ``REVISION`` at ``0x01``
(Leafhopper-ROIF interface, Registers; specification, Metal-only ECO 2). No
cell is added, removed, moved or resized, and the engines' layouts are
release 1.6's. ``rtl/``, ``flow/`` stages, ``constraints/``, ``model/``,
``designs/`` and ``tb/`` of release 1.6 are left as they were, so ``make all``
still builds release 1.6's databases, and the change stands as patches in
``eco/``, layout stages in ``flow/roif_top_eco2`` and the configurations
``roif_top_160_eco2`` and ``roif_top_eco2``.

The runs:

* The ECO's stages from release 1.6's final top, each a few seconds, with a
  sign-off run of the checks that the change could move (``--only``
  frozen, slack, electrical, structure, routing, antenna, equiv) on the first
  result, which passed.
* A whole run of ``roif_top_160_eco2``, which passed every check but the
  record, which has no row for a new configuration. Then whole ``--record``
  runs of ``roif_top_160_eco2`` and ``roif_top_eco2``, after a whole run of
  ``road_engine_160`` and ``road_engine`` for their levels checks.
* The project's checks on the ECO: bench wrong patches, connection and splice
  scripts on wrong inputs, spare report, GDS comparison, clock figures, flat
  timing, scan shift, four-state, survivor proofs and the strict antenna
  reading.
* CI, ``.ci/run`` with an empty ``HOME`` on a clean clone of a8d74bc, passed
  in 9 minutes with the ECO's bench, wrong patches and constraints in it.
* The release run, ``make release THREADS=8`` on a clean clone of the release
  commit with an empty build folder (section Release run).

The connections
---------------

The patched RTL went through the top's synthesis unchanged (13,426 cells,
13,391 in release 1.6). ``scripts/eco_connections.py`` compared it with
release 1.6's netlist under 262,144 random values at the registers, engines
and ports and found one revision tie to move and one term to OR in::

    revision bit 0: _03396_ from u_ring.u_register_file.gen_revision[0].u_bit.u_low to u_ring.u_register_file.gen_revision[0].u_bit.u_high (1 loads)
    _03277_ |= _03171_ & _03192_ & u_merger.u_output.valid_seen_q & !u_merger.u_output.ready_q at 2 pins: u_ring.u_response_fifo.g_cell[0].u_cell.word[6]$_DFF_P_/D, u_ring.u_response_fifo.g_cell[1].u_cell.word[6]$_DFF_P_/D

``_03171_`` is the ``STATUS`` address decode and ``_03192_`` the done status.
The script's first tries found other products that were right but unfit:
``!_03397_ & address[1]`` leaned on the bit-24 logic that the tie move had
changed, and ``_03395_`` (the decode with done, in one net) already drives 8
pins. Nets in the moved tie's fan-out and nets without room are now left out,
and a register beats a gate of the same weight.

``1_connect`` made these connections, 37 pins in all
(``reports/eco_connections.rpt`` of the ECO's layout):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Spare or cell
     - Pins
     - Nets
   * - ``gen_revision[0].u_bit.u_high``
     - ``L_HI``
     - ``_03396_`` (from the tie-low, whose output keeps
       ``eco2_revision_0_low``)
   * - ``spare_g14_mux2_1``
     - ``S``, ``A0``, ``X``
     - ``u_merger.u_output.ready_q``, ``u_merger.u_output.valid_seen_q``,
       ``eco2_term1_stall_0``; ``A1`` stays on ``spare_g14_lo_1``
   * - ``spare_g25``, ``g24``, ``g23``, ``g22``, ``g30``, ``g29``, ``g13``,
       ``g08``, ``g06``, ``g05`` ``_buf_1``
     - ``A``, ``X``
     - ``eco2_term1_stall_0`` to ``eco2_term1_stall_10``, in that order
   * - ``spare_g05_nand2_1``
     - ``A``, ``B``, ``Y``
     - ``_03171_``, ``_03192_``, ``eco2_term1_qualifier_n``
   * - ``spare_g05_inv_2``
     - ``A``, ``Y``
     - ``eco2_term1_qualifier_n``, ``eco2_term1_qualifier``
   * - ``spare_g05_a21oi_1``
     - ``A1``, ``A2``, ``B1``, ``Y``
     - ``eco2_term1_stall_10``, ``eco2_term1_qualifier``, ``_03277_``,
       ``eco2_term1_joined_n``
   * - ``spare_g05_inv_1``
     - ``A``, ``Y``
     - ``eco2_term1_joined_n``, ``eco2_term1_joined``
   * - Both response FIFO cells' ``word[6]`` flops
     - ``D``
     - ``eco2_term1_joined``, from ``_03277_``

.. image:: ../doc/images/roif_top_eco2_stall_path.png
   :alt: The top's placement with the stall bit's new wires in blue, the used
         spares in red and the cells they join in orange

The picture (``make layout-image-eco2``) shows the term's wires from the
record output at the east end of the horizontal arm, west along its queue
channel and down the vertical arm to the register file, with the used spares
in red and the other cells on the changed nets in orange. The wire to the
west is ``_03171_``'s, whose whole net was routed again for its new pin.

Routing and the frozen check
----------------------------

The 34 changed nets were routed alone in 2 seconds with the other 21,755
nets held as 428,076 special shapes, and spliced into the connected DEF. The
router found no violation and no antenna (``eco_route_summary.rpt``), so no
repair and no spare diode was needed. Through the new nets, the worst setup
path at slow and 6.25 ns is ``ready_q`` to ``word[6]`` at +2.579 ns and the
worst hold +0.912 ns (``reports/eco_paths.rpt``, from the top's final report
wires); ``word[6]`` itself has +1.134 ns from ``address[7]``.

Sign-off's frozen check against release 1.6's final DEF, in the record runs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item or figure
     - Result
   * - ports, base_layers, pins, pin_order, outline
     - 0 changes each
   * - TopMetal2, TopVia2
     - 0 changes each
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0 (goals at most 0)
   * - ``nets_rerouted``
     - 34

The GDS comparison (``make gds-compare``) of release 1.6's merged top with the
ECO's, layer by layer in the top cell, with its via instances counted on
their layers::

    layer                    l/d      base       ECO only base  only ECO    XOR um2 XOR polys  verdict
    Metal1.drawing         8/0       78353     78368        17        32      2.297        35  changed ok
    Metal2.drawing        10/0      277594    277697       188       291    201.685       116  changed ok
    Via1.drawing          19/0       91562     91577        17        32      1.396        45  changed ok
    Via2.drawing          29/0       95089     95133        59       103      5.704       162  changed ok
    Metal3.drawing        30/0      182729    182809       161       241    351.326        90  changed ok
    Via3.drawing          49/0       36677     36685        14        22      1.300        36  changed ok
    Metal4.drawing        50/0       75449     75463        26        40    161.700        20  changed ok
    Via4.drawing          66/0      217720    217722         2         4      0.217         6  changed ok
    Metal5.drawing        67/0       52697     52703         3         9     59.565         4  changed ok
    TopVia1.drawing      125/0       10849     10851         0         2      0.353         2  changed ok
    TopMetal1.drawing    126/0        8611      8614         0         3     63.993         1  changed ok
    Top cell's instances: 293064 in the base, 293135 in the ECO (via instances counted with the layers above)
      0 moved, 0 removed, 0 added
    Cells: 667 in the base, 667 in the ECO, 0 only in the base, 0 only in the ECO, 0 changed
    gds_compare roif_top: PASS (0 faults, 11 layers changed, 5.3 s)

Eleven mask layers change, Metal1 to TopMetal1 with their vias. No
front-end layer, no cell, and neither TopVia2 nor TopMetal2 changes.

The spare report
----------------

The report now counts reach along x plus y, the wire that a metal change
lays, with the old per-axis figure beside it. On release 1.6's base layers
it misses 150 um at both levels, which the per-axis count had hidden:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, release 1.6's base layers
     - ``road_engine``
     - ``roif_top``
   * - Reach, worst function, x plus y / per axis
     - 164.6 / 85.2 um (nor2)
     - 183.4 / 105.8 um (sdfrbpq)
   * - Functions over 150 um along x plus y
     - 10 of 11
     - 11 of 11
   * - Spare flops over 150 um from a leaf with room, x plus y
     - 7 of 23 (worst 213.1 um)
     - 3 of 62 (worst 180.5 um)

The cause is the spare stage's rule, which places a group wherever a logic
cell lies over 110 um per axis from the groups taken, so a tile covers a
square of 150 um per axis, while 150 um along x plus y is a diamond. Cells
that lie diagonally between groups miss, such as ``hold18695`` on the top's
east edge, 183.4 um from ``spare_g18``'s flop, and the row of logic at
y = 1064 um in the horizontal arm, about 100 um above the row of groups
g35 to g49. The leaves that the stage built stand 10 um inside 150 um per
axis, up to about 280 um along x plus y. A metal-only change can't move a
cell, so these stay open in ``signoff/project_pending``, which the spare
report reads, and the next change of base layers corrects the grid.

On the ECO's database (``make spare-report-eco``) the report compares every
spare and revision cell with the base (1,256, none moved or changed), names
the 15 used spares with their changed pins, reads ``REVISION`` as ``0x00`` in
the base and ``0x01`` in the ECO (bit 0 moved), and holds the limit on the
base layers only. The unused spares' reach is a figure: the ``buf_4`` rises
from 173.0 to 325.9 um along x plus y, since ten of them are used along the
queue channel, and the mux from 174.7 to 206.2 um. The other functions keep
their base figures.

New checks and where they were seen to fail
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Seen failing on
   * - Bench, ``REVISION`` ``0x01`` in every ``STATUS`` read
     - ``wrong_revision_zero``: every run, first at cycle 384 (``make
       test-eco2-bench``, in CI)
   * - Bench, bit 6 with ``rec_out_ready`` held, ``stall`` run
     - ``wrong_stall_sticky`` (cycle 17551) and ``wrong_stall_valid_only``
       (cycle 17727) in the reads while records flow;
       ``wrong_stall_inverted`` at cycle 297 in every run (``CONTROL``
       reads ``0x4f``)
   * - Bench, bit 6 with no record offered, ``stall`` and ``ring_reset``
     - ``wrong_stall_sticky`` (``ring_reset``, cycle 38724)
   * - Bench, write to ``STATUS`` during a stall answers bad command, data 0
     - ``wrong_stall_inverted``, in a copy with the bench's error limit
       raised, since the patch stops every run at its 40-error limit first
   * - Connection and splice scripts
     - Swapped netlists, a register gone, a routed net with other pins and a
       net missing (``make test-eco2-scripts``)
   * - Spare report, x plus y, pending rows and ECO mode
     - ``make test-spare-report``: 14 cases, among them a moved spare, a
       stale pending row and a signal on a spare's input
   * - GDS comparison
     - ``make test-gds-compare``: a moved instance, a Cont shape, a
       TopMetal2 shape and a changed standard cell fail, a Metal3 shape and
       a Via2 via pass, a missing file can't run
   * - Frozen check and goals of both ECO configurations
     - not seen failing here: sign-off's own check

The valid-only wrong patch is caught in one of the four reads while records
flow, because valid is high on fewer than half of the edges there; another
timing could let it pass the ``stall`` run. Neither ``core_reset`` nor
``ring_reset`` catches it, and ``core_reset`` doesn't catch the sticky bit,
which its third reset clears.

Coverage and mutants
--------------------

Coverage by the patched bench alone is 99.8% of lines and 98.9% of branches,
as in release 1.6, and the coverage check lists no uncovered line in the
patched record output or register file, so the new lines are covered (the
revision bit's ``VALUE`` choice is a constant, which coverage leaves out). The
mutant draw of ``roif_top_160_eco2`` catches 28 of 30 and 18 of 20 control
mutants by the patched bench alone (19 of 20 with the directed bench). Its
survivors are 2 (a bit of engine 3's histogram stuck at 0, not equivalent, as
in releases 1.5 and 1.6), 5 (the arbiter's index bit) and control 110 (the
lookup's bin gate), and 12 is proved equivalent by sign-off. ``make
prove-survivors-eco2`` proves 5, 12 and 110 equal at their units' outputs,
whose files the ECO's patches leave as they are.

Release 1.6 against release 1.7
-------------------------------

Release 1.6's figures are from its release run (bbf4c19), release 1.7's from
this release run: the ECO's sign-offs at each grade and the project's checks
on the ECO's top at 6.25 ns. The engines are release 1.6's at both.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - 1.6, 160 / 137 MHz
     - 1.7, 160 MHz
     - 1.7, 137 MHz
     - Target, 160 / 137 MHz
   * - Verdict of the top, release bars
     - PASS, PASS
     - PASS
     - PASS
     - SIGNOFF PASS
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - same layout
     - 0 each
   * - Setup at slow, top (ns)
     - +0.162 / +1.212
     - +0.161
     - +1.211
     - +0.15, and +0.073 at 160 MHz
   * - Hold, worst mode and corner, top (ns)
     - +0.070 / +0.070
     - +0.070
     - +0.070
     - +0.05
   * - Power at typical (mW)
     - 24.494 / 21.349
     - 24.498
     - 21.352
     - 25.4 / 21.7
   * - RoI interval, engine occupancy (cycles)
     - 16.21, 64
     - 16.21, 64
     - 16.21, 64
     - 20, 88
   * - Flat setup at slow / fast, flat hold at slow / fast (ns)
     - +0.123 / +0.804, +0.206 / +0.068
     - +0.122 / +0.804, +0.206 / +0.069
     - built at 6.25 ns
     - >= 0, +0.05
   * - Skew, insertion delay, tap spread, hold-buffer share
     - 0.489 ns, 2.427 ns, 4 ps, 1.26%
     - 0.489 ns, 2.427 ns, 4 ps, 1.26%
     - built at 6.25 ns
     - 0.60 ns, 5.1 ns, 150 ps, 10%
   * - IR drop of the top
     - 0.154% / 0.132%
     - 0.154%
     - 0.132%
     - 1.5%
   * - Electromigration at fast, top
     - 0.452
     - 0.453
     - not run (lower currents)
     - 1
   * - Cells at synthesis, top; placed, both levels
     - 13,391; 76,812
     - 13,426; 76,812
     - same
     - about 14,000; 78,000
   * - Coverage, lines / branches, top
     - 99.8 / 98.9
     - 99.8 / 98.9
     - same
     - 90%
   * - Mutants by the top's own bench, all / control
     - 27/30, 19/20
     - 28/30, 18/20
     - same draw
     - 26/30, 14/20
   * - Strict antenna markers, scan chains, four-state, survivor proofs
     - 0, 21 pass, pass, pass
     - 0, 21 pass, pass, pass
     - built at 6.25 ns
     - 0, all, pass, pass

The ECO's top keeps every figure of release 1.6 within a few picoseconds and
microwatts. The wires of the 34 nets add about 4 uW at 160 MHz.

Release run
-----------

``make release THREADS=8`` on a clean clone of e7618b7 with an empty build
folder (and the lock beside it), 08:27 to 09:30, exit 0. Its release 1.6
databases (both final DEFs and the top's GDS) equal those of release 1.6's
release run to the byte, and the ECO's final DEF equals that of the recording
runs, from which the picture above was drawn. ``.ci/run`` with an empty
``HOME`` passed beside it on a clean clone of e7618b7, 08:27 to 08:36. The
verdict lines, with repeats merged::

    SIGNOFF PASS road_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS road_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS roif_top_160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS roif_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS roif_top_160_eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS roif_top_eco2: 32 passed; not applicable: rebuilt, faults
    PASS engine_tap_spread          0.004 ns  (limit 0.150) at slow
    PASS insertion_delay            2.427 ns  (limit 5.1) at slow
    PASS skew                       0.489 ns  (limit 0.60) at slow over 15789 registers and 14 SRAM clock pins
    PASS hold_buffer_share          1.258 %   (limit 10.0) 2435 cells, 31206 of 2481555 um2
    FLAT TIMING PASS
    SCAN SHIFT PASS
    FOUR STATE PASS
    ELECTROMIGRATION PASS road_engine_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.160, margin 84.0% of the limit
    ELECTROMIGRATION PASS roif_top_160 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.452, margin 54.8% of the limit
    ELECTROMIGRATION PASS roif_top_160_eco2 at fast_1p32V_m40C, limits at 105 C: worst ratio 0.453, margin 54.7% of the limit
    ANTENNA PASS: 0 markers over the limits, 0 between the kit's ratio and 220, 31 rules read
    SURVIVOR PROOFS PASS
    spare_report road_engine: OPEN (17 faults held open under spare_report:road_engine:leaf, spare_report:road_engine:reach, 2 s)
    spare_report roif_top: OPEN (14 faults held open under spare_report:roif_top:leaf, spare_report:roif_top:reach, 7 s)
    gds_compare roif_top: PASS (0 faults, 11 layers changed, 5.2 s)
    run_wrong_patches: correct copy passes, every wrong patch fails its run
    test_eco_scripts: 6 caught, 0 missed
    8 passed, 0 failed   (test_gds_compare.sh)

Each sign-off's figures equal those of the recording runs. The spare report
is open, not passed, at both levels and on the ECO's top, for release 1.6's
base layers (section The spare report).

Not run: the kit's density and extra DRC rules, electromigration at 137 MHz
(lower currents than at 160 MHz), the synchronizer MTBF (the synchronizers
are release 1.5's), and ``make test-spare-report`` in the release run (run
beside it on the same layouts: 14 passed, 0 failed). The frozen check and the
ECO's goals are sign-off's own, so they were not seen failing here. The
ECO's nets needed no hold, slew or antenna repair, so the stages have no such
step and the spare delay cells and diodes stay unused.
