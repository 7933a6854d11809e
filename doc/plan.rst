.. =====================================================================
.. plan.rst
.. Horehound-PIT specification, floorplan and clocking
.. =====================================================================

=================================
Horehound-PIT block specification
=================================

1. Design
=========

Horehound-PIT is the write path of a RAID-on-chip controller for drives
formatted with T10 Type 1 protection information. The host sends 520-byte
sectors (512 data bytes and 8 PI bytes). The block checks each host
sector, gathers eight of them into one 4096-byte drive sector, computes
the drive sector's guard from the eight chunk CRCs, and writes 4104-byte
sectors to a striped set of up to six drives. Where a write starts or ends
inside a drive sector, the old sector is read back, checked and merged.

The block is implemented in ASAP7 at 1.06 GHz (943 ps). It has six
identical lanes, each a hardened partition ``pit_lane`` with eight
``fakeram_256x64`` macros, and a top level ``pit_top``. The ports,
formats, registers and ordering rules are given in the interface
specification (doc/interface.rst). This document gives the structure,
the sizes and margins, the floorplan and the clocking.

1.1 Lane
--------

A lane takes one run at a time in ingress and one in egress, queues four
more ahead of ingress and holds up to three that have finished it. The
table below lists its units.

.. table:: Lane units

   ======================  ==============================================================
   Unit                    Function
   ======================  ==============================================================
   run queue               four descriptors ahead of ingress, per-run state for ingress
                           and egress
   ingress slicer          realigns the packed host stream, splits 512-byte chunks from
                           their PI, checks guard, reference tag and framing
   CRC engine, new         CRC-16 over 128 bits a cycle, one result per chunk
   CRC engine, old         the same over old sectors, with the old guard and reference
                           tag check
   combine and adjust      moves each chunk CRC to its place in the 4 KB sector by a
                           constant GF(2) matrix and XORs the eight into the drive guard
   reference-tag walk      virtual LBA of each host sector, physical LBA of each drive
                           sector
   egress formatter        reads the assembled sector ahead into a short queue, selects
                           new or old chunks and appends the drive PI
   buffers                 two assembling and two old-data buffers of 4 KB, two macros
                           each
   BIST engine             March C- on the lane's eight macros in parallel
   completion stage        one register stage of the 544-bit completion bus
   ======================  ==============================================================

1.2 Top
-------

The top holds the units that serve all lanes. The table below lists
them.

.. table:: Top units

   ======================  ==============================================================
   Unit                    Function
   ======================  ==============================================================
   host stream slices      one register slice per lane, placed under that lane
   dispatcher              command queue, stripe geometry, division of the strip number
                           by the drive count, run generation, lane choice, hazard table,
                           completion
   stream switches         6 x 6 drive write switch and 6 x 6 drive read switch, each
                           drive channel bound to one lane at a time in issue order
   registers               APB4 slave, four-phase crossing into the core domain
   TAP                     IEEE 1149.1 controller with IDCODE, BYPASS and two BIST
                           instructions
   BIST control            start, refusal, done and fail collection
   clock and reset         reset synchronisers and the ``scan_clk`` clock muxes
   ======================  ==============================================================

2. Sizes and margins
====================

2.1 Throughput
--------------

Eight host sectors are 8 x 520 = 4160 bytes, which are 260 beats of 16
bytes. A drive sector is 256 data beats and one PI beat, 257 beats. A lane
fed without gaps therefore completes one drive sector every 260 cycles,
4096 bytes x 1.06 GHz / 260 = 16.7 GB/s, with 3 spare cycles on the drive
side. A merged sector receives its old sector on its own stream into its
own buffer, so merged and plain sectors have the same rate.

A lane holds a run in ingress and a run in egress, so a one-sector run
does not wait for the previous run to leave. Four more descriptors are
queued ahead of ingress. Their descriptors, and so their old-data reads,
go to the DMA when they are queued, so a read latency of up to about
4 x 260 cycles is hidden.

The dispatcher must issue a run at least every 43 cycles (260 / 6) to
keep six lanes busy with one-sector runs. The strip number has 61 bits at
the smallest strip (8 sectors). Division by the drive count at four bits
a cycle takes 16 cycles for each of the command's first and last strips,
and runs of the previous command are issued meanwhile, so a run leaves at
least every 30 cycles while runs are waiting, or 40 for a run merged at
both ends, whose hazard check covers two sectors. A command that finds
the dispatcher idle waits for its own division and hazard check before
its first run, up to 40 cycles, or 48 when that run is merged at both
ends.

