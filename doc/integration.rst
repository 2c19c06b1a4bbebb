Leafhopper-ROIF integration
===========================

``roif_top`` is delivered as one hard block, and the preprocessor die carries
two of them, one filler per detector half (Leafhopper-ROIF specification,
opening). Each filler is placed whole from the views below. The ports, their
formats and their rules are given in Leafhopper-ROIF interface, and the
outline, clocking and budgets in the specification.

Unless a line says otherwise, the figures below come from the release run
of release 1.3, ``make release`` on a clean clone of commit 2e8a0a0 (Release
1.3, in the run records), whose sign-off recorded the
digests of the routed DEF and merged GDS that the views are written from.
Its final DEFs of both levels equal those of release 1.2 to the byte, so the
layout and every view figure are those of release 1.2. Release 1.4 changed
the top by ECO 1 without moving a start cell or a pin (section Release 1.4),
and the figures that it changed are given with the release run of release 1.4
(ECO 1 and release 1.4, in the run records). Only the clock arrivals of
section Release 1.5 come from the layout of release 1.5, and those of section Release 1.6
from that of release 1.6. Positions are in the block's own
frame, with the origin at the lower-left corner of the outline in R0.

Release 1.10
------------

Release 1.10 is a new layout of both levels. Its function is release 1.9's
with one change in the engine: a table access that a busy engine refuses
stays refused when the core reset falls before the next edge, because the
table's ``cfg`` access is decided on a copy of the engine's idle term that
takes the reset on a ``clk`` edge (Leafhopper-ROIF specification, Pattern
tables through a reset). Grades, outline, pins and their places, pin order,
supply grid, memories, partitions, modes and chains are release 1.9's. The
cells, their places and the wires are new at both levels, so every mask layer
changes, and the views in ``build/handoff/road_engine/`` and
``build/handoff/roif_top/`` replace release 1.9's. The mean arrivals come
from the ``.arrival`` files of the hand-off of release 1.10's layout (record:
Refused table write and release 1.10, in the run records):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the registers, release 1.10 (ns)
     - slow
     - typical
     - fast
   * - ``clk`` at ``roif_top``
     - 2.228
     - 1.381
     - 0.908
   * - ``ring_clk`` at ``roif_top``
     - 0.655
     - 0.423
     - 0.288
   * - ``clk`` at ``road_engine``
     - 1.168
     - 0.740
     - 0.490

The engine's clock comes about 0.08 ns later at slow than in release 1.9.
``REVISION`` reads ``0x02``, as in releases 1.8 and 1.9, and every register
reads as in release 1.9.

Release 1.9
-----------

Release 1.9 is release 1.8 with the top's clock trees built again and
balanced to an earlier aim (record: Top clock balance and release 1.9, in the
run records). Function, RTL, netlists, grades, outline, pins and their places,
supply grid, memories, partitions, modes and chains are release 1.8's, and so
is the engine's layout, whose views in ``build/handoff/road_engine/`` are
unchanged. The top's floorplan and placement up to the trees are release
1.8's; from the trees on, its cells, places and wires are new, so the top's
views in ``build/handoff/roif_top/`` replace release 1.8's. The top's clock
comes about 0.3 ns earlier at slow. The mean arrivals come from the
``.arrival`` files of the hand-off of release 1.9's layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the registers, release 1.9 (ns)
     - slow
     - typical
     - fast
   * - ``clk`` at ``roif_top``
     - 2.197
     - 1.363
     - 0.896
   * - ``ring_clk`` at ``roif_top``
     - 0.660
     - 0.422
     - 0.284
   * - ``clk`` at ``road_engine``
     - 1.091
     - 0.689
     - 0.458

``REVISION`` reads ``0x02``, as in release 1.8, and every register reads as in
release 1.8.

Release 1.8
-----------

