Hit writer and bank fabric
==========================

The bank side of the spine stores one event of hits in eight single-port
banks of 256 x 32 and serves the four engines' reads from them. It is made of
two units in ``roif_top``. The hit writer (``hit_writer``) takes the two hit
streams at the west edge, numbers the hits by stream position and puts each
one into the write queue of its bank. The bank fabric (``bank_fabric``) holds
the engines' request queues, one round-robin arbiter per bank, the bank
macros and the 8-to-4 read crossbar. Writes and reads reach a bank through
the same arbiter and the same registered access path.

The rules that these units implement (position numbering, markers, the seal,
alignment, the bank limit and bank access) are given in the interface
specification, sections "Hit streams and the hit writer" and "Bank access".
This section describes how the RTL carries them out.

Hit writer
----------

Pipeline
~~~~~~~~

A hit passes four register stages on its way to a bank.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Stage
     - Module
     - Contents
   * - Input buffer
     - ``hit_stream_buffer``
     - Two slots per stream, written straight from the port. ``hit_*_ready``
       is a register.
   * - Pairing
     - ``hit_event_control``
     - Decides from the two buffer heads which hits and markers leave this
       cycle, and holds the marker numbers, the alignment and the seal.
   * - Pair register
     - ``hit_bank_sort``
     - One hit of each stream, A before B. Holds the eight bank write
       pointers and overflow flags.
   * - Write queue
     - ``hit_write_queue``
     - Two entries per bank, up to two in and one out per cycle. The head
       drives ``wq_valid``, ``wq_addr`` and ``wq_data``.

When both streams flow and their hits are spread over the banks, two hits
per cycle pass every stage. A stream whose buffer holds two words sees ready
low on the next cycle.

Reads and writes never meet on one bank, which means a write queue is
granted in the cycle its head shows and drains one hit per cycle. Two entries
keep up with one hit per cycle per bank. The room of a queue comes from its
registered count alone, without the grant of the same cycle, so that the
grant path does not reach the pair register. A pair for one bank therefore
waits a cycle when that queue is not empty, and a single hit waits when it
holds two. On random banks this happens now and then, and two entries give
about 1.91 hits per cycle against 2.00 with four (hit writer bench, 400 hits,
no gaps). Spread banks still pass 2.00 hits per cycle. We keep two entries,
because the top's core domain must fit its four scan chains of at most 1,000
flip-flops, and four entries took 59 more flip-flops per bank (472 in all).

Position order
~~~~~~~~~~~~~~

We keep the order A1, B1, A2, B2 and so on by moving the hits of both
streams together. A hit leaves its buffer only when the other stream's next
word is known, which means it is at the other buffer's head or that stream
has already given its marker. So when A has a hit waiting and B's buffer is
empty, A waits, and A(n) and B(n) always enter the pair register in the same
cycle. A marker leaves its buffer as soon as it reaches the head, because it
takes no place in the order. After one stream's marker the other stream's
hits go on one per cycle.

The pair register moves on when every write queue it targets has room. A
pair of hits for one bank needs an empty queue, and the hit of stream A is
written first. If a queue is short of room the pair waits,
the buffers stop and both streams stall.

Bank pointers and the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a write pointer (0 to 256) in the bank sort and a committed
pointer (0 to 256) in its write queue. The write pointer counts the hits
accepted for the bank in this event. A hit that meets a write pointer of 256
is dropped, ``dropped_hits_inc`` counts it and the bank's overflow flag is set
until the next event starts. With a pair for one bank at a write pointer of
255, hit A takes address 255 and hit B is dropped.

The committed pointer counts the writes granted to the bank. The hits of one
bank are written in order at consecutive addresses, so the queue stores no
address, and the head's address is the committed pointer. The committed
count output is the committed pointer, which equals the write pointer once
the queue is empty. A grant is counted as committed because the write and
every later read of the same bank pass one in-order path to the macro, so no
read granted after the write can overtake it.

Markers, seal and release
~~~~~~~~~~~~~~~~~~~~~~~~~

The input buffer closes its port on the edge that accepts a marker, so ready
is low from the next cycle on until the event control reopens the stream.
Bit 31 of the port word is the only data bit used before a register, and
only for this.

Once both markers have been taken, the event control waits until the pair
register and all eight write queues are empty. With equal numbers the event
is then sealed and ``event_number`` holds the markers' number. With unequal
numbers ``marker_mismatch_inc`` pulses, the pointers restart at 0 and the
writer starts aligning with both markers already taken. We wait for the
queues to empty in both cases, because the queues take their addresses from
the committed pointers and those may only restart once no old write is left.

