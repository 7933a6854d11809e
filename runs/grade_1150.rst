.. =====================================================================
.. grade_1150.rst
.. Layout runs of the 1.15 GHz grade
.. =====================================================================

=============================
The 1.15 GHz grade: the runs
=============================

The grade is release 1.2 laid out again at a core period of 869 ps
(doc/plan.rst section 9). Each run below decided a setting of
``flow/pit_lane_1150_settings.tcl`` or ``flow/pit_top_1150_settings.tcl``.
Runs 1 to 3 of the lane were made on commit ``24882bc`` with the
settings then uncommitted; the later runs on the commits named. Timing
is at SS with 5% derates and 28 ps setup uncertainty, hold at FF. "Flow"
is the flow's own report of the stage, "sign-off" the sign-off
command's ``timing`` step on the routed lane (``--only timing``), whose
worst slack is over all three modes.

1. Lane
=======

.. table:: Lane runs at 869 ps

   ====  ====================================  ==================  ==================  ==================
   Run   Change                                Flow, before ECO    Flow, final         Sign-off
   ====  ====================================  ==================  ==================  ==================
   1     release settings                      -50.3 / -1.2        +2.6 / +1.0         +24.0 / -8.3
   2     scan flops sized, 20 ps setup         -8.5 / -11.4        +2.1 / +5.0         +9.4 / +6.9
         margin, 10 ECO rounds
   3     completion-bus inputs unbuffered      +39.9 / +6.9        +39.9 / +11.4       not run
   4     spare cells                           --                  +34.1 / +13.3       +31.6 / +13.1,
                                                                                       parasitics FAIL
   5     tie nets renamed, lockup latches      --                  +33.3 / +13.4       +39.4 / +6.5
         at the scan outputs
   6     inputs buffered again, buffers in     --                  +29.6 / +10.8       +30.2 / +13.6
         the stage region
   7     hold repaired from the clock pin      --                  +18.4 / -188.6      not run
   8     hold repaired 30 ps early on          --                  +26.3 / +10.4       +35.7 / +12.5
         ``cpl_in``
   9     SRAM clock buffers two rows from      --                  +23.1 / +13.5       +24.7 / +13.4
         their tree buffers
   10    SRAM clock buffers over the M5        --                  +32.9 / +12.8       +37.0 / +12.7
         supply straps
   ====  ====================================  ==================  ==================  ==================

Each cell gives setup / hold in ps.

Run 1 missed hold by 8.3 ps at FF, from ``cpl_in[361]`` to the
completion stage, whose flop is clocked 16 ps after the registers'
mean. The routed repair had used up its six rounds. Its setup before the
ECO was led by the completion stage's x1 flops driving the bus 80 um to
the east pins with a 284 ps slew. Run 2 lets repair size the scan flops
(``layout_may_use``), repairs before routing with a 20 ps margin, since
routing took 50 ps from a placement that had reached +15 ps, and gives
the ECO ten rounds. It passed the timing step. Its worst 300 setup
endpoints on the sign-off's parasitics (``make lane-paths``) fell into
these groups:

.. table:: Run 2, worst 300 setup endpoints by cause

   ==========================  =======================  ===========
   Group                       Within 60 ps of failing  Worst (ps)
   ==========================  =======================  ===========
   completion-bus hop          42                       +9.0
   port budgets                51                       +28.5
   reference tags              16                       +42.4
   CRC and combine window      3                        +54.3
   SRAM read and write         0                        --
   clock gates                 0                        --
   ==========================  =======================  ===========

The worst path came in at ``cpl_in[119]``, whose port buffer had been
legalised 18.4 um from its pin, outside the stage's 16 um region (57%
full); its 23.6 fF wire gave a 195 ps slew, and the hold buffer behind it
took 122 ps at SS. Run 3 left the completion-bus inputs unbuffered, and
the lane's setup rose to +39.9 ps. Run 4 added the spare cells
(doc/plan.rst section 9.4). Its parasitics step failed: each tie net
carried the name of its tie cell, and the timer read the SPEF's nodes of
the net as pins of the cell. Run 5 renamed the tie nets
(``spare_GROUP_low_N``).

