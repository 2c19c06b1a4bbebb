Leafhopper-ROIF specification
=============================

Leafhopper-ROIF is the region-of-interest road filler of the Level-2 trigger
preprocessor, built in IHP SG13G2 in two speed grades, 137 MHz and 160 MHz.
For every Level-1 region of interest (RoI) it reads the RoI's tracker hits out
of banked hit buffers, bins each hit into a road histogram (one bit per road
and detector layer), and appends the four best roads, with their layer masks
and scores, to the RoI record. The preprocessor die carries two fillers, one
per detector half, and this design is one of them.

The design has one top level, ``roif_top``, with four copies of one hardened
partition, ``road_engine``. It holds 14 SRAM macros and was planned at about
78,000 placed cells, 16,000 in each engine and 14,000 in the top. What is seen
at the ports and registers, and every rule that decides an output, is given in
the interface document (Leafhopper-ROIF interface). This document gives the
structure, the clocking, the floorplan and the budgets.

Speed grades
------------

Release 1.5 adds a 160 MHz grade to the 137 MHz part of the earlier releases.
Both grades are one layout, built with ``clk`` at 6.25 ns. That layout is
signed off twice, once against the limits of each grade, by the sign-off
configurations in the table below. The two configurations of a level share
everything but the limits, the core period and the design file. One set of
constraints serves both grades, with the core period taken from the
configuration (``core_period_ns``) or, in the flow, from ``CORE_PERIOD_NS``
(6.25 ns). The design files of the 160 MHz grade give the core clock's period
and target as 6.25 ns, so that the grade's bench runs and its power workload
run at 160 MHz.

.. list-table:: Limits that differ by grade
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 137 MHz
     - 160 MHz
   * - Sign-off configurations, engine and top
     - ``road_engine``, ``roif_top``
     - ``road_engine_160``, ``roif_top_160``
   * - ``clk`` in functional mode
     - 7.30 ns
     - 6.25 ns
   * - Clock skew, flat over registers and SRAM clock pins
     - 0.7 ns (0.60 ns aimed)
     - 0.60 ns
   * - Power at typical on the sustained workload
     - 21.7 mW
     - 25.4 mW

Everything else is the same at both grades. ``ring_clk`` and scan shift run at
40 ns. The port budgets are the same in nanoseconds (Port budgets), so the
faster grade takes its shorter cycle out of the time inside the block.
Throughput and fetch latency are counted in cycles and keep their limits: an
engine holds a 64-hit RoI for at most 88 cycles, the filler takes one 64-hit
RoI every 20 cycles, and a hit reaches its engine within seven cycles.

Data flow
---------

Hits arrive on two 32-bit streams at the west edge. The hit writer numbers
them by stream position and sorts them by their bank field into eight
single-port hit banks of 256 x 32, one event at a time. RoI descriptors arrive
at the north edge and wait in the descriptor queue (64 x 64) until the
dispatcher hands them to an idle engine. An engine fetches its RoI's hits
through the 8-to-4 read crossbar, one hit per cycle, looks each hit up in its
own pattern table (256 x 64), sets the matching bits of its histogram, and at
the end of the RoI selects the four best roads. The record merger puts the
finished records back into arrival order through its 256 x 64 buffer and sends
them out of the east edge. A register ring on its own 25 MHz clock (south
edge) loads the pattern tables and reads status and counters.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Unit
     - Contents
   * - ``roif_top``
     - hit writer
     - Input registers at the west edge, position numbering and stream
       alignment, bank sort, eight write queues, write and committed pointers,
       event sealing
   * - ``roif_top``
     - bank fabric
     - Eight round-robin arbiters, one in-order request queue per engine, the
       8-to-4 read crossbar, eight bank SRAMs (256 x 32)
   * - ``roif_top``
     - dispatcher
     - RoI input registers at the north edge, descriptor queue (64 x 64),
       head judging and clipping, engine assignment, event release
   * - ``roif_top``
     - record merger
     - Sequence-ordered buffer (256 x 64, 128 records), output at the east
       edge
   * - ``roif_top``
     - ring node
     - Ring-clock byte path, two mixed-clock FIFOs, register file (control,
       status, counters, pattern table access)
   * - ``roif_top``
     - reset control
     - One reset synchronizer per clock domain, the engines' registered reset,
       test-mode bypass
   * - ``road_engine``
     - fetch unit
     - RoI input slot, read requests against credits, buffer tags
   * - ``road_engine``
     - hit unpacker
     - Field extraction and z offset
   * - ``road_engine``
     - road lookup
     - Pattern table (256 x 64), window test, road mask
   * - ``road_engine``
     - histogram
     - Two buffers of ``ROADS`` x 8 bits, binning and clearing
   * - ``road_engine``
     - road scorer
     - Per-road layer counts and best-four selection, four roads per cycle

