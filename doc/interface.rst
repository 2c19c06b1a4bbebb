Leafhopper-ROIF interface
=========================

This document gives what is seen at the ports and registers of ``roif_top``
and of its partition ``road_engine``. The testbench, the reference model and
the RTL are written from it. Every rule that decides an output is given here
once. Where two requests can meet on one address or resource, the outcome is
stated, or the order is stated to be free.

All core ports are sampled on the rising edge of ``clk`` and all ring ports on
the rising edge of ``ring_clk``. A valid/ready transfer happens on an edge
where both are high. Valid never waits for ready, and data is held with valid
until the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 7.30 ns in functional mode at 137 MHz and 6.25 ns at
       160 MHz, 40 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous assertion
   * - ``roi_in_valid``
     - in
     - 1
     - clk
     - RoI descriptor valid
   * - ``roi_in_ready``
     - out
     - 1
     - clk
     - RoI descriptor ready
   * - ``roi_in_data``
     - in
     - 48
     - clk
     - RoI descriptor
   * - ``hit_a_valid``, ``hit_b_valid``
     - in
     - 1
     - clk
     - Hit stream word valid
   * - ``hit_a_ready``, ``hit_b_ready``
     - out
     - 1
     - clk
     - Hit stream ready
   * - ``hit_a_data``, ``hit_b_data``
     - in
     - 32
     - clk
     - Hit word or end-of-event marker
   * - ``rec_out_valid``
     - out
     - 1
     - clk
     - Record beat valid
   * - ``rec_out_ready``
     - in
     - 1
     - clk
     - Record beat ready
   * - ``rec_out_data``
     - out
     - 64
     - clk
     - Record beat
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - Ring byte
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Makes clock gates and reset synchronizers transparent, low in
       functional mode
   * - ``scan_in``
     - in
     - 21
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - both
     - Scan chain outputs

The ring has no ready signal. The ring controller sends one command and waits
for its response before it sends the next, so the filler always takes the
bytes it is given.

Formats
-------

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - end of event
     - 31
     - 0 for a hit
   * - bank
     - 30:28
     - Hit bank that stores the hit
   * - layer
     - 27:25
     - Detector layer, 0 to 7
   * - coarse
     - 24:20
     - Coarse coordinate, 0 to 31
   * - z
     - 19:8
     - Unsigned z, 0 to 4095
   * - fine
     - 7:0
     - Stored and returned to the engines, not used

A word with bit 31 set is the stream's end-of-event marker. Its bits 7:0 hold
the event number and bits 30:8 are ignored. A marker is never stored.

