.. =====================================================================
.. integration.rst
.. Notes for placing Horehound-PIT in a chip
.. =====================================================================

=========================
Horehound-PIT integration
=========================

Horehound-PIT is delivered as the hard macro ``pit_top``, 592.758 x
268.65 um in its LEF, with six hardened ``pit_lane`` partitions in a
row over a strip of top logic along the south edge. Its ports, formats,
registers and ordering rules are those of the interface specification.

1. Hand-off views
=================

``make handoff`` builds the views of both levels from a clean checkout
into ``build/handoff/pit_lane`` and ``build/handoff/pit_top``, with a
manifest (``build/handoff/manifest.tsv``) that gives each file's size,
SHA-256, the commit it was built from and whether the tree held
uncommitted changes. Each level's views are taken from its own final
layout (``build/pit_lane``, ``build/pit_top``). The top's netlist
instantiates ``pit_lane`` six times, so a flow that opens its hierarchy
also needs the lane's netlist and SPEF. The table below lists the
files of each level.

.. table:: Hand-off views

   ====================  ==============================  ==============================================
   View                  File                            Contents
   ====================  ==============================  ==============================================
   GDS                   ``LEVEL.gds``                   final layout, the top's with its six lanes
                                                         merged in, the SRAM cell empty (section 8)
   LEF                   ``LEVEL.lef``                   abstract, pins and obstructions
   Liberty               ``LEVEL_{slow,typical,fast}``   timing at SS, TT and FF, one session a corner,
                         ``.lib``                        from constraints without port delays or
                                                         driving cells
   netlist               ``LEVEL.v``                     final Verilog netlist
   SPEF                  ``LEVEL_{slow,typical,fast}``   the flow's extraction of the final layout, the
                         ``.spef``                       same parasitics in all three because the kit's
                                                         rules have one process corner
   SDC                   ``LEVEL_{func,shift,mbist}``    constraints of each mode as applied on the final
                         ``.sdc``                        layout, every port budget with its reference
   scan definitions      ``LEVEL.scan``,                 every chain element in shift order, and each
                         ``LEVEL_chains.tsv``            chain's length, lockup latches and polarity
   simulation logs       ``LEVEL_scan_shift.log``,       scan shift through every chain and the March
                         ``pit_top_bist.log``            C- run over the TAP, on the final netlists
   ====================  ==============================  ==============================================

Each SDC file stands alone. The project's constraints place every port
budget against the register clock pin nearest the mean clock arrival of
the built tree, which the sign-off command's SDC helper finds. The
hand-off files are written by the timer after it has read those
constraints on the final database with the hand-off SPEF at SS and FF
together, so each ``set_input_delay`` and ``set_output_delay`` carries
its number in ps and the chosen pin as ``-reference_pin``, and no file
sources anything. The pin is the one nearest the mean at both corners,
whereas sign-off, which times one corner a session, may take another pin
at each corner.

``make handoff-readback`` reads each mode's file back on the level's
netlist and SPEF at both corners, beside the mode's constraints read with
the helper, and requires the worst setup and hold slack at every port to
agree within 0.1 ps.

It also links each level's LEF and Liberty under an
empty wrapper and times its ports against the func constraints at SS and
FF, beside the level's netlist with its SPEF. The pins agree by name and
direction (1,688 at the lane, 4,168 at the top). The view puts each port
net's whole capacitance on the pin, so it reads setup slightly worse and
hold slightly better than the netlist. The largest differences at one
port are given in the table below (``build/handoff/readback/report.txt``,
``make handoff-readback`` on the hand-off of the lane of ``cf7b5d9`` and
the top of ``7b0ccfa``, ``runs/handoff_readback.txt``).

.. table:: View against netlist, largest difference at one port

   ============  ======  ==============================  ======================  ======================
   Level         Check   Port (SS, FF)                   SS                      FF
   ============  ======  ==============================  ======================  ======================
   ``pit_lane``  setup   ``cpl_in[95]``, ``scan_out[2]`` view 8.1 ps worse       view 5.5 ps worse
   ``pit_lane``  hold    ``cpl_in[470]``, ``drd_tdata``  view 5.2 ps better      view 4.7 ps worse
   ``pit_top``   setup   ``cpl_in[95]``                  view 8.4 ps worse       view 6.7 ps worse
   ``pit_top``   hold    ``cpl_in[95]``                  view 6.0 ps better      view 4.9 ps better
   ============  ======  ==============================  ======================  ======================

Hold at ``cpl_in`` should therefore be checked with the netlist and its
SPEF rather than with the view alone.

2. Clocks
=========