Release 1.8 is a new layout of both levels. Its function is release 1.7's
with one change: the pattern tables keep their contents through a core reset
that falls at any point of the cycle (Leafhopper-ROIF specification, Pattern
tables through a reset). ``RECORD_STALLED`` is in the RTL, and ``REVISION``
reads ``0x02``. Grades, outline, pins and their places, pin order, supply
grid, memories, partitions, modes and chains are those of release 1.6 and
1.7. The ports are placed from the places of release 1.7's final DEF, so the
die's routing to the filler stays as it is. The cells, their places and the
wires are new at both levels, so every mask layer changes, and the views in
``build/handoff/road_engine/`` and ``build/handoff/roif_top/`` replace release
1.7's. The clock arrivals change with the trees. Those of release 1.8 come
from the ``.arrival`` files of the hand-off of its layout (record: Table reset
and release 1.8, in the run records):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the registers, release 1.8 (ns)
     - slow
     - typical
     - fast
   * - ``clk`` at ``roif_top``
     - 2.515
     - 1.561
     - 1.030
   * - ``ring_clk`` at ``roif_top``
     - 0.659
     - 0.422
     - 0.284
   * - ``clk`` at ``road_engine``
     - 1.091
     - 0.689
     - 0.458

The integration constraints of every level give ``clk_io`` the core period of
the file's grade, 7.30 ns in the ``137mhz`` files and 6.25 ns in the ``160mhz``
files, so that ``clk`` and ``clk_io`` have one common period. The ``137mhz``
files of earlier hand-offs held ``clk_io`` at 6.25 ns and must not be used.
``make check-handoff-clocks`` loads each file on its level's netlist and
compares the periods.

A reader of ``STATUS`` sees ``REVISION`` ``0x02`` on dies of release 1.8. Every
other bit and register reads as in release 1.7, and a table written before a
core reset reads back the same after it, as the interface states.

Release 1.7
-----------

Release 1.7 is release 1.6 with a metal-only change of the top, ECO 2
(``eco/README.rst``, built at commit e7618b7). Its cells, their places,
fill, pins, pin order, outline and supply grid are release 1.6's, and only
the wires and vias of 34 of the top's nets differ. The engine is release 1.6's
layout, so its views are unchanged. The top's views of release 1.7 come from
the ECO's database and stand in ``build/handoff/roif_top_eco2/`` beside those
of release 1.6 in ``build/handoff/roif_top/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.7 against release 1.6
   * - GDS
     - From the ECO's DEF. The mask layers that changed are listed in
       ``roif_top_changed_layers.txt``, metal and via layers from Metal1 to
       TopMetal1 only.
   * - LEF
     - The same pins, shapes and obstructions, with the supply pins written
       first
   * - Netlist
     - The spare cells and the revision tie that the change joined
   * - Liberty, SPEF, SDC, arrivals and taps
     - From the ECO's extracted wires. The mean clock arrival at slow moves
       by 1 ps.
   * - ``roif_top_spares.csv``
     - The spare inventory after the change, with a column that marks the
       15 spares that it used

A reader of ``STATUS`` sees the release in ``REVISION``: ``0x00`` on dies of
release 1.6's layers and ``0x01`` on those of release 1.7. On release 1.6 bit 6
always reads 0. On release 1.7 it reads 1 when ``rec_out_valid`` was high and
``rec_out_ready`` low on the ``clk`` edge just before the core took the
read's value (Leafhopper-ROIF interface, Registers), so software that wants
to see a stall holds ``rec_out_ready`` steady over the read. Every other bit
and register reads as in release 1.6.

Release 1.6
-----------

Release 1.6 is a new layout of both levels with spare cells in their base
layers and the metal revision field ``REVISION`` (``STATUS`` bits 31:24,
Leafhopper-ROIF interface, Registers), ``0x00`` in these layers. Function,
grades, outline, pins, pin order, supply grid, memories, partitions, modes
and chains are those of release 1.5, and the views are one set for both
grades, as in release 1.5. Release 1.7 is planned as a metal-only change of
this base, so the base layers of release 1.6 are the ones that later
releases keep.