Each drive channel serves its runs in issue order, and each lane its
own, so a run given to a lane that does not hold its drive's earlier
runs waits on the channel behind them and holds up the lane's later
runs on their drives. Each drive's runs therefore go to its home lanes,
the enabled lanes whose rank among the enabled lanes equals the drive
modulo the drive count, and a run waits for a home lane with a free run
slot. Ranking the enabled lanes gives every drive a home lane whenever
at least as many lanes as drives are enabled, so a fenced lane moves
its drive to another lane rather than spreading it. With fewer enabled
lanes than drives, some lane would serve two drives at twice the load.
The dispatcher then plans the runs in rounds of one drive sector: a run
goes to the lane that is free first among those free no earlier than its
drive, and waits for that lane rather than skipping to one with a free
slot. The lanes take equal shares of the work, and a drive's next run is
planned on a lane that reaches it only after the drive's previous run
has ended, whether the runs are equal or differ in length.

2.2 Buffers
-----------

Each 4 KB buffer is 256 words of 128 bits, two 256 x 64 macros side by
side. An assembling buffer written in cycles 0 to 259 must be read out by
cycle 519, when the sector after next starts to fill it. Egress needs 257
cycles, so its first read must come at most 4 cycles after the last write.
The last host sector's guard check ends later than that, so egress reads
ahead into a short output queue and holds the first beat until the checks
pass.

2.3 Guard window
----------------

The drive guard must be valid at most six cycles after the sector's last
data beat enters the lane. The CRC engine takes one beat a cycle, and a
chunk CRC is final one stage after its 32nd beat. The combine multiplies
each chunk CRC by a constant 16 x 16 matrix as soon as the chunk ends, so
only the last chunk's product and the final XOR remain after the last
beat.

2.4 Cell count
--------------

The plan estimated about 26,000 cells in each lane and 16,000 in the
top's own logic, about 172,000 placed cells in all. The first synthesis
(runs/first_synthesis.rst) gives 18,183 cells a lane and 35,726 at the
top. Placed with scan flops, repair buffers and lockup latches, they are
21,560 a lane and 48,011 at the top, 177,371 in all (runs/first_placement.rst),
so the lane count stays at six.

The top's own logic is planned at 47,000 cells after synthesis, in place
of the first estimate of 16,000 and its ceiling of 32,000. The figure is
derived from the units in the table below.
Their flops follow from the RTL's widths and depths, and their cells are
counted in the synthesized netlist of commit ``0103772`` (32 run slots
and 32 open commands), which holds 46,777 cells and 15,170 registers
(synthesis removes 23 unread bits of the APB bridge's write data and
strobes). That netlist is flat, so a cell without a name of its own is
counted with the unit whose registers it feeds, and shared equally where
it feeds several.

.. table:: Top cells by unit

   ======================  =======  ======  ==============================================
   Unit                    Flops    Cells   Flops from the RTL
   ======================  =======  ======  ==============================================
   host slices               1,758   4,423  6 x (2 x 145 + 3)
   drive read slices         1,758   4,380  6 x (2 x 145 + 3)
   old-sector slices         1,758   6,315  6 x (2 x 145 + 3), cells with the read
                                            switch's data multiplexers
   drive write slices        1,782   6,541  6 x (2 x 147 + 3), cells with the write
                                            switch's data multiplexers
   read switch                 774   2,679  binding FIFOs 6 x (16 x 4 + 13) and
                                            6 x (8 x 3 + 10), routes and beat counters 108
   write switch                600   2,191  binding FIFOs 6 x (16 x 3 + 13) and
                                            6 x (8 x 3 + 10), routes and lane ready 30
   dispatcher                  327     764  command port 106, descriptors 198, lane
                                            choice and issue 23
   command queue               511     731  4 x 126 + 7
   run generator             1,169   4,739  1,019, two strip dividers 2 x 75
   run table                 3,619   8,791  32 slots x 91, hazard search 707
   command table               691   3,148  32 x 21 + 19, with a 3-bit count of open
                                            runs per command
   registers                   214   1,024  register file 130, APB bridge 84
   TAP and BIST control        138     573  TAP 76, BIST control 62
   resets and ports             94     478  reset synchronisers 22, port registers 72,
                                            port gating and clock muxes
   total                    15,193  46,777
   ======================  =======  ======  ==============================================

