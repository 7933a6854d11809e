.. =====================================================================
.. integration.rst
.. Notes for placing Horehound-PIT in a chip
.. =====================================================================

=========================
Horehound-PIT integration
=========================

1. Hand-off views
=================

The block is delivered as a hard macro ``pit_top`` with six hardened
``pit_lane`` partitions inside it. The table below lists the hand-off
views and the make target that builds each from a clean checkout. The
views of ``pit_top`` itself (its LEF and Liberty) are not built yet.

.. table:: Hand-off views

   ====================  ======================  ==============================================
   View                  Target                  Contents
   ====================  ======================  ==============================================
   GDS                   ``make top-gds``        ``pit_top`` with the six lanes merged
   LEF, Liberty          ``make lane-route``     abstract and SS, TT and FF timing views of
                                                 ``pit_lane``
   netlist               both targets            final Verilog netlists of both levels
   SPEF                  sign-off runs           extracted parasitics of both levels
   SDC                   in ``constraints/``     constraints of each mode (``func``,
                                                 ``shift``, ``mbist``) and level
   scan definitions      both targets            the chain list of each level, in shift order
   ====================  ======================  ==============================================

Figures that depend on the macros' timing rest on their typical-only view
with a 10% derate, and are estimates. The kit has no layout of the
``fakeram_256x64`` macro, so it stands in the GDS as an empty cell with
its abstract's pins, and the chip's own macro layout must replace it.
The scan definitions are written by the flow as ``pit_lane.scan`` and
``pit_top.scan`` beside each level's final database.

2. Clocks and resets
====================

``core_clk``, ``apb_pclk``, ``jtag_tck`` and ``scan_clk`` are
asynchronous to each other and need no phase relation. ``scan_clk`` may
stay stopped in functional use. Each reset may be asserted at any time.
The minimum reset lengths of the interface specification, section 8.2,
must be met with the named clocks running, except ``jtag_trst_n``, which
needs no clock.

The block holds no state across a core reset. The drive and host DMA
engines must be reset together with ``core_rst_n``, because open
commands are lost and get no status.

3. DMA obligations
==================

The block relies on the DMA fabric for the rules below. Each is stated
in the interface specification with its section.

* The host DMA sends each lane's runs in issue order, packed as in
  section 2.2.
* The drive DMA applies writes of one channel in the order it receives
  them, and sends old sectors of one channel in issue order.
* ``cmd_ack`` for a run is sent only once its writes are on the drive
  and its last beat, end of run or abort, has been taken (section 2.5).
* After an abort beat the drive DMA discards the run's missing sectors
  and still acknowledges the run (section 5).

4. Test
=======

In scan shift, ``test_mode`` is 1 and ``scan_clk`` drives every scanned
domain. The tester times all scan pins against ``scan_clk``. ``scan_en``
may change only between a rising edge of ``scan_clk`` and 4 ns after it
(40% of the 10 ns period), so that it is stable for 6 ns before the next
edge, and it must be 0 whenever ``test_mode`` is 0. Every
scan flop drives its chain from its inverting output, so each flop of a
chain inverts, and the lockup latches do not. A chain with an odd number
of flops therefore delivers its input inverted. The scan definitions
list the flops in shift order and leave the inverters out, so the
pattern tool takes each chain's polarity from that count. The TAP
stays on ``jtag_tck`` in every mode and is not scanned. Memory BIST is
started with the TAP instruction ``BIST_START`` on an idle block and read
with ``BIST_STATUS`` or over APB. A lane that fails can be fenced off with
``LANE_EN``, and the block then runs on the other lanes at their rate.

5. Power
========

The block is fed from bumps on a 50 um grid, VDD and VSS alternating in a
checkerboard, on M9 over the whole die. The grid was sized for the
power of all six lanes merging at full rate, with a static drop of at
most 2.4% at that power (plan section 6).
