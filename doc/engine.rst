Road engine
===========

The road engine (``road_engine``) finds the roads of one RoI at a time. The
dispatcher assigns it an RoI with a bank, a start address and a hit count. The
engine reads those hits from the spine, looks each one up in its own pattern
table, sets the hit's layer bit in every road that the table entry covers, and
finally counts the layers of every road and reports the four best roads in a
record to the merger. The top holds four equal copies, ``u_engine0`` to
``u_engine3``, each a hardened partition.

The engine has two histograms of ``ROADS`` x 8 bits. While one is scored and
cleared, the other takes the hits of the next RoI, so the engine can start
fetching an RoI as soon as the last request of the previous one has gone
out. The only parameter is ``ROADS`` (96 by default, legal from 48 to 96),
which the top never overrides. Its ports, the record format and the road
finding rules are those of the interface specification (Leafhopper-ROIF
interface, sections Road finding and Road engine ports).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Contents
   * - Port registers
     - ``road_engine``
     - Input registers for every input port, the reset hold register, the
       unit instances
   * - Fetch unit
     - ``engine_fetch``
     - Input slot, fetch counters, request credits and the request port,
       RoI credits, one RoI context per histogram, buffer bookkeeping,
       return tagging, ``roi_idle``
   * - Hit unpacker
     - ``engine_unpacker``
     - Layer, coarse and z fields, the offset z (13-bit add)
   * - Road lookup
     - ``engine_lookup``
     - Pattern table (``sram_256x64``) and its entry register, window test,
       road mask, bin request register
   * - Histogram
     - ``engine_histogram``
     - Two buffers of ``ROADS`` x 8 bits, binning, group read and clear
   * - Road scorer
     - ``engine_scorer``
     - Scoring passes, group read register, layer counts
   * - Best-four selection
     - ``engine_best_four``
     - Ranking within a group, merge with the running list of four
   * - Record packer
     - ``engine_packer``
     - Pass contexts, record packing, finished record, result port, record
       credit
   * - Table access
     - ``engine_table_access``
     - ``cfg_`` accesses on an idle engine, refusals, the ``cfg_`` response

Operation
---------

Assignment and fetch
~~~~~~~~~~~~~~~~~~~~

Every input port is captured in a register before any logic, and every
output port except ``scan_out`` is driven straight from a register. An
assigned RoI (``roi_valid``) goes from the port registers into the input
slot. The fetch unit takes it from the slot when three things hold: the slot
is full, the fetch counters are free or are issuing their last request in this
cycle, and the RoI's histogram buffer can take hits. The RoIs use the two
buffers in turn. Taking the RoI loads the bank, start address and count into
the fetch counters, copies the RoI's descriptor, sequence number and status
into the context of its buffer, and sends ``roi_credit``, because the slot is
free again.

From the next cycle the fetch unit issues one request per cycle, as long as it
holds a request credit. It starts with eight and gets one back with each
``req_credit``. Since the next RoI is normally waiting in the slot, its first
request follows the last request of the previous RoI in the next cycle.

Hits come back in request order, so the engine needs no tag on the request
side. Each buffer has a count of hits still to come, loaded with the RoI's
count when the buffer is claimed. A returned hit belongs to the buffer that is
next in turn, and the last hit of an RoI (count 1) moves the turn to the other
buffer. The hit carries its buffer and a last flag down the pipeline, and the
z offset is taken from the context of its buffer.

Lookup and binning
~~~~~~~~~~~~~~~~~~

The hit input register drives the table address ``{layer, coarse}`` straight
into the macro, while the unpacker adds the z offset. The 13-bit sum runs from
-512 to 4606. A negative sum reads as 7680 or more and so always lies above
the window, which is why the window test needs no sign bit. The table entry is
captured in a register with no logic in front of it, because the macro's
clock-to-output is about 5.2 ns at the slow corner. In the next stage every
road index is compared with the entry's first and last road, which gives a
mask of ``ROADS`` bits, and the window test runs beside it. A range with first
above last gives an empty mask, and roads at or above ``ROADS`` do not exist
in the mask. The mask is registered with one layer bit per buffer, and on the
next edge every road of the mask ORs the hit's layer bit into its histogram
entry.

