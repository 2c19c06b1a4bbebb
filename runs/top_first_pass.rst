Top first pass, placement to GDS
================================

This is the first pass of ``roif_top`` from the current RTL to a routed,
filled GDS with the engines' and SRAMs' layouts merged in. The four engines
are one hardened block, read from the views of the engine's routed layout
(``ROADS`` 96, 1051.2 x 567 um). The top's netlist has 12,883 cells and 3,855
registers, 3,637 of them on ``clk`` and 218 on ``ring_clk``. We ran
``make place-top``, ``make cts-top``, ``make route-top`` and ``make gds-top``,
then ``make clock-metrics-top``, ``make flat-timing-top`` and
``make signoff-slack-top``. Every step ran on four threads, the detailed route
on eight.

Outline
-------

The engine's size sets most of the die: two engines side by side and two
above each other, with the two arms between them. The horizontal arm keeps
its three macro rows and channels (650.16 um). The vertical arm was derived
first from the logic it holds (dispatcher, ring node and reset control, about
132,000 um2 with the tree and repairs), which asked for 194.4 um. At that
width the die is 1.29:1, placement met timing nearly, but global routing
found the crossing's vertical layers the most crowded part of the die: the
north engines' records and table data (about 512 wires) and the south
engines' descriptors all run down through it. We then widened the arm as far
as the north half, which holds the least logic, stays a logic channel (cells
on at least a quarter of it).

Placement alone, before the test ports' own paths left the flow's timing
(below), so timing-driven placement still chased them:

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 18 16

   * - Arm (um)
     - Density
     - Placed WNS
     - North half full
     - Crossing band full
     - Floorplan check
   * - 194.4
     - 0.55
     - -0.35 ns
     - 32%
     - 23%
     - fail (crossing)
   * - 170.4
     - 0.55
     - -0.83 ns
     - 37%
     - 25%
     - pass
   * - 149.8
     - 0.55
     - -0.62 ns
     - 44%
     - 34%
     - pass
   * - 194.4
     - 0.65
     - -0.15 ns
     - 29%
     - 38%
     - pass
   * - 170.4
     - 0.65
     - -0.36 ns
     - 33%
     - 31%
     - pass
   * - 149.8
     - 0.65
     - -0.70 ns
     - 39%
     - 41%
     - pass

Through global routing, with the test ports out of the timing and a Metal2
reserve of 0.3 unless noted:

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 20 20 20

   * - Arm (um)
     - Density
     - Placed WNS
     - Over the router's reserve
     - Die over route capacity
     - North half full
   * - 194.4
     - 0.65
     - -0.36 ns
     - 4,697 tracks (reserve 0.5), 829 (0.3)
     - 1.3%, 1.6%
     -
   * - 220.8
     - 0.65
     - +0.64 ns
     - 599 tracks
     - 1.1%
     - 26%
   * - 230.4
     - 0.65
     - +0.90 ns
     - 813 tracks
     - 1.9%
     - 27%
   * - 240.0
     - 0.65
     - +0.74 ns
     - 443 tracks
     - 0.7%
     - 25%
   * - 240.0
     - 0.55
     - +0.90 ns
     - 784 tracks
     - 1.6%
     - 30%
   * - 259.2
     - 0.65
     - +0.85 ns
     - 534 tracks
     - 1.1%
     - 24%, a plain channel

A density limit on the crossing was tried too and emptied it altogether,
which made it a plain channel.

The outline is 2,352 x 1,791.72 um (4.214 mm2, 1.313:1) with a 240 um
vertical arm. ``make check-floorplan-top`` passes: placed cells fill 40.3% of
the free core, the north half of the arm 25% and the south half 37%. The four
core chains hold 909, 909, 909 and 910 flops and the ring chain 218, none
ending on a synchronizer's first stage. ``make test-check-floorplan`` still
passes its four wrong inputs on the new outline.

Test ports in the flow's timing
-------------------------------

The stages read the functional constraints with ``scan_en`` and
``test_mode`` free. After the tree, every register missed setup by up to
6.9 ns:

::

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_engine1 (rising edge-triggered flip-flop clocked by clk)
                            10.000   10.937 ^ input external delay
                            7.300    7.300   max_delay
                                    -6.913   slack (VIOLATED)

