Dispatcher and record merger
============================

The record side of the spine carries an RoI from the north edge to an engine,
and its record from the engine to the east edge. It is made of two units in
``roif_top``. The dispatcher (``dispatcher``) keeps the descriptors in arrival
order, judges the head of the queue against the sealed event, hands RoIs to
the engines or answers them itself, and releases the event to the hit writer.
The record merger (``record_merger``) takes the records of the four engines
and of the dispatcher, stores them in the merge buffer and sends them out in
sequence order.

The rules that these units implement are given in the interface
specification, sections "RoI descriptors and the dispatcher", "Engine
assignment", "Records" and "Credits". This section describes how the RTL
carries them out.

Dispatcher
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``roi_input``
     - Port registers at the north edge, ``roi_in_ready`` and the occupancy
       count behind it, a skid buffer of four descriptors
   * - ``descriptor_queue``
     - The 64 x 64 SRAM with its port registers, the read capture register
       and the head register
   * - ``head_judge``
     - A copy of the sealed event, and two register stages that compare the
       head with it and clip the head's range
   * - ``dispatch_control``
     - Head actions, engine credits and choice, sequence numbers, the count
       of open records, returned-hit accounting, event release, counter
       pulses, and the assignment registers that drive the engines'
       ``roi_*`` ports

Descriptor path
~~~~~~~~~~~~~~~

A descriptor passes these registers on its way to an engine.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Contents
   * - Port registers
     - ``roi_in_valid``, and ``roi_in_data``, which the data register loads
       in every cycle with ``roi_in_valid`` high. A word loaded while ready is
       low loads again when it transfers, and the skid takes the register's
       content only after a transfer. ``roi_in_ready`` is driven by
       ``port_ready_q``, a copy of the ready register.
   * - Skid
     - Four entries, written from the port registers when they hold a
       transfer
   * - SRAM port
     - Enable, write, address and data, so that the macro's inputs come
       straight from flip-flops
   * - Capture
     - The SRAM's read data, one edge after the macro sampled the read
   * - Head
     - The descriptor being judged, loaded from the capture register or,
       when the queue is empty, straight from the skid
   * - Judge stage 1
     - Event order, the bank's committed count less the start, and 256 less
       the start
   * - Judge stage 2
     - The clipped count ``n``, the status bits and the verdict
   * - Assignment
     - ``roi_valid``, one bit per engine, and one set of ``roi_seq``,
       ``roi_descriptor``, ``roi_count`` and ``roi_status`` that all four
       engines share

The SRAM makes one access per cycle. We read when the head side has room
(head, capture and reads under way together hold fewer than two) and the skid
holds at most one descriptor, or when the SRAM is full. Otherwise the head of
the skid is written. An empty queue with an empty head side passes the skid
head straight to the head register. A lone descriptor taken at the port on
edge ``k`` is then in the head register after edge ``k+2``, and in the
assignment registers after edge ``k+5``.

At 160 MHz the RoI port leaves 1.28 ns inside the block after the
uncertainty (Leafhopper-ROIF specification, Port budgets), so every input
goes straight from its pin buffer into its register, and the port registers
are placed in a band beside the pins. Up to release 1.4 the data register
took ``roi_in_data`` through an AND with ``roi_in_valid`` and was clocked only
on a transfer, which kept its input at 0 between transfers. At 6.25 ns the
top's timing gave these three paths less setup slack at slow than the
+0.15 ns that a release asks for:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Path
     - Setup at slow
     - Change
   * - ``roi_in_valid`` to the enable of the data register's clock gate
       (routed top)
     - -0.641 ns
     - The gate's enable is the ready register alone. The gate's clock
       arrives 1.44 ns ahead of the mean arrival that the budget counts
       from, so an enable from the pin could not be met.
   * - ``roi_in_valid`` to ``in_valid_q`` (flat timing)
     - -0.009 ns
     - The port registers are placed in a band beside the pins, and the hold
       pads that the repairs before routing put on the RoI inputs are
       trimmed on the extracted routes. A trial without the AND on
       ``roi_in_valid`` met timing but drew 1.16 mW more, so the AND stays.
   * - ``roi_in_ready``
     - +0.108 ns
     - ``port_ready_q`` drives the pin alone, away from the buffer tree of
       ``ready_q``'s loads inside the block.