The 24 stream slices and the two switches hold 26,529 cells, more than
half of the top. A slice costs about 730 cells for its 293 flops, as
the host and drive read slices show, which have no logic in front of
them. The six old-sector slices and the six drive write slices each
count 1,900 to 2,200 cells more than six such slices, and these are the
6:1 data multiplexers of the read and write switch that load them. The
dispatcher with its queue, run generator and tables takes 18,173 cells,
and the registers, TAP, BIST control and reset logic take 2,075. The
run table's 32 slots and the command table's 32 entries take 11,939 of
them: the 16-entry tables of release 1.0 took 7,380, and 32-entry tables
that compared every slot with every command took 16,147
(runs/command_depth.rst). The planned figure is their sum, rounded up.
Scan flops, repair buffers and lockup latches come on top of it in
placement. The counts come from ``scripts/count_top_units.py`` on the
synthesized netlist.

3. Clocking
===========

3.1 Clocks
----------

The four clocks are named after their ports and are asynchronous to each
other. The table below lists them by mode.

.. table:: Clocks

   =============  ========  ===================  ================================================
   Clock          Period    Modes                Domain
   =============  ========  ===================  ================================================
   ``core_clk``   943 ps    func, mbist          lanes, dispatcher, switches, BIST, registers
   ``apb_pclk``   10 ns     func, mbist          APB side of the register crossing
   ``jtag_tck``   40 ns     func, shift, mbist   TAP, never in a scan chain
   ``scan_clk``   10 ns     shift                muxed onto the core and APB roots by
                                                 ``test_mode``
   =============  ========  ===================  ================================================

Every clock has 28 ps setup and 8 ps hold uncertainty in every mode, with
5% derates early and late on cells and nets. The macros have only a
typical timing view and are derated by 10%. A core path has
943 - 28 = 915 ps, less the late derate, for clock-to-output, logic and
setup.

3.2 Lane port budgets
---------------------

The top's port budgets are the specification's. The lane's are derived
so that every top path and every completion-bus hop closes when the two
levels are timed flat. Each figure below is the share of the 943 ps
period spent outside the lane.

.. table:: Lane port budgets

   =====================================  ==========  =========================================
   Ports                                  Outside     Reason
   =====================================  ==========  =========================================
   ``hst_``                               40%         the host slice sits just below the lane
   ``dwr_``, ``drd_``, ``run_``,          55%         up to 330 um to the switches and the
   ``done_``, ``bist_``, ``lane_idle``                dispatcher at the centre of the strip
   ``cpl_in``                             55%         the previous lane's stage to its east
                                                      pin, and the channel
   ``cpl_out``                            50%         the channel and the next lane's west pin
                                                      to its stage
   ``scan_``                              40%         shift clock only, timed against it
   =====================================  ==========  =========================================

A completion-bus hop runs from one lane's stage register to its east pin
(at most 0.50P - 28 = 443 ps), across a channel of 10.8 um (about 5 ps)
and from the next lane's west pin to its stage (at most
0.45P - 28 = 396 ps), 844 ps in all against 915 ps. At the block's east
edge the last lane's 443 ps, about 1 um of wire and the 45% outside
budget fit in the period as well.

3.3 Crossings
--------------

Every crossing goes through a synchroniser wrapper. The table below lists
them.

.. table:: Clock-domain crossings

   ==============================  ==================  =====================================
   Crossing                        Scheme              Bound
   ==============================  ==================  =====================================
   APB request to core             two-flop level      one ``core_clk`` period
   core acknowledge to APB         two-flop level      one ``core_clk`` period
   register data, both ways        held by handshake   one ``core_clk`` period
   BIST start, TCK to core         level and ack       one ``core_clk`` period
   BIST status, core to TCK        two flops, held     one ``core_clk`` period
   core reset to APB               two flops           one ``core_clk`` period
   ==============================  ==================  =====================================

Each is constrained by a maximum delay that ignores clock latency, with
its hold check removed, so the data reaches the first stage within one
period of the faster clock.

3.4 Resets
----------

The core and APB resets pass through two-stage synchronisers of
asynchronous-reset flops. The output falls with the pin and rises on the
second clock edge after release. In ``test_mode`` the synchronisers are
bypassed, so the tester drives the reset directly. The core domain's
ports open from enable registers that the core synchroniser's output
clears and that are set on the next core edge after it rises, so no
port opens before the slices behind it, which reset on the same output,
have left reset.

The minimum core reset length follows from the APB crossing. The APB
side sees the core reset through two ``apb_pclk`` stages (up to 30 ns),
ends any access and drops its request in the next cycle (10 ns). The core
side must still be in reset when that request has passed its own two
stages (2 ns). 50 ns covers the sum with one APB cycle to spare. The APB
reset is held for the same time, so that the core side sees a dropped
request and ends its handshake.