The window test gates the layer bits, not the mask. A hit with an invalid
entry or a z outside the window is registered with no layer bit, so it sets
nothing in any road, and the histogram ends up as if the mask were empty.
This keeps the 13-bit window comparison and its fanout to every road out of
the mask's path.

When the last hit of an RoI has been binned, its buffer is marked full.

Scoring and the best four
~~~~~~~~~~~~~~~~~~~~~~~~~

A scoring pass reads a full buffer in groups of four roads, from road 0
upwards, one group per cycle, and clears each group on the edge that reads
it. A pass takes ``G = ceil(ROADS/4)`` cycles (12 to 24), and a buffer is
clear again when its pass ends. For a road count that is not a multiple of
four the missing roads of the last group read as 0. The layer count of each
road is the number of bits set in its mask.

The histogram reads and clears through ``read_select``, one one-hot group
select per buffer, which the scorer registers beside ``read_group``. Only the
scored buffer's select is non-zero, and an assertion in the scorer checks
that ``read_select`` equals the decode of ``score_active``, ``score_buffer``
and ``read_group``. The histogram used to make that decode itself, which put
the buffering of ``score_active``'s fanout ahead of the read mux.

The best-four selection keeps a running list of four roads, which starts each
pass as four empty slots (road 0, mask 0, score 0). Each cycle it first ranks
the four counted roads among themselves (higher count first, lower road index
on equal counts), then merges them into the list in one cycle. Because the
groups arrive in rising road order, a new road displaces a listed road only
with a strictly higher count. Equal counts therefore go to the lower road
index, and a road with count 0 never enters the list. The merge is the only
feedback loop in the scorer.

Passes follow each other without a gap when the other buffer is already full,
so that the scorer can take one RoI every ``G`` cycles.

Records
~~~~~~~

A pass copies the context of its buffer when it starts, so that the buffer's
context is free for the next RoI. The final list is packed with that context
into the record (beat 0 in bits 127:64). The status is ``roi_status`` as
given at assignment, since an engine never sees an empty or stale RoI. The
finished record waits in the finished register, then moves to the result port
register. Once the record credit is there, ``res_valid`` is pulsed for one
cycle. The result port register keeps ``res_seq`` and ``res_record`` from that
pulse until the ``res_credit`` that answers it, because the merger has no copy
of its own and writes the record into its buffer straight from our port. The
next record is loaded into the port register on the edge after the engine
samples the credit, so a record that is already finished goes out without a
lost cycle.

A record is open from the start of its pass until its credit has come back.
A pass starts only while fewer than two records are open, so every finished
list has a register to go to and the scorer never waits. A merger that holds
its credit back stops new passes, then the fetch of new RoIs (no buffer
becomes free), and finally the dispatcher (no ``roi_credit``). Hits that are
already on their way always have a buffer that waits for them.

Pattern table access
~~~~~~~~~~~~~~~~~~~~

A ``cfg_valid`` is carried out only when the engine is idle, that is, nothing
is in the port register or the slot, no fetch or buffer is busy and no record
is open. An idle engine has no request out, so no hit can reach the table in
the same cycle. A busy engine answers with ``cfg_done`` and ``cfg_refused``
and changes nothing. A read returns the entry in ``cfg_rdata``, and a write or
a refusal returns 0 there. Either answer is driven on the third edge after the
edge that samples ``cfg_valid``.

``roi_idle`` is the registered idle condition. It falls on the edge after the
one that samples ``roi_valid``, and it rises on the second edge after the one
that samples the ``res_credit`` of the last record.

Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~