The top on run 4's views (top run 1 below) missed setup by 17.0 ps on
``u_laneN/scan_in[1]``: the top joins the lane's chains in series, and
chain 0's lockup latch, beside the chain's last flop, stood 43 um from
the lane's ``scan_out[0]``, so that the half period from its falling
edge held that wire, the hop and the 40 um into chain 1. Run 5 places
each latch at its scan output pin: the view's ``scan_out`` arcs fell
from 262 to 316 ps to 231 to 235 ps, and the ``scan_in`` setup
requirement from -22 to +27 ps to -54 to -28 ps.

The top on run 5's views (top run 2) stopped in its clock-tree stage:
the hold buffers of 36 bits of ``cpl_in`` did not fit in the 3.24 um bus
column beside lane 0's pins, which span 30 um, and stood 0.1 to 3.2 um
inside the lane's width. The unbuffered inputs asked the top for 49 to
65 ps of hold at FF, against -24 to 61 ps (mean 42 ps) for the 1.06 GHz
lane. Run 6 buffered the inputs again and kept the buffers in the stage
region (``region_ports``): the view asked for 36 to 62 ps (mean 54 ps),
and the top on it (top run 3) passed the column check but missed hold by
19.5 ps on ``u_lane0/cpl_in[36]`` after routing. Run 7 repaired the
inputs' hold from the clock pin's edge, which asks for a whole insertion
delay of buffers: repair left misses of up to 189 ps, and it was not
kept. Run 8 repairs them with the data 30 ps earlier than the
constraints' earliest (``early_inputs``): the view asks for 14 to 29 ps
(mean 24 ps), and the lane's hold buffers take 7.24% of its cell area.

Run 8's whole sign-off failed ``ir`` alone besides ``record``: VSS
dropped 0.426% (2.69 mV) at the merged phase's 73.7 mW, against the
lane's 0.4% share, at one rail node under an SRAM's clock buffer and
the tree buffer that it abutted (``macro_clock_buffer_1`` and
``clkbuf_4_7__f_core_clk`` at (26.5, 78.8) um), midway between two M5
VSS straps; the rest of the lane stayed under 2.29 mV. Run 9 stood each
SRAM clock buffer two rows away from its tree buffer: the drop moved to
another SRAM buffer alone, 0.411% (2.59 mV at ``macro_clock_buffer_7``),
and the hold buffers rose to 8.19% of the cell area (limit under 8%).
Run 10 stands each SRAM clock buffer over the nearest pair of M5 supply
straps, and the whole sign-off passed every check but ``record``
(28 passed): VDD 0.346%, VSS 0.359% at 73.8 mW, hold buffers 7.97%.
Run 10 is the grade's lane; the figures of its sign-off are in the
README.