4. Test
=======

4.1 Scan
--------

Scan uses muxed scan flops (SDFH) with synchronous resets. Each lane has
eight chains and the top six. Top chain ``j`` runs through a sixth of the
top's own flops, placed under lane ``j``, then through chains 0 to 7 of
``u_lane<j>`` in series, so that the six top chains balance when the
top's segments do. A lockup latch sits at every partition exit and entry
and at every change of clock domain. The TAP and both stages of each
reset synchroniser stay out of the chains.

Chains are stitched after the clock tree, one clock leaf at a time, so
that neighbours in a chain share a leaf and shift hold needs few
buffers. Registers behind a clock gate belong to the domain of the
gate's root clock, because every gate is open in shift. At the top this
leaves seven lockup latches: one at each lane entry and one where a
chain passes from the core domain to the APB domain. No chain ends on a
synchroniser's first stage. Each level writes its chain definitions in
shift order as a hand-off file.

4.2 Memory BIST
---------------

March C- (10N operations) runs on all 48 macros with the lanes in
parallel, at core speed, as described in SOC Testing (Hu, Han and Li),
section 2.2. It is started and read through the TAP and is seen in the
APB registers. Reading test results over the functional register bus
follows the first technique of Efficient Design-for-Testability
Techniques by Reusing SoC Design Resources (Song), Abstract.

5. Floorplan
============

5.1 Lane
--------

The lane is a tall rectangle at 50% starting utilisation. The first
synthesis gives 2,743 um2 of cells. The swap to scan flops adds about
350 um2 (4,803 flops at 0.073 um2 each), the taps 59 um2 and the macros
8 x 702.24 = 5,618 um2, about 8,770 um2 in all, so the core is about
17,540 um2.

The height is set by the macro columns and the completion bus. Four
macros with three gaps of 0.54 um take 169.6 um, and a band of about
32 um along the south edge holds the stream logic and the 544 pins of the
completion bus (312 on M4 at a pitch of 0.096 um and 232 on M6 at
0.128 um). That gives 754 rows, 203.58 um. The width is then
17,540 / 203.58 = 86.18 um, and the die is 88.34 x 205.74 um with a
1.08 um margin. The shape is 1:2.33, a little taller than the plan's
1:2.2, because the height is fixed by the macros and the bus.

The macros stand in two columns of four along the west and east edges,
the west column mirrored so that every pin row faces the centre. Each has
a keep-out of 3 um on its pin side and 2 um elsewhere. The stream pins
are on the south edge. The completion bus enters on the west edge and
leaves on the east edge at the same height, and its stage register is
kept in a 16 um region at the west end of the band, so each hop to the
next partition carries only repeaters. M5 straps run over the macros,
whose supply pins are on M4.

5.2 Top
-------

The six partitions stand in one row, ``u_lane0`` in the west to
``u_lane5`` in the east, with channels of 10.8 um. The row is
6 x 88.34 + 5 x 10.8 = 584 um wide, and the strip of top logic along
the south edge is 224 rows (60.5 um) tall. A column of rows at each end
of the row of lanes holds the completion bus's port buffers and their
hold buffers. Each is 3.24 um wide, the lane's 1.08 um halo included,
and holds one pair of M5 straps, which join its rows to the grid. The
east column is widened when the strap pitch would leave it without a
pair. The die is therefore 592.8 x 268.7 um. The channels and
the space above the lanes are kept free of top cells. Each lane's host
pins sit under the west part of that lane, beside its host slice. The
switches, the dispatcher, the registers and the TAP are at the centre
of the strip, beside the ``dwr_``, ``drd_``, ``cmd_``, ``apb_``,
``jtag_`` and scan ports. ``cpl_in`` is on the west edge and ``cpl_out``
on the east edge, at the heights of the lanes' own completion-bus pins,
so that each bit runs straight through its buffer in the column.

5.3 Routing layers
------------------

The partitions route on M1 to M6 and bring their supply pins out on M6.
The top routes signals to M7. M8 and M9 carry power from bumps on a 50 um
grid over the whole block, VDD and VSS alternating in a checkerboard.

6. Power
========

Static IR drop must stay within 3% per rail at 1.25 times the power of
all six lanes merging at full rate, with 4 mW for each macro. The drop of
a resistive grid is linear in its current, so the limit at the workload's
own power is 3% / 1.25 = 2.4%. It is shared as 2.0% for the top grid,
from the bumps to the partitions' pins, and 0.4% for each partition's grid
from its M6 pins to its cells, because the two drops add. Power is taken
at the slow corner (0.63 V, 100 C).

