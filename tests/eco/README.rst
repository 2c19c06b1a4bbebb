CLIPPED_RECORDS checks
======================

Release 1.4 adds the read-only counter ``CLIPPED_RECORDS`` at ring address
``0x18`` (interface, Registers). It counts the records sent on ``rec_out``
whose clipped status bit (bit 12 of beat 0) is set. Like ``RECORDS``, it counts
a record once, when beat 1 is taken, however long ``rec_out_ready`` holds
either beat back. It is 16 bits wide, cleared by the core reset and kept
through a ring reset. Release 1.4 made it as an ECO on the routed top of
release 1.3. The RTL, the reference model and the top's bench now hold it in
``rtl/``, ``model/`` and ``tb/``, so every layout of the top builds it.

Bench and model
---------------

The bench counts the records it receives with the clipped bit set, beside its
``RECORDS`` count, and clears that count at every core reset. The counter task
``check_counters`` reads the nine counters ``0x10`` to ``0x18``, so every run
compares ``CLIPPED_RECORDS`` at the points where it compares the other
counters, and the ``ring`` run reads all nine after each reset. The ``ring``
run reads the unknown address ``0x19``, which was ``0x18`` up to release 1.3.
The counter added no run. The reference model has ``CLIPPED_RECORDS`` among
its counters, and ``test_event_rules`` and ``test_bank_overflow`` assert it.

The new checks sit at the end of three existing runs:

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Run
     - When
     - Read
     - Expected
   * - ``stall``
     - Beat 0 of a clipped record has waited 300 cycles on ``rec_out``
     - ``RECORDS``, ``CLIPPED_RECORDS``
     - Without the record
   * - ``stall``
     - Beat 0 has just been taken and beat 1 is held back
     - ``RECORDS``, ``CLIPPED_RECORDS``
     - Without the record
   * - ``stall``
     - Beat 1 is still held back, 300 or more cycles after beat 0 was taken
     - ``RECORDS``, ``CLIPPED_RECORDS``
     - Without the record
   * - ``stall``
     - Beat 1 has been taken, and the read starts after it
     - ``RECORDS``, ``CLIPPED_RECORDS``
     - With the record
   * - ``stall``
     - Every record of event 11 is out
     - All counters
     - Bench counts, and 3 clipped records in event 11
   * - ``core_reset``
     - After event 67, whose three records include two clipped ones
     - All counters
     - Bench counts, 2 or more clipped
   * - ``core_reset``
     - After a third core reset, with no traffic
     - ``CLIPPED_RECORDS``, then all counters
     - 0
   * - ``ring_reset``
     - After event 30, whose three records include two clipped ones, which
       follows the ring start rounds
     - All counters
     - Bench counts, 2 or more clipped
   * - ``ring_reset``
     - After a ring reset alone, held for five ring cycles
     - ``CLIPPED_RECORDS``, then all counters
     - The count from before the reset

In ``stall`` the five descriptors of event 11 (8 hits in every bank) read
``start 0, count 4``, ``start 6, count 4``, ``start 0, count 8``,
``start 5, count 10`` and ``start 9, count 3``, so records 1, 3 and 4 are
clipped and record 4 is empty as well. The bench holds ``rec_out_ready`` low and
lets the records through one beat at a time, which means each read knows
exactly which beats have been taken. The held record is record 1. In the run
with seed 1, beat 1 was held back for 481 cycles, while the two reads in the
hold took 179 cycles. The run fails if the hold is not longer than both 200
cycles and those two reads.

Running
-------

.. code-block:: sh

   make ci-wrong-counters
   bash tests/eco/run_wrong_counters.sh

The script copies ``rtl/``, ``model/`` and ``tb/`` to
``build/wrong-counters/correct``, and once more for each of the four wrong
counters in ``tests/cases/eco/``, with that counter's patch applied to the
copy. It copies the checkout as it stands, uncommitted edits included. A patch must apply exactly (``--fuzz=0``), so that a wrong counter never
lands beside the line it was written for. The file list is that of
``designs/roif_top.json``, with every ``rtl/`` and ``tb/`` file taken from the
copy. The runs ``stall``, ``core_reset``, ``ring_reset`` and ``ring`` use the
plusargs that the design file gives them, four simulations at a time. The
simulator command is ``$(SIM)`` of ``tools/tools.mk`` (Tools), and the
environment variable ``SIM`` overrides it. ``RUN_SECONDS`` sets the time-out
of one run (120 s by default). The model's self-test and case check also run
on the correct copy. The table is printed and written to
``build/wrong-counters/results.txt``. CI runs it as ``make ci-wrong-counters``,
right after the bench checks of sign-off.

A run passes only if it exits 0 and ends with ``BENCH PASS``. It fails when the
log holds a ``BENCH FAIL`` line, and any other ending is an error. Each wrong
counter must fail the run that is meant to catch it:

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Wrong counter
     - Change
     - Must fail
   * - ``wrong_counter_beat0``
     - Counts a clipped record when its beat 0 is taken
     - ``stall``
   * - ``wrong_counter_stall_cycles``
     - Also counts every cycle in which a beat of a clipped record waits at
       ``rec_out``
     - ``stall``
   * - ``wrong_counter_ring_reset``
     - Cleared by the ring reset as well as the core reset
     - ``ring_reset``
   * - ``wrong_counter_core_reset``
     - Cleared only while the ring reset pin is low as well
     - ``core_reset``

