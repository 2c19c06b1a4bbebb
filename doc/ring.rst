Ring node
=========

The ring node connects the register ring to the register file. Its byte path
runs on ``ring_clk``, the register file runs on ``clk``, and two mixed-clock
FIFOs carry commands and responses between them. Frames, commands, the
response format, the register map and the effect of each reset on the ports
are given in the interface specification (Leafhopper-ROIF interface, sections
"Register ring", "Registers", "Pattern table access" and "Clocks and
resets"). This section describes how the RTL carries them out.

.. list-table:: Modules
   :header-rows: 1
   :widths: 26 12 62

   * - Module
     - Clock
     - Contents
   * - ``ring_node``
     - both
     - The units below
   * - ``ring_frame_receiver``
     - ``ring_clk``
     - ``ring_in`` registers, frame assembly, length and command byte check
   * - ``ring_response_sender``
     - ``ring_clk``
     - The put into the command FIFO, local answers, the response shift
       register and the ``ring_out`` registers
   * - ``mixed_clock_fifo``, ``mixed_clock_fifo_cell``
     - both
     - Command FIFO (ring to core, 41 bits) and response FIFO (core to ring,
       34 bits)
   * - ``crossing_reset``
     - both
     - Reset handshake between the two sides of both FIFOs
   * - ``register_file``, ``event_counter``
     - ``clk``
     - Command execution, the registers, eight 16-bit counters and the
       pattern table access
   * - ``reset_control``
     - both
     - Reset synchronizers of both domains and the engines' reset copy

Commands
--------

The receiver registers ``ring_in`` and treats every run of valid bytes as one
frame. A frame that starts while the node is busy is ignored as a whole. The
node is busy from the cycle after a frame ends until ``ring_out_valid`` falls
after the fifth response byte, so a frame is taken when its first byte is
sampled on or after the edge at which ``ring_out_valid`` falls. The command
byte, the address and the four data bytes of a taken frame stay in their
registers until the next taken frame, and they feed the command FIFO directly.

When the frame ends, the sender checks it. A frame with an unknown command
byte or the wrong length (two bytes for a read, six for a write) is answered
at once with status 0x02, without the core. Otherwise the sender puts the
command word (write flag, address and data) into the command FIFO and waits
for the response FIFO. The response word holds the status (two bits) and the
data. The sender loads the status byte and the four data bytes into a 40-bit
shift register whose top byte is ``ring_out_data``, and shifts in zeros, so
the output reads 0 once the fifth byte has left.

The register file takes one command at a time. In its first cycle it decodes
the address, checks that a write goes to a writable register and carries out
the write. A write of 1 or 2 to ``TABLE_COMMAND`` reaches the engine named in
``TABLE_ADDRESS`` only while ``engine_drained`` is high for it. The register
file then sends one ``cfg_valid`` pulse from a register, with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` taken from ``TABLE_ADDRESS`` and the two data
registers, and waits for that engine's ``cfg_done``. A read stores
``cfg_rdata`` in ``TABLE_DATA_LOW`` and ``TABLE_DATA_HIGH``. Any other write to
``TABLE_COMMAND``, including values other than 1 and 2, and an access that the
engine answers with ``cfg_refused`` give status 0x01. In the cycle after the
command, the addressed register is read back straight into the response FIFO,
so a write returns the value after the write. Counter increments go on during
a command, and a counter read returns its value in that cycle.

``STATUS`` bits 31:24 (``REVISION``) come from eight ``revision_bit``
instances in the register file, each a tie-high and a tie-low with the bit on
the tie-low, read through the same read mux as the other fields. They read
``0x00`` in the base layers, and a metal-only change sets a bit by moving its
one connection to the tie-high beside it.

Crossing FIFOs
--------------

Both FIFOs are of the token-ring form of Chelcea and Nowick ("Mixed-Clock
FIFO", in Bridging the Gap between Asynchronous Design and Designers, the part
on mixed-clock FIFOs). A put token and a get token circle the cells. The cell
that holds the put token takes the next word, and the cell that holds the get
token gives the head word. The data validity controller of that design is an
SR latch per cell. Here every cell holds two phase flip-flops instead, one on
each side. A put toggles the put phase and a get toggles the get phase, so the
cell is full while the two phases differ. Each side sees the other's phase
through a three-stage synchronizer (``sync_cell``), the depth that the same
document's table of mean time between failures (the part on metastability)
gives years for, against days for two stages.

The full detector is the put side's view of the cell under the put token, and
the empty detector the get side's view of the cell under the get token. A
side's view of the other's phase can only be late, so the put side may see a
cell as full for a few cycles after it was emptied, and the get side sees a
new word a few cycles after it was written, never early. The word register of
each cell is written through its own clock gate on the put clock and is
stable from the put until the get side has freed the cell. The get side
selects the head word with its token and captures it in its own register.

.. list-table:: FIFO sizes and latencies
   :header-rows: 1
   :widths: 28 36 36

   * -
     - Command FIFO
     - Response FIFO
   * - Put side, get side
     - ``ring_clk``, ``clk``
     - ``clk``, ``ring_clk``
   * - Word
     - 41 bits: write flag, address, data
     - 34 bits: status, data
   * - Cells
     - 2
     - 2
   * - Put to word seen on the get side
     - 4 or 5 ``clk`` edges
     - 4 or 5 ``ring_clk`` edges
   * - Get to cell seen free on the put side
     - 3 or 4 ``ring_clk`` edges
     - 3 or 4 ``clk`` edges

Only one command is in flight at a time, so neither FIFO ever holds more than
one word. Two cells are the smallest ring in which the tokens move.

The get side sees a put one edge later than a three-stage synchronizer alone
would give, because its view of the put phase passes one more register. This
is what makes a put side reset safe, as described below.

Latency
~~~~~~~

A register read takes 9 ``ring_clk`` cycles from the edge that samples the
command's last byte to the edge that drives the first response byte, and 8 to
10 cycles over the clock phases and synchronizer outcomes of the unit bench.

.. list-table:: A register read, in ``ring_clk`` edges after the last byte
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step
   * - 1
     - The idle cycle after the frame is sampled, and the last byte enters the
       data register
   * - 2
     - The frame is checked and the sender asks to put the command
   * - 3
     - The command word is put into the command FIFO
   * - 3 to 5
     - The core takes the word on the fifth ``clk`` edge after the put,
       carries it out on the sixth and puts the response on the seventh (one
       edge later when a synchronizer resolves late), about 51 ns in all
   * - 5 to 8
     - The response phase passes the synchronizer and the extra register
   * - 9
     - The response is loaded into the shift register and its first byte
       drives ``ring_out``

A table command adds the engine's time from ``cfg_valid`` to ``cfg_done``.
The interface requires the response within 32 ``ring_clk`` cycles, which
leaves about 20 cycles (110 ``clk`` cycles) for the engine. The first command
after a ring reset also waits for the crossing to open (below), which added
up to 7 cycles in the unit bench.

Resets
------

Each side of each FIFO is reset asynchronously by its own domain's reset. The
other domain's reset reaches it through ``crossing_reset`` as a synchronous
clear, on assertion and on release, by a four-phase handshake. The
handshake is shared by the two FIFOs, so both sides of one domain clear and
open together.

.. list-table:: Handshake registers, one set in each domain
   :header-rows: 1
   :widths: 22 18 60

   * - Register
     - After reset
     - Meaning
   * - request
     - 1
     - This domain was reset and asks the other side to clear. Falls when
       the other side's acknowledge is seen.
   * - acknowledge
     - 0
     - A copy of the other domain's request as seen through the
       synchronizer. It rises on the edge of the first clear.
   * - settled
     - 0
     - This side's own handshake is over, with its request down and the
       other side's acknowledge fallen again.

A side clears its FIFO halves (tokens to the first cell, phases to 0) on every
edge where it sees the other domain's request. A side is open, and may put
or get, when it is settled and sees no request from the other domain. While
closed, its full and empty detectors are masked. A core reset, for example,
runs as follows:

#. ``rst_n`` falls. The core halves, the register file and the core request
   (now 1) are reset at once.
#. Three or four ``ring_clk`` edges later the ring side sees the request. From
   that edge it clears its halves on every edge, answers every command with
   status 0x01 by itself, and raises its acknowledge.
#. The core reset is released. The core sees the acknowledge on the third
   ``clk`` edge after the release and drops its request on the next one.
#. The ring side sees the request fall, stops clearing and opens. Its
   acknowledge falls.
#. The core sees the acknowledge fall and opens.

The ring side therefore answers not ready from about 3 ``ring_clk`` cycles
after ``rst_n`` falls until about 5 cycles after the core reset is released.
A ring reset runs the same way with the sides exchanged. The core side drops
the response of the command it is carrying out, and the ring side, once
released, takes a frame from the first edge and holds the command until the
crossing opens, on about the eighth ``ring_clk`` edge after the release. The
handshake does not rely on the minimum reset pulse. A reset glitch far shorter
than a clock period still holds its request until the other side has cleared.

A reset changes the reset side's phases at once, and the live side sees that
change through its synchronizers, where it could make an emptied cell look
full. The live side sees the request through a synchronizer of the same
depth, and its view of the put phase has one extra register, so it is closed
no later than the edge on which a cleared put phase arrives. The put side's
view of the get phase has no extra register. A get side reset can make a cell
look free there for a few cycles, and a word put in that time is lost with the
clear. That is the intended effect of the reset.

The reset side's own synchronizers reset to 0, so for three edges after its
release it sees neither a request nor an acknowledge from the other side. It
is closed then in any case, because its own request is still up.

Reset control
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Output
     - Clock
     - Behaviour
   * - ``core_rst_n``
     - ``clk``
     - Asserted at once and released on the third ``clk`` edge after
       ``rst_n`` rises, by ``reset_sync``
   * - ``engine_rst_n``
     - ``clk``
     - A register after ``core_rst_n``, asserted with it and released one
       ``clk`` edge later
   * - ``ring_side_rst_n``
     - ``ring_clk``
     - Asserted at once and released on the third ``ring_clk`` edge after
       ``ring_rst_n`` rises, by ``reset_sync``

In test mode every output follows its pin directly.

Timing
------

The paths into the first stage of every synchronizer and the word paths from
a cell to the capture register on the other side are asynchronous. A word is
captured no earlier than the fifth edge of the capturing clock after the put,
so a maximum delay of one period of the capturing clock on the word paths
leaves ample margin. The synchronizer inputs are single flip-flop outputs
(request, acknowledge and the phases), never logic.

Verification
------------

The unit bench (``tests/ring``) runs ``reset_control`` and ``ring_node`` on
7.30 ns and 40 ns clocks with up to 0.3 ns and 2 ns of jitter on each half
period, against stand-in engines and a model of the counters. It covers
register reads and writes, bad commands, ignored frames at every point of a
pending response, counter reads under traffic and a counter wrap, table
writes and reads, not-ready answers for a core in reset, an engine not
drained, other command values and a refusing engine, and repeated resets of
each domain alone in mid-traffic with a command in the first cycle after each
reset ends. It runs twice: once with ``sync_cell`` as written, and once with a
bench model in which a synchronizer takes a new value one edge late at
random, as a metastable first stage may.

.. list-table:: Unit bench results (``tests/ring/run.sh`` with seeds 1 to 8)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sync_cell``
     - Late capture model
   * - Runs passed
     - 8 of 8
     - 8 of 8
   * - Read latency, ring cycles
     - 8 to 9
     - 8 to 10
   * - First read after a ring reset, ring cycles
     - 12 to 13
     - 13 to 16

Thirteen changed copies of the RTL were run through the same bench (seeds 1 to
3, both builds). Twelve were caught: a receiver that does not ignore frames or
takes a write of the wrong length, a register file that keeps a response met
by a ring reset, ignores ``engine_drained`` or shows the event number without
a seal, a sender that waits on through a core reset, a core side that opens
before the handshake ends or stays open while clearing, a put or a get side
that does not clear, a counter that counts 1 for 2 and 3, and a get side
without the extra phase register. The last two of these kinds (the core side
open while clearing and the missing phase register) are caught only with the
late capture model. One change was not caught: a ring side that stays open
while the core is in reset. The sender gives the core reset priority over the
FIFO flags, so that change has no effect at the ports.

``run.sh`` simulates in two states only. A four-state run of the same bench
(seeds 1 to 3, started by hand and not part of ``run.sh``) also passed, with no
unknown value on the node's outputs once the resets had acted, and it caught
a response shift register left without its reset. There is no gate-level or
scan run. The crossing structure itself (one foreign signal per synchronizer,
words qualified by a synchronized phase) is left to the crossing check of the
sign-off, which was not run on this unit.