The first estimate was about 300 mW for the block, 192 mW of it in the
macros (48 x 4 mW). Release 1.2's sign-off measured 449.0 mW, because
the SRAM's Liberty view charges its clock pin 1.345 pJ on every rising
and every falling edge, enabled or not, and sign-off adds the 4 mW
allowance of each macro on top of its Liberty power. Each SRAM therefore
costs about 7 mW at 1.06 GHz, and the corrected estimates are given in
section 9.5 for both grades. The density figures below are those of the
first estimate, 1.8 W/mm2 on average and 2.6 W/mm2 over a lane; the IR
limits are judged at the measured power. Each VDD bump of
the checkerboard feeds about 5,000 um2, about 13 mW over a lane. The top
grid therefore has M7 straps with via arrays onto every partition M6
strap, wide M8 and M9 straps, and feed points across each bump's pad.
The bump array is taken as 11 x 5 bumps on the 50 um grid, centred on
the die, each with a 20 um pad. The IR analysis feeds each rail at
points 2 um apart along every M9 strap of its net under each of its
pads, written from the routed grid into the sign-off configuration.
Each partition has M5 straps over its macros, whose supply pins are on M4.

Hold repair is planned. The macros' inputs need about 50 ps of hold at
every corner, so their clock pins are clocked about 40 ps early, where
the write path has over 600 ps to spare. Each macro has a clock buffer
of its own, fed from a tree buffer's input, from a second root beside
the tree's root or from the clock port, with a relay buffer beside the
macro's clock pin when the buffer stands more than 30 um away. The
clock-tree stage times each choice and keeps the one nearest 40 ps
ahead of the registers' mean, and the routed lanes hold every macro 20
to 80 ps ahead (``make checks-sram-arrival``). Most of the lane's hold
delay sits on the completion-bus inputs, which hold repair pads with
the kit's delay cells; the scan inputs take buffers, since a delay cell
there is about three times as slow at SS as at FF and the top's lockup
latch drives them half a period ahead.

7. Flow
=======

Each level is built by make, one Tcl script a stage, and each stage
saves its database. The stages are synthesis, floorplan with macro and
pin placement, taps, power grid, scan flop swap, global and detailed
placement, clock tree with timing and hold repair, global route,
detailed route, an ECO stage of repair on the routed database, and
fill with the GDS merge. A stage is redone when the content of its
inputs changes. From the clock tree on, repair sees the slow and the
fast corner, and the constraints are read again with the tree built.
The flow's constraints hold ``test_mode`` at 0 and leave ``scan_en``
free, so that repair sees the scan paths at core speed as well as the
functional ones. At the top the flow also reads the shift constraints
from the clock tree on, so the shift paths and the capture paths between
the core and APB domains get hold repair on ``scan_clk``. Every hold
repair, and the routed repair's rounds, keep the flow's setup margin
(5 ps, and 20 ps in the 1.15 GHz lane), so that delay cells
do not take paths down to a few picoseconds that sign-off's extraction
reads worse than the router's.

At the top, ``scan_en``'s paths into core-clock registers get a setup
multicycle of 10 (hold 9) in the flow's constraints, and its paths into
APB registers a bound of ten core periods, because ``scan_en`` changes
only between shift and capture, at the shift clock's pace. This only
relaxes repair at core speed and proves nothing about the tester. With
``test_mode`` at 0 the clock muxes pass ``core_clk`` to the registers and
``scan_en`` must stay at 0, so these paths see no transition in use. With
``test_mode`` at 1 the muxes hold ``core_clk`` off the registers and
every scanned register runs on ``scan_clk``. The muxes are plain AND-OR
cells, so this holds only while ``test_mode`` is steady, and it is
changed with the clocks stopped. The lane's flow constraints carry no
such multicycle and time ``scan_en`` at core speed.

The bound that the tester relies on is proved by the sign-off's shift
mode, which leaves ``scan_en`` free and times it on ``scan_clk`` with an
input delay of 40% of the 10 ns period. ``scan_en`` may therefore change
from a rising edge of ``scan_clk`` to 4 ns after it, and is stable for at
least 6 ns before the next one. That is less than the flow's allowance of
10 x 943 ps = 9.43 ns, so the flow's multicycle alone would not cover a
slow ``scan_en`` path, and the shift mode's check is the one that counts.
The functional and memory BIST modes hold ``scan_en`` at 0 by case
analysis. The scan shift testbench drives ``scan_en`` as a tester does,
with a capture between a load and an unload, and an assertion in it
fails the run if ``scan_en`` changes outside that window or while
``test_mode`` is 0.