Nothing changed at the port, and the top's bench passed unchanged at 6.25 ns
after each change.

Release 1.5 kept the AND with ``roi_in_valid`` for power, with the data
register's gate on ready alone, and signed off the top at +0.073 ns at
160 MHz. Every data bit then paid ``roi_in_valid``'s fanout to 48 AND gates
(0.33 ns of buffers and the AND's 0.22 ns at slow). In release 1.6
``roi_in_valid`` enables the data register's gate and the register takes
``roi_in_data`` straight. The -0.641 ns above came from the gate's balance
chain, which stood after the gate, so the clock tree stage now puts this
gate's chain ahead of its clock pin, and the gate's clock comes only one gate
and a small tree ahead of the registers. The first layout of release 1.6 read
+0.067 ns at sign-off before the change and +0.191 ns after it, with the
register loading only while the sources offer a word.

Storage and ready
~~~~~~~~~~~~~~~~~

``roi_in_ready`` is decided one edge ahead, so two more transfers can arrive
after it falls. The dispatcher counts every descriptor past the port
registers, and ready stays high while that count, plus the one in the port
registers and one more that the present ready allows, stays below 68. That is
64 descriptors in the SRAM, the capture and head registers, and two in the
skid. The other two skid entries take the transfers that are under way when
ready falls.

When the record port stalls, the merger fills to 128 records first and the
queue then fills to 68, so exactly 196 descriptors are accepted before
``roi_in_ready`` stays low.

Head judge
~~~~~~~~~~

The verdict is computed from the head register and a registered copy of the
writer's ``event_sealed``, ``event_number``, ``committed_count`` and
``bank_overflow``. It takes two stages, and the control flushes both stages
whenever the head leaves and while a release is on its way, so that a verdict
always belongs to the present head and the present seal.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Verdict
     - Head descriptor
     - Action, and what it waits for
   * - dispatch
     - Same event, ``n`` of 1 or more
     - Sent to an engine, with ``n`` in ``roi_count``. Needs an open record
       place and an engine with a credit and no hold.
   * - direct
     - Same event, ``n`` of 0
     - Record made by the dispatcher (empty status). Needs an open record
       place and the direct slot's credit.
   * - stale
     - Older than the sealed event
     - Record with status ``0100`` made by the dispatcher. Needs an open
       record place and the direct slot's credit.
   * - newer
     - Newer than the sealed event
     - Waits, and ends the sealed event
   * - none
     - No event sealed
     - Waits

For example, with 256 hits committed in bank 1, a descriptor for bank 1 with
start 250 and count 10 reads 6 hits with status ``0001`` (clipped). With 20
hits in bank 0, one with start 30 and count 5 gets a direct record with
status ``0011`` (clipped and empty).

A descriptor of the sealed event that comes after the event's last-flag
descriptor is not dispatched. It waits for the release and is then judged
against the next sealed event, which gives it a stale record. Without this
rule its outcome would depend on how fast the event's hits come back.

With the refill of the head register and the two judge stages, a descriptor
can leave every four cycles at most. One 64-hit RoI every 20 cycles needs a
fifth of that.

Engine assignment and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher keeps one credit bit per engine. A ``roi_credit`` pulse,
captured in a register at the boundary, sets it, and sending ``roi_valid``
clears it. The engine's hold bit is also copied into a register. An engine is
eligible when it has its credit and no hold, and the choice goes round-robin
from the engine after the previous one.

The assignment registers are loaded on every dispatch, whichever engine it
goes to, and ``roi_valid`` tells the chosen engine to take them. Only one
engine gets an RoI in a cycle, and the engine samples its port on the edge
that ends its ``roi_valid`` pulse. The earliest next dispatch loads the
registers on that same edge, so the engine always takes the values that were
meant for it. One shared set has 68 bits against 272 for a set per engine.
Each of its bits drives the same pin of all four engines, whose ports face the
crossing, so the registers should be placed near the crossing rather than
beside one engine.

``engine_drained`` is registered from the same hold and credit registers that
the choice uses, and from a registered copy of ``roi_idle``. On the edge an
RoI is sent the hold register was low, and from then on the credit is clear,
so ``engine_drained`` can never be high while an RoI is on its way. This
relies on the engine lowering ``roi_idle`` no later than the ``roi_credit``
pulse that frees its input slot.

Sequence numbers and open records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every descriptor that leaves the queue, whether dispatched, direct or stale,
takes the next 7-bit sequence number. A count of open records goes up by one
for each and down by one for each record that leaves ``rec_out``, and no
descriptor leaves while 128 are open. The merge buffer therefore always has a
free place for the record of every sequence number in flight.

Event release
~~~~~~~~~~~~~

The dispatcher counts the hits still owed to the engines. Each dispatch adds
its ``n``, and each ``hit_valid`` of the bank fabric (up to four per cycle,
taken through a register) takes one away. The count has 12 bits. An engine
can owe at most two RoIs of 255 hits (one in its input slot and one being
fetched), so the count never passes 2,040.

The release register pulses for one cycle when an event is sealed, it has
ended (its last-flag descriptor has left the queue, or a newer descriptor is
at the head), no hit is owed, and no descriptor leaves in that cycle. The
writer clears its seal on the next edge and our copy follows an edge later.
Until that copy has fallen, or shows another event number, the judge stages
stay flushed, so the old seal can never be judged again.

.. list-table:: Counter pulses, each from a register
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Pulses
   * - ``descriptors_inc``
     - One cycle after each transfer on ``roi_in``
   * - ``events_inc``
     - With each release
   * - ``protocol_errors_inc``
     - With a release whose event's last flag was never taken
   * - ``stale_descriptors_inc``
     - When a stale record leaves the dispatcher

Record merger
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``record_merger``
     - A pending flag per record source, the write owner, the lap bits and
       the read order, the 256 x 64 SRAM with its port registers and its read
       capture register
   * - ``record_output``
     - The east-edge stage: a spare register, the port register and the
       count of beats on their way out

Sources and writes
~~~~~~~~~~~~~~~~~~

The merger has five record sources: the four engines and the dispatcher's
direct path. It keeps no copy of their records. Each source holds its record
at its outputs from its valid pulse until the merger's answer (``res_seq``
and ``res_record`` until ``res_credit``, the direct registers until
``direct_done``), so a record needs only a pending flag here. The flag is set
on the edge that samples ``res_valid`` (or ``direct_valid``).