The four clocks are named after their ports and are asynchronous to each
other, so the chip needs no phase relation between them. Every crossing
inside the block goes through a synchroniser. The table below gives
each clock's period as ``constraints/pit_top_func.sdc`` and
``constraints/pit_top_shift.sdc`` state it, and the modes in which it
runs.

.. table:: Clocks

   ==============  ===========  ===================  ==============================================
   Clock           Period (ps)  Modes                Domain
   ==============  ===========  ===================  ==============================================
   ``core_clk``    943.0        func, mbist          lanes, dispatcher, switches, registers, BIST
   ``apb_pclk``    10000.0      func, mbist          APB side of the register crossing
   ``jtag_tck``    40000.0      func, shift, mbist   TAP, never in a scan chain
   ``scan_clk``    10000.0      shift                put on the core and APB clock roots by
                                                     ``test_mode``
   ==============  ===========  ===================  ==============================================

Every clock carries 28 ps setup and 8 ps hold uncertainty in every
mode, with derates of 0.95 and 1.05 on cells and nets, and 0.90 and 1.10
on the SRAM (``constraints/pit_top_ports.sdc``). In func and mbist
``scan_clk`` may be stopped. In shift ``core_clk`` and ``apb_pclk`` are
stopped and the core and APB registers form one domain on ``scan_clk``.
The clock muxes are plain AND-OR cells, so ``test_mode`` must change
only while the clocks are stopped.

The constraints set no clock latency. Each clock is defined at its port
and propagated through the block's own tree, and every port budget
counts from the mean arrival of the block's registers on that clock.
The logic outside must therefore be clocked as if at that mean arrival,
which means that the chip's tree reaches the block's clock ports earlier
than the neighbouring registers by the block's insertion delay. The
hand-off Liberty carries that insertion as clock-tree-path arcs. The
table below gives them for a rising edge at 0 ps input transition
(``pit_top_slow.lib``, ``pit_top_fast.lib``, hand-off of the top of ``7b0ccfa``).

.. table:: Insertion delay at the top's clock ports

   ==============  ======================  ======================
   Clock port      SS, min to max (ps)     FF, min to max (ps)
   ==============  ======================  ======================
   ``core_clk``    304.3 to 449.8          202.5 to 268.3
   ``apb_pclk``    60.1 to 95.8            36.7 to 52.4
   ``jtag_tck``    114.5 to 118.7          64.2 to 66.7
   ``scan_clk``    359.5 to 506.3          230.5 to 297.0
   ==============  ======================  ======================

No run record states the mean register arrival of the handed-off top.

3. Resets
=========

Each clock domain has its own active-low reset, and each may be
asserted at any time without a clock. The table below restates the
minimum lengths of the interface specification, section 8.2, which
covers each synchroniser and every pipeline and handshake that the
reset clears.

.. table:: Resets

   ================  ===================================  ===================================================
   Reset             Synchroniser                         Minimum low time
   ================  ===================================  ===================================================
   ``core_rst_n``    two stages on ``core_clk``, output   50 ns with ``core_clk`` and ``apb_pclk`` running
                     falls with the pin and rises on      (47 core cycles and 5 APB cycles)
                     the second edge after release, and
                     two ``apb_pclk`` stages carry it to
                     the APB side
   ``apb_presetn``   two stages on ``apb_pclk``, as       50 ns with ``apb_pclk`` and ``core_clk`` running
                     above
   ``jtag_trst_n``   none, clears the TAP                 10 ns, with ``jtag_tck`` running or stopped
                     asynchronously
   ================  ===================================  ===================================================

The synchronisers are built of asynchronous-reset flops and stay out of
the scan chains. Every other register resets synchronously on a
synchroniser's output, and the lanes receive the synchronised core
reset. In ``test_mode`` both synchronisers are bypassed and the tester
drives the resets directly (section 4).

The chip must meet each minimum length with the named clocks running
and must reset the host and drive DMA engines together with
``core_rst_n``, because the block holds no command across a core reset
and open commands get no status. An access in the first cycle after a
reset ends is accepted. An APB access that starts within three
``apb_pclk`` cycles after ``core_rst_n`` rises can still end with
``apb_pslverr`` (interface specification, section 2.7). The completion
bus is not reset, so ``cpl_out`` is known six cycles after ``core_clk``
starts.

4. Ports
========

4.1 Timing
----------

The port budgets are set in ``constraints/pit_top_ports.sdc``, which
each mode's SDC sources. Each budget is the share of the period spent
outside the block, given as a maximum input or output delay with a
minimum of 0 ps, against the mean register arrival of section 2. Every
input is driven by ``BUFx4_ASAP7_75t_R`` (pin Y) and every output is
loaded with 2.0 fF. The table below gives the figures of func and mbist
(``pit_top_func.sdc``, ``pit_top_mbist.sdc``).