RoI descriptor
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - event
     - 47:40
     - Event number, as in the event's markers
   * - RoI identifier
     - 39:32
     - Returned unchanged
   * - last
     - 31
     - Last RoI of the event in this detector half
   * - bank
     - 30:28
     - Hit bank to read
   * - start
     - 27:20
     - First address in the bank
   * - count
     - 19:12
     - Number of hits, 0 to 255
   * - z offset
     - 11:2
     - Signed (two's complement), added to each hit's z
   * - spare
     - 1:0
     - Returned unchanged

Pattern table entry
~~~~~~~~~~~~~~~~~~~

Each engine has a table of 256 entries of 64 bits. The entry for a hit is at
address ``{layer, coarse}`` (layer in bits 7:5, coarse in bits 4:0).

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - reserved
     - 63:39
     - Stored and read back, not used
   * - valid
     - 38
     - The entry is in use
   * - first road
     - 37:31
     - First road of the range
   * - last road
     - 30:24
     - Last road of the range
   * - z low
     - 23:12
     - Lower end of the z window, unsigned
   * - z high
     - 11:0
     - Upper end of the z window, unsigned

Record
~~~~~~

Every descriptor gives exactly one record of two 64-bit beats, beat 0 first.
A record goes out as two transfers on ``rec_out``, and records never
interleave.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:16
     - The descriptor as received, all 48 bits
   * - 0
     - 15:12
     - Status
   * - 0
     - 11:8
     - Score of slot 0
   * - 0
     - 7:4
     - Score of slot 1
   * - 0
     - 3:0
     - Score of slot 2
   * - 1
     - 63:60
     - Score of slot 3
   * - 1
     - 59:53, 52:45
     - Road index and layer mask of slot 0
   * - 1
     - 44:38, 37:30
     - Road index and layer mask of slot 1
   * - 1
     - 29:23, 22:15
     - Road index and layer mask of slot 2
   * - 1
     - 14:8, 7:0
     - Road index and layer mask of slot 3

Bit ``l`` of a layer mask is set when a hit of layer ``l`` fell into the road.
The score is the number of bits set in the mask. Slot 0 holds the best road.

.. list-table:: Status bits
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - clipped
     - The range ran past the committed hits of the bank or past address 255,
       so fewer hits than ``count`` were read
   * - 1
     - empty
     - No hit was read (``count`` was 0, or the clipped range was empty)
   * - 2
     - stale
     - The descriptor's event is older than the stored event, so nothing was
       read. The other status bits are then 0.
   * - 3
     - overflow
     - The descriptor's bank dropped hits in this event

Road finding
------------

An engine handles one RoI as follows. For each hit read, in any order:

1. Read the pattern table entry at ``{layer, coarse}``.
2. Compute ``zo = z + offset`` as a whole number (z from 0 to 4095, offset
   from -512 to 511), with no wrap.
3. The hit is in the window when the entry is valid and
   ``z_low <= zo <= z_high``.
4. For every road ``r`` with ``first <= r <= last`` and ``r < ROADS``, set bit
   ``layer`` of road ``r``'s mask. A range with ``first > last`` holds no road.

When all the RoI's hits are binned, each road's score is the number of bits
set in its mask. The four best roads fill slots 0 to 3 in order of falling
score, and equal scores go to the lower road index. Only roads with a score
above 0 are reported. A slot with no road has road index 0, mask 0 and score 0.
The result depends only on the set of hits, the offset and the table, never on
the order of the hits or on timing.

``ROADS`` is the number of roads per engine, a parameter of ``road_engine``
with a value from 48 to 96. It is set to 96, the accepted value that brings
the engine nearest its planned size. All four engines are equal.

Hit streams and the hit writer
------------------------------

Numbering
~~~~~~~~~

Hits are numbered by their position in the streams, never by timing. The
writer takes the streams' hits in the order A1, B1, A2, B2 and so on, where
An is the n-th hit of stream A in the event. Once a stream has given its
marker, the other stream's remaining hits follow in their own order. Each hit,
in that order, gets the next free address of its bank, starting at 0 in every
event. The address of every hit therefore follows from the contents of the two
streams alone, and the RoI builder can compute each descriptor's start from
them.

For example, with A = (a1 to bank 1, a2 to bank 3, marker 7) and B = (b1 to
bank 5, b2 to bank 3, marker 7), the hits are taken as a1, b1, a2, b2, and
bank 3 holds a2 at address 0 and b2 at address 1, however the valid signals
of the two streams are timed.

To keep this order the writer holds a stream that is ahead of the other
(ready stays low or the word waits in the input buffer) until the other
stream's next word arrives. A stream can therefore stall while the other is
idle. A marker is not a hit: it takes no place in the order.

Each bank stores at most 256 hits per event. A later hit for a full bank is
dropped, the ``DROPPED_HITS`` counter counts it, and the bank's overflow flag
is set for the event. The hits of the other banks are not moved.

Events
~~~~~~

After its marker a stream is held (ready low) until the event is released.
When both markers of an event have been accepted:

* With equal numbers, the event is sealed once every hit of the event has been
  written into its bank. The sealed event's number is the markers' number, and
  each bank's committed count is the number of hits it holds (0 to 256).
* With different numbers, the event is dropped and ``MARKER_MISMATCHES``
  counts it. None of its hits is ever read. The writer waits until every hit
  already accepted has been written, restarts the bank pointers, and then
  realigns the streams as after a reset (below), with both markers already
  taken. ``DROPPED_HITS`` still counts hits dropped for a full bank in a
  dropped event.

A marker lost on one stream is caught by the unequal numbers. The same marker
lost on both streams is not: the two events then read as one, and the filler
cannot tell. The source must never lose a marker on both streams.

Alignment
~~~~~~~~~

After a core reset the writer does not know where the streams stand, so it
stores nothing until it has accepted a marker on each stream with equal
numbers. Until then it accepts and discards every hit word
(``DISCARDED_WORDS`` counts them). When a stream gives a marker, that stream
is held. When both are held:

* with equal numbers, both streams are released and the next event's hits are
  stored;
* with different numbers, the stream whose marker is older is released to
  discard up to its next marker, and the other stays held.

Marker numbers are compared modulo 256: number ``m`` is older than ``n`` when
``(n - m) mod 256`` lies from 1 to 128, and newer when it lies from 129 to 255.
When the two streams' markers lie exactly 128 apart, stream A's counts as the
older one.

A source therefore starts after a core reset by sending one marker on each
stream, with the number of the event before its first one. Those markers
close no event and get no descriptor. The first event after them is stored.

RoI descriptors and the dispatcher
----------------------------------

Descriptors are taken strictly in arrival order. The descriptor queue holds 64
of them, and four more wait in registers at its input and head, so 68
descriptors can wait for a sequence number. ``roi_in_ready`` is decided one
edge ahead without ``roi_in_valid``, so it counts a transfer on every edge on
which it was high. It falls when that count would fill the 68 places. With 67
waiting and none offered it alternates low and high, and with a descriptor
offered on every edge all 68 places fill.

Only the descriptor at the head of the queue is judged, against the sealed
event. Event numbers are compared modulo 256 as marker numbers are, so a
descriptor exactly 128 from the sealed event is older.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Head descriptor
     - Outcome
   * - No event is sealed
     - The head waits.
   * - Same event number as the sealed event
     - Dispatched. Its range is clipped to the committed hits, its hits are
       read by one engine, and its record gets the roads found.
   * - Older than the sealed event
     - Answered at once with a stale record. Nothing is read.
   * - Newer than the sealed event
     - Waits. It ends the sealed event (release, below). If the sealed event's
       last descriptor was never seen, ``PROTOCOL_ERRORS`` counts one.

A dispatched descriptor reads ``n = min(count, c - start, 256 - start)`` hits
from address ``start`` of its bank, where ``c`` is the bank's committed count
and a negative value counts as 0. Its status is clipped when ``n < count``,
empty when ``n = 0``, and overflow when its bank dropped hits in the event. A
descriptor with ``n = 0`` needs no engine, and its record is made at once.

Once the sealed event's last-flagged descriptor has been dispatched, the head
is not judged until the event is released. It is then judged against the next
sealed event. A later descriptor of the same event therefore gets a stale
record, and so does an older one, whatever the timing of the reads.

The sealed event is released when all three hold:

* either the descriptor with the last flag has been dispatched, or a newer
  descriptor is at the head;
* every dispatched descriptor's hits have been read and returned to its
  engine;
* the event is sealed.

On release the bank pointers restart at 0, the seal is cleared, both streams
are released, ``EVENTS`` counts one, and the next event can be written. Only
one event is stored at a time, so a descriptor never reads hits of an event
that is still being written or of an event that has been dropped. The RoI
builder sends at least one descriptor per event. Descriptors lost in a core
reset are not replaced: an event whose descriptors were all lost stays sealed
until the next newer descriptor reaches the head, which releases it and counts
a protocol error. An event with no RoI in this
detector half gets one descriptor with count 0 and the last flag, and its
record has the empty status.

Engine assignment
~~~~~~~~~~~~~~~~~

A dispatched RoI goes to an engine that can take one (its input slot is free)
and is not held, chosen round-robin starting after the engine that got the
previous RoI. After a core reset the choice starts at engine 0. An RoI is
never split between engines. If every engine is busy
or held, the head waits.

Records
~~~~~~~

Every descriptor that leaves the queue gets the next sequence number, and
records leave ``rec_out`` in sequence order, which is the descriptors' arrival
order. The merge buffer holds 128 records. The dispatcher never has more
records outstanding than the buffer has free slots, so a stalled record port
fills the merge buffer, then the descriptor queue, and finally holds
``roi_in_ready`` low. No record is lost or reordered by a stall of any length.

Bank access
-----------

Each bank is one single-port SRAM with its own round-robin arbiter over five
requesters: the bank's write queue and the four engines. A grant lasts exactly
one cycle, and the turn passes to the requester after the one granted. Each
engine's requests wait in their own in-order queue in the spine, and only the
head of that queue takes part in arbitration. Every bank has the same read
latency, so each engine's hits come back in the order it requested them,
across banks too, and an engine never gets two hits in one cycle.

Reads and writes never meet on one bank: hits are read only from a sealed
event, and the next event's hits are written only after the release, when all
reads have returned. Two engines reading one address in the same cycle are
served one after the other in round-robin order, and both get the same hit.

Register ring
-------------

Frames
~~~~~~

Bytes of one frame arrive on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. A frame ends at the first cycle with ``ring_in_valid``
low, so frames are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Command
     - Bytes
     - Action
   * - Read
     - ``0x10``, address
     - Reads the register at address
   * - Write
     - ``0x20``, address, data bits 31:24, 23:16, 15:8, 7:0
     - Writes the register at address

Every command gets one response of five bytes on consecutive ``ring_clk``
cycles with ``ring_out_valid`` high: the status, then data bits 31:24, 23:16,
15:8 and 7:0. A read returns the register's value, and a write returns the
register's value after the write. ``ring_out_data`` is 0 while
``ring_out_valid`` is low. The response starts within 32 ``ring_clk`` cycles
of the command's last byte.

.. list-table:: Response status
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - ``0x00``
     - Done
   * - ``0x01``
     - Not ready: the core is in reset, or a table access was refused.
       Nothing was changed, except by a table write that a core reset met
       (section Clocks and resets), and the data bytes are 0.
   * - ``0x02``
     - Bad command: an unknown command byte, an unknown address, a write to a
       read-only register or a frame of the wrong length. Nothing was changed
       and the data bytes are 0.

A frame that starts while the previous response is still pending is ignored
and gets no response.

Registers
~~~~~~~~~

Registers are 32 bits. Bits that a register does not use read as 0. All
registers are in the core domain and are cleared by the core reset. The ring
reset leaves them and their counts unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 58

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x00``
     - ``ID``
     - R
     - ``0x524F4946``
   * - ``0x01``
     - ``CONTROL``
     - RW
     - Bits 3:0: hold bit of engines 3 to 0
   * - ``0x02``
     - ``STATUS``
     - R
     - Bits 3:0: engine drained (held, with no RoI in it or on its way).
       Bit 4: an event is sealed. Bit 5: the writer is aligned. Bit 6:
       ``RECORD_STALLED``, present from release 1.7. Bits 15:8: the sealed
       event's number, 0 when none is sealed. Bits 31:24: ``REVISION``, the
       metal revision, ``0x00`` in release 1.6, ``0x01`` in release 1.7 and
       ``0x02`` in releases 1.8, 1.9 and 1.10.
   * - ``0x03``
     - ``TABLE_ADDRESS``
     - RW
     - Bits 9:8: engine. Bits 7:0: table entry address.
   * - ``0x04``
     - ``TABLE_DATA_LOW``
     - RW
     - Entry bits 31:0
   * - ``0x05``
     - ``TABLE_DATA_HIGH``
     - RW
     - Entry bits 63:32
   * - ``0x06``
     - ``TABLE_COMMAND``
     - RW
     - Write 1 to write the data registers into the entry, write 2 to read
       the entry into the data registers. Reads as 0.
   * - ``0x10``
     - ``EVENTS``
     - R
     - Events released
   * - ``0x11``
     - ``DESCRIPTORS``
     - R
     - Descriptors accepted at ``roi_in``
   * - ``0x12``
     - ``RECORDS``
     - R
     - Records sent on ``rec_out``
   * - ``0x13``
     - ``DROPPED_HITS``
     - R
     - Hits dropped because their bank was full
   * - ``0x14``
     - ``PROTOCOL_ERRORS``
     - R
     - Events ended by a newer descriptor before a last flag was seen
   * - ``0x15``
     - ``MARKER_MISMATCHES``
     - R
     - Events dropped for unequal markers
   * - ``0x16``
     - ``STALE_DESCRIPTORS``
     - R
     - Descriptors answered with the stale status
   * - ``0x17``
     - ``DISCARDED_WORDS``
     - R
     - Hit words discarded while aligning
   * - ``0x18``
     - ``CLIPPED_RECORDS``
     - R
     - Records sent on ``rec_out`` whose status has the clipped bit set.
       Present from release 1.4; release 1.3 answers a read of ``0x18`` with
       bad command, as for any unknown address.

``RECORD_STALLED`` reads 1 when the record output offered a beat that
``rec_out_ready`` held back, that is, when ``rec_out_valid`` was high and
``rec_out_ready`` low as sampled on the ``clk`` edge just before the edge on
which the core takes the read's value. It is not sticky: it shows that one
sampled cycle and nothing before it. A read of ``STATUS`` during a long stall
therefore returns 1, and a read while records flow with ``rec_out_ready``
held high, or with no record offered, returns 0. Release 1.6 has no such bit
and reads 0 there. As with every ``STATUS`` bit, the data are 0 unless the
response status is done, so a write to ``STATUS`` is answered with bad command
and data 0 whatever the record output does.

A ring read spans many ``clk`` cycles from the command's first byte to the
response's last (about 90 at 160 MHz in the top's testbench), and the edge on
which the core takes the value can't be told from the ring. A reader who
wants the bit to tell a stall from a flowing output must therefore hold
``rec_out_ready`` constant over the whole read.