Record ``s`` takes SRAM addresses ``2s`` (beat 0) and ``2s+1`` (beat 1). When
no source owns the port, a round-robin pick among the pending sources makes
one the owner and registers its sequence number, and the owner writes beat 0
and beat 1 on the next two cycles. Each beat goes from the source's outputs
through the owner select straight into the SRAM write data register, so the
engine's output budget of 3.0 ns leaves the wire to the merger and a
five-input select in front of that register. The pending flag then clears,
and ``res_credit`` (or ``direct_done``) pulses from a register. Writes come
first, and an owner uses at most two cycles in three, so reads always get the
rest.

With a free port the engine samples ``res_credit`` four edges after the merger
samples ``res_valid``, and it may load its next record into the port register
on the edge after that. The longest answer in the top-level testbench's
``workload``, ``stall`` and ``fresh`` (seed 1) runs, counted by a probe in a
scratch copy of the bench, was 10 edges. At 96 roads an engine can wait 15
edges without slowing down (Road engine, section Throughput). The round robin
bounds the answer at 16 edges: a record that becomes pending on the same edge
as the other four sources, last in turn, waits for four owners of three
cycles each. A second probe, 60 rounds in which the four engines and the
direct path finished records together (release 1.2), counted 15 edges at
most. At the bound a scoring pass can start one cycle late, and a finished
record still never waits for its credit, which would take 22 edges.

Order
~~~~~