8. Targets
==========

The targets below hold at SS, 0.63 V, 100 C with OCV, and hold also at
FF. The README compares each with its measured figure.

.. table:: Targets

   ======================================  ===================================
   Target                                  Value
   ======================================  ===================================
   setup and hold uncertainty              28 ps and 8 ps, every mode
   SLVT cells                              at most 25% at each level
   starting utilisation                    50% per partition
   channels between partitions             at most 12 um
   static IR drop                          2.0% top, 0.4% partition
   hold buffers                            under 8% of cell area
   scan chains                             8 per lane, 6 at the top, longest
                                           within 3% of shortest
   memory BIST                             March C- on all 48 macros, passing
                                           on the final netlist
   drive sector rate                       at most 260 cycles, plain and merged
   ======================================  ===================================

9. The 1.15 GHz grade
=====================

9.1 What changes
----------------

The grade is the design closed at a core period of 869 ps (1.15 GHz)
instead of 943 ps. Its function, RTL and testbench are those of the
1.06 GHz design, and so are the lane's footprint, the top's outline and
lane places, the pins, the grid and the scan structure.
Only ``core_clk`` changes, in func and mbist; ``scan_clk``, ``apb_pclk``
and ``jtag_tck`` keep their periods, so the lane's shift mode keeps its
constraints file. A core path has 869 - 28 = 841 ps, less the late
derate. The grade's limits are the 1.06 GHz limits with the new period
(``signoff/pit_lane_1150.limits.toml``, ``signoff/pit_top_1150.limits.toml``).

The grade builds with ``make GRADE=1150`` into ``build/pit_lane_1150``
and ``build/pit_top_1150``, with the same stage scripts as the release.
Its constraints are ``constraints/pit_lane_1150_*.sdc`` and
``constraints/pit_top_1150_*.sdc``, which set the period and source the
release's port files. Its settings files
(``flow/pit_lane_1150_settings.tcl``, ``flow/pit_top_1150_settings.tcl``)
read the release's and add the settings of section 9.3, each with its
reason. A stage script reads a new setting only where the grade sets it,
so the release's layouts stay as they were.

9.2 Lane port budgets at 869 ps
-------------------------------

The top's budgets are the specification's shares of the period: host
55%, drive streams and command 40%, completion bus 45%, APB 5 ns. The
lane's shares are those of section 3.2, which hold at 869 ps as derived
below. Inside is the period less the outside share and the 28 ps of
uncertainty.

.. table:: Lane port budgets at 869 ps

   =====================================  ==========  =========  =========
   Ports                                  Outside     Outside    Inside
   =====================================  ==========  =========  =========
   ``hst_``                               40%         347.6 ps   493.4 ps
   ``dwr_``, ``drd_``, ``run_``,          55%         478.0 ps   363.1 ps
   ``done_``, ``bist_``, ``lane_idle``
   ``cpl_in``                             55%         478.0 ps   363.1 ps
   ``cpl_out``                            50%         434.5 ps   406.5 ps
   ``core_rst_n``                         25%         217.3 ps   623.8 ps
   ``scan_out`` (func, mbist)             5%          43.5 ps    797.6 ps
   ``scan_`` (shift)                      40%         4,000 ps   of 10 ns
   =====================================  ==========  =========  =========

A completion-bus hop runs from one lane's stage register to its east pin
(at most 0.50P - 28 = 406.5 ps), across the 10.8 um channel (about
5 ps) and from the next lane's west pin to its stage (at most
0.45P - 28 = 363.1 ps), 774.6 ps in all against 841 ps. At the east
edge the last lane's 406.5 ps, about 1 um of wire and the top's 45%
outside budget (391.1 ps) make 797.6 ps, also within 841 ps. The host
stream's 493.4 ps inside the lane and the top's 55% outside budget
cover the slice below the lane as at 943 ps.

9.3 Implementation
------------------

The lane was placed at 869 ps with scan flops, clock gates, OCV and
uncertainty in, and its worst paths were read and grouped by cause
(``make lane-paths``, ``runs/grade_1150.rst``). The settings below were
added run by run, each for the paths that it served.