``ROADS`` is 96. At the first synthesis an engine came to 6,629 cells at 48
roads, 7,811 at 64 and 10,251 at 96 (First synthesis of both levels, in the
run records), so 96 is the accepted value nearest the planned 16,000. The
engines' operation and cycle table are described in Road engine. The
spine's units are described in Hit writer and bank fabric, Dispatcher and
record merger, and Ring node.

Events and ordering
-------------------

Only one event is held in the banks at a time. The writer fills the banks
until both streams have given their end-of-event markers, the event is sealed
once every write has reached its bank, and only then are its RoIs read. The
next event's hits wait until the last RoI of the event has read its hits.
This costs throughput on fresh traffic (see Throughput), and it buys three
properties that the plan's overlapping scheme lacked:

* a descriptor can only meet the event whose marker number equals its own,
  so a reset, a lost last flag or a lost marker can never send a descriptor
  to another event's hits with a good status;
* reads and writes never meet on a bank, so no read can see an entry that is
  still being written;
* hit addresses follow from the stream contents alone, because hits are
  numbered by position (A1, B1, A2, B2 and so on) rather than by the cycle in
  which they arrive.

After a core reset the writer stores nothing until both streams have passed
markers with equal numbers. A source starts by sending one such marker on each
stream. Markers with unequal numbers later on drop the event and realign the
streams the same way.

These rules were checked in a Murphi model of the messages before the spine
RTL was written. The model, what it checks and what it leaves out are
described in the model's own README.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 7.30 ns at 137 MHz or 6.25 ns at 160 MHz (func), 40 ns (shift)
     - Everything but the ring byte path
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - Ring byte path and the ring side of its FIFOs

The two clocks are asynchronous. The ring crossing uses two mixed-clock FIFOs
of the token-ring form of Chelcea and Nowick ("Mixed-Clock FIFO", in
Bridging the Gap between Asynchronous Design and Designers, the part on
mixed-clock FIFOs), with the cell state held in flip-flops. Every synchronizer
has three stages. The same document's table of mean time between failures (the
part on metastability) gives days for two flip-flops and years for three, and
we have worked the figure out again for our own flop (``sg13g2_sdfrbpq_1``).
Twelve synchronizers cross, six into each clock. They carry the phase bits of
the four FIFO cells in both directions and the crossing reset's request and
acknowledge. A phase or handshake bit toggles at most once per cycle of its
source clock, so its data rate is bounded by half that clock (12.5 MHz into
``clk``, 80 MHz or 68.5 MHz into ``ring_clk``). Three stages leave a resolve
time ``t_r`` of twice the capture period less the flop's clock-to-Q (348 ps)
and setup (342 ps) at the slow corner. The flop's resolution time constant
``tau`` and window ``T_w`` were fitted to a SPICE sweep of its clock-to-Q
against the data offset, and MTBF = exp(t_r / tau) / (T_w f_clock f_data).