``REVISION`` tells the layers that a die was made with. It is ``0x00`` in
the base layers of release 1.6, ``0x01`` after the metal-only change of
release 1.7 and ``0x02`` in the base layers of releases 1.8, 1.9 and 1.10,
and counts up with each metal-only change to them. The three differ in their
layouts (and release 1.10 in the engine's table access through a reset), not
in their metal revision, so their dies read alike. Each
bit comes from a tie-low cell with a tie-high cell beside it, and a change of
metal alone sets the bit by moving its connection between the two. The reset
does not touch the field.

Counters are 16 bits wide, wrap at 65,535 and read in bits 15:0.
``DISCARDED_WORDS`` counts hit words only. Markers passed over while aligning
are not counted.

``RECORDS`` and ``CLIPPED_RECORDS`` count a record once, when its last beat
(beat 1) is taken at ``rec_out``, however long ``rec_out_ready`` holds either
beat back. ``CLIPPED_RECORDS`` reads the clipped bit from beat 0's status
(bit 12 of beat 0). Both counters step on the second ``clk`` edge after the
edge on which beat 1 is taken, and on the same edge as each other, so
``CLIPPED_RECORDS`` never holds a record that ``RECORDS`` does not. The core
takes a read's value on one ``clk`` edge while it carries out the command: a
read whose value is taken on that second edge or earlier returns the count
without the record, and a read taken later returns it with the record. A
read whose command's first byte is sampled on ``ring_in`` after beat 1 was
taken therefore returns the count with the record.

``DESCRIPTORS`` steps on the second ``clk`` edge after the edge on which the
descriptor is taken, and a read sees it as a read of ``RECORDS`` sees a
record.

Pattern table access
~~~~~~~~~~~~~~~~~~~~

A write of 1 or 2 to ``TABLE_COMMAND`` is carried out only when the engine in
``TABLE_ADDRESS`` is drained, that is, its hold bit is set, the dispatcher has
no RoI on its way to it, and it has finished every RoI it was given. Any other
table command is answered with status not ready and changes nothing. A
write of any value other than 1 or 2 to ``TABLE_COMMAND`` is also answered
not ready and changes nothing. A held
engine gets no new RoI. While every engine is held, a head that needs an
engine waits. Stale and empty records are still made, and a newer head still
ends the sealed event. The table contents are kept through both resets. A table write is seen by
every RoI dispatched after the response.

Clocks and resets
-----------------

Each reset is asserted asynchronously and must be held low for at least four
``ring_clk`` cycles. The filler releases each domain three edges of its own
clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the core domain: the hit writer (it starts aligning), the
       descriptor queue, the event state, every engine's histograms and RoIs,
       the merge buffer's bookkeeping, the sequence numbers, the register file
       and its counters. Descriptors, hits and records in flight are lost.
       While the core is in reset, ``roi_in_ready``, ``hit_a_ready``,
       ``hit_b_ready`` and ``rec_out_valid`` are low. Ring commands are
       answered with status not ready while the core is in reset, and a
       command whose last byte is sampled up to eight ``ring_clk`` edges after
       ``rst_n`` rises may be too, while the crossing reopens. A later command
       is carried out. A command in flight when ``rst_n`` falls is answered
       done, with its value, or not ready. A table write answered not ready in
       this way may have taken effect.
   * - ``ring_rst_n``
     - Clears the ring byte path and both sides of the ring crossing FIFOs.
       A frame being received is lost and a response being sent is cut off.
       A register command that the core has already taken is finished but its
       response is dropped. One still waiting in the crossing is dropped. While the ring is in reset, ``ring_out_valid`` is low and
       ``ring_in`` is ignored. The core's traffic is not disturbed.

A domain's internal reset is released on the third edge of its clock after
the pin rises. Each ready is driven from a register, so ``roi_in_ready`` and
the hit streams' ready rise on the next edge, and the first transfer can take
place on the edge after that: four or five ``clk`` edges after ``rst_n``
rises, depending on where the pin's rise falls in the cycle. In the same way,
ring bytes sampled on the first three ``ring_clk`` edges after ``ring_rst_n``
rises are ignored, and a command whose first byte is sampled on the fourth
edge or later is taken. A frame that starts within those three edges and ends
after them is not allowed. The testbench sends a transfer in the first cycle
that each ready allows after each reset.

A reset of one domain reaches the other side of each crossing FIFO through a
synchronizer, on assertion as well as release, and clears that side
synchronously on its own clock. The resetting side stays closed until the
other side has finished its clear, so no word crosses between a half-cleared
FIFO and a live one.

Scan
----

``scan_en`` high shifts every chain by one bit per clock edge, from
``scan_in[n]`` to ``scan_out[n]``. ``test_mode`` high opens every clock gate
and makes every reset follow its pin directly. Chains 0 to 15 lie in the
engines (chains 4e to 4e+3 in engine e), chains 16 to 19 in the top's core
domain and chain 20 in the ring domain. In functional mode both ``scan_en``
and ``test_mode`` are low and ``scan_out`` is 0 in the RTL.

Port timing
-----------

Each port budget counts from the mean arrival of its clock at the level's
registers, not from the clock pin. Chip integration must clock the
neighbouring logic with that arrival as its latency, at every corner. The
hand-off constraints of each routed level (``make handoff``) state it as the
source latency of a virtual clock ``clk_io`` or ``ring_clk_io``, against
which every port budget counts. On the layouts of release 1.2 (Runs,
Release 1.2), with each corner's capacitance read as sign-off reads it, the
arrivals are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level and clock
     - Slow
     - Typical
     - Fast
   * - ``roif_top``, ``clk``
     - 2.052 ns
     - 1.282 ns
     - 0.850 ns
   * - ``roif_top``, ``ring_clk``
     - 0.650 ns
     - 0.417 ns
     - 0.286 ns
   * - ``road_engine``, ``clk``
     - 1.119 ns
     - 0.697 ns
     - 0.457 ns

They are measured with the input drivers of the constraints on the clock
port. A new layout changes them, so integration takes them from the hand-off
constraints of the layout it receives.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input
     - Output
     - Clock
   * - ``roi_in_*``
     - 4.75 ns
     - 4.75 ns
     - ``clk``
   * - ``hit_a_*``, ``hit_b_*``
     - 2.9 ns
     - 2.9 ns
     - ``clk``
   * - ``rec_out_*``
     - 3.3 ns
     - 3.3 ns
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 20 ns
     - 20 ns
     - ``ring_clk``

The budgets are the same at both speed grades (Leafhopper-ROIF
specification, Speed grades), so at 160 MHz the block keeps 1.05 ns less
behind each core port than at 137 MHz. Every port is registered within the
filler next to its pin, and no path runs from an input port to an output
port.

Throughput
----------

An engine reads one hit per cycle and takes its next RoI as soon as the last
read request of the current one is issued. It holds an RoI for at most its hit
count plus ``ROADS/4`` cycles. Four engines therefore sustain one 64-hit RoI
every 20 cycles when there are no bank conflicts, which means:

* the event's hits are committed (the event is sealed) before the first
  measured descriptor arrives;
* no hit is written during the measurement;
* the RoIs being read at the same time are on different banks (RoIs may share
  hits), for example descriptor ``i`` on bank ``i mod 8``;
* ``rec_out_ready`` stays high.

The figure ``roi_interval_cycles`` is the number of cycles between the last
beat of the first record and the last beat of the last record of such a run,
divided by the number of records less one. Its limit is 20.

Fresh traffic is slower, for two reasons. The two streams bring at most two
hits per cycle, and only one event is stored at a time: an event's hits are
all written before its first RoI is read, and the next event's hits wait
until the last RoI of the event has read its hits. The specification gives
the resulting rate for a typical event.

Road engine ports
-----------------

The engine is one hardened partition, placed four times. Every engine port is
driven by or captured in a register inside the engine. All core ports use
``clk``. The engine's flow control uses credits, so a registered signal on
each side of the boundary is enough.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Registered copy of the core reset, released on a clock edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The engine's four chains
   * - ``roi_valid``
     - in
     - 1
     - One-cycle pulse: an RoI is assigned
   * - ``roi_seq``
     - in
     - 7
     - Sequence number of its record
   * - ``roi_descriptor``
     - in
     - 48
     - The descriptor as received
   * - ``roi_count``
     - in
     - 9
     - Hits to read, 1 to 256
   * - ``roi_status``
     - in
     - 4
     - Status bits known at dispatch (clipped, overflow)
   * - ``roi_credit``
     - out
     - 1
     - One-cycle pulse: the input slot is free again
   * - ``roi_idle``
     - out
     - 1
     - No RoI in the engine
   * - ``req_valid``
     - out
     - 1
     - One-cycle pulse: a hit read request
   * - ``req_bank``
     - out
     - 3
     - Bank to read
   * - ``req_addr``
     - out
     - 8
     - Address to read
   * - ``req_credit``
     - in
     - 1
     - One-cycle pulse: an entry of the engine's request queue is free again
   * - ``hit_valid``
     - in
     - 1
     - A hit returns
   * - ``hit_data``
     - in
     - 32
     - The hit word
   * - ``res_valid``
     - out
     - 1
     - One-cycle pulse: a record is finished
   * - ``res_seq``
     - out
     - 7
     - Its sequence number
   * - ``res_record``
     - out
     - 128
     - Beat 0 in bits 127:64, beat 1 in bits 63:0
   * - ``res_credit``
     - in
     - 1
     - One-cycle pulse: the merger has taken a record
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle pulse: a pattern table access
   * - ``cfg_write``
     - in
     - 1
     - 1 to write, 0 to read
   * - ``cfg_addr``
     - in
     - 8
     - Table address
   * - ``cfg_wdata``
     - in
     - 64
     - Entry to write
   * - ``cfg_done``
     - out
     - 1
     - One-cycle pulse: the access has ended
   * - ``cfg_refused``
     - out
     - 1
     - With ``cfg_done``: the engine was not idle and did nothing
   * - ``cfg_rdata``
     - out
     - 64
     - With ``cfg_done``: the entry read

Credits
~~~~~~~

After reset an engine first clears both histogram buffers. It then gives one
``roi_credit``, and one more each time an RoI leaves its input slot. The
dispatcher sends ``roi_valid`` only against a credit. An engine starts with
eight request credits, one for each entry of its request queue in the spine,
and gets one back by ``req_credit`` whenever the queue passes a request to a
bank. The engine accepts every hit returned, one per cycle at most, in request
order. An engine starts with one record credit and gets it back by
``res_credit`` when the merger has stored the record. ``res_seq`` and
``res_record`` hold their values from the ``res_valid`` pulse until the
``res_credit`` that answers it, and the merger writes both beats into its
buffer straight from the port.

``roi_idle`` is high when the engine holds no RoI in its slot, fetch, binning
or scoring, and no finished record waits for a credit. The register file takes
an engine as drained when its hold bit is set, the dispatcher's RoI credit for
it is present and ``roi_idle`` is high, all sampled on one edge. An
engine lowers ``roi_idle`` no later than the ``roi_credit`` pulse that frees
its slot, so that this test can never pass while an RoI is on its way. A
``cfg_valid`` that meets a busy engine is answered with ``cfg_refused``. On
the edge that samples ``roi_valid`` or ``res_credit``, and until ``roi_idle``
rises after the last ``res_credit``, the access may be carried out or refused.
The register file sends ``cfg_valid`` only to a drained engine.
``cfg_rdata`` is 0 with the answer to a write or a refused access.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

One budget set holds for all four placements and at both speed grades.
Budgets count from the mean arrival of ``clk`` at the engine's registers. A
percentage is of the period of ``clk`` in the mode, which in functional mode
is the grade's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input max
     - Input min
     - Output max
   * - ``roi_*``, ``req_*``, ``hit_*``, ``res_*``, ``cfg_*``
     - 3.0 ns
     - 0.2 ns
     - 3.0 ns
   * - ``rst_n``
     - 3.0 ns
     - 0.2 ns
     -
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 25% of the period
     - 0 ns
     - 25% of the period

Fetch latency
~~~~~~~~~~~~~

Without contention a hit is in the engine's hit input register six cycles
after the request register drives ``req_valid``, against a limit of seven.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Where
     - Step
   * - 0
     - engine
     - Request register drives ``req_*``
   * - 1
     - spine centre
     - Request queue entry, arbitration in this cycle
   * - 2
     - spine centre
     - Granted address and control registered
   * - 3
     - bank
     - SRAM samples its inputs
   * - 4
     - bank
     - Read data register beside the macro
   * - 5
     - spine centre
     - Crossbar output register drives ``hit_*``
   * - 6
     - engine
     - Hit input register
