.. =====================================================================
.. README.rst
.. Table of layout runs and their records
.. =====================================================================

====
Runs
====

The table below lists the layout runs. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty; before
the clock tree the clocks are ideal. Overflow is the placer's final
density overflow, and after routing the global router's. Area is
standard-cell area without macros and taps; after placement it is the
layout's design area less the macros' 5,618 um2. The top's global
route at 66bae82 failed on congestion (GRT-0116): 1,088 completion-bus
nets had to cross the 1.1 um gap between the west die edge and
``u_lane0``. The lane row at 31cc797 is the rebuild with wider M5
straps, timed by the sign-off. From c514ab1 the top has its bus columns;
the rows at d19ed8f are the clean build of ``make signoff``, with the
FIFO change of 92f6bb0. The top's timing before the last row is the
flow's own; its area after routing is the standard-cell area that the
sign-off reports. The rows at 91a2030 are the top rebuilt with its
chains ordered by clock leaf and the hold stage, on the same lane; their
figures are the flow's, the hold stage's on parasitics extracted as
sign-off extracts them, and the area is the flow's cell area. The rows
at bc3fc56 are both levels rebuilt with 32 run slots, which were not
kept (command_depth.rst); their timing is the flow's, and the lane's
area is the sign-off's cell area. The row at 4751adc is the top of
release 1.0 (its lane is that of 31cc797), with the flow's timing and
the sign-off's cell area. The rows at 0103772 are both levels rebuilt
with 32 run slots and the counters of open runs per command; their
layouts are those of release 1.1 (``79966f8``), whose clean build gave
the same DEFs. Their timing is the flow's, and the area the sign-off's
cell area. The rows of the IDCODE ECO are its stage on the routed top of
release 1.1, with the flow's timing in the worst of the sign-off modes.
The first routed eight nets against the ECO's plan of four, since the
router moved four neighbours, and the second, the layout of release
1.2, changed only the planned nets (``eco_idcode.rst``).