Run 10's worst 300 setup endpoints on the parasitics of its whole
sign-off (``make GRADE=1150 lane-paths``, the flow's timer on the final
database with the sign-off's SS SPEF, func constraints):

.. table:: Run 10, worst 300 setup endpoints by cause

   ==========================  =======================  ===========
   Group                       Within 60 ps of failing  Worst (ps)
   ==========================  =======================  ===========
   port budgets                74                       +36.6
   reference tags              10                       +38.5
   CRC and combine window      2                        +52.7
   other                       1                        +59.2
   completion-bus hop          0                        +65.5
   SRAM read                   0                        +556.1
   SRAM write                  0                        +91.9
   clock gates                 0                        --
   ==========================  =======================  ===========

The worst is ``run_hcount[0]`` into the run queue, in the port budget
of 55% outside. The SRAM read path, which starts with the macro's
218 ps access and ends on the register that takes its output, keeps
556 ps. The SRAMs' clock pins are 25.3 to 70.5 ps ahead of the
registers' mean of 200.8 ps (``make GRADE=1150 lane-sram-arrival``),
all eight early as the plan asks. No path of the lane needed an RTL
change.

2. Top
======

.. table:: Top runs at 869 ps, flow figures

   ====  ===========  ==============  =============  ==============  ==================
   Run   Lane views   Detail place    Clock tree     Global route    Final
   ====  ===========  ==============  =============  ==============  ==================
   1     run 4        -57.1 / +18.6   --             --              -17.0 / +9.2
   2     run 5        --              stopped        --              --
   3     run 6        -95.5 / +17.6   --             -105.3          hold -19.5, stopped
   4     run 8        +22.8 / +7.2    +5.3           +2.3            +3.3 / +8.9
   5     run 8        +23.0 / --      -0.3           -67.9           -114.0 / -3.6
   6     run 9        +29.1 / --      -8.0           +7.8            +1.7 / +10.4
   7     run 10       -36.3 / --      +0.0           -8.6            +0.9 / +7.6
   8     run 10       +9.2 / --       -48.3          +4.5            +4.6 / +5.3
   9     run 10       -48.8 / --      -1.3           -54.5           -6.0 / +3.4
   10    run 10       -47.6 / --      +1.0           +17.8           +9.6 / +10.4
   ====  ===========  ==============  =============  ==============  ==================

Top run 1 ended its chains on a top flop beside the lane's last scan
output (``scan_tail``), where the release's ended in the lane. Its
routed misses were the lanes' chain-0 hops (-14.1 to -17.0 ps) and two
port-budget inputs of ``u_lane0`` (-4.7 ps). Top run 2 stopped on the
bus column and run 3 on hold, as section 1 says. The top's own
placement moved by tens of picoseconds from run to run on the same
netlist, from -95.5 to +22.8 ps after detailed placement, with the
lane's views as the only change.

The project's scan check then found that the top's chains ended on the
tail flop, not on a lockup latch, so that the chip's next element would
take ``scan_out`` on the same edge. Top run 5 adds a lockup latch beside
each ``scan_out`` port after the tail flop. On the same lane as run 4,
it ended at -114.0 ps after routing, on the enable of a run-table slot's
clock gate (``u_dispatcher.u_run_table.g_slot[7].u_slot_gate.u_icg``),
launched from a switch counter on a leaf 622 ps deep (12 buffers) and
captured at the gate's 253 ps; at its clock-tree stage the deepest leaf
had been 537 ps. Top run 6, on lane run 9, passed in the flow (+1.7 ps
setup, +10.4 ps hold). The project's X check on its netlists then found
``scan_out[1]`` unknown 76 ns after reset: its tail was a dispatcher
register without reset. Top run 7, on lane run 10, takes each chain's
tail among the stream slices' occupancy flags, which reset clears, from
the whole top (``tail_known``); it ended at +0.9 ps setup and +7.6 ps
hold in the flow, and -4.5 ps setup at its hold stage, which extracts
as sign-off does, on ``hst_tdata[18]`` into a host slice's skid
register behind four hold buffers (194 ps) for the shift mode.

Top run 7's sign-off (stopped after ``slack``, ``power`` and ``ir``)
missed setup by 6.2 ps at SS in func and mbist on that path (6
endpoints, -11.4 ps in all), broke the clock slew limit at the core
clock mux's select input in shift and mbist (338.8 ps against 320 ps),
and could not take power: the testbench's check that ``scan_out`` stays
0 failed on the final netlist from the first cycle, since ``scan_out``
followed the tail flag (0 after reset, so 1 at its inverting output).
In the top's gate-level run the lanes are their RTL, whose ``scan_out``
is 0, so in release 1.2 the top's ``scan_out`` was 0 there.

Top run 8 therefore returns to the release's chains, ending in the
lanes, and puts an AND gate with ``scan_en`` beside each ``scan_out``
port (``scan_out_gate``): outside shift ``scan_out`` is 0, and no
functional path reaches the port. Its sign-off passed ``slack``
(66 of 66), ``electrical`` and ``power``. The project's scan shift check
then failed on it: with ``scan_en`` already 0 between the last shift and
the capture, the gate lost the bit that ``scan_out`` holds then (one bit
in chains 0 and 2; chain 1 read back after capture as 7,358 bits,
inverted, against its 7,326). Top run 9 gates
with ``test_mode``, which is 1 for a whole scan test and 0 in
functional use. Its flow ended at -6.0 ps setup, -2.6 ps at its hold
stage. Its sign-off (stopped after ``power``) missed setup by 20.1 ps at
SS in func and mbist (322 endpoints, -2.33 ns in all, the worst from
``hst_tdata[625]`` into a host slice), and ``electrical`` found seven
ports that meet logic with no buffer: the six ``scan_out`` ports, which
the flow's port buffering passed over since the constraints hold the
gates' outputs at 0, and ``jtag_trst_n``, whose loads repair had
partly moved onto the port's net. The chain check and the scan shift and
BIST simulations passed on it, and its hand-off was read back: the SDC stood alone in every mode, and
the read-back's view-against-netlist comparison failed only on the six
``scan_out`` ports, which the view times and the netlist, with
``test_mode`` held at 0, does not.

Top run 10 gives each ``scan_out`` port a buffer of its own after its
gate (``scan_out_buffer``). On the same lane it ended at +9.6 ps setup
and +10.4 ps hold in the flow, and +9.7 ps at its hold stage. Top run
10 is the grade's top; its sign-off is in ``pit_top_1150_signoff.txt``
and its figures in the README.

Its sign-off passed 27 checks, ``slack`` among them (66 of 66: +0.8 ps
setup at SS on ``hst_tdata[264]`` into host slice 2, +10.1 ps hold at
FF), ``electrical``, ``power`` (473.4 mW) and ``ir`` (1.60% VDD, 1.72%
VSS), and failed ``drc`` on its ``tool:`` row (2,716 M4.W.3 markers,
all on SRAM supply pins), ``record`` (no row yet) and ``levels``: the
lane's GDS had been written again, with a new date in its header, when
the lane's final stage ran again for its chain file, so no run of the
lane had judged that GDS. The lane was then signed off again on it
(SIGNOFF PASS, 28 checks, the same figures, written to ``signoff.csv``), and
``signoff run signoff/pit_top_1150.toml --only levels`` then passed. Flat timing of both final netlists on the sign-offs'
parasitics: +10.1 ps setup (SS, func and mbist), +10.1 ps hold (FF),
with ``scan_out`` held at 0 outside test (``flat_timing_1150.txt``).

3. Record and read-back
=======================

On 2026-12-26 the grade top was built again from the committed files
(commit ``a51ae9e``) at 8 threads, as ``make signoff`` builds it: its
final DEF was run 10's byte for byte (sha256 ``958a43ab``). The checks
that give the top's main figures were then run on it with ``--record``
(bench, size, placement, routing, power, slack, constrained and
exceptions: all passed, 63 minutes, most of it in ``constrained``), and
the 18 figures went into ``signoff.csv`` (commit ``c613f3a``): setup
+0.826 ps, hold +10.1 ps, 473.4 mW, 46,822 cells synthesized, 129,918
timed endpoints.

The hand-off read-back's failure on the six ``scan_out`` ports was a
gap in the read-back, not in the views: the view's arcs to those ports
are the scan output's timing, which the func constraints, holding
``test_mode`` at 0, leave untimed in the netlist. The read-back now
asks the timer which outputs the netlist holds constant, and compares
such outputs, timed by the view alone, under the shift constraints in
view and netlist alike (commit ``33d5728``). On the grade's hand-off of
lane run 10 and top run 10 it passed: the held outputs' setup slacks
differ by -12.8 ps at most (slow) and hold by +2.8 ps
(``handoff_readback_1150.txt``); with 50 ps more setup uncertainty in
the netlist's shift sessions it fails on all six, which
``make GRADE=1150 handoff-readback-bad`` now checks.

4. Lane clock pin, scan hop and the top's repairs
=================================================

The layouts of ``56c8c0a`` (lane of ``cf7b5d9``) left four items at
1.15 GHz: the top's setup (-1.8 ps on three host inputs into
``g_port[0].u_host_slice``, padded by the top's hold repair), its port
skew (five port-slice registers behind ``hst_tready`` 60.0 ps ahead of
the registers' mean, moved there by ``early_launch_ports``), flat timing
(-0.7 ps from ``scan_lockup_2`` and ``scan_lockup_6`` into lanes 2 and
5), and the hand-off read-back (the lane's views 7.3 ps better than its
netlist). The changes below were laid out together with the dispatcher
of ``rate_lane_rounds.rst``.

- Every hold repair of the top and its routed rounds keep the flow's
  setup margin of 5 ps (``1e3753c``, with the hook of ``cc5a61e``).
- Only ``u_bist_control.running`` takes the earlier clock
  (``early_launch_cells``), and the lockup latch ahead of each lane
  stands below the lane's first scan input (``lockup_at_lane``,
  ``c8297c2``).
- The lane's clock pin drives one buffer (``clock_input_buffer``,
  ``a2d29a6``). The port net had run 62 um to the tree's root, the
  second root and four SRAM buffers (24.6 fF); the views lump that load
  on the pin, where the driving cell sees none of the wire's resistance.