.. list-table:: Synchronizer MTBF at the slow corner
   :header-rows: 1
   :widths: 12 14 12 12 12 19 19

   * - Grade
     - Capture clock
     - ``t_r``
     - ``tau``
     - ``T_w``
     - One synchronizer
     - All six
   * - 160 MHz
     - ``clk``
     - 11.12 ns
     - 105.3 ps
     - 75 ps
     - 1.6e33 years
     - 2.7e32 years
   * - 160 MHz
     - ``ring_clk``
     - 78.62 ns
     - 105.3 ps
     - 75 ps
     - 4.6e311 years
     - 7.6e310 years
   * - 137 MHz
     - ``clk``
     - 13.22 ns
     - 105.3 ps
     - 75 ps
     - 8.6e41 years
     - 1.4e41 years
   * - 137 MHz
     - ``ring_clk``
     - 78.62 ns
     - 105.3 ps
     - 75 ps
     - 5.3e311 years
     - 8.9e310 years

All twelve together are set by the six into ``clk`` (2.7e32 years at 160 MHz
and 1.4e41 years at 137 MHz). The faster grade costs a factor of 5.4e8,
almost all of it from the 2.1 ns of resolve time it gives up. These figures
come from ``scripts/mtbf/characterize.py`` at the slow corner (1.08 V, 125 C)
with a second flop as the only load. Layout-extracted wiring, the fast corner,
mismatch and clock uncertainty were not included, and the typical corner was
run only for comparison (``tau`` of 56.6 ps).

Setup uncertainty is 220 ps and hold uncertainty 50 ps in every mode. Setup is
signed off at the slow corner (1.08 V, 125 C) and hold at the fast corner as
well, with 5% on-chip variation.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a three-stage synchronizer. The
engines get a registered copy of the core reset, released one edge later.
The pattern tables are the only memories whose contents outlive a reset, and
the top's memories (the banks, the descriptor queue and the merge buffer) hold
nothing that a reset keeps, since the reset clears their pointers. In each
engine the registers that drive the table's inputs take no asynchronous
clear (section Pattern tables through a reset), so a reset that falls between
edges leaves the table's inputs still until the next edge.
Each side of a crossing FIFO is cleared by its own domain's reset, and by the
other domain's reset through a synchronizer as a synchronous clear. The side
that was reset stays closed until the other side has finished its clear. The
effect of each reset on the ports is given in the interface document
(Leafhopper-ROIF interface, Clocks and resets).

There are two modes, ``func`` and ``shift``. The design has full scan, with
``scan_en`` selecting shift and ``test_mode`` opening every clock gate and
making the reset synchronizers transparent. Chains never mix clocks. There are
21 chains of at most 1,000 flip-flops: four in each engine, four in the top's
core domain and one in the ring domain.

Port budgets
------------

The budgets are given in nanoseconds and are the same at both grades, because
the neighbours' wires and the clock offset across the die do not shrink with
our period. The time left inside the block is the period less the budget, and
the figure in parentheses is what remains after the 0.22 ns setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 9 11 11 23 24

   * - Group
     - Edge
     - Input
     - Output
     - Inside, 137 MHz
     - Inside, 160 MHz
   * - RoI descriptors
     - north
     - 4.75 ns
     - 4.75 ns
     - 2.55 ns (2.33 ns)
     - 1.50 ns (1.28 ns)
   * - Hit streams A and B
     - west
     - 2.9 ns
     - 2.9 ns
     - 4.40 ns (4.18 ns)
     - 3.35 ns (3.13 ns)
   * - RoI records
     - east
     - 3.3 ns
     - 3.3 ns
     - 4.00 ns (3.78 ns)
     - 2.95 ns (2.73 ns)
   * - Register ring
     - south
     - 20 ns
     - 20 ns
     - 20 ns of the 40 ns ring period
     - 20 ns of the 40 ns ring period

The RoI port is driven and sampled unregistered across the die, so its inputs
and ``roi_in_ready`` are registered right at the north edge. At 160 MHz its
1.28 ns hold only the input buffer (``sg13g2_buf_4``) and a short wire to a
register beside the pin, so no logic stands in front of these registers and
``roi_in_ready`` has a register of its own. ``roi_in_valid`` enables the data
register's clock gate, and that gate's balance delay stands ahead of its clock
pin (Clock tree), so the enable meets a clock only one gate and a small tree
ahead of the registers.