A pulse on ``event_release`` while sealed clears the seal, restarts every
write and committed pointer at 0, clears the overflow flags and reopens both
streams. Their ready rises on the next cycle. A release without a seal is
ignored, and an assertion reports it.

Alignment
~~~~~~~~~

After reset, and after a mismatch, ``writer_aligned`` is low. Every hit that
reaches a buffer head is then discarded and counted in
``discarded_words_inc`` (0 to 2 per cycle). Markers are not counted there. A
stream that gives a marker is held. When both are held with equal numbers
the writer is aligned, both streams reopen and the next hits are stored.
With different numbers the stream with the older marker (modulo 256) is
reopened to discard up to its next marker.

For example, after a reset with A = (h, h, h, marker 40) and
B = (h, h, marker 39, h, h, marker 40), the writer discards three hits of A
and two of B, holds A at 40 and B at 39, reopens B, discards its two hits,
takes its marker 40 and is aligned. Five hits are counted, whatever the
timing of the two streams.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the synchronized core reset
   * - ``test_mode``
     - in
     - 1
     - Opens every clock gate of the unit
   * - ``hit_a_*``, ``hit_b_*``
     - in, out, in
     - 1, 1, 32
     - The hit streams, as at the top
   * - ``wq_valid``
     - out
     - 8
     - Bank ``b``'s write queue is not empty (bit ``b``)
   * - ``wq_addr``
     - out
     - 64
     - Address of bank ``b``'s head in bits ``8b+7:8b``
   * - ``wq_data``
     - out
     - 256
     - Hit word of bank ``b``'s head in bits ``32b+31:32b``
   * - ``wq_grant``
     - in
     - 8
     - Bank ``b`` takes its head on this edge
   * - ``event_sealed``
     - out
     - 1
     - An event is sealed
   * - ``event_number``
     - out
     - 8
     - The sealed event's number, valid while sealed
   * - ``committed_count``
     - out
     - 72
     - Bank ``b``'s committed pointer in bits ``9b+8:9b``, valid while sealed
   * - ``bank_overflow``
     - out
     - 8
     - Bank ``b`` dropped hits in the current event
   * - ``writer_aligned``
     - out
     - 1
     - The streams are aligned
   * - ``event_release``
     - in
     - 1
     - One-cycle pulse that releases the sealed event
   * - ``dropped_hits_inc``, ``discarded_words_inc``
     - out
     - 2
     - Counter increments of this cycle
   * - ``marker_mismatch_inc``
     - out
     - 1
     - Counter increment of this cycle

No output depends combinationally on an input. ``wq_grant`` is expected in
the same cycle as the ``wq_valid`` it answers.

Bank fabric
-----------

Fetch pipeline
~~~~~~~~~~~~~~

A read passes the same registers on every bank, so all banks have one read
latency. Edge 0 is the engine's request register.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Register
     - Module and step
   * - 1
     - request queue entry
     - ``request_queue``, the head arbitrates during the following cycle
   * - 2
     - granted access
     - ``bank_arbiter``, address, write data, enable, write and the engine
       number, at the spine centre
   * - 3
     - macro
     - ``hit_bank``, the macro samples the granted access, and the read tag
       moves beside it
   * - 4
     - read data
     - ``hit_bank``, beside the macro with nothing between the macro output
       and the register
   * - 5
     - crossbar output
     - ``read_crossbar``, drives ``hit_valid`` and ``hit_data``
   * - 6
     - engine hit input
     - inside the engine

Without contention an engine's hit is in its input register six cycles after
its request, against the limit of seven.

Request queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine has an in-order queue of eight entries (bank and address). A
request that arrives at an empty queue is its head in the cycle after edge 1.
The queue pops its head on the edge that registers the grant, and
``req_credit`` pulses from a register in the next cycle. The engine starts
with eight credits, so the queue never overflows, and an assertion in
``request_queue`` checks that no request arrives at a full queue.

Arbiters
~~~~~~~~

Each bank has one arbiter over five requesters: its write queue (0) and the
heads of the engine queues 0 to 3 (1 to 4) that name this bank. The search
starts at the turn and wraps, and after a grant the turn moves to the
requester after the granted one. A grant lasts one cycle. Under full load on
one bank the grants therefore rotate through all five requesters, and no
requester waits more than four cycles. ``wq_grant`` is the arbiter's grant
to the write queue in the same cycle, which is the only combinational path
through the fabric (``wq_valid`` and the queue heads to ``wq_grant``).