Every register takes the asynchronous reset ``rst_n``, which the top
releases on a clock edge, but for those that drive the pattern table's
inputs. The table keeps its contents through a reset, and a clear between
edges would move the macro's inputs inside its setup and hold windows. So
the macro takes its enable, write and address select from ``table_hit_q`` and
``table_cfg_q``, copies of ``hit_valid_q`` and ``cfg_valid_q`` that take the
reset on a ``clk`` edge, and its address and data from the hit fields and the
``cfg`` payload registers, which take no reset because each is read only with
its valid. A ``cfg`` access reaches the macro only while ``table_idle`` is
high. This is the table's copy of the idle condition, made of ``table_roi_q``
(a copy of ``roi_valid_q``) and ``table_busy_q``, which loads on every edge
what the slot, fetch, buffer and record registers load. Both take the reset
on a ``clk`` edge, so a refused access stays refused when a reset falls before
the next edge. The engine's own logic keeps the cleared valids, so a reset with
the clock stopped still clears the engine. The histograms are therefore clear
as soon as the reset is asserted, and the table's inputs change only after
edges. Register groups that load together sit behind
``clock_gate`` instances with ``test_mode`` on their test enable. The reset
hold register is set by the reset and cleared on the first edge after it, and
it holds every clock gate open until then. We need this because a simulation
that starts with ``rst_n`` already low gives the asynchronous reset no edge,
and the gated registers then take their reset on a clock edge instead. The
first ``roi_credit`` goes out on the first edge after the reset.

In the RTL the scan chains are absent, ``scan_out`` is tied to 0 and
``scan_in`` and ``scan_en`` are unused. The flow stitches four chains later.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Registers
     - Bits
     - Loaded when (clock gate enable)
   * - Input port valids and credits
     - 5
     - Every cycle
   * - RoI payload (``roi_seq`` to ``roi_status``)
     - 68
     - ``roi_valid`` at the pin
   * - Hit fields
     - 20
     - ``hit_valid`` at the pin
   * - ``cfg_`` payload (``cfg_write`` to ``cfg_wdata``)
     - 73
     - ``cfg_valid`` at the pin
   * - Input slot
     - 68
     - ``roi_valid`` captured
   * - RoI context, per buffer
     - 2 x 59
     - The buffer is claimed
   * - Fetch counters
     - 22
     - A fetch starts or a request issues
   * - Request credits
     - 4
     - A request issues or a credit comes back
   * - Request bank and address
     - 11
     - A request issues
   * - Pending hits, per buffer
     - 2 x 9
     - The buffer is claimed or a hit comes back for it
   * - Unpacked hit, window stage
     - 2 x 18
     - A hit in the stage before
   * - Table entry
     - 64
     - A table read in the cycle before
   * - Road mask
     - ``ROADS``
     - A hit in the window stage
   * - Bin request fields (enable, layers, done)
     - 20
     - A hit in the window stage, or a bin request in the cycle before
   * - Histogram, per buffer
     - 2 x 8 x ``ROADS``
     - A bin request or a pass on that buffer
   * - Pass control (state, buffers, group)
     - 32
     - A pass starts or is active
   * - Read select, per buffer (``read_select``)
     - 2 x ``G``
     - A pass starts or is active
   * - Group read, counts, ranked and running list
     - 32 + 3 x 76
     - A pass, or its pipeline, is active
   * - Pass context, per buffer
     - 2 x 59
     - A pass starts on that buffer
   * - Finished record, result port
     - 2 x 135
     - A pass ends, the result port is free or its credit is back
   * - ``cfg_done``, ``cfg_refused``
     - 2
     - Every cycle
   * - ``cfg_rdata``
     - 64
     - A response, or a response in the cycle before

Every clock gate is also open while the reset hold register is set.

A payload register loads only with its valid, so between valids it keeps the
last payload instead of following the pins. Nothing reads it then. The bin
request fields and ``cfg_rdata`` must read zero between requests and
responses, so their gates also open on the cycle after one, which clears
them. A register whose load condition was already an ``if`` keeps it inside
the gated block, and in test mode, where every gate is open, it behaves as
before.

Latency
-------

