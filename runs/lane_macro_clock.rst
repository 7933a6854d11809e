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
buffer. Three changes to the clock-tree stage were tried on the same
placement, each through routing and the ECO (``make lane-views``).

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
layout of ``31cc797``, which signs off, and this item stays open. A
branch of its own for the upper SRAMs, built with the tree rather than
hung on it afterwards, is the next attempt.
