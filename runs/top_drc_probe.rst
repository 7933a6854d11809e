.. =====================================================================
.. top_drc_probe.rst
.. Probes of the top's M4.W.3 markers
.. =====================================================================

==========================
Top DRC markers on M4.W.3
==========================

Every sign-off of the top since ``c514ab1`` has failed rule M4.W.3 ("M4
vertical width may not be an even integer multiple of its minimum
width") with 2,796 to 2,848 markers, and ``scripts/check_sram_pins.py``
places every one on an M4 supply pin of an SRAM inside a lane. Three
probes decide whether the markers are the design's or the sign-off
command's.

1. The SRAM's cell in the GDS
=============================

KLayout's reader on the final GDS of both levels finds the cell
``fakeram_256x64`` with no shapes on any layer and no child cells, pins
included. The kit's SRAM has a LEF abstract and a typical Liberty view
only, and the GDS merge leaves its cell empty. doc/integration.rst
section 1 said the cell held the abstract's pins; it now says that the
cell is empty.

2. The SRAM's views at the top
==============================

``signoff help levels`` asks for a memory inside a hardened block to be
named at both levels. The top's ``[[macro]]`` for ``fakeram_256x64``
named the model alone. The probe configuration
``runs/probes/pit_top_sram_views.toml`` adds the kit's LEF and its
Liberty at every corner, the views that the configuration accepts for a
black box, and ran ``--only drc`` on the top layout of ``d19ed8f``.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4441 s
         fail rule/M4.W.3: 2848 of 'M4 vertical width may not be an even integer
              multiple of its minimum width' at (6.51, 96.72) in pit_top, ...
         note: the deck ran on 324 of the die's 1620 windows; --seed draws others

The markers stayed, one for one. The lane's own sign-off notes "black
boxes with no layout, taken as their LEF pins: fakeram_256x64", while
the top's draws no pins for the macros inside a partition, so the lanes'
via stacks onto those pins stand alone in the top's check.

3. Other windows
================

The deck checks a sample of windows. ``--seed`` draws others.

.. table:: DRC runs with other window draws

   ======================  =======  ===============  ==========================================
   Run                     Seed     Windows checked  Rules that mark (judged)
   ======================  =======  ===============  ==========================================
   lane, layout 31cc797    2        38 of 189        none (PASS)
   top, layout 91a2030     default  324 of 1,620     M4.W.3 only, 3,058 markers (whole run)
   top, layout 91a2030     2        324 of 1,620     M4.W.3 only, 2,984 markers (OPEN)
   top, layout 91a2030     3        324 of 1,620     had not finished at the time of writing
   ======================  =======  ===============  ==========================================

``scripts/check_sram_pins.py`` places all 3,058 markers of the whole run
and all 2,984 of seed 2 on SRAM supply pins inside the lanes. No other
rule is judged to mark in any draw that finished, so no marker is the
design's, and the ``tool:`` row in ``signoff/pending`` stands with these
probes in its reason. The run with seed 3 was started on the same
layout at the same time as seed 2 at fewer cores and was still running
when this record was written; its result is not part of it.