``scan_en`` carries a quarter of the ring period on ``ring_clk`` as well, and
the crossing's bound of one core period then applies to it. The repair gave
up on the real paths behind these (RSZ-9962). Both ports are static in each
mode and sign-off holds them by case analysis, so the flow now leaves their
own paths untimed (``flow/roif_top/test_ports.tcl``). Timing-driven placement
had been steered by the same paths.

Clock tree
----------

The trunk is placed by script from the engines' and pins' positions. The
root buffer stands at the ``clk`` pin on the south edge and drives two
buffers at the die centre: one feeds the engines' H and one the spine.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Cells
   * - Root
     - ``clock_root`` at the pin, trunk up the vertical arm
   * - Centre
     - ``clock_centre`` (engines), ``clock_spine`` (spine)
   * - H-tree
     - ``clock_leg_west`` and ``clock_leg_east`` 16 um inside the arm's
       edges, four ``clock_tap_engine`` buffers 16 um from the engines,
       mirror images of each other
   * - Spine
     - ``clock_branch_west`` and ``clock_branch_east``, seven spine taps
       (north, south, crossing, two each side of the horizontal arm) at the
       middle of their registers, and one tap for each SRAM
   * - Below a spine tap
     - a register feed and a gate feed, each with its own tree, and a tree
       behind every clock gate