The script exits 1 when the correct copy fails a run or the model check, or
when a wrong counter passes the run that must catch it. It exits 2 when
something could not be run (a missing tool, file or patch, a patch that does
not apply, a crash, a time-out or a log without a verdict).

Both exits were seen on the merged sources, each from a temporary copy of the
tree: a missing ``wrong_counter_ring_reset.patch`` (exit 2 before any run), the
beat 0 patch with one context line changed (``Hunk #1 FAILED at 79``, exit 2),
a simulator command that does not exist (exit 2), and ``ring`` named as the
run that must catch the beat 0 counter (exit 1). The runner of release 1.4,
which applied the ECO's patches first, was also seen to fail on a bench
without the new checks, on a wrong counter with no change, on a model that
counts stale records, on a simulator that exits 1 with no output and on a
0.3 s time-out.

Results
-------

Run on 2026-12-22 at 21:08 UTC with ``make ci-wrong-counters``, on an export
of commit 1e6cc24 with this runner and its cases in place. It took 6 s on four
processes, and each run took two seconds or less. The model check passed on
the correct copy.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Copy
     - ``stall``
     - ``core_reset``
     - ``ring_reset``
     - ``ring``
   * - correct
     - pass
     - pass
     - pass
     - pass
   * - ``wrong_counter_beat0``
     - FAIL
     - pass
     - pass
     - pass
   * - ``wrong_counter_stall_cycles``
     - FAIL
     - FAIL
     - FAIL
     - pass
   * - ``wrong_counter_ring_reset``
     - pass
     - pass
     - FAIL
     - pass
   * - ``wrong_counter_core_reset``
     - pass
     - FAIL
     - pass
     - pass

.. list-table:: First error of each failing run
   :header-rows: 1
   :widths: 28 14 58

   * - Copy
     - Run
     - First error
   * - ``wrong_counter_beat0``
     - ``stall``
     - ``cycle 20702: CLIPPED_RECORDS with beat 1 of a clipped record held
       back: ring answered status 00 data 00000002, wanted 00 00000001``
   * - ``wrong_counter_stall_cycles``
     - ``stall``
     - ``cycle 19940: CLIPPED_RECORDS: ring answered status 00 data
       00000004, wanted 00 00000001``
   * - ``wrong_counter_stall_cycles``
     - ``core_reset``
     - ``cycle 16231: CLIPPED_RECORDS: ring answered status 00 data
       00000003, wanted 00 00000001``
   * - ``wrong_counter_stall_cycles``
     - ``ring_reset``
     - ``cycle 16384: CLIPPED_RECORDS: ring answered status 00 data
       0000000a, wanted 00 00000005``
   * - ``wrong_counter_ring_reset``
     - ``ring_reset``
     - ``cycle 16384: CLIPPED_RECORDS: ring answered status 00 data
       00000002, wanted 00 00000005``
   * - ``wrong_counter_core_reset``
     - ``core_reset``
     - ``cycle 17365: CLIPPED_RECORDS after reset 3: ring answered status 00
       data 00000003, wanted 00 00000000``

The first errors are those of release 1.4's run on the patched sources,
cycle for cycle. The twelve runs of the design file were also run once on the
same copies, with seed 1, outside the script. The correct copy passed all
twelve.

* The counter that counts at beat 0 is caught only in ``stall``, by the two
  reads while beat 1 is held back. Both read 2 where 1 was wanted.
* The counter that also counts every cycle in which a clipped beat waits is
  caught by the first ``check_counters`` of ``stall``, because one of the 300
  stalled records is clipped. Every read of the new ``stall`` steps fails
  too, and the one with beat 0 waiting reads ``0x1aa``. It is
  also caught by the last ``check_counters`` of ``core_reset`` and by the one
  after the two ring resets in traffic in ``ring_reset``. Of the other runs,
  ``events``, both ``fresh`` runs and ``vectors`` catch it as well.
* The counter that the ring reset clears is caught only in ``ring_reset``, by
  the ``check_counters`` after the two ring resets in traffic (2 for 5), by
  the read after the ring reset alone (0 for 2) and by the last
  ``check_counters``.
* The counter that the core reset alone leaves alone (it is cleared only while
  ``ring_rst_n`` is low as well) is caught only in ``core_reset``, by the read
  after the third core reset (3 for 0) and by the ``check_counters`` after
  it.

Of the twelve runs, only ``stall`` catches the first, only ``ring_reset`` the
third and only ``core_reset`` the fourth.

Weaknesses
----------

* Only ``stall`` can tell a count at beat 1 from a count at beat 0, and it
  does so with the two reads in one hold.
* The step on the second ``clk`` edge after beat 1 is not checked to the
  edge. The read after beat 1 has its first byte sampled at least one ring
  cycle later, and the core takes the value later still, so a counter that
  steps a few edges late passes. No check shows that ``RECORDS`` and
  ``CLIPPED_RECORDS`` step on the same edge, because one read returns one
  register.
* The wrap at 65,535 is never reached. The bench compares the low 16 bits.
* A write to ``0x18`` is not checked for its bad command status.
* The ``ring`` run sends no clipped record, so ``0x18`` reads 0 there
  whatever the counter does.
