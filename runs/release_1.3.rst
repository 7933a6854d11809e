.. =====================================================================
.. release_1.3.rst
.. Clean-clone sign-off of release 1.3
.. =====================================================================

=====================
Release 1.3 sign-off
=====================

Release 1.3 is commit ``c613f3a``. It is release 1.2 (``164ad2c``) with
the 1.15 GHz grade beside it: the grade's lane and top, built from
release 1.2's sources by the same stage scripts with their own
constraints and settings (``runs/grade_1150.rst``), and ``make signoff``
extended to all five configurations (lane, base top and ECO top at
1.06 GHz; lane and top at 1.15 GHz), the project's checks on each top,
and the hand-off of both grades, built and read back.

The repository was cloned into a folder beside the locked limits, so
that ``lock`` is judged in every configuration, with an empty build
folder on /var/cache linked as ``build``; nothing else was set up by
hand, and the machine had no swap. The target found 83 GB free against
the 60 GB that it asks for.

``make THREADS=8 signoff`` ran once, without a break, from 00:57 to
05:51 UTC on 2026-12-26: 4 h 54 min, against the 4 h 45 min estimated
from its parts. The phases below are the target's own stamps.

.. code-block:: text

   00:57 start (make THREADS=8 signoff)
   signoff: 83 GB free for the build, 60 GB needed
   == 00:57 both lanes
   == 01:14 lane sign-offs beside the tops' builds
   == 01:44 sign-off of both 1.06 GHz tops
   == 04:04 sign-off of the 1.15 GHz top beside the 1.06 GHz tops' checks
   == 05:39 checks of the 1.15 GHz top beside the 1.06 GHz hand-off
   == 05:44 hand-off of the 1.15 GHz grade
   == 05:51 signoff: 0 parts failed

The machine's memory in use, sampled every 20 s (882 samples of
``free -m``), peaked at 42,182 MB of 47 GB at 02:05:54, with 6,144 MB
available, while the two 1.06 GHz tops were signed off side by side.
The machine has no swap, and none was added. The run wrote 34 GB into
the build folder.

1. Layouts
==========

The clean build gave the layouts of the separate runs byte for byte.
The table below gives the sha256 of each ``final.def``.

.. table:: Final DEFs

   ==================  ======================  ========================================
   Level               sha256 (first 16)       Same as
   ==================  ======================  ========================================
   ``pit_lane``        ``7cfe4672f9a5a328``    release 1.2
   ``pit_top``         ``29502dbc148f200a``    release 1.2
   ``pit_top_eco``     ``2c6e4584207d07be``    release 1.2
   ``pit_lane_1150``   ``3eab974d70bee251``    the grade's lane run 10
   ``pit_top_1150``    ``958a43abda2d21ce``    the grade's top run 10
   ==================  ======================  ========================================

2. Verdicts
===========