.. table:: Grade settings

   ==============================  ===========================================================
   Setting                         Reason
   ==============================  ===========================================================
   lane ``layout_may_use``         Layout repair may size the scan flops (SDFHx2, x3, x4).
   SDFH                            Synthesis gives the completion stage x1 flops, which drove
                                   the bus 80 um to the east pins with a 284 ps slew.
   lane ``setup_margin`` 20 ps     Placement and the new routes took 50 ps from a repair that
                                   had reached +15 ps before routing.
   lane ``eco_rounds`` 10          The routed repair ran out of its six rounds 9 ps short of
                                   the hold margin on the completion-bus inputs.
   lane ``region_ports``           The completion-bus inputs' port buffers stay in the stage's
   ``cpl_in``                      region. One was legalised 18 um from its pin, and the hold
                                   buffer behind its slow edge took 122 ps.
   lane ``early_inputs``           The lane repairs the completion-bus inputs' hold with the
   ``cpl_in`` 30 ps                data 30 ps early, so that it asks the top for 14 to 29 ps
                                   of hold at FF instead of 36 to 62 ps, which overran the
                                   top's 3.24 um bus column and missed hold by 19.5 ps.
   lane ``lockup_at_pin``          Each chain's lockup latch stands at its scan output, so
                                   that the half period from its falling edge holds only the
                                   hop to the next chain: the top joins the lane's chains in
                                   series, and chain 0's hop missed by 17 ps with its latch
                                   43 um from the pin.
   lane ``macro_buffer_at_strap``  Each SRAM's clock buffer stands over the nearest pair of
                                   M5 supply straps. Beside its tree buffer, midway between
                                   straps, one drew 0.43% on a VSS rail node against the
                                   lane's 0.4% share. A relay stands over the second pair
                                   from its SRAM: against the SRAM's edge one drew 0.480%.
   lane ``clock_input_buffer``     The clock port drives one buffer at its pin. With the tree's
                                   root, the second root and four SRAM buffers on the port
                                   (24.6 fF over 62 um), the views lumped that load on the pin,
                                   and the hand-off read-back found the views' clock 7 to 11 ps
                                   later than the netlist's.
   lane scan budgets               The flow gives each side of the hop between chains a quarter
                                   of the period (``scan_out`` 0.25, ``scan_in`` 0.75), since
                                   the top joins the chains on half a period from the end
                                   latch's falling edge; with nearly a whole period each, the
                                   hop missed the top's setup by 0.1 ps.
   top ``early_launch_ports``,     ``u_bist_control.running``, which gates every
   ``early_launch_cells``          ``hst_tready`` port and stood 45 ps after the top
                                   registers' mean once routed, takes its clock one tree stage
                                   earlier if it keeps 60 ps of hold there. Flat timing, with
                                   budgets from the mean of top and lanes, had missed
                                   ``hst_tready[0]`` by 16.5 ps. The port slices' registers
                                   stay on their leaves: moved with it, they stood 60.0 ps
                                   ahead of the mean, past the 5% port skew.
   top ``lockup_at_lane``          The lockup latch ahead of each lane stands below the lane's
                                   first scan input. Beside the segment's last flop, up to
                                   200 um from the pin, its half period into the lane's first
                                   scan flop missed flat timing by 0.7 ps.
   top ``scan_out_gate``           Each top chain reaches its ``scan_out`` port through an
                                   AND gate with ``test_mode`` beside the port, so that
                                   outside test ``scan_out`` is 0, as the RTL ties it, and no
                                   functional path reaches the port. From the lane's latch
                                   across the top, ``scan_out`` was met by 0.1 ps at 943 ps
                                   and would miss at 869 ps. Ending the chains on a top flop
                                   and a latch at the port made ``scan_out`` follow that flop,
                                   which the testbench's idle check rejects; a gate on
                                   ``scan_en`` lost the bit read between shift and capture.
   top ``scan_out_buffer``         Each gated ``scan_out`` port gets a buffer of its own: the
                                   flow's port buffering passes over an output that the
                                   constraints hold constant, and sign-off's electrical check
                                   found the ports meeting the gates directly.
   ``spare_groups`` (both)         Spare-cell groups for metal-only ECOs (section 9.4).
   ==============================  ===========================================================

The Vt mix is the release's: the flow may use LVT, RVT and SLVT, and
the SLVT share stays far inside the 25% allowance (README). The SRAMs'
clock arrival of section 6 holds in the grade lane: all eight macros are
25 to 71 ps ahead of the registers' mean (``make GRADE=1150
lane-sram-arrival``), and the SRAM read path, which starts with the
macro's 218 ps access and ends on the register that takes its output,
keeps over 500 ps of slack. No path needed an RTL change.

One fix in the stage scripts came from the grade and serves both: each
lane chain must hold a flop known after reset, and a strip without one
takes the nearest from a strip with two or more. The release's strips
all hold one, so its chains are unchanged.