Every port budget counts from the mean arrival of its clock at the level's
registers. That arrival is the clock latency that chip integration must give
the neighbouring logic, at each corner, and the hand-off constraints state
it.

Road engine budgets
~~~~~~~~~~~~~~~~~~~

Every engine port is registered inside the engine, and every spine signal to
or from an engine starts or ends in a spine register. One budget set serves
all four placements and both grades. It is derived at 6.25 ns from the
farthest placement, where a spine register at the crossing drives an engine
port corner about 150 um away, with the engines' clock taps matched to
150 ps:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of a spine-to-engine path at slow
     - Estimate
     - Budget
   * - Spine register clock-to-output
     - 0.5 ns
     -
   * - Wire and repeaters to the engine pin
     - 0.8 ns
     -
   * - Tap mismatch between engine and spine
     - 0.15 ns
     -
   * - Total
     - 1.45 ns
     -
   * - Margin
     - 1.55 ns
     -
   * - Engine input delay
     -
     - 3.0 ns

The engine output budget is the same 3.0 ns. After a budget of 3.0 ns and the
220 ps uncertainty, the engine and the spine each keep the rest of the cycle
on their side of the pin:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - 137 MHz
     - 160 MHz
   * - Engine input pin to the engine's register
     - 4.08 ns
     - 3.03 ns
   * - Engine output pin to the spine's register
     - 4.08 ns
     - 3.03 ns

The minimum input delay of 0.2 ns covers the fastest spine register with the
tap mismatch at the fast corner.

Fetch latency
~~~~~~~~~~~~~

A hit reaches its engine six cycles after the request without contention,
against the limit of seven. The interface document gives the pipeline edge by
edge (Leafhopper-ROIF interface, Fetch latency). The spare cycle is kept for a
repeater stage if placement needs one, and then it is added to every bank
alike.

Throughput
----------

An engine reads one hit per cycle and takes its next RoI as soon as the last
request of the current one is issued, so up to three RoIs are in flight in one
engine (one being fetched, one being binned, one being scored). It holds an
RoI for at most its hit count plus ``ROADS/4`` cycles. With four engines and
no bank conflicts (the hits committed, no writes during the measurement, and
the RoIs being read at the same time on different banks) the filler sustains
one 64-hit RoI every 20 cycles. The workload run of the testbench measures it
as ``roi_interval_cycles``.

Fresh traffic is limited by two things. The two streams bring at most two hits
per cycle, so an event of ``H`` hits takes at least ``H/2`` cycles to write.
Because the banks hold one event at a time, each event also costs a drain:
the last RoI's reads, the release, and the seal of the next event (the last
hits' way through the write queues). With 16 RoIs of 64 hits over 8 banks and
1,024 hits in the event, the write alone takes 512 cycles and the reads of 16
RoIs about 256, so fresh traffic runs at roughly 50 cycles per RoI. The
testbench's contention run reports the measured rate as
``fresh_interval_cycles``, without a goal.

Floorplan
---------

The outline is a rectangle of about 1.3:1, fixed at RTL freeze from 52%
engine utilization (standard-cell and macro area over the engine's core
area). The engines sit at the four corners as one macro in four orientations
(R0 at the north-west, MY at the north-east, MX at the south-west, R180 at
the south-east), so that their ports and clock pin face the centre. A
cross-shaped spine separates them, and no plain channel between blocks is
wider than 40 um.