.. table:: Port budgets, func and mbist

   ==========================================  ===========  ======================  ======================
   Ports                                       Clock        Input max (ps)          Output max (ps)
   ==========================================  ===========  ======================  ======================
   ``hst_``                                    core_clk     0.55 x 943 = 518.65     0.55 x 943 = 518.65
   ``dwr_``, ``drd_``, ``cmd_``                core_clk     0.40 x 943 = 377.2      0.40 x 943 = 377.2
   ``cpl_in``, ``cpl_out``                     core_clk     0.45 x 943 = 424.35     0.45 x 943 = 424.35
   ``apb_``                                    apb_pclk     5000.0                  5000.0
   ``jtag_tms``, ``jtag_tdi``                  jtag_tck     0.40 x 40000 = 16000
   ``jtag_tdo``, ``jtag_tdo_en``               jtag_tck                             0.20 x 40000 = 8000
   ``scan_en``, ``test_mode``, ``scan_in``     core_clk     0.40 x 943 = 377.2
   ``scan_clk`` (stopped)                      core_clk     0.40 x 943 = 377.2
   ``scan_out``                                core_clk                             0.05 x 943 = 47.15
   ==========================================  ===========  ======================  ======================

``jtag_tdo`` changes on the falling edge of ``jtag_tck``. Its 8000 ps
budget is the time before the next rising edge, which leaves the block
12000 ps from the falling edge. In func and mbist ``test_mode`` and
``scan_en`` are held at 0 by case analysis, so the rows of the scan
inputs only bound the block's own paths.

Outside shift nothing is meant to sample ``scan_out``. In func and
mbist the chip must not sample it on ``core_clk``. A chip that does
must leave the block at least 95% of the core period, which is at most
5% (47 ps) outside. The top meets that budget by 0.1 ps at SS, on the
path from the lockup latch ``u_lane5/scan_lockup_7`` to
``scan_out[5]``, and this is its thinnest setup margin (flat timing,
``runs/release_1.2.rst``). In shift the scan budgets of the shift table
below apply.

In shift (``pit_top_shift.sdc``) ``scan_clk`` times every port that
``core_clk`` and ``apb_pclk`` time in the other modes, with the same
shares of its 10000 ps period. The table below gives the result.

.. table:: Port budgets, shift

   ==========================================  ===========  ======================  ======================
   Ports                                       Clock        Input max (ps)          Output max (ps)
   ==========================================  ===========  ======================  ======================
   ``hst_``                                    scan_clk     5500                    5500
   ``dwr_``, ``drd_``, ``cmd_``                scan_clk     4000                    4000
   ``cpl_in``, ``cpl_out``                     scan_clk     4500                    4500
   ``apb_``                                    scan_clk     5000.0                  5000.0
   ``scan_en``, ``scan_in``, ``scan_out``      scan_clk     4000                    4000
   ``core_rst_n``, ``apb_presetn``             scan_clk     4000
   ``core_clk``, ``apb_pclk`` (stopped)        scan_clk     4000
   ``jtag_tms``, ``jtag_tdi``                  jtag_tck     16000
   ``jtag_tdo``, ``jtag_tdo_en``               jtag_tck                             8000
   ==========================================  ===========  ======================  ======================

Outside shift the reset pins are asynchronous. Inside the block each
reaches its synchronisers' clear pins within 943 ps and the rest of its
logic within 10000 ps, with no hold check. ``jtag_trst_n`` keeps that
treatment in shift.

4.2 Rules for the DMA fabric
----------------------------

The block relies on the DMA fabric for the rules below, each stated in
the interface specification with its section.

* The host DMA sends each lane's runs in issue order, packed as in
  section 2.2.
* The drive DMA applies writes of one channel in the order it receives
  them, and sends old sectors of one channel in issue order, the head
  sector of a run before its tail (section 2.4).
* ``cmd_ack`` for a run is sent only once its writes are on the drive
  and its last beat, end of run or abort, has been accepted
  (section 2.5).
* After an abort beat the drive DMA discards the run's missing sectors
  and still acknowledges the run (section 2.3).

5. Scan
=======

The scan flops are ASAP7 muxed scan flops (SDFH) with synchronous
resets. The top has six chains. Top chain ``j`` runs from
``scan_in[j]`` through a sixth of the top's own flops, placed under
``u_lane<j>``, and then through chains 0 to 7 of ``u_lane<j>`` in series
to ``scan_out[j]``. The TAP and both stages of each reset synchroniser
are not scanned. The table below gives the chains as
``build/handoff/pit_top/pit_top_chains.tsv`` lists them in the hand-off
of the top of ``7b0ccfa``.

