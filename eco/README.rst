ECO 1
=====

Release 1.4 adds the read-only register ``CLIPPED_RECORDS`` at ``0x18``
(Leafhopper-ROIF interface, Registers) as a functional ECO on the routed top of
release 1.3. ``rtl/``, ``model/`` and ``tb/`` stay as release 1.3 has them, so
that every target that builds release 1.3 still builds it byte for byte. The
change is kept here as patches for ``patch -p1`` from the project's root:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Contents
   * - ``rtl.patch``
     - The record output keeps the clipped bit of beat 0 and pulses
       ``record_clipped`` on the edge of ``record_done``. The register file
       counts the pulses in a sixteen-bit event counter at ``0x18``.
   * - ``model.patch``
     - The reference model counts clipped records.
   * - ``tb.patch``
     - The top's bench counts clipped records, reads ``CLIPPED_RECORDS`` with
       the other counters, and checks it in the ``stall``, ``core_reset`` and
       ``ring_reset`` runs (tests/eco/README.rst).

``make eco-src`` applies them in that order to a copy of ``rtl/``, ``model/``
and ``tb/`` under ``build/eco/src``, which ``designs/roif_top_eco.json`` names.
The engine's files are not touched, so its layout and views are release 1.3's.

The ECO is then made on the layout (flow/roif_top_eco, flow/top_eco.mk):

#. The patched RTL goes through the top's synthesis unchanged
   (``build/eco/synth``).
#. ``scripts/eco_patch.py`` compares that netlist with release 1.3's and
   writes the patch list. Registers keep their names, so the list holds the
   new registers with their cones, and for each kept register whose input
   changed, the term that makes the old input the new one.
#. ``1_patch`` puts the list into release 1.3's final top database with every
   start cell locked, connects the new clock pins to tree leaves, copies the
   ``RECORDS`` counter's gated tree for the new counter and stitches the new
   flops into chains 17 and 19.
#. ``2_route`` routes the changed nets incrementally and repairs on the
   extracted routes, adding cells only.
#. ``3_fill`` places fill again and saves the database under the top's final
   name, so the top's final report, GDS merge and hand-off read it unchanged.

``make eco`` builds it all, ``make signoff-eco`` signs it off with
``signoff/roif_top_eco.toml`` and ``make eco-checks`` runs the project's own
checks on it.