The hand-off writes an inventory of each level's spare cells beside its other
views, ``build/handoff/LEVEL/LEVEL_spares.csv``: one line for each spare and,
at the top, each revision bit's cell, with its cell, group and lower-left
place in um in the level's own frame, and its orientation. A group holds two
inverters, a ``buf_4``, two NAND2, two NOR2, an ``a21oi``, an ``o21ai``, a
``mux2``, an ``xor2``, a ``dlygate4sd3_1``, an ``sdfrbpq_1`` and two
``antennanp`` diodes, with their four tie-lows and one tie-high. Every engine
holds 23 groups and the top 62 (Leafhopper-ROIF specification, Spare cells
and the metal revision). ``LEVEL_spares.txt`` beside it is the spare report
of that layout, which lists for each spare flop its nearest ungated leaf of
``clk`` with fewer than 8 sinks.

A metal-only change on this base keeps every cell in its place, so only
wires, vias and the connections of existing pins change:

#. Take the cells from the inventory nearest the logic to be mended. A spare
   input leaves its tie net for the new net, and a tie net keeps at most 8
   pins.
#. A spare flop is taken out of reset by moving ``RESET_B`` from its group's
   tie-high to a core reset net with room, or is left in the tie-high where
   the patched RTL has no reset for it. Its clock comes from the leaf that the
   spare report names, which is ungated and has room for it, and its scan
   pins join a chain of the core domain.
#. Hold is mended with spare buffers and delay cells, and a long new net
   takes a group's antenna diode.
#. ``REVISION`` counts up by moving the output connection of each bit that
   changes from its tie-low to the tie-high beside it. The eight pairs sit
   side by side next to the register file's middle.
#. The changed nets are routed alone and spliced into the routed layout, so
   that the other wires stay, and an XOR of the two GDS files by layer names
   the mask layers that changed, metal and via layers only.

The clock arrivals of release 1.6 come from the ``.arrival`` files of its
release run (section Release run of the run record Spare cells and release
1.6):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the registers, release 1.6 (ns)
     - slow
     - typical
     - fast
   * - ``clk`` at ``roif_top``
     - 2.174
     - 1.351
     - 0.890
   * - ``ring_clk`` at ``roif_top``
     - 0.680
     - 0.432
     - 0.291
   * - ``clk`` at ``road_engine``
     - 1.186
     - 0.739
     - 0.479

Release 1.5
-----------

Release 1.5 is delivered in two speed grades, 137 MHz and 160 MHz
(Leafhopper-ROIF specification, Speed grades). Both grades are one layout of
both levels, built with ``clk`` at 6.25 ns, so the GDS, the netlist, the
abstract, the Liberty views and the parasitics are one set for both. Only the
integration constraints differ, with the grade's core period written into
each file. The layout is signed off once for each grade:

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Grade
     - ``clk``
     - Sign-off configurations
     - Integration constraints
   * - 137 MHz
     - 7.30 ns
     - ``road_engine`` and ``roif_top``
     - ``roif_top_137mhz_CORNER.sdc``
   * - 160 MHz
     - 6.25 ns
     - ``road_engine_160`` and ``roif_top_160``
     - ``roif_top_160mhz_CORNER.sdc``

Each top configuration reads the engine's sign-off of its own grade. The port
budgets are the same at both grades, and section Clocks and port timing
gives the delays that follow the period for each grade.

Release 1.5 is a new layout of both levels, made for the shorter cycle, and
not an ECO on release 1.4. Its RTL holds the counter of ECO 1 in the sources
and has changes inside the engine and in the RoI input registers, none of
which shows at the ports. Outline, pins, pin order and the supply grid are
those of the earlier releases. Its clock arrivals, which the integration
constraints of both grades state as the source latency of the ``*_io``
clocks, come from the ``.arrival`` files of release 1.5's release run
(``make release`` on a clean clone of 5010be8; Speed grade of 160 MHz and
release 1.5, in the run records). The other figures of this document are not
measured on the release 1.5 layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the registers, release 1.5 (ns)
     - slow
     - typical
     - fast
   * - ``clk`` at ``roif_top``
     - 2.155
     - 1.347
     - 0.896
   * - ``ring_clk`` at ``roif_top``
     - 0.659
     - 0.423
     - 0.289
   * - ``clk`` at ``road_engine``
     - 1.179
     - 0.735
     - 0.477