The verdict lines of the five configurations are below. Excerpts are in
``pit_lane_signoff.txt``, ``pit_top_signoff.txt``,
``pit_top_eco_signoff.txt``, ``pit_lane_1150_signoff.txt`` and
``pit_top_1150_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS pit_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pit_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN pit_top_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pit_lane_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pit_top_1150 (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

Each top's only open item is its ``tool:`` row in ``signoff/pending``,
tried again in this run with sign-off 1.6d: the same markers as before,
all on the supply pins of the SRAMs inside the lanes, which the
project's ``checks-sram-pins`` places one by one in the same run.

.. code-block:: text

   pit_top: fail rule/M4.W.3: 2796 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (6.29
   pit_top_eco: fail rule/M4.W.3: 2796 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (
   pit_top_1150: fail rule/M4.W.3: 2716 of 'M4 vertical width may not be an even integer multiple of its minimum width' at 

The lines of ``lock`` and ``record`` of each configuration are below.
``record`` compared each run's figures with the committed
``runs/signoff.csv``; the run recorded nothing.

.. code-block:: text

   pit_lane: PASS  lock         3 of 3 items passed, 0 s
   pit_lane: PASS  record       19 of 19 items passed, 0 s
   pit_top: PASS  lock         3 of 3 items passed, 0 s
   pit_top: PASS  record       20 of 20 items passed, 0 s
   pit_top_eco: PASS  lock         2 of 2 items passed, 0 s
   pit_top_eco: PASS  record       20 of 20 items passed, 0 s
   pit_lane_1150: PASS  lock         3 of 3 items passed, 0 s
   pit_lane_1150: PASS  record       19 of 19 items passed, 0 s
   pit_top_1150: PASS  lock         3 of 3 items passed, 1 s
   pit_top_1150: PASS  record       20 of 20 items passed, 0 s

3. Figures
==========

.. table:: Release run figures

   ======================================  ===============  ===============  ===============  ===============  ===============
   Figure                                  pit_lane         pit_top          pit_top_eco      pit_lane_1150    pit_top_1150
   ======================================  ===============  ===============  ===============  ===============  ===============
   core period                             943 ps           943 ps           943 ps           869 ps           869 ps
   verdict                                 PASS, 29         OPEN, 29 passed  OPEN, 30 passed  PASS, 29         OPEN, 29 passed
   setup slack, worst mode and corner      +20.9 ps         +24.5 ps         +23.3 ps         +37.0 ps         +0.8 ps
   hold slack, worst mode and corner       +9.9 ps          +3.5 ps          +3.5 ps          +12.7 ps         +10.1 ps
   static IR drop, VDD and VSS             0.33%, 0.35%     1.52%, 1.63%     1.52%, 1.63%     0.35%, 0.36%     1.60%, 1.72%
   power at SS, merged phase               70.1 mW          449.0 mW         449.0 mW         73.8 mW          473.4 mW
   synthesized cells (own)                 18,710           46,777           46,665           18,817           46,822
   wire length                             274,388 um       884,692 um       884,792 um       246,549 um       903,106 um
   DRC markers judged                      0                2,796 (M4.W.3)   2,796 (M4.W.3)   0                2,716 (M4.W.3)
   sector rate, plain and merged           260, 260         260, 260         260, 260         260, 260         260, 260
   merged rate at the stated DMA latency   258 cycles       258 cycles       258 cycles       258 cycles       258 cycles
   ======================================  ===============  ===============  ===============  ===============  ===============

4. Project checks
=================

Every check passed on the base top (``make checks``), on the ECO top
(``make checks-eco``) and on the grade's top (``make GRADE=1150
checks``), and each failing case was seen to fail (43 cases in the
run). The grade's summary lines are below; those of the 1.06 GHz tops
are those of release 1.2 (``release_1.2.rst``, section 5), line for
line.

.. code-block:: text

   XCHECK PASS 13 outputs known in 2000 samples
   XCHECK PASS 13 outputs known in 2000 samples
   slvt: 1181 of 25997 cells, 4.54% (limit 25%) pass in build/pit_lane_1150/final.def
   slvt: 4193 of 70075 cells, 5.98% (limit 25%) pass in build/pit_top_1150/final.def
   hold: 3491 buffers, 300.6 of 3770.6 um2, 7.97% (limit under 8%) pass in build/pit_lane_1150/final.def
   hold: 8109 buffers, 608.0 of 10768.7 um2, 5.65% (limit under 8%) pass in build/pit_top_1150/final.def
   utilisation: 48.12% (target 50 +- 5%) pass in build/pit_lane_1150/taps.def
   channels: 0 misses in build/pit_top_1150/final.def
   scan: 8 chains of 601 to 602 flops, spread 0.17% (limit 3%) pass in build/pit_lane_1150/final.v
   scan: 6 chains of 2512 to 2512 flops, spread 0.00% (limit 3%) pass in build/pit_top_1150/final.v
   bad cases: 0 not seen to fail
   BIST PASS 48 macros, engines busy 2562 core cycles in build/pit_top_1150/final.v build/pit_lane_1150/final.v
   flat: func   slow  setup    +10.1 ps  TNS       0.0 ps     0 endpoints  hold    +27.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: shift  slow  setup    +45.3 ps  TNS       0.0 ps     0 endpoints  hold    +27.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: mbist  slow  setup    +10.1 ps  TNS       0.0 ps     0 endpoints  hold    +27.6 ps  TNS       0.0 ps     0 endpoints  pass
   flat: func   fast  setup   +165.7 ps  TNS       0.0 ps     0 endpoints  hold    +10.1 ps  TNS       0.0 ps     0 endpoints  pass
   flat: shift  fast  setup   +233.8 ps  TNS       0.0 ps     0 endpoints  hold    +10.1 ps  TNS       0.0 ps     0 endpoints  pass
   flat: mbist  fast  setup   +165.7 ps  TNS       0.0 ps     0 endpoints  hold    +10.1 ps  TNS       0.0 ps     0 endpoints  pass
   macro pin markers: 2716 of 2716 M4.W.3 markers on the supply pins of 8 SRAMs in each of 6 lanes, pass
   checks: 0 failed

5. Hand-off
===========

``make handoff`` and ``make GRADE=1150 handoff`` built the views of
both grades (32 files each, with a manifest), and ``handoff-readback``
read each back: ``readback: PASS`` for both. The grade's top holds its
six ``scan_out`` ports at 0 in func, so they were compared under the
shift constraints. Lines from the grade's report:

.. code-block:: text

   pit_lane: slow setup largest difference at one port   -3.5 ps (scan_out[5]: view +81.4, netlist +85.0); 0 of 1685 ports differ by more than 10 ps
   pit_lane: slow hold  largest difference at one port  -11.5 ps (bist_start: view -107.3, netlist -95.8); 1 of 1685 ports differ by more than 10 ps
   pit_lane: fast setup largest difference at one port   -3.5 ps (scan_out[0]: view +221.3, netlist +224.9); 0 of 1685 ports differ by more than 10 ps
   pit_lane: fast hold  largest difference at one port   -7.7 ps (bist_start: view -70.9, netlist -63.1); 0 of 1685 ports differ by more than 10 ps
   pit_lane: func  1687 ports, 6740 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_lane: shift 1687 ports, 6744 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_lane: mbist 1687 ports, 6740 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_top: slow setup largest difference at one port   -9.7 ps (cpl_out[126]: view -258.4, netlist -248.7); 0 of 4128 ports differ by more than 10 ps
   pit_top: slow hold  largest difference at one port   -8.0 ps (cpl_in[315]: view -244.9, netlist -236.9); 0 of 4128 ports differ by more than 10 ps
   pit_top: fast setup largest difference at one port   -5.8 ps (cpl_out[531]: view +67.9, netlist +73.8); 0 of 4128 ports differ by more than 10 ps
   pit_top: fast hold  largest difference at one port   -5.3 ps (cpl_in[69]: view -184.6, netlist -179.3); 0 of 4128 ports differ by more than 10 ps
   pit_top: 6 outputs held constant by the netlist under the func constraints and timed there by the view alone, compared under the shift constraints: sc
   pit_top: shift slow setup held outputs: worst slack view    +27.9 ps  netlist    +40.6 ps; largest difference -12.8 ps (scan_out[3])
   pit_top: shift slow hold  held outputs: worst slack view  +5631.3 ps  netlist  +5629.0 ps; largest difference +2.6 ps (scan_out[3])
   pit_top: shift fast setup held outputs: worst slack view   +442.3 ps  netlist   +450.2 ps; largest difference -8.1 ps (scan_out[3])
   pit_top: shift fast hold  held outputs: worst slack view  +5353.5 ps  netlist  +5350.7 ps; largest difference +2.8 ps (scan_out[2])
   pit_top: func  4165 ports, 16518 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_top: shift 4166 ports, 16550 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   pit_top: mbist 4165 ports, 16518 slacks compared, largest difference 0.0000 ps, limit 0.1 ps
   readback: PASS

The read-back's failing cases, each seen to fail in the run:

.. code-block:: text

   seen to fail  readback_lib_pin: pit_lane: MISS pins differ between netlist and Liberty slow: 1 only in netlist: lane_idl
   seen to fail  readback_sdc_budget: pit_lane: MISS func: hst_tvalid setup slow slack hand-off +38.5071 ps, helper +48.507
   seen to fail  readback_lib_pin: pit_lane: MISS pins differ between netlist and Liberty slow: 1 only in netlist: lane_idl
   seen to fail  readback_sdc_budget: pit_lane: MISS func: hst_tvalid setup slow slack hand-off +38.3709 ps, helper +48.370
   seen to fail  readback_held_output: pit_top: MISS shift slow setup: scan_out[0] slack of the view +81.1 ps, of the netli
