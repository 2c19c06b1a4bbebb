ECO 2
=====

From release 1.8 on, the sources hold ECO 2's change and each release is a
new layout (README, Release 1.8), so nothing here is built, signed off or run
in CI any more. The files stay as release 1.7 used them and run at its commit, e7618b7:
these patches, the make includes in ``make/`` (which sat in ``flow/`` then),
``flow/roif_top_eco2``, ``designs/roif_top_eco2.json``,
``designs/roif_top_160_eco2.json``, ``signoff/roif_top_eco2*.toml``,
``tests/eco2`` with ``tests/cases/eco2``, and ``scripts/eco_connections.py``,
``scripts/def_splice.py``, ``scripts/eco_picture.py``,
``scripts/gds_compare.py`` and their tests. What follows describes release
1.7.

Release 1.7 makes two changes to ``STATUS`` as a metal-only change on the
routed top of release 1.6 (Leafhopper-ROIF interface, Registers): bit 6,
``RECORD_STALLED``, and ``REVISION`` at ``0x01``. ``rtl/``, ``model/`` and
``tb/`` stay as release 1.6 has them, so that every target that builds
release 1.6 still builds it byte for byte. The change is kept here as patches
for ``patch -p1`` from the project's root:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Contents
   * - ``rtl.patch``
     - The record output gives ``record_stalled``, ``valid_seen_q`` and not
       ``ready_q``, which the register file reads into ``STATUS`` bit 6.
       ``revision_bit`` takes a ``VALUE`` parameter that picks the tie-high or
       the tie-low, and bit 0 takes the tie-high.
   * - ``model.patch``
     - The reference model's ``REVISION`` is ``0x01`` and its ``STATUS``
       word takes the stall bit.
   * - ``tb.patch``
     - The top's bench wants ``REVISION`` at ``0x01`` in every ``STATUS``
       read and checks bit 6 in the ``stall``, ``core_reset`` and
       ``ring_reset`` runs (tests/eco2/README.rst).

``make eco2-src`` applies them in that order to a copy of ``rtl/``, ``model/``
and ``tb/`` under ``build/eco2/src``, which ``designs/roif_top_eco2.json`` and
``designs/roif_top_160_eco2.json`` name. The engine's files are not touched,
so its layout and views are release 1.6's.

The change is then made on the layout (flow/roif_top_eco2, flow/top_eco2.mk):

#. The patched RTL goes through the top's synthesis unchanged
   (``build/eco2/synth``).
#. ``scripts/eco_connections.py`` compares that netlist with release 1.6's.
   Registers, the engines and the ports keep their names, so it finds the
   revision tie whose load moved, and for each register input that still
   differs, the product of release 1.6's nets that the new logic ORs into
   it.
#. ``1_connect`` makes those connections in release 1.6's final top
   database with spare cells alone, and lists every net that gained or lost a
   pin.
#. ``2_route`` routes those nets alone, with every other wire held as a
   special net, and ``scripts/def_splice.py`` takes their wiring into the
   connected DEF.
#. ``3_final`` reads the spliced DEF, checks the router's rules and antennas,
   and saves the database under the top's final name, so that the top's
   final report, GDS merge and hand-off read it unchanged. Fill is release
   1.6's.

``make eco2`` builds it all, ``make signoff-eco2`` signs it off with
``signoff/roif_top_160_eco2.toml`` and ``signoff/roif_top_eco2.toml``, and
``make eco2-checks`` runs the project's own checks on it.