.. table:: Top scan chains

   =======  ===========  ==========  ===============  ==========
   Chain    Length       Top flops   Lockup latches   Polarity
   =======  ===========  ==========  ===============  ==========
   0        7,376        2,551       1                true
   1        7,376        2,551       1                true
   2        7,376        2,551       1                true
   3        7,376        2,551       2                true
   4        7,376        2,551       1                true
   5        7,377        2,552       1                inverted
   =======  ===========  ==========  ===============  ==========

Each lane holds eight chains of 603 flops (chains 0 to 6) and 604
flops (chain 7), each ending on a lockup latch (``pit_lane_chains.tsv``).
A top chain therefore holds 4,825 lane flops.
The top's own lockup latches sit at each lane entry, and chain 3 has a
second one where it passes from the core domain to the APB domain. The
latches are transparent while the clock is low, add no shift cycle and
do not invert.

Every SDFH drives the chain from its inverting output (QN), so each flop
inverts its bit. A chain with an odd number of flops delivers its input
inverted, which is the polarity in the table. The ``.scan`` files list
the elements in shift order without the inverters.

A scan test is run as follows.

* ``test_mode`` is 1 for the whole test and changes only with the clocks
  stopped. It puts ``scan_clk`` on every scanned domain, bypasses the
  reset synchronisers and holds the SRAMs idle.
* ``scan_en`` is 1 to shift and 0 to capture. It may change only
  between a rising edge of ``scan_clk`` and 4 ns after it (the 40%
  input delay of the shift SDC), so that it is stable for 6 ns before
  the next edge, and it must be 0 whenever ``test_mode`` is 0.
* The TAP stays on ``jtag_tck`` and can be held in reset by
  ``jtag_trst_n``, as the shift simulation does.

The shift simulation of the final netlists loads every chain, captures
once and unloads, and passes on both levels (1,941 shift clock cycles on
the lane alone, 22,260 on the top, ``pit_lane_scan_shift.log`` and
``pit_top_scan_shift.log``, hand-off of the top of ``7b0ccfa``). At the
top a capture leaves 3,072 of the 44,257 flops unknown (512 of 4,825 in
the lane alone), so patterns must not expect a value from them.

6. Memory BIST
==============

Memory BIST runs March C- on all 48 SRAMs, with the six lanes in
parallel at core speed, in mbist mode (``test_mode`` and ``scan_en`` at
0). It is started only through the TAP and read through the TAP or over
APB. The table below lists the TAP instructions that it uses
(interface specification, section 3).

.. table:: TAP instructions for BIST

   ======  ================  ======  ==============================================
   Code    Name              DR      Use
   ======  ================  ======  ==============================================
   0x1     ``IDCODE``        32      captures 0x200A7001
   0x8     ``BIST_START``    1       Update-DR with bit 0 at 1 requests a start
   0x9     ``BIST_STATUS``   52      bit 0 running, 1 done, 2 refused, 3 pass,
                                     bit ``4 + 8l + m`` fail of macro ``m`` of lane ``l``
   ======  ================  ======  ==============================================

A start is accepted only while no command is open, the command queue is
empty and every lane is idle. Otherwise it sets the refused bit and has
no other effect. The steps below are those of the netlist BIST
simulation (``tests/checks.rst``, section 9).

1. Reset the TAP with ``jtag_trst_n`` or by TMS. ``IDCODE`` may be read
   to check the connection.
2. Check that ``STATUS`` (0x0C) shows no open command (bit 0 clear) and
   all six lanes idle (bits 13 to 8 set). After a reset ``BIST_STATUS``
   reads 0.
3. Load ``BIST_START`` and shift a 1 into its register. Within three
   ``jtag_tck`` cycles after Update-DR, ``BIST_STATUS`` shows running
   and not refused. From then until done, ``hst_tready`` and
   ``drd_tready`` stay low and the block takes no command beyond one
   presented in the first cycle of the run.
4. Read ``BIST_STATUS`` until done is set.
5. Read ``STATUS``, ``BIST_FAIL0`` (0x10) and ``BIST_FAIL1`` (0x14) over
   APB. They must agree with ``BIST_STATUS``.

Each lane's engine is busy for 2,562 core cycles, about 2.42 us at
943 ps (``pit_top_bist.log``, on the final netlists of the hand-off of the
top of ``7b0ccfa``). The table below gives the results of a passing run.

.. table:: Results of a passing run

   ======================  ===============================================
   Register                Value
   ======================  ===============================================
   ``BIST_STATUS``         done and pass set, running and refused clear,
                           every fail bit 0 (0x000000000000A in
                           ``pit_top_bist.log``, on its second read)
   ``STATUS``              bit 2 done and bit 4 pass set, bits 1 and 3
                           clear
   ``BIST_FAIL0``          0
   ``BIST_FAIL1``          0
   ======================  ===============================================