- The lane's flow gives each side of the hop between its chains a
  quarter of the period (``29a3a6c``).

The table below gives the flow's figures of each layout (router's
extraction; the top's at its final stage, SS and FF).

.. table:: Layouts at 869 ps, flow figures

   ==========  =================  ============  =====================================
   Commit      Lane (final.def)   Lane          Top
   ==========  =================  ============  =====================================
   ``c8297c2`` ``b47367fa``       --            dispatcher missed 174 ps at global
                                                route, stopped
   ``deb2a0d`` ``f5cc1f95``       +36.0 / +12.5 -24.7 / +6.6 (``chosen_lane``)
   ``9890cb6`` ``f5cc1f95``       +36.0 / +12.5 +7.0 / +9.3; 50,046 cells
   ``7b0ccfa`` ``f5cc1f95``       +36.0 / +12.5 -0.1 / +3.4 (``u_lane2/scan_out[2]`` to
                                                ``scan_in[3]``)
   ``29a3a6c`` ``b2c12668``       +11.0 / +3.2  +10.6 / +5.9; 47,819 cells
   ==========  =================  ============  =====================================

With the buffer at the lane's clock pin the lane's clock came 23 ps
later behind its pins, and the top's half-period hop between the lane's
chains, which the views time through the lane's arcs (331.1 ps from the
clock pin to ``scan_out[2]``, 50.4 ps of setup at ``scan_in[3]``), missed
by 0.1 ps. Each scan input had three hold buffers for the flow's
minimum input delay of 0; with the quarter-period budgets the lane's
view reads -41 to -36 ps of setup at ``scan_in[3]`` (27 to 40 ps
before) and 104 ps of hold, which the hop's half period covers. A
revert of that change (``6a9b973``) had misread the arcs and was undone
before it was laid out.

On the layouts of ``29a3a6c`` flat timing on the flow's parasitics reads
+15.2 ps setup (SS, func and mbist), and the hand-off read-back of the
lane of ``a2d29a6`` passed (``handoff_readback_1150.txt``).

Sign-offs of the layouts of ``29a3a6c``, each with ``--record``: the
lane SIGNOFF PASS, 28 checks, +28.2 ps setup and +3.5 ps hold, IR
0.359%, 73.0 mW (``pit_lane_1150_signoff.txt``); the top SIGNOFF OPEN,
28 checks and only ``drc`` open on its ``tool:`` row (2,848 M4.W.3
markers, all on SRAM supply pins), +13.2 ps setup, +5.5 ps hold, port
skew 27.4 ps against 43.45 ps, 467.5 mW (``pit_top_1150_signoff.txt``).
Flat timing on the sign-offs' parasitics gives +21.1 ps setup and
+5.5 ps hold (``flat_timing_1150.txt``). A first run of that top's
sign-off failed ``slack`` only on the pending rows of the earlier
misses, which nothing failed under any more; the rows were removed and
the top signed off again.