.. table:: Runs

   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========
   Commit     Level      Stage reached   WNS (ps)    TNS (ps)     Hold (ps)   Overflow   DRC   Area (um2)
   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========
   fccfcce    pit_lane   detail place    +48.5       0            +29.1       0.099      --    3,369
   fccfcce    pit_top    detail place    -1,166.8    -5,674       -462        0.152      --    7,565
   372fab5    pit_lane   detail place    +39.8       0            +25.3       0.099      --    3,439
   372fab5    pit_lane   clock tree      +17.7       0            +10.0       --         --    3,565
   372fab5    pit_lane   global route    -120.0      <0           -1.2        0          --    3,622
   372fab5    pit_lane   routed, ECO     +53.9       0            +10.1       0          0     3,627
   372fab5    pit_top    detail place    +24.7       0            +20.2       0.098      --    --
   66bae82    pit_top    clock tree      -63.3       -3,130       +6.8        --         --    9,677
   66bae82    pit_top    global route    --          --           --          failed     --    --
   977d2fd    pit_top    detail place    +18.2       0            +17.3       --         --    --
   977d2fd    pit_top    routed, ECO     -12.8       -12.8        +2.2        0          0     --
   31cc797    pit_lane   routed, ECO     +24.2       0            +7.4        0          0     --
   c514ab1    pit_top    detail place    +20.2       0            +20.6       --         --    --
   c514ab1    pit_top    clock tree      -75.4       <0           +5.2        --         --    --
   c514ab1    pit_top    global route    +4.3        0            +0.2        --         --    --
   c514ab1    pit_top    routed, ECO     +9.3        0            +8.0        --         0     9,313
   d19ed8f    pit_top    detail place    +35.9       0            +20.9       0.099      --    --
   d19ed8f    pit_top    clock tree      -9.7        <0           +5.2        --         --    --
   d19ed8f    pit_top    global route    +10.9       0            -0.7        --         --    --
   d19ed8f    pit_top    routed, ECO     +16.1       0            +8.4        --         0     9,680
   91a2030    pit_top    clock tree      -9.5        <0           +5.4        --         --    9,073
   91a2030    pit_top    global route    +25.7       0            +0.6        --         --    --
   91a2030    pit_top    routed, ECO     +1.4        0            +6.2        --         0     9,292
   91a2030    pit_top    hold stage      +3.3        0            +6.8        --         0     9,292
   bc3fc56    pit_lane   clock tree      +19.3       0            +10.1       --         --    --
   bc3fc56    pit_lane   global route    -95.6       <0           +4.1        --         --    --
   bc3fc56    pit_lane   routed, ECO     +19.5       0            +10.1       --         0     3,589
   bc3fc56    pit_top    clock tree      -24.3       <0           +5.3        --         --    --
   bc3fc56    pit_top    global route    +10.9       0            +0.3        --         --    --
   bc3fc56    pit_top    routed, ECO     +0.6        0            +10.5       --         0     --
   bc3fc56    pit_top    hold stage      +4.6        0            +10.3       --         0     --
   4751adc    pit_top    routed, ECO     +4.0        0            +9.1        --         0     9,555
   0103772    pit_lane   clock tree      +19.3       0            +10.1       --         --    --
   0103772    pit_lane   global route    -95.6       <0           +4.1        --         --    --
   0103772    pit_lane   routed, ECO     +19.5       0            +10.1       --         0     3,589
   0103772    pit_top    clock tree      -62.6       -265.5       +5.2        --         --    --
   0103772    pit_top    global route    +21.0       0            +0.8        --         --    --
   0103772    pit_top    routed, ECO     +21.1       0            +3.3        --         0     --
   0103772    pit_top    hold stage      +17.2       0            +3.5        --         0     10,759
   66aab2d    pit_top    IDCODE ECO      +21.1       0            +3.3        --         0     --
   aefb23f    pit_top    IDCODE ECO      +21.1       0            +3.3        --         0     10,759
   bbc3ecb    pit_lane   routed, ECO     +32.9       0            +12.8       --         0     3,771
   bdaa60c    pit_top    detail place    -47.6       <0           --          --         --    --
   bdaa60c    pit_top    clock tree      +1.0        0            --          --         --    --
   bdaa60c    pit_top    global route    +17.8       0            --          --         --    --
   bdaa60c    pit_top    routed, ECO     +9.6        0            +10.4       --         0     --
   bdaa60c    pit_top    hold stage      +9.7        0            --          --         0     10,769
   f9fe72b    pit_top    global route    -241.5      <0           --          --         --    --
   f76557f    pit_top    routed, final   -26.8       -47.7        +8.6        --         0     --
   c989b2e    pit_top    clock tree      stopped     --           --          --         --    --
   01723c2    pit_lane   routed, final   +8.4        0            +10.1       --         0     --
   bb5100a    pit_top    routed, final   +1.8        0            +3.2        --         0     --
   c510906    pit_lane   routed, final   +20.1       0            +14.4       --         0     --
   c510906    pit_top    routed, final   +0.1        0            +8.5        --         0     --
   2906281    pit_top    global route    +18.4       0            -1.9        --         --    --
   2906281    pit_top    routed, final   +7.1        0            +9.3        --         0     --
   2906281    pit_top    global route    +0.3        0            -2.0        --         --    --
   2906281    pit_top    routed, final   -9.5        -19.0        +11.0       --         0     --
   cf7b5d9    pit_lane   routed, final   +7.4        0            +10.1       --         0     --
   cf7b5d9    pit_lane   routed, final   +30.2       0            +14.5       --         0     --
   56c8c0a    pit_top    routed, final   +14.0       0            +9.4        --         0     --
   56c8c0a    pit_top    routed, final   +0.7        0            +6.5        --         0     --
   7b0ccfa    pit_top    routed, final   +11.7       0            +11.5       --         0     --
   29a3a6c    pit_lane   routed, final   +11.0       0            +3.2        --         0     --
   29a3a6c    pit_top    routed, final   +10.6       0            +5.9        --         0     --
   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========

The rows at bbc3ecb and bdaa60c are the 1.15 GHz grade (``make
GRADE=1150``, 869 ps): the lane of its run 10 and the top of its run 10,
with the flow's timing and the sign-offs' cell areas. Their earlier
runs, which decided the grade's settings, are in ``grade_1150.rst``.

The rows from f9fe72b are layouts of the repaired RTL, with the flow's
timing (``rate_run_end_reset.rst``). The top of c989b2e stopped at its
clock tree with two completion-bus bits off their column. The rows at
01723c2 and bb5100a (1.06 GHz) and at c510906 (1.15 GHz) are the layouts
of ``66de0b7`` that were signed off; their sign-off figures are in the
README. A whole ``make signoff`` of the four configurations of
``66de0b7`` was not run.

The rows at 2906281 are the tops of the lane choice by rank
(``rate_lane_rank.rst``), 1.06 GHz first and 1.15 GHz second, with the
flow's timing, hold at the fast corner. Their lanes are those of
01723c2 and c510906, whose inputs did not change. The 1.15 GHz top's
flow report misses by 9.5 ps at ``hst_tready[1]``, whose port buffer
is a delay cell (HB1xp67), which only hold repair may use; its sign-off slack run on the same
layout gives +3.9 ps setup and +10.3 ps hold, and the 1.06 GHz top's
+19.7 ps and +9.3 ps.