Each of the 128 record places keeps a lap bit, the lap of the sequence
counter in which it was last written. The output keeps its own sequence
number and lap, and the next record is present when its place's lap bit
equals the output's lap. Because at most 128 records are open, a written
sequence number below the output's belongs to the next lap. For example, with
the output at sequence 120 in lap 0, a record with sequence 5 is written with
lap bit 1 and is read once the output has wrapped to lap 1. No bit has to be
cleared after a read.

The present bit of the next record is looked up a cycle ahead and dropped for
one cycle each time the output moves to the next record. Its two beats are
then read in order, as long as fewer than three beats are on their way out.

Output stage
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Contents
   * - Capture
     - The SRAM's read data and the beat number, one edge after the macro
       sampled the read
   * - Spare
     - A beat that the port register could not take
   * - Port register
     - ``rec_out_valid`` and ``rec_out_data``, straight to the pins

A beat may be read only while fewer than three beats are between the read and
the far side of the port, which is all that the capture, spare and port
registers hold. The count of those beats falls one edge after each transfer,
when the registered ``rec_out_ready`` and the registered valid show it.

``rec_out_ready`` is the one input of the filler that drives logic before a
register. A registered copy of it tells the port register one cycle too late
whether its beat was taken, so the port register would offer a taken beat a
second time. The pin therefore drives the enable of the port register's clock
gate (through one OR with its empty state) and the spare register's valid
bit. Every other use of it goes through its own register. Its input budget of
3.3 ns leaves about 3.8 ns at 137 MHz and 2.7 ns at 160 MHz, after the
uncertainty, for that gate and the clock gate's setup.

``record_done`` pulses from a register one cycle after the transfer of each
record's beat 1. It is the ring node's ``records_inc`` and returns one open
record to the dispatcher.

Interface between the units
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 54

   * - Signal
     - From
     - Width
     - Use
   * - ``direct_valid``
     - dispatcher
     - 1
     - One-cycle pulse: a direct record
   * - ``direct_seq``
     - dispatcher
     - 7
     - Its sequence number
   * - ``direct_descriptor``
     - dispatcher
     - 48
     - The descriptor as received
   * - ``direct_status``
     - dispatcher
     - 4
     - Its status
   * - ``direct_done``
     - merger
     - 1
     - One-cycle pulse: the merger has written the direct record. The
       dispatcher starts with one direct credit and holds ``direct_seq``,
       ``direct_descriptor`` and ``direct_status`` until this pulse.
   * - ``record_done``
     - merger
     - 1
     - One-cycle pulse: a record has left ``rec_out``

Clock gating and reset
----------------------

Wide register groups that share an enable are clocked through
``clock_gate``: the port data (open while ready is high), the skid entries,
the SRAM write data, the capture and head registers, the shared assignment
registers, the direct record registers, and the spare and port registers of
the output.

Control registers that hold their value in most cycles are gated as well,
each with its own load condition as the enable: the merger's lap bits and
output position, the sequence and open-record counts, the hits in flight, the
released event number, and the descriptor queue's fill count and addresses.
The judge's copy of the sealed event takes an edge only when it differs from
the writer's outputs. Stage 1 of the judge loads on the edge after the copy
or the head register has loaded, and stage 2 an edge after stage 1. The
output's port data loads only when a beat is waiting or the capture register
differs from it, because ``rec_out_ready`` keeps the port register's own gate
open in almost every cycle. The valid bits, credits and one-cycle pulses stay
on the free clock.

The gated registers that have a reset follow the engine's scheme. A reset
hold register in each unit keeps their gates open while the reset is
asserted and on the first edge after it, because a simulation that starts
with the reset already low gives the asynchronous reset no edge, and the
registers then take their reset on a clock edge.

The core reset clears every pointer, count, credit and valid bit, the copy of
the sealed event and the lap bits (to 1, with the output in lap 0). The SRAM
contents are not cleared, and the pointers keep them out of reach.
``roi_in_ready`` rises on the first edge after the reset ends. The engine
credits start at 0, because an engine gives its first credit once its
histograms are clear, and the direct credit starts at 1.