The table follows one RoI of ``N`` hits through an idle engine, without
contention in the spine and with every credit at hand. Edge 0 is the edge that
samples ``roi_valid`` at the engine's pin, and ``G`` is ``ceil(ROADS/4)``.
Each step is the content of the named register after the edge.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Edge
     - Unit
     - Step
   * - 0
     - Port registers
     - RoI captured
   * - 1
     - Fetch
     - RoI in the slot
   * - 2
     - Fetch
     - Fetch counters and buffer context loaded, ``roi_credit`` driven
   * - 3 to N + 2
     - Fetch
     - Request register drives ``req_*``, one request per edge
   * - 9 to N + 8
     - Port registers
     - Hit input register, six edges after its request
   * - 10 to N + 9
     - Unpacker
     - Offset z registered, table address sampled by the macro
   * - 11 to N + 10
     - Lookup
     - Table entry captured
   * - 12 to N + 11
     - Lookup
     - Road mask and layer registered
   * - 13 to N + 12
     - Histogram
     - Layer bits set, buffer full at N + 12
   * - N + 13 to N + G + 12
     - Scorer
     - Pass reads and clears one group per edge
   * - N + 14 to N + G + 13
     - Scorer
     - Group read register
   * - N + 15 to N + G + 14
     - Scorer
     - Layer counts
   * - N + 16 to N + G + 15
     - Best four
     - Ranked group
   * - N + 17 to N + G + 16
     - Best four
     - Running list, final at N + G + 16
   * - N + G + 17
     - Packer
     - Finished record
   * - N + G + 18
     - Packer
     - Result port register
   * - N + G + 19
     - Packer
     - ``res_valid`` driven for one cycle
   * - N + G + 20
     - Merger
     - ``res_valid`` sampled

The fixed latency is N + G + 20 cycles from the edge that samples ``roi_valid``
to the edge that samples ``res_valid``. With 64 hits this is 96 cycles at 48
roads, 100 at 64 and 108 at 96, as measured by ``make -C tests/engine``
(seed 1). Of these, 3 edges bring the RoI to its first request, N - 1 more
issue the rest, 10 take the last request to the histogram (six of them in the
spine), 1 starts the pass, G read the buffer and 7 take the last group to the
edge where the merger samples it.

Fetch pipeline
--------------

Seen from the engine, a request and its hit pass through these registers.
Edge 0 is here the edge that loads the request register.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Where
     - Step
   * - 0
     - Engine
     - Request register drives ``req_*``
   * - 1 to 5
     - Spine
     - Request queue, grant, bank read and crossbar (interface specification,
       section Fetch latency)
   * - 6
     - Engine
     - Hit input register
   * - 7
     - Engine
     - Offset z registered, pattern table samples the address
   * - 8
     - Engine
     - Table entry captured
   * - 9
     - Engine
     - Road mask registered
   * - 10
     - Engine
     - Histogram bits set

Every hit returned is taken, one per cycle, and the engine never stalls the
spine. The engine only has to make sure that a hit never arrives for a buffer
that is still being scored (see Throughput).

The request credit loop has slack. If the spine drives ``req_credit`` on the
edge that grants the request (edge 2 without contention), the engine captures
it on edge 3 and can issue a request with it on edge 5. A credit is then in
use again five edges after it was spent, and eight credits keep one request
per cycle going even when each grant is up to three cycles late.

Throughput
----------

An RoI of ``N`` hits occupies the engine for at least ``N`` cycles, because
requests go out one per cycle, and for at least ``G`` cycles, because the
scorer reads ``G`` groups per RoI. A third bound comes from the buffers. RoI
``k + 2`` uses the buffer of RoI ``k`` and may claim it once the pass over it
has at most four group reads left. If RoI ``k`` is taken from the slot on
edge ``F``, its pass starts on edge ``F + N + 11`` and the buffer can be
claimed on edge ``F + N + G + 8``. Two RoIs therefore take at least
``N + G + 8`` cycles, and in steady state the occupancy per RoI is

``max(N, G, (N + G + 8) / 2)`` cycles.

This is below the limit of ``N + ROADS/4`` for every ``N`` from 1 and every
legal ``ROADS``. ``G`` exceeds ``ROADS/4`` by less than one cycle, so it is
below ``N + ROADS/4`` whenever ``N`` is at least 1. The third term stays below
the limit as long as ``N + ROADS/2 - G`` is at least 8, and at 48 roads this
is already ``N + 12``. The per-RoI overhead over ``N`` is zero once ``N`` is at
least ``G + 8``, so 64-hit RoIs take exactly 64 cycles at every legal road
count.