The first tree put the taps' registers and clock gates on one net. With the
builder's default spacing some taps drove 12 and 16 leaf buffers; with 100 um
between buffers the trees behind the gates took eight levels, and on the
first routed pass the registers behind gates came 0.4 to 0.6 ns after the
others under the same tap. The flat skew was 1.131 ns against the limit of
0.7. The builder balances each listed net on its own, so the taps now feed
their registers and their gates apart, and a script adds buffers ahead of
each group (a tap's register feed, each clock gate, each SRAM tap) until its
mean arrival at slow is within half a buffer of the engines' registers, which
see the tap and then 1.15 ns inside the engine. With 400 um between buffers
the gated trees keep to four or five levels. This took 369 buffers. The
SRAMs come 0.35 ns early by design (0.45 first, which left the skew at
0.671 ns).

From ``reports/final_taps.rpt`` on the flow's extraction:

::

   engine clock pins, late at slow: u_engine0 0.713, u_engine1 0.702, u_engine2 0.714, u_engine3 0.701 ns
   engine tap spread at slow: 0.012 ns
   engine registers: 1.853 ns late at slow, 0.731 ns early at fast

The spine taps were balanced on placement estimates, and on the routes their
registers arrive 0.09 to 0.21 ns after the engines'.

Routing
-------

Global routing ends 700 tracks over the router's reserve on 655 gcell edges
(Metal2 and Metal4 in the crossing), with no edge short of tracks and 1.4%
of the die above what detailed routing can fill. Detailed routing closed on
this.

The first detailed route left two spacing markers on TopMetal1, 200 nets over
the antenna ratio (201 to 231 against 200) and, once extracted, 40 setup
misses down to -3.34 ns on the merger's output paths. Both markers sat where
a bus crosses bank 6 on TopMetal1 and jogs between the SRAM grid's vias. The
stage now repairs antennas after the route and routes again, routes the nets
of any marker again below TopMetal1, and repairs timing on the extracted
routes.

The first ``make signoff-slack-top`` then failed slack and electrical:

::

   fail setup/func/slow_1p08V_125C: -0.40805 ns (at least 0), u_merger.owner_beat_q$_DFFE_PP0P_/Q
        to u_merger.port_data_q[10]$_DFF_P_/D; 11 of 8946 endpoints miss
   fail slew/func/slow_1p08V_125C: 15 pins over; worst u_merger.u_merge_sram.u_macro/A_BM[58]
        1.063 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst rebuffer4809/X 322 fF (at most 300)
   fail port_buffers: 21 ports meet logic with no buffer or pad between

Sign-off's slow parasitics read the merger's outputs 0.65 ns later than the
flow's extraction, where single gates drive long wires, so the repair on the
routes now aims at 0.7 ns and keeps 15% of the slew and load limits in hand.
That repair added 1,251 hold buffers. The merge buffer's byte mask is tied high through a buffer of 1x that also
drives resets over 0.1 pF; the timer gives a constant no edge and the SRAMs'
bus limits are not read by the repairs, so tied and slow SRAM inputs now get
buffers beside the SRAM (2 at the tree's repair, 25 on the routes). Every
port gets a buffer at placement. The second run passed all three groups, and
so did a last one after the stages were moved to the tool hook for the tree
builder's skew bound and to written parasitics in place of the timer's own.
That last route left one marker, whose net was routed again below TopMetal1.

Results
-------

Setup at slow and hold at fast, worst and total negative slack in ns. The
flow's figures use its own extraction, one set of values for both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Other
   * - Placement (estimate, ideal clocks)
     - +0.74 / 0
     - not judged
     -
   * - After the tree, before repair
     - +0.668 / 0
     - -0.164 / -39.6 (slow -0.408)
     - 464 ends at fast
   * - After the tree and repair
     - +0.935 / 0
     - +0.100 / 0
     - 655 hold buffers
   * - Global route, repaired
     - +0.851 / 0
     - +0.100 / 0
     - 162 more hold buffers, 700 tracks over reserve
   * - Routed, first pass
     - -3.34 / -13.4
     - +0.083 / 0
     - 2 markers, 200 antenna nets
   * - Routed, final
     - +1.036 / 0
     - +0.124 / 0 (slow +0.336)
     - 0 markers, 0 antenna nets
   * - Sign-off slack run, first
     - -0.408 / -1.638
     - +0.071
     - electrical fails
   * - Sign-off slack run, last
     - +0.825 / 0
     - +0.077
     - slack, electrical, clocks pass
   * - Flat, both levels
     - +1.018 / 0
     - +0.070 / 0 (slow +0.295)
     - no failing boundary path

Setup at fast is met everywhere (+1.800 routed). The shift mode meets setup
and hold (+5.931 and +0.124 ns). The flat timing's worst paths through the
engines' pins are +1.335 ns (engine to spine) and +1.863 ns (spine to engine)
for setup at slow, and +0.231 and +0.298 ns for hold at fast.

Clock figures from ``make clock-metrics-top``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Engine tap spread at slow
     - 13 ps
     - 150 ps
   * - Insertion delay, latest pin
     - 2.146 ns
     - 5.1 ns
   * - Skew over registers and SRAMs (registers alone)
     - 0.540 ns (0.371 ns)
     - 0.7 ns
   * - Hold-buffer share of cell area, both levels (top alone)
     - 1.47% (4.93%)
     - 10%

Both scripts were seen to fail on their wrong inputs (Scripts, Clock figures
and Flat timing), on the previous routed database: the late engine tap gave a
spread of 0.291 ns, and the late engine clock gave 2,040 failing boundary
paths with hold at -0.859 ns. With the engine's parasitics missing the clock
figures stopped with ``CANNOT RUN`` and exit code 2.

Run times of the final pass (``logs/times.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Wall time
   * - Floorplan to detailed placement
     - 12 s
   * - Trunk, trees and their repair
     - 24 s
   * - Global route with repair
     - 18 s
   * - Detailed route with its repairs
     - 150 s (242 s on the first pass)
   * - Fill, final reports, GDS
     - 10 s
   * - Clock figures, flat timing
     - 11 s, 6 s
   * - Sign-off slack, electrical and clocks
     - 142 s

Not run or not met
------------------

* The whole sign-off of the top was not run (``make signoff-top``), so DRC and
  LVS of the merged GDS, antennas by the kit's deck, the grid, IR drop and the
  levels check are unchecked. The merged GDS holds each SRAM's shared
  subcells once for every SRAM type, renamed, which only those decks judge.
* Two of the router's own commands remain in the stages: keeping the trunk's
  nets (and a marker's net) to chosen layers, and the repair round on the
  extracted routes. They have no counterpart among OpenROAD's commands and
  should move behind a tool hook as the tree builder's skew bound did.
* The engine taps' wires are mirror images by placement, not matched by the
  router, which leaves them 12 ps apart.
* The flow's extraction and the flat scripts use the platform's rules as one
  set of values. Sign-off extracts the slow corner with more. The flat
  timing and clock figures were not repeated on sign-off's parasitics.
* Global routing is over the router's reserve in the crossing. Detailed
  routing closed on it, but a change that adds wires there may not.
* The placed WNS of the outline trials moved by up to 0.5 ns between
  neighbouring widths, so the choice rests on global routing and the floorplan
  check rather than on placed timing. The north half of the arm is at the
  check's limit of 25%.
* Placement hold is not judged, as the clocks are ideal there.
* The figures rest on the engine's views as they stood for this pass. When
  the engine's layout writes new views, the top is run again from its
  floorplan.