The grant goes back to the write queue's pointers in the same cycle, so the
path from a request queue head through the arbiter to a write queue's
committed pointer is the longest one of these units. The write queues should
therefore be placed at the crossing beside the arbiters, not at the west
edge with the input buffers. The long wire of the hit writer is then the one
from the pair register to the queues, which has a whole cycle.

Because only a queue head arbitrates and every bank has the same latency, an
engine has at most one read in flight per cycle and its hits return in
request order, across banks too. The crossbar therefore selects at most one
bank per engine in a cycle, with an AND-OR select, and an assertion checks
this.

Queue depths and storage
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Queue
     - Entries
     - Entry
   * - Stream input buffer (per stream)
     - 2
     - 32 bits
   * - Pair register
     - 1 pair
     - 2 x 31 bits (bank and bits 27:0)
   * - Write queue (per bank)
     - 2
     - 28 bits (bits 27:0), bits 31:28 come from the bank
   * - Request queue (per engine)
     - 8
     - 11 bits (bank and address)

Registers that load together sit behind one clock gate each: every buffer,
queue and request entry, the pair register, the granted address and the
granted write data of each bank, each read data register and each crossbar
output word. ``test_mode`` opens all of them.

The control registers that hold their value in most cycles have gates too:
the bank pointers and overflow flags, each write queue's pointers and
committed count, the marker registers, each request queue's pointers, and
each arbiter's turn and read tag with the bank's return tags. A queue's gate
opens whenever the queue holds an entry, because its grant comes late in the
cycle. The stream slots see the port data through an AND with valid, because
the sources may change the data between transfers and each toggle on a flop's
data pin costs power even with its clock stopped. As in the dispatcher, a
reset hold register keeps these gates open in reset and on the first edge
after it.

A trial synthesis of the two units joined as in the top, at the slow corner
with a 7.30 ns clock, gave the figures below. The hit streams had their
budget of 2.9 ns. The ports that stay inside the top had assumed delays
(1.0 ns in and 2.0 ns out towards the dispatcher, 3.0 ns in from the
engines' request ports and 4.3 ns out to their hit ports). No layout has been
run, so the slack is the synthesis estimate only.

.. list-table:: Trial synthesis, slow corner, 7.30 ns
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Registers
   * - Hit writer
     - 5,050
     - 1,328
   * - Bank fabric (with 8 macros)
     - 3,359
     - 1,208
   * - Both, joined
     - 8,473
     - 2,504

The joined build met the clock with 0.05 ns to spare by the synthesis
layout estimate, after trading spare time for area. Its latest path runs
from a request queue's read pointer through the arbiter to a write queue's
committed pointer. That trial had four-entry write queues. In the synthesis
of the whole top (``make synth-top``) the hit writer has 856 registers with
two-entry queues, against 1,328 with four, and the bank fabric has 1,208.

Unit tests
----------

The testbenches in ``tests/banks`` check both units alone and together, in
the simulator, with five seeds each (``tests/banks/run.sh``, seeds 1 to 5).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bench
     - What it checks
   * - hit writer
     - Bank contents, committed counts and overflow flags of every sealed
       event against a model built from the stream contents, with random
       gaps on either stream and random grants with stalls of 10 to 60
       cycles. Alignment after reset with a replaced marker, two mismatches
       with realignment and marker numbers that wrap. Bank limits at 256 and
       257 hits, 300 hits with both hits of a pair dropped, and a full bank
       followed by hits of other banks. Seal only after every write is
       granted, and within six cycles of that. Ready low between a marker
       and the release, and during reset. A word sent on the first edge that
       ready allows after reset. Counter increments.
   * - bank fabric
     - Every read against the written contents, in request order, with
       credits. Read latency of a lone request on every bank and engine.
       Grant rotation of one bank with all five requesters and with two.
       Writes on four banks while the others are read. A core reset in
       mid-traffic and a read in the first cycle after it. A further run
       (``+overflow``) sends requests without credits and must trip the
       request queue assertion.
   * - both together
     - 24 events written through the fabric and read back by four engine
       models from the edge that shows the seal.

.. list-table:: Results of ``tests/banks/run.sh`` with seeds 1 to 5
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - Read latency of a lone request, every bank and engine
     - 6 cycles
   * - First hit after the seal (both units together)
     - 6 cycles
   * - 400 hits on spread banks, both streams flowing
     - 200 cycles (2.00 hits per cycle)
   * - 400 hits on random banks, both streams flowing
     - 208 to 211 cycles (1.90 to 1.92 hits per cycle, 1.91 on average)
   * - Grant order under full load on one bank
     - rotates through all five requesters

The benches run on RTL only. No gate-level simulation, layout or sign-off
check has been run on these units.
