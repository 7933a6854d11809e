.. =====================================================================
.. release_1.2.rst
.. Clean-clone sign-off of release 1.2
.. =====================================================================

=====================
Release 1.2 sign-off
=====================

Release 1.2 is commit ``164ad2c``. It is release 1.1 (``79966f8``) with
IDCODE version 2 made as an ECO on the routed top (``runs/eco_idcode.rst``),
stand-alone hand-off SDC, and ``make signoff`` extended to the ECO top.
The repository was cloned into a folder beside the locked limits, so
that ``lock`` is judged in the run, with an empty build folder on
/var/cache. Before the run the old scratch builds were removed, and the
target found 97 GB free against the 40 GB that it asks for. A whole
run writes 21 GB (the clone's build folder after the run).

``make THREADS=8 signoff`` ran once, without a break, from 10:15 to
13:16 UTC on 2026-12-25. The phases below are the target's own stamps.

.. code-block:: text

   10:15 start (make THREADS=8 signoff)
   signoff: 97 GB free for the build, 40 GB needed
   == 10:30 lane sign-off beside the top's build
   == 10:57 sign-off of both tops
   == 13:09 checks of both tops
   == 13:13 hand-off
   == 13:16 signoff: 0 parts failed

While both tops were signed off side by side, the machine's memory in
use reached 43.9 GB of 47 GB (sampled every 20 s). A 16 GB swap file
was added at 11:06 as a guard, and was not used.

1. Layouts
==========

The clean build gave the layouts of release 1.1 byte for byte, and the
ECO top of the recorded ECO sign-off (``runs/eco_idcode.rst``). The
table below gives the sha256 of each ``final.def``.

.. table:: Final DEFs

   ================  ======================  ==============================
   Level             sha256 (first 16)       Same as
   ================  ======================  ==============================
   ``pit_lane``      ``7cfe4672f9a5a328``    release 1.1
   ``pit_top``       ``29502dbc148f200a``    release 1.1
   ``pit_top_eco``   ``2c6e4584207d07be``    the recorded ECO sign-off
   ================  ======================  ==============================

2. Verdicts
===========

The verdict lines of the three configurations are below. Excerpts are
in ``runs/pit_lane_signoff.txt``, ``runs/pit_top_signoff.txt`` and
``runs/pit_top_eco_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS pit_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pit_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
         fail rule/M4.W.3: 2796 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (6.2 ...
   SIGNOFF OPEN pit_top_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
         fail rule/M4.W.3: 2796 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (6.2 ...

The lines of ``lock`` and ``record`` of each run are below. ``record``
compared each run's figures with the committed ``runs/signoff.csv``;
the run recorded nothing.

.. code-block:: text

   pit_lane: PASS  lock         2 of 2 items passed, 0 s
   pit_lane: PASS  record       19 of 19 items passed, 0 s
   pit_top: PASS  lock         2 of 2 items passed, 0 s
   pit_top: PASS  record       20 of 20 items passed, 0 s
   pit_top_eco: PASS  lock         1 of 1 items passed, 0 s
   pit_top_eco: PASS  record       20 of 20 items passed, 0 s

Each top's only open item is its ``tool:`` row in ``signoff/pending``:
all 2,796 M4.W.3 markers of each lie on SRAM supply pins inside the
lanes (``make checks-sram-pins`` and ``make checks-eco`` in the same
run, ``runs/top_drc_probe.rst``).

3. ECO
======

The lines of the ECO top's ``frozen``, ``equiv`` and ``goals`` reports
are below.

.. code-block:: text

   PASS  frozen
         pass placement: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass clock_tree: 0 changes
   PASS  equiv
         pass ports: the same port bits as the synthesised netlist
         pass outputs: 1679 of 1679 outputs proved equal to the synthesised netlist
         pass registers: 15170 of 15170 registers' next states proved equal to the synthesised netlist
         pass clocks: 15170 of 15170 registers' clocks and edges proved equal to the synthesised netlist
         pass resets: 15170 of 15170 registers' resets and sets proved equal to the synthesised netlist
         pass macros: 5778 of 5778 macro inputs proved equal to the synthesised netlist
   PASS  goals
         pass bench_sector_cycles: 260 (at most 260)
         pass bench_merged_sector_cycles: 260 (at most 260)
         pass die_area_um2: 1.5924e+05 (at most 1.5925e+05)
         pass cells_moved: 0 (at most 0)
         pass cells_added: 1 (at most 1)
         pass cells_removed: 0 (at most 0)
         pass nets_rerouted: 4 (at most 4)
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

4. Figures
==========

The table below gives the main figures of the run.

.. table:: Release run figures

   =====================================  ================  ================  ================
   Figure                                 pit_lane          pit_top           pit_top_eco
   =====================================  ================  ================  ================
   verdict                                PASS, 29 checks   OPEN, 29 passed   OPEN, 30 passed
   setup slack, worst mode and corner     +20.9 ps          +24.5 ps          +23.3 ps
   hold slack, worst mode and corner      +9.9 ps           +3.5 ps           +3.5 ps
   static IR drop, VDD and VSS            0.33%, 0.35%      1.52%, 1.63%      1.52%, 1.63%
   power at SS, merged phase              70.1 mW           449.0 mW          449.0 mW
   synthesized cells (own)                18,710            46,777            46,665
   wire length                            274,388 um        884,692 um        884,792 um
   DRC markers judged                     0                 2,796 (M4.W.3)    2,796 (M4.W.3)
   sector rate, plain and merged          260, 260 cycles   260, 260 cycles   260, 260 cycles
   merged rate at 692 + 8 and 400 + 300   258 cycles        258 cycles        258 cycles
   =====================================  ================  ================  ================

5. Project checks
=================

Every check passed on the base top (``make checks``) and on the ECO top
(``make checks-eco``), and each failing case was seen to fail. The
lines below are the checks' summaries.

.. code-block:: text

   XCHECK PASS 13 outputs known in 2000 samples
   XCHECK PASS 13 outputs known in 2000 samples
   slvt: 117 of 23930 cells, 0.49% (limit 25%) pass in build/pit_lane/final.def
   slvt: 3351 of 69669 cells, 4.81% (limit 25%) pass in build/pit_top/final.def
   hold: 1936 buffers, 167.2 of 3588.6 um2, 4.66% (limit under 8%) pass in build/pit_lane/final.def
   hold: 8232 buffers, 650.8 of 10759.2 um2, 6.05% (limit under 8%) pass in build/pit_top/final.def
   utilisation: 48.06% (target 50 +- 5%) pass in build/pit_lane/taps.def
   channels: 0 misses in build/pit_top/final.def
   bad cases: 0 not seen to fail
   BIST PASS 48 macros, engines busy 2562 core cycles in build/pit_top/final.v build/pit_lane/final.v
   flat: func   slow  setup     +0.1 ps  TNS       0.0 ps     0 endpoints  hold    +23.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: shift  slow  setup    +24.4 ps  TNS       0.0 ps     0 endpoints  hold    +23.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: mbist  slow  setup     +0.1 ps  TNS       0.0 ps     0 endpoints  hold    +23.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: func   fast  setup   +166.5 ps  TNS       0.0 ps     0 endpoints  hold     +3.5 ps  TNS       0.0 ps     0 endpoints  pass
   flat: shift  fast  setup   +220.6 ps  TNS       0.0 ps     0 endpoints  hold     +3.5 ps  TNS       0.0 ps     0 endpoints  pass
   flat: mbist  fast  setup   +166.5 ps  TNS       0.0 ps     0 endpoints  hold     +3.5 ps  TNS       0.0 ps     0 endpoints  pass
   macro pin markers: 2796 of 2796 M4.W.3 markers on the supply pins of 8 SRAMs in each of 6 lanes, pass
   checks: 0 failed
   XCHECK PASS 13 outputs known in 2000 samples
   slvt: 117 of 23930 cells, 0.49% (limit 25%) pass in build/pit_lane/final.def
   slvt: 3351 of 69670 cells, 4.81% (limit 25%) pass in build/pit_top_eco/final.def
   hold: 1936 buffers, 167.2 of 3588.6 um2, 4.66% (limit under 8%) pass in build/pit_lane/final.def
   hold: 8232 buffers, 650.8 of 10759.3 um2, 6.05% (limit under 8%) pass in build/pit_top_eco/final.def
   channels: 0 misses in build/pit_top_eco/final.def
   BIST PASS 48 macros, engines busy 2562 core cycles in build/pit_top_eco/final.v build/pit_lane/final.v
   flat: func   slow  setup     +0.1 ps  TNS       0.0 ps     0 endpoints  hold    +23.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: shift  slow  setup    +24.4 ps  TNS       0.0 ps     0 endpoints  hold    +23.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: mbist  slow  setup     +0.1 ps  TNS       0.0 ps     0 endpoints  hold    +23.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: func   fast  setup   +166.5 ps  TNS       0.0 ps     0 endpoints  hold     +3.5 ps  TNS       0.0 ps     0 endpoints  pass
   flat: shift  fast  setup   +220.6 ps  TNS       0.0 ps     0 endpoints  hold     +3.5 ps  TNS       0.0 ps     0 endpoints  pass
   flat: mbist  fast  setup   +166.5 ps  TNS       0.0 ps     0 endpoints  hold     +3.5 ps  TNS       0.0 ps     0 endpoints  pass
   macro pin markers: 2796 of 2796 M4.W.3 markers on the supply pins of 8 SRAMs in each of 6 lanes, pass
   checks-eco: 0 failed

6. Hand-off
===========

``make handoff`` built the views of the lane and the ECO top, and
``make handoff-readback`` read them back. The lines below are from its
report.

.. code-block:: text

   pit_lane: pins  netlist 1688 (963 in, 725 out), LEF 1688 + 2 supply, Liberty slow 1688 + 2 supply, Liberty typical 1688 + 2 supply, Liberty fast 1688 
   pit_lane: slow setup largest difference at one port  -12.8 ps (cpl_in[164]: view +338.0, netlist +350.8); 3 of 1685 ports differ by more than 10 ps
   pit_lane: slow hold  largest difference at one port  +10.1 ps (cpl_in[102]: view +12.9, netlist +2.8); 1 of 1685 ports differ by more than 10 ps
   pit_lane: fast setup largest difference at one port   -6.3 ps (cpl_in[102]: view +349.1, netlist +355.4); 0 of 1685 ports differ by more than 10 ps
   pit_lane: fast hold  largest difference at one port   +5.3 ps (cpl_in[102]: view -9.8, netlist -15.1); 0 of 1685 ports differ by more than 10 ps
   pit_lane: func  1687 ports, 6740 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_lane: shift 1687 ports, 6744 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_lane: mbist 1687 ports, 6740 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_top: pins  netlist 4168 (2483 in, 1685 out), LEF 4168 + 2 supply, Liberty slow 4168 + 2 supply, Liberty typical 4168 + 2 supply, Liberty fast 4168
   pit_top: slow setup largest difference at one port  -12.9 ps (cpl_in[164]: view +598.6, netlist +611.4); 2 of 4134 ports differ by more than 10 ps
   pit_top: slow hold  largest difference at one port   +7.7 ps (cpl_in[164]: view -244.9, netlist -252.6); 0 of 4134 ports differ by more than 10 ps
   pit_top: fast setup largest difference at one port   -6.2 ps (cpl_in[164]: view +583.6, netlist +589.7); 0 of 4134 ports differ by more than 10 ps
   pit_top: fast hold  largest difference at one port   +4.0 ps (cpl_in[37]: view -166.2, netlist -170.2); 0 of 4134 ports differ by more than 10 ps
   pit_top: func  4165 ports, 16542 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_top: shift 4166 ports, 16550 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_top: mbist 4165 ports, 16542 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   readback: PASS
   seen to fail  readback_lib_pin: pit_lane: MISS pins differ between netlist and Liberty slow: 1 only in netlist: lane_idle
   seen to fail  readback_sdc_budget: pit_lane: MISS func: hst_tvalid setup slow slack hand-off +38.5071 ps, helper +48.5071 ps, differ by
   == handoff: 32 files in build/handoff

7. Not run or open
==================

* The tops are not signed off: each is open on its DRC ``tool:`` row.
* ``lane_macro_clock`` stays open with its figure of release 1.1, since
  the lane's layout is unchanged; ``make lane-sram-arrival`` was not run
  again.
* The scan shift and BIST checks are zero-delay simulations.
* CI (``.ci/run`` with an empty HOME) ran on a clean clone of
  ``164ad2c`` beside the release run: 8 passed, 0 failed, in 1,609 s.