The top's own paths move from run to run by tens of picoseconds on the
same netlist when the lane's views change: after detailed placement
the worst slack ranged from -95.5 to +29.0 ps over the grade's ten top
runs, and after routing from -114.0 to +9.6 ps (``runs/grade_1150.rst``). The
losses came where a clock gate's enable is launched from a late leaf of
the tree (622 ps against the gate's 253 ps), on long dispatcher paths,
and on the host streams' inputs into the host slices, where the top's
port budget (55% outside) meets the hold buffers that the shift mode
asks for. The top's margin at 869 ps is therefore a few picoseconds,
and a change to the lane or the top that moves its placement asks for
the top to be judged again. The host-stream inputs hold no logic
before their first register, so no RTL change would shorten them; their
cost is the hold buffers of the shift mode, in which ``scan_clk`` times
the same ports with a minimum input delay of 0.

9.4 Spare cells
---------------

Each level of the grade holds spare-cell groups for metal-only ECOs,
placed in the detailed-placement stage by ``flow/spare_cells.tcl``
before repair. A group stands at the centroid of the registers whose
names its patterns match, in rows of eight cells. Each input is tied to
a ``TIELOx1`` that serves at most 24 inputs and stands at the centroid
of its loads; ties, tie nets and gates are dont_touch, so that repair
leaves them. The spare flops (``DFFHQNx1``) take the clock net of the
registers that their group serves and are left free, so the tree builds
them in as sinks, and their D is tied low.

.. table:: Spare-cell groups

   =====  ==========================  ==========================================================
   Level  Groups, served logic        Cells per group
   =====  ==========================  ==========================================================
   lane   ingress and new CRC, old    6 NAND2, 6 NOR2, 4 AND2, 3 OR2, 3 AO21, 3 AO22, 4 AO32,
          data and old CRC, egress    2 OAI22, 2 AO221, 3 XOR2, 2 XNOR2, 2 DFFHQN, 5 ties
          and combine, control (run   (45 cells)
          queue, remap, BIST),
          completion stage
   top    dispatcher, write path,     4 INV, 7 NAND2, 6 NOR2, 4 AND2, 3 OR2, 2 AND3, 2 AO21,
          read path, registers (APB,  3 AO22, 4 AO32, 3 AO221, 2 AO222, 2 OAI22, 2 XOR2,
          registers, BIST control,    4 DFFHQN, 6 ties (54 cells)
          TAP)
   =====  ==========================  ==========================================================

The mix follows the cell counts of each routed netlist. The tree stage
removes any buffer or inverter whose output is unloaded, so the lane
carries no spare BUF or INV: a NAND2 or NOR2 with its inputs joined is
an inverter, and an AND2 or OR2 a buffer. The lane holds 5 groups, 225
cells and 24.9 um2; the top 4 groups, 216 cells and 23.9 um2
(detailed-placement logs of the grade's build). doc/integration.rst
section 10.5 shows how a metal-only ECO uses them.

9.5 Power
---------

Sign-off gives each level's power over the merged phase at SS, grouped
by ``scripts/power_groups.py`` from its ``power/instances.tsv`` and
``report.json``. Release 1.2's figures below are from the release run of
``164ad2c``; the grade's from its own sign-off (README).

.. table:: Merged-phase power of release 1.2 (943 ps), mW

   =============================  =========  =========
   Group                          Lane       Top
   =============================  =========  =========
   SRAMs, Liberty                 24.22      --
   SRAMs, 4 mW allowance each     32.00      --
   lanes                          --         420.6
   clock network                  2.00       5.55
   registers                      6.69       9.91
   hold buffers                   0.66       0.96
   combinational logic            4.49       11.99
   total                          70.06      449.0
   =============================  =========  =========

The SRAM's Liberty power is mostly its clock pin: 1.345 pJ on each
rising and each falling edge, with no ``when`` condition, so an idle
macro draws 2 x 1.345 pJ / 943 ps = 2.85 mW, and about 3.0 mW in the
merged phase. The first estimate counted only the 4 mW allowance. With
both, 48 macros take about 337 mW at 1.06 GHz, and the corrected
estimate is 449 mW for the block at 943 ps. At 869 ps the clock-pin
charge and the logic's switching scale with the frequency (943 / 869 =
1.085), and the allowance does not: a lane then takes about
32.0 + 1.085 x 38.1 = 73.3 mW and the block about
6 x 73.3 + 1.085 x 28.4 = 470.6 mW.