The horizontal arm holds three macro rows. The upper two rows hold the eight
hit banks, four each side of the centre, with their pins facing a logic
channel between the rows. The third row holds the descriptor queue west of the
centre and the merge buffer east of it, with pins facing a second channel. The
hit input registers sit at the west end of the arm and the record output at
the east end. The crossing holds the arbiters, request queues and crossbar.
The vertical arm's width follows the logic it holds: the RoI input registers,
dispatcher and event control in its north half, and the ring node, register
file, reset synchronizers and test control in its south half. The RoI port
registers (``in_data_q``, ``in_valid_q``, ``port_ready_q`` and the data
register's clock gate) are placed as a group in a 30 um band at the north end
of the vertical arm, next to the RoI pins, because the placer otherwise drew
them towards their loads at the crossing. The RoI skid's four entries, which
write the descriptor queue's SRAM, are held with the read mux that they drive
(two cells deep) to a box of 355 x 150 um over that SRAM's west end, in the
channel below the bank above it, since each entry's 48 registers share one
clock gate, and a placement that strung some of them up the vertical arm gave
that gate's tree 1 ns. Other logic may share the box, and the channel must
hold cells on a quarter of it. The box binds placement only: the legalizer
keeps every cell outside the skid's group out of it, tree buffers too, so the
clock tree stage takes the box off before it builds the trees, and the trees
of the skid's gates stand among their registers.

The top's ports keep the places that release 1.6 gave them, to which the
die's integration routes. The pin placer put them there for release 1.6, and
for a new netlist it moves them, so the floorplan places each port from
``flow/roif_top/pin_places.tcl``, which ``scripts/pin_places.py`` wrote from
release 1.7's final DEF. The engine's pins are placed by the pin placer, since
only the top routes to them.

Inside an engine the pattern table lies along the edge that faces the
horizontal arm, with its pins toward the engine's core, and the ports fill the
inner corner next to it. Engines route signals on Metal1 to Metal5 and use
TopMetal1 for their grid, with Metal5 straps across the pattern table's
Metal4 supply pins. The top also routes signals on TopMetal1 and carries power
on TopMetal2, which joins the engines' TopMetal1 pins through a macro grid.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 29ce329, the RTL of the sign-off of both levels
at full size (Runs), where both levels passed. From then on an RTL change
needs a reason from a report, a review or a failing test. The outline is
fixed from that run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Size
     - Derivation
   * - Engine die
     - 1051.20 x 567.00 um
     - Core 1041.60 x 559.44 um at 52.0% utilization after synthesis
       (210,037 um2 of cells and the 93,181 um2 table)
   * - Top die
     - 2352.00 x 1791.72 um, 4.214 mm2, 1.31:1
     - Two engines and the 240 um vertical arm wide, two engines and the
       650.16 um horizontal arm tall
   * - Plain channels
     - 20.16 um
     - Between each engine and the horizontal arm's macro rows

Clock tree
----------

A scripted H-tree on Metal5 and TopMetal1 takes ``clk`` from its south-edge
pin up the vertical arm to the die centre, then along the horizontal arm to
one tap per engine and to taps for the spine. The four engine taps are mirror
images, so their wires match, and they must arrive within 150 ps of each other
at slow. Below each spine tap the tree builder makes a local tree, and the
spine taps are balanced against the engines' internal insertion delay, which
their timing views give. Insertion delay to any flip-flop or SRAM is at most
5.1 ns. Skew over flip-flops and SRAM clock pins, measured flat, is at most
0.7 ns at 137 MHz and 0.60 ns at 160 MHz, and the one layout is held to
0.60 ns. Hold buffers stay under 10% of cell area. Hold on engine-to-spine
paths rests on this tap matching, with SRAM clock pins and flip-flops at
different depths below the taps.

The top's SRAMs take their clock 0.35 ns ahead of the registers at slow,
which leaves their read data (5.2 ns after the edge) more of the cycle. The
SRAM pins count in the flat skew, which the 160 MHz grade holds to 0.60 ns.
Inside the engine the pattern table keeps the leaf that the tree builder
gives it. Taking its clock from higher up the tree gave its read more of the
cycle, but put the flat skew over the limit.

The balance delay is built from chains of ``sg13g2_buf_1``, each of which
drives a single pin a few microns away. A group behind a clock gate gets its
chain after the gate, so the chain only switches while the gate is open, and
the gate's own clock comes earlier, which its enable can afford. The RoI data
register's gate is the exception: an input port enables it, so its chain
stands ahead of its clock pin. The top's
trees are built and balanced on the platform's fitted wire capacitance, which
extraction bears out, and each chain takes the buffer count nearest its aim,
so a group ends within half a buffer of it on either side. At both levels
(at the top from release 1.6) the tree builder aims at a clock slew of 0.15 ns
at the registers, which gives smaller leaf buffers than its own aim and keeps
the slew within sign-off's limit at every corner. At the top that took 0.4 mW
off the clock power at 137 MHz. A tree buffer that drives a clock gate in the
engine takes at least a ``buf_4``, because a ``buf_1`` that the builder chose
ahead of the bin gate put its registers 0.56 ns after the mean, over the port
skew limit. In the engine every register behind a clock gate toggles only
with its gate, but the ungated part of the tree toggles every cycle and is
built out to the latest gated branch. So each branch's root is a ``buf_16``,
which brings the gated branches in early and lets the ungated tree do with
fewer levels, and the cells below the roots stop at ``buf_8``. This took
0.11 mW off each engine at 137 MHz (run record: Refused table write and
release 1.10). At the top a clock net with more than 8 loads is split, the
ring clock's port net included, which the builder can leave driving its
leaves straight.

Spare cells and the metal revision
----------------------------------

From release 1.6 the base layers of both levels carry spare cells, so that a
later fix can be made in metal alone. A group holds two inverters, a
``buf_4``, two 2-input NANDs, two 2-input NORs, an ``a21oi``, an ``o21ai``, a
2:1 mux, an XOR, a hold delay cell (``dlygate4sd3_1``), a scan flop with
reset (``sdfrbpq_1``) and two antenna diodes, with four tie-lows and a
tie-high: 20 cells, 61.4 um of row and 232 um2. Every input is tied, the flop's
reset to the tie-high, so it stays in reset with its clock and scan enable
low, and no tie cell drives more than 8 pins, which is the kit's fanout limit
and holds on tied nets too. No output is connected and the diodes are open. The
flop is in no chain and on no clock net. Cells are named ``spare_gNN_CELL_K``
(``spare_g12_nand2_1``).

A metal-only change needs a spare of each kind within reach of the logic it
mends. Release 1.6 counted reach along x and y, the larger of the two
distances, against a limit of 150 um. The wire that a metal change lays runs
along x plus y, so from release 1.7 the spare report counts ``|dx| + |dy|``
against the 150 um, which the base layers miss (below). The groups stand on a grid of tiles of about 150 um over the core. Tiles with logic are taken from the fullest down, and a tile gets a
group when one of its logic cells lies more than 110 um from the groups
already taken. A group's cells take the free sites nearest its tile's logic
cell nearest the tile's middle, and spread up to about 30 um from it, which
the 40 um between 110 and 150 um covers.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - ``road_engine``
     - ``roif_top``
   * - Core
     - 1041.60 x 559.44 um
     - 2342.40 x 1784.16 um
   * - Tiles, with logic
     - 7 x 4 of 148.8 x 139.9 um, 28
     - 16 x 12 of 146.4 x 148.7 um, 79
   * - Groups, cells
     - 23, 460
     - 61, 1,220

The top's logic lies in the two channels of the horizontal arm, its west and
east ends, the crossing and the 240 um vertical arm, which straddle tile
edges, so the spine takes 61 groups where the plan counted about 45. The
spares cost leakage only. The groups keep out of the macros' halos and the
plain channels, where no rows stand, out of the RoI port band and the RoI
skid's box, and 5 um clear of the clock trunk's cells.

A spare flop that a change uses also needs a reset, a place in a chain and a
clock. The clock comes from an ungated leaf of ``clk`` with fewer than 8
sinks, because the fanout limit holds on clock nets and a leaf behind a gate
stops while its registers are idle. A leaf is a net at the end of the tree,
whose loads are the clock pins of registers or of clock gates (its clock then
comes as early as the gates'). Where the tree leaves no such leaf within
150 um of a group's flop, the spare stage adds one and holds it empty for the
change. The new leaf cell stands on the line from the flop to the nearest
ungated net with room, 10 um inside reach, so that its stub from the tree is
as short as it can be, because the leaf toggles in every cycle. Leaves beside
the flops cost each engine 0.037 mW, and long stubs on the branch above the
pattern table made its clock later and took its read from +0.27 to +0.06 ns,
so a branch above a macro's clock counts 200 um more. The engine builds five
such leaves and the top one, and each engine's clock power is 0.020 mW above
release 1.5's.

The spares go in after the clock trees and their repair and before global
routing. Scan stitching and the tree builder then never see them, the trunk's
cells are already in place, and the placement that sets the RoI port's margin
is that of the trees.

``STATUS`` bits 31:24 give ``REVISION``, the metal revision, ``0x02`` in the
base layers of releases 1.8, 1.9 and 1.10 (``0x00`` in release 1.6's and
``0x01`` after release 1.7's metal-only change). Each bit is a ``revision_bit``, a tie-high
and a tie-low side by side with the bit on the one that its ``VALUE`` names,
read through the register file's read mux. A change of that one connection
sets the bit. The 16 cells
are kept through synthesis and held from repair, and the spare stage places
the eight pairs side by side next to the register file's middle.

Record stall bit
----------------

``STATUS`` bit 6, ``RECORD_STALLED`` (Leafhopper-ROIF interface, Registers),
comes from two registers that the record output already has. ``ready_q`` and
``valid_seen_q`` take ``rec_out_ready`` and ``rec_out_valid`` on every ``clk``
edge, on the free clock, and the core reset clears them. Their term
``valid_seen_q & !ready_q`` goes to the register file, which ORs it into bit 6
of a ``STATUS`` read. The response FIFO cell takes the response word on the
``clk`` edge on which the core takes the read's value, and the term is
combinational from registers that sampled the port on the edge before, so the
bit shows the record output as sampled exactly one edge before the value is
taken. Release 1.7 made the bit as a metal-only change on release 1.6's routed
top, with 15 spare cells (``eco/README.rst``, at commit e7618b7). From release
1.8 it is in the RTL and in the base layers.

Counted along x plus y, release 1.10's base layers miss the 150 um reach:
164.6 um in the engine and 243.6 um at the top at worst, against 90.7 and
191.3 um per axis. At the top the worst cells lie in the RoI skid's box, which the spare
stage keeps clear by its settings. Groups placed inside it took sites from the
descriptor queue's read path, which then missed setup by 0.055 ns on release
1.8's trees. On release 1.9's trees the flow's own timing of such a layout
passed (sign-off was not run on it), but the reach was still 179.2 um, so the
box stays clear. Elsewhere the spare stage takes
a new group wherever a logic cell lies over 110 um per
axis from the groups already taken, which covers a square, while 150 um along
x plus y is a diamond, so cells that lie diagonally between groups miss. The
same holds for the spare flops that lie over 150 um along x plus y from a
leaf with room. Releases 1.8 to 1.10 lay the levels out again with the same
stage, since they change nothing but the tables through a reset, the
hand-off and the clock trees, so these stand as
open items of the spare report until a change of the stage places groups and
leaves by the distance along x plus y.

Pattern tables through a reset
------------------------------

A table macro takes ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` on the rising
edge of ``clk``, with a setup of up to 0.46 ns and a hold of up to 0.38 ns at
slow, and a reset may fall at any point of the cycle. So the registers that
drive those inputs never take the asynchronous reset. ``A_MEN``, ``A_WEN`` and
the address select come from ``table_hit_q`` and ``table_cfg_q``, copies of
the engine's ``hit_valid_q`` and ``cfg_valid_q`` that take ``rst_n`` on a
``clk`` edge, and the hit fields and the ``cfg`` address, data and write
registers take no reset, since each is read only with its valid. The engine's
own logic keeps the cleared valids, so that a reset with the clock stopped
still clears it.

``table_cfg_go`` gives the table's access from the ``cfg`` port. It is the AND
of ``table_cfg_q`` and ``table_idle``, the table's copy of the engine's idle
term, because the term itself comes from registers that the reset clears at
once and would rise between edges on a busy engine. The copy is made of
``table_roi_q``, a copy of ``roi_valid_q``, and ``table_busy_q``, which loads
on every edge what the slot, fetch, buffer and open-record registers load.
Both take ``rst_n`` on a ``clk`` edge, so the copy equals the idle term on
every edge out of reset, and a refused access never reaches the table, with or
without a reset. ``scripts/reset_timing.tcl`` times the flat design with the
registers' clear arcs, which timing leaves out by default, and fails where a
table input hangs on any engine register's clear.

After a reset with the clock stopped, the copies hold what they held, so the
first edge may repeat an access that was in flight, or at power-on make one
with whatever the registers start in, while the table holds nothing yet. A
repeated write is the one that was meant, and a command in flight at a reset
may take effect (Leafhopper-ROIF interface, Clocks and resets). An access
that a busy engine refused stays refused on that edge, because the idle copy
still holds the busy engine.

When ``rst_n`` falls close to an edge, ``table_hit_q``, ``table_cfg_q``,
``table_roi_q`` or ``table_busy_q`` can go metastable, as a payload register
can when the top's registers behind it clear. Each then has its path's setup slack into the table to resolve before
the macro's next window, at least 3.143 ns at slow at 160 MHz in the flat
timing of release 1.10's layout, and 1.05 ns more at 137 MHz. With the
flop's ``tau`` and ``T_w`` (section Clocks, resets and modes), a reset then
disturbs a table access with a probability of ``T_w f_clock exp(-t_r / tau)``,
1e-15 at 160 MHz and 5e-20 at 137 MHz.

Power
-----

On the sustained workload most registers hold their value in most cycles, and
an ungated flip-flop draws about 6 uW at typical from its clock pin alone. So
both levels put every register group that loads on a few percent of cycles
behind a clock gate, with its own load condition as the enable, and hold the
hit data at 0 between transfers, so that idle data inputs don't toggle. The
RoI data register is clocked only while ``roi_in_valid`` is high, so it stays
still while the sources change the data between transfers. In release 1.5 it
was clocked while ``roi_in_ready`` was high, with its input held at 0 between
transfers, because its gate's clock came too early for an enable from the pin.
Without that mask the register and its loads toggled with the sources' idle
data, and the filler drew 26.467 mW at 160 MHz.

The filler's power on the workload (sign-off's power check, typical) is at
most 21.7 mW at 137 MHz and 25.4 mW at 160 MHz. Release 1.4 drew 20.671 mW at
137 MHz in its release run (ECO 1 and release 1.4, in the run records), which
is 24.14 mW scaled to 160 MHz, and each limit is 5% above the figure of its
grade. The 5% is room for what closing timing at 6.25 ns adds,
such as a pipeline stage or more repair buffers.

Static IR drop is shared between the levels: 1.5% inside an engine and 1.5%
in the top, so that the two add to no more than 3% per rail. DC
electromigration is held to the technology LEF's current limits, with the
currents of the fast corner (1.32 V), which draws the most. The kit rates
those limits at 105 C and gives no derating to the 125 C of the slow corner,
so operation above 105 C rests on the margin alone.

Sign-off
--------

Both levels are signed off by the sign-off command at both grades, each with
the specification's limits of its grade (Speed grades), in both modes, at slow
and fast with extracted parasitics and 5% on-chip variation. Flat timing of
the assembled design across both levels, tap spread, insertion delay, skew,
hold-buffer share, utilization, electromigration, fetch latency and scan shift
are measured by the project's own scripts.