A set fail bit names the lane and macro as numbered in the interface
specification, section 6.2. Such a lane is fenced off by clearing its
bit in ``LANE_EN`` (0x08), and the block then runs on the other lanes at
their rate. A start requested during a core reset is held by the TAP
and decided after it (interface specification, section 6.1).

7. Power
========

The block is fed from bumps over the whole die on its M9 supply pins.
The IR analysis takes an array of 11 x 5 bumps on a 50 um pitch, the
first at (46.38, 34.32) um, each with a 20 um pad. VDD and VSS
alternate in a checkerboard, with VDD at the first bump, which gives 28
VDD and 27 VSS bumps. Each pad feeds every M9 strap of its net under it
at points 2 um apart, 1,232 points on VDD and 1,188 on VSS.
``scripts/bump_sources.py`` writes these points from the routed top
into ``signoff/pit_top.bumps.toml`` (``make bumps``). The chip's bumps
must match this array for the IR figures below to hold.

Power is taken at SS (0.63 V, 100 C) over the merged phase of the
testbench run ``workload``, in which all six lanes merge one-sector runs
at full rate. The window runs from 14,984 ns to 21,730 ns (6,746 ns),
between the testbench's ``merged_power_from_ns`` and
``merged_power_to_ns`` figures, which bound the merged one-sector phase
of two-run commands while all six lanes are busy. The specification's IR limit is 3% per rail at 1.25
times that power, which is 2.4% at it, shared as 2.0% for the top grid
and 0.4% for each lane (block specification, section 6). The "lane run"
and the "top run" are the sign-offs of the lane of ``cf7b5d9`` and the
top of ``7b0ccfa`` (``runs/pit_lane_signoff.txt``,
``runs/pit_top_signoff.txt``). The table below gives the figures.

.. table:: Power and static IR drop

   ===========================  ================================  ===========  ==========
   Figure                       Value                             Limit        Run
   ===========================  ================================  ===========  ==========
   lane power, merged phase     69.8 mW                                        lane run
   block power, merged phase    447.6 mW, 418.9 mW of it in the                top run
                                six lanes at 69.8 mW each
   lane IR drop                 0.3998% VDD, 0.365% VSS           0.4%         lane run
   top IR drop                  1.51% VDD, 1.63% VSS, bumps to    2.0%         top run
                                lane pins
   ===========================  ================================  ===========  ==========

The lanes' timing views carry no power, so the top counts each lane
with the lane run's figure (``signoff/pit_top.lane_power.toml``). The
drops of the two levels add, so the worst rail drops 1.99% at the
merged phase's power and 2.49% at 1.25 times it. The power figures rest
on the SRAM's typical-only Liberty view and are estimates. The block
specification, section 6, estimated 300 mW.

8. SRAM layout
==============