The claim margin of four reads is safe with any spine. The last group is
cleared at most three edges after the claim, while the first hit of the new
RoI needs one edge to reach the request register, at least one to come back
through the spine and four in the engine before it is binned, six in all. An assertion in the histogram checks that a
buffer is never binned while it is being scored.

So at one time an engine can hold an RoI in its slot, one whose requests are
going out, one whose hits are still being binned into the other buffer, one
whose buffer is being scored, and up to two finished records. The most seen
in one engine at once in the test was five RoIs between ``roi_valid`` and
``res_valid``.

The rate above also assumes that the dispatcher and the merger keep up. The
slot hides the dispatcher's answer to ``roi_credit``. The next RoI is needed
in the slot only when the current one is taken from it, and the spacing of
RoI credits was never below ``G`` cycles in the measurements, so ``roi_valid``
can be sampled up to ``G - 3`` edges after the edge that samples the credit
(9 at 48 roads) without slowing the engine. This figure is reasoned from the
design and was not measured.

The two open records set how late the merger may answer. Counting edges from
the one that samples ``res_valid`` in the merger to the one that samples
``res_credit`` in the engine, passes keep coming every ``G`` cycles as long as
that distance is at most ``G - 9`` (3 at 48 roads, 7 at 64 and 15 at 96).
Each edge beyond it costs half a cycle per RoI while the scorer is the
bottleneck. We found these limits with a scratch copy of the engine test that
delays the credit by a fixed number of cycles (1-hit RoIs, seed 1), which is
not kept. The merger of the top answers after 4 edges when its SRAM port is
free, and after at most 10 in the top-level testbench runs that were counted
(Dispatcher and record merger, section Sources and writes), so at 96 roads it
does not slow an engine in those runs. Its round robin bounds the answer at 16
edges, one over the 15 that a pass can wait, which can cost one cycle when all
five sources finish on one edge. At 48 roads its 4 edges would turn 12 cycles per
1-hit RoI into 12.5.

The measurements below were made with a dispatcher that answers on the next
edge and a merger stand-in whose credit is sampled two edges after
``res_valid``.

.. list-table:: Occupancy per RoI, back-to-back RoIs of one size, no contention (cycles)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - ROADS
     - N = 1
     - 6
     - 8
     - 12
     - 16
     - 20
     - 24
     - 64
   * - 48 (G = 12)
     - 12
     - 13
     - 14
     - 16
     - 18
     - 20
     - 24
     - 64
   * - 64 (G = 16)
     - 16
     - 16
     - 16
     - 18
     - 20
     - 22
     - 24
     - 64
   * - 96 (G = 24)
     - 24
     - 24
     - 24
     - 24
     - 24
     - 26
     - 28
     - 64

The figures are the mean spacing of the engine's ``roi_credit`` pulses (one
per RoI taken from the slot) over 20 RoIs of each size, from
``make -C tests/engine`` with seed 1. The records leave at the same mean
spacing. Where the third term applies, single spacings alternate (for example
12 and 20 cycles for 12-hit RoIs at 48 roads). RoIs of 256 hits take 256
cycles. As far as the engines go, four of them therefore take one 64-hit RoI
every 16 cycles at any legal road count, against the 20 that the
specification asks for.

Timing
------

Every stage was planned for the 7.30 ns cycle at the slow corner. Since
release 1.5 the layout is built for 6.25 ns, the 160 MHz grade's cycle. The
entry register is the only register fed by the macro, and the macro's address
comes from the hit input register through one multiplexer (table access or
lookup). The table takes its clock from a leaf of the tree as the registers
do (Leafhopper-ROIF specification, Clock tree). The window stage holds ``ROADS``
pairs of 7-bit comparisons against constants, followed by an AND and the
fanout to the mask register, and beside them the two 13-bit window
comparisons, which gate the eight layer bits. The binning stage is one AND-OR
per histogram bit, with the layer bits fanned out over ``ROADS`` roads. The
group read is the widest stage, an AND-OR over ``2 x G`` groups for each of 32
bits, with the select lines straight from the scorer's ``read_select``
register. The scorer splits the best-four selection into a ranking stage and
a merge stage, and the merge (16 comparisons of 4 bits, position counts and
an 8-to-1 select) is the only loop.

