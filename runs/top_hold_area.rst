.. =====================================================================
.. top_hold_area.rst
.. Hold-buffer area of the top and the two timers
.. =====================================================================

=====================
Top hold-buffer area
=====================

1. Starting point
=================

In the clean build of ``d19ed8f`` the hold buffers took 8.52% of the
top's cell area against the limit of under 8%. Counted by where each
string of hold buffers ends, from the stage DEFs:

.. table:: Hold buffers of the top at d19ed8f

   ================  ========  ==========  =========  ===============  ==============
   Stage             Buffers   Area (um2)  Share      Strings into SI  Strings into D
   ================  ========  ==========  =========  ===============  ==============
   clock tree        6,012     483.1       5.26%      1,186            2,870
   global route      6,085     488.9       5.23%      --               --
   routed ECO        11,817    825.1       8.52%      4,111            3,162
   ================  ========  ==========  =========  ===============  ==============

The routed ECO added 5,732 buffers, almost all single HB1xp67 cells on
scan inputs, because its 8 ps margin padded every shift hop that routing
had left between 0 and 8 ps. Of the strings at the clock tree, 2,733 end
on the D pins of the host and drive read slices, whose inputs count from
the registers' mean clock arrival while the slices' registers are
clocked 30 to 40 ps after it.

2. The two timers
=================

The flow's timer was run on the final top database with the sign-off's
own parasitics (``parasitics/FF.spef`` of the sign-off run). It gave the
sign-off's worst hold slack to 0.01 ps (+7.61 ps on
``u_dispatcher.u_run_table.slot_count[51]/SI``), so libraries,
constraints, derates and corners agree. With the router's own
extraction it read +8.44 ps on the same path. Over the 17,811 endpoints
within 30 ps of failing, the router's extraction reads hold better than
sign-off's by the figures below.

.. table:: Router's extraction less sign-off's, hold slack at FF

   ===============  =========  ========  =======  =======
   Endpoints        Number     Median    p99      Worst
   ===============  =========  ========  =======  =======
   scan inputs      14,209     +0.73 ps  +3.3 ps  +5.9 ps
   data inputs      3,133      +0.64 ps  +5.4 ps  +7.8 ps
   output ports     46         +3.6 ps   --       +8.5 ps
   ===============  =========  ========  =======  =======

Setting the kit's cut resistances, the coupling threshold and merge
resistance of the sign-off's extraction, the LEF's resistances or a
shallower context in the router's extraction left these figures as they
were. The two extractors differ, so the flow now takes the sign-off's
extraction for its last repair: the open tool extracts the routed ECO
database as the sign-off does (``flow/extract_rcx.tcl``), and a new hold
stage (``flow/hold_top.tcl``) reads those parasitics and repairs what is
under 1 ps, rerouting only the nets whose pins changed. The routed ECO
keeps 3 ps of margin on the router's extraction.

3. Scan order by clock leaf
===========================

The top's chains were stitched after global placement, before the tree
existed, and changed clock leaf at 10,963 of their hops. The clock-tree
stage now reorders each run of a chain between two lockup latches one
leaf at a time, keeping the flop ahead of each latch and keeping
synchroniser first stages off the run ends: 1,416 changes of leaf
remain.

4. Result
=========

The rebuilt top of ``91a2030``, at the same lane layout, gave the
figures below (the flow's own reports; the sign-off's are in the
README and ``top_signoff.rst``).

.. table:: Hold buffers of the top, before and after

   ================================  ===============  ===============
   Figure                            d19ed8f          91a2030
   ================================  ===============  ===============
   hold buffers after the tree       6,012 (5.26%)    4,887 (4.50%)
   hold buffers added by the ECO     5,732            1,381
   hold buffers, final               11,817           6,307
   hold-buffer area, final           825.1 um2        491.9 um2
   share of cell area, final         8.52%            5.29%
   worst hold, sign-off extraction   +7.6 ps (FF)     +6.8 ps (FF)
   worst setup, flow                 +16.1 ps (SS)    +1.4 ps (SS)
   ================================  ===============  ===============

The hold stage found no endpoint under 1 ps on the sign-off's
parasitics, so it changed nothing in this build. The delay cells that
repair may take were not narrowed to HB4xp67, which gives the most
delay per area, and the 2,700 or so strings at the slice inputs, now
30 to 45 ps over their need after routing, are left as they are. Both
are the next steps should the share grow.