Release 1.4
-----------

Release 1.4 adds one register, ``CLIPPED_RECORDS`` at ``0x18`` of the
register ring (Leafhopper-ROIF interface, Registers), made as ECO 1 on the
routed top of release 1.3. Release 1.3 answers a read of ``0x18`` with bad
command. The ECO added cells in free sites of the spine and moved no cell of
release 1.3, so the outline, pins, pin order, supply grid on TopMetal2 and
engine placements are those of release 1.3, which sign-off's frozen check
confirms. Release 1.4's top views came from the ECO's final database and its
merged GDS, and its engine views are release 1.3's, since the ECO left the
engine as it was. The ECO's stages, patches and configuration are kept at
release 1.4's commit 21ab5ef, and its views and those of release 1.3 are
rebuilt from there.

Later commits hold the counter in the RTL itself, so ``make handoff`` writes
the top's views from the top's own final database
(``build/roif_top/layout/12_fill``), a full layout of the merged RTL and not
the ECO's. Its figures can differ from those below, which are the releases'.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``, one
router session per corner. Each session writes the integration constraints of
both grades. Those of the filler are in ``build/handoff/roif_top/``:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - File
     - Contents
     - Corners
   * - ``roif_top.gds``
     - The merged layout: the routed top with the kit's cells, the 10 SRAMs
       of the top and the engine's layout in its four places
     - all
   * - ``roif_top.lef``
     - Abstract: outline, pins with their antenna figures, and one
       obstruction over the whole outline on every layer
     - all (abstract)
   * - ``roif_top.v``
     - The routed netlist, filler cells included, with the engines as four
       instances of ``road_engine``
     - all
   * - ``roif_top_CORNER.lib``
     - Timing model of the ports (library ``roif_top_CORNER``), written with
       the engine's view of the same corner and without the input drivers
     - slow, typ, fast
   * - ``roif_top_CORNER.spef``
     - Parasitics of the top's own nets from the flow's extraction, with the
       corner's capacitance scale
     - slow, typ, fast
   * - ``roif_top_GRADE_CORNER.sdc``
     - Integration constraints of the functional mode at one grade
       (``137mhz`` or ``160mhz``), with the grade's core period, and the port
       budgets counted from the virtual clocks ``clk_io`` and ``ring_clk_io``,
       each with its clock's period (``clk_io`` at the grade's)
     - slow, typ, fast
   * - ``roif_top_CORNER.arrival``
     - The source latencies of ``clk_io`` and ``ring_clk_io``
     - slow, typ, fast
   * - ``roif_top_CORNER.taps``
     - Position of each tap of the clock trunk, its arrival and the mean
       arrival at the registers below it
     - slow, typ, fast

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit characterizes its SRAMs at -55 C for the fast
corner, so the fast views combine cells at -40 C with SRAMs at -55 C. For a
flat timing run of the die, the engine's own netlist, parasitics and timing
views are in ``build/handoff/road_engine/``.

Two of these views are narrower than their names. The platform's extraction
rules hold one set of values, so the three SPEF files are one extraction with
its capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off scales
its own, and none of them is a separately extracted RC corner. The Liberty
files model the ports only, and they serve both grades, since a port's arcs
do not depend on the period. The hand-off holds no shift-mode constraints.

Outline and pins
----------------

