.. =====================================================================
.. lane_macro_clock.rst
.. Clock arrival at the lane's SRAMs
.. =====================================================================

======================
Lane SRAM clock timing
======================

The plan clocks the lane's eight SRAMs about 40 ps before the
registers' mean arrival, so that their inputs meet hold with few
buffers. In the signed-off lane (layout of ``31cc797``) the four lower
SRAMs are 5 to 46 ps early, and of the upper ones two are 37 and 48 ps
late. Each SRAM's clock buffer stands beside the tree buffer whose input
it shares, so the long wire to an upper SRAM is driven by that small
buffer. Two changes to the clock-tree stage were tried on the same
placement, each through routing and the ECO (``make lane-views``), and a
third later (section "Third attempt").

.. table:: SRAM clock arrival against the registers' mean (SS, ahead is positive)

   ==========  =========  ==================  ==================
   SRAM        31cc797    buffer on the way   buffer on the root
   ==========  =========  ==================  ==================
   a0_lo       +44.8      +18.5               +36.9
   a0_hi       +16.3      +22.7               +31.2
   a1_lo       +5.2       +15.8               +44.1
   a1_hi       -37.2      +4.5                +34.8
   o0_lo       +46.1      +66.8               +94.7
   o0_hi       +32.7      +25.4               +69.2
   o1_lo       -3.1       +26.4               +28.8
   o1_hi       -47.8      -15.7               -1.4
   ==========  =========  ==================  ==================

"Buffer on the way" let the SRAM's buffer share a tree buffer's input
but stand 35% or 70% of the way to the SRAM. "Buffer on the root" also
offered the clock port's net, with the buffer 50% or 80% of the way, and
took it for six SRAMs. The table below gives the routed results.

.. table:: Routed lane, each attempt

   ===========================  ==========  ==================  ==================
   Figure                       31cc797     buffer on the way   buffer on the root
   ===========================  ==========  ==================  ==================
   registers' mean arrival, SS  205.0 ps    223.1 ps            283.0 ps
   setup, flow, SS              +16.8 ps    +9.3 ps             +0.7 ps
   hold, flow, FF               +3.3 ps     -7.0 ps             +10.2 ps
   hold-buffer share            4.30%       3.03%               5.04%
   hold strings into SRAM pins  92          --                  47
   ===========================  ==========  ==================  ==================

With the buffers on the way, the long wires loaded inner nets of the
tree, and the completion-stage registers came 15 ps later than the mean,
so ``cpl_in[61]`` missed hold by 7.0 ps; the ECO's repairs there did not
route and were put back. On the root, every register moved about 80 ps
later, setup fell to +0.7 ps, and the tree's new skew took more hold
buffers than the SRAMs saved. Neither was kept: the lane stays at the
layout of ``31cc797``, which signs off, and this item stays open.

Third attempt: a branch built by the tree
=========================================

The SRAMs' clock pins stayed on the clock net, each with a clock latency
of -40 ps, and the tree builder was asked to build those latencies as
skew (``-latency_as_skew``, a hook in tools/). It builds the early
branch itself, but only by delaying the registers, because the upper
SRAMs are the sinks farthest from the clock port. Nets of their own for
the SRAM columns, passed to the builder beside the clock net, were built
as separate trees and came out 114 to 116 ps late, and SRAMs simply left
on the net were balanced with the registers (-5 to +5 ps).

On the placement of ``31cc797`` the change routed clean with every SRAM
37 to 56 ps ahead (sign-off SS parasitics), no hold string into an SRAM
pin (92 before), a hold-buffer share of 3.75% and sign-off slack of
+23.0 ps setup and +10.3 ps hold. The registers' insertion delay rose
from 175.3 to 231.6 ps and the flow's setup fell to +0.9 ps. On the lane
of ``bc3fc56`` (32 run slots) the same change left 16 shorts after
detailed routing, so the ECO's extraction stopped with RCX-0577 and the
lane did not build. It was not taken.

The tree-stage figures in the first table overstate the lateness. Timed
after routing on sign-off's SS parasitics by flow/sram_arrival.tcl (run
at the lane's final stage, with ``SPEF_NAME`` naming a copy of
sign-off's ``parasitics/SS.spef``), the lane of ``31cc797``
clocks its SRAMs 9.1 to 57.6 ps ahead of the registers, and the lane of
``bc3fc56`` clocks them as below.

.. table:: Routed SRAM clock arrival, lane of bc3fc56 (SS, sign-off parasitics, ahead is positive)

   ==========  ==========
   SRAM        Arrival
   ==========  ==========
   a0_lo       +47.3
   a0_hi       +37.5
   a1_lo       +21.1
   a1_hi       -0.2
   o0_lo       +49.7
   o0_hi       +37.1
   o1_lo       +20.9
   o1_hi       -5.3
   ==========  ==========

The two upper SRAMs of the odd column stay level with the registers
instead of 40 ps ahead. Release 1.0 carried the 16-slot lane of
``31cc797``, whose upper SRAMs are 9.1 (``a1_hi``) and 11.9 ps
(``o1_hi``) ahead. The 32-slot tables came back in ``0103772``
(``runs/command_depth.rst``), and the lane of the release run of
``796f297`` is laid out as that of ``bc3fc56``: ``make
lane-sram-arrival`` on it, with the parasitics of that run's lane
sign-off, gives the table above to the tenth of a picosecond, so
``a1_hi`` is 0.2 ps and ``o1_hi`` 5.3 ps after the registers' mean of
184.6 ps. Their input hold is met by hold buffers within the 8% budget
(README), so the item stays in ``signoff/pending`` as a target that
three attempts have missed. The best figure of the attempts is the
third's, every SRAM 37 to 56 ps ahead on the placement of ``31cc797``,
which did not route on the 32-slot lane.
