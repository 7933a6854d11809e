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
``pit_lane`` partitions inside it. ``make handoff`` builds the views of
both levels from a clean checkout into ``build/handoff/pit_lane`` and
``build/handoff/pit_top``, with a manifest (``manifest.tsv``) that gives
each file's SHA-256, size and the commit it was built from. The table
below lists the files of each level.

.. table:: Hand-off views

   ====================  ==============================  ==============================================
   View                  File                            Contents
   ====================  ==============================  ==============================================
   GDS                   ``LEVEL.gds``                   the top with its six lanes merged
   LEF                   ``LEVEL.lef``                   abstract, pins and obstructions
   Liberty               ``LEVEL_{slow,typical,fast}``   timing at SS, TT and FF, one session a corner,
                         ``.lib``                        from constraints without driving cells
   netlist               ``LEVEL.v``                     final Verilog netlist
   SPEF                  ``LEVEL_{slow,typical,fast}``   the flow's extraction of the final layout; the
                         ``.spef``                       kit's rules have one process corner, so the
                                                         three are the same
   SDC                   ``LEVEL_{func,shift,mbist}``    constraints of each mode with the port budgets
                         ``.sdc``                        written in
   scan definitions      ``LEVEL.scan``,                 every chain element in shift order, and each
                         ``LEVEL_chains.tsv``            chain's length and polarity
   simulation logs       ``LEVEL_scan_shift.log``,       scan shift through every chain and the March
                         ``pit_top_bist.log``            C- run over the TAP, on the final netlists
   ====================  ==============================  ==============================================

``make handoff-readback`` links each level's LEF and Liberty under an
empty wrapper and times its ports against the func constraints at SS and
FF, beside the level's netlist with its SPEF. The pins agree by name and
direction, and the port slacks agree within 13.7 ps, the view always the
worse, because it puts each port net's whole capacitance on the pin. The
SDC files still source the sign-off command's helper for the port
budgets, which count from the mean clock arrival at the registers.

Figures that depend on the macros' timing rest on their typical-only view
with a 10% derate, and are estimates. The kit has no layout of the
``fakeram_256x64`` macro. Its cell in both levels' GDS is empty, with no
shapes at all, pins included (read with KLayout from the final GDS of
both levels), and the chip's own macro layout must replace it.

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