Each lane contains eight ``fakeram_256x64`` SRAMs of the ASAP7 kit, 48
in all, as the instance ``u_macro`` in each wrapper ``u_buf_a0_lo`` to
``u_buf_o1_hi`` (interface specification, section 6.2). The kit has no
layout of this macro, only a LEF abstract and a typical Liberty view.
In the GDS of both levels its cell ``fakeram_256x64`` is empty, with no
shapes on any layer and no child cells, pins included (read with
KLayout from both levels' final GDS, ``runs/top_drc_probe.rst``). The
chip must replace that cell with the SRAM's real layout, under the same
name and with its origin at the LEF's origin, before its own DRC and
LVS. The lane's sign-off took the macro as a black box with its LEF
pins.

The kit's LEF gives the macro as 16.72 x 42.0 um, class BLOCK, with its
origin at the lower left corner. Every pin is on M4. The signal pins lie
along the west long edge (x = 0 to 0.024 um), and the supply pins run
across the macro's width. The table below gives their places in the
macro's own coordinates.

.. table:: SRAM pins in the LEF

   ==============================  ==============================================
   Pins                            Place (um)
   ==============================  ==============================================
   ``rd_out[63:0]``                west edge, y = 0.048 to 18.216
   ``wd_in[63:0]``                 west edge, y = 19.104 to 37.272
   ``addr_in[7:0]``                west edge, y = 38.16 to 40.2
   ``we_in``, ``ce_in``, ``clk``   west edge, y = 41.088 to 41.688
   ``VDD``, ``VSS``                55 stripes each, x = 0.048 to 16.672,
                                   alternating over y = 0 to 41.952
   obstructions                    M1 to M4 over the whole macro
   ==============================  ==============================================

In the lane the macros stand in two columns of four along the west and
east edges, the west column mirrored, so that every signal pin row faces
the centre. The lane's M5 straps land on the M4 supply pins through via
stacks whose M4 enclosures merge with those pins. Without the pins drawn
each enclosure stands alone, which is the cause of the top's M4.W.3
markers (section 9). The real layout must carry the supply pins where
the LEF puts them.

9. Limitations and open items
=============================

The block is not signed off. The lanes of both grades give SIGNOFF PASS
in all three modes. Both tops' runs give SIGNOFF OPEN: 28 checks pass
and only ``drc`` is open, on the ``tool:`` row below.

The table below lists each open row of ``signoff/pending``.

.. table:: Open sign-off items

   ==================================  ===============================================================
   Item                                Figure and reason
   ==================================  ===============================================================
   ``pit_top:drc:rule/M4.W.3``,        M4.W.3 markers in each top run, all on SRAM supply pins. The
   ``pit_top_1150:drc:rule/M4.W.3``    SRAM cells are empty (section 8). The lane's sign-off draws
                                       their LEF pins, the top's does not, so the lanes' M4 via
                                       enclosures on those pins stand alone, at a width that the rule
                                       forbids. Naming the SRAM's LEF and Liberty at the top changed
                                       nothing. This is a fault of the sign-off command, and
                                       ``scripts/check_sram_pins.py`` (``make checks-sram-pins``)
                                       places every marker on an SRAM supply pin. With the real SRAM
                                       layout merged the enclosures join the pins.
   ==================================  ===============================================================

The drive DMA bounds the merged rate (interface specification, section
2.4). The rate of one drive sector per 260 cycles per lane holds for
plain and merged sectors, for commands of one run as well as of
several, whose runs may differ in length, with one to six drives and
with lanes fenced off, since each drive's runs stay on its home lanes
or, with fewer lanes than drives, go to the lanes that the dispatcher
plans in rounds (interface specification, section 7), while the drive DMA's read
latency and acknowledgement latency add up to at most 700 core cycles
(660 ns). The read latency counts from
a run's ``cmd_run`` transfer to the first ``drd_tvalid`` of its old
sector, and the acknowledgement latency from the acceptance of the run's
last beat on ``dwr_`` to its ``cmd_ack_valid``. Commands of one run,
each merging one drive sector, set the bound. The block has 32 run
slots, one for each value of the 5-bit ``cmd_run_id``, and every run
holds one from its ``cmd_run`` transfer until it is acknowledged and its
last beat has been accepted on ``dwr_``. Each
such run also reads a whole old sector before its drive sector can
leave. With longer latencies the next run waits for a free slot and the
rate falls (``runs/command_depth.rst``: 283 cycles at a read latency of
900 and 333 at 1,200, each with an acknowledgement after 8). The
testbench holds the rate at 258 cycles at both ends of the bound's
split, read 692 with acknowledgement 8 and read 400 with acknowledgement
300.

Every figure that rests on the SRAM's typical-only timing view is an
estimate. Sign-off derates the SRAM by 10% each way, so setup and hold
slack on paths through the macros, the macros' clock arrival
(``make checks-sram-arrival``) and the power and IR figures of section
7 are estimates. The scan shift and BIST simulations run without delays, so
shift hold across the partitions rests on the sign-off's timing of the
shift mode.

10. The 1.15 GHz grade
======================

The grade is the same block closed at a core period of 869 ps
(1.15 GHz) instead of 943 ps: the same function, RTL and IDCODE, the
same outline, pins and pin places, lane places, supply grid and bump
array, and the same scan and BIST procedure (sections 5 and 6), at the
grade's clock. It is built by ``make
GRADE=1150`` and handed off by ``make GRADE=1150 handoff`` into
``build/handoff_1150``, with the same files as section 1 and a manifest
of its own (``build/handoff_1150/manifest.tsv``). Its top is the
grade's own layout. Its sign-off configurations are
``signoff/pit_lane_1150.toml`` and ``signoff/pit_top_1150.toml``.

10.1 Clocks
-----------

Only ``core_clk`` changes, to 869.0 ps in func and mbist
(``constraints/pit_top_1150_func.sdc``, ``pit_top_1150_mbist.sdc``).
``apb_pclk``, ``jtag_tck`` and ``scan_clk`` keep the periods of section
2, and the shift mode keeps its budgets. Uncertainty and derates are
those of section 2. The table below gives the insertion delays of the
grade's top as its hand-off Liberty states them, for a rising edge at
0 ps input transition (``pit_top_slow.lib``, ``pit_top_fast.lib`` in
``build/handoff_1150/pit_top``, built by ``make GRADE=1150 handoff`` on
the grade's top of ``29a3a6c``, ``runs/grade_1150.rst`` section 4).

.. table:: Insertion delay at the grade top's clock ports

   ==============  ======================  ======================
   Clock port      SS, min to max (ps)     FF, min to max (ps)
   ==============  ======================  ======================
   ``core_clk``    321.6 to 450.7          210.5 to 268.0
   ``apb_pclk``    91.3 to 123.6           55.2 to 70.5
   ``jtag_tck``    112.6 to 116.9          63.9 to 66.5
   ``scan_clk``    357.0 to 488.2          232.5 to 291.2
   ==============  ======================  ======================

The grade's core tree is about as deep as release 1.2's (section 2); the
chip clocks the block's ports earlier by that insertion, as there.

10.2 Port budgets
-----------------

The shares of section 4.1 hold; the table below gives them in ps at
869 ps (func and mbist). The shift budgets are those of section 4.1.

.. table:: Port budgets of the grade, func and mbist

   ==========================================  ===========  ======================  ======================
   Ports                                       Clock        Input max (ps)          Output max (ps)
   ==========================================  ===========  ======================  ======================
   ``hst_``                                    core_clk     0.55 x 869 = 477.95     0.55 x 869 = 477.95
   ``dwr_``, ``drd_``, ``cmd_``                core_clk     0.40 x 869 = 347.6      0.40 x 869 = 347.6
   ``cpl_in``, ``cpl_out``                     core_clk     0.45 x 869 = 391.05     0.45 x 869 = 391.05
   ``apb_``                                    apb_pclk     5000.0                  5000.0
   ``jtag_tms``, ``jtag_tdi``                  jtag_tck     0.40 x 40000 = 16000
   ``jtag_tdo``, ``jtag_tdo_en``               jtag_tck                             0.20 x 40000 = 8000
   ``scan_en``, ``test_mode``, ``scan_in``     core_clk     0.40 x 869 = 347.6
   ``scan_clk`` (stopped)                      core_clk     0.40 x 869 = 347.6
   ``scan_out``                                core_clk                             0.05 x 869 = 43.45
   ==========================================  ===========  ======================  ======================

In the grade each top chain reaches its ``scan_out`` port through an
AND gate with ``test_mode`` (``scan_out_gate_N``) and a buffer
(``scan_out_buffer_N``) beside the port. The
chains are those of section 5, ending in the lanes' lockup latches, so
in test mode ``scan_out`` changes half a ``scan_clk`` period after the
rising edge, as in release 1.2. Outside test ``test_mode`` is 0 and
``scan_out`` is held at 0, as the RTL ties it, so the chip sees no
functional path at the port: the +0.1 ps margin of section 4.1 does not
arise in the grade. ``test_mode`` is 1 for a whole scan test (section
5), so shift and capture see the chains as in release 1.2.

10.3 Power and IR drop
----------------------

Power is taken as in section 7, over the merged phase of the testbench
run ``workload`` at the grade's clock (13,825 to 20,041 ns), at SS,
from the grade's lane and top runs on the layouts of ``29a3a6c``
(``runs/pit_lane_1150_signoff.txt``, ``runs/pit_top_1150_signoff.txt``).
The limits are those of section 7.

.. table:: Power and static IR drop of the grade

   ===========================  ================================  ===========
   Figure                       Value                             Limit
   ===========================  ================================  ===========
   lane power, merged phase     73.0 mW
   block power, merged phase    467.5 mW, 438.1 mW of it in the
                                six lanes at 73.0 mW each
   lane IR drop                 0.346% VDD, 0.359% VSS            0.4%
   top IR drop                  1.58% VDD, 1.70% VSS, bumps to    2.0%
                                lane pins
   ===========================  ================================  ===========

The drops of the two levels add, so the worst rail drops 2.06% at the
merged phase's power and 2.58% at 1.25 times it, within 3%. The SRAM's
Liberty power, mostly its clock pin (1.345 pJ on each edge), was
26.1 mW of each lane's 73.8 mW in the release 1.3 run, and the 4 mW
allowance of each macro is 32.0 mW (block specification, section 9.5). The figures rest on the SRAM's
typical-only view and are estimates.

10.4 Views
----------

The grade's hand-off has the views of section 1 for both levels, built
from the grade's final databases. ``make GRADE=1150 handoff-readback``
read them back (``runs/handoff_readback_1150.txt``): the pins agree by
name and direction (1,688 at the lane, 4,168 at the top), each mode's
hand-off SDC gives every port's slack as the constraints do (largest
difference 0.0000 ps at both levels in all three modes), and the views
time each port within 1.2 ps of the netlist (lane ``scan_in[0]``, setup,
SS) and 3.8 ps at the top (``cpl_out[381]``, setup, SS) under the func
constraints. The lane's clock pin drives one buffer, so that the views'
lumped pin load does not move the lane's clock. The top's six ``scan_out`` ports are the exception there:
the view, written with the test pins free, times them, while the
netlist under the func constraints holds them at 0 through the scan
output gates. The read-back compares such held outputs under the shift
constraints instead, where view and netlist agree within 6.4 ps
(setup, SS, ``scan_out[5]``; the view is the more pessimistic). A chip
that times ``scan_out`` in func from the view sees a path that the
block holds constant; in shift both time it alike.

10.5 Spare cells
----------------

Each level of the grade holds spare-cell groups for metal-only ECOs,
placed beside the logic that they serve (block specification, section
9.4). The 1.06 GHz layouts hold none. The table below lists them; the
places are the groups' centres in each level's own coordinates, from
the detailed-placement logs of the grade's build.

.. table:: Spare-cell groups

   =====  ============  ===================  =====  ======  ===========================================
   Level  Group         Centre (um)          Cells  Ties    Serves
   =====  ============  ===================  =====  ======  ===========================================
   lane   ingress       (26.8, 60.2)         45     5       ``u_ingress``, ``u_crc_new``
   lane   old_data      (61.7, 64.7)         45     5       ``u_old_rx``, ``u_crc_old``
   lane   egress        (46.2, 92.5)         45     5       ``u_egress``, ``u_combine*``
   lane   control       (41.3, 32.2)         45     5       ``u_runs``, ``u_remap``, ``u_bist``
   lane   completion    (11.5, 17.0)         45     5       ``u_cpl_stage``
   top    dispatcher    (207.7, 28.6)        54     6       ``u_dispatcher``
   top    write_path    (280.0, 24.2)        54     6       ``u_write_switch``, write slices
   top    read_path     (381.9, 31.1)        54     6       ``u_read_switch``, read and old slices
   top    registers     (248.1, 44.4)        54     6       ``u_apb_bridge``, ``u_registers``,
                                                            ``u_bist_control``, ``u_tap``
   =====  ============  ===================  =====  ======  ===========================================

Each lane group holds 6 NAND2x1, 6 NOR2x1, 4 AND2x2, 3 OR2x2, 3 AO21x1,
3 AO22x1, 4 AO32x1, 2 OAI22x1, 2 AO221x1, 3 XOR2x2, 2 XNOR2x2 and 2
DFFHQNx1, all RVT; each top group 4 INVx1, 7 NAND2x1, 6 NOR2x1, 4 AND2x2,
3 OR2x2, 2 AND3x1, 2 AO21x1, 3 AO22x1, 4 AO32x1, 3 AO221x1, 2 AO222x2, 2
OAI22x1, 2 XOR2x2 and 4 DFFHQNx1. In all, the lane holds 225 cells of
24.9 um2 and the top 216 cells of 23.9 um2 of its own, and the six lanes
1,350 more. The cells are named ``spare_GROUP_N``; each input is tied
to a ``TIELOx1`` named ``spare_GROUP_tie_N`` on the net
``spare_GROUP_low_N``, which serves at most 24 inputs and stands at the
centre of its loads. Gates, ties and tie nets are dont_touch. The spare
flops take the clock net of the registers that their group serves and
are leaves of the clock tree, with D tied low and QN open, so a flop
added by an ECO sits on a balanced leaf.

A metal-only ECO on a routed level uses them as follows, in a scripted
stage like ``flow/eco_idcode_top.tcl``, on the level's final database:

1. Pick the spare of the needed function nearest the logic to change. A
   NAND2 or NOR2 with both inputs joined serves as an inverter, and an
   AND2 or OR2 as a buffer. A spare NOR2 whose inputs stay tied low
   gives a constant 1, and a tie gives a constant 0.
2. Disconnect the spare's inputs from its tie net and connect them, and
   its output, to the nets of the change, with ``odb``'s iterm
   ``disconnect`` and ``connect``. An OR gate added to the IDCODE
   capture of bit 29 (``u_tap.dr_shift[29]`` at (258.1, 49.4) um in the
   grade's top), for example, would take a spare OR2 of the
   ``registers`` group, such as ``spare_registers_4`` at (248.2, 43.2)
   um, about 15 um from that flop, and its constant from that group's
   tie net.
3. Start incremental global routing, destroy the wires of every net
   whose pins changed (``odb::dbWire_destroy``), end it and run detailed
   routing. No cell is added, moved or resized, so only the metal and
   via layers change.
4. Time the result as sign-off does, check that placement, pins and the
   clock tree are frozen (the ``[frozen]`` checks of an ECO's sign-off
   configuration), and stream the GDS.

A spare flop can also take a new register: its clock is already on the
served clock's tree, its D is freed from the tie, and its QN is open.