The outline is fixed at RTL freeze (Leafhopper-ROIF specification, Floorplan,
RTL freeze). Every signal pin lies on the outline, within the span of the arm
of the spine that ends at its edge. Pins on the north and south edges are
drawn on the vertical layers, 0.20 um wide and 0.72 um deep, and those on the
west and east edges on Metal3, 0.72 um deep and 0.20 um wide.

.. list-table::
   :header-rows: 1
   :widths: 38 10 8 16 28

   * - Ports
     - Edge
     - Pins
     - Layers
     - Pin centres along the edge
   * - ``roi_in_valid``, ``roi_in_ready``, ``roi_in_data``
     - north
     - 50
     - Metal2, Metal4
     - x = 1056.96 to 1080.00 um
   * - ``hit_a_*``, ``hit_b_*``
     - west
     - 68
     - Metal3
     - y = 951.72 to 1049.16 um
   * - ``rec_out_*``
     - east
     - 66
     - Metal3
     - y = 687.12 to 764.40 um
   * - ``clk``
     - south
     - 1
     - Metal2
     - x = 1176.00 um, the outline's centre line
   * - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - south
     - 65
     - Metal2, Metal4
     - x = 1056.00 to 1295.04 um

Every input pin carries a gate area and every output pin a diffusion area in
the abstract, so the die's antenna check can judge the wires that reach them.
No port meets logic without a buffer between (sign-off's port buffer check).

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2, the top layer of the stack. Each is
a set of horizontal straps 2.2 um wide that run the full width of the block,
from the west edge to the east edge. The flow draws them at a pitch of 75.6 um
for each net, with the first strap's centre half a pitch (37.8 um) above the
lower edge of the core, which lies 3.78 um above the outline:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Net
     - Straps
     - Centres in R0 and MY
     - Centres in MX and R180
   * - ``VSS``
     - 24
     - y = 41.58 + 75.6 k um, k = 0 to 23
     - y = 11.34 + 75.6 k um, k = 0 to 23
   * - ``VDD``
     - 23
     - y = 79.38 + 75.6 k um, k = 0 to 22
     - y = 49.14 + 75.6 k um, k = 0 to 22

Below them the block has TopMetal1 straps of the same width and pitch over
the spine, Metal1 rails, and its own grids for the engines and SRAMs. The
die's grid must meet every strap at the block's west or east edge, on
TopMetal2 and at these heights. If the die's TopMetal2 straps have the same
75.6 um pitch, a filler in R0 or MY is placed with its lower edge 41.58 um
below one of the die's ``VSS`` straps, and one in MX or R180 with its lower
edge 11.34 um below one.

The block's static drop of 0.115% on ``VDD`` and 0.070% on ``VSS`` at the
typical corner and the workload's 20.66 mW (release run of release 1.3) was
taken with every strap held ideal along its whole length. The specification's 3% per rail covers the two levels
(Leafhopper-ROIF specification, Power), so the drop of the die's grid up to
these straps is outside it.

Keep-out and routing over the block
-----------------------------------

The die routes nothing over the block. The top routes signals on Metal2 to
TopMetal1 and power on TopMetal2 (Leafhopper-ROIF specification, Floorplan),
and its abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, pins aside. The die's TopMetal2 straps stop at the west and east
edges, where they join the block's, and its TopMetal1 straps stop at all four
edges.

The block keeps its own cells 4.80 um inside its west and east edges and
3.78 um inside its north and south edges. The project sets no keep-out around
the block on the die. The top leaves a 10 um halo free of cells around each
of its own macros, the engines included, and we ask for the same around each
filler.

The second filler
-----------------

Either filler may be placed in R0, MY, MX or R180. Mirroring keeps every
pin on its layer and every strap horizontal, but it moves the port groups
between edges and reverses their order along the edge:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Orientation
     - North edge
     - South edge
     - West edge
     - East edge
   * - R0
     - ``roi_in_*``
     - ``clk``, ring, resets, test and scan
     - ``hit_a_*``, ``hit_b_*``
     - ``rec_out_*``
   * - MY
     - ``roi_in_*``
     - ``clk``, ring, resets, test and scan
     - ``rec_out_*``
     - ``hit_a_*``, ``hit_b_*``
   * - MX
     - ``clk``, ring, resets, test and scan
     - ``roi_in_*``
     - ``hit_a_*``, ``hit_b_*``
     - ``rec_out_*``
   * - R180
     - ``clk``, ring, resets, test and scan
     - ``roi_in_*``
     - ``rec_out_*``
     - ``hit_a_*``, ``hit_b_*``

A pin at x in R0 lies at 2352.00 - x in MY, and one at y lies at
1791.72 - y in MX. ``clk`` stays at x = 1176.00 um in every orientation. MX
and R180 move the supply straps as in the table of Supply. A quarter turn
would put every pin and strap across its layer's direction, so R90, R270
and their mirrors are not used. The netlist, parasitics and timing views hold
in all four orientations.

The abstract gives no ``SYMMETRY`` statement, which a strict reader of LEF
takes to allow R0 alone. The top places its own engines, whose abstract has
none either, in all four orientations by giving each orientation
explicitly, and sign-off accepted that layout.

Clocks and port timing
----------------------

Every port budget counts from the mean arrival of the port's clock at the
block's registers, and the integration constraints state that arrival as the
source latency of ``clk_io`` or ``ring_clk_io`` at each corner. The die must
clock the neighbouring registers of each port that much later than the
block's clock pin. For example, if the die's tree brings ``clk`` to the
filler's pin at 2.0 ns at slow, the registers that drive the hit streams must
be clocked at 2.0 ns plus the slow arrival of ``roif_top`` (Leafhopper-ROIF
interface, Port timing, where the arrivals of the sign-off layout are
given). The release run of release 1.3 wrote the same arrivals into the
``.arrival`` files.

The budgets of the data ports are in Leafhopper-ROIF specification, Port
budgets, and Leafhopper-ROIF interface, Port timing. They are the same in
nanoseconds at both grades, so at 160 MHz the block keeps 1.05 ns less of each
core port's cycle, and the RoI port leaves it 1.50 ns. The integration
constraints give the other ports a quarter of their clock's period, with a
minimum delay of 0:

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 16 16

   * - Ports
     - Clock
     - Direction
     - 137 MHz
     - 160 MHz
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``scan_in[19]``
     - ``clk_io``
     - input
     - 1.825 ns
     - 1.5625 ns
   * - ``scan_out[0]`` to ``scan_out[19]``
     - ``clk_io``
     - output
     - 1.825 ns
     - 1.5625 ns
   * - ``ring_rst_n``, ``scan_in[20]``, and ``scan_en`` and ``test_mode``
       once more
     - ``ring_clk_io``
     - input
     - 10 ns
     - 10 ns
   * - ``scan_out[20]``
     - ``ring_clk_io``
     - output
     - 10 ns
     - 10 ns

Every input is driven by a ``sg13g2_buf_4`` and every output loaded with
20 fF in these constraints. In scan shift both clocks run at 40 ns and every
port has 10 ns, counted the same way.

The clock trunk is an H-tree from the ``clk`` pin (Leafhopper-ROIF
specification, Clock tree). The ``.taps`` files give each tap's place and
its late and early arrival at that corner, timed in the hand-off's own
sessions, so that a die-level clock run can be compared with the block's tap
by tap.

Resets and test mode
--------------------

Both resets are asserted asynchronously and released inside the block
through its own synchronizers. Their pulse width and the release on the
third edge are given in Leafhopper-ROIF interface, Clocks and resets. The
constraints still time the release against the clock of its domain, with the
budgets above.

In functional use ``scan_en`` and ``test_mode`` are held low. Both are
static in each mode, and both reach the core and the ring domains. Because
``test_mode`` makes every reset follow its pin (Leafhopper-ROIF interface,
Scan), the die's reset drivers act on the registers without a synchronizer in
test.

Scan
----

The block has 21 chains, each from ``scan_in[n]`` to ``scan_out[n]`` and
each on one clock (Leafhopper-ROIF interface, Scan). ECO 1 put its 16 counter
flops into chain 17 and the three record output flops into chain 19. The
lengths are those of the chain report of the ECO's patch stage in the release
run of release 1.4, and its gate-level shift of the ECO's final netlist found
the same:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Where
     - Clock
     - Flip-flops
   * - 4e, 4e + 1, 4e + 2 (e = 0 to 3)
     - engine e
     - ``clk``
     - 737 each
   * - 4e + 3 (e = 0 to 3)
     - engine e
     - ``clk``
     - 738
   * - 16, 18
     - spine
     - ``clk``
     - 911 each
   * - 17
     - spine
     - ``clk``
     - 927
   * - 19
     - spine
     - ``clk``
     - 915
   * - 20
     - ring node
     - ``ring_clk``
     - 218

The RTL ties ``scan_out`` low, but the netlist drives each bit from the last
flip-flop of its chain, so ``scan_out`` toggles in functional mode too.

What was checked
----------------

Both levels passed their whole sign-off in the recording runs of release
1.3, and its release run repeated them on a clean clone with the release
bars (Release 1.3). In the release run of release 1.4 the engine, release
1.3's top and the ECO's top passed their whole sign-offs with the release
bars, and the project's checks passed on the ECO's top (ECO 1 and release
1.4). The checks that bear on integration:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What was run
   * - DRC
     - The kit's KLayout deck, 862 rules, 0 markers at each level. The SRAMs
       are the kit's black boxes and were not checked inside. At the top the
       engine was a black box too, accepted on its own passing run.
   * - LVS
     - 77,266 instances, 21,288 nets and 252 ports compared at the ECO's
       top, clean (77,305 instances and 21,168 nets in release 1.3, whose
       fill differs). The SRAMs and the engine were compared at their pins, and the
       engine's inside in its own run.
   * - Antennas
     - The technology LEF's rules on the routed top, no net over its
       ratio. The kit's deck on the merged GDS, read so that a diode protects
       only the part of a net that reaches it on the layer being judged
       (``make antenna-strict-top``, and the same reading of the ECO's top at
       21ab5ef): no marker, engines included.
   * - Static IR drop
     - As given under Supply.
   * - Electromigration
     - The supply currents of the fast corner (1.32 V, the highest power:
       3.82 mW an engine, 25.7 mW the filler) against the technology LEF's
       limits, worst ratio 0.108 in an engine and 0.233 in the top. The kit
       rates the limits at 105 C and gives no derating to 125 C, so the
       margin above 105 C is not known.

Not run, or left out of the views:

* The kit's density rules were not run at either level, and the GDS holds
  no metal fill, since the flow places filler cells only. The TopMetal2
  straps alone cover 5.8% of the outline (two straps of 2.2 um every
  75.6 um), against the minimum density of 25% that the technology LEF
  gives for TopMetal2.
* The Liberty views leave out every path exception given with ``-through``
  or ``-to``, and the router warns of it each time ``write_timing_model``
  writes one. All four exceptions of the functional constraints are of that
  kind: the bound of one core period and the
  removed hold checks between ``clk`` and ``ring_clk``. An arc of the view
  that one of them would loosen is timed without it, which errs on the
  tight side. The integration constraints keep all four.
* The hand-off views are written and not read by any check. No timing run
  of the die's neighbours against the Liberty views or the integration
  constraints was made here.
* The flat timing and clock figures across both levels use the flow's
  extraction with each corner's capacitance scale, as the SPEF files do, and
  were not repeated on sign-off's parasitics.
* The release run of version 1.3 (``make release`` on a clean clone of
  commit 2e8a0a0) rebuilt both levels to the layouts of release 1.2, and
  both levels passed every sign-off check with the release bars, with every
  project check passing. The kit's density and extra rules are not part of that run.