Two of these stages were changed for 6.25 ns, each for a path of a final
timing report of the engine at that clock. The table gives the path's setup
slack at slow in that report, against the +0.15 ns that a release asks for:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Path
     - Setup at slow
     - Change
   * - ``table_entry`` to ``bin_mask``
     - +0.020 ns
     - The window test gates the layer bits instead of the mask (Lookup and
       binning)
   * - ``score_active`` to ``read_masks_q``
     - -0.016 ns
     - The histogram reads through the registered ``read_select``, in place
       of 2.5 ns of buffering of ``score_active`` ahead of the read mux
       (Scoring and the best four)

The engine's sign-off bench, unchanged, passed at 6.25 ns after each change.

Verification
------------

``make -C tests/engine`` lints the engine with Verilator (``-Wall``) and runs
the engine test at 48, 64 and 96 roads. On the sources of releases 1.9 and
1.10 both fail: the lint stops on ``read_group``, which ``road_engine`` leaves
unused, and the test fails its first table read-back. Neither is in CI, and
neither was looked into; the engine's sign-off bench passes. The lint has two
waivers in ``road_engine``. One covers the unused scan
inputs and hit word bits (end of event, bank and fine coordinate). The other
covers ``rst_n``, which the assertions sample on the clock to stay quiet in
reset.

The test replaces the spine with an eight-entry request queue, a grant that
can be withheld at random and the six-cycle return, and replaces the
dispatcher and the merger with credit-keeping stand-ins. Registers start at
random values (Verilator's random reset). Each run loads the table through ``cfg_``, reads it
back and compares every record with a behavioural calculation of road
finding. It covers:

* hits on, just inside and just outside both window ends, at z offsets of 0,
  -512 and 511;
* one RoI alone, for the latency;
* back-to-back RoIs of one size, from 1 to 256 hits, for the occupancy;
* 250 RoIs of random size with a withheld grant (30 to 100%), random
  dispatcher gaps and a record credit held back for up to 40 cycles;
* table accesses on a busy engine, which must be refused and change nothing;
* a new table and further traffic;
* a reset with one RoI being scored and the next half binned, then a table
  read and an RoI on the first edges allowed.

The test also checks the credit protocols (request queue overflow, a record
without a credit, more than one RoI credit held, ``res_seq`` or
``res_record`` changing between ``res_valid`` and its ``res_credit``),
``roi_idle`` against the RoIs that the test has put in the engine, and
unknown control outputs. The hold check was seen to fail on the earlier
packer, which freed its port register when it sent the record. The RTL
assertions check the slot, the request credit count, the return tagging, the
record queue and that no buffer is binned while it is scored.

With the present packer the run was repeated with seeds 2 to 7 at 48, 64 and
96 roads, and at 50, 61 and 95 roads, all passing. Runs in a four-state
simulator at 48, 64 and 96 roads passed with the earlier packer and were not
repeated. Faults inserted one at a time into a scratch copy of the RTL
(tie-break, window ends, sign of the offset, road range, clearing, claim
margin, credit count, record packing, status, sequence numbers, refusal,
``roi_idle`` and a histogram without reset) each made the test fail. That was
also done on the earlier packer, and the scratch copy is not kept.

Not run here are scan shift, a netlist simulation and the top-level
testbench. The stand-in spine returns hits in order with a fixed latency after
the grant, as the specification promises, and the test does not try a spine
that breaks that promise.

Sign-off uses a second engine bench, ``tb/engine_tb.sv``, written from the
interface's engine ports (Leafhopper-ROIF tests, Directed and engine
benches). It is the engine's own bench in sign-off, so the engine's netlist
simulations, coverage, mutants and power come from it. Its workload run gives
the engine the port traffic of one engine in the top's workload run, and its
``back_to_back`` run prints the occupancy of 64-hit RoIs (64.00 cycles,
against the specification's 88).