The rows at cf7b5d9 and 56c8c0a are the layouts of the SRAM clocks,
delay-cell hold repair and early launch clocks (``lane_macro_clock.rst``),
1.06 GHz first and 1.15 GHz second in each pair, with the flow's timing.
Their sign-offs, each with ``--record``: both lanes SIGNOFF PASS (+6.6
and +32.0 ps setup), the 1.06 GHz top SIGNOFF OPEN with only ``drc``
open on its ``tool:`` row (+17.3 ps), the 1.15 GHz top SIGNOFF FAIL on
``slack`` (-1.8 ps) and ``clocks`` (port skew), excerpts in
``pit_*_signoff.txt``. A rebuild at ``f84d780`` in a copy of the build
folder, with ``make top-gds`` at 8 threads, redid the 1.06 GHz lane from
its floorplan and the top from its synthesis, and gave the same final
DEFs and lane views.

The row at 7b0ccfa is the 1.06 GHz top with the lane plan in rounds
(``rate_lane_rounds.rst``) on the lane of cf7b5d9, whose rebuild at
b098f91 gave the same DEF. The rows at 29a3a6c are the 1.15 GHz lane
with the buffer at its clock pin and the quarter-period scan budgets,
and the 1.15 GHz top on it (``grade_1150.rst`` section 4). Their
sign-offs, each with ``--record``: both lanes SIGNOFF PASS (+6.6 and
+28.2 ps setup), both tops SIGNOFF OPEN with only ``drc`` open on its
``tool:`` row (+14.7 and +13.2 ps setup, +10.9 and +5.5 ps hold). A top
sign-off took 2 h 13 min to 2 h 23 min beside another top's, and memory ran out
once with two tops, a lane and a fourth run started beside them: the
1.15 GHz top's run was killed and run again.

A whole ``make signoff`` of both grades builds five layouts and signs
off five configurations. Release 1.2's run of three took 3 h 01 min,
with both tops signed off side by side in 2 h 12 min and peak memory
43.9 GB of 47 GB (``release_1.2.rst``). The grade adds a lane of about
3 minutes to build and 20 minutes to sign off beside the tops' builds,
a top of about 12 minutes to build, and a top sign-off of about 70
minutes that runs alone beside the checks of the 1.06 GHz tops, then
its own checks and hand-off. The release 1.3 run (``release_1.3.rst``)
took 4 h 54 min in all, against 4 h 45 min estimated from the parts;
memory in use peaked at 42.2 GB of 47 GB with the two 1.06 GHz tops
signed off side by side, with no swap on the machine. It wrote 34 GB
into the build folder; the target asks for 60 GB free.

CI (``make ci``) adds the grade's lane placement with ``--early`` on
it (``ci-grade-lane-early``) and ``--early`` on the grade top's
synthesized netlist (``ci-grade-top-early``). On levels already built
the two sign-off steps took 1 min 30 s and 2 min 54 s. The whole CI
command from a clean build, ten steps, passed in 1,884 s (31 min 24 s)
on the CI run of commit ``a51ae9e``, against 17 minutes for eight steps
in ``ci_clean_build.rst``; the grade adds its lane's build to routing
and views (the grade top's synthesis reads them) and the grade top's
synthesis.

The records below each cover a run that decided something.

.. table:: Records

   ==========================  ================================================
   Record                      Subject
   ==========================  ================================================
   ``first_synthesis.rst``     cell counts of both levels and the top's cut
   ``first_bench.rst``         the testbench against the first RTL
   ``first_placement.rst``     placement of both levels, the top's long paths
   ``bench_mutants.rst``       coverage, mutants and each survivor
   ``lane_signoff.rst``        whole sign-offs of the routed lane, IR drop fix
   ``top_route.rst``           the top's clock tree, route and partial sign-off
   ``ci_clean_build.rst``      a clean build that routed the lane differently
   ``top_signoff.rst``         the top's bus columns and its whole sign-offs
   ``top_hold_area.rst``       the top's hold buffers and the two extractions
   ``lane_macro_clock.rst``    clock arrival at the lane's SRAMs, four layouts
   ``top_drc_probe.rst``       the top's M4.W.3 markers, SRAM views and seeds
   ``command_depth.rst``       command and run table depth against DMA latency
   ``release_1.0.rst``         clean-clone sign-off of release 1.0
   ``release_1.1.rst``         clean-clone sign-off of release 1.1
   ``eco_idcode.rst``          the IDCODE ECO on the routed top, its routing
   ``release_1.2.rst``         clean-clone sign-off of release 1.2 with the ECO
   ``release_1.3.rst``         clean-clone ``make signoff`` of release 1.3, five configurations
   ``handoff_readback.txt``    hand-off views read back against the netlists
   ``grade_1150.rst``          the 1.15 GHz grade's lane and top runs
   ``rate_run_end_reset.rst``  the rate, run-end and reset repairs and layouts
   ``rate_lane_rank.rst``      the lane choice by rank among the enabled lanes
   ``rate_lane_rounds.rst``    the lane plan in rounds on fewer lanes than drives
   ``flat_timing_1150.txt``    flat timing of the 1.15 GHz grade, top and lanes
   ==========================  ================================================
